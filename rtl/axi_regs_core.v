// Register interface, core side

module axi_regs_core (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         mode_lr,

    input  wire         xfer_req,
    input  wire         xfer_config,
    input  wire [1:0]   xfer_kind,
    input  wire [6:0]   xfer_index,
    input  wire         xfer_write,
    input  wire [31:0]  xfer_wdata,
    input  wire [3:0]   xfer_wstrb,
    input  wire [177:0] config_payload,
    output reg          xfer_ack,
    output reg  [31:0]  xfer_rdata,

    output reg          cfg_ready,
    output reg          cfg_enable,
    output reg          cfg_dwell2,
    output reg  [1:0]   cfg_code,
    output reg          cfg_level_manual,
    output reg  [2:0]   cfg_level_shift,
    output reg  [15:0]  cfg_threshold,
    output reg  [7:0]   cfg_pullin_epochs,
    output reg  [7:0]   cfg_lock_threshold,
    output reg  [7:0]   cfg_loss_epochs,
    output wire [15:0]  cfg_dopp_start,
    output wire [15:0]  cfg_dopp_step,
    output wire [5:0]   cfg_dopp_bins,
    output wire [15:0]  cfg_loop,
    output wire [10:0]  cfg_symbol_chips,
    output reg          cmd_restart,
    output reg          cmd_clear,

    input  wire         acq_active,
    input  wire         acq_done,
    input  wire [1:0]   trk_state,
    input  wire         st_carrier_lock,
    input  wire         st_code_lock,
    input  wire         st_overflow,
    input  wire [7:0]   st_searches,
    input  wire [10:0]  st_acq_phase,
    input  wire [5:0]   st_acq_bin,
    input  wire [15:0]  st_acq_peak,
    input  wire [15:0]  st_acq_block,
    input  wire [23:0]  st_search_cycles,
    input  wire [31:0]  st_carrier_freq,
    input  wire [31:0]  st_epochs,

    output reg          cs_req,
    output reg          cs_we,
    output reg  [6:0]   cs_addr,
    output reg  [31:0]  cs_wdata,
    output reg  [3:0]   cs_wstrb,
    input  wire         cs_gnt,
    input  wire         cs_rvalid,
    input  wire [63:0]  cs_rdata
);

    localparam [1:0] KIND_COMMAND = 2'd0;
    localparam [1:0] KIND_STATUS  = 2'd1;
    localparam [1:0] KIND_CODE    = 2'd2;

    localparam [1:0] STATE_IDLE       = 2'd0;
    localparam [1:0] STATE_WAIT_GRANT = 2'd1;
    localparam [1:0] STATE_WAIT_DATA  = 2'd2;
    localparam [1:0] STATE_DONE       = 2'd3;

    wire        req_sync;
    wire        start;
    wire        start_command;
    wire        start_status;
    wire        start_code;

    wire        new_enable;
    wire        new_dwell2;
    wire [1:0]  new_code;
    wire        new_level_manual;
    wire [2:0]  new_level_shift;
    wire [15:0] new_threshold;
    wire [7:0]  new_pullin_epochs;
    wire [7:0]  new_lock_threshold;
    wire [7:0]  new_loss_epochs;
    wire [64:0] new_set_hr;
    wire [64:0] new_set_lr;

    reg  [1:0]  state;
    reg  [1:0]  trk_status;
    reg  [1:0]  run_state;
    reg  [31:0] status_word;

    reg  [15:0] hr_dopp_start;
    reg  [15:0] hr_dopp_step;
    reg  [5:0]  hr_dopp_bins;
    reg  [15:0] hr_loop;
    reg  [10:0] hr_symbol_chips;
    reg  [15:0] lr_dopp_start;
    reg  [15:0] lr_dopp_step;
    reg  [5:0]  lr_dopp_bins;
    reg  [15:0] lr_loop;
    reg  [10:0] lr_symbol_chips;

    // effective bin count, 1 to 32
    function [5:0] bins_limit;
        input [5:0] count;
        begin
            if (count == 6'd0) begin
                bins_limit = 6'd1;
            end else if (count > 6'd32) begin
                bins_limit = 6'd32;
            end else begin
                bins_limit = count;
            end
        end
    endfunction

    // effective symbol length, 16 chips or more
    function [10:0] chips_limit;
        input [10:0] chips;
        begin
            if (chips < 11'd16) begin
                chips_limit = 11'd16;
            end else begin
                chips_limit = chips;
            end
        end
    endfunction

    // request level from aclk
    tcr_sync #(
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_req),
        .q     (req_sync)
    );

    assign start         = (state == STATE_IDLE) & req_sync;
    assign start_command = start & ~xfer_config & (xfer_kind == KIND_COMMAND) & xfer_write & xfer_wstrb[0];
    assign start_status  = start & ~xfer_config & (xfer_kind == KIND_STATUS);
    assign start_code    = start & ~xfer_config & (xfer_kind == KIND_CODE);

    // unpack the configuration, in the order packed on the aclk side
    assign {new_enable, new_dwell2, new_code, new_level_manual, new_level_shift,
            new_threshold, new_pullin_epochs, new_lock_threshold, new_loss_epochs,
            new_set_hr, new_set_lr} = config_payload;

    // transfer state and acknowledge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= STATE_IDLE;
            xfer_ack <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start_code) begin
                        state <= STATE_WAIT_GRANT;
                    end else if (start) begin
                        state    <= STATE_DONE;
                        xfer_ack <= 1'b1;
                    end
                end
                STATE_WAIT_GRANT: begin
                    if (cs_gnt & cs_we) begin
                        state    <= STATE_DONE;
                        xfer_ack <= 1'b1;
                    end else if (cs_gnt) begin
                        state <= STATE_WAIT_DATA;
                    end
                end
                STATE_WAIT_DATA: begin
                    if (cs_rvalid) begin
                        state    <= STATE_DONE;
                        xfer_ack <= 1'b1;
                    end
                end
                default: begin
                    if (!req_sync) begin
                        state    <= STATE_IDLE;
                        xfer_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // configuration copy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ready          <= 1'b0;
            cfg_enable         <= 1'b0;
            cfg_dwell2         <= 1'b0;
            cfg_code           <= 2'd0;
            cfg_level_manual   <= 1'b0;
            cfg_level_shift    <= 3'd4;
            cfg_threshold      <= 16'h0400;
            cfg_pullin_epochs  <= 8'h02;
            cfg_lock_threshold <= 8'h30;
            cfg_loss_epochs    <= 8'h04;
            hr_dopp_start      <= 16'h0000;
            hr_dopp_step       <= 16'h0080;
            hr_dopp_bins       <= 6'd1;
            hr_loop            <= 16'h4622;
            hr_symbol_chips    <= 11'h100;
            lr_dopp_start      <= 16'h0000;
            lr_dopp_step       <= 16'h0080;
            lr_dopp_bins       <= 6'd1;
            lr_loop            <= 16'h4622;
            lr_symbol_chips    <= 11'h100;
        end else if (start & xfer_config) begin
            cfg_ready          <= 1'b1;
            cfg_enable         <= new_enable;
            cfg_dwell2         <= new_dwell2;
            cfg_code           <= new_code;
            cfg_level_manual   <= new_level_manual;
            cfg_level_shift    <= new_level_shift;
            cfg_threshold      <= new_threshold;
            cfg_pullin_epochs  <= new_pullin_epochs;
            cfg_lock_threshold <= new_lock_threshold;
            cfg_loss_epochs    <= new_loss_epochs;
            hr_dopp_start      <= new_set_hr[64:49];
            hr_dopp_step       <= new_set_hr[48:33];
            hr_dopp_bins       <= bins_limit(new_set_hr[32:27]);
            hr_loop            <= new_set_hr[26:11];
            hr_symbol_chips    <= chips_limit(new_set_hr[10:0]);
            lr_dopp_start      <= new_set_lr[64:49];
            lr_dopp_step       <= new_set_lr[48:33];
            lr_dopp_bins       <= bins_limit(new_set_lr[32:27]);
            lr_loop            <= new_set_lr[26:11];
            lr_symbol_chips    <= chips_limit(new_set_lr[10:0]);
        end
    end

    // set of the running clock
    assign cfg_dopp_start   = mode_lr ? lr_dopp_start : hr_dopp_start;
    assign cfg_dopp_step    = mode_lr ? lr_dopp_step : hr_dopp_step;
    assign cfg_dopp_bins    = mode_lr ? lr_dopp_bins : hr_dopp_bins;
    assign cfg_loop         = mode_lr ? lr_loop : hr_loop;
    assign cfg_symbol_chips = mode_lr ? lr_symbol_chips : hr_symbol_chips;

    // command pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_restart <= 1'b0;
            cmd_clear   <= 1'b0;
        end else begin
            cmd_restart <= start_command & xfer_wdata[0];
            cmd_clear   <= start_command & xfer_wdata[1];
        end
    end

    // status word
    always @(*) begin
        trk_status = (trk_state == 2'd0) ? 2'd0 : trk_state + 2'd1;
        run_state  = (acq_active | acq_done) ? 2'd1 : trk_status;
        case (xfer_index[2:0])
            3'd0:    status_word = {16'h0000, st_searches, 1'b0, st_overflow, cfg_ready, mode_lr, st_code_lock, st_carrier_lock, run_state};
            3'd1:    status_word = {10'h000, st_acq_bin, 5'h00, st_acq_phase};
            3'd2:    status_word = {16'h0000, st_acq_peak};
            3'd3:    status_word = {8'h00, st_search_cycles};
            3'd4:    status_word = st_carrier_freq;
            3'd5:    status_word = st_epochs;
            default: status_word = {16'h0000, st_acq_block};
        endcase
    end

    // read data for aclk, held until the next request
    always @(posedge clk) begin
        if (start_status) begin
            xfer_rdata <= status_word;
        end else if ((state == STATE_WAIT_DATA) & cs_rvalid) begin
            xfer_rdata <= cs_addr[0] ? cs_rdata[63:32] : cs_rdata[31:0];
        end
    end

    // Drive the code store request from flops that rst_n clears only on
    // a clock edge. An asynchronous clear could change the macro inputs
    // within its setup time and write a torn word.
    always @(posedge clk) begin
        if (!rst_n) begin
            cs_req <= 1'b0;
        end else if (start_code) begin
            cs_req <= 1'b1;
        end else if (cs_gnt) begin
            cs_req <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_code) begin
            cs_we    <= xfer_write;
            cs_addr  <= xfer_index;
            cs_wdata <= xfer_wdata;
            cs_wstrb <= xfer_wstrb;
        end
    end

endmodule
