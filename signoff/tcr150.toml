# Rainbowfish-TCR at the 150 MHz grade
include = ["signoff/tcr150.limits.toml", "signoff/tcr_block.toml"]
design = "designs/tcr150.json"

# Modes, main first. The mode files take the grade's clk_hr period, its
# aclk period in hr and the bound on crossings from these variables.
[[mode]]
name = "hr"
sdc = ["constraints/tcr_hr.sdc"]
vars = { CLK_HR_PERIOD = "6.666", ACLK_PERIOD = "13.332", CROSSING_BOUND = "6.666" }

[[mode]]
name = "lr"
sdc = ["constraints/tcr_lr.sdc"]
vars = { CLK_HR_PERIOD = "6.666", CROSSING_BOUND = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/tcr_shift.sdc"]
vars = { CLK_HR_PERIOD = "6.666", CROSSING_BOUND = "6.666" }
