# ----------------------------------------------------------------------------
# fme_eco1.toml    Sign-off configuration of ECO 1 on the fme block
# ----------------------------------------------------------------------------

include = "signoff/fme_eco1.limits.toml"
name    = "fme_eco1"
design  = "eco/fme_eco1.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/fme_eco1/synth/fme.v"
def   = "build/fme_eco1/final.def"
gds   = "build/fme_eco1/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The SDC picks its branch from SIGNOFF_MODE, which carries the mode's name
[[mode]]
name = "func"
sdc  = ["constraints/fme.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fme.sdc"]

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
# Frozen start
# ----------------------------------------------------------------------------

# Release 1.0's routed layout, which the ECO stage edits. The ECO stage
# removes the 40 gates of the old fan-in of u_res.u_port.out_data[47:40] and
# u_res.u_port.skid_data[47:40], which the new fan-in leaves without loads.
# They are listed by the stage in reports/6_eco_removed.txt.
[frozen]
start  = "build/fme/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "gates of the result port's old bits [47:40] fan-in, left without loads by ECO 1 and removed"
except = [
    "_056351_", "_056720_", "_056721_", "_056722_", "_056723_", "_056724_",
    "_056725_", "_061294_", "_061295_", "_061296_", "_061297_", "_061298_",
    "_061299_", "_061300_", "_061301_", "_061302_", "_061303_", "_061304_",
    "_061305_", "_061306_", "_061307_", "_061308_", "_061309_", "_061310_",
    "_061311_", "_061312_", "_061313_", "_061314_", "_061315_", "_061316_",
    "_061317_", "_061318_", "_061319_", "_064627_", "_064628_", "_064629_",
    "_064630_", "_076757_", "_086482_", "_086483_",
]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# No cell of release 1.0 moves
[[goal]]
figure = "cells_moved"
max    = 0

# At most twice the 107 cells of the new netlist's fan-in cones of the new
# and changed registers
[[goal]]
figure = "cells_added"
max    = 214

# Recorded only
[[goal]]
figure = "eco_cells_removed"
value  = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value  = "cells_resized"

[[goal]]
figure = "eco_nets_rerouted"
value  = "nets_rerouted"

# ----------------------------------------------------------------------------
# Faults of the bench
# ----------------------------------------------------------------------------

# A sequence number that sticks at 255 must fail the wrap run
[[fault]]
patch = "tests/faults/eco1_sequence_stuck.patch"
fails = "bench"
