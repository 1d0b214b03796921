// Carrier and code tracking

module trk (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [1:0]  cfg_code,
    input  wire [15:0] cfg_loop,
    input  wire [7:0]  cfg_pullin_epochs,
    input  wire [7:0]  cfg_lock_threshold,
    input  wire [7:0]  cfg_loss_epochs,
    input  wire        cfg_enable,

    input  wire        acq_active,
    input  wire        acq_done,
    input  wire [10:0] acq_phase,
    input  wire [15:0] acq_step,
    // Every block starts at the same code phase and the uplink carries no
    // code Doppler, so the block stamps are not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] acq_block,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire        live_valid,
    input  wire [7:0]  live_i,
    input  wire [7:0]  live_q,
    input  wire [10:0] live_index,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] live_block,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire        cs_req,
    output wire [5:0]  cs_addr,
    input  wire        cs_gnt,
    input  wire        cs_rvalid,
    input  wire [63:0] cs_rdata,

    output reg         trk_lost,
    output reg  [1:0]  trk_state,
    output reg         carrier_lock,
    output reg         code_lock,
    output wire [31:0] carrier_freq,

    output wire        prompt_valid,
    output wire [15:0] prompt_i,
    output wire        prompt_chip,
    output wire        prompt_epoch,
    output wire        symbol_reset
);

    localparam IDLE   = 2'd0;
    localparam PULLIN = 2'd1;
    localparam TRACK  = 2'd2;

    localparam TASK_IDLE         = 4'd0;
    localparam TASK_CARRIER_WAIT = 4'd1;
    localparam TASK_FREQUENCY    = 4'd2;
    localparam TASK_PHASE        = 4'd3;
    localparam TASK_CODE_START   = 4'd4;
    localparam TASK_CODE_WAIT    = 4'd5;
    localparam TASK_CODE_LEAK    = 4'd6;
    localparam TASK_CODE_STEP    = 4'd7;
    localparam TASK_LOCK_START   = 4'd8;
    localparam TASK_LOCK_WAIT    = 4'd9;
    localparam TASK_LAST_START   = 4'd10;
    localparam TASK_LAST_WAIT    = 4'd11;
    localparam TASK_QUARTER_WAIT = 4'd12;
    localparam TASK_DOUBLE_START = 4'd13;
    localparam TASK_COHERENT     = 4'd14;
    localparam TASK_DOUBLE_WAIT  = 4'd15;

    // control state
    reg        running;
    reg        start_known;
    reg [3:0]  start_segment;
    reg [7:0]  pullin_count;
    reg [7:0]  loss_count;
    reg        epoch_seen;
    reg        epoch_track;
    reg        lock_pending;

    // sample pipeline, one bit per stage after the sample is taken
    reg  [6:0]         stage;
    reg  signed [7:0]  sample_i;
    reg  signed [7:0]  sample_q;
    reg  signed [5:0]  cosine_value;
    reg  signed [5:0]  sine_value;
    reg  [10:0]        position;
    reg  [10:0]        position_last;
    reg                segment_end;
    reg                quarter_end;
    reg                eighth_end;
    reg                epoch_end;
    reg                chip_edge;
    reg                start_now;
    reg  signed [13:0] product;
    reg  signed [13:0] rotation_partial;
    reg  signed [9:0]  rotation_i;
    reg  signed [9:0]  rotation_q;
    reg                early_chip;
    reg                prompt_chip_bit;
    reg                late_chip;
    reg                first;

    // prompt and early-minus-late correlators
    reg  signed [15:0] prompt_sum_i;
    reg  signed [15:0] prompt_sum_q;
    reg  signed [15:0] split_sum_i;
    reg  signed [15:0] split_sum_q;

    // prompt sum over each quarter of the segment, the prompt sum at the
    // last quarter boundary, the quarters' magnitudes and doubled angles,
    // and the level of the first eighth of each quarter
    reg  signed [15:0] quarter_sum_i;
    reg  signed [15:0] quarter_sum_q;
    reg  signed [15:0] quarter_base_i;
    reg  signed [15:0] quarter_base_q;
    reg                quarter_request;
    reg                quarter_first;
    reg  [1:0]         quarter_count;
    reg                quarters_valid;
    reg  [15:0]        quarter_magnitude_sum;
    reg  [19:0]        double_multiplicand;
    reg  [4:0]         double_cosine_bits;
    reg  [4:0]         double_sine_bits;
    reg                double_cosine_negative;
    reg                double_sine_negative;
    reg  [5:0]         double_bit;
    reg  [10:0]        double_low_i;
    reg  [10:0]        double_low_q;
    reg  [10:0]        double_high_i;
    reg  [10:0]        double_high_q;
    reg                double_carry_i;
    reg                double_carry_q;
    reg  [14:0]        eighth_total;
    reg                prompt_ok;
    reg                segment_strong;

    // lock and code loop inputs
    reg  [8:0]         level_value;
    reg  [18:0]        level_sum;
    reg  [13:0]        level_epoch;
    reg  [18:0]        magnitude_sum;
    reg  [4:0]         strong_count;
    reg  [4:0]         good_count;
    reg  [4:0]         coherent_count;
    reg  [4:0]         clean_count;
    reg                sums_restart;
    reg                segment_first;
    reg  signed [15:0] code_discriminator;

    // outputs of the sample in flight
    reg                sample_track;
    reg                sample_reset;
    reg                sample_chip;
    reg                sample_epoch;
    reg                prompt_strobe;
    reg  signed [9:0]  prompt_product;

    // carrier and code numerically controlled oscillators
    reg  [31:0]        nco_phase;
    reg                phase_pending;
    reg                phase_carry;
    reg  [15:0]        phase_high_step;
    reg  [31:0]        nco_freq;
    reg  [16:0]        freq_low_sum;
    reg  [10:0]        code_phase;
    reg  signed [15:0] code_error;
    reg  signed [31:0] gain_value;
    reg  [4:0]         gain_count;
    reg                gain_steady;
    reg                evidence_high;
    reg                evidence_low;

    // loop update sequence
    reg  [3:0]         task_state;
    reg                loop_track;
    reg                carrier_enable;
    reg                prompt_strong;
    reg  [15:0]        theta_last;
    reg  [11:0]        magnitude_average;
    reg                average_valid;

    wire [3:0]         fll_shift;
    wire [3:0]         pll_proportional_shift;
    wire [3:0]         pll_integral_shift;
    wire [3:0]         dll_shift;
    wire               active;
    wire               take_sample;
    wire               stop;
    wire               track_enable;
    wire [11:0]        index_difference;
    wire [10:0]        sample_position;
    wire [9:0]         early_index;
    wire               generator_chip;
    wire               generator_load;
    wire               epoch_end_now;
    wire [8:0]         abs_sum;
    wire signed [15:0] split_projected_i;
    wire signed [15:0] split_projected_q;
    wire [13:0]        eighth_part;
    wire signed [9:0]  prompt_value;
    wire signed [5:0]  table_cosine;
    wire signed [5:0]  table_sine;
    wire signed [7:0]  multiplier_a;
    wire signed [5:0]  multiplier_b;
    wire signed [13:0] rotation_sum;
    wire               dump;
    wire               entering;
    wire               accumulate;
    wire               accumulate_negate;
    wire               accumulate_zero;
    wire signed [9:0]  accumulate_value;
    wire signed [15:0] accumulate_old;
    wire signed [15:0] accumulate_new;
    reg                cordic_start;
    reg                cordic_linear;
    reg  signed [15:0] cordic_x;
    reg  signed [15:0] cordic_y;
    wire               cordic_done;
    wire signed [15:0] cordic_magnitude;
    wire signed [15:0] cordic_z;
    reg                gain_load;
    reg  signed [15:0] gain_input;
    reg  [4:0]         gain_amount;
    wire               gain_ready;
    wire [15:0]        magnitude;
    wire               magnitude_strong;
    wire signed [15:0] folded_theta;
    wire signed [15:0] angle_next;
    wire signed [16:0] code_error_next;
    wire [31:0]        phase_increment;
    wire               phase_advance;
    wire [16:0]        phase_low_sum;
    wire               slip_allowed;
    wire               ratio_ok;
    wire               carrier_ok;
    wire               loss_reached;
    wire               coherent;
    wire               clean;
    wire               ratio_high;
    wire               double_load;
    wire               double_busy;
    wire [5:0]         double_angle;
    wire signed [5:0]  double_cosine;
    wire signed [5:0]  double_sine;
    wire [21:0]        double_addend_i;
    wire [21:0]        double_addend_q;
    wire [11:0]        double_low_sum_i;
    wire [11:0]        double_low_sum_q;
    // The low bits of these values are dropped on purpose.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [13:0] rotation_rounded;
    wire signed [12:0] average_difference;
    wire [16:0]        phase_high_sum;
    wire signed [21:0] double_sum_i;
    wire signed [21:0] double_sum_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign fll_shift              = cfg_loop[3:0];
    assign pll_proportional_shift = cfg_loop[7:4];
    assign pll_integral_shift     = cfg_loop[11:8];
    assign dll_shift              = cfg_loop[15:12];

    assign active       = (trk_state != IDLE);
    assign take_sample  = live_valid & active;
    assign stop         = acq_active | trk_lost;

    // CONTROL.ENABLE stops tracking. This term reaches only the control
    // registers of tracking (state, run and lock flags, the loss detector
    // and the prompt strobe); the common stop term above, which also holds
    // the carrier and code NCOs, is left as it is. A hand-over in the same
    // cycle wins, so tracking takes it and stops one cycle later.
    assign track_enable = cfg_enable | acq_done;
    assign carrier_freq = nco_freq;

    // position of the sample in the local code period
    assign index_difference = {1'b0, live_index} - {1'b0, code_phase};
    assign sample_position  = index_difference[11] ? index_difference[10:0] + 11'd2046 : index_difference[10:0];

    sine_table u_sine_table (
        .phase  (nco_phase[31:26]),
        .cosine (table_cosine),
        .sine   (table_sine)
    );

    // take the sample with its carrier phase
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_i     <= 8'sd0;
            sample_q     <= 8'sd0;
            cosine_value <= 6'sd0;
            sine_value   <= 6'sd0;
            position     <= 11'd0;
        end else if (take_sample) begin
            sample_i     <= live_i;
            sample_q     <= live_q;
            cosine_value <= table_cosine;
            sine_value   <= table_sine;
            position     <= sample_position;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage <= 7'd0;
        else
            stage <= {stage[5:0], take_sample};
    end

    // Early chip: the replica one sample ahead. Prompt and late are the
    // early chip delayed by one and two samples.
    assign early_index    = (position == 11'd2045) ? 10'd0 : position[10:1] + {9'd0, position[0]};
    assign generator_load = stage[0] & ~start_known;

    code_generator u_code_generator (
        .clk        (clk),
        .rst_n      (rst_n),
        .cfg_code   (cfg_code),
        .load       (generator_load),
        .load_part  ({position[10:7] + 4'd2, 2'd0}),
        .lookup     (stage[0] & start_known),
        .chip_index (early_index),
        .chip       (generator_chip),
        .cs_req     (cs_req),
        .cs_addr    (cs_addr),
        .cs_gnt     (cs_gnt),
        .cs_rvalid  (cs_rvalid),
        .cs_rdata   (cs_rdata)
    );

    // segment, epoch and chip edges
    assign epoch_end_now = running & (position < position_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_last <= 11'd0;
            segment_end   <= 1'b0;
            quarter_end   <= 1'b0;
            eighth_end    <= 1'b0;
            epoch_end     <= 1'b0;
            chip_edge     <= 1'b0;
            start_now     <= 1'b0;
        end else if (stage[0]) begin
            position_last <= position;
            segment_end   <= running & (position[10:7] != position_last[10:7]);
            quarter_end   <= running & (position[10:7] == position_last[10:7]) & (position[6:5] != position_last[6:5]);
            eighth_end    <= running & (position[6:4] != position_last[6:4]) & (position[6:5] == position_last[6:5]);
            epoch_end     <= epoch_end_now;
            chip_edge     <= (position[10:1] != position_last[10:1]);
            start_now     <= start_known & ~running & (position == {start_segment, 7'd0});
        end
    end

    // Add up the input level over each code period, one cycle after the
    // sample's magnitude, because both adds do not fit in one cycle.
    assign abs_sum = {1'b0, (sample_i[7] ? -sample_i : sample_i)} + {1'b0, (sample_q[7] ? -sample_q : sample_q)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            level_value <= 9'd0;
        else if (stage[0])
            level_value <= abs_sum;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_sum   <= 19'd0;
            level_epoch <= 14'd0;
        end else if (stage[1] & running & epoch_end) begin
            level_epoch <= level_sum[18:5];
            level_sum   <= {10'd0, level_value};
        end else if (stage[1] & running) begin
            level_sum <= level_sum + {10'd0, level_value};
        end
    end

    // Rotate by the carrier phase with one multiplier over four cycles:
    // I' = I cos + Q sin and Q' = Q cos - I sin, rounded to 10 bits.
    assign multiplier_a     = (stage[0] | stage[3]) ? sample_i : sample_q;
    assign multiplier_b     = (stage[0] | stage[2]) ? cosine_value : sine_value;
    assign rotation_sum     = stage[2] ? rotation_partial + product : rotation_partial - product;
    assign rotation_rounded = rotation_sum + 14'sd8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product          <= 14'sd0;
            rotation_partial <= 14'sd0;
            rotation_i       <= 10'sd0;
            rotation_q       <= 10'sd0;
        end else begin
            product <= multiplier_a * multiplier_b;
            if (stage[1] | stage[3])
                rotation_partial <= product;
            if (stage[2])
                rotation_i <= rotation_rounded[13:4];
            if (stage[4])
                rotation_q <= rotation_rounded[13:4];
        end
    end

    // shift the chip delay line, priming it at the start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_chip      <= 1'b0;
            prompt_chip_bit <= 1'b0;
            late_chip       <= 1'b0;
        end else if (stage[1] & start_now) begin
            early_chip      <= generator_chip;
            prompt_chip_bit <= generator_chip;
            late_chip       <= generator_chip;
        end else if (stage[1]) begin
            early_chip      <= generator_chip;
            prompt_chip_bit <= early_chip;
            late_chip       <= prompt_chip_bit;
        end
    end

    // Accumulate prompt and early minus late (half the chip difference)
    // for I then Q with one adder. The first sample of a segment
    // overwrites the previous segment's sums.
    assign accumulate        = running & (|stage[6:3]);
    assign accumulate_zero   = (stage[4] | stage[6]) & (early_chip == late_chip);
    assign accumulate_negate = ((stage[3] | stage[5]) & prompt_chip_bit) | ((stage[4] | stage[6]) & early_chip);
    assign accumulate_value  = (stage[3] | stage[4]) ? rotation_i : rotation_q;
    assign accumulate_old    = first ? 16'sd0 : (({16{stage[3]}} & prompt_sum_i) | ({16{stage[4]}} & split_sum_i) | ({16{stage[5]}} & prompt_sum_q) | ({16{stage[6]}} & split_sum_q));
    assign accumulate_new    = accumulate_zero ? accumulate_old : (accumulate_negate ? accumulate_old - {{6{accumulate_value[9]}}, accumulate_value} : accumulate_old + {{6{accumulate_value[9]}}, accumulate_value});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prompt_sum_i <= 16'sd0;
            split_sum_i  <= 16'sd0;
            prompt_sum_q <= 16'sd0;
            split_sum_q  <= 16'sd0;
        end else if (accumulate) begin
            if (stage[3])
                prompt_sum_i <= accumulate_new;
            if (stage[4])
                split_sum_i <= accumulate_new;
            if (stage[5])
                prompt_sum_q <= accumulate_new;
            if (stage[6])
                split_sum_q <= accumulate_new;
        end
    end

    // Take the prompt sum of each quarter of the segment (t mod 128 from 0,
    // 32, 64 and 96 on) as the first sample of the next quarter comes, or at
    // the dump for the last quarter, and that of the quarter's first eighth
    // as its second eighth begins. Samples come at least 8 cycles apart, so
    // the sums hold every earlier sample by then.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quarter_sum_i  <= 16'sd0;
            quarter_sum_q  <= 16'sd0;
            quarter_base_i <= 16'sd0;
            quarter_base_q <= 16'sd0;
        end else if (~running) begin
            quarter_base_i <= 16'sd0;
            quarter_base_q <= 16'sd0;
        end else if ((stage[1] & (quarter_end | eighth_end)) | dump) begin
            quarter_sum_i <= prompt_sum_i - quarter_base_i;
            quarter_sum_q <= prompt_sum_q - quarter_base_q;
            if (~eighth_end) begin
                quarter_base_i <= dump ? 16'sd0 : prompt_sum_i;
                quarter_base_q <= dump ? 16'sd0 : prompt_sum_q;
            end
        end
    end

    // Add up |I| then |Q| of the first eighth of each quarter in the two
    // cycles after it is taken. An eighth of 16 samples fits 14 bits and
    // its |I| + |Q| is at most 4,096, and inverting rather than negating is
    // at most one count off. The total is compared with the prompt
    // magnitude long before the next segment's first quarter restarts it.
    assign eighth_part = stage[2] ? quarter_sum_i[13:0] : quarter_sum_q[13:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            eighth_total <= 15'd0;
        else if ((stage[2] | stage[3]) & eighth_end)
            eighth_total <= ((stage[2] & (position[6:5] == 2'd0)) ? 15'd0 : eighth_total) + {1'b0, eighth_part ^ {14{eighth_part[13]}}};
    end

    // Segment dump. The code discriminator projects early minus late on
    // the quadrant of the prompt, so a data transition does not turn it.
    // Both parts are halved to fit 16 bits, and negated by inversion,
    // which is at most one count off.
    assign dump              = stage[1] & segment_end;
    assign split_projected_i = split_sum_i ^ {16{prompt_sum_i[15]}};
    assign split_projected_q = split_sum_q ^ {16{prompt_sum_q[15]}};
    assign entering = (trk_state == PULLIN) & ({1'b0, pullin_count} + 9'd1 >= {1'b0, cfg_pullin_epochs});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first              <= 1'b0;
            code_discriminator <= 16'sd0;
            loop_track         <= 1'b0;
        end else if (stage[1]) begin
            first <= segment_end | start_now;
            if (segment_end) begin
                code_discriminator <= (split_projected_i >>> 1) + (split_projected_q >>> 1) + $signed({15'd0, prompt_sum_i[15] | prompt_sum_q[15]});
                loop_track         <= (trk_state == TRACK);
            end
        end
    end

    // State: pull-in for a number of code epochs, then track until lost.
    // Acquisition takes the channel back at any time.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_state     <= IDLE;
            running       <= 1'b0;
            start_known   <= 1'b0;
            start_segment <= 4'd0;
            pullin_count  <= 8'd0;
            epoch_seen    <= 1'b0;
            epoch_track   <= 1'b0;
            lock_pending  <= 1'b0;
            sums_restart  <= 1'b1;
            segment_first <= 1'b1;
            sample_track  <= 1'b0;
            sample_reset  <= 1'b0;
            sample_chip   <= 1'b0;
            sample_epoch  <= 1'b0;
        end else if (acq_done) begin
            trk_state    <= PULLIN;
            running      <= 1'b0;
            start_known  <= 1'b0;
            pullin_count <= 8'd0;
            epoch_seen   <= 1'b0;
            lock_pending <= 1'b0;
            sums_restart <= 1'b1;
        end else if (stop) begin
            trk_state    <= IDLE;
            running      <= 1'b0;
            start_known  <= 1'b0;
            lock_pending <= 1'b0;
        end else begin
            if (generator_load) begin
                start_known   <= 1'b1;
                start_segment <= position[10:7] + 4'd2;
            end
            if (stage[1]) begin
                running      <= running | start_now;
                sample_track <= (trk_state == TRACK) | (epoch_end & entering);
                sample_reset <= epoch_end & entering;
                sample_chip  <= chip_edge;
                sample_epoch <= epoch_end & (trk_state == TRACK);
            end
            if (dump) begin
                segment_first <= sums_restart;
                sums_restart  <= epoch_end;
            end
            if (stage[1] & epoch_end) begin
                epoch_seen   <= 1'b1;
                epoch_track  <= (trk_state == TRACK);
                lock_pending <= epoch_seen;
            end
            if (stage[1] & epoch_end & entering)
                trk_state <= TRACK;
            if (stage[1] & epoch_end & ~entering & (trk_state == PULLIN))
                pullin_count <= pullin_count + 8'd1;
            if (task_state == TASK_LOCK_START)
                lock_pending <= 1'b0;
            if (~track_enable) begin
                trk_state    <= IDLE;
                running      <= 1'b0;
                lock_pending <= 1'b0;
            end
        end
    end

    // Register the prompt samples for the output unit, whose sums need
    // the whole cycle. The flags of the sample stay until the next one.
    assign prompt_value = prompt_chip_bit ? -rotation_i : rotation_i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prompt_strobe  <= 1'b0;
            prompt_product <= 10'sd0;
        end else begin
            prompt_strobe <= stage[3] & sample_track & running & track_enable;
            if (stage[3])
                prompt_product <= prompt_value;
        end
    end

    assign prompt_valid = prompt_strobe;
    assign prompt_i     = {{6{prompt_product[9]}}, prompt_product};
    assign prompt_chip  = sample_chip;
    assign prompt_epoch = sample_epoch;
    assign symbol_reset = sample_reset;

    // Vectoring engine, in turn: the magnitude and angle of the prompt of
    // each of the segment's first three quarters, as each ends; then, after
    // the segment, the prompt angle and magnitude, the code discriminator
    // over the prompt magnitude, the last quarter's prompt and the sum of
    // the quarters turned to their doubled angles; and the magnitude sum
    // over the input level each code period.
    always @(*) begin
        cordic_start  = 1'b0;
        cordic_linear = 1'b1;
        cordic_x      = {1'b0, cordic_magnitude[15:1]};
        cordic_y      = code_discriminator;
        if (dump & (task_state == TASK_IDLE)) begin
            cordic_start  = 1'b1;
            cordic_linear = 1'b0;
            cordic_x      = prompt_sum_i >>> 2;
            cordic_y      = prompt_sum_q >>> 2;
        end else if (((task_state == TASK_IDLE) & quarter_request) | (task_state == TASK_LAST_START)) begin
            cordic_start  = (task_state == TASK_IDLE) | quarters_valid;
            cordic_linear = 1'b0;
            cordic_x      = quarter_sum_i >>> 2;
            cordic_y      = quarter_sum_q >>> 2;
        end else if (task_state == TASK_DOUBLE_START) begin
            cordic_start  = ~double_busy;
            cordic_linear = 1'b0;
            cordic_x      = {double_sum_i[21], double_sum_i[21:7]};
            cordic_y      = {double_sum_q[21], double_sum_q[21:7]};
        end else if (task_state == TASK_CODE_START) begin
            cordic_start = prompt_strong & (cordic_magnitude[15:1] != 15'd0);
        end else if (task_state == TASK_LOCK_START) begin
            cordic_start = lock_pending;
            cordic_x     = {2'b00, level_epoch};
            cordic_y     = {1'b0, magnitude_sum[18:4]};
        end
    end

    cordic u_cordic (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (cordic_start),
        .linear (cordic_linear),
        .x_in   (cordic_x),
        .y_in   (cordic_y),
        .done   (cordic_done),
        .x_out  (cordic_magnitude),
        .z_out  (cordic_z)
    );

    // Loop gains: the value is shifted right one bit a cycle, which is
    // cheaper than a barrel shifter and fast enough for one update a
    // segment.
    always @(*) begin
        gain_load   = 1'b0;
        gain_input  = angle_next;
        gain_amount = (loop_track ? {1'b0, pll_integral_shift} : {1'b0, fll_shift}) + 5'd7;
        if ((task_state == TASK_CARRIER_WAIT) & cordic_done) begin
            gain_load = 1'b1;
        end else if ((task_state == TASK_FREQUENCY) & gain_ready) begin
            // The engine still holds the segment's angle, and the phase
            // step is taken in track only, where the error is that angle.
            gain_load   = 1'b1;
            gain_input  = folded_theta;
            gain_amount = {1'b0, pll_proportional_shift};
        end else if ((task_state == TASK_CODE_WAIT) & cordic_done) begin
            gain_load   = 1'b1;
            gain_input  = code_error;
            gain_amount = {1'b0, dll_shift} + 5'd1;
        end else if ((task_state == TASK_CODE_LEAK) & gain_ready) begin
            gain_load   = 1'b1;
            gain_input  = cordic_z;
            gain_amount = {1'b0, dll_shift};
        end
    end

    assign gain_ready = (gain_count == 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_value <= 32'sd0;
            gain_count <= 5'd0;
        end else if (gain_load) begin
            gain_value <= {gain_input, 16'd0};
            gain_count <= gain_amount;
        end else if (~gain_ready) begin
            gain_value <= gain_value >>> 1;
            gain_count <= gain_count - 5'd1;
        end
    end

    // Fold an angle into +-90 degrees, since a data transition turns the
    // prompt over by 180 degrees.
    function signed [15:0] fold;
        input [15:0] angle;
        begin
            fold = (angle[15] ^ angle[14]) ? {~angle[15], angle[14:0]} : angle;
        end
    endfunction

    // The prompt angle is trusted only when the prompt is not cut by a
    // data transition inside the segment: its magnitude must reach half of
    // the running average.
    assign magnitude          = cordic_magnitude;
    assign magnitude_strong   = ~average_valid | (magnitude[15:4] >= {1'b0, magnitude_average[11:1]});
    assign average_difference = {1'b0, magnitude[15:4]} - {1'b0, magnitude_average};
    assign folded_theta       = fold(cordic_z);
    assign angle_next         = loop_track ? folded_theta : fold(cordic_z - theta_last);
    assign code_error_next    = (task_state == TASK_CODE_LEAK) ? {code_error[15], code_error} - {gain_value[31], gain_value[31:16]} : {code_error[15], code_error} + {gain_value[31], gain_value[31:16]};
    assign phase_increment    = take_sample ? nco_freq : gain_value;
    assign phase_advance      = ~stop & (take_sample | ((task_state == TASK_PHASE) & gain_ready & loop_track & carrier_enable));
    assign phase_low_sum      = {1'b0, nco_phase[15:0]} + {1'b0, phase_increment[15:0]};
    assign phase_high_sum     = {nco_phase[31:16], 1'b1} + {phase_high_step, phase_carry};
    assign slip_allowed       = gain_steady & (position[4:0] >= 5'd4) & (position[4:0] <= 5'd27);

    // Compare the code evidence one cycle ahead, because the add, the
    // compare and the code phase step do not fit in one cycle. A step waits
    // until the gain value has held for a cycle, so the compare is current.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_steady   <= 1'b0;
            evidence_high <= 1'b0;
            evidence_low  <= 1'b0;
        end else begin
            gain_steady   <= gain_ready & ~gain_load;
            evidence_high <= (code_error_next >= 17'sd2048);
            evidence_low  <= (code_error_next <= -17'sd2048);
        end
    end

    // Advance the carrier phase in two halves, the upper half a cycle later
    // with the lower carry, because a 32-bit add behind the sample select
    // does not fit in a cycle. Samples come at least 8 cycles apart, so
    // each sees the whole sum, and a phase move between samples reaches
    // the samples from its second cycle on.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_phase       <= 32'd0;
            phase_pending   <= 1'b0;
            phase_carry     <= 1'b0;
            phase_high_step <= 16'd0;
        end else if (acq_done) begin
            nco_phase     <= 32'd0;
            phase_pending <= 1'b0;
        end else begin
            if (phase_advance) begin
                nco_phase[15:0] <= phase_low_sum[15:0];
                phase_carry     <= phase_low_sum[16];
                phase_high_step <= phase_increment[31:16];
            end
            if (phase_pending)
                nco_phase[31:16] <= phase_high_sum[16:1];
            phase_pending <= phase_advance;
        end
    end

    // lock detectors
    assign ratio_ok     = (cordic_z > $signed({4'd0, cfg_lock_threshold, 4'd0})) & (level_epoch != 14'd0);
    assign ratio_high   = (cordic_z > 16'sd2048);
    assign carrier_ok   = ({good_count, 2'b00} >= {1'b0, strong_count, 1'b0} + {2'b00, strong_count}) & ({(ratio_high ? clean_count : coherent_count), 1'b0} >= {1'b0, strong_count}) & (strong_count != 5'd0);
    assign loss_reached = ({1'b0, loss_count} + 9'd1 >= {1'b0, cfg_loss_epochs});

    // A segment is coherent when its four quarter prompts, each turned to
    // twice its angle and weighted by its magnitude, add up to at least 0.49
    // of the sum of their magnitudes, and its prompt magnitude exceeds 0.43
    // of the eighths' level, twice the sum of |I| + |Q| over the first
    // eighth of each quarter. Doubling the angle takes out the sign of the
    // data, so a data transition at a quarter boundary leaves the first
    // ratio at 1. A residual carrier of r cycles a segment turns each
    // quarter by r/4 cycle, which the doubled angles spread over r cycles:
    // the first ratio is 0 at half a cycle and at a whole cycle a segment,
    // where the folded discriminators read no error, and 0.44 at a third.
    // The quarters do not see the carrier turn inside them, which lets a
    // segment cut by a data transition pass the first test at two, three
    // and four cycles a segment, where the discriminators read no error
    // either. Its prompt then stays at most 0.37 of the eighths' level.
    // The doubled-angle sum is taken by the engine (gain 3.29) at 1/8 of
    // its size, so its magnitude is 0.41 times the sum's, and the first
    // compare is made at a ratio of 1 / (5 x 0.41) = 0.49. The prompt
    // magnitude is 0.82 of |P|, so the second is made at 5 / (7 x 0.82).
    assign coherent = quarters_valid & ({cordic_magnitude, 2'b00} + {2'b00, cordic_magnitude} >= {2'b00, quarter_magnitude_sum}) & prompt_ok;

    // Above a ratio r of 128 noise lowers the doubled-angle ratio little, so
    // the lock then counts the segments that reach 0.69 (3.5 x 0.41 = 1.44),
    // which a residual of a quarter cycle a segment already misses.
    assign clean = coherent & ({1'b0, cordic_magnitude, 1'b0} + {2'b00, cordic_magnitude} + {3'b000, cordic_magnitude[15:1]} >= {2'b00, quarter_magnitude_sum});

    // Turn each quarter's magnitude to twice its angle: read the table's
    // 16 cos and 16 sin (0 to 16 in size) a cycle after the load, then add
    // the magnitude shifted by each bit, one bit a cycle from the lowest.
    sine_table u_double_table (
        .phase  (double_angle),
        .cosine (double_cosine),
        .sine   (double_sine)
    );

    assign double_load = cordic_done & ((task_state == TASK_QUARTER_WAIT) | (task_state == TASK_LAST_WAIT));
    assign double_angle = cordic_z[14:9] + {5'd0, cordic_z[8]};
    assign double_busy  = (double_bit != 6'd0);

    // Add or subtract the shifted magnitude in two 11-bit halves, the upper
    // half taking the lower half's carry a cycle later, because a 22-bit
    // add does not fit in one cycle. The sixth cycle adds only the carry.
    assign double_addend_i  = double_cosine_bits[0] ? ({2'b00, double_multiplicand} ^ {22{double_cosine_negative}}) : 22'd0;
    assign double_addend_q  = double_sine_bits[0] ? ({2'b00, double_multiplicand} ^ {22{double_sine_negative}}) : 22'd0;
    assign double_low_sum_i = {1'b0, double_low_i} + {1'b0, double_addend_i[10:0]} + {11'd0, double_cosine_bits[0] & double_cosine_negative};
    assign double_low_sum_q = {1'b0, double_low_q} + {1'b0, double_addend_q[10:0]} + {11'd0, double_sine_bits[0] & double_sine_negative};
    assign double_sum_i     = {double_high_i, double_low_i};
    assign double_sum_q     = {double_high_q, double_low_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            double_multiplicand    <= 20'd0;
            double_cosine_bits     <= 5'd0;
            double_sine_bits       <= 5'd0;
            double_cosine_negative <= 1'b0;
            double_sine_negative   <= 1'b0;
            double_bit             <= 6'd0;
            double_low_i           <= 11'd0;
            double_low_q           <= 11'd0;
            double_high_i          <= 11'd0;
            double_high_q          <= 11'd0;
            double_carry_i         <= 1'b0;
            double_carry_q         <= 1'b0;
        end else if (double_load) begin
            double_multiplicand    <= {4'd0, cordic_magnitude};
            double_cosine_bits     <= double_cosine[5] ? 5'd0 - double_cosine[4:0] : double_cosine[4:0];
            double_sine_bits       <= double_sine[5] ? 5'd0 - double_sine[4:0] : double_sine[4:0];
            double_cosine_negative <= double_cosine[5];
            double_sine_negative   <= double_sine[5];
            double_carry_i         <= 1'b0;
            double_carry_q         <= 1'b0;
            double_bit             <= 6'd1;
            if (quarter_first) begin
                double_low_i  <= 11'd0;
                double_low_q  <= 11'd0;
                double_high_i <= 11'd0;
                double_high_q <= 11'd0;
            end
        end else if (double_bit != 6'd0) begin
            double_low_i        <= double_low_sum_i[10:0];
            double_low_q        <= double_low_sum_q[10:0];
            double_carry_i      <= double_low_sum_i[11];
            double_carry_q      <= double_low_sum_q[11];
            double_high_i       <= double_high_i + double_addend_i[21:11] + {10'd0, double_carry_i};
            double_high_q       <= double_high_q + double_addend_q[21:11] + {10'd0, double_carry_q};
            double_cosine_bits  <= {1'b0, double_cosine_bits[4:1]};
            double_sine_bits    <= {1'b0, double_sine_bits[4:1]};
            double_multiplicand <= {double_multiplicand[18:0], 1'b0};
            double_bit          <= {double_bit[4:0], 1'b0};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            task_state        <= TASK_IDLE;
            nco_freq          <= 32'd0;
            freq_low_sum      <= 17'd0;
            code_phase        <= 11'd0;
            code_error        <= 16'sd0;
            carrier_enable    <= 1'b0;
            prompt_strong     <= 1'b0;
            theta_last        <= 16'd0;
            magnitude_average <= 12'd0;
            average_valid     <= 1'b0;
            magnitude_sum     <= 19'd0;
            strong_count      <= 5'd0;
            good_count        <= 5'd0;
            coherent_count    <= 5'd0;
            clean_count       <= 5'd0;
            quarter_request   <= 1'b0;
            quarter_first     <= 1'b1;
            quarter_count     <= 2'd0;
            quarters_valid    <= 1'b0;
            quarter_magnitude_sum <= 16'd0;
            prompt_ok         <= 1'b0;
            segment_strong    <= 1'b0;
            loss_count        <= 8'd0;
            carrier_lock      <= 1'b0;
            code_lock         <= 1'b0;
            trk_lost          <= 1'b0;
        end else if (acq_done) begin
            task_state    <= TASK_IDLE;
            nco_freq      <= {acq_step, 16'd0};
            code_phase    <= acq_phase;
            code_error    <= 16'sd0;
            prompt_strong <= 1'b0;
            average_valid <= 1'b0;
            quarter_request <= 1'b0;
            quarter_first <= 1'b1;
            quarters_valid <= 1'b0;
            loss_count    <= 8'd0;
            carrier_lock  <= 1'b0;
            code_lock     <= 1'b0;
            trk_lost      <= 1'b0;
        end else if (stop) begin
            task_state   <= TASK_IDLE;
            quarter_request <= 1'b0;
            quarter_first <= 1'b1;
            quarters_valid <= 1'b0;
            carrier_lock <= 1'b0;
            code_lock    <= 1'b0;
            trk_lost     <= 1'b0;
        end else begin
            case (task_state)
                TASK_IDLE: begin
                    if (dump)
                        task_state <= TASK_CARRIER_WAIT;
                    else if (quarter_request)
                        task_state <= TASK_QUARTER_WAIT;
                end

                // magnitude and angle of one of the first three quarters
                TASK_QUARTER_WAIT: begin
                    if (cordic_done) begin
                        quarter_magnitude_sum <= (quarter_first ? 16'd0 : quarter_magnitude_sum) + cordic_magnitude;
                        quarter_count   <= (quarter_first ? 2'd0 : quarter_count) + 2'd1;
                        quarters_valid  <= (quarter_first ? 2'd0 : quarter_count) == 2'd2;
                        quarter_first   <= 1'b0;
                        quarter_request <= 1'b0;
                        task_state      <= TASK_IDLE;
                    end
                end

                // angle error: phase change in pull-in, phase in track
                TASK_CARRIER_WAIT: begin
                    if (cordic_done) begin
                        prompt_strong     <= magnitude_strong;
                        carrier_enable    <= magnitude_strong & (loop_track | prompt_strong);
                        theta_last        <= cordic_z;
                        magnitude_average <= average_valid ? magnitude_average + {{3{average_difference[12]}}, average_difference[11:3]} : magnitude[15:4];
                        average_valid     <= 1'b1;
                        magnitude_sum     <= (segment_first ? 19'd0 : magnitude_sum) + {3'd0, magnitude};
                        strong_count      <= (segment_first ? 5'd0 : strong_count) + {4'd0, loop_track & magnitude_strong};
                        good_count        <= (segment_first ? 5'd0 : good_count) + {4'd0, loop_track & magnitude_strong & (folded_theta[15] ? folded_theta > -16'sd8192 : folded_theta < 16'sd8192)};
                        segment_strong    <= loop_track & magnitude_strong;
                        prompt_ok         <= {magnitude, 3'b000} - {3'b000, magnitude} > {1'b0, eighth_total, 2'b00} + {3'b000, eighth_total};
                        task_state        <= TASK_FREQUENCY;
                    end
                end

                TASK_FREQUENCY: begin
                    // Add the lower half of the step a cycle ahead, from
                    // the gain's last shift, because the 32-bit add does
                    // not fit in one cycle.
                    if (gain_count == 5'd1)
                        freq_low_sum <= {1'b0, nco_freq[15:0]} + {1'b0, gain_value[16:1]};
                    if (gain_ready & carrier_enable)
                        nco_freq <= {nco_freq[31:16] + gain_value[31:16] + {15'd0, freq_low_sum[16]}, freq_low_sum[15:0]};
                    if (gain_ready)
                        task_state <= TASK_PHASE;
                end

                // the phase moves in a cycle without a sample
                TASK_PHASE: begin
                    if (gain_ready & (~(loop_track & carrier_enable) | ~take_sample))
                        task_state <= TASK_CODE_START;
                end

                TASK_CODE_START: begin
                    if (cordic_start)
                        task_state <= TASK_CODE_WAIT;
                    else
                        task_state <= TASK_LAST_START;
                end

                TASK_CODE_WAIT: begin
                    if (cordic_done)
                        task_state <= TASK_CODE_LEAK;
                end

                // let the evidence leak, then add the new step
                TASK_CODE_LEAK: begin
                    if (gain_ready) begin
                        code_error <= code_error_next[15:0];
                        task_state <= TASK_CODE_STEP;
                    end
                end

                // Slip the replica by one sample on enough evidence, away
                // from the edges of the 16-chip code parts, so the early
                // chip never steps back into a part already dropped.
                TASK_CODE_STEP: begin
                    if (slip_allowed & evidence_high) begin
                        code_error <= 16'sd0;
                        code_phase <= (code_phase == 11'd0) ? 11'd2045 : code_phase - 11'd1;
                    end else if (slip_allowed & evidence_low) begin
                        code_error <= 16'sd0;
                        code_phase <= (code_phase == 11'd2045) ? 11'd0 : code_phase + 11'd1;
                    end else if (slip_allowed) begin
                        code_error <= code_error_next[15:0];
                    end
                    if (slip_allowed)
                        task_state <= TASK_LAST_START;
                end

                // the last quarter, the doubled-angle sum, then the carrier
                // lock count
                TASK_LAST_START: begin
                    if (cordic_start) begin
                        task_state <= TASK_LAST_WAIT;
                    end else begin
                        coherent_count <= segment_first ? 5'd0 : coherent_count;
                        clean_count    <= segment_first ? 5'd0 : clean_count;
                        quarter_first  <= 1'b1;
                        task_state     <= TASK_LOCK_START;
                    end
                end

                TASK_LAST_WAIT: begin
                    if (cordic_done) begin
                        quarter_magnitude_sum <= quarter_magnitude_sum + cordic_magnitude;
                        task_state            <= TASK_DOUBLE_START;
                    end
                end

                // wait for the last quarter's turn to end
                TASK_DOUBLE_START: begin
                    if (cordic_start)
                        task_state <= TASK_DOUBLE_WAIT;
                end

                // the engine holds the sum's magnitude for the compare
                TASK_DOUBLE_WAIT: begin
                    if (cordic_done)
                        task_state <= TASK_COHERENT;
                end

                TASK_COHERENT: begin
                    coherent_count <= (segment_first ? 5'd0 : coherent_count) + {4'd0, segment_strong & coherent};
                    clean_count    <= (segment_first ? 5'd0 : clean_count) + {4'd0, segment_strong & clean};
                    quarters_valid <= 1'b0;
                    quarter_first  <= 1'b1;
                    task_state     <= TASK_LOCK_START;
                end

                TASK_LOCK_START: begin
                    if (cordic_start)
                        task_state <= TASK_LOCK_WAIT;
                    else
                        task_state <= TASK_IDLE;
                end

                // lock detectors and loss count at the end of a code period
                TASK_LOCK_WAIT: begin
                    if (cordic_done) begin
                        code_lock    <= ratio_ok;
                        carrier_lock <= epoch_track & ratio_ok & carrier_ok;
                        if (epoch_track & ratio_ok & carrier_ok)
                            loss_count <= 8'd0;
                        else if (epoch_track & loss_reached)
                            trk_lost <= 1'b1;
                        else if (epoch_track)
                            loss_count <= loss_count + 8'd1;
                        task_state <= TASK_IDLE;
                    end
                end

                default: begin
                    task_state <= TASK_IDLE;
                end
            endcase
            if (stage[1] & quarter_end)
                quarter_request <= 1'b1;
            if (dump)
                quarter_request <= 1'b0;

            // The first eighth of a quarter takes the quarter's register. A
            // quarter that the engine has not taken by then, which loop
            // updates longer than an eighth can cause, is dropped, and its
            // segment is left out of the lock count.
            if (stage[1] & eighth_end)
                quarter_request <= 1'b0;
            if (stage[1] & eighth_end & (task_state != TASK_IDLE) & ~task_state[3])
                quarters_valid <= 1'b0;
            if (~track_enable) begin
                carrier_lock <= 1'b0;
                code_lock    <= 1'b0;
                trk_lost     <= 1'b0;
            end
        end
    end

endmodule
