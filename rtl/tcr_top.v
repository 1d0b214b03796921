// Rainbowfish-TCR top level

module tcr_top #(
    parameter PMF_COUNT = 4
) (
    input  wire        clk_hr,
    input  wire        clk_lr,
    input  wire        aclk,
    input  wire        scan_clk,
    input  wire        clk_sel,
    input  wire        rst_n,
    input  wire [7:0]  smp_i,
    input  wire [7:0]  smp_q,
    input  wire        smp_valid,

    output wire [7:0]  sym_data,
    output wire        sym_mark,
    output wire        sym_valid,
    input  wire        sym_ready,

    input  wire        aresetn,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // clocks and resets
    wire clk_core;
    wire aclk_root;
    wire core_rst_n;
    wire axi_rst_n;
    wire axi_core_rst_n;
    wire mode_lr;

    // core copy of the configuration
    wire        cfg_ready;
    wire        cfg_enable;
    wire        cfg_dwell2;
    wire [1:0]  cfg_code;
    wire        cfg_level_manual;
    wire [2:0]  cfg_level_shift;
    wire [15:0] cfg_threshold;
    wire [7:0]  cfg_pullin_epochs;
    wire [7:0]  cfg_lock_threshold;
    wire [7:0]  cfg_loss_epochs;
    wire [15:0] cfg_dopp_start;
    wire [15:0] cfg_dopp_step;
    wire [5:0]  cfg_dopp_bins;
    wire [15:0] cfg_loop;
    wire [10:0] cfg_symbol_chips;
    wire        cmd_restart;
    wire        cmd_clear;

    // status
    wire        acq_active;
    wire [1:0]  trk_state;
    wire        st_carrier_lock;
    wire        st_code_lock;
    wire [7:0]  st_searches;
    wire [10:0] st_acq_phase;
    wire [5:0]  st_acq_bin;
    wire [15:0] st_acq_peak;
    wire [15:0] st_acq_block;
    wire [23:0] st_search_cycles;
    wire [31:0] st_carrier_freq;
    wire [31:0] st_epochs;
    wire        st_overflow;

    // code store users
    wire        mf_cs_req;
    wire [5:0]  mf_cs_addr;
    wire        mf_cs_rvalid;
    wire        trk_cs_req;
    wire [5:0]  trk_cs_addr;
    wire        trk_cs_gnt;
    wire        trk_cs_rvalid;
    wire        axi_cs_req;
    wire        axi_cs_we;
    wire [6:0]  axi_cs_addr;
    wire [31:0] axi_cs_wdata;
    wire [3:0]  axi_cs_wstrb;
    wire        axi_cs_gnt;
    wire        axi_cs_rvalid;
    wire [63:0] cs_rdata;

    // sample buffers
    wire [1:0]  buf_full;
    wire [1:0]  buf_release;
    wire [15:0] buf_stamp0;
    wire [15:0] buf_stamp1;
    wire        sbuf_rd_en;
    wire        sbuf_rd_sel;
    wire [7:0]  sbuf_rd_addr;
    wire [63:0] sbuf_rd_data;

    // live samples to tracking
    wire        live_valid;
    wire [7:0]  live_i;
    wire [7:0]  live_q;
    wire [10:0] live_index;
    wire [15:0] live_block;

    // replay and mixer
    wire        replay_start;
    wire        replay_buf;
    wire [10:0] replay_offset;
    wire [11:0] replay_fill;
    wire [15:0] replay_step;
    wire        replay_done;
    wire        mix_valid;
    wire        mix_phase;
    wire [3:0]  mix_i;
    wire [3:0]  mix_q;

    // filters and sums
    wire [PMF_COUNT-1:0] tap_load;
    wire [PMF_COUNT-1:0] filter_active;
    wire [PMF_COUNT-1:0] filter_last_word;
    wire        mag_valid;
    wire [12:0] mag_total;
    wire        psum_pass_start;
    wire        psum_write;
    wire        psum_final;
    wire        psum_peak_clear;
    wire        psum_busy;
    wire [15:0] peak_sum;
    wire [10:0] peak_phase;

    // acquisition to tracking
    wire        acq_done;
    wire [10:0] acq_phase;
    wire [15:0] acq_step;
    wire [15:0] acq_block;
    wire        trk_lost;

    // tracking to output
    wire        prompt_valid;
    wire [15:0] prompt_i;
    wire        prompt_chip;
    wire        prompt_epoch;
    wire        trk_symbol_reset;

    clk_ctrl u_clk_ctrl (
        .clk_hr         (clk_hr),
        .clk_lr         (clk_lr),
        .aclk           (aclk),
        .scan_clk       (scan_clk),
        .clk_sel        (clk_sel),
        .scan_mode      (scan_mode),
        .rst_n          (rst_n),
        .aresetn        (aresetn),
        .clk_core       (clk_core),
        .aclk_root      (aclk_root),
        .core_rst_n     (core_rst_n),
        .axi_rst_n      (axi_rst_n),
        .axi_core_rst_n (axi_core_rst_n),
        .mode_lr        (mode_lr)
    );

    axi_regs u_axi_regs (
        .aclk               (aclk_root),
        .axi_rst_n          (axi_rst_n),
        .axi_core_rst_n     (axi_core_rst_n),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .mode_lr            (mode_lr),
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
        .cs_req             (axi_cs_req),
        .cs_we              (axi_cs_we),
        .cs_addr            (axi_cs_addr),
        .cs_wdata           (axi_cs_wdata),
        .cs_wstrb           (axi_cs_wstrb),
        .cs_gnt             (axi_cs_gnt),
        .cs_rvalid          (axi_cs_rvalid),
        .cs_rdata           (cs_rdata)
    );

    code_arb u_code_arb (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .mf_req        (mf_cs_req),
        .mf_addr       (mf_cs_addr),
        .mf_rvalid     (mf_cs_rvalid),
        .trk_req       (trk_cs_req),
        .trk_addr      (trk_cs_addr),
        .trk_gnt       (trk_cs_gnt),
        .trk_rvalid    (trk_cs_rvalid),
        .axi_req       (axi_cs_req),
        .axi_we        (axi_cs_we),
        .axi_addr      (axi_cs_addr),
        .axi_wdata     (axi_cs_wdata),
        .axi_wstrb     (axi_cs_wstrb),
        .axi_gnt       (axi_cs_gnt),
        .axi_rvalid    (axi_cs_rvalid),
        .rdata         (cs_rdata)
    );

    in_unit u_in_unit (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .smp_i            (smp_i),
        .smp_q            (smp_q),
        .smp_valid        (smp_valid),
        .cfg_level_manual (cfg_level_manual),
        .cfg_level_shift  (cfg_level_shift),
        .buf_release      (buf_release),
        .buf_full         (buf_full),
        .buf_stamp0       (buf_stamp0),
        .buf_stamp1       (buf_stamp1),
        .rd_en            (sbuf_rd_en),
        .rd_sel           (sbuf_rd_sel),
        .rd_addr          (sbuf_rd_addr),
        .rd_data          (sbuf_rd_data),
        .live_valid       (live_valid),
        .live_i           (live_i),
        .live_q           (live_q),
        .live_index       (live_index),
        .live_block       (live_block)
    );

    acq_ctrl #(
        .PMF_COUNT (PMF_COUNT)
    ) u_acq_ctrl (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .cfg_ready        (cfg_ready),
        .cfg_enable       (cfg_enable),
        .cfg_dwell2       (cfg_dwell2),
        .cfg_code         (cfg_code),
        .cfg_threshold    (cfg_threshold),
        .cfg_dopp_start   (cfg_dopp_start),
        .cfg_dopp_step    (cfg_dopp_step),
        .cfg_dopp_bins    (cfg_dopp_bins),
        .cmd_restart      (cmd_restart),
        .mode_lr          (mode_lr),
        .trk_lost         (trk_lost),
        .buf_full         (buf_full),
        .buf_stamp0       (buf_stamp0),
        .buf_stamp1       (buf_stamp1),
        .buf_release      (buf_release),
        .cs_req           (mf_cs_req),
        .cs_addr          (mf_cs_addr),
        .cs_rvalid        (mf_cs_rvalid),
        .tap_load         (tap_load),
        .filter_active    (filter_active),
        .filter_last_word (filter_last_word),
        .replay_start     (replay_start),
        .replay_buf       (replay_buf),
        .replay_offset    (replay_offset),
        .replay_fill      (replay_fill),
        .replay_step      (replay_step),
        .replay_done      (replay_done),
        .psum_pass_start  (psum_pass_start),
        .psum_write       (psum_write),
        .psum_final       (psum_final),
        .psum_peak_clear  (psum_peak_clear),
        .psum_busy        (psum_busy),
        .peak_sum         (peak_sum),
        .peak_phase       (peak_phase),
        .acq_active       (acq_active),
        .acq_done         (acq_done),
        .acq_phase        (acq_phase),
        .acq_step         (acq_step),
        .acq_block        (acq_block),
        .st_searches      (st_searches),
        .st_acq_phase     (st_acq_phase),
        .st_acq_bin       (st_acq_bin),
        .st_acq_peak      (st_acq_peak),
        .st_acq_block     (st_acq_block),
        .st_search_cycles (st_search_cycles)
    );

    mf_replay u_mf_replay (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .replay_start  (replay_start),
        .replay_buf    (replay_buf),
        .replay_offset (replay_offset),
        .replay_fill   (replay_fill),
        .replay_step   (replay_step),
        .replay_done   (replay_done),
        .rd_en         (sbuf_rd_en),
        .rd_sel        (sbuf_rd_sel),
        .rd_addr       (sbuf_rd_addr),
        .rd_data       (sbuf_rd_data),
        .mix_valid     (mix_valid),
        .mix_phase     (mix_phase),
        .mix_i         (mix_i),
        .mix_q         (mix_q)
    );

    mf_core #(
        .PMF_COUNT (PMF_COUNT)
    ) u_mf_core (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .mix_valid        (mix_valid),
        .mix_phase        (mix_phase),
        .mix_i            (mix_i),
        .mix_q            (mix_q),
        .tap_data         (cs_rdata),
        .tap_load         (tap_load),
        .filter_active    (filter_active),
        .filter_last_word (filter_last_word),
        .mag_valid        (mag_valid),
        .mag_total        (mag_total)
    );

    psum u_psum (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .mag_valid   (mag_valid),
        .mag_total   (mag_total),
        .pass_start  (psum_pass_start),
        .write_only  (psum_write),
        .final_pass  (psum_final),
        .peak_clear  (psum_peak_clear),
        .busy        (psum_busy),
        .peak_sum    (peak_sum),
        .peak_phase  (peak_phase)
    );

    trk u_trk (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .cfg_code           (cfg_code),
        .cfg_loop           (cfg_loop),
        .cfg_pullin_epochs  (cfg_pullin_epochs),
        .cfg_lock_threshold (cfg_lock_threshold),
        .cfg_loss_epochs    (cfg_loss_epochs),
        .cfg_enable         (cfg_enable),
        .acq_active         (acq_active),
        .acq_done           (acq_done),
        .acq_phase          (acq_phase),
        .acq_step           (acq_step),
        .acq_block          (acq_block),
        .live_valid         (live_valid),
        .live_i             (live_i),
        .live_q             (live_q),
        .live_index         (live_index),
        .live_block         (live_block),
        .cs_req             (trk_cs_req),
        .cs_addr            (trk_cs_addr),
        .cs_gnt             (trk_cs_gnt),
        .cs_rvalid          (trk_cs_rvalid),
        .cs_rdata           (cs_rdata),
        .trk_lost           (trk_lost),
        .trk_state          (trk_state),
        .carrier_lock       (st_carrier_lock),
        .code_lock          (st_code_lock),
        .carrier_freq       (st_carrier_freq),
        .prompt_valid       (prompt_valid),
        .prompt_i           (prompt_i),
        .prompt_chip        (prompt_chip),
        .prompt_epoch       (prompt_epoch),
        .symbol_reset       (trk_symbol_reset)
    );

    out_unit u_out_unit (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .cfg_symbol_chips (cfg_symbol_chips),
        .cmd_clear        (cmd_clear),
        .symbol_reset     (trk_symbol_reset),
        .prompt_valid     (prompt_valid),
        .prompt_i         (prompt_i),
        .prompt_chip      (prompt_chip),
        .prompt_epoch     (prompt_epoch),
        .sym_data         (sym_data),
        .sym_mark         (sym_mark),
        .sym_valid        (sym_valid),
        .sym_ready        (sym_ready),
        .epochs           (st_epochs),
        .overflow         (st_overflow)
    );

    // tie scan outputs until insertion
    assign scan_out = 8'h00;

endmodule
