// Acquisition sequencer

module acq_ctrl #(
    parameter PMF_COUNT = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 cfg_ready,
    input  wire                 cfg_enable,
    input  wire                 cfg_dwell2,
    input  wire [1:0]           cfg_code,
    input  wire [15:0]          cfg_threshold,
    input  wire [15:0]          cfg_dopp_start,
    input  wire [15:0]          cfg_dopp_step,
    input  wire [5:0]           cfg_dopp_bins,
    input  wire                 cmd_restart,
    input  wire                 mode_lr,
    input  wire                 trk_lost,
    input  wire [1:0]           buf_full,
    input  wire [15:0]          buf_stamp0,
    input  wire [15:0]          buf_stamp1,
    output reg  [1:0]           buf_release,
    output reg                  cs_req,
    output reg  [5:0]           cs_addr,
    input  wire                 cs_rvalid,
    output wire [PMF_COUNT-1:0] tap_load,
    output wire [PMF_COUNT-1:0] filter_active,
    output wire [PMF_COUNT-1:0] filter_last_word,
    output reg                  replay_start,
    output wire                 replay_buf,
    output wire [10:0]          replay_offset,
    output wire [11:0]          replay_fill,
    output wire [15:0]          replay_step,
    input  wire                 replay_done,
    output reg                  psum_pass_start,
    output wire                 psum_write,
    output wire                 psum_final,
    output reg                  psum_peak_clear,
    input  wire                 psum_busy,
    input  wire [15:0]          peak_sum,
    input  wire [10:0]          peak_phase,
    output wire                 acq_active,
    output reg                  acq_done,
    output wire [10:0]          acq_phase,
    output wire [15:0]          acq_step,
    output wire [15:0]          acq_block,
    output reg  [7:0]           st_searches,
    output reg  [10:0]          st_acq_phase,
    output reg  [5:0]           st_acq_bin,
    output reg  [15:0]          st_acq_peak,
    output reg  [15:0]          st_acq_block,
    output wire [23:0]          st_search_cycles
);

    // sweep schedule
    localparam PASSES = (16 + PMF_COUNT - 1) / PMF_COUNT;
    localparam LAST_WORDS = 16 - (PASSES - 1) * PMF_COUNT;
    localparam LAST_PASS = PASSES - 1;
    localparam FULL_FILL = 128 * PMF_COUNT - 1;
    localparam LAST_FILL = 128 * LAST_WORDS - 1;

    // Count these from each replay start. The taps load after the previous
    // pass has left the filters, and the pass goes to the partial-sum unit
    // after the previous results have reached the peak. Both come before the
    // first phase of the pass, which needs a fill of at least 127 cycles.
    localparam [5:0] TAP_TIME = 6'd16;
    localparam [5:0] PSUM_TIME = 6'd48;
    localparam [5:0] DRAIN_TIME = 6'd16;
    localparam TAP_END = 16 + PMF_COUNT;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] WAIT = 3'd1;
    localparam [2:0] SEARCH = 3'd2;
    localparam [2:0] DRAIN = 3'd3;
    localparam [2:0] SELECT = 3'd4;
    localparam [2:0] TRACK = 3'd5;

    reg [2:0]           state;
    reg                 mode_seen;
    reg                 abort;
    reg                 running;
    reg [5:0]           timer;
    reg [PMF_COUNT-1:0] tap_select;
    reg                 search_buf;
    reg                 dwell2;
    reg [1:0]           code;
    reg [2:0]           pass;
    reg                 sweep;
    reg [5:0]           bin;
    reg [15:0]          doppler;
    reg [15:0]          doppler_step;
    reg [15:0]          doppler_start;
    reg [15:0]          bin_offset;
    reg [15:0]          start_delayed;
    reg [15:0]          bin_doppler;
    reg [15:0]          last_doppler;
    reg [15:0]          best_doppler;
    reg [15:0]          last_seen;
    reg [5:0]           best_bin;
    reg [19:0]          cycles;
    reg [19:0]          st_cycles;
    reg [1:0]           full_seen;
    reg                 stamps_consecutive;
    reg                 stamp1_newer;
    reg                 stamp1_older;

    // decide when to stop
    wire run = cfg_ready && cfg_enable;
    wire restart = cmd_restart || (mode_lr != mode_seen) || (trk_lost && state == TRACK);
    wire stop = !run || restart;

    // find the position in the search
    wire [5:0] bin_count = (cfg_dopp_bins == 6'd0) ? 6'd1 : (cfg_dopp_bins > 6'd32) ? 6'd32 : cfg_dopp_bins;
    wire       last_pass = pass == LAST_PASS[2:0];
    wire       last_sweep = sweep == dwell2;
    wire       last_bin = {1'b0, bin} + 7'd1 >= {1'b0, bin_count};
    wire       search_end = last_pass && last_sweep && last_bin;
    wire [3:0] pass_word = {1'b0, pass} * PMF_COUNT[3:0];
    wire [3:0] top_word = last_pass ? 4'd15 : pass_word + PMF_COUNT[3:0] - 4'd1;
    wire [3:0] request = timer[3:0] - TAP_TIME[3:0];
    wire [5:0]  next_bin = bin + 6'd1;

    // hold the pass settings until the next start
    assign replay_buf = search_buf ^ sweep;
    assign replay_offset = {pass_word, 7'd0};
    assign replay_fill = last_pass ? LAST_FILL[11:0] : FULL_FILL[11:0];
    assign replay_step = doppler;
    assign filter_last_word = {{(PMF_COUNT - 1){1'b0}}, last_pass};

    // keep only the filters that hold a word
    genvar filter;
    generate
        for (filter = 0; filter < PMF_COUNT; filter = filter + 1) begin : activity
            assign filter_active[filter] = !last_pass || filter < LAST_WORDS;
        end
    endgenerate

    // load the taps in request order
    assign tap_load = tap_select & {PMF_COUNT{cs_rvalid}};

    // mark the first and the final pass of a bin
    assign psum_write = pass == 3'd0 && !sweep;
    assign psum_final = last_pass && last_sweep;

    // hand over the results
    assign acq_active = state == WAIT || state == SEARCH || state == DRAIN || state == SELECT;
    assign acq_phase = st_acq_phase;
    assign acq_step = best_doppler;
    assign acq_block = st_acq_block;
    assign st_search_cycles = {4'd0, st_cycles};

    // compare the stamps of the two buffers
    wire [15:0] stamp_difference = buf_stamp1 - buf_stamp0;
    wire        both_full = buf_full == 2'b11;
    wire        full_steady = buf_full == full_seen;
    wire [1:0]  searched = dwell2 ? 2'b11 : (search_buf ? 2'b10 : 2'b01);

    // Register the stamp comparison and the Doppler registers, because the
    // subtraction and the mode set select leave too little of the cycle
    // for the logic behind them. A stamp changes only in the cycle in which
    // its buffer fills, so a search starts only on a buffer state that has
    // held for a cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_seen <= 2'b00;
            stamps_consecutive <= 1'b0;
            stamp1_newer <= 1'b0;
            stamp1_older <= 1'b0;
            doppler_step <= 16'd0;
            doppler_start <= 16'd0;
        end else begin
            full_seen <= buf_full;
            stamps_consecutive <= stamp_difference == 16'h0001 || stamp_difference == 16'hffff;
            stamp1_newer <= !stamp_difference[15];
            stamp1_older <= stamp_difference == 16'hffff;
            doppler_step <= cfg_dopp_step;
            doppler_start <= cfg_dopp_start;
        end
    end

    // The step of the next bin, DOPPLER_START + (bin + 1) * DOPPLER_STEP,
    // formed afresh every cycle from the registers in a pipeline of three
    // stages (the registers above, the product, the sum). A bin lasts
    // thousands of cycles, so the value is settled when the next bin starts.
    // A value that the registers hold at a clock edge reaches the step of a
    // bin that starts three edges later or after.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_offset <= 16'd0;
            start_delayed <= 16'd0;
            bin_doppler <= 16'd0;
        end else begin
            bin_offset <= doppler_step * {10'd0, next_bin};
            start_delayed <= doppler_start;
            bin_doppler <= start_delayed + bin_offset;
        end
    end

    // Request the tap words, the top word first. These flops drive the code
    // store's inputs, so they clear on a clock edge: an asynchronous clear
    // could move the macro's address inside its setup window during a write.
    always @(posedge clk) begin
        if (!rst_n) begin
            cs_req <= 1'b0;
            cs_addr <= 6'd0;
        end else begin
            cs_req <= state == SEARCH && timer >= TAP_TIME && timer < TAP_END[5:0];
            cs_addr <= {code, top_word - request};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            mode_seen <= 1'b0;
            abort <= 1'b0;
            running <= 1'b0;
            timer <= 6'd0;
            tap_select <= {PMF_COUNT{1'b0}};
            search_buf <= 1'b0;
            dwell2 <= 1'b0;
            code <= 2'd0;
            pass <= 3'd0;
            sweep <= 1'b0;
            bin <= 6'd0;
            doppler <= 16'd0;
            last_seen <= 16'd0;
            best_bin <= 6'd0;
            last_doppler <= 16'd0;
            best_doppler <= 16'd0;
            cycles <= 20'd0;
            st_cycles <= 20'd0;
            buf_release <= 2'b00;
            replay_start <= 1'b0;
            psum_pass_start <= 1'b0;
            psum_peak_clear <= 1'b0;
            acq_done <= 1'b0;
            st_searches <= 8'd0;
            st_acq_phase <= 11'd0;
            st_acq_bin <= 6'd0;
            st_acq_peak <= 16'd0;
            st_acq_block <= 16'd0;
        end else begin
            mode_seen <= mode_lr;
            buf_release <= 2'b00;
            replay_start <= 1'b0;
            psum_pass_start <= 1'b0;
            psum_peak_clear <= 1'b0;
            acq_done <= 1'b0;

            if (timer != 6'd63)
                timer <= timer + 6'd1;

            if (state == SEARCH || state == DRAIN)
                cycles <= cycles + 20'd1;

            if (cs_rvalid)
                tap_select <= {tap_select[PMF_COUNT-2:0], 1'b0};

            // hand the pass to the partial-sum unit
            if (state == SEARCH && timer == PSUM_TIME - 6'd1) begin
                psum_pass_start <= 1'b1;

                // The previous bin's final pass has reached the peak by now,
                // and a higher peak can only have come from it. Keep the step
                // with which that bin was swept.
                if (pass == 3'd0 && !sweep && bin != 6'd0 && peak_sum > last_seen) begin
                    last_seen <= peak_sum;
                    best_bin <= bin - 6'd1;
                    best_doppler <= last_doppler;
                end
            end

            if (replay_done) begin
                running <= 1'b0;
                timer <= 6'd0;
            end

            case (state)
                IDLE: begin
                    if (run) begin
                        buf_release <= 2'b11;
                        state <= WAIT;
                    end
                end

                WAIT: begin
                    if (!run) begin
                        state <= IDLE;
                    end else if (restart) begin
                        buf_release <= 2'b11;
                    end else if (buf_release == 2'b00 && full_steady && (cfg_dwell2 ? both_full : buf_full != 2'b00)) begin
                        // search the newest block, or two consecutive blocks from the older one
                        if (cfg_dwell2 && !stamps_consecutive) begin
                            buf_release <= 2'b11;
                        end else begin
                            if (cfg_dwell2)
                                search_buf <= stamp1_older;
                            else if (both_full)
                                search_buf <= stamp1_newer;
                            else
                                search_buf <= buf_full[1];
                            if (!cfg_dwell2 && both_full)
                                buf_release <= stamp1_newer ? 2'b01 : 2'b10;
                            dwell2 <= cfg_dwell2;
                            code <= cfg_code;
                            pass <= 3'd0;
                            sweep <= 1'b0;
                            bin <= 6'd0;
                            doppler <= cfg_dopp_start;
                            last_seen <= 16'd0;
                            best_bin <= 6'd0;
                            best_doppler <= cfg_dopp_start;
                            cycles <= 20'd0;
                            psum_peak_clear <= 1'b1;
                            replay_start <= 1'b1;
                            running <= 1'b1;
                            timer <= 6'd0;
                            tap_select <= {{(PMF_COUNT - 1){1'b0}}, 1'b1};
                            state <= SEARCH;
                        end
                    end
                end

                SEARCH: begin
                    if (stop) begin
                        abort <= 1'b1;
                        state <= DRAIN;
                    end else if (replay_done) begin
                        if (search_end) begin
                            state <= DRAIN;
                        end else begin
                            // step to the next pass, sweep or bin
                            if (!last_pass) begin
                                pass <= pass + 3'd1;
                            end else begin
                                pass <= 3'd0;
                                if (!last_sweep) begin
                                    sweep <= 1'b1;
                                end else begin
                                    sweep <= 1'b0;
                                    bin <= next_bin;
                                    doppler <= bin_doppler;
                                    last_doppler <= doppler;
                                end
                            end
                            replay_start <= 1'b1;
                            running <= 1'b1;
                            tap_select <= {{(PMF_COUNT - 1){1'b0}}, 1'b1};
                        end
                    end
                end

                DRAIN: begin
                    if (stop)
                        abort <= 1'b1;
                    if (!running && !replay_done && timer >= DRAIN_TIME && !psum_busy) begin
                        if (abort || stop) begin
                            abort <= 1'b0;
                            if (run) begin
                                buf_release <= 2'b11;
                                state <= WAIT;
                            end else begin
                                state <= IDLE;
                            end
                        end else begin
                            st_searches <= st_searches + 8'd1;
                            st_cycles <= cycles;
                            if (peak_sum > last_seen) begin
                                best_bin <= bin;
                                best_doppler <= doppler;
                            end
                            if (peak_sum >= cfg_threshold) begin
                                // count up to the best bin before the hand-over
                                bin <= 6'd0;
                                state <= SELECT;
                            end else begin
                                buf_release <= searched;
                                state <= WAIT;
                            end
                        end
                    end
                end

                SELECT: begin
                    if (stop) begin
                        buf_release <= 2'b11;
                        state <= run ? WAIT : IDLE;
                    end else if (bin == best_bin) begin
                        acq_done <= 1'b1;
                        st_acq_phase <= peak_phase;
                        st_acq_bin <= best_bin;
                        st_acq_peak <= peak_sum;
                        st_acq_block <= search_buf ? buf_stamp1 : buf_stamp0;
                        buf_release <= searched;
                        state <= TRACK;
                    end else begin
                        bin <= next_bin;
                    end
                end

                TRACK: begin
                    if (stop) begin
                        buf_release <= 2'b11;
                        state <= run ? WAIT : IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
