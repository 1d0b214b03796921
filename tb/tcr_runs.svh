// Test runs

// Write and read one address in the same cycle, so that the write must go first
task automatic write_and_read_together(input logic [11:0] addr, input logic [31:0] data,
                                       input logic [31:0] expected);
    bit aw_pending;
    bit ar_pending;
    bit b_seen;
    bit r_seen;
    bit aw_go;
    bit ar_go;
    int cycles;
    bus_take();
    @(negedge aclk);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    s_axi_bready = 1;
    s_axi_rready = 1;
    aw_pending = 1;
    ar_pending = 1;
    b_seen = 0;
    r_seen = 0;
    cycles = 0;
    while (aw_pending || ar_pending || !b_seen || !r_seen) begin
        aw_go = aw_pending && s_axi_awready;
        ar_go = ar_pending && s_axi_arready;
        if (s_axi_bvalid) begin
            if (s_axi_bresp !== OKAY)
                bench_fail($sformatf("write to 0x%03x beside a read: response %0d", addr, s_axi_bresp));
            b_seen = 1;
        end
        if (s_axi_rvalid) begin
            if (!b_seen)
                bench_fail($sformatf("read of 0x%03x answered before the write beside it", addr));
            if (s_axi_rresp !== OKAY || s_axi_rdata !== expected)
                bench_fail($sformatf("read of 0x%03x beside a write: 0x%08x response %0d, expected 0x%08x",
                                     addr, s_axi_rdata, s_axi_rresp, expected));
            r_seen = 1;
        end
        @(negedge aclk);
        cycles++;
        if (cycles > AXI_TIMEOUT)
            bench_fail($sformatf("write and read of 0x%03x did not finish", addr));
        if (aw_go) begin
            aw_pending = 0;
            s_axi_awvalid = 0;
            s_axi_wvalid = 0;
        end
        if (ar_go) begin
            ar_pending = 0;
            s_axi_arvalid = 0;
        end
    end
    s_axi_bready = 0;
    s_axi_rready = 0;
    axi_idle_lines();
    bus_give();
endtask

// Offer the write address alone for a few cycles, then the data
task automatic write_address_first(input logic [11:0] addr, input logic [31:0] data, input int gap);
    int cycles;
    bus_take();
    @(negedge aclk);
    s_axi_awaddr = addr;
    s_axi_awvalid = 1;
    repeat (gap)
        @(negedge aclk);
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    cycles = 0;
    while (!s_axi_awready) begin
        @(negedge aclk);
        cycles++;
        if (cycles > AXI_TIMEOUT)
            bench_fail("write with late data never accepted");
    end
    @(negedge aclk);
    axi_idle_lines();
    while (!s_axi_bvalid)
        @(negedge aclk);
    if (s_axi_bresp !== OKAY)
        bench_fail($sformatf("write with late data: response %0d", s_axi_bresp));
    @(negedge aclk);
    s_axi_bready = 0;
    bus_give();
endtask

