# ----------------------------------------------------------------------------
# fme_160.toml    Sign-off configuration of the fme block at 160 MHz
# ----------------------------------------------------------------------------

# Where the period comes from: the limits file gives the specification's clk
# period of 6.25 ns for this grade; the constraints take it from their grade
# table, which the modes select with FME_GRADE = "160"; the bench, the gate
# simulations and the power workload run clk at the period_ns of design_160.json.
# The layout is built for this grade.

include = ["signoff/fme_160.limits.toml", "signoff/fme_common.toml", "signoff/fme_shared.toml"]
design  = "design_160.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The SDC picks its branch from SIGNOFF_MODE, which carries the mode's name,
# and its clk period from FME_GRADE
[[mode]]
name = "func"
sdc  = ["constraints/fme.sdc"]
vars = { FME_GRADE = "160" }

[[mode]]
name = "shift"
sdc  = ["constraints/fme.sdc"]
vars = { FME_GRADE = "160" }

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The sign-off's own power must not rise above release 2.0's, 75.92 mW at
# 160 MHz in run 26 (whole workload run, SRAMs in).
[[goal]]
figure = "power_mw"
max    = 75.922
