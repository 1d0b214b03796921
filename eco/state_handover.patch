diff --git a/rtl/axi_regs.v b/rtl/axi_regs.v
index 2a21395..8a7f680 100644
--- a/rtl/axi_regs.v
+++ b/rtl/axi_regs.v
@@ -45,6 +45,7 @@ module axi_regs (
     output wire        cmd_clear,
 
     input  wire        acq_active,
+    input  wire        acq_done,
     input  wire [1:0]  trk_state,
     input  wire        st_carrier_lock,
     input  wire        st_code_lock,
@@ -417,6 +418,7 @@ module axi_regs (
         .cmd_restart        (cmd_restart),
         .cmd_clear          (cmd_clear),
         .acq_active         (acq_active),
+        .acq_done           (acq_done),
         .trk_state          (trk_state),
         .st_carrier_lock    (st_carrier_lock),
         .st_code_lock       (st_code_lock),
diff --git a/rtl/axi_regs_core.v b/rtl/axi_regs_core.v
index 49aeef5..09c2f9c 100644
--- a/rtl/axi_regs_core.v
+++ b/rtl/axi_regs_core.v
@@ -35,6 +35,7 @@ module axi_regs_core (
     output reg          cmd_clear,
 
     input  wire         acq_active,
+    input  wire         acq_done,
     input  wire [1:0]   trk_state,
     input  wire         st_carrier_lock,
     input  wire         st_code_lock,
@@ -254,7 +255,7 @@ module axi_regs_core (
     // status word
     always @(*) begin
         trk_status = (trk_state == 2'd0) ? 2'd0 : trk_state + 2'd1;
-        run_state  = acq_active ? 2'd1 : trk_status;
+        run_state  = (acq_active | acq_done) ? 2'd1 : trk_status;
         case (xfer_index[2:0])
             3'd0:    status_word = {16'h0000, st_searches, 1'b0, st_overflow, cfg_ready, mode_lr, st_code_lock, st_carrier_lock, run_state};
             3'd1:    status_word = {10'h000, st_acq_bin, 5'h00, st_acq_phase};
diff --git a/rtl/tcr_top.v b/rtl/tcr_top.v
index 98be0b7..b2d8564 100644
--- a/rtl/tcr_top.v
+++ b/rtl/tcr_top.v
@@ -218,6 +218,7 @@ module tcr_top #(
         .cmd_restart        (cmd_restart),
         .cmd_clear          (cmd_clear),
         .acq_active         (acq_active),
+        .acq_done           (acq_done),
         .trk_state          (trk_state),
         .st_carrier_lock    (st_carrier_lock),
         .st_code_lock       (st_code_lock),
