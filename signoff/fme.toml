# ----------------------------------------------------------------------------
# fme.toml    Sign-off configuration of the fme block at 137.5 MHz
# ----------------------------------------------------------------------------

# Where the period comes from: the limits file gives the specification's clk
# period of 7.27 ns for this grade; the constraints take it from their grade
# table, which the modes select with FME_GRADE = "137.5"; the bench, the gate
# simulations and the power workload run clk at the period_ns of design.json.
# The layout is built for the 160 MHz grade and judged here at 137.5 MHz.

include = ["signoff/fme.limits.toml", "signoff/fme_common.toml", "signoff/fme_shared.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The SDC picks its branch from SIGNOFF_MODE, which carries the mode's name,
# and its clk period from FME_GRADE
[[mode]]
name = "func"
sdc  = ["constraints/fme.sdc"]
vars = { FME_GRADE = "137.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/fme.sdc"]
vars = { FME_GRADE = "137.5" }

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The sign-off's own power must not rise above release 2.0's, 65.19 mW at
# 137.5 MHz in run 26 (whole workload run, SRAMs in).
[[goal]]
figure = "power_mw"
max    = 65.194
