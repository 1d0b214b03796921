// Tracking and output unit testbench

`timescale 1ns / 1ps

module trk_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #3.759 clk = ~clk;

    // run settings
    reg  [1023:0] sample_file;
    reg  [1023:0] code_file;
    integer       sample_count;
    integer       period;
    integer       acq_sample [0:2];
    integer       acq_phase_value [0:2];
    integer       acq_step_value [0:2];
    integer       handover;
    integer       stall_start;
    integer       stall_end;
    integer       clear_sample;
    integer       symbol_chips;
    integer       code_index;
    integer       loop_value;
    integer       track_value;

    reg [15:0] samples [0:262143];
    reg [63:0] codes [0:63];

    // configuration and acquisition side
    reg        acq_active = 1'b0;
    reg        acq_done = 1'b0;
    reg [10:0] acq_phase = 11'd0;
    reg [15:0] acq_step = 16'd0;
    reg        cmd_clear = 1'b0;
    reg        sym_ready = 1'b1;

    // live samples
    reg        live_valid = 1'b0;
    reg [7:0]  live_i = 8'd0;
    reg [7:0]  live_q = 8'd0;
    reg [10:0] live_index = 11'd0;
    reg [15:0] live_block = 16'd0;
    integer    sample_number = 0;

    // code store port
    wire        cs_req;
    wire [5:0]  cs_addr;
    wire        cs_gnt;
    reg         cs_rvalid = 1'b0;
    reg  [63:0] cs_rdata = 64'd0;
    reg  [1:0]  grant_delay = 2'b00;
    reg  [5:0]  grant_addr [0:1];
    reg  [15:0] busy_lfsr = 16'hACE1;

    wire        trk_lost;
    wire [1:0]  trk_state;
    wire        carrier_lock;
    wire        code_lock;
    wire [31:0] carrier_freq;
    wire        prompt_valid;
    wire [15:0] prompt_i;
    wire        prompt_chip;
    wire        prompt_epoch;
    wire        symbol_reset;
    wire [7:0]  sym_data;
    wire        sym_mark;
    wire        sym_valid;
    wire [31:0] epochs;
    wire        overflow;

    trk dut_trk (
        .clk                (clk),
        .rst_n              (rst_n),
        .cfg_code           (code_index[1:0]),
        .cfg_loop           (loop_value[15:0]),
        .cfg_pullin_epochs  (track_value[7:0]),
        .cfg_lock_threshold (track_value[15:8]),
        .cfg_loss_epochs    (track_value[23:16]),
        .cfg_enable         (1'b1),
        .acq_active         (acq_active),
        .acq_done           (acq_done),
        .acq_phase          (acq_phase),
        .acq_step           (acq_step),
        .acq_block          (16'd0),
        .live_valid         (live_valid),
        .live_i             (live_i),
        .live_q             (live_q),
        .live_index         (live_index),
        .live_block         (live_block),
        .cs_req             (cs_req),
        .cs_addr            (cs_addr),
        .cs_gnt             (cs_gnt),
        .cs_rvalid          (cs_rvalid),
        .cs_rdata           (cs_rdata),
        .trk_lost           (trk_lost),
        .trk_state          (trk_state),
        .carrier_lock       (carrier_lock),
        .code_lock          (code_lock),
        .carrier_freq       (carrier_freq),
        .prompt_valid       (prompt_valid),
        .prompt_i           (prompt_i),
        .prompt_chip        (prompt_chip),
        .prompt_epoch       (prompt_epoch),
        .symbol_reset       (symbol_reset)
    );

    out_unit dut_out (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_symbol_chips (symbol_chips[10:0]),
        .cmd_clear        (cmd_clear),
        .symbol_reset     (symbol_reset),
        .prompt_valid     (prompt_valid),
        .prompt_i         (prompt_i),
        .prompt_chip      (prompt_chip),
        .prompt_epoch     (prompt_epoch),
        .sym_data         (sym_data),
        .sym_mark         (sym_mark),
        .sym_valid        (sym_valid),
        .sym_ready        (sym_ready),
        .epochs           (epochs),
        .overflow         (overflow)
    );

    // Code store with the arbiter's timing: the matched filter is modelled
    // as a random user of higher priority, and the data returns two cycles
    // after the grant.
    assign cs_gnt = cs_req & ~busy_lfsr[0];

    always @(posedge clk) begin
        busy_lfsr      <= {busy_lfsr[14:0], busy_lfsr[15] ^ busy_lfsr[13] ^ busy_lfsr[12] ^ busy_lfsr[10]};
        grant_delay    <= {grant_delay[0], cs_gnt};
        grant_addr[0]  <= cs_addr;
        grant_addr[1]  <= grant_addr[0];
        cs_rvalid      <= grant_delay[0];
        if (grant_delay[0])
            cs_rdata <= codes[grant_addr[0]];
        else
            cs_rdata <= {busy_lfsr, busy_lfsr, busy_lfsr, busy_lfsr};
    end

    // settings from the command line
    initial begin
        if (!$value$plusargs("samples=%s", sample_file)) begin
            $display("FAIL no +samples");
            $finish;
        end
        if (!$value$plusargs("codes=%s", code_file)) begin
            $display("FAIL no +codes");
            $finish;
        end
        if (!$value$plusargs("count=%d", sample_count))
            sample_count = 0;
        if (!$value$plusargs("period=%d", period))
            period = 8;
        if (!$value$plusargs("acq_sample=%d", acq_sample[0]))
            acq_sample[0] = 4092;
        if (!$value$plusargs("acq_phase=%d", acq_phase_value[0]))
            acq_phase_value[0] = 0;
        if (!$value$plusargs("acq_step=%d", acq_step_value[0]))
            acq_step_value[0] = 0;

        // later hand-overs, each with its own phase and step
        if (!$value$plusargs("acq_sample1=%d", acq_sample[1]))
            acq_sample[1] = -1;
        if (!$value$plusargs("acq_phase1=%d", acq_phase_value[1]))
            acq_phase_value[1] = acq_phase_value[0];
        if (!$value$plusargs("acq_step1=%d", acq_step_value[1]))
            acq_step_value[1] = acq_step_value[0];
        if (!$value$plusargs("acq_sample2=%d", acq_sample[2]))
            acq_sample[2] = -1;
        if (!$value$plusargs("acq_phase2=%d", acq_phase_value[2]))
            acq_phase_value[2] = acq_phase_value[0];
        if (!$value$plusargs("acq_step2=%d", acq_step_value[2]))
            acq_step_value[2] = acq_step_value[0];
        if (!$value$plusargs("stall_start=%d", stall_start))
            stall_start = -1;
        if (!$value$plusargs("stall_end=%d", stall_end))
            stall_end = -1;
        if (!$value$plusargs("clear=%d", clear_sample))
            clear_sample = -1;
        if (!$value$plusargs("symbol_chips=%d", symbol_chips))
            symbol_chips = 256;
        if (!$value$plusargs("code=%d", code_index))
            code_index = 0;
        if (!$value$plusargs("loop=%h", loop_value))
            loop_value = 32'h4622;
        if (!$value$plusargs("track=%h", track_value))
            track_value = 32'h0004_3002;
        $readmemh(sample_file, samples);
        $readmemh(code_file, codes);
    end

    // reset, then one sample every period cycles
    integer cycle;

    initial begin
        repeat (5) @(posedge clk);
        if (sym_valid !== 1'b0)
            $display("FAIL sym_valid %b in reset", sym_valid);
        #1 rst_n = 1'b1;
        while (sample_number < sample_count) begin
            @(posedge clk);
            #1;
            live_valid = 1'b0;
            acq_done = 1'b0;
            cmd_clear = 1'b0;
            cycle = cycle + 1;
            if (cycle >= period) begin
                cycle = 0;
                live_valid = 1'b1;
                live_i = samples[sample_number][15:8];
                live_q = samples[sample_number][7:0];
                live_index = sample_number % 2046;
                live_block = sample_number / 2046;
                sym_ready = !(sample_number >= stall_start && sample_number < stall_end);
                if (sample_number == clear_sample)
                    cmd_clear = 1'b1;
                for (handover = 0; handover < 3; handover = handover + 1) begin
                    if (sample_number == acq_sample[handover]) begin
                        acq_active = 1'b0;
                        acq_done = 1'b1;
                        acq_phase = acq_phase_value[handover][10:0];
                        acq_step = acq_step_value[handover][15:0];
                        $display("ACQ %0d %0d %0d", sample_number, acq_phase_value[handover], acq_step_value[handover]);
                    end
                end
                sample_number = sample_number + 1;
            end
        end
        $display("DONE %0d", sample_number);
        $finish;
    end

    initial cycle = 0;

    // acquisition restarts when tracking is lost
    always @(posedge clk) begin
        if (trk_lost) begin
            $display("LOST %0d", sample_number);
            #1 acq_active = 1'b1;
        end
    end

    // loop internals on request
    reg debug = 1'b0;

    initial debug = $test$plusargs("debug");

    always @(posedge clk) begin
        if (debug && dut_trk.dump)
            $display("DUMP %0d P %0d %0d D %0d %0d", sample_number, dut_trk.prompt_sum_i, dut_trk.prompt_sum_q, dut_trk.split_sum_i, dut_trk.split_sum_q);
        if (debug && dut_trk.cordic_done)
            $display("CORDIC %0d task %0d x %0d z %0d freq %0d", sample_number, dut_trk.task_state, dut_trk.cordic_magnitude, dut_trk.cordic_z, $signed(dut_trk.nco_freq) >>> 16);
        if (debug && dut_trk.task_state == 4'd9 && dut_trk.cordic_done)
            $display("RATIO %0d %0d good %0d strong %0d", sample_number, dut_trk.cordic_z, dut_trk.good_count, dut_trk.strong_count);
        if (debug && dut_trk.cordic_start && dut_trk.cordic_linear)
            $display("DIVIDE %0d x %0d y %0d task %0d", sample_number, dut_trk.cordic_x, dut_trk.cordic_y, dut_trk.task_state);
        if (debug && dut_trk.task_state == 4'd7 && dut_trk.slip_allowed)
            $display("EVIDENCE %0d error %0d next %0d q %0d gain %h", sample_number, dut_trk.code_error, dut_trk.code_error_next, dut_trk.cordic_z, dut_trk.gain_value);
        if (debug && dut_trk.task_state == 4'd2)
            $display("FREQUENCY %0d enable %0d error %0d step %0d", sample_number, dut_trk.carrier_enable, dut_trk.folded_theta, dut_trk.gain_value);
    end

    // report status changes and beats
    reg [1:0] last_state = 2'd0;
    reg       last_carrier = 1'b0;
    reg       last_code = 1'b0;
    reg       last_overflow = 1'b0;
    reg [10:0] last_code_phase = 11'd0;
    reg [15:0] last_frequency = 16'd0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (trk_state != last_state || carrier_lock != last_carrier || code_lock != last_code)
                $display("STATE %0d %0d %0d %0d %h", sample_number, trk_state, carrier_lock, code_lock, carrier_freq);
            if (dut_trk.code_phase != last_code_phase)
                $display("CODE %0d %0d", sample_number, dut_trk.code_phase);
            if (overflow != last_overflow)
                $display("OVERFLOW %0d %0d", sample_number, overflow);
            if (carrier_freq[31:16] != last_frequency)
                $display("FREQ %0d %0d", sample_number, $signed(carrier_freq[31:16]));
            if (sym_valid && sym_ready)
                $display("BEAT %0d %0d %0d", sample_number, sym_mark, $signed(sym_data));
            if (dut_out.push)
                $display("MADE %0d %0d %0d %0d", sample_number, dut_out.push_beat[8], $signed(dut_out.push_beat[7:0]), dut_out.fifo_full);
            if (acq_active && trk_state != 2'd0)
                $display("FAIL state %0d during acquisition", trk_state);
            last_state <= trk_state;
            last_carrier <= carrier_lock;
            last_code <= code_lock;
            last_overflow <= overflow;
            last_code_phase <= dut_trk.code_phase;
            last_frequency <= carrier_freq[31:16];
        end
    end

endmodule
