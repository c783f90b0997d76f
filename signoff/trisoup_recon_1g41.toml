include = ["signoff/trisoup_recon.limits.toml", "signoff/trisoup_recon_common.toml"]
design = "design_1g41.json"

# Modes
# The 1.41 GHz grade is the same layout timed at 709 ps.
[[mode]]
name = "func"
sdc = ["constraints/trisoup_recon_func.sdc"]
vars = { CLK_PERIOD = "709" }

[[mode]]
name = "shift"
sdc = ["constraints/trisoup_recon_shift.sdc"]

# Period of the 1.41 GHz grade
[[goal]]
figure = "period_ns"
max = 0.709

# Power of run workload at TT at 1.41 GHz, with the idle clocks gated
[[goal]]
figure = "power_mw"
max = 120
