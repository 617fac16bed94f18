# The 800 MHz speed grade (specification, section "Speed grades"): clk at 1250 ps.
include = ["signoff/vechta_eq.limits.toml", "signoff/vechta_eq_common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/vechta_eq.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/vechta_eq.sdc"]
vars = { SIGNOFF_MODE = "shift", CLK_PERIOD = "1250" }

# power on the sign-off workload at TT (specification, section "Clock gates"): the whole
# block, and the SRAMs' fixed 18 mW plus at most 4.2 mW of their own Liberty power
[[goal]]
figure = "power_mw"
max = 32.0

[[goal]]
figure = "macro_power_mw"
max = 22.2
