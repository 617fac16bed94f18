# The 900 MHz speed grade (specification, section "Speed grades"): clk at 1111 ps, on the same
# layout as the 800 MHz grade.
include = ["signoff/vechta_eq_900.limits.toml", "signoff/vechta_eq_common.toml"]
name = "vechta_eq_900"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/vechta_eq.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/vechta_eq.sdc"]
vars = { SIGNOFF_MODE = "shift", CLK_PERIOD = "1111" }

# power on the sign-off workload at TT at 900 MHz, against the grade's goal of 33.6 mW
# (specification, section "Speed grades"): the first +period_ns is the one the bench takes, so
# the workload runs clk at 1.111 ns
[power]
workload = "test=workload +period_ns=1.111"
