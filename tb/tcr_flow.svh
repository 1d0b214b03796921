// Acquisition, tracking and reset steps common to the runs

// Read-write registers with their field masks and reset values
localparam int RW_COUNT = 13;

function automatic logic [11:0] rw_address(input int index);
    case (index)
        0: return CONTROL;
        1: return THRESHOLD;
        2: return TRACK;
        default: return ((index - 3) < 5 ? SET_HR : SET_LR) + 12'(4 * ((index - 3) % 5));
    endcase
endfunction

function automatic logic [31:0] rw_mask(input int index);
    case (index)
        0: return 32'h0000_0f33;
        1: return 32'h0000_ffff;
        2: return 32'h00ff_ffff;
        default: begin
            case ((index - 3) % 5)
                0, 1, 3: return 32'h0000_ffff;
                2: return 32'h0000_003f;
                default: return 32'h0000_07ff;
            endcase
        end
    endcase
endfunction

function automatic logic [31:0] rw_reset(input int index);
    case (index)
        0: return 32'h0000_0800;
        1: return 32'h0000_0400;
        2: return 32'h0004_3002;
        default: begin
            case ((index - 3) % 5)
                0: return 32'h0000_0000;
                1: return 32'h0000_0080;
                2: return 32'h0000_0001;
                3: return 32'h0000_4622;
                default: return 32'h0000_0100;
            endcase
        end
    endcase
endfunction

function automatic logic [31:0] strobe_merge(input logic [31:0] old, input logic [31:0] data,
                                             input logic [3:0] strb);
    logic [31:0] result;
    result = old;
    for (int lane = 0; lane < 4; lane++)
        if (strb[lane])
            result[8 * lane +: 8] = data[8 * lane +: 8];
    return result;
endfunction

// aclk cycles that a first search may take, with margin
function automatic int handover_limit();
    return sc_dwell * BLOCK * 4 + sc_bins * sc_dwell * 6000 + 4000;
endfunction

// Configure, start the uplink at sample 0 and check the first search
task automatic acquire_first(input logic [31:0] track_value);
    load_codes();
    check_codes(32 * up_code, 32);
    configure(core_on_lr, track_value, 1);
    acquire_again();
endtask

// Start the uplink at sample 0 on the configuration the core holds
task automatic acquire_again();
    read_status();
    if (status_searches(status) != 0)
        bench_fail($sformatf("SEARCHES %0d before the first sample", status_searches(status)));
    if (status_state(status) != STATE_ACQUIRE)
        bench_fail($sformatf("STATE %0d after ENABLE, expected acquisition", status_state(status)));

    start_samples();
    $display("[%0t] samples started", $time);
    wait_handover(handover_limit(), 1);
    if (hand_block != 0 || hand_searches != 1)
        bench_fail($sformatf("first hand-over from block %0d after %0d searches, expected block 0 after 1",
                             hand_block, hand_searches));
endtask

// Register traffic beside other steps, checked against a shadow copy
bit          traffic_on;
bit          traffic_running;
logic [31:0] traffic_shadow [0:12];
int          traffic_count;

