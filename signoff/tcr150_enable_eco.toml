# Rainbowfish-TCR at the 150 MHz grade, with the limits that bound every
# crossing and asynchronous input at one clk_hr period. The name is that of
# its locked limits file, written for Release 2.1's ECO; the layout is a
# full build.
include = ["signoff/tcr150_enable_eco.limits.toml", "signoff/tcr_block.toml"]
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
