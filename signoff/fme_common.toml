# ----------------------------------------------------------------------------
# fme_common.toml    Sign-off settings of every fme configuration
# ----------------------------------------------------------------------------

# Included by release 2.2's configurations (fme, fme_160) and by those of
# the metal-only ECO (fme_eco2, fme_160_eco2). The netlist, layout and faults differ and
# stand in each configuration or in fme_shared.toml.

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
