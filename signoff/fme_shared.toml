# ----------------------------------------------------------------------------
# fme_shared.toml    Sign-off settings that both speed grades share
# ----------------------------------------------------------------------------

# Included with fme_common.toml by fme.toml (137.5 MHz) and fme_160.toml
# (160 MHz), release 2.2's configurations, which judge the same synthesized
# netlist, routed layout and GDS. Only the limits, the design description (the
# bench's clk period) and the modes' speed grade differ.

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/fme/synth/fme.v"
def   = "build/fme/final.def"
gds   = "build/fme/final.gds"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# The floorplan check must see a macro moved into the PLL keep-out, and a die
# that differs from the fixed outline. The copy must hold the placed DEFs,
# which a build folder of over 3 GB leaves out unless they are named.
[[fault]]
name    = "macro_in_keepout"
build   = "python3 tests/faults/macro_in_keepout.py build/fme/4_place.def"
command = "python3 tests/check_floorplan.py --def build/fme/4_place.def --floorplan-def build/fme/2_floorplan.def --settings build/fme/floorplan.json --chains build/fme/scan_chains.json"
says    = "FAIL keepout_cells"
needs   = ["build/fme/4_place.def", "build/fme/2_floorplan.def"]

[[fault]]
name    = "die_changed"
build   = "python3 tests/faults/die_changed.py build/fme/4_place.def"
command = "python3 tests/check_floorplan.py --def build/fme/4_place.def --floorplan-def build/fme/2_floorplan.def --settings build/fme/floorplan.json --chains build/fme/scan_chains.json"
says    = "FAIL outline"
needs   = ["build/fme/4_place.def", "build/fme/2_floorplan.def"]

# The result sequence number must wrap from 255 to 0, which only the
# sequence_wrap run reaches
[[fault]]
patch = "tests/faults/sequence_stuck.patch"
fails = "bench"

# The grade check must see a mode that selects the other configuration's grade
[[fault]]
name    = "grade_swapped"
build   = "python3 tests/faults/grade_swapped.py signoff/fme_160.toml"
command = "make --no-print-directory check-grades"
says    = "FAIL grade/fme_160/shift"
