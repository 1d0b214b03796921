# Rainbowfish-TCR at 133 MHz
include = ["signoff/tcr.limits.toml", "signoff/tcr_block.toml"]
design = "design.json"

# Modes, main first. The mode files take the grade's clk_hr period, its
# aclk period in hr and the bound on crossings from these variables.
[[mode]]
name = "hr"
sdc = ["constraints/tcr_hr.sdc"]
vars = { CLK_HR_PERIOD = "7.518", ACLK_PERIOD = "15.036", CROSSING_BOUND = "7.518" }

[[mode]]
name = "lr"
sdc = ["constraints/tcr_lr.sdc"]
vars = { CLK_HR_PERIOD = "7.518", CROSSING_BOUND = "7.518" }

[[mode]]
name = "shift"
sdc = ["constraints/tcr_shift.sdc"]
vars = { CLK_HR_PERIOD = "7.518", CROSSING_BOUND = "7.518" }
