# Rainbowfish-TCR: what the sign-off configurations of both grades share

# The build folder, which a run may move (-D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Faults that the bench must catch, each in the run that checks its rule
[[fault]]
patch = "tests/faults/state_idle_at_handover.patch"
fails = "bench:run/test=state"

[[fault]]
patch = "tests/faults/enable_stop_missing.patch"
fails = "bench:run/test=stop"

[[fault]]
patch = "tests/faults/magnitude_sum_of_components.patch"
fails = "bench:run/test=search"

[[fault]]
patch = "tests/faults/lock_without_coherence.patch"
fails = "bench:run/test=reacquire"

[[fault]]
patch = "tests/faults/bin_step_accumulated.patch"
fails = "bench:run/test=search"

[[fault]]
patch = "tests/faults/control_code_reset_lost.patch"
fails = "bench:run/test=registers"

# Hand-off views that are committed, against the ones that make views builds
[[rebuilt]]
committed = "views/tcr_top.lef"
built = "$build/views/tcr_top.lef"

[[rebuilt]]
committed = "views/tcr_top_*_*.lib"
built = "$build/views/tcr_top_*_*.lib"

[[rebuilt]]
committed = "views/tcr_top_*_*_133.sdc"
built = "$build/views/tcr_top_*_*_133.sdc"

[[rebuilt]]
committed = "views/tcr_top_*_*_150.sdc"
built = "$build/views/tcr_top_*_*_150.sdc"

# In shift the tester drives and strobes every data port at the scan ports' budget
[[timing.port]]
name = ["smp_*", "sym_*", "s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the flip-flops at the floorplan and the chains are stitched after placement, and functional use holds scan_mode and scan_en low"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lock-up latches of the scan chains where a chain passes between the clk_core and aclk trees, each clocked by the launching tree and feeding only a scan data pin"

# Crossings in the clock unit
[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
reason = "the mode select is an asynchronous pin, taken by each side of the glitch-free mux through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_ctrl.u_gfmux.u_hr.give", "u_clk_ctrl.u_gfmux.u_lr.give", "u_clk_ctrl.u_gfmux.u_hr.toggle", "u_clk_ctrl.u_gfmux.u_lr.toggle"]
reason = "each side of the glitch-free mux passes its token and its divided clock to the other side through two stages"

[[crossing]]
scheme = "other"
from = ["u_clk_ctrl.u_gfmux.u_hr.u_loss.lost", "u_clk_ctrl.u_gfmux.u_lr.u_loss.lost"]
reason = "a side that finds the other clock stopped clears that side's enable and settle stages asynchronously, and the stopped clock holds its level, so the clear cuts no pulse (the mode-switch simulation checks this)"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["hr", "lr"]
reason = "both resets assert asynchronously and are released through two-stage synchronizers in each domain that they reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in scan_mode each synchronized reset is replaced by its pin through a kit mux, so that shifting through a synchronizer cannot reset a domain"

# Register crossing between aclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_axi_regs.xfer_req", "u_axi_regs.u_core.xfer_ack"]
reason = "request and acknowledge levels of the register crossing, two stages each way"

[[crossing]]
scheme = "qualified"
from = ["u_axi_regs.access_addr", "u_axi_regs.access_wdata", "u_axi_regs.access_wstrb", "u_axi_regs.access_write", "u_axi_regs.config_payload", "u_axi_regs.xfer_config"]
reason = "held from the request until the acknowledge returns, and taken in clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_axi_regs.u_core.xfer_rdata"]
reason = "held from the acknowledge until the next request, and taken in aclk only on the synchronized acknowledge"

# Interface facts
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY (0) or SLVERR (2), so bit 0 is always low"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers and code store halves are 32-bit words, so the byte offset within a word is not decoded"
