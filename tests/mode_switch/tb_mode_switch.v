// Mode-switch testbench

`timescale 1ns/1ps

`include "probes.vh"

module tb_mode_switch;

    // The script gives the grade's clk_hr period, and a compile without it
    // fails on the undefined macro.
    localparam real HR_PERIOD   = `HR_PERIOD_NS;
    localparam real LR_PERIOD   = 10.0;
    localparam real RUN_CYCLES  = 4.0;
    localparam real LOSS_CYCLES = 15.0;
    parameter integer SWITCHES  = 100;
    localparam integer STOPS    = 2;
    localparam integer TIMEOUT  = 2000;

    localparam [1:0] OKAY = 2'b00;

    localparam [11:0] A_ID        = 12'h000;
    localparam [11:0] A_CONTROL   = 12'h004;
    localparam [11:0] A_COMMAND   = 12'h008;
    localparam [11:0] A_THRESHOLD = 12'h00C;
    localparam [11:0] A_TRACK     = 12'h010;
    localparam [11:0] A_STATUS    = 12'h020;
    localparam [11:0] A_HR_SET    = 12'h100;
    localparam [11:0] A_LR_SET    = 12'h140;
    localparam [11:0] A_CODES     = 12'h800;

    // pins
    reg         clk_hr;
    reg         clk_lr;
    reg         aclk;
    reg         clk_sel;
    reg         rst_n;
    reg         aresetn;

    reg  [11:0] s_axi_awaddr;
    reg         s_axi_awvalid;
    wire        s_axi_awready;
    reg  [31:0] s_axi_wdata;
    reg  [3:0]  s_axi_wstrb;
    reg         s_axi_wvalid;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    reg         s_axi_bready;
    reg  [11:0] s_axi_araddr;
    reg         s_axi_arvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    reg         s_axi_rready;

    wire [7:0]  sym_data;
    wire        sym_mark;
    wire        sym_valid;
    wire [7:0]  scan_out;

    tcr_top u_dut (
        .clk_hr        (clk_hr),
        .clk_lr        (clk_lr),
        .aclk          (aclk),
        .scan_clk      (1'b0),
        .clk_sel       (clk_sel),
        .rst_n         (rst_n),
        .smp_i         (8'h00),
        .smp_q         (8'h00),
        .smp_valid     (1'b0),
        .sym_data      (sym_data),
        .sym_mark      (sym_mark),
        .sym_valid     (sym_valid),
        .sym_ready     (1'b0),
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
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // probes found in the netlist
    wire clk_core  = `CLK_CORE;
    wire enable_hr = `ENABLE_HR;
    wire enable_lr = `ENABLE_LR;
    wire give_hr   = `GIVE_HR;
    wire give_lr   = `GIVE_LR;
    wire hr_lost   = `LOST_HR;
    wire lr_lost   = `LOST_LR;
    wire mode_lr   = `MODE_LR;

    integer seed;
    integer errors;
    real    min_pulse;

    task check;
        input condition;
        input [8*64-1:0] message;
        begin
            if (!condition) begin
                $display("ERROR %0t: %0s", $time, message);
                $fflush;
                errors = errors + 1;
            end
        end
    endtask

    // --------------------------------------------------------------
    // clocks

    reg  hr_run;
    reg  lr_run;
    real hr_last_change;
    real lr_last_change;
    reg  aclk_from_lr;
    reg  aclk_hold;

    // Each input can stop at either level. aclk toggles on the rising
    // edges of its source, in the same step, so it stays edge-aligned.
    initial begin
        clk_hr = 1'b0;
        hr_last_change = 0.0;
        #(1.3);
        forever begin
            #(HR_PERIOD / 2.0);
            if (hr_run) begin
                clk_hr = ~clk_hr;
                hr_last_change = $realtime;
                if (clk_hr && !aclk_from_lr && !aclk_hold) begin
                    aclk = ~aclk;
                end
            end
        end
    end

    initial begin
        clk_lr = 1'b0;
        lr_last_change = 0.0;
        #(2.9);
        forever begin
            #(LR_PERIOD / 2.0);
            if (lr_run) begin
                clk_lr = ~clk_lr;
                lr_last_change = $realtime;
                if (clk_lr && aclk_from_lr && !aclk_hold) begin
                    aclk = ~aclk;
                end
            end
        end
    end

    // Move aclk to the selected input at a time of its own, in a low
    // phase unless its source has stopped.
    reg   aclk_moving;
    event aclk_move;

    always @(aclk_move) begin
        aclk_moving = 1'b1;
        #(($random(seed) & 32'hff) * 0.4);
        if ((aclk_from_lr ? lr_run : hr_run) && aclk) begin
            @(negedge aclk);
        end
        aclk_hold = 1'b1;
        aclk_from_lr = clk_sel;
        #(10.0 + ($random(seed) & 32'h3f));
        aclk_hold = 1'b0;
        aclk_moving = 1'b0;
    end

    // --------------------------------------------------------------
    // clk_core monitors

    reg  monitor_on;
    reg  loss_allowed;
    real last_edge;
    real min_high;
    real min_low;
    real min_high_at;
    real min_low_at;

    // narrowest phase at the mux output
    always @(clk_core) begin
        if (monitor_on && (clk_core !== 1'b0) && (clk_core !== 1'b1)) begin
            $display("ERROR %0t: clk_core unknown", $time);
            errors = errors + 1;
        end
        if (monitor_on && (clk_core === 1'b0) && ($realtime - last_edge < min_high)) begin
            min_high = $realtime - last_edge;
            min_high_at = last_edge;
        end
        if (monitor_on && (clk_core === 1'b1) && ($realtime - last_edge < min_low)) begin
            min_low = $realtime - last_edge;
            min_low_at = last_edge;
        end
        last_edge = $realtime;
    end

    always @(enable_hr or enable_lr) begin
        if (monitor_on && (enable_hr === 1'b1) && (enable_lr === 1'b1)) begin
            $display("ERROR %0t: both enables high", $time);
            errors = errors + 1;
        end
    end

    always @(posedge hr_lost or posedge lr_lost) begin
        if (monitor_on && !loss_allowed) begin
            $display("ERROR %0t: clock-loss clear with both clocks running", $time);
            errors = errors + 1;
        end
    end

    // --------------------------------------------------------------
    // AXI master, driven and sampled at the falling edge of aclk so that
    // the clock insertion delay of the netlist leaves margin both ways

    reg [1:0]  last_resp;
    reg [31:0] last_data;
    integer    axi_timeouts;

    task wait_high;
        input integer which;
        integer count;
        begin
            count = 0;
            while (!((which == 0 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) ||
                     (which == 1 && s_axi_arready === 1'b1) ||
                     (which == 2 && s_axi_bvalid === 1'b1) ||
                     (which == 3 && s_axi_rvalid === 1'b1)) && count < TIMEOUT) begin
                @(negedge aclk);
                count = count + 1;
            end
            if (count >= TIMEOUT) begin
                $display("ERROR %0t: AXI handshake %0d timed out", $time, which);
                errors = errors + 1;
                axi_timeouts = axi_timeouts + 1;
            end
        end
    endtask

    reg trace;

    // Hold each valid and ready through the rising edge after the other
    // side's ready or valid has been seen.
    task axi_write;
        input [11:0] addr;
        input [31:0] data;
        input [3:0]  strobes;
        begin
            @(negedge aclk);
            if (trace) begin
                $display("%0t: write %h %h %h", $time, addr, data, strobes);
            end
            s_axi_awaddr = addr;
            s_axi_wdata = data;
            s_axi_wstrb = strobes;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            wait_high(0);
            @(negedge aclk);
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_bready = 1'b1;
            wait_high(2);
            last_resp = s_axi_bresp;
            @(negedge aclk);
            s_axi_bready = 1'b0;
        end
    endtask

    task axi_read;
        input [11:0] addr;
        begin
            @(negedge aclk);
            if (trace) begin
                $display("%0t: read %h", $time, addr);
            end
            s_axi_araddr = addr;
            s_axi_arvalid = 1'b1;
            wait_high(1);
            @(negedge aclk);
            s_axi_arvalid = 1'b0;
            s_axi_rready = 1'b1;
            wait_high(3);
            last_resp = s_axi_rresp;
            last_data = s_axi_rdata;
            @(negedge aclk);
            s_axi_rready = 1'b0;
        end
    endtask

    // --------------------------------------------------------------
    // register and code store model

    reg [31:0] model_reg [0:12];
    reg [31:0] model_code [0:127];
    reg        code_known [0:127];

    function [11:0] reg_addr;
        input integer index;
        begin
            case (index)
                0:       reg_addr = A_CONTROL;
                1:       reg_addr = A_THRESHOLD;
                2:       reg_addr = A_TRACK;
                default: reg_addr = ((index < 8) ? A_HR_SET : A_LR_SET) + 4 * ((index - 3) % 5);
            endcase
        end
    endfunction

    function [31:0] reg_mask;
        input integer index;
        begin
            case (index)
                0:       reg_mask = 32'h00000F32;
                1:       reg_mask = 32'h0000FFFF;
                2:       reg_mask = 32'h00FFFFFF;
                default: begin
                    case ((index - 3) % 5)
                        2:       reg_mask = 32'h0000003F;
                        4:       reg_mask = 32'h000007FF;
                        default: reg_mask = 32'h0000FFFF;
                    endcase
                end
            endcase
        end
    endfunction

    function [31:0] byte_mask;
        input [3:0] strobes;
        begin
            byte_mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
        end
    endfunction

    integer register_writes;
    integer register_reads;
    integer code_writes;
    integer code_reads;
    integer core_reads;
    integer commands;
    integer data_errors;

    // CONTROL.ENABLE stays low, so the code store has the AXI window as its
    // only user and the channel stays idle.
    task register_write;
        input integer index;
        input [31:0]  data;
        input [3:0]   strobes;
        reg   [31:0]  written;
        begin
            axi_write(reg_addr(index), data, strobes);
            check(last_resp === OKAY, "register write not OKAY");
            written = byte_mask(strobes) & reg_mask(index);
            model_reg[index] = (model_reg[index] & ~written) | (data & written);
            register_writes = register_writes + 1;
        end
    endtask

    task register_check;
        input integer index;
        begin
            axi_read(reg_addr(index));
            check(last_resp === OKAY, "register read not OKAY");
            if ((last_data & reg_mask(index)) !== model_reg[index]) begin
                $display("ERROR %0t: register %h read %h, expected %h", $time, reg_addr(index),
                         last_data, model_reg[index]);
                errors = errors + 1;
                data_errors = data_errors + 1;
            end
            register_reads = register_reads + 1;
        end
    endtask

    task code_write;
        input [6:0]  half;
        input [31:0] data;
        input [3:0]  strobes;
        begin
            axi_write(A_CODES + {3'b000, half, 2'b00}, data, strobes);
            check(last_resp === OKAY, "code store write not OKAY");
            model_code[half] = (model_code[half] & ~byte_mask(strobes)) | (data & byte_mask(strobes));
            code_known[half] = 1'b1;
            code_writes = code_writes + 1;
        end
    endtask

    task code_check;
        input [6:0] half;
        begin
            axi_read(A_CODES + {3'b000, half, 2'b00});
            check(last_resp === OKAY, "code store read not OKAY");
            if (last_data !== model_code[half]) begin
                $display("ERROR %0t: code store half %0d read %h, expected %h", $time, half,
                         last_data, model_code[half]);
                errors = errors + 1;
                data_errors = data_errors + 1;
            end
            code_reads = code_reads + 1;
        end
    endtask

    reg traffic_on;
    reg traffic_idle;

    // Write every register once, then run random accesses of every kind
    // until the switches are done. A code store half is written before it
    // is first read.
    task traffic;
        integer index;
        reg [6:0] half;
        begin
            traffic_idle = 1'b0;
            axi_read(A_ID);
            check(last_resp === OKAY && last_data === 32'h54435201, "ID read wrong");
            for (index = 0; index < 13; index = index + 1) begin
                model_reg[index] = 32'h0;
                register_write(index, $random(seed) & ~32'h1, 4'hF);
            end
            for (index = 0; index < 128; index = index + 1) begin
                code_known[index] = 1'b0;
            end
            // Use 24 halves spread over the store, so that reads soon find
            // written data.
            while (traffic_on) begin
                half = 5 * ({$random(seed)} % 24);
                index = {$random(seed)} % 13;
                case ({$random(seed)} % 8)
                    0: begin
                        code_write(half, $random(seed), code_known[half] ? $random(seed) : 4'hF);
                    end
                    1, 2: begin
                        if (code_known[half]) begin
                            code_check(half);
                        end else begin
                            code_write(half, $random(seed), 4'hF);
                        end
                    end
                    3: begin
                        register_write(index, $random(seed) & ~32'h1, $random(seed));
                    end
                    4, 5: begin
                        register_check(index);
                    end
                    6: begin
                        axi_read(A_STATUS);
                        check(last_resp === OKAY, "STATUS read not OKAY");
                        check((last_data & ~32'h10) === 32'h20, "STATUS not idle with CONFIG_READY");
                        core_reads = core_reads + 1;
                    end
                    default: begin
                        axi_write(A_COMMAND, 32'h2, 4'h1);
                        check(last_resp === OKAY, "COMMAND write not OKAY");
                        commands = commands + 1;
                    end
                endcase
            end
            traffic_idle = 1'b1;
        end
    endtask

    initial begin
        wait (traffic_on);
        traffic;
    end

    // --------------------------------------------------------------
    // switches

    integer switches_done;
    real    worst_old_cycles;
    real    worst_new_cycles;
    real    worst_total;
    real    worst_loss_cycles;

    // Wait for the first clk_core rise with the new enable set, or give up.
    task wait_new_pulse;
        input to_lr;
        output real t_rise;
        reg done;
        begin
            done = 1'b0;
            t_rise = -1.0;
            fork : wait_rise
                begin
                    while (!done) begin
                        @(posedge clk_core);
                        if ((to_lr ? enable_lr : enable_hr) === 1'b1) begin
                            t_rise = $realtime;
                            done = 1'b1;
                        end
                    end
                    disable wait_rise;
                end
                begin
                    #2000.0;
                    disable wait_rise;
                end
            join
        end
    endtask

    // Switch between running clocks at a random phase. The old input must
    // pass the token within four of its cycles, and the new one must drive
    // clk_core within four of its own cycles after that.
    task switch_running;
        input to_lr;
        real t_sel;
        real t_give;
        real t_rise;
        real old_period;
        real new_period;
        reg  old_give;
        begin
            old_period = to_lr ? HR_PERIOD : LR_PERIOD;
            new_period = to_lr ? LR_PERIOD : HR_PERIOD;
            wait (!aclk_moving);
            #(($random(seed) & 32'hffff) * 0.000153);
            old_give = to_lr ? give_hr : give_lr;
            t_sel = $realtime;
            clk_sel = to_lr;
            -> aclk_move;
            t_give = -1.0;
            fork : wait_give
                begin
                    if (to_lr) begin
                        wait (give_hr !== old_give);
                    end else begin
                        wait (give_lr !== old_give);
                    end
                    t_give = $realtime;
                    disable wait_give;
                end
                begin
                    #2000.0;
                    disable wait_give;
                end
            join
            check(t_give > 0.0, "old input did not pass the token");
            if (t_give < 0.0) begin
                t_give = $realtime;
            end
            wait_new_pulse(to_lr, t_rise);
            check(t_rise > 0.0, "switch did not complete");
            switches_done = switches_done + 1;
            $display("switch %0d to %0s at %0.3f ns: token passed after %0.2f old cycles, first new pulse %0.2f new cycles later, %0.1f ns in all",
                     switches_done, to_lr ? "lr" : "hr", t_sel, (t_give - t_sel) / old_period,
                     (t_rise - t_give) / new_period, t_rise - t_sel);
            $fflush;
            if ((t_give - t_sel) / old_period > worst_old_cycles) begin
                worst_old_cycles = (t_give - t_sel) / old_period;
            end
            if ((t_rise - t_give) / new_period > worst_new_cycles) begin
                worst_new_cycles = (t_rise - t_give) / new_period;
            end
            if (t_rise - t_sel > worst_total) begin
                worst_total = t_rise - t_sel;
            end
            check((t_give - t_sel) <= RUN_CYCLES * old_period, "old input late");
            check((t_rise - t_give) <= RUN_CYCLES * new_period, "new input late");
            @(posedge clk_core);
            @(posedge clk_core);
            check(mode_lr === to_lr, "mode_lr does not follow the switch");
        end
    endtask

    // Stop the running clock at a level, then switch away from it. The
    // stopped clock restarts only once the switch is done.
    task switch_from_stopped;
        input to_lr;
        input level;
        real t_stop;
        real t_sel;
        real t_rise;
        real t_start;
        real new_period;
        begin
            new_period = to_lr ? LR_PERIOD : HR_PERIOD;
            wait (!aclk_moving);
            loss_allowed = 1'b1;
            if (to_lr) begin
                wait (clk_hr === level);
                hr_run = 1'b0;
                t_stop = hr_last_change;
            end else begin
                wait (clk_lr === level);
                lr_run = 1'b0;
                t_stop = lr_last_change;
            end
            #(($random(seed) & 32'hffff) * 0.0015);
            t_sel = $realtime;
            clk_sel = to_lr;
            -> aclk_move;
            wait_new_pulse(to_lr, t_rise);
            t_start = (t_sel > t_stop) ? t_sel : t_stop;
            check(t_rise > 0.0, "switch from a stopped clock did not complete");
            switches_done = switches_done + 1;
            $display("switch %0d to %0s at %0.3f ns from %0s stopped %0s %0.1f ns before: first new pulse %0.2f new cycles after both",
                     switches_done, to_lr ? "lr" : "hr", t_sel, to_lr ? "clk_hr" : "clk_lr",
                     level ? "high" : "low", t_sel - t_stop, (t_rise - t_start) / new_period);
            $fflush;
            if ((t_rise - t_start) / new_period > worst_loss_cycles) begin
                worst_loss_cycles = (t_rise - t_start) / new_period;
            end
            check((t_rise - t_start) <= LOSS_CYCLES * new_period, "switch from a stopped clock late");
            #(100.0 + ($random(seed) & 32'hff) * 0.37);
            hr_run = 1'b1;
            lr_run = 1'b1;
            #200.0;
            loss_allowed = 1'b0;
            check(mode_lr === to_lr, "mode_lr does not follow the switch");
        end
    endtask

    // Stop a run that hangs; the whole run takes about 30 us.
    initial begin
        #200000.0;
        $display("FAIL tb_mode_switch, stopped at %0t with %0d switches done", $time, switches_done);
        $finish;
    end

    // --------------------------------------------------------------

    integer i;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        trace = $test$plusargs("trace");
        if (!$value$plusargs("min_pulse=%f", min_pulse)) begin
            $display("FAIL tb_mode_switch, no pulse limit given (+min_pulse)");
            $finish;
        end
        errors = 0;
        axi_timeouts = 0;
        data_errors = 0;
        register_writes = 0;
        register_reads = 0;
        code_writes = 0;
        code_reads = 0;
        core_reads = 0;
        commands = 0;
        switches_done = 0;
        worst_old_cycles = 0.0;
        worst_new_cycles = 0.0;
        worst_total = 0.0;
        worst_loss_cycles = 0.0;
        monitor_on = 1'b0;
        loss_allowed = 1'b0;
        min_high = 1.0e9;
        min_low = 1.0e9;
        min_high_at = 0.0;
        min_low_at = 0.0;
        last_edge = 0.0;
        hr_run = 1'b1;
        lr_run = 1'b1;
        aclk = 1'b0;
        aclk_from_lr = 1'b0;
        aclk_hold = 1'b0;
        aclk_moving = 1'b0;
        clk_sel = 1'b0;
        rst_n = 1'b0;
        aresetn = 1'b0;
        s_axi_awaddr = 12'h000;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = 32'h0;
        s_axi_wstrb = 4'h0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_araddr = 12'h000;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        traffic_on = 1'b0;
        traffic_idle = 1'b1;

`ifdef SDF
        $display("annotate the SDF");
        $fflush;
        `include "annotate.vh"
`endif

        // reset
        $display("reset, seed %0d, clk_hr period %0.3f ns, pulse limit %0.3f ns", seed, HR_PERIOD, min_pulse);
        $fflush;
        #200.0;
        aresetn = 1'b1;
        rst_n = 1'b1;
        repeat (8) @(posedge aclk);
        @(posedge clk_core);
        #0.1;
        monitor_on = 1'b1;

        // traffic runs beside the switches
        traffic_on = 1'b1;
        repeat (40) @(posedge aclk);

        $display("%0d switches between running clocks", SWITCHES);
        for (i = 0; i < SWITCHES; i = i + 1) begin
            switch_running(~clk_sel);
            #(20.0 + ($random(seed) & 32'hffff) * 0.004);
        end

        $display("%0d switches away from a stopped clock", 4 * STOPS);
        for (i = 0; i < STOPS; i = i + 1) begin
            if (clk_sel) begin
                switch_running(1'b0);
            end
            switch_from_stopped(1'b1, 1'b1);
            switch_from_stopped(1'b0, 1'b0);
            switch_from_stopped(1'b1, 1'b0);
            switch_from_stopped(1'b0, 1'b1);
        end

        // let the last access finish
        traffic_on = 1'b0;
        wait (traffic_idle);
        wait (!aclk_moving);
        register_check(1);
        monitor_on = 1'b0;

        $display("switches %0d, token passed after %0.2f old cycles, first new pulse %0.2f new cycles later, %0.1f ns in all (worst)",
                 switches_done, worst_old_cycles, worst_new_cycles, worst_total);
        $display("worst switch from a stopped clock %0.2f new cycles after the later of the stop and clk_sel (bound %0.0f)",
                 worst_loss_cycles, LOSS_CYCLES);
        $display("AXI accesses: %0d register writes, %0d register reads, %0d code store writes, %0d code store reads, %0d status reads, %0d commands, %0d wrong data, %0d timed out",
                 register_writes, register_reads, code_writes, code_reads, core_reads, commands, data_errors, axi_timeouts);
        $display("narrowest clk_core high %0.3f ns at %0.3f ns, low %0.3f ns at %0.3f ns (limit %0.3f ns)",
                 min_high, min_high_at, min_low, min_low_at, min_pulse);
        $display("summary: narrowest high %0.3f ns, low %0.3f ns, switch %0.2f old and %0.2f new cycles, %0.2f new cycles from a stopped clock",
                 min_high, min_low, worst_old_cycles, worst_new_cycles, worst_loss_cycles);
        check(min_high >= min_pulse, "clk_core high pulse too short");
        check(min_low >= min_pulse, "clk_core low pulse too short");
        check(code_reads > 0 && register_reads > 0 && core_reads > 0, "traffic did not cover every kind");
        if (errors == 0) begin
            $display("PASS tb_mode_switch");
        end else begin
            $display("FAIL tb_mode_switch, %0d errors", errors);
        end
        $finish;
    end

endmodule