// Register access rules
task automatic run_registers();
    logic [31:0] value;
    logic [31:0] shadow [0:RW_COUNT-1];
    logic [11:0] unmapped [0:13];
    logic [11:0] read_only [0:7];
    int index;
    int word;
    logic [31:0] data;
    logic [3:0]  strb;

    release_resets();
    wait_aclk(4);
    axi_random_ready = 1;

    $display("[%0t] registers: reset values", $time);
    read_expect(ID, 32'h5443_5201, OKAY);
    for (int n = 0; n < RW_COUNT; n++) begin
        read_expect(rw_address(n), rw_reset(n), OKAY);
        shadow[n] = rw_reset(n);
    end
    wait_config_ready();
    if (status !== 32'h0000_0020)
        bench_fail($sformatf("STATUS 0x%08x after reset, expected 0x00000020", status));
    for (logic [11:0] addr = ACQ_RESULT; addr <= ACQ_BLOCK; addr += 4)
        read_expect(addr, 0, OKAY);

    $display("[%0t] registers: field masks", $time);
    for (int n = 0; n < RW_COUNT; n++) begin
        reg_write(rw_address(n), 32'hffff_ffff);
        read_expect(rw_address(n), rw_mask(n), OKAY);
        reg_write(rw_address(n), 32'h0000_0000);
        read_expect(rw_address(n), 0, OKAY);
        reg_write(rw_address(n), rw_reset(n));
    end

    $display("[%0t] registers: write strobes", $time);
    write_expect(TRACK, 32'h1122_3344, 4'b0010, OKAY);
    read_expect(TRACK, 32'h0004_3302, OKAY);
    write_expect(TRACK, 32'h1122_3344, 4'b0100, OKAY);
    read_expect(TRACK, 32'h0022_3302, OKAY);
    write_expect(TRACK, 32'hffff_ffff, 4'b0000, OKAY);
    read_expect(TRACK, 32'h0022_3302, OKAY);
    write_expect(TRACK, 32'h5566_7788, 4'b1001, OKAY);
    read_expect(TRACK, 32'h0022_3388, OKAY);
    write_expect(CONTROL, 32'h0000_0c00, 4'b0010, OKAY);
    read_expect(CONTROL, 32'h0000_0c00, OKAY);
    write_expect(CONTROL, 32'hffff_ff32, 4'b0001, OKAY);
    read_expect(CONTROL, 32'h0000_0c32, OKAY);
    reg_write(TRACK, rw_reset(2));
    reg_write(CONTROL, rw_reset(0));

    $display("[%0t] registers: address bits 1 and 0 ignored", $time);
    read_expect(ID | 12'h3, 32'h5443_5201, OKAY);
    write_expect(THRESHOLD | 12'h2, 32'h0000_0abc, 4'hf, OKAY);
    read_expect(THRESHOLD | 12'h1, 32'h0000_0abc, OKAY);
    read_expect(THRESHOLD, 32'h0000_0abc, OKAY);
    reg_write(THRESHOLD, rw_reset(1));

    $display("[%0t] registers: code store", $time);
    load_codes();
    check_codes(0, 128);
    write_expect(CODE_STORE + 12'h14, 32'h1234_5678, 4'b0101, OKAY);
    code_shadow[5] = strobe_merge(code_shadow[5], 32'h1234_5678, 4'b0101);
    write_expect(CODE_STORE + 12'h1fc, 32'hdead_beef, 4'b1010, OKAY);
    code_shadow[127] = strobe_merge(code_shadow[127], 32'hdead_beef, 4'b1010);
    write_expect(CODE_STORE + 12'h100, 32'hffff_ffff, 4'b0000, OKAY);
    write_expect(CODE_STORE + 12'h23, 32'h7654_3210, 4'hf, OKAY);
    code_shadow[8] = 32'h7654_3210;
    read_expect(CODE_STORE + 12'h22, 32'h7654_3210, OKAY);
    check_codes(0, 128);

    $display("[%0t] registers: read-only and unmapped addresses", $time);
    read_only = '{ID, STATUS, ACQ_RESULT, ACQ_PEAK, SEARCH_CYCLES, CARRIER_FREQ, EPOCHS, ACQ_BLOCK};
    for (int n = 0; n < 8; n++)
        write_expect(read_only[n], 32'hffff_ffff, 4'hf, SLVERR);
    read_expect(ID, 32'h5443_5201, OKAY);
    read_status();
    if (status !== 32'h0000_0020)
        bench_fail($sformatf("STATUS 0x%08x after a refused write", status));
    for (logic [11:0] addr = ACQ_RESULT; addr <= ACQ_BLOCK; addr += 4)
        read_expect(addr, 0, OKAY);
    read_expect(COMMAND, 0, SLVERR);
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h03c, 12'h040, 12'h0fc, 12'h114, 12'h118,
                 12'h13c, 12'h154, 12'h180, 12'h7fc, 12'ha00, 12'hffc};
    for (int n = 0; n < 14; n++) begin
        write_expect(unmapped[n], 32'hffff_ffff, 4'hf, SLVERR);
        read_expect(unmapped[n], 0, SLVERR);
    end
    for (int n = 0; n < RW_COUNT; n++)
        read_expect(rw_address(n), shadow[n], OKAY);
    check_codes(0, 128);

    $display("[%0t] registers: write and read in one cycle", $time);
    write_and_read_together(THRESHOLD, 32'h0000_1234, 32'h0000_1234);
    shadow[1] = 32'h0000_1234;
    write_and_read_together(CODE_STORE + 12'h40, 32'h0f0f_a5a5, 32'h0f0f_a5a5);
    code_shadow[16] = 32'h0f0f_a5a5;
    write_address_first(TRACK, 32'h0001_0203, 5);
    shadow[2] = 32'h0001_0203;
    read_expect(TRACK, shadow[2], OKAY);

    $display("[%0t] registers: configuration reaches the core before a later status read", $time);
    reg_write(CONTROL, 32'h0000_0801);
    read_status();
    if (status_state(status) != STATE_ACQUIRE)
        bench_fail($sformatf("STATE %0d right after ENABLE, expected acquisition", status_state(status)));
    reg_write(CONTROL, 32'h0000_0800);

    $display("[%0t] registers: random traffic", $time);
    for (int n = 0; n < 160; n++) begin
        index = $urandom_range(RW_COUNT - 1);
        data = $urandom;
        strb = 4'($urandom);
        case ($urandom_range(5))
            0: begin
                // keep ENABLE clear so the channel stays idle
                if (index == 0)
                    data[0] = 0;
                write_expect(rw_address(index), data, strb, OKAY);
                shadow[index] = strobe_merge(shadow[index], data, strb) & rw_mask(index);
            end
            1: read_expect(rw_address(index), shadow[index], OKAY);
            2: begin
                word = $urandom_range(127);
                write_expect(CODE_STORE + 12'(4 * word), data, strb, OKAY);
                code_shadow[word] = strobe_merge(code_shadow[word], data, strb);
            end
            3: begin
                word = $urandom_range(127);
                read_expect(CODE_STORE + 12'(4 * word), code_shadow[word], OKAY);
            end
            4: read_expect(ID, 32'h5443_5201, OKAY);
            default: write_expect(unmapped[$urandom_range(13)], data, strb, SLVERR);
        endcase
    end
    for (int n = 0; n < RW_COUNT; n++)
        read_expect(rw_address(n), shadow[n], OKAY);
    check_codes(0, 128);
    read_status();
    if (status_state(status) != STATE_IDLE)
        bench_fail($sformatf("STATE %0d with ENABLE clear", status_state(status)));
endtask


// Tracking settings used by every run that tracks
localparam logic [31:0] TRACK_SETTING = 32'h0004_3002;

// Sustained workload with several bins, acquisition, tracking, symbols and marks
task automatic run_workload();
    int lag;
    int step_beat;
    load_scenario("workload");
    release_resets();
    wait_config_ready();
    acquire_first(TRACK_SETTING);
    $display("FIGURE sweep_cycles %0d", search_cycles / (sc_bins * sc_dwell));
    $display("FIGURE search_cycles %0d", search_cycles);
    wait_track();
    wait_lock();
    collect_marks(2);
    lag = -1;
    check_mark_lags(lock_beat, beats.size(), 0, lag);

    // delay the uplink's code by one sample, which the code loop must follow within two code periods
    $display("[%0t] workload: the uplink's code is delayed by one sample", $time);
    step_beat = beats.size();
    up_code_hold = 1;
    collect_marks(4);
    check_mark_lags(step_beat, beats.size(), 2, lag);
    check_track(6);
endtask

// Low-rate mode from reset, then a core reset during which clk_sel goes back to hr
task automatic run_lowrate();
    load_scenario("lowrate");
    release_resets();
    wait_config_ready();
    acquire_first(TRACK_SETTING);
    follow_track(3);
    reset_into_hr();
endtask

// The mode flag is set when rst_n falls and the core leaves the reset on clk_hr. A search on the lr
// set, which is given fewer bins than the hr set, would show in SEARCH_CYCLES.
task automatic reset_into_hr();
    logic [31:0] value;
    logic [1:0]  resp;
    $display("[%0t] lowrate: rst_n with clk_sel moved to hr during the reset", $time);
    assert_reset(1);
    beats_allowed = 0;
    reg_write(SET_LR + DOPPLER_BINS, 32'(sc_bins / 2));

    // switch the clocks as the chip does, with the core held in reset
    clk_sel = 0;
    repeat ($urandom_range(6, 1))
        @(posedge clk_hr);
    wait (aclk == 0);
    aclk_skip = 1;
    aclk_on_lr = 0;
    core_on_lr = 0;
    configure(0, TRACK_SETTING, 1);

    // STATUS in the first cycle after the reset either waits for the core or fails
    release_core_reset();
    axi_read(STATUS, value, resp);
    if (!(resp === SLVERR && value === 0) && !(resp === OKAY && value[5] && !value[4]))
        bench_fail($sformatf("STATUS read in the first cycle after rst_n: 0x%08x response %0d", value, resp));
    $display("[%0t] STATUS read in the first cycle after rst_n: 0x%08x response %0d", $time, value, resp);
    wait_config_ready();
    if (status !== (32'h20 | STATE_ACQUIRE))
        bench_fail($sformatf("STATUS 0x%08x after rst_n in hr, expected acquisition with MODE_LR clear", status));
    acquire_again();
endtask

// True peak at a bank edge at a dwell of two, after earlier bins with strong sums at the same phase
task automatic run_bank_edge();
    int phase;
    load_scenario("bankedge");
    phase = row_phase(0) % 512;
    if (phase < 510 && phase > 1)
        bench_fail($sformatf("the scenario puts the peak at phase %0d, not at a bank edge", row_phase(0)));
    if (row_bin(0) == 0 || sc_dwell != 2)
        bench_fail("the scenario needs its peak after bin 0 and a dwell of two");
    release_resets();
    wait_config_ready();
    load_codes();
    check_codes(32 * up_code, 32);
    configure(0, TRACK_SETTING, 1);
    read_status();
    if (status !== (32'h20 | STATE_ACQUIRE))
        bench_fail($sformatf("STATUS 0x%08x after ENABLE", status));
    start_samples();

    // RESTART during the search of blocks 0 and 1 gives it up uncounted
    wait_samples(2 * BLOCK + 2000);
    read_status();
    if (status !== (32'h20 | STATE_ACQUIRE))
        bench_fail($sformatf("STATUS 0x%08x during the first search", status));
    $display("[%0t] bank edge: RESTART during the first search", $time);
    reg_write(COMMAND, 32'h1);
    read_status();
    if (status !== (32'h20 | STATE_ACQUIRE))
        bench_fail($sformatf("STATUS 0x%08x after RESTART", status));
    wait_handover(handover_limit() + 3 * BLOCK * 4, 1);
    if (hand_block < 2 || hand_searches != 1)
        bench_fail($sformatf("hand-over from block %0d after %0d searches, expected a later block after 1",
                             hand_block, hand_searches));
endtask

// Strong uplink near full scale at a dwell of two, with an exact phase and no saturation
task automatic run_strong();
    int first_block;
    load_scenario("strong");
    for (int block = 0; block < 8; block++)
        if (row_bin(block) != 0)
            bench_fail("the scenario needs every peak in bin 0");
    release_resets();
    wait_config_ready();
    load_codes();
    check_codes(32 * up_code, 32);
    configure(0, TRACK_SETTING, 1);

    // DOPPLER_BINS of 0 acts as 1, which leaves every peak of the scenario in place
    reg_write(SET_HR + DOPPLER_BINS, 32'd0);
    search_bins = 1;
    acquire_again();
    if (hand_phase != up_phi0)
        bench_fail($sformatf("phase %0d, the uplink's code starts at %0d", hand_phase, up_phi0));
    if (hand_peak > 28672)
        bench_fail($sformatf("peak %0d above the dwell-2 bound", hand_peak));

    // RESTART in pull-in goes back to acquisition, and the next search counts as the second
    $display("[%0t] strong: RESTART after the hand-over", $time);
    first_block = hand_block;
    reg_write(COMMAND, 32'h1);
    read_status();
    if (status_state(status) != STATE_ACQUIRE || status_searches(status) != 1)
        bench_fail($sformatf("STATUS 0x%08x after RESTART", status));
    wait_handover(handover_limit() + 2 * BLOCK * 4, 1);
    if (hand_block <= first_block || hand_searches != 2)
        bench_fail($sformatf("hand-over from block %0d after %0d searches, expected a later block after 2",
                             hand_block, hand_searches));
endtask

// Output back-pressure, with no loss while the FIFO has room, overflow past 16 beats and CLEAR
task automatic run_backpressure();
    int stall_first;
    int symbols;
    int marks;
    int unsigned beat_samples;
    string problem;
    load_scenario("track");
    release_resets();
    wait_config_ready();
    acquire_first(TRACK_SETTING);
    wait_track();
    wait_lock();

    $display("[%0t] backpressure: random sym_ready", $time);
    ready_mode = 1;
    collect_marks(2);
    check_beats(track_beat, beats.size(), lock_beat, LOCK_SYMBOLS, 0, 1, 8);

    // a symbol takes 2L samples
    beat_samples = 2 * up_symbol_chips;
    $display("[%0t] backpressure: sym_ready held low", $time);
    ready_mode = 2;
    repeat (2)
        @(negedge bench_clk);
    stall_first = beats.size();
    wait_samples(8 * beat_samples);
    read_status();
    if (status[6])
        bench_fail("STATUS.OVERFLOW set before the FIFO was full");
    wait_samples(16 * beat_samples);
    read_status();
    if (!status[6])
        bench_fail("STATUS.OVERFLOW clear after more than 16 beats were held back");

    // the 16 beats held continue the stream, and the next ones do not
    $display("[%0t] backpressure: released", $time);
    ready_mode = 0;
    collect_marks(2);
    check_beats(track_beat, stall_first + 16, lock_beat, LOCK_SYMBOLS, 0, 1, 8);
    problem = beats_problem(track_beat, stall_first + 16 + 12, lock_beat, LOCK_SYMBOLS, 0, 1, symbols, marks);
    if (problem == "")
        bench_fail("the beats after the 16 held in the FIFO continue the stream, so none was dropped");
    check_beats(stall_first + 16, beats.size(), stall_first + 16, 0, 0, -1, 8);

    read_status();
    if (!status[6])
        bench_fail("STATUS.OVERFLOW cleared without COMMAND.CLEAR");
    reg_write(COMMAND, 32'h2);
    read_status();
    if (status[6])
        bench_fail("STATUS.OVERFLOW still set after COMMAND.CLEAR");
    stall_first = beats.size();
    collect_marks(1);
    read_status();
    if (status[6] || status_state(status) != STATE_TRACK)
        bench_fail($sformatf("STATUS 0x%08x after CLEAR with sym_ready high", status));
    check_beats(stall_first, beats.size(), stall_first, 0, 1, -1, 4);
endtask

// ACQ_RESULT, ACQ_PEAK and ACQ_BLOCK keep the last hand-over while later searches run
task automatic check_results_kept();
    read_expect(ACQ_RESULT, {10'd0, 6'(hand_bin), 5'd0, 11'(hand_phase)}, OKAY);
    read_expect(ACQ_PEAK, 32'(hand_peak), OKAY);
    read_expect(ACQ_BLOCK, 32'(hand_block), OKAY);
endtask

// With the signal gone, a segment holds noise alone, a small fraction of the locked prompt
// magnitude, while the running average falls by only an eighth of the difference a segment. None of
// the first eight segments after the loss is strong, so neither loop moves, and CARRIER_FREQ must
// hold from after the segment that the loss cuts until the eighth segment ends.
localparam int SEGMENT = 128;

task automatic check_loops_hold(input int unsigned removed);
    logic [31:0] first;
    logic [31:0] last;
    while (up_k < removed + 2 * SEGMENT + 32)
        @(negedge aclk);
    reg_read(CARRIER_FREQ, first);
    while (up_k < removed + 8 * SEGMENT)
        @(negedge aclk);
    reg_read(CARRIER_FREQ, last);
    if (last !== first)
        bench_fail($sformatf("CARRIER_FREQ moved from 0x%08x to 0x%08x on segments of noise alone", first, last));
    else
        $display("[%0t] CARRIER_FREQ held at 0x%08x on segments of noise alone", $time, first);
endtask

// Loss of lock when the signal goes, no hand-over on noise, reacquisition when it comes back
task automatic run_reacquire();
    int searches;
    int unsigned limit;
    int unsigned removed;
    logic [31:0] epochs;
    logic [31:0] value;
    load_scenario("track");
    release_resets();
    wait_config_ready();
    acquire_first(TRACK_SETTING);
    follow_track(2);

    // lock is lost within LOSS_EPOCHS + 2 code periods, and EPOCHS keeps its count
    $display("[%0t] reacquire: signal removed", $time);
    up_signal_on = 0;
    removed = up_k;
    reg_read(EPOCHS, epochs);
    check_loops_hold(removed);
    forever begin
        wait_aclk(32);
        read_status();
        if (status_state(status) == STATE_ACQUIRE)
            break;
        if (status_state(status) != STATE_TRACK)
            bench_fail($sformatf("STATUS 0x%08x before the loss of lock", status));
        if (up_k > removed + (loss_epochs + 2) * BLOCK)
            bench_fail($sformatf("lock not lost within %0d code periods of the signal going", loss_epochs + 2));
    end
    if (status[2] || status[3])
        bench_fail($sformatf("STATUS 0x%08x: lock bits set in acquisition", status));
    reg_read(EPOCHS, value);
    if (value < epochs || value > epochs + loss_epochs + 2)
        bench_fail($sformatf("EPOCHS %0d after the loss of lock, %0d when the signal went", value, epochs));
    $display("[%0t] reacquire: back in acquisition at sample %0d", $time, up_k);
    drain_beats();

    // searches go on without a hand-over, and the results of the last hand-over stay
    searches = status_searches(status);
    limit = up_k + 8 * BLOCK;
    while (((status_searches(status) - searches) & 255) < 2) begin
        wait_aclk(256);
        read_status();
        if (status_state(status) != STATE_ACQUIRE)
            bench_fail($sformatf("STATE %0d with no signal", status_state(status)));
        if (up_k > limit)
            bench_fail("searches stopped with no signal");
        check_results_kept();
    end

    $display("[%0t] reacquire: signal back", $time);
    up_signal_on = 1;
    wait_handover(8 * BLOCK * 4, 0);
    if ((hand_phase != up_phi0 && hand_phase != (up_phi0 + 1) % BLOCK) || hand_bin != row_bin(0))
        bench_fail($sformatf("reacquired phase %0d bin %0d, the uplink is at phase %0d bin %0d",
                             hand_phase, hand_bin, up_phi0, row_bin(0)));
    follow_track(2);
endtask

// Release rst_n with an access in the same cycle
task automatic release_core_reset();
    wait_aclk(12);
    @(negedge aclk);
    rst_n = 1;
    axi_start_now = 1;
endtask

// rst_n alone during tracking and a register write, then during code store accesses
task automatic run_core_reset();
    logic [31:0] value;
    logic [1:0]  resp;
    int word;
    logic [31:0] written;

    load_scenario("track");
    release_resets();
    wait_config_ready();
    acquire_first(TRACK_SETTING);
    follow_track(1);

    // hold a few beats in the FIFO, which the reset must withdraw
    ready_mode = 2;
    wait_samples(4 * 2 * up_symbol_chips);
    if (!sym_valid)
        bench_fail("no beat offered after four symbol times with sym_ready low");

    // the new THRESHOLD is above the peak of block 0, so the first search must not hand over
    $display("[%0t] core reset: rst_n during tracking and a THRESHOLD write, beats held", $time);
    threshold = row_peak(0) + 1;
    fork
        write_expect(THRESHOLD, 32'(threshold), 4'hf, OKAY);
        begin
            wait (s_axi_awvalid);
            @(negedge aclk);
            assert_reset(1);
        end
    join
    beats_allowed = 0;
    ready_mode = 0;
    wait_aclk(2);
    read_expect(THRESHOLD, 32'(threshold), OKAY);
    read_expect(CONTROL, control_value(1), OKAY);
    read_expect(STATUS, 0, SLVERR);
    read_expect(EPOCHS, 0, SLVERR);
    write_expect(COMMAND, 32'h2, 4'hf, SLVERR);
    word = 32 * ((up_code + 1) % 4) + $urandom_range(31);
    read_expect(CODE_STORE + 12'(4 * word), 0, SLVERR);
    write_expect(CODE_STORE + 12'(4 * word), ~code_shadow[word], 4'hf, SLVERR);

    // clear ENABLE during the reset, so that the core comes out idle on the value sent again
    reg_write(CONTROL, control_value(0));

    // an access in the first cycle after the reset either waits for the core or fails
    release_core_reset();
    axi_read(STATUS, value, resp);
    if (!(resp === SLVERR && value === 0) && !(resp === OKAY && value === 32'h0000_0020))
        bench_fail($sformatf("STATUS read in the first cycle after rst_n: 0x%08x response %0d", value, resp));
    $display("[%0t] STATUS read in the first cycle after rst_n: 0x%08x response %0d", $time, value, resp);
    wait_config_ready();
    if (status !== 32'h0000_0020)
        bench_fail($sformatf("STATUS 0x%08x after rst_n with ENABLE cleared during the reset", status));
    check_codes(0, 128);

    // the core acquires again from sample 0, on the threshold written during the reset
    reg_write(CONTROL, control_value(1));
    read_status();
    if (status !== (32'h20 | STATE_ACQUIRE))
        bench_fail($sformatf("STATUS 0x%08x after ENABLE", status));
    start_samples();
    wait_handover(10 * BLOCK * 4, 1);
    if (hand_block == 0 || hand_searches < 2)
        bench_fail($sformatf("hand-over from block %0d after %0d searches, with THRESHOLD above block 0's peak",
                             hand_block, hand_searches));
    follow_track(1);

    $display("[%0t] core reset: rst_n during a code store write", $time);
    word = 32 * ((up_code + 2) % 4) + $urandom_range(31);
    written = $urandom;
    fork
        axi_write(CODE_STORE + 12'(4 * word), written, 4'hf, resp);
        begin
            wait (s_axi_awvalid && s_axi_awready);
            @(posedge aclk);
            assert_reset(1);
        end
    join
    beats_allowed = 0;
    if (resp !== SLVERR && !(resp === OKAY && answered_before_abort()))
        bench_fail($sformatf("code store write cut by rst_n: response %0d", resp));
    if (resp === OKAY)
        code_shadow[word] = written;
    $display("[%0t] code store write cut by rst_n: response %0d", $time, resp);

    // a code store write in the first cycle after the reset either waits or fails without effect
    release_core_reset();
    axi_write(CODE_STORE + 12'(4 * (word ^ 1)), ~code_shadow[word ^ 1], 4'hf, resp);
    $display("[%0t] code store write in the first cycle after rst_n: response %0d", $time, resp);
    if (resp === OKAY)
        code_shadow[word ^ 1] = ~code_shadow[word ^ 1];
    else if (resp !== SLVERR)
        bench_fail($sformatf("code store write right after rst_n: response %0d", resp));
    wait_config_ready();
    reg_read(CODE_STORE + 12'(4 * word), value);
    if (value !== code_shadow[word] && value !== written)
        bench_fail($sformatf("word %0d holds 0x%08x, neither the old 0x%08x nor the new 0x%08x",
                             word, value, code_shadow[word], written));
    code_shadow[word] = value;
    check_codes(0, 128);

    $display("[%0t] core reset: rst_n during a code store read", $time);
    fork
        axi_read(CODE_STORE + 12'(4 * word), value, resp);
        begin
            wait (s_axi_arvalid && s_axi_arready);
            @(posedge aclk);
            assert_reset(1);
        end
    join
    if (!(resp === SLVERR && value === 0) && !(resp === OKAY && value === code_shadow[word] && answered_before_abort()))
        bench_fail($sformatf("code store read cut by rst_n: 0x%08x response %0d", value, resp));
    $display("[%0t] code store read cut by rst_n: response %0d", $time, resp);
    release_core_reset();
    axi_write(COMMAND, 32'h2, 4'hf, resp);
    if (resp !== OKAY && resp !== SLVERR)
        bench_fail($sformatf("COMMAND write right after rst_n: response %0d", resp));
    $display("[%0t] COMMAND write in the first cycle after rst_n: response %0d", $time, resp);
    wait_config_ready();
    if (status !== (32'h20 | STATE_ACQUIRE))
        bench_fail($sformatf("STATUS 0x%08x after rst_n, expected acquisition and CONFIG_READY", status));
    check_codes(0, 128);
endtask

// aresetn alone during traffic
task automatic run_axi_reset();
    logic [31:0] value;
    load_scenario("track");
    release_resets();
    wait_config_ready();
    acquire_first(TRACK_SETTING);
    follow_track(1);

    $display("[%0t] AXI reset: aresetn during register traffic", $time);
    axi_random_ready = 1;
    traffic_on = 1;
    fork
        traffic_loop(0, (up_code + 1) % 4);
    join_none
    wait_aclk($urandom_range(300, 60));
    while (!request_go)
        @(negedge aclk);
    @(negedge aclk);
    assert_reset(0);
    $display("[%0t] aresetn asserted with an access to 0x%03x in flight", $time, request_addr);
    traffic_on = 0;
    beats_allowed = 0;
    while (traffic_running)
        @(negedge aclk);
    wait_aclk(16);

    // an access in the first cycle after aresetn, then every register at its reset value
    @(negedge aclk);
    aresetn = 1;
    axi_start_now = 1;
    read_expect(CONTROL, 32'h0000_0800, OKAY);
    read_expect(ID, 32'h5443_5201, OKAY);
    for (int n = 0; n < RW_COUNT; n++)
        read_expect(rw_address(n), rw_reset(n), OKAY);
    wait_config_ready();
    if (status !== 32'h0000_0020)
        bench_fail($sformatf("STATUS 0x%08x after aresetn, expected idle", status));
    for (logic [11:0] addr = ACQ_RESULT; addr <= ACQ_BLOCK; addr += 4)
        read_expect(addr, 0, OKAY);

    // the core was reset too, so it acquires again from sample 0
    acquire_first(TRACK_SETTING);
    follow_track(1);
endtask

// Mode switches with the symbol stream held and AXI traffic in flight
task automatic run_mode_switch();
    int held;
    int lr_bin;
    int uplink_step;
    load_scenario("track");
    release_resets();
    wait_config_ready();
    acquire_first(TRACK_SETTING);
    follow_track(1);

    // the lr set places the uplink in another bin
    uplink_step = sc_dopp_start + row_bin(0) * sc_dopp_step;
    lr_bin = row_bin(0) == 2 ? 1 : 2;
    reg_write(SET_LR + DOPPLER_START, 32'((uplink_step - lr_bin * sc_dopp_step) & 16'hffff));
    reg_write(SET_LR + DOPPLER_STEP, 32'(sc_dopp_step & 16'hffff));
    reg_write(SET_LR + DOPPLER_BINS, 32'd3);
    search_bins = 3;
    reg_write(SET_LR + SYMBOL, 32'(up_symbol_chips));

    // hold sym_ready low while a few beats gather in the FIFO, then switch
    $display("[%0t] mode switch: hr to lr with sym_ready held low", $time);
    ready_mode = 2;
    wait_samples(6 * 2 * up_symbol_chips);
    stop_samples();
    held = beats.size();
    switch_mode(1, 0, 0);
    read_status();
    if (status_state(status) != STATE_ACQUIRE || status[2] || status[3])
        bench_fail($sformatf("STATUS 0x%08x after the switch, expected acquisition", status));
    ready_mode = 0;
    drain_beats();
    if (beats.size() - held < 6)
        bench_fail($sformatf("%0d beats came out after the switch, at least 6 were held", beats.size() - held));
    check_beats(track_beat, beats.size(), lock_beat, LOCK_SYMBOLS, 0, 1, 8);

    $display("[%0t] mode switch: acquisition in lr on the lr set", $time);
    @(negedge bench_clk);
    smp_on = 1;
    wait_handover(8 * BLOCK * 4, 0);
    if ((hand_phase != up_phi0 && hand_phase != (up_phi0 + 1) % BLOCK) || hand_bin != lr_bin)
        bench_fail($sformatf("lr acquisition at phase %0d bin %0d, expected phase %0d bin %0d",
                             hand_phase, hand_bin, up_phi0, lr_bin));
    wait_track();

    $display("[%0t] mode switch: switches with register and code store traffic", $time);
    ready_mode = 2;
    stop_samples();
    axi_random_ready = 1;
    traffic_on = 1;
    fork
        traffic_loop(1, (up_code + 1) % 4);
    join_none
    for (int n = 0; n < 6; n++) begin
        wait_aclk($urandom_range(200, 40));
        switch_mode(n % 2 == 0 ? 0 : 1, 1, 0);
    end
    stop_traffic();
    for (int n = 1; n < RW_COUNT; n++)
        read_expect(rw_address(n), traffic_shadow[n], OKAY);
    check_codes(0, 128);

    // Switch away from a clock held low, each way, and back once it runs again. Each input takes
    // over from a stopped clock twice, once from each value of its token level.
    for (int round = 0; round < 2; round++) begin
        $display("[%0t] mode switch: away from a stopped clk_lr, then a stopped clk_hr", $time);
        lr_stopped = 1;
        #50.0;
        switch_mode(0, 0, 1);
        lr_stopped = 0;
        check_codes(32 * ((up_code + 1) % 4), 32);
        hr_stopped = 1;
        #50.0;
        switch_mode(1, 0, 1);
        hr_stopped = 0;
        check_codes(32 * ((up_code + 1) % 4), 32);
    end
    switch_mode(0, 0, 0);
    for (int n = 1; n < RW_COUNT; n++)
        read_expect(rw_address(n), traffic_shadow[n], OKAY);
    read_status();
    ready_mode = 0;
    drain_beats();
    run_clean_switches();
endtask

// LOCK_THRESHOLD of 200 for the noise-free uplink. Its lock ratio is about 290, from prompts of 58
// against |I| + |Q| of 84 a sample, so CODE_LOCK must still be set within the usual bound.
localparam logic [31:0] CLEAN_TRACK_SETTING = 32'h0004_C802;

// After a core reset, a noise-free uplink at a fixed carrier phase of 45 degrees gives exact soft
// symbols. Then five switches, four of them to lr, are timed at the symbol port with one beat held.
task automatic run_clean_switches();
    $display("[%0t] mode switch: core reset, then a noise-free uplink", $time);
    assert_reset(1);
    release_core_reset();
    wait_config_ready();
    load_scenario("clean");

    // the traffic above left random loop gains in both sets
    reg_write(SET_HR + LOOP, 32'h0000_4622);
    reg_write(SET_LR + LOOP, 32'h0000_4622);
    reg_write(SET_LR + DOPPLER_START, 32'(sc_dopp_start & 16'hffff));
    reg_write(SET_LR + DOPPLER_STEP, 32'(sc_dopp_step & 16'hffff));
    reg_write(SET_LR + DOPPLER_BINS, 32'(sc_bins));
    reg_write(SET_LR + SYMBOL, 32'(up_symbol_chips));
    acquire_first(CLEAN_TRACK_SETTING);
    follow_track(2);
    check_soft_values(lock_beat, beats.size());

    // one code period of pull-in is enough to reach track again after a switch
    reg_write(TRACK, 32'h0004_3001);
    pullin_epochs = 1;
    for (int n = 0; n < 5; n++) begin
        $display("[%0t] mode switch: timed switch to %s with one beat held", $time, n == 1 ? "hr" : "lr");
        hold_one_beat();
        timed_switch(n != 1);
        if (n == 4)
            break;

        // the later rounds go back to hr at once, with no beat held
        if (n >= 2)
            switch_mode(0, 0, 0);

        // acquire in the new mode and wait for the first beat of the track
        @(negedge bench_clk);
        smp_on = 1;
        wait_handover(8 * BLOCK * 4, 0);
        if ((hand_phase != up_phi0 && hand_phase != (up_phi0 + 1) % BLOCK) || hand_bin != row_bin(0))
            bench_fail($sformatf("acquisition after the switch at phase %0d bin %0d, expected phase %0d bin %0d",
                                 hand_phase, hand_bin, up_phi0, row_bin(0)));
        ready_mode = 2;
        wait_track();
    end
endtask