task automatic traffic_loop(input bit both_sets, input int code_slot);
    logic [31:0] data;
    logic [3:0]  strb;
    logic [31:0] value;
    logic [1:0]  resp;
    int index;
    int word;
    traffic_running = 1;
    traffic_count = 0;
    for (int n = 1; n < RW_COUNT; n++)
        reg_read(rw_address(n), traffic_shadow[n]);
    while (traffic_on) begin
        traffic_count++;

        // THRESHOLD and the lr set, or every mode set
        index = $urandom_range(both_sets ? 11 : 6);
        if (index >= 2)
            index = both_sets ? index + 1 : index + 6;
        else
            index = 1;
        word = 32 * code_slot + $urandom_range(31);
        data = $urandom;
        strb = 4'($urandom);
        case ($urandom_range(4))
            0: begin
                axi_write(rw_address(index), data, strb, resp);
                if (axi_aborted)
                    break;
                if (resp !== OKAY)
                    bench_fail($sformatf("write to 0x%03x: response %0d", rw_address(index), resp));
                traffic_shadow[index] = strobe_merge(traffic_shadow[index], data, strb) & rw_mask(index);
            end
            1: begin
                axi_read(rw_address(index), value, resp);
                if (axi_aborted)
                    break;
                if (resp !== OKAY || value !== traffic_shadow[index])
                    bench_fail($sformatf("read of 0x%03x: 0x%08x response %0d, expected 0x%08x",
                                         rw_address(index), value, resp, traffic_shadow[index]));
            end
            2: begin
                axi_write(CODE_STORE + 12'(4 * word), data, strb, resp);
                if (axi_aborted)
                    break;
                if (resp !== OKAY)
                    bench_fail($sformatf("code store write of word %0d: response %0d", word, resp));
                code_shadow[word] = strobe_merge(code_shadow[word], data, strb);
            end
            3: begin
                axi_read(CODE_STORE + 12'(4 * word), value, resp);
                if (axi_aborted)
                    break;
                if (resp !== OKAY || value !== code_shadow[word])
                    bench_fail($sformatf("code store word %0d: 0x%08x response %0d, expected 0x%08x",
                                         word, value, resp, code_shadow[word]));
            end
            default: begin
                axi_read(ID, value, resp);
                if (axi_aborted)
                    break;
                if (resp !== OKAY || value !== 32'h5443_5201)
                    bench_fail($sformatf("ID read 0x%08x response %0d", value, resp));
            end
        endcase
    end
    traffic_running = 0;
endtask

task automatic stop_traffic();
    traffic_on = 0;
    while (traffic_running)
        @(negedge aclk);
    $display("[%0t] %0d accesses of traffic", $time, traffic_count);
endtask

// Check beats first to last - 1 against the uplink. Marks count by one from first_mark, or from any
// value when it is negative, and the symbols from beat symbol_start on, less the first skip, follow the data.
function automatic string beats_problem(input int first, input int last, input int symbol_start, input int skip,
                                        input bit check_timing, input int first_mark,
                                        output int symbols, output int marks);
    int last_mark;
    int last_mark_sample;
    int skipped;
    int first_sample;
    int newest;
    int epoch_offset;
    bit bits [$];
    bit found;
    last_mark = first_mark - 1;
    last_mark_sample = 0;
    skipped = 0;
    marks = 0;
    first_sample = 0;
    for (int n = first; n < last; n++) begin
        if (beats[n].mark) begin
            if (last_mark >= 0 && int'(beats[n].data) != ((last_mark + 1) % 256))
                return $sformatf("mark %0d follows mark %0d", beats[n].data, last_mark);
            if (check_timing && marks > 0 &&
                (int'(beats[n].sample) - last_mark_sample > BLOCK + 3 ||
                 int'(beats[n].sample) - last_mark_sample < BLOCK - 3))
                return $sformatf("marks %0d samples apart", int'(beats[n].sample) - last_mark_sample);

            // a mark leaves within a few samples of the uplink's code epoch
            epoch_offset = (int'(beats[n].sample) - up_phi0 + 4) % BLOCK;
            if (check_timing && epoch_offset > 20)
                return $sformatf("mark at sample %0d, %0d samples after a code epoch", beats[n].sample,
                                 epoch_offset - 4);
            last_mark = int'(beats[n].data);
            last_mark_sample = int'(beats[n].sample);
            marks++;
        end else if (n < symbol_start) begin
        end else if (skipped < skip) begin
            skipped++;
        end else begin
            if (bits.size() == 0)
                first_sample = int'(beats[n].sample);
            if (beats[n].data == 0)
                return "a soft symbol of 0";
            bits.push_back(beats[n].data[7]);
        end
    end
    symbols = bits.size();
    if (symbols == 0)
        return "";

    // find the data symbol of the first one, either polarity
    newest = int'(symbol_of_sample(first_sample));
    for (int m = newest; m >= 0 && newest - m <= 24; m--) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
            found = 1;
            for (int n = 0; n < symbols && found; n++)
                if ((bits[n] ^ polarity[0]) != data_bits[m + n])
                    found = 0;
            if (found)
                return "";
        end
    end
    return $sformatf("%0d symbols from sample %0d do not follow the data", symbols, first_sample);
endfunction

task automatic check_beats(input int first, input int last, input int symbol_start, input int skip,
                           input bit check_timing, input int first_mark, input int min_symbols);
    string problem;
    int symbols;
    int marks;
    problem = beats_problem(first, last, symbol_start, skip, check_timing, first_mark, symbols, marks);
    if (problem != "")
        bench_fail(problem);
    if (symbols < min_symbols)
        bench_fail($sformatf("%0d symbols, expected at least %0d", symbols, min_symbols));
    $display("[%0t] beats %0d to %0d: %0d marks count by one, %0d symbols follow the data",
             $time, first, last - 1, marks, symbols);
endtask

function automatic int marks_since(input int first);
    int marks;
    marks = 0;
    for (int n = first; n < beats.size(); n++)
        marks += int'(beats[n].mark);
    return marks;
endfunction

// Track within PULLIN_EPOCHS code periods of the start, which comes at most 256 samples after the hand-over
int track_beat;
int lock_beat;

task automatic wait_track();
    int unsigned limit;
    limit = hand_sample + pullin_epochs * BLOCK + 256 + 64;
    forever begin
        wait_aclk(32);
        read_status();
        if (status_state(status) == STATE_TRACK)
            break;
        if (status_state(status) != STATE_PULLIN)
            bench_fail($sformatf("STATUS 0x%08x during pull-in, expected STATE 2", status));
        if (up_k > limit)
            bench_fail($sformatf("no track %0d samples after the hand-over", up_k - hand_sample));
    end
    beats_allowed = 1;
    track_beat = beats.size();
    $display("[%0t] track %0d samples after the hand-over, STATUS 0x%08x", $time, up_k - hand_sample, status);
endtask

// Both lock flags within PULLIN_EPOCHS + 4 code periods of the hand-over
task automatic wait_lock();
    int unsigned limit;
    limit = hand_sample + (pullin_epochs + 4) * BLOCK;
    forever begin
        read_status();
        if (status_state(status) != STATE_TRACK)
            bench_fail($sformatf("STATUS 0x%08x before lock, expected STATE 3", status));
        if (status[2] && status[3])
            break;
        if (up_k > limit)
            bench_fail($sformatf("STATUS 0x%08x %0d samples after the hand-over, expected both locks",
                                 status, up_k - hand_sample));
        wait_aclk(64);
    end
    lock_beat = beats.size();
    $display("[%0t] locked %0d samples after the hand-over", $time, up_k - hand_sample);
endtask

// Collect beats until a number of new marks has come
task automatic collect_marks(input int marks_wanted);
    int first;
    int unsigned limit;
    first = beats.size();
    limit = up_k + (marks_wanted + 2) * BLOCK;
    while (marks_since(first) < marks_wanted) begin
        wait_aclk(256);
        if (up_k > limit)
            bench_fail($sformatf("%0d marks in %0d code periods", marks_since(first), marks_wanted + 2));
    end
endtask

// Follow a lock from the hand-over through track, both flags, EPOCHS, CARRIER_FREQ, marks and symbols
localparam int LOCK_SYMBOLS = 8;

// 16 units of 2^-16 cycle per sample, an eighth of the frequency discriminator's range
localparam int CARRIER_ERROR = 1 << 20;

task automatic follow_track(input int marks_wanted);
    int lag;
    wait_track();
    wait_lock();
    collect_marks(marks_wanted);
    lag = -1;
    check_mark_lags(lock_beat, beats.size(), 0, lag);
    check_track(marks_wanted);
endtask

// Check EPOCHS, CARRIER_FREQ and the beats of a track that has made a number of marks since lock
task automatic check_track(input int marks_wanted);
    logic [31:0] value;
    logic [31:0] epochs;
    int marks;
    int error;

    // EPOCHS counts the marks of this track, one more if a period has just ended
    marks = marks_since(track_beat);
    reg_read(EPOCHS, epochs);
    if (epochs != marks && epochs != marks + 1)
        bench_fail($sformatf("EPOCHS %0d after %0d marks in track", epochs, marks));

    // the carrier NCO step follows the uplink's step, in the same units
    reg_read(CARRIER_FREQ, value);
    error = int'(value) - up_step;
    if (error > CARRIER_ERROR || error < -CARRIER_ERROR)
        bench_fail($sformatf("CARRIER_FREQ 0x%08x, the uplink's step is 0x%08x", value, up_step));
    $display("[%0t] EPOCHS %0d, CARRIER_FREQ off the uplink's step by %0d", $time, epochs, error);

    check_beats(track_beat, beats.size(), lock_beat, LOCK_SYMBOLS, 1, 1,
                marks_wanted * BLOCK / (2 * up_symbol_chips) - LOCK_SYMBOLS - 2);
endtask

// Once the code phase equals the uplink's, every mark leaves the same number of cycles after the
// uplink's code epoch. A beat made in the same cycle can delay a mark by one cycle, and a code phase
// one sample off moves it by 8.
localparam int LAG_TOLERANCE = 2;

task automatic check_mark_lags(input int first, input int last, input int skip, inout int reference);
    int skipped;
    int checked;
    skipped = 0;
    checked = 0;
    for (int n = first; n < last; n++) begin
        if (!beats[n].mark)
            continue;
        if (skipped < skip) begin
            skipped++;
            continue;
        end
        if (reference < 0)
            reference = int'(beats[n].lag);
        if (int'(beats[n].lag) > reference + LAG_TOLERANCE || int'(beats[n].lag) < reference - LAG_TOLERANCE)
            bench_fail($sformatf("mark %0d taken %0d cycles after the uplink's code epoch, earlier marks %0d",
                                 beats[n].data, beats[n].lag, reference));
        checked++;
    end
    if (checked == 0)
        bench_fail("no mark to compare with the uplink's code epoch");
    $display("[%0t] %0d marks taken %0d cycles after the uplink's code epoch", $time, checked, reference);
endtask

// Wait for the FIFO to drain once beats are no longer made
task automatic drain_beats();
    int count;
    count = beats.size();
    forever begin
        wait_aclk(64);
        if (beats.size() == count && !sym_valid)
            break;
        count = beats.size();
    end
    beats_allowed = 0;
endtask

// Assert a reset a fraction of a cycle after a falling aclk edge
realtime reset_time;

task automatic assert_reset(input bit core_only);
    #1.1;
    reset_time = $realtime;
    smp_on = 0;
    if (core_only)
        rst_n = 0;
    else
        aresetn = 0;
endtask

// rst_n reaches the aclk side two to three cycles late, and an access answered by then sees the state before
function automatic bit answered_before_abort();
    realtime aclk_period;
    aclk_period = aclk_on_lr ? 20.0 : 4.0 * hr_half_ns;
    return response_time - reset_time <= 3.0 * aclk_period;
endfunction

// Switch modes as the chip does, clk_sel first and aclk and the interfaces a few cycles later
task automatic switch_mode(input bit to_lr, input bit in_flight, input bit old_stopped);
    logic [31:0] value;
    logic [1:0]  resp;
    int polls;

    // move clk_sel at a random time, during an access when traffic runs
    if (in_flight) begin
        while (!request_go)
            @(negedge aclk);
    end
    #($urandom_range(9000) * 1ps);
    clk_sel = to_lr;
    if (request_go)
        $display("[%0t] clk_sel set to %0d, an access in flight", $time, to_lr);
    else
        $display("[%0t] clk_sel set to %0d", $time, to_lr);
    if (to_lr) begin
        repeat ($urandom_range(6, 1))
            @(posedge clk_lr);
    end else begin
        repeat ($urandom_range(6, 1))
            @(posedge clk_hr);
    end
    if (!old_stopped)
        wait (aclk == 0);
    aclk_skip = 1;
    aclk_on_lr = to_lr;
    core_on_lr = to_lr;

    // wait for the core to show the new mode
    polls = 0;
    forever begin
        axi_read(STATUS, value, resp);
        if (resp !== OKAY)
            bench_fail($sformatf("STATUS read after a mode switch: response %0d", resp));
        if (value[4] == to_lr)
            break;
        polls++;
        if (polls > 50)
            bench_fail("STATUS.MODE_LR never showed the new mode");
    end
    $display("[%0t] switched to %s", $time, to_lr ? "lr" : "hr");
endtask

// One entry of the tracking table, 16 cos or 16 sin of k/64 cycle, rounded half away from zero
function automatic int table_entry(input int k, input bit sine);
    real angle;
    real value;
    angle = 2.0 * 3.141592653589793 * k / 64.0;
    value = 16.0 * (sine ? $sin(angle) : $cos(angle));
    if (value < 0.0)
        return -int'($floor(-value + 0.5));
    return int'($floor(value + 0.5));
endfunction

function automatic int min_int(input int a, input int b);
    return a < b ? a : b;
endfunction

function automatic int max_int(input int a, input int b);
    return a > b ? a : b;
endfunction

// Soft-symbol magnitudes that a noise-free uplink at a fixed carrier phase can give, with the table
// index of the carrier NCO within SOFT_STEPS steps of the uplink's phase
localparam int SOFT_STEPS = 3;

task automatic soft_range(output int low, output int high);
    int angle;
    int centre;
    int order;
    int product;
    int plus;
    int minus;
    angle = int'(up_phase0 >> 22);
    centre = (angle + 8) / 16;
    order = 4;
    while ((2 << order) <= up_symbol_chips)
        order++;
    low = 1 << 30;
    high = 0;
    for (int k = centre - SOFT_STEPS; k <= centre + SOFT_STEPS; k++) begin
        product = carrier_cos[angle] * table_entry(k, 0) + carrier_sin[angle] * table_entry(k, 1);

        // the rounding of I' differs for the two signs of a chip
        plus = (product + 8) >>> 4;
        minus = -((-product + 8) >>> 4);

        // a symbol adds 2L prompt products and is shifted right by b + 1
        low = min_int(low, ((2 * up_symbol_chips * min_int(plus, minus)) >> (order + 1)));
        high = max_int(high, -((-2 * up_symbol_chips * max_int(plus, minus)) >>> (order + 1)));
    end
endtask

// Every soft symbol from the ninth after lock must have a magnitude that the table allows
task automatic check_soft_values(input int first, input int last);
    int low;
    int high;
    int value;
    int skipped;
    int checked;
    soft_range(low, high);
    skipped = 0;
    checked = 0;
    for (int n = first; n < last; n++) begin
        if (beats[n].mark)
            continue;
        if (skipped < LOCK_SYMBOLS) begin
            skipped++;
            continue;
        end
        value = int'($signed(beats[n].data));
        if (value < 0)
            value = -value;
        if (value < low || value > high) begin
            bench_fail($sformatf("soft symbol %0d at sample %0d, a noise-free uplink gives %0d to %0d",
                                 $signed(beats[n].data), beats[n].sample, low, high));
            return;
        end
        checked++;
    end
    if (checked < 8)
        bench_fail($sformatf("%0d soft symbols to compare with the table", checked));
    $display("[%0t] %0d soft symbols within %0d to %0d", $time, checked, low, high);
endtask

// Hold one beat on the port with sym_ready low, and stop the samples so that no other is made
task automatic hold_one_beat();
    int cycles;
    ready_mode = 2;
    @(negedge bench_clk);
    cycles = 0;
    while (!sym_valid) begin
        @(negedge bench_clk);
        cycles++;
        if (cycles > 8 * 4 * up_symbol_chips)
            bench_fail("no beat within two symbol times");
    end
    stop_samples();
endtask

// step of the port polling while a switch is timed
localparam realtime POLL_NS = 0.25;

// Time a switch at the symbol port. With one beat held, sym_ready rises while clk_core is stopped
// between the two inputs, so the beat leaves on the first clk_core edge of the new clock. The old
// input's last edge comes within two of its cycles of clk_sel, and the new input's first edge no
// sooner than two cycles of each clock after clk_sel. In a simulation without delays no first stage
// resolves late, so each of the two steps of a switch takes at most three cycles of its clock.
task automatic timed_switch(input bit to_lr);
    realtime old_period;
    realtime new_period;
    realtime start;
    realtime raised;
    realtime taken;
    logic [9:0] held;
    old_period = to_lr ? 2.0 * hr_half_ns : 2.0 * lr_half_ns;
    new_period = to_lr ? 2.0 * lr_half_ns : 2.0 * hr_half_ns;
    if (!sym_valid)
        bench_fail("no beat held for a timed switch");
    held = {sym_valid, sym_mark, sym_data};
    fork
        switch_mode(to_lr, 0, 0);
        begin
            @(clk_sel);
            start = $realtime;

            // the beat must stay while clk_core stops
            while ($realtime - start < 2.0 * old_period + new_period) begin
                #(POLL_NS);
                if ({sym_valid, sym_mark, sym_data} !== held)
                    bench_fail("the held beat changed before clk_core had stopped");
            end
            raised = $realtime;
            sym_ready = 1;
            sym_prev_ready = 1;
            ready_mode = 0;

            // poll for the beat to leave, then find the edge that took it
            while ({sym_valid, sym_mark, sym_data} === held && $realtime - start < 200.0)
                #(POLL_NS);
            if ({sym_valid, sym_mark, sym_data} === held)
                bench_fail("the held beat did not leave within 200 ns of clk_sel");
            taken = to_lr ? lr_rise_time : hr_rise_time;
            if (taken < raised || $realtime - taken > POLL_NS)
                bench_fail("the held beat did not leave on a rising edge of the new clock");
            if (taken - start > 3.0 * (old_period + new_period) + 0.001)
                bench_fail($sformatf("first clk_core edge of the new clock %0.3f ns after clk_sel, bound %0.3f ns",
                                     taken - start, 3.0 * (old_period + new_period)));
            $display("[%0t] first clk_core edge of the new clock %0.3f ns after clk_sel", $time, taken - start);
        end
    join
    drain_beats();
endtask

// Land a STATUS read on one clk_core cycle. The core takes the word in the cycle that begins on the
// second rising aclk edge after the AR handshake, so ARVALID rises in the middle of the cycle seven
// before, and the slave must take it at once.
task automatic status_in_cycle(input int unsigned cycle, output logic [31:0] value);
    int waited;
    bus_take();
    if (cycle[0] != aclk_cycle_parity)
        bench_fail($sformatf("cycle %0d does not begin on a rising aclk edge", cycle));
    if (bench_cycle + 8 > cycle)
        bench_fail($sformatf("cycle %0d comes too soon to land a read on it", cycle));
    wait (bench_cycle == cycle - 7);
    if (bench_cycle - axi_busy_cycle < 32)
        bench_fail("an access came too close before a timed STATUS read");
    status_timed = 1;
    s_axi_araddr = STATUS;
    s_axi_arvalid = 1;
    s_axi_rready = 1;

    // the handshake comes on the edge that begins cycle - 4
    wait (bench_cycle == cycle - 5);
    if (!s_axi_arready)
        bench_fail("a timed STATUS read was not taken at once");
    wait (bench_cycle == cycle - 4);
    s_axi_arvalid = 0;

    waited = 0;
    while (!s_axi_rvalid) begin
        @(negedge aclk);
        waited++;
        if (waited > AXI_TIMEOUT)
            bench_fail("a timed STATUS read has no response");
    end
    if (s_axi_rresp !== OKAY)
        bench_fail($sformatf("a timed STATUS read: response %0d", s_axi_rresp));
    value = s_axi_rdata;
    @(negedge aclk);
    s_axi_rready = 0;
    status_timed = 0;
    axi_idle_lines();
    bus_give();
endtask

// A search that starts as its block is complete hands over in the cycle that begins
// 5 + SEARCH_CYCLES + BIN cycles after the rising edge that takes the block's last sample
int          handover_delay;
int unsigned handover_cycle;
int          handover_reads [0:2];

task automatic time_handover();
    if (hand_block >= BLOCK_RECORDS)
        bench_fail($sformatf("no record of the end of block %0d", hand_block));
    handover_delay = 5 + search_cycles + hand_bin;
    handover_cycle = block_end_cycle[hand_block] + 1 + handover_delay;
endtask

// RESTART in pull-in, then read STATE in one cycle around the next hand-over, offset from it
task automatic land_on_handover(input int offset);
    logic [31:0] value;
    int block;
    int state;
    int expected;
    int delay;

    reg_write(COMMAND, 32'h1);
    read_status();
    if (status_state(status) != STATE_ACQUIRE)
        bench_fail($sformatf("STATUS 0x%08x after RESTART in pull-in", status));

    // the capture starts with the next block, which is searched as soon as it is complete
    if (up_k % BLOCK < 16 || up_k % BLOCK > BLOCK - 16)
        bench_fail($sformatf("RESTART at sample %0d, too close to a block boundary", up_k));
    block = (up_k + BLOCK - 1) / BLOCK;
    if (block >= BLOCK_RECORDS)
        bench_fail($sformatf("no record of the end of block %0d", block));

    // Hold one sample back when the cycle would not begin on a rising aclk edge. Blocks take an
    // even number of cycles, so without it the hand-over keeps the parity of the last one.
    if (((handover_cycle + offset) & 1) != aclk_cycle_parity)
        smp_slip = 1;
    while (up_k < (block + 1) * BLOCK)
        @(negedge aclk);
    delay = handover_delay;
    handover_cycle = block_end_cycle[block] + 1 + delay;
    status_in_cycle(handover_cycle + offset, value);
    if (!value[5] || value[4] !== core_on_lr)
        bench_fail($sformatf("a timed STATUS read returned 0x%08x", value));

    // acquisition up to the hand-over cycle, pull-in after it, and never idle between
    state = status_state(value);
    expected = offset <= 0 ? STATE_ACQUIRE : STATE_PULLIN;
    $display("[%0t] STATE %0d in cycle %0d, %0d from the hand-over of block %0d", $time, state,
             handover_cycle + offset, offset, block);
    if (state == STATE_IDLE)
        bench_fail($sformatf("STATE 0 read in cycle %0d of the hand-over of block %0d, between acquisition and pull-in",
                             offset, block));
    else if (state != expected)
        bench_fail($sformatf("STATE %0d read in cycle %0d of the hand-over of block %0d, expected %0d",
                             state, offset, block, expected));
    if (offset >= -1 && offset <= 1)
        handover_reads[offset + 1] = state;

    // the hand-over must be the one that was timed
    wait_handover(4 * BLOCK * 4, 0);
    if (hand_block != block || 5 + search_cycles + hand_bin != delay)
        bench_fail($sformatf("hand-over of block %0d after %0d search cycles in bin %0d, timed for block %0d and a delay of %0d",
                             hand_block, search_cycles, hand_bin, block, delay));
endtask

// One polled hand-over, then reads on the cycle before, of and after the hand-over, on both parities
task automatic land_around_handovers(input int max_cycles);
    int order [0:2];
    wait_handover(max_cycles, 0);
    if (hand_phase != up_phi0 && hand_phase != (up_phi0 + 1) % BLOCK)
        bench_fail($sformatf("hand-over at phase %0d, the uplink is at %0d", hand_phase, up_phi0));
    time_handover();
    handover_reads = '{-1, -1, -1};
    if (handover_cycle[0] == aclk_cycle_parity)
        order = '{0, -1, 1};
    else
        order = '{-1, 1, 0};
    for (int n = 0; n < 3; n++)
        land_on_handover(order[n]);
    if (handover_reads[1] != STATE_ACQUIRE || handover_reads[2] != STATE_PULLIN)
        bench_fail("no STATE 1 and STATE 2 read on adjacent cycles of a hand-over");
    $display("[%0t] STATE %0d, %0d and %0d read on the cycles before, of and after the hand-over",
             $time, handover_reads[0], handover_reads[1], handover_reads[2]);
endtask

// A CONTROL write crosses as a STATUS read does. Its request rises on the aclk edge after the
// handshake and the core takes the configuration in the cycle that begins on the next one, so it
// holds the new value from the fifth cycle after the edge that takes the write. The stop run checks
// this count, because a clear held from the hand-over cycle on lets that hand-over through and one
// held from the cycle before does not.
localparam int CONTROL_LATENCY = 5;

// Land a CONTROL write so that the core holds the new value from the given cycle on
task automatic control_in_cycle(input int unsigned cycle, input logic [31:0] value);
    int unsigned taken;
    int waited;
    taken = cycle - CONTROL_LATENCY;
    bus_take();
    if (taken[0] != aclk_cycle_parity)
        bench_fail($sformatf("no CONTROL write can reach cycle %0d", cycle));
    if (bench_cycle + 8 > taken)
        bench_fail($sformatf("cycle %0d comes too soon to land a CONTROL write on it", cycle));
    wait (bench_cycle == taken - 3);
    if (bench_cycle - axi_busy_cycle < 32)
        bench_fail("an access came too close before a timed CONTROL write");
    s_axi_awaddr = CONTROL;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 1;

    // the handshake comes on the edge that begins the cycle taken
    wait (bench_cycle == taken - 1);
    if (!s_axi_awready)
        bench_fail("a timed CONTROL write was not taken at once");
    wait (bench_cycle == taken);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;

    waited = 0;
    do begin
        @(negedge aclk);
        waited++;
        if (waited > AXI_TIMEOUT)
            bench_fail("a timed CONTROL write has no response");
    end while (!s_axi_bvalid);
    if (s_axi_bresp !== OKAY)
        bench_fail($sformatf("a timed CONTROL write: response %0d", s_axi_bresp));
    @(negedge aclk);
    s_axi_bready = 0;
    axi_idle_lines();
    bus_give();
endtask

// Cycle in which a later sample will be offered, with no slip before it
task automatic sample_cycle(input int unsigned index, output int unsigned cycle);
    if (up_k + 3 > index)
        bench_fail($sformatf("sample %0d comes too soon to be timed", index));
    wait (up_k == index - 3);
    cycle = bench_cycle + 32;
endtask

// Hold one sample back if no CONTROL write can reach the cycle that comes offset cycles after a sample
task automatic align_samples(input int offset);
    int unsigned count;
    count = up_k;
    wait (up_k != count);
    if (((bench_cycle + offset - CONTROL_LATENCY) & 1) != aclk_cycle_parity) begin
        smp_slip = 1;
        wait (!smp_slip);
    end
endtask
