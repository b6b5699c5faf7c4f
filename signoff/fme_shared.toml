# ----------------------------------------------------------------------------
# fme_shared.toml    Sign-off settings that both speed grades share
# ----------------------------------------------------------------------------

# Included by fme.toml (137.5 MHz) and fme_160.toml (160 MHz), which judge the
# same synthesized netlist, routed layout and GDS. Only the limits, the design
# description (the bench's clk period) and the modes' speed grade differ.

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/fme/synth/fme.v"
def   = "build/fme/final.def"
gds   = "build/fme/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Test-mode entries come first: they leave out the main mode
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in test mode both reset synchronizers are bypassed and the resets are driven from the pins"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request"]
reason = "the ring's update request level enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.ring"]
reason = "the ring register holds still while the request is high, and the core copies it only after the synchronized request rises"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the scan outputs are tied low in the RTL"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

[sim]
models = ["tb/models/sg13g2_slgcp_1.v", "tb/models/sg13g2_mux2_1.v"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour on this die; a
# release of a block over 10,000 cells leaves them out too
[decks]
extra_rules = false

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
