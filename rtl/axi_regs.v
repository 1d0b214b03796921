// Register interface

module axi_regs (
    input  wire        aclk,
    input  wire        axi_rst_n,
    input  wire        axi_core_rst_n,

    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        mode_lr,
    output wire        cfg_ready,
    output wire        cfg_enable,
    output wire        cfg_dwell2,
    output wire [1:0]  cfg_code,
    output wire        cfg_level_manual,
    output wire [2:0]  cfg_level_shift,
    output wire [15:0] cfg_threshold,
    output wire [7:0]  cfg_pullin_epochs,
    output wire [7:0]  cfg_lock_threshold,
    output wire [7:0]  cfg_loss_epochs,
    output wire [15:0] cfg_dopp_start,
    output wire [15:0] cfg_dopp_step,
    output wire [5:0]  cfg_dopp_bins,
    output wire [15:0] cfg_loop,
    output wire [10:0] cfg_symbol_chips,
    output wire        cmd_restart,
    output wire        cmd_clear,

    input  wire        acq_active,
    input  wire        acq_done,
    input  wire [1:0]  trk_state,
    input  wire        st_carrier_lock,
    input  wire        st_code_lock,
    input  wire        st_overflow,
    input  wire [7:0]  st_searches,
    input  wire [10:0] st_acq_phase,
    input  wire [5:0]  st_acq_bin,
    input  wire [15:0] st_acq_peak,
    input  wire [15:0] st_acq_block,
    input  wire [23:0] st_search_cycles,
    input  wire [31:0] st_carrier_freq,
    input  wire [31:0] st_epochs,

    output wire        cs_req,
    output wire        cs_we,
    output wire [6:0]  cs_addr,
    output wire [31:0] cs_wdata,
    output wire [3:0]  cs_wstrb,
    input  wire        cs_gnt,
    input  wire        cs_rvalid,
    input  wire [63:0] cs_rdata
);

    localparam [1:0] RESP_OKAY   = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    localparam [1:0] KIND_COMMAND = 2'd0;
    localparam [1:0] KIND_STATUS  = 2'd1;
    localparam [1:0] KIND_CODE    = 2'd2;

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_ACCEPT  = 2'd1;
    localparam [1:0] STATE_CORE    = 2'd2;
    localparam [1:0] STATE_RESPOND = 2'd3;

    reg  [1:0]   state;
    reg  [11:2]  access_addr;
    reg          access_write;
    reg  [31:0]  access_wdata;
    reg  [3:0]   access_wstrb;

    reg          ctrl_enable;
    reg          ctrl_dwell2;
    reg  [1:0]   ctrl_code;
    reg          ctrl_level_manual;
    reg  [2:0]   ctrl_level_shift;
    reg  [15:0]  threshold;
    reg  [7:0]   pullin_epochs;
    reg  [7:0]   lock_threshold;
    reg  [7:0]   loss_epochs;
    wire [15:0]  hr_dopp_start;
    wire [15:0]  hr_dopp_step;
    wire [5:0]   hr_dopp_bins;
    wire [15:0]  hr_loop;
    wire [10:0]  hr_symbol_chips;
    wire [31:0]  hr_read_data;
    wire [15:0]  lr_dopp_start;
    wire [15:0]  lr_dopp_step;
    wire [5:0]   lr_dopp_bins;
    wire [15:0]  lr_loop;
    wire [10:0]  lr_symbol_chips;
    wire [31:0]  lr_read_data;

    wire         hit_id;
    wire         hit_control;
    wire         hit_command;
    wire         hit_threshold;
    wire         hit_track;
    wire         hit_status;
    wire         hit_hr_set;
    wire         hit_lr_set;
    wire         hit_code;
    wire         config_write;
    wire         local_read;
    wire         core_bound;
    wire         commit;
    wire [1:0]   access_kind;
    reg  [31:0]  local_data;

    reg          xfer_req;
    reg          xfer_config;
    reg          dirty;
    reg  [177:0] config_payload;
    wire [177:0] config_bits;
    wire         xfer_ack;
    wire         ack_sync;
    wire [31:0]  xfer_rdata;
    wire         link_idle;
    wire         launch_config;
    wire         launch_access;
    wire         access_done;

    // address decode, bits 1:0 ignored
    assign hit_id        = access_addr[11:2] == 10'h000;
    assign hit_control   = access_addr[11:2] == 10'h001;
    assign hit_command   = access_addr[11:2] == 10'h002;
    assign hit_threshold = access_addr[11:2] == 10'h003;
    assign hit_track     = access_addr[11:2] == 10'h004;
    assign hit_status    = (access_addr[11:5] == 7'h01) & (access_addr[4:2] != 3'd7);
    assign hit_hr_set    = (access_addr[11:5] == 7'h08) & (access_addr[4:2] <= 3'd4);
    assign hit_lr_set    = (access_addr[11:5] == 7'h0A) & (access_addr[4:2] <= 3'd4);
    assign hit_code      = access_addr[11:9] == 3'b100;

    // access classes
    assign config_write = access_write & (hit_control | hit_threshold | hit_track | hit_hr_set | hit_lr_set);
    assign local_read   = ~access_write & (hit_id | hit_control | hit_threshold | hit_track | hit_hr_set | hit_lr_set);
    assign core_bound   = hit_code | (hit_status & ~access_write) | (hit_command & access_write);
    assign access_kind  = hit_code ? KIND_CODE : (hit_status ? KIND_STATUS : KIND_COMMAND);
    assign commit       = (state == STATE_ACCEPT) & config_write;

    // register file read
    always @(*) begin
        if (hit_id) begin
            local_data = 32'h54435201;
        end else if (hit_control) begin
            local_data = {20'h00000, ctrl_level_shift, ctrl_level_manual, 2'b00, ctrl_code, 2'b00, ctrl_dwell2, ctrl_enable};
        end else if (hit_threshold) begin
            local_data = {16'h0000, threshold};
        end else if (hit_track) begin
            local_data = {8'h00, loss_epochs, lock_threshold, pullin_epochs};
        end else if (hit_hr_set) begin
            local_data = hr_read_data;
        end else begin
            local_data = lr_read_data;
        end
    end

    // AXI handshake and responses
    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            state         <= STATE_IDLE;
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            s_axi_bresp   <= RESP_OKAY;
            s_axi_rvalid  <= 1'b0;
            s_axi_rresp   <= RESP_OKAY;
            s_axi_rdata   <= 32'h00000000;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (s_axi_awvalid & s_axi_wvalid) begin
                        state         <= STATE_ACCEPT;
                        s_axi_awready <= 1'b1;
                        s_axi_wready  <= 1'b1;
                    end else if (s_axi_arvalid) begin
                        state         <= STATE_ACCEPT;
                        s_axi_arready <= 1'b1;
                    end
                end
                STATE_ACCEPT: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready  <= 1'b0;
                    s_axi_arready <= 1'b0;
                    if (core_bound & axi_core_rst_n) begin
                        state <= STATE_CORE;
                    end else begin
                        state        <= STATE_RESPOND;
                        s_axi_bvalid <= access_write;
                        s_axi_bresp  <= config_write ? RESP_OKAY : RESP_SLVERR;
                        s_axi_rvalid <= ~access_write;
                        s_axi_rresp  <= local_read ? RESP_OKAY : RESP_SLVERR;
                        s_axi_rdata  <= local_read ? local_data : 32'h00000000;
                    end
                end
                STATE_CORE: begin
                    if (!axi_core_rst_n) begin
                        state        <= STATE_RESPOND;
                        s_axi_bvalid <= access_write;
                        s_axi_bresp  <= RESP_SLVERR;
                        s_axi_rvalid <= ~access_write;
                        s_axi_rresp  <= RESP_SLVERR;
                        s_axi_rdata  <= 32'h00000000;
                    end else if (access_done) begin
                        state        <= STATE_RESPOND;
                        s_axi_bvalid <= access_write;
                        s_axi_bresp  <= RESP_OKAY;
                        s_axi_rvalid <= ~access_write;
                        s_axi_rresp  <= RESP_OKAY;
                        s_axi_rdata  <= access_write ? s_axi_rdata : xfer_rdata;
                    end
                end
                default: begin
                    if (s_axi_bvalid & s_axi_bready) begin
                        state        <= STATE_IDLE;
                        s_axi_bvalid <= 1'b0;
                    end
                    if (s_axi_rvalid & s_axi_rready) begin
                        state        <= STATE_IDLE;
                        s_axi_rvalid <= 1'b0;
                    end
                end
            endcase
        end
    end

    // capture the access while it is offered
    always @(posedge aclk) begin
        if ((state == STATE_IDLE) & s_axi_awvalid & s_axi_wvalid) begin
            access_addr  <= s_axi_awaddr[11:2];
            access_write <= 1'b1;
            access_wdata <= s_axi_wdata;
            access_wstrb <= s_axi_wstrb;
        end else if ((state == STATE_IDLE) & s_axi_arvalid) begin
            access_addr  <= s_axi_araddr[11:2];
            access_write <= 1'b0;
        end
    end

    // common registers
    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            ctrl_enable       <= 1'b0;
            ctrl_dwell2       <= 1'b0;
            ctrl_code         <= 2'd0;
            ctrl_level_manual <= 1'b0;
            ctrl_level_shift  <= 3'd4;
            threshold         <= 16'h0400;
            pullin_epochs     <= 8'h02;
            lock_threshold    <= 8'h30;
            loss_epochs       <= 8'h04;
        end else if (commit) begin
            if (hit_control & access_wstrb[0]) begin
                ctrl_enable <= access_wdata[0];
                ctrl_dwell2 <= access_wdata[1];
                ctrl_code   <= access_wdata[5:4];
            end
            if (hit_control & access_wstrb[1]) begin
                ctrl_level_manual <= access_wdata[8];
                ctrl_level_shift  <= access_wdata[11:9];
            end
            if (hit_threshold & access_wstrb[0]) begin
                threshold[7:0] <= access_wdata[7:0];
            end
            if (hit_threshold & access_wstrb[1]) begin
                threshold[15:8] <= access_wdata[15:8];
            end
            if (hit_track & access_wstrb[0]) begin
                pullin_epochs <= access_wdata[7:0];
            end
            if (hit_track & access_wstrb[1]) begin
                lock_threshold <= access_wdata[15:8];
            end
            if (hit_track & access_wstrb[2]) begin
                loss_epochs <= access_wdata[23:16];
            end
        end
    end

    // mode sets
    axi_mode_set u_hr_set (
        .clk           (aclk),
        .rst_n         (axi_rst_n),
        .write         (commit & hit_hr_set),
        .offset        (access_addr[4:2]),
        .wdata         (access_wdata[15:0]),
        .wstrb         (access_wstrb[1:0]),
        .doppler_start (hr_dopp_start),
        .doppler_step  (hr_dopp_step),
        .doppler_bins  (hr_dopp_bins),
        .loop          (hr_loop),
        .symbol_chips  (hr_symbol_chips),
        .read_data     (hr_read_data)
    );

    axi_mode_set u_lr_set (
        .clk           (aclk),
        .rst_n         (axi_rst_n),
        .write         (commit & hit_lr_set),
        .offset        (access_addr[4:2]),
        .wdata         (access_wdata[15:0]),
        .wstrb         (access_wstrb[1:0]),
        .doppler_start (lr_dopp_start),
        .doppler_step  (lr_dopp_step),
        .doppler_bins  (lr_dopp_bins),
        .loop          (lr_loop),
        .symbol_chips  (lr_symbol_chips),
        .read_data     (lr_read_data)
    );

    // pack the configuration for the core copy
    assign config_bits = {ctrl_enable, ctrl_dwell2, ctrl_code, ctrl_level_manual, ctrl_level_shift,
                          threshold, pullin_epochs, lock_threshold, loss_epochs,
                          hr_dopp_start, hr_dopp_step, hr_dopp_bins, hr_loop, hr_symbol_chips,
                          lr_dopp_start, lr_dopp_step, lr_dopp_bins, lr_loop, lr_symbol_chips};

    // acknowledge level from clk_core
    tcr_sync #(
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk   (aclk),
        .rst_n (axi_rst_n),
        .d     (xfer_ack),
        .q     (ack_sync)
    );

    // A transfer starts only when both levels are low
    assign link_idle     = ~xfer_req & ~ack_sync;
    assign launch_config = link_idle & axi_core_rst_n & dirty;
    assign launch_access = link_idle & axi_core_rst_n & (state == STATE_CORE);
    assign access_done   = xfer_req & ~xfer_config & ack_sync;

    // Raise the request level, configuration first, so that a core-bound
    // access sees every earlier write. Drop it while rst_n holds the core.
    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            xfer_req    <= 1'b0;
            xfer_config <= 1'b0;
        end else if (!axi_core_rst_n) begin
            xfer_req <= 1'b0;
        end else if (xfer_req & ack_sync) begin
            xfer_req <= 1'b0;
        end else if (launch_config) begin
            xfer_req    <= 1'b1;
            xfer_config <= 1'b1;
        end else if (launch_access) begin
            xfer_req    <= 1'b1;
            xfer_config <= 1'b0;
        end
    end

    // Mark the copy stale on every write and while the core is in reset,
    // so that the whole configuration is sent again when it leaves reset.
    always @(posedge aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            dirty <= 1'b1;
        end else begin
            dirty <= commit | ~axi_core_rst_n | (dirty & ~launch_config);
        end
    end

    // hold the snapshot until the acknowledge returns
    always @(posedge aclk) begin
        if (launch_config) begin
            config_payload <= config_bits;
        end
    end

    // core side
    axi_regs_core u_core (
        .clk                (clk),
        .rst_n              (rst_n),
        .mode_lr            (mode_lr),
        .xfer_req           (xfer_req),
        .xfer_config        (xfer_config),
        .xfer_kind          (access_kind),
        .xfer_index         (access_addr[8:2]),
        .xfer_write         (access_write),
        .xfer_wdata         (access_wdata),
        .xfer_wstrb         (access_wstrb),
        .config_payload     (config_payload),
        .xfer_ack           (xfer_ack),
        .xfer_rdata         (xfer_rdata),
        .cfg_ready          (cfg_ready),
        .cfg_enable         (cfg_enable),
        .cfg_dwell2         (cfg_dwell2),
        .cfg_code           (cfg_code),
        .cfg_level_manual   (cfg_level_manual),
        .cfg_level_shift    (cfg_level_shift),
        .cfg_threshold      (cfg_threshold),
        .cfg_pullin_epochs  (cfg_pullin_epochs),
        .cfg_lock_threshold (cfg_lock_threshold),
        .cfg_loss_epochs    (cfg_loss_epochs),
        .cfg_dopp_start     (cfg_dopp_start),
        .cfg_dopp_step      (cfg_dopp_step),
        .cfg_dopp_bins      (cfg_dopp_bins),
        .cfg_loop           (cfg_loop),
        .cfg_symbol_chips   (cfg_symbol_chips),
        .cmd_restart        (cmd_restart),
        .cmd_clear          (cmd_clear),
        .acq_active         (acq_active),
        .acq_done           (acq_done),
        .trk_state          (trk_state),
        .st_carrier_lock    (st_carrier_lock),
        .st_code_lock       (st_code_lock),
        .st_overflow        (st_overflow),
        .st_searches        (st_searches),
        .st_acq_phase       (st_acq_phase),
        .st_acq_bin         (st_acq_bin),
        .st_acq_peak        (st_acq_peak),
        .st_acq_block       (st_acq_block),
        .st_search_cycles   (st_search_cycles),
        .st_carrier_freq    (st_carrier_freq),
        .st_epochs          (st_epochs),
        .cs_req             (cs_req),
        .cs_we              (cs_we),
        .cs_addr            (cs_addr),
        .cs_wdata           (cs_wdata),
        .cs_wstrb           (cs_wstrb),
        .cs_gnt             (cs_gnt),
        .cs_rvalid          (cs_rvalid),
        .cs_rdata           (cs_rdata)
    );

endmodule
