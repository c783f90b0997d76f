include = ["signoff/trisoup_recon.limits.toml", "signoff/trisoup_recon_common.toml"]
design = "design.json"

# Modes
# The functional SDC's period is 625 ps, the 1.6 GHz grade.
[[mode]]
name = "func"
sdc = ["constraints/trisoup_recon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trisoup_recon_shift.sdc"]

# Period of the 1.6 GHz grade
[[goal]]
figure = "period_ns"
max = 0.625

# Power of run workload at TT at 1.6 GHz, with the idle clocks gated
[[goal]]
figure = "power_mw"
max = 130
