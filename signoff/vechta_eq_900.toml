# The 900 MHz speed grade (specification, section "Speed grades"): clk at 1111 ps, on the same
# layout as the 800 MHz grade.
include = ["signoff/vechta_eq_900.limits.toml", "signoff/vechta_eq_common.toml"]
name = "vechta_eq_900"
design = "designs/vechta_eq_900.json"

[[mode]]
name = "func"
sdc = ["constraints/vechta_eq.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/vechta_eq.sdc"]
vars = { SIGNOFF_MODE = "shift", CLK_PERIOD = "1111" }

