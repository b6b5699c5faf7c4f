# ----------------------------------------------------------------------------
# fme_eco2.limits.toml    Sign-off limits of ECO 2 at 137.5 MHz
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                     # ceiling, twice the planned 31,000

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 2.0                 # static drop on each rail

[routing]
top_layer        = "Metal5"       # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # TopMetal2 belongs to the chip

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 7.27               # crossings and asynchronous inputs

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.22]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# West edge, integer search block, ready lines included
[[timing.port]]
name      = ["win_*", "cur_*", "desc_*"]
modes     = ["func"]
input_ns  = [0.1, 2.9]
output_ns = [0.0, 2.9]

# East edge, mode decision and transform, ready lines included
[[timing.port]]
name      = ["res_*", "prd_*"]
modes     = ["func"]
input_ns  = [0.1, 3.3]
output_ns = [0.0, 3.3]

# North edge, configuration ring, in every mode
[[timing.port]]
name      = ["ring_*"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_mb_cycles"        # FIGURE mb_cycles of the full-load run
max    = 544

# Outline fixed at RTL freeze: 2216.16 x 1583.82 um from 53% utilization
[[goal]]
figure = "die_area_um2"
max    = 3510000

[[goal]]
figure = "die_width_um"
max    = 2216.16

[[goal]]
figure = "die_height_um"
max    = 1583.82
