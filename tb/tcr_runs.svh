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

    // Every bit of every field inverted from its reset value, ENABLE aside so that the channel stays
    // idle (the resets run clears ENABLE by aresetn during tracking), then aresetn alone: each field
    // must read its reset value again, and not the value written before the reset
    $display("[%0t] registers: aresetn after every field is written away from its reset value", $time);
    for (int n = 0; n < RW_COUNT; n++) begin
        data = ~rw_reset(n) & rw_mask(n);
        if (n == 0)
            data[0] = 0;
        reg_write(rw_address(n), data);
        read_expect(rw_address(n), data, OKAY);
    end
    @(negedge aclk);
    assert_reset(0);
    wait_aclk(8);
    @(negedge aclk);
    aresetn = 1;
    for (int n = 0; n < RW_COUNT; n++)
        read_expect(rw_address(n), rw_reset(n), OKAY);
    wait_config_ready();
    if (status !== 32'h0000_0020)
        bench_fail($sformatf("STATUS 0x%08x after aresetn, expected idle", status));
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

// Both resets, as from time 0, so that the next part of a run starts as a run does
task automatic reset_all();
    @(negedge aclk);
    assert_reset(1);
    aresetn = 0;
    beats_allowed = 0;
    ready_mode = 0;
    axi_random_ready = 0;
    wait_aclk(4);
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

        // Acquire in the new mode and wait for the first beat of the track. Blocks count on from the
        // core reset, and with symbols of 64 chips some later blocks peak in bin 0, so the result
        // is compared with the row of the block that it names.
        @(negedge bench_clk);
        smp_on = 1;
        wait_handover(8 * BLOCK * 4, 1);
        ready_mode = 2;
        wait_track();
    end
endtask

// STATE around hand-overs in hr and lr, RESTART in pull-in and in track, and a mode change in
// acquisition. One bin at the uplink's step keeps each search short.
task automatic run_state();
    int uplink_step;
    logic [11:0] base;
    load_scenario("track");
    release_resets();
    wait_config_ready();
    load_codes();
    configure(0, TRACK_SETTING, 0);
    uplink_step = sc_dopp_start + row_bin(0) * sc_dopp_step;
    for (int set = 0; set < 2; set++) begin
        base = set == 0 ? SET_HR : SET_LR;
        reg_write(base + DOPPLER_START, 32'(uplink_step & 16'hffff));
        reg_write(base + DOPPLER_STEP, 32'(sc_dopp_step & 16'hffff));
        reg_write(base + DOPPLER_BINS, 32'd1);
        reg_write(base + SYMBOL, 32'(up_symbol_chips));
    end
    search_bins = 1;
    reg_write(CONTROL, control_value(1));
    read_status();
    if (status !== (32'h20 | STATE_ACQUIRE))
        bench_fail($sformatf("STATUS 0x%08x after ENABLE", status));

    $display("[%0t] state: hand-overs in hr", $time);
    start_samples();
    land_around_handovers(handover_limit());

    // pull-in to track, then RESTART in track
    wait_track();
    $display("[%0t] state: RESTART in track", $time);
    reg_write(COMMAND, 32'h1);
    read_status();
    if (status_state(status) != STATE_ACQUIRE)
        bench_fail($sformatf("STATUS 0x%08x after RESTART in track", status));
    drain_beats();

    // a mode change in acquisition stays in acquisition
    $display("[%0t] state: switch to lr in acquisition", $time);
    stop_samples();
    switch_mode(1, 0, 0);
    read_status();
    if (status_state(status) != STATE_ACQUIRE)
        bench_fail($sformatf("STATUS 0x%08x after a mode change in acquisition", status));

    $display("[%0t] state: hand-overs in lr", $time);
    @(negedge bench_clk);
    smp_on = 1;
    land_around_handovers(8 * BLOCK * 4);
endtask

// One code period of pull-in keeps each track of the stop run short
localparam logic [31:0] STOP_TRACK_SETTING = 32'h0004_3001;

// A sample taken on the edge that begins cycle t makes its beat in cycle t + 5, so a clear held
// from cycle n on leaves the beats of samples offered up to cycle n - 6 and no others
localparam int BEAT_CYCLES = 6;

int uplink_bin_step;
int beat_lag;

// Search result in the uplink's bin, which gives the row of its block in bin 0
task automatic check_stop_result(input int block);
    if (hand_block != block || hand_bin != 0)
        bench_fail($sformatf("hand-over from block %0d in bin %0d, expected block %0d in bin 0",
                             hand_block, hand_bin, block));
    if (block < 8) begin
        if (sc_dopp_start + row_bin(block) * sc_dopp_step != uplink_bin_step)
            bench_fail($sformatf("the row of block %0d is not in the uplink's bin", block));
        if (hand_phase != row_phase(block) || hand_peak != row_peak(block))
            bench_fail($sformatf("block %0d: phase %0d, peak %0d, expected %0d, %0d", block, hand_phase,
                                 hand_peak, row_phase(block), row_peak(block)));
        $display("[%0t] search result equals the expected row of block %0d", $time, block);
    end else if (hand_phase != up_phi0 && hand_phase != (up_phi0 + 1) % BLOCK) begin
        bench_fail($sformatf("hand-over at phase %0d, the uplink is at %0d", hand_phase, up_phi0));
    end
endtask

// Idle with both lock flags clear
task automatic check_idle(input int searches);
    read_status();
    if (status_state(status) != STATE_IDLE || status[2] || status[3])
        bench_fail($sformatf("STATUS 0x%08x after ENABLE was cleared, expected idle with both lock flags clear",
                             status));
    if (status_searches(status) != searches)
        bench_fail($sformatf("SEARCHES %0d after ENABLE was cleared, expected %0d", status_searches(status),
                             searches));
endtask

// ENABLE set again inside a block
task automatic enable_again(output int block);
    while (up_k % BLOCK < 64 || up_k % BLOCK > BLOCK - 64)
        @(negedge aclk);
    block = up_k / BLOCK + 1;
    reg_write(CONTROL, control_value(1));
    read_status();
    if (status_state(status) != STATE_ACQUIRE)
        bench_fail($sformatf("STATUS 0x%08x after ENABLE was set again, expected acquisition", status));
    if (up_k / BLOCK + 1 != block)
        bench_fail($sformatf("ENABLE reached the core after block %0d began", block));
    $display("[%0t] stop: ENABLE set again, block %0d is the first complete one", $time, block);
endtask

// Hand-over from the given block, or a later one below THRESHOLD
task automatic wait_stop_handover(input int block);
    int searches;
    read_status();
    searches = status_searches(status);
    wait_handover(8 * BLOCK * 4, 0);
    if (status_state(status) != STATE_PULLIN)
        bench_fail($sformatf("STATUS 0x%08x at the hand-over, expected pull-in", status));
    if (hand_block < block || ((hand_searches - searches) & 255) != hand_block - block + 1)
        bench_fail($sformatf("hand-over from block %0d after %0d more searches, the first was of block %0d",
                             hand_block, (hand_searches - searches) & 255, block));
    check_stop_result(hand_block);
endtask

// Clear ENABLE in track with sym_ready low, once the FIFO is full and OVERFLOW is set, and set it
// again with the beat held. A new LEVEL_SHIFT goes with both writes, and the automatic estimate
// must keep overriding it, so the next search still gives its block's row.
task automatic clear_with_beat_held(output int block);
    logic [31:0] epochs;
    int unsigned limit;
    int searches;
    int held;
    wait_track();
    if (hand_phase != up_phi0)
        bench_fail($sformatf("hand-over at phase %0d, the uplink's code starts at %0d", hand_phase, up_phi0));

    // the first symbol ends 2L samples after the first sample in track, the uplink's code epoch
    wait (beats.size() > track_beat + 1);
    beat_lag = int'(beats[track_beat].lag) - 16 * up_symbol_chips;
    if (beats[track_beat].mark || beat_lag < 1 || beat_lag > 64)
        bench_fail($sformatf("first beat in track %0d cycles after the uplink's code epoch", beats[track_beat].lag));
    $display("[%0t] stop: a beat leaves %0d cycles after the sample that ends its symbol", $time, beat_lag);

    // fill the FIFO until OVERFLOW
    ready_mode = 2;
    repeat (2)
        @(negedge bench_clk);
    held = beats.size();
    limit = up_k + 20 * 2 * up_symbol_chips;
    do begin
        wait_aclk(256);
        read_status();
        if (up_k > limit)
            bench_fail("OVERFLOW clear after 20 symbol times with sym_ready low");
    end while (!status[6]);
    if (status_state(status) != STATE_TRACK || !status[2] || !status[3] || !sym_valid)
        bench_fail($sformatf("STATUS 0x%08x with the FIFO full, expected track with both locks and a beat offered",
                             status));
    searches = status_searches(status);
    reg_read(EPOCHS, epochs);

    // clear with a new LEVEL_SHIFT
    $display("[%0t] stop: ENABLE cleared in track with a beat held and OVERFLOW set", $time);
    sc_level_shift = sc_level_shift == 1 ? 2 : 1;
    reg_write(CONTROL, control_value(0));
    check_idle(searches);
    if (!status[6])
        bench_fail("OVERFLOW cleared with ENABLE");
    check_results_kept();
    read_expect(EPOCHS, epochs, OKAY);

    // counts and held beat kept
    enable_again(block);
    if (status_searches(status) != searches || !status[6])
        bench_fail($sformatf("STATUS 0x%08x after ENABLE was set again, expected SEARCHES %0d and OVERFLOW",
                             status, searches));
    check_results_kept();
    read_expect(EPOCHS, epochs, OKAY);
    wait_samples(4 * up_symbol_chips);
    if (!sym_valid)
        bench_fail("the held beat was withdrawn");

    // drain the queue behind it
    ready_mode = 0;
    drain_beats();
    if (beats.size() - held != 16)
        bench_fail($sformatf("%0d beats left the FIFO, 16 were held", beats.size() - held));
    check_beats(track_beat, beats.size(), beats.size(), 0, 0, 1, 0);
    if (marks_since(track_beat) != epochs)
        bench_fail($sformatf("%0d marks in track, EPOCHS %0d", marks_since(track_beat), epochs));
endtask

// Clear landed around a hand-over
task automatic clear_at_handover(input int block, input int delta);
    logic [31:0] frequency;
    logic [31:0] epochs;
    int searches;
    int unsigned cycle;
    align_samples(1 + handover_delay + delta);
    read_status();
    searches = status_searches(status);
    reg_read(CARRIER_FREQ, frequency);
    reg_read(EPOCHS, epochs);
    while (up_k < (block + 1) * BLOCK)
        @(negedge aclk);
    cycle = block_end_cycle[block] + 1 + handover_delay;
    $display("[%0t] stop: ENABLE clear from cycle %0d, %0d from the hand-over of block %0d", $time,
             cycle + delta, delta, block);
    control_in_cycle(cycle + delta, control_value(0));

    // idle, then the outcome by side
    read_status();
    if (status_state(status) != STATE_IDLE || status[2] || status[3])
        bench_fail($sformatf("STATUS 0x%08x after ENABLE was cleared, expected idle", status));
    if (delta < 0) begin
        // hand-over given up
        if (((status_searches(status) - searches) & 255) > 1)
            bench_fail($sformatf("SEARCHES went from %0d to %0d", searches, status_searches(status)));
        check_results_kept();
        read_expect(CARRIER_FREQ, frequency, OKAY);
    end else begin
        // hand-over taken, no loop update
        if (status_searches(status) != ((searches + 1) & 255))
            bench_fail($sformatf("SEARCHES %0d after the hand-over, expected %0d", status_searches(status),
                                 searches + 1));
        hand_searches = status_searches(status);
        read_results(0);
        check_stop_result(block);
        if (5 + search_cycles + hand_bin != handover_delay)
            bench_fail($sformatf("%0d search cycles in bin %0d, the landing was timed for a delay of %0d",
                                 search_cycles, hand_bin, handover_delay));
        read_expect(CARRIER_FREQ, 32'(uplink_bin_step) << 16, OKAY);
    end
    read_expect(EPOCHS, epochs, OKAY);
    if (delta < 0)
        $display("[%0t] stop: STATUS 0x%08x, no hand-over", $time, status);
    else
        $display("[%0t] stop: STATUS 0x%08x, hand-over taken", $time, status);
endtask

// Clear landed early in the first pass of a search, which drains before the sequencer goes idle
localparam int SEARCH_CLEAR_CYCLES = 400;

task automatic clear_during_search(input int block);
    int searches;
    int unsigned cycle;
    align_samples(1 + SEARCH_CLEAR_CYCLES);
    read_status();
    searches = status_searches(status);
    while (up_k < (block + 1) * BLOCK)
        @(negedge aclk);
    cycle = block_end_cycle[block] + 1 + SEARCH_CLEAR_CYCLES;
    $display("[%0t] stop: ENABLE clear from cycle %0d, in the search of block %0d", $time, cycle, block);
    control_in_cycle(cycle, control_value(0));

    // acquisition until the pass drains, then idle
    read_status();
    if (status_state(status) != STATE_ACQUIRE)
        bench_fail($sformatf("STATUS 0x%08x right after ENABLE was cleared in a search, expected acquisition",
                             status));
    wait_aclk(2048);
    check_idle(searches);
    check_results_kept();
endtask

// Clear landed at the end of pull-in
task automatic clear_at_pullin_end();
    int block;
    int unsigned index;
    int unsigned cycle;
    enable_again(block);
    align_samples(BEAT_CYCLES);
    wait_stop_handover(block);

    // pull-in ends on the first boundary of the tracked code period after the start, which comes at
    // most 256 samples after the hand-over
    index = ((hand_sample + 256 - hand_phase) / BLOCK + 1) * BLOCK + hand_phase;
    while (up_k < index - 32)
        @(negedge aclk);
    read_status();
    if (status_state(status) != STATE_PULLIN)
        bench_fail($sformatf("STATUS 0x%08x before the end of pull-in", status));

    // clear, then idle with no beat
    sample_cycle(index, cycle);
    $display("[%0t] stop: ENABLE clear from cycle %0d, %0d after the sample that ends pull-in", $time,
             cycle + BEAT_CYCLES, BEAT_CYCLES);
    control_in_cycle(cycle + BEAT_CYCLES, control_value(0));
    check_idle(hand_searches);
    wait_samples(4 * up_symbol_chips);
    check_idle(hand_searches);
endtask

// Cycle in which the sample that ends a beat's symbol or code period was offered. Every code epoch
// of a track comes 2,046 samples after the one before, since no sample slips in track.
int unsigned track_epoch_cycle;
int unsigned track_epoch_index;

function automatic int unsigned beat_end_cycle(input int beat);
    int unsigned epochs;
    epochs = (beats[beat].sample - 1 - track_epoch_index) / BLOCK;
    return track_epoch_cycle + epochs * 8 * BLOCK + beats[beat].lag - beat_lag;
endfunction

// Clear landed after a symbol end or a code epoch in track
task automatic clear_in_track(input bit at_epoch, input int offset);
    int block;
    int marks;
    int symbol;
    int previous;
    bit found;
    int unsigned index;
    int unsigned boundary;
    int unsigned cycle;
    int unsigned last;
    string ending;
    string kind;
    enable_again(block);
    align_samples(offset);
    wait_stop_handover(block);
    wait_track();
    track_epoch_cycle = epoch_cycle;
    track_epoch_index = (up_k - 1 - up_phi0) / BLOCK * BLOCK + up_phi0;

    // The symbol must start on the uplink's chips and follow a symbol of the same sign, or none, so
    // that neither loop steps its length. Its end then comes 2L samples after the one before.
    if (!at_epoch) begin
        symbol = track_beat;
        previous = -1;
        forever begin
            wait (beats.size() > symbol);
            if (!beats[symbol].mark) begin
                boundary = beat_end_cycle(symbol);
                if ((boundary - track_epoch_cycle) % 16 == 0 &&
                    (previous < 0 || beats[previous].data[7] == beats[symbol].data[7]))
                    break;
                previous = symbol;
            end
            symbol++;
        end
        boundary += 16 * up_symbol_chips;
    end

    // the first code epoch after which the symbols lie on the uplink's chips
    if (at_epoch) begin
        forever begin
            index = (up_k - up_phi0) / BLOCK * BLOCK + BLOCK + up_phi0;
            sample_cycle(index, boundary);
            if (beats.size() > track_beat && !beats[beats.size() - 1].mark &&
                (beat_end_cycle(beats.size() - 1) - track_epoch_cycle) % 16 == 0)
                break;
        end
    end

    // clear, then drain
    cycle = boundary + offset;
    ending = at_epoch ? "a code period" : "a symbol";
    $display("[%0t] stop: ENABLE clear from cycle %0d, %0d after the sample that ends %s", $time, cycle, offset,
             ending);
    control_in_cycle(cycle, control_value(0));
    drain_beats();
    check_idle(hand_searches);

    // beats only from samples offered by cycle n - 6
    marks = 0;
    found = 0;
    last = 0;
    for (int n = track_beat; n < beats.size(); n++) begin
        last = beat_end_cycle(n);
        kind = beats[n].mark ? "mark" : "symbol";
        if (last > cycle - BEAT_CYCLES)
            bench_fail($sformatf("a %s from the sample offered in cycle %0d, which the clear from cycle %0d must stop",
                                 kind, last, cycle));
        if (last == boundary && beats[n].mark == at_epoch)
            found = 1;
        marks += int'(beats[n].mark);
    end
    if (offset >= BEAT_CYCLES && !found)
        bench_fail($sformatf("no beat from the sample offered %0d cycles before ENABLE was cleared", offset));
    read_expect(EPOCHS, marks, OKAY);
    $display("[%0t] stop: %0d beats in track, the last from the sample offered in cycle %0d", $time,
             beats.size() - track_beat, last);
endtask

// ENABLE cleared with a beat held, around a hand-over, at the end of pull-in and around a symbol end
// and a code epoch in track. One bin at the uplink's step keeps each search to one sweep.
task automatic run_stop();
    int block;
    load_scenario("track");
    release_resets();
    wait_config_ready();
    load_codes();
    configure(0, STOP_TRACK_SETTING, 0);

    // one bin at the uplink's step
    uplink_bin_step = sc_dopp_start + row_bin(0) * sc_dopp_step;
    reg_write(SET_HR + DOPPLER_START, 32'(uplink_bin_step & 16'hffff));
    reg_write(SET_HR + DOPPLER_BINS, 32'd1);
    search_bins = 1;
    reg_write(CONTROL, control_value(1));
    read_status();
    if (status !== (32'h20 | STATE_ACQUIRE))
        bench_fail($sformatf("STATUS 0x%08x after ENABLE", status));

    $display("[%0t] stop: first hand-over", $time);
    start_samples();
    wait_stop_handover(0);
    time_handover();

    clear_with_beat_held(block);

    $display("[%0t] stop: ENABLE cleared around the hand-over cycle", $time);
    clear_at_handover(block, 0);
    enable_again(block);
    clear_at_handover(block, -1);

    $display("[%0t] stop: ENABLE cleared during a search", $time);
    enable_again(block);
    clear_during_search(block);
    enable_again(block);
    clear_at_handover(block, 1);

    $display("[%0t] stop: ENABLE cleared at the end of pull-in", $time);
    clear_at_pullin_end();

    $display("[%0t] stop: ENABLE cleared around a symbol end", $time);
    clear_in_track(0, BEAT_CYCLES - 1);
    clear_in_track(0, BEAT_CYCLES);

    $display("[%0t] stop: ENABLE cleared around a code epoch", $time);
    clear_in_track(1, BEAT_CYCLES - 1);
    clear_in_track(1, BEAT_CYCLES);
endtask

// Search parts: ownbin and midwrite in search, falselock in reacquire. Each compares a step's
// results in full, prints every mismatch as a CHECK FAIL line, and then fails with the first of them.
int    step_problems;
string first_problem;

function automatic void problem(input string message);
    $display("[%0t] CHECK FAIL: %s", $time, message);
    if (step_problems == 0)
        first_problem = message;
    step_problems++;
endfunction

task automatic problems_end();
    if (step_problems > 1)
        bench_fail($sformatf("%s, and %0d more above", first_problem, step_problems - 1));
    else if (step_problems == 1)
        bench_fail(first_problem);
endtask

// A hand-over read by polling, with the sample count at the last read of STATE 1 before it
int unsigned acq_seen_sample;

task automatic poll_handover(input int max_cycles);
    int waited;
    waited = 0;
    acq_seen_sample = up_k;
    forever begin
        wait_aclk(64);
        waited += 64;
        read_status();
        if (status_state(status) >= STATE_PULLIN)
            break;
        if (status_state(status) != STATE_ACQUIRE)
            bench_fail($sformatf("STATUS 0x%08x during acquisition, expected STATE 1", status));
        acq_seen_sample = up_k;
        if (waited > max_cycles)
            bench_fail($sformatf("no hand-over within %0d aclk cycles (SEARCHES %0d)", max_cycles,
                                 status_searches(status)));
    end
    hand_searches = status_searches(status);
    hand_sample = up_k;
endtask

// Tracking moves the carrier NCO first at the end of the second segment after the correlators start,
// which is at least 256 samples after the hand-over, so CARRIER_FREQ read before then holds the
// step that the hand-over carried
task automatic read_handed_step(output logic [31:0] value);
    reg_read(CARRIER_FREQ, value);
    if (up_k - acq_seen_sample >= 256)
        bench_fail($sformatf("CARRIER_FREQ read %0d samples after STATE last read 1, too late for the handed step",
                             up_k - acq_seen_sample));
endtask

// Compare a hand-over with the model's row of its block, a bin and the step of that bin, then make
// the common acquisition checks
task automatic check_search(input int block, input int bin, input int bin_step);
    logic [31:0] value;
    step_problems = 0;
    read_handed_step(value);
    if (value !== (32'(bin_step) << 16))
        problem($sformatf("CARRIER_FREQ 0x%08x after the hand-over, expected the step 0x%04x of bin %0d",
                          value, bin_step & 16'hffff, bin));
    reg_read(ACQ_RESULT, value);
    if (int'(value[21:16]) != bin)
        problem($sformatf("ACQ_RESULT.BIN %0d, expected %0d", value[21:16], bin));
    if (int'(value[10:0]) != row_phase(block))
        problem($sformatf("ACQ_RESULT.PHASE %0d, the model gives %0d for block %0d", value[10:0],
                          row_phase(block), block));
    reg_read(ACQ_PEAK, value);
    if (int'(value) != row_peak(block))
        problem($sformatf("ACQ_PEAK %0d, the model gives %0d for block %0d", value, row_peak(block), block));
    reg_read(ACQ_BLOCK, value);
    if (int'(value) != block)
        problem($sformatf("ACQ_BLOCK %0d, expected %0d", value, block));
    problems_end();
    read_results(1);
    $display("[%0t] block %0d: bin %0d, phase %0d, peak %0d and CARRIER_FREQ 0x%04x_0000 as the model gives",
             $time, block, bin, hand_phase, hand_peak, bin_step & 16'hffff);
endtask

// Load a scenario for one search after a core reset, or after the first reset, with THRESHOLD 0, the
// scenario's code, dwell and level in CONTROL, and TRACK and LOOP at their reset values
task automatic start_case(input string name, input bit first);
    load_scenario(name);
    if (first) begin
        release_resets();
        wait_config_ready();
        load_codes();
        check_codes(32 * up_code, 32);
    end else begin
        assert_reset(1);
        beats_allowed = 0;
        release_core_reset();
        wait_config_ready();
    end
    configure(0, TRACK_SETTING, 0);
    reg_write(THRESHOLD, 32'd0);
    threshold = 0;
    reg_write(CONTROL, control_value(1));
    read_status();
    if (status !== (32'h20 | STATE_ACQUIRE))
        bench_fail($sformatf("STATUS 0x%08x after ENABLE, expected acquisition and SEARCHES 0", status));
endtask

// The uplink's step in units of 2^-32 cycle per sample, from a 16-bit step
function automatic int step_of(input int bin_step);
    return int'({16'(bin_step), 16'd0});
endfunction

// Own bin: a noise-free uplink at the centre of bin 1 of three bins 128 units apart. Every search must
// give bin 1, whatever the carrier phase, and equal the model.
task automatic ownbin_case(input string name, input bit first, input bit second_search);
    int bin_step;
    int block;
    string data;
    start_case(name, first);
    bin_step = (sc_dopp_start + sc_dopp_step) & 16'hffff;
    if (sc_bins != 3 || up_step != step_of(bin_step) || up_noise != 0 || sc_dwell != 1)
        bench_fail($sformatf("scenario %s is not a noise-free uplink at the centre of bin 1 of 3", name));
    for (int b = 0; b < 8; b++)
        if (row_bin(b) != 1)
            bench_fail($sformatf("scenario %s: the model puts block %0d in bin %0d", name, b, row_bin(b)));
    if (up_symbol_chips == 1023)
        data = "data +1 throughout";
    else
        data = $sformatf("symbols of %0d chips", up_symbol_chips);
    $display("[%0t] ownbin: %s, code %0d, carrier phase %0d degrees, %s, bin 1 at 0x%04x", $time, name, up_code,
             int'(up_phase0 >> 22) * 360 / 1024, data, bin_step);
    start_samples();
    poll_handover(handover_limit());
    check_search(0, 1, bin_step);
    if (hand_searches != 1)
        bench_fail($sformatf("first hand-over after %0d searches", hand_searches));
    if (!second_search)
        return;

    // RESTART in pull-in, inside a block, and the block after it is searched
    while (up_k % BLOCK < 16 || up_k % BLOCK > BLOCK - 16)
        @(negedge aclk);
    block = (up_k + BLOCK - 1) / BLOCK;
    reg_write(COMMAND, 32'h1);
    read_status();
    if (status_state(status) != STATE_ACQUIRE)
        bench_fail($sformatf("STATUS 0x%08x after RESTART in pull-in", status));
    poll_handover(handover_limit() + 2 * BLOCK * 4);
    check_search(block, 1, bin_step);
endtask

task automatic run_ownbin();
    ownbin_case("own0", 1, 0);
    ownbin_case("own45", 0, 0);
    ownbin_case("own90", 0, 1);
    ownbin_case("own135", 0, 0);
    ownbin_case("own180", 0, 1);
    ownbin_case("own270", 0, 0);
    ownbin_case("own315", 0, 1);
    ownbin_case("ownrep", 0, 0);
endtask

// False lock: one bin more than 128 units from the uplink. The frequency discriminator is unambiguous
// up to 128 units, so the loops settle half a cycle a segment off and the coherence test must keep
// CARRIER_LOCK clear. Either both lock flags are never read together, or the symbols from the ninth
// after the read follow the data. Lock must be lost within the bound of a lock that is not held: the
// correlators start at most 256 samples after the hand-over, pull-in ends PULLIN_EPOCHS code periods
// after that, and LOSS_EPOCHS whole periods in track without both flags end in a loss that is decided
// early in the next segment, at most 128 samples on. The bench allows PULLIN_EPOCHS + LOSS_EPOCHS + 1
// code periods from the hand-over.
task automatic falselock_case(input string name);
    logic [31:0] value;
    int unsigned deadline;
    int unsigned lock_sample;
    int state;
    bit tracked;
    bit locked;
    bit lost;
    int symbols;
    int marks;
    string message;
    start_case(name, 0);
    if (sc_bins != 1 || up_noise != 0)
        bench_fail($sformatf("scenario %s is not a noise-free uplink with one bin", name));
    $display("[%0t] falselock: %s, the uplink %0d units from the only bin, symbols of %0d chips", $time, name,
             (up_step >>> 16) - sc_dopp_start, up_symbol_chips);
    if ((up_step >>> 16) - sc_dopp_start <= 128 && (up_step >>> 16) - sc_dopp_start >= -128)
        bench_fail($sformatf("scenario %s: the uplink is within 128 units of the bin", name));
    start_samples();
    poll_handover(handover_limit());

    // the hand-over of block 0 in bin 0 at the model's phase, with the bin's step
    step_problems = 0;
    read_handed_step(value);
    if (value !== (32'(sc_dopp_start & 16'hffff) << 16))
        problem($sformatf("CARRIER_FREQ 0x%08x after the hand-over, expected 0x%04x_0000", value,
                          sc_dopp_start & 16'hffff));
    reg_read(ACQ_RESULT, value);
    if (value[21:16] != 0 || int'(value[10:0]) != row_phase(0))
        problem($sformatf("ACQ_RESULT bin %0d phase %0d, expected bin 0 at the model's phase %0d",
                          value[21:16], value[10:0], row_phase(0)));
    problems_end();
    read_results(0);
    if (hand_block != 0 || hand_searches != 1)
        bench_fail($sformatf("first hand-over from block %0d after %0d searches", hand_block, hand_searches));

    // follow pull-in and track until the loss of lock
    deadline = hand_sample + (pullin_epochs + loss_epochs + 1) * BLOCK;
    tracked = 0;
    locked = 0;
    lost = 0;
    forever begin
        wait_aclk(32);
        read_status();
        state = status_state(status);
        if (state == STATE_ACQUIRE) begin
            if (!tracked)
                bench_fail($sformatf("STATUS 0x%08x in pull-in, before track", status));
            lost = 1;
            break;
        end
        if (state == STATE_IDLE || (state == STATE_PULLIN && tracked))
            bench_fail($sformatf("STATUS 0x%08x after the hand-over, expected pull-in, track or acquisition", status));
        if (state == STATE_TRACK && !tracked) begin
            tracked = 1;
            beats_allowed = 1;
            track_beat = beats.size();
            $display("[%0t] track %0d samples after the hand-over", $time, up_k - hand_sample);
        end
        if (status[2] && status[3] && !locked) begin
            locked = 1;
            lock_beat = beats.size();
            lock_sample = up_k;
            $display("[%0t] both lock flags read %0d samples after the hand-over, STATUS 0x%08x", $time,
                     up_k - hand_sample, status);
        end
        if (up_k > deadline)
            break;
    end
    reg_read(CARRIER_FREQ, value);
    $display("[%0t] CARRIER_FREQ 0x%08x, %0d units from the uplink's step", $time, value,
             (int'(value) - up_step) >>> 16);
    if (tracked && lost)
        drain_beats();

    step_problems = 0;
    if (!lost)
        problem($sformatf("lock not lost within %0d code periods of the hand-over (PULLIN_EPOCHS %0d + LOSS_EPOCHS %0d + 1), STATUS 0x%08x",
                          pullin_epochs + loss_epochs + 1, pullin_epochs, loss_epochs, status));
    else if (status[2] || status[3])
        problem($sformatf("STATUS 0x%08x: lock flags set in acquisition after the loss", status));
    else
        $display("[%0t] lock lost %0d samples (%0d.%02d code periods) after the hand-over", $time,
                 up_k - hand_sample, (up_k - hand_sample) / BLOCK, (up_k - hand_sample) % BLOCK * 100 / BLOCK);

    // marks over the track, and the symbols of a lock
    if (tracked) begin
        message = beats_problem(track_beat, beats.size(), locked ? lock_beat : beats.size(), LOCK_SYMBOLS, 1, 1,
                                symbols, marks);
        if (message != "" && locked)
            problem($sformatf("both lock flags set at sample %0d, and then %s", lock_sample, message));
        else if (message != "")
            problem(message);
        else if (locked)
            $display("[%0t] %0d marks, and %0d symbols from the ninth after the lock follow the data", $time, marks,
                     symbols);
        else
            $display("[%0t] %0d marks count by one, and both lock flags were never read together", $time, marks);
    end
    problems_end();
endtask

// The last part of reacquire, after a core reset
task automatic run_falselock();
    falselock_case("lockp171");
    falselock_case("lockm140");
    falselock_case("lockp250");
    falselock_case("lockm250");
endtask

// Distance of CARRIER_FREQ[31:16] from the uplink's step, in units of 2^-16 cycle per sample
function automatic int step_distance(input logic [31:0] value);
    logic [15:0] difference;
    difference = value[31:16] - 16'(up_step >>> 16);
    return int'($signed(difference));
endfunction

// Half-segment edges: alternating data with an edge at the centre of every code segment of the
// searched block, which cancels nearly every segment of the uplink's own bin, so the search hands
// over a neighbour 512 units off. That is a whole cycle a segment, where the frequency discriminator
// reads no error. A scenario with one bin hands over further off, such as three cycles a segment.
// Both lock flags may only be read with CARRIER_FREQ[31:16] within 16 units of the uplink's step, and
// without such a lock, lock must be lost within the bound that falselock derives.
task automatic halfseg_case(input string name);
    logic [31:0] value;
    int bin_step;
    int distance;
    int unsigned deadline;
    int unsigned track_sample;
    int unsigned lock_sample;
    int unsigned loss_sample;
    int state;
    int off_reads;
    int first_block;
    int last_block;
    bit tracked;
    bit pulled_in;
    bit lost;
    int symbols;
    int marks;
    string message;

    // core reset, and the mode set with ENABLE clear
    load_scenario(name);
    assert_reset(1);
    beats_allowed = 0;
    release_core_reset();
    wait_config_ready();
    configure(0, TRACK_SETTING, 0);
    reg_write(THRESHOLD, 32'd0);
    threshold = 0;
    read_expect(SET_HR + LOOP, 32'h0000_4622, OKAY);

    // the uplink at the centre of bin 1 or off the only bin, and the model's hand-over of block 1 more
    // than half a bin off
    bin_step = (sc_dopp_start + row_bin(1) * sc_dopp_step) & 16'hffff;
    distance = step_distance(32'(bin_step) << 16);
    if (!up_alternate || up_noise != 0 || sc_dwell != 1 ||
        !(sc_bins == 1 || (sc_bins == 3 && up_step == step_of((sc_dopp_start + sc_dopp_step) & 16'hffff))))
        bench_fail($sformatf("scenario %s is not a noise-free uplink with alternating data, with one bin or at the centre of bin 1 of 3",
                             name));
    if (distance >= -64 && distance <= 64)
        bench_fail($sformatf("scenario %s: the model hands block 1 over in bin %0d, %0d units from the uplink", name,
                             row_bin(1), distance));
    $display("[%0t] halfseg: %s, symbols of %0d chips, the model hands block 1 over in bin %0d, %0d units from the uplink",
             $time, name, up_symbol_chips, row_bin(1), distance);

    // ENABLE in the middle of block 0, so that block 1 is the first whole block
    start_samples();
    while (up_k < BLOCK / 2)
        @(negedge aclk);
    reg_write(CONTROL, control_value(1));
    read_status();
    if (status !== (32'h20 | STATE_ACQUIRE) || up_k >= BLOCK)
        bench_fail($sformatf("STATUS 0x%08x at sample %0d after ENABLE, expected acquisition in block 0", status, up_k));
    $display("[%0t] ENABLE set at sample %0d", $time, up_k);
    poll_handover(handover_limit() + BLOCK * 4);
    check_search(1, row_bin(1), bin_step);
    if (hand_searches != 1)
        bench_fail($sformatf("first hand-over after %0d searches", hand_searches));

    // follow pull-in and track, with CARRIER_FREQ read whenever both lock flags are
    deadline = hand_sample + (pullin_epochs + loss_epochs + 1) * BLOCK;
    step_problems = 0;
    off_reads = 0;
    tracked = 0;
    pulled_in = 0;
    lost = 0;
    track_sample = up_k;
    forever begin
        wait_aclk(32);
        read_status();
        state = status_state(status);
        if (state == STATE_ACQUIRE) begin
            if (!tracked)
                bench_fail($sformatf("STATUS 0x%08x in pull-in, before track", status));
            lost = 1;
            loss_sample = up_k;
            break;
        end
        if (state == STATE_IDLE || (state == STATE_PULLIN && tracked))
            bench_fail($sformatf("STATUS 0x%08x after the hand-over, expected pull-in, track or acquisition", status));
        track_sample = up_k;
        if (state == STATE_TRACK && !tracked) begin
            tracked = 1;
            beats_allowed = 1;
            track_beat = beats.size();
            $display("[%0t] track %0d samples after the hand-over", $time, up_k - hand_sample);
        end
        if (status[2] && status[3]) begin
            reg_read(CARRIER_FREQ, value);
            distance = step_distance(value);
            if (distance > 16 || distance < -16) begin
                if (off_reads == 0)
                    problem($sformatf("both lock flags read %0d samples after the hand-over with CARRIER_FREQ 0x%08x, %0d units from the uplink's step",
                                      up_k - hand_sample, value, distance));
                off_reads++;
            end else if (!pulled_in) begin
                pulled_in = 1;
                lock_beat = beats.size();
                lock_sample = up_k;
                $display("[%0t] both lock flags read %0d samples after the hand-over with CARRIER_FREQ 0x%08x, pulled in",
                         $time, up_k - hand_sample, value);
            end
        end
        if (up_k > deadline)
            break;
    end
    reg_read(CARRIER_FREQ, value);
    $display("[%0t] CARRIER_FREQ 0x%08x, %0d units from the uplink's step, %0d reads of both flags further than 16 units",
             $time, value, step_distance(value), off_reads);
    if (tracked && lost)
        drain_beats();

    // a loss within the bound unless the error was pulled in, and the marks of the track
    if (!lost && !pulled_in)
        problem($sformatf("lock not lost within %0d code periods of the hand-over (PULLIN_EPOCHS %0d + LOSS_EPOCHS %0d + 1), STATUS 0x%08x",
                          pullin_epochs + loss_epochs + 1, pullin_epochs, loss_epochs, status));
    else if (lost && (status[2] || status[3]))
        problem($sformatf("STATUS 0x%08x: lock flags set in acquisition after the loss", status));
    else if (lost)
        $display("[%0t] lock lost %0d samples (%0d.%02d code periods) after the hand-over", $time,
                 loss_sample - hand_sample, (loss_sample - hand_sample) / BLOCK,
                 (loss_sample - hand_sample) % BLOCK * 100 / BLOCK);
    if (tracked) begin
        message = beats_problem(track_beat, beats.size(), pulled_in ? lock_beat : beats.size(), LOCK_SYMBOLS, 1, 1,
                                symbols, marks);
        if (message != "" && pulled_in)
            problem($sformatf("both lock flags set at sample %0d, and then %s", lock_sample, message));
        else if (message != "")
            problem(message);
        else
            $display("[%0t] %0d marks count by one and follow the uplink's code epochs, %0d symbols checked", $time,
                     marks, symbols);
    end
    problems_end();
    if (!lost)
        return;

    // a new search of the first block after the loss
    first_block = (track_sample - 8) / BLOCK + 1;
    last_block = (loss_sample + 8) / BLOCK + 1;
    poll_handover(handover_limit() + 2 * BLOCK * 4);
    read_handed_step(value);
    read_results(1);
    if (hand_searches != 2 || hand_block < first_block || hand_block > last_block)
        bench_fail($sformatf("hand-over from block %0d after %0d searches, expected block %0d to %0d after 2",
                             hand_block, hand_searches, first_block, last_block));
    if (value !== 32'((sc_dopp_start + hand_bin * sc_dopp_step) & 16'hffff) << 16)
        bench_fail($sformatf("CARRIER_FREQ 0x%08x after the hand-over, expected the step of bin %0d", value, hand_bin));
    $display("[%0t] acquisition ran again and handed block %0d over as the model gives", $time, hand_block);
endtask

// The third part of reacquire, after falselock and a core reset
task automatic run_halfseg();
    halfseg_case("halfseg");
    halfseg_case("threecycle");
endtask

// Mid-search writes: DOPPLER_START, then DOPPLER_STEP, written so that each reaches the core in bin 1
// of three. Bins 0 and 1 keep the old values and bin 2 takes the new, so the uplink at bin 2's new
// step is handed over from bin 2 with that step. The model's rows use the same bin steps.
logic [31:0] bin_step_words [0:31];
int          sweep_length;

// Cycles from the edge that takes a block's last sample to the middle of bin 1 of its search. Before
// a search has shown its length, the middle of the cycles that lie in bin 1 for every PMF_COUNT,
// 14,318 to 20,456, which is at least 3,000 cycles from each edge.
function automatic int bin1_middle();
    if (sweep_length > 0)
        return sweep_length + sweep_length / 2;
    return (14318 + 2 * 10228) / 2;
endfunction

task automatic midwrite_case(input string name, input logic [11:0] register, input int written);
    int new_start;
    int new_step;
    int steps [0:2];
    int unsigned origin;
    int unsigned sent;
    int unsigned landed;
    string what;
    what = register == DOPPLER_START ? "DOPPLER_START" : "DOPPLER_STEP";
    start_case(name, 0);
    $readmemh({"tb/vectors/", name, "_steps.hex"}, bin_step_words);

    // bins 0 and 1 with the old values, bin 2 with the new
    new_start = register == DOPPLER_START ? written : sc_dopp_start;
    new_step = register == DOPPLER_STEP ? written : sc_dopp_step;
    steps[0] = sc_dopp_start & 16'hffff;
    steps[1] = (sc_dopp_start + sc_dopp_step) & 16'hffff;
    steps[2] = (new_start + 2 * new_step) & 16'hffff;
    for (int b = 0; b < 3; b++)
        if (bin_step_words[b] !== 32'(steps[b]))
            bench_fail($sformatf("scenario %s: the model's bin %0d is at 0x%04x, the run makes it 0x%04x", name, b,
                                 bin_step_words[b], steps[b]));
    if (sc_bins != 3 || sc_dwell != 1 || up_step != step_of(steps[2]) || row_bin(0) != 2)
        bench_fail($sformatf("scenario %s needs three bins, a dwell of one and the uplink in bin 2", name));
    $display("[%0t] midwrite: %s, %s written 0x%04x in bin 1, bins at 0x%04x, 0x%04x and 0x%04x", $time, name,
             what, written & 16'hffff, steps[0], steps[1], steps[2]);

    // the search of block 0 starts on the edge that takes its last sample
    start_samples();
    while (up_k < BLOCK)
        @(negedge aclk);
    origin = block_end_cycle[0] + 1;
    read_status();
    if (status_state(status) != STATE_ACQUIRE)
        bench_fail($sformatf("STATUS 0x%08x in the search", status));
    while (bench_cycle < origin + bin1_middle())
        @(negedge aclk);
    sent = bench_cycle;
    reg_write(SET_HR + register, 32'(written & 16'hffff));
    landed = bench_cycle;
    $display("[%0t] %s written in cycles %0d to %0d of the search", $time, what, sent - origin, landed - origin);
    poll_handover(handover_limit());
    check_search(0, 2, steps[2]);
    if (hand_searches != 1)
        bench_fail($sformatf("first hand-over after %0d searches", hand_searches));

    // the write reached the core well inside bin 1, by the sweep length that SEARCH_CYCLES shows
    sweep_length = search_cycles == 3 * 14318 + 20 ? 14318 : 10228;
    if (sent - origin < sweep_length + 1000 || landed - origin + 8 > 2 * sweep_length - 1000)
        bench_fail($sformatf("the write came in cycles %0d to %0d of the search, bin 1 is cycles %0d to %0d",
                             sent - origin, landed - origin, sweep_length, 2 * sweep_length));
    $display("[%0t] the write reached the core in bin 1 (cycles %0d to %0d)", $time, sweep_length, 2 * sweep_length);
endtask

// The second part of search, after ownbin and a core reset
task automatic run_midwrite();
    sweep_length = 0;
    midwrite_case("mwstart", DOPPLER_START, 16'h0305);
    midwrite_case("mwstep", DOPPLER_STEP, 16'h01DE);
endtask
