// Rainbowfish-TCR top-level testbench

`timescale 1ns/1ps

module tcr_tb;

    // Ports
    logic        clk_hr;
    logic        clk_lr;
    logic        aclk;
    logic        scan_clk;
    logic        clk_sel;
    logic        rst_n;
    logic [7:0]  smp_i;
    logic [7:0]  smp_q;
    logic        smp_valid;
    wire  [7:0]  sym_data;
    wire         sym_mark;
    wire         sym_valid;
    logic        sym_ready;
    logic        aresetn;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    wire         s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    logic        s_axi_bready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_arvalid;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    logic        s_axi_rready;
    logic        scan_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    tcr_top dut (
        .clk_hr        (clk_hr),
        .clk_lr        (clk_lr),
        .aclk          (aclk),
        .scan_clk      (scan_clk),
        .clk_sel       (clk_sel),
        .rst_n         (rst_n),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .smp_valid     (smp_valid),
        .sym_data      (sym_data),
        .sym_mark      (sym_mark),
        .sym_valid     (sym_valid),
        .sym_ready     (sym_ready),
        .aresetn       (aresetn),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Register map
    localparam logic [11:0] ID            = 12'h000;
    localparam logic [11:0] CONTROL       = 12'h004;
    localparam logic [11:0] COMMAND       = 12'h008;
    localparam logic [11:0] THRESHOLD     = 12'h00C;
    localparam logic [11:0] TRACK         = 12'h010;
    localparam logic [11:0] STATUS        = 12'h020;
    localparam logic [11:0] ACQ_RESULT    = 12'h024;
    localparam logic [11:0] ACQ_PEAK      = 12'h028;
    localparam logic [11:0] SEARCH_CYCLES = 12'h02C;
    localparam logic [11:0] CARRIER_FREQ  = 12'h030;
    localparam logic [11:0] EPOCHS        = 12'h034;
    localparam logic [11:0] ACQ_BLOCK     = 12'h038;
    localparam logic [11:0] SET_HR        = 12'h100;
    localparam logic [11:0] SET_LR        = 12'h140;
    localparam logic [11:0] DOPPLER_START = 12'h000;
    localparam logic [11:0] DOPPLER_STEP  = 12'h004;
    localparam logic [11:0] DOPPLER_BINS  = 12'h008;
    localparam logic [11:0] LOOP          = 12'h00C;
    localparam logic [11:0] SYMBOL        = 12'h010;
    localparam logic [11:0] CODE_STORE    = 12'h800;

    localparam int STATE_IDLE    = 0;
    localparam int STATE_ACQUIRE = 1;
    localparam int STATE_PULLIN  = 2;
    localparam int STATE_TRACK   = 3;

    // Bench controls
    string test;
    bit    checks_on = 0;
    bit    beats_allowed = 0;
    int    ready_mode = 0;
    bit    smp_on = 0;
    int    smp_slot = 0;
    real   hr_half_ns;
    real   lr_half_ns;
    bit    aclk_on_lr = 0;
    bit    aclk_skip = 0;
    bit    core_on_lr = 0;
    bit    hr_stopped = 0;
    bit    lr_stopped = 0;
    bit    bench_failed = 0;
    bit    run_go = 0;
    real   watchdog_ns;
    real   watchdog_end;

    task automatic bench_fail(input string message);
        $display("BENCH FAIL: %s (at %0t ps, sample %0d)", message, $time, up_k);
        bench_failed = 1;
        $finish;
    endtask

    `include "tcr_uplink.svh"
    `include "tcr_axi.svh"

    // Clocks
    initial begin
        real period;
        period = 7.518;
        void'($value$plusargs("period_ns=%f", period));
        hr_half_ns = period / 2.0;
        clk_hr = 0;
        forever begin
            #(hr_half_ns);
            clk_hr = !hr_stopped;
            if (!aclk_on_lr && !hr_stopped) begin
                if (aclk_skip)
                    aclk_skip = 0;
                else
                    aclk = ~aclk;
            end
            #(hr_half_ns);
            clk_hr = 0;
        end
    end

    // clk_lr starts at an odd offset, asynchronous to clk_hr, and either clock can be held low as a failed one
    initial begin
        lr_half_ns = 5.0;
        clk_lr = 0;
        #2.371;
        forever begin
            clk_lr = !lr_stopped;
            if (aclk_on_lr && !lr_stopped) begin
                if (aclk_skip)
                    aclk_skip = 0;
                else
                    aclk = ~aclk;
            end
            #(lr_half_ns);
            clk_lr = 0;
            #(lr_half_ns);
        end
    end

    // scan_clk runs in the register, reset and mode runs, and scan_mode keeps it off both trees
    initial begin
        wait (run_go);
        if (test == "registers" || test == "resets" || test == "modeswitch") begin
            forever begin
                #20.0;
                scan_clk = ~scan_clk;
            end
        end
    end

    // clock of the sample and symbol interfaces, as the chip selects it
    wire bench_clk = core_on_lr ? clk_lr : clk_hr;

    // Last rising edge of each clock, to time a mode switch
    realtime hr_rise_time;
    realtime lr_rise_time;

    always @(posedge clk_hr)
        hr_rise_time = $realtime;

    always @(posedge clk_lr)
        lr_rise_time = $realtime;

    // Samples, one offered every 8 cycles, with the cycle of the uplink's last code epoch
    int unsigned bench_cycle;
    int unsigned epoch_cycle;

    // Cycles count at the falling edge of clk_core, and the cycles of one parity begin on a rising
    // aclk edge. smp_slip holds the next sample back by one cycle, which moves the stream's parity.
    localparam int BLOCK_RECORDS = 128;
    int unsigned block_end_cycle [0:BLOCK_RECORDS-1];
    bit          aclk_cycle_parity;
    bit          smp_slip;

    always @(negedge bench_clk) begin
        logic [7:0] value_i;
        logic [7:0] value_q;
        bench_cycle++;
        aclk_cycle_parity = bench_cycle[0] ^ !aclk;
        if (smp_on && smp_slot == 0 && !smp_slip) begin
            if (up_t == 0)
                epoch_cycle = bench_cycle;
            uplink_next(value_i, value_q);
            smp_i = value_i;
            smp_q = value_q;
            smp_valid = 1;

            // the next rising edge takes the last sample of a block
            if (up_k % BLOCK == 0 && up_k / BLOCK <= BLOCK_RECORDS)
                block_end_cycle[up_k / BLOCK - 1] = bench_cycle;
        end else begin
            smp_i = 8'($urandom);
            smp_q = 8'($urandom);
            smp_valid = 0;
        end
        if (smp_on && smp_slot == 0 && smp_slip)
            smp_slip = 0;
        else
            smp_slot = (smp_slot == 7) ? 0 : smp_slot + 1;
    end

    // Symbol stream monitor
    typedef struct packed {
        logic        mark;
        logic [7:0]  data;
        logic [31:0] sample;
        logic [31:0] lag;
    } beat_t;

    beat_t beats [$];
    bit         sym_reset_prev;
    logic       sym_prev_valid;
    logic       sym_prev_ready;
    logic [7:0] sym_prev_data;
    logic       sym_prev_mark;

    always @(negedge bench_clk) begin
        bit in_reset;
        in_reset = !rst_n || !aresetn;
        if (checks_on) begin
            if (sym_reset_prev && in_reset && sym_valid)
                bench_fail("sym_valid is high while the core is in reset");
            if (sym_valid && !beats_allowed)
                bench_fail("a beat is offered when none is expected");
            if (!sym_reset_prev && !in_reset) begin
                if (sym_prev_valid && sym_prev_ready)
                    beats.push_back('{sym_prev_mark, sym_prev_data, up_k, bench_cycle - epoch_cycle});
                else if (sym_prev_valid && (!sym_valid || sym_data !== sym_prev_data || sym_mark !== sym_prev_mark))
                    bench_fail("a beat changed while sym_ready was low");
            end
        end
        sym_reset_prev = in_reset;
        sym_prev_valid = sym_valid;
        sym_prev_data = sym_data;
        sym_prev_mark = sym_mark;

        // drive sym_ready high, at random or low for ready_mode 0, 1 or 2
        case (ready_mode)
            0: sym_ready = 1;
            1: sym_ready = $urandom_range(3) != 0;
            default: sym_ready = 0;
        endcase
        sym_prev_ready = sym_ready;
    end

    // Status helpers
    logic [31:0] status;
    logic [31:0] code_shadow [0:127];
    int          threshold;
    int          search_bins;
    int          pullin_epochs;
    int          loss_epochs;

    function automatic int status_state(input logic [31:0] value);
        return int'(value[1:0]);
    endfunction

    function automatic int status_searches(input logic [31:0] value);
        return int'(value[15:8]);
    endfunction

    task automatic read_status();
        reg_read(STATUS, status);
        if (!status[5])
            bench_fail($sformatf("STATUS 0x%08x answered with CONFIG_READY clear", status));
        if (status[4] !== core_on_lr)
            bench_fail($sformatf("STATUS.MODE_LR is %0d, expected %0d", status[4], core_on_lr));
    endtask

    // STATE never reads 0 while ENABLE is set, and the cycle of the last AXI activity. A timed read
    // makes its own, sharper check.
    bit          enable_written;
    bit          status_timed;
    logic [11:0] monitor_read_addr;
    int unsigned axi_busy_cycle;

    always @(negedge aclk) begin
        if (!aresetn) begin
            enable_written = 0;
        end else begin
            if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_awaddr[11:2] == CONTROL[11:2] &&
                s_axi_wstrb[0])
                enable_written = s_axi_wdata[0];
            if (s_axi_arvalid && s_axi_arready)
                monitor_read_addr = s_axi_araddr;
            if (checks_on && !status_timed && s_axi_rvalid && s_axi_rready && s_axi_rresp === OKAY &&
                monitor_read_addr[11:2] == STATUS[11:2] && enable_written && s_axi_rdata[1:0] == 2'(STATE_IDLE))
                bench_fail($sformatf("STATUS 0x%08x reads STATE 0 while ENABLE is set", s_axi_rdata));
        end
        if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || s_axi_bvalid || s_axi_rvalid)
            axi_busy_cycle = bench_cycle;
    end

    task automatic wait_aclk(input int cycles);
        repeat (cycles)
            @(negedge aclk);
    endtask

    task automatic wait_samples(input int unsigned count);
        int unsigned target;
        target = up_k + count;
        while (up_k < target)
            @(negedge aclk);
    endtask

    // Poll STATUS until the core answers after a reset
    task automatic wait_config_ready();
        logic [31:0] value;
        logic [1:0]  resp;
        for (int attempt = 0; attempt < 200; attempt++) begin
            axi_read(STATUS, value, resp);
            if (resp === OKAY) begin
                status = value;
                if (!value[5])
                    bench_fail("STATUS answered OKAY before CONFIG_READY");
                $display("[%0t] core answers, STATUS 0x%08x", $time, value);
                return;
            end
            if (resp !== SLVERR || value !== 0)
                bench_fail($sformatf("STATUS during reset: 0x%08x response %0d", value, resp));
            wait_aclk(8);
        end
        bench_fail("the core never left reset");
    endtask

    // Resets
    task automatic release_resets();
        wait_aclk(2);
        #1.3;
        aresetn = 1;
        wait_aclk($urandom_range(3));
        #0.7;
        rst_n = 1;
    endtask

    // Code store
    task automatic load_codes();
        for (int word = 0; word < 128; word++) begin
            write_expect(CODE_STORE + 12'(4 * word), code_words[word], 4'hf, OKAY);
            code_shadow[word] = code_words[word];
        end
        $display("[%0t] code store written", $time);
    endtask

    task automatic check_codes(input int first, input int count);
        for (int word = first; word < first + count; word++)
            read_expect(CODE_STORE + 12'(4 * word), code_shadow[word], OKAY);
    endtask

    // Configuration of one scenario
    function automatic logic [31:0] control_value(input bit enable);
        return {20'd0, 3'(sc_level_shift), 1'(sc_level_manual), 2'd0, 2'(up_code), 2'd0,
                1'(sc_dwell == 2), enable};
    endfunction

    function automatic int row_phase(input int block);
        return int'(scenario_words[16 + 3 * block]);
    endfunction

    function automatic int row_bin(input int block);
        return int'(scenario_words[17 + 3 * block]);
    endfunction

    function automatic int row_peak(input int block);
        return int'(scenario_words[18 + 3 * block]);
    endfunction

    task automatic configure(input bit lr_set, input logic [31:0] track_value, input bit enable);
        logic [11:0] base;
        int lowest;
        base = lr_set ? SET_LR : SET_HR;
        lowest = row_peak(0);
        for (int block = 1; block < 8; block++)
            if (row_peak(block) < lowest)
                lowest = row_peak(block);
        threshold = lowest / 2;
        search_bins = sc_bins;
        reg_write(base + DOPPLER_START, 32'(sc_dopp_start & 16'hffff));
        reg_write(base + DOPPLER_STEP, 32'(sc_dopp_step & 16'hffff));
        reg_write(base + DOPPLER_BINS, 32'(sc_bins));
        reg_write(base + SYMBOL, 32'(up_symbol_chips));
        reg_write(THRESHOLD, 32'(threshold));
        reg_write(TRACK, track_value);
        pullin_epochs = track_value[7:0] == 0 ? 1 : int'(track_value[7:0]);
        loss_epochs = track_value[23:16] == 0 ? 1 : int'(track_value[23:16]);
        reg_write(CONTROL, control_value(enable));
        $display("[%0t] configured: %0d bins from %0d by %0d, dwell %0d, threshold %0d, TRACK 0x%06x",
                 $time, sc_bins, sc_dopp_start, sc_dopp_step, sc_dwell, threshold, track_value);
    endtask

    // Start the uplink at sample 0
    task automatic start_samples();
        @(negedge bench_clk);
        uplink_restart();
        smp_slot = 0;
        smp_on = 1;
    endtask

    task automatic stop_samples();
        @(negedge bench_clk);
        smp_on = 0;
    endtask

    // Wait for a hand-over and check it against the expected row
    int hand_block;
    int hand_phase;
    int hand_bin;
    int hand_peak;
    int hand_searches;
    int search_cycles;
    int unsigned hand_sample;

    task automatic wait_handover(input int max_cycles, input bit exact);
        int waited;
        waited = 0;
        forever begin
            wait_aclk(64);
            waited += 64;
            read_status();
            if (status_state(status) >= STATE_PULLIN)
                break;
            if (status_state(status) != STATE_ACQUIRE)
                bench_fail($sformatf("STATUS 0x%08x during acquisition, expected STATE 1", status));
            if (waited > max_cycles)
                bench_fail($sformatf("no hand-over within %0d aclk cycles (SEARCHES %0d)", max_cycles,
                                     status_searches(status)));
        end
        hand_searches = status_searches(status);
        hand_sample = up_k;
        read_results(exact);
    endtask

    // Read and check the results of the last hand-over
    task automatic read_results(input bit exact);
        logic [31:0] value;
        int sweeps;
        reg_read(ACQ_RESULT, value);
        hand_phase = int'(value[10:0]);
        hand_bin = int'(value[21:16]);
        if (value[31:22] != 0 || value[15:11] != 0)
            bench_fail($sformatf("ACQ_RESULT 0x%08x has bits set outside its fields", value));
        reg_read(ACQ_PEAK, value);
        hand_peak = int'(value);
        if (value[31:16] != 0)
            bench_fail($sformatf("ACQ_PEAK 0x%08x has bits set outside its field", value));
        reg_read(ACQ_BLOCK, value);
        hand_block = int'(value);
        if (value[31:16] != 0)
            bench_fail($sformatf("ACQ_BLOCK 0x%08x has bits set outside its field", value));
        reg_read(SEARCH_CYCLES, value);
        search_cycles = int'(value);
        if (value[31:24] != 0)
            bench_fail($sformatf("SEARCH_CYCLES 0x%08x has bits set outside its field", value));
        $display("[%0t] hand-over after %0d searches: block %0d, phase %0d, bin %0d, peak %0d, %0d search cycles",
                 $time, hand_searches, hand_block, hand_phase, hand_bin, hand_peak, search_cycles);

        // B x D sweeps of the schedule plus P + 17 cycles, for a PMF_COUNT of 3, 4 or 5
        sweeps = search_bins * sc_dwell;
        if (search_cycles != sweeps * 14318 + 20 && search_cycles != sweeps * 10228 + 21 &&
            search_cycles != sweeps * 10228 + 22)
            bench_fail($sformatf("SEARCH_CYCLES %0d does not fit %0d sweeps of the schedule", search_cycles, sweeps));
        if (hand_peak < threshold)
            bench_fail($sformatf("hand-over with peak %0d below THRESHOLD %0d", hand_peak, threshold));
        if (exact) begin
            if (hand_block >= SCENARIO_ROWS)
                bench_fail($sformatf("ACQ_BLOCK %0d has no expected row", hand_block));
            if (hand_phase != row_phase(hand_block) || hand_bin != row_bin(hand_block) ||
                hand_peak != row_peak(hand_block))
                bench_fail($sformatf("block %0d: phase %0d, bin %0d, peak %0d, expected %0d, %0d, %0d",
                                     hand_block, hand_phase, hand_bin, hand_peak, row_phase(hand_block),
                                     row_bin(hand_block), row_peak(hand_block)));
            $display("[%0t] search result equals the expected row of block %0d", $time, hand_block);
        end
    endtask

    // Each part of a run has watchdog_ns of simulated time
    task automatic watchdog_arm();
        watchdog_end = $realtime + watchdog_ns;
    endtask

    // Main sequence
    initial begin
        int seed;
        clk_sel = 0;
        rst_n = 0;
        aresetn = 0;
        aclk = 0;
        scan_clk = 0;
        scan_mode = 0;
        scan_en = 0;
        scan_in = 0;
        smp_valid = 0;
        smp_i = 0;
        smp_q = 0;
        sym_ready = 0;
        s_axi_bready = 0;
        s_axi_rready = 0;
        axi_idle_lines();
        ticket_next = 0;
        ticket_serving = 0;
        axi_random_ready = 0;
        checks_on = 0;
        beats_allowed = 0;
        ready_mode = 0;
        smp_on = 0;
        smp_slot = 0;
        up_k = 0;
        up_signal_on = 1;
        up_code_hold = 0;
        bench_cycle = 0;
        epoch_cycle = 0;
        smp_slip = 0;
        enable_written = 0;
        status_timed = 0;
        axi_busy_cycle = 0;
        aclk_on_lr = 0;
        aclk_skip = 0;
        core_on_lr = 0;
        bench_failed = 0;
        mon_writes = 0;
        mon_reads = 0;
        axi_start_now = 0;
        request_go = 0;
        request_done = 0;
        traffic_on = 0;
        traffic_running = 0;

        if (!$value$plusargs("test=%s", test))
            test = "workload";

        // low-rate mode from reset
        if (test == "lowrate") begin
            clk_sel = 1;
            aclk_on_lr = 1;
            core_on_lr = 1;
        end
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        watchdog_ns = 6.0e6;
        void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
        $display("[%0t] test %s, seed %0d", $time, test, seed);
        watchdog_arm();
        fork
            forever begin
                #(watchdog_end - $realtime + 1.0);
                if ($realtime > watchdog_end) begin
                    bench_fail("watchdog: the run did not finish");
                    break;
                end
            end
        join_none

        // let the resets act before judging outputs
        wait_aclk(4);
        checks_on = 1;

        case (test)
            "registers", "workload", "lowrate", "bankedge", "strong", "backpressure", "reacquire",
            "resets", "modeswitch", "state", "stop", "search": run_go = 1;
            default: bench_fail({"unknown test ", test});
        endcase
    end

    task automatic bench_pass();
        if (!bench_failed) begin
            $display("BENCH PASS");
            $finish;
        end
    endtask

    // Each run is a process of its own, which keeps the generated code small
    initial begin
        wait (run_go);
        if (test == "registers") begin
            run_registers();
            bench_pass();
        end
    end

    initial begin
        wait (run_go);
        if (test == "workload") begin
            run_workload();
            bench_pass();
        end
    end

    initial begin
        wait (run_go);
        if (test == "lowrate") begin
            run_lowrate();
            bench_pass();
        end
    end

    initial begin
        wait (run_go);
        if (test == "bankedge") begin
            run_bank_edge();
            bench_pass();
        end
    end

    initial begin
        wait (run_go);
        if (test == "strong") begin
            run_strong();
            bench_pass();
        end
    end

    initial begin
        wait (run_go);
        if (test == "backpressure") begin
            run_backpressure();
            bench_pass();
        end
    end

    initial begin
        wait (run_go);
        if (test == "reacquire") begin
            run_reacquire();
            watchdog_arm();
            run_falselock();
            watchdog_arm();
            run_halfseg();
            bench_pass();
        end
    end

    initial begin
        wait (run_go);
        if (test == "resets") begin
            run_core_reset();
            reset_all();
            watchdog_arm();
            run_axi_reset();
            bench_pass();
        end
    end

    initial begin
        wait (run_go);
        if (test == "modeswitch") begin
            run_mode_switch();
            bench_pass();
        end
    end

    initial begin
        wait (run_go);
        if (test == "state") begin
            run_state();
            bench_pass();
        end
    end

    initial begin
        wait (run_go);
        if (test == "stop") begin
            run_stop();
            bench_pass();
        end
    end

    initial begin
        wait (run_go);
        if (test == "search") begin
            run_ownbin();
            watchdog_arm();
            run_midwrite();
            bench_pass();
        end
    end

    `include "tcr_flow.svh"
    `include "tcr_runs.svh"

endmodule
