# ----------------------------------------------------------------------------
# fme_160_eco2.toml    Sign-off configuration of ECO 2 and ECO 3 at 160 MHz
# ----------------------------------------------------------------------------

# Release 2.4: release 2.2's layout with ECO 2 and ECO 3 made together in the
# metal layers alone.
# The design and bench are those of the patched copy, whose clk period
# 6.25 ns the design description gives, and the modes select the
# constraints' 160 MHz grade with FME_GRADE.

include = ["signoff/fme_160_eco2.limits.toml", "signoff/fme_common.toml"]
design  = "eco/fme_160_eco2.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/fme_eco2/synth/fme.v"
def   = "build/fme_eco2/final.def"
gds   = "build/fme_eco2/final.gds"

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
# Frozen start
# ----------------------------------------------------------------------------

# Release 2.2's final layout after the spare stage. Every cell, fill included,
# stays where it is, and only Metal1 to Metal5 and their vias may change, so
# the top metals are held with the base layers.
[frozen]
start  = "build/fme/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on release 2.2's layout, made with its spare cells"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# No cell is added, removed or moved by the change
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Recorded only
[[goal]]
figure = "eco_nets_rerouted"
value  = "nets_rerouted"

# The sign-off's own power goal of release 2.2 at this grade (75.92 mW in run 26, whole workload run, SRAMs in)
[[goal]]
figure = "power_mw"
max    = 75.922

# ----------------------------------------------------------------------------
# Faults of the bench
# ----------------------------------------------------------------------------

# A restart that the result ignores, and one that acts on the result after
# its own, must each fail the bench (ECO 2)
[[fault]]
patch = "tests/faults/restart_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_next_result.patch"
fails = "bench"

# The reset lambda table with QP 7 at 0 must fail the bench (ECO 3)
[[fault]]
patch = "tests/faults/reset_lambda_qp7.patch"
fails = "bench"
