# ----------------------------------------------------------------------------
# fme.sdc    Timing constraints of the fme block
# ----------------------------------------------------------------------------

# Mode from SIGNOFF_MODE, a Tcl or environment variable: func (default) or shift
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "fme.sdc: unknown mode '$mode'"
}

# Speed grade from FME_GRADE, a Tcl or environment variable, in MHz of clk:
# 137.5 (the specification's grade) or 160. It sets the core period and the
# crossing bound below, and nothing else. There is no default, so that no
# reader times the block at a grade it did not choose.
if {[info exists ::FME_GRADE]} {
    set grade $::FME_GRADE
} elseif {[info exists ::env(FME_GRADE)]} {
    set grade $::env(FME_GRADE)
} else {
    error "fme.sdc: no speed grade, set FME_GRADE to 137.5 or 160"
}
#                    grade   clk period (ns)
set grade_periods {  137.5   7.27
                     160     6.25  }
if {![dict exists $grade_periods $grade]} {
    error "fme.sdc: unknown speed grade '$grade'"
}
set grade_period [dict get $grade_periods $grade]

# Clocks are ideal until the flow sets clock_tree_built after the tree
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk runs at the grade's period in the functional mode and at the tester's
# 20 MHz in scan shift. Crossings and reset inputs are bounded to one core
# period of the grade in both modes.
#                      func             shift
set core_period [dict get [list func $grade_period  shift 50.0] $mode]
set ring_period [dict get {func 50.0  shift 50.0} $mode]
set crossing_bound $grade_period

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode: scan multiplexers pass functional data and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers are in the reset path and scan outputs are held low
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: the chip holds the scan inputs low outside test mode
    set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
    # Scan shift: every register loads from its chain and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: resets come straight from the pins and the scan outputs are driven
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Outside shift the scan outputs are timed with no outside delay, which is
# tighter than their shift budget of 25 ns in a 50 ns period.
#                     func          shift
#                     min   max     min   max
set budget [dict create \
    west_input   [dict get {func {0.1  2.9}  shift {0.0 25.0}} $mode] \
    west_output  [dict get {func {0.0  2.9}  shift {0.0 25.0}} $mode] \
    east_input   [dict get {func {0.1  3.3}  shift {0.0 25.0}} $mode] \
    east_output  [dict get {func {0.0  3.3}  shift {0.0 25.0}} $mode] \
    ring_input   {0.0 25.0} \
    ring_output  {0.0 25.0} \
    scan_input   {0.0 25.0} \
    scan_output  [dict get {func {0.0  0.0}  shift {0.0 25.0}} $mode] \
]

# ----------------------------------------------------------------------------
# clk: west edge, window, current macroblock and descriptor
# ----------------------------------------------------------------------------

set west_inputs  [get_ports {win_valid win_data* cur_valid cur_data* desc_valid desc_data*}]
set west_outputs [get_ports {win_ready cur_ready desc_ready}]

lassign [dict get $budget west_input] low high
set_input_delay  {*}$core -min $low  $west_inputs
set_input_delay  {*}$core -max $high $west_inputs

lassign [dict get $budget west_output] low high
set_output_delay {*}$core -min $low  $west_outputs
set_output_delay {*}$core -max $high $west_outputs

# ----------------------------------------------------------------------------
# clk: east edge, results and prediction
# ----------------------------------------------------------------------------

set east_inputs  [get_ports {res_ready prd_ready}]
set east_outputs [get_ports {res_valid res_data* prd_valid prd_data*}]

lassign [dict get $budget east_input] low high
set_input_delay  {*}$core -min $low  $east_inputs
set_input_delay  {*}$core -max $high $east_inputs

lassign [dict get $budget east_output] low high
set_output_delay {*}$core -min $low  $east_outputs
set_output_delay {*}$core -max $high $east_outputs

# ----------------------------------------------------------------------------
# ring_clk: north edge, configuration ring
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_din ring_shift ring_update}]
set ring_outputs [get_ports ring_dout]

lassign [dict get $budget ring_input] low high
set_input_delay  {*}$ring -min $low  $ring_inputs
set_input_delay  {*}$ring -max $high $ring_inputs

lassign [dict get $budget ring_output] low high
set_output_delay {*}$ring -min $low  $ring_outputs
set_output_delay {*}$ring -max $high $ring_outputs

# ----------------------------------------------------------------------------
# Scan chains: 0 to 9 on clk, 10 on ring_clk
# ----------------------------------------------------------------------------

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                  scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set ring_scan_inputs  [get_ports {scan_in[10]}]
set ring_scan_outputs [get_ports {scan_out[10]}]

# The scan inputs are constant in the functional mode and carry no budget there
if {$mode eq "shift"} {
    lassign [dict get $budget scan_input] low high
    set_input_delay  {*}$core -min $low  $core_scan_inputs
    set_input_delay  {*}$core -max $high $core_scan_inputs
    set_input_delay  {*}$ring -min $low  $ring_scan_inputs
    set_input_delay  {*}$ring -max $high $ring_scan_inputs
}

lassign [dict get $budget scan_output] low high
set_output_delay {*}$core -min $low  $core_scan_outputs
set_output_delay {*}$core -max $high $core_scan_outputs
set_output_delay {*}$ring -min $low  $ring_scan_outputs
set_output_delay {*}$ring -max $high $ring_scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and clock crossings
# ----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n ring_rst_n}]

# rst_n and ring_rst_n assert asynchronously and are released through a reset
# synchronizer of their own domain, so they are bounded instead of timed to a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# Reset inputs have no hold relation to a clock edge.
set_false_path -hold -from $reset_inputs

# clk and ring_clk are asynchronous. The ring's request flag enters clk through a
# two-flop synchronizer, and the core copies the ring register only after that
# flag, so these paths are bounded to one core period instead of timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring-to-core paths have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
