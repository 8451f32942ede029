# ---------------------------------------------------------------------------
# frevo_mmu_common.tcl  Clocks, port budgets and derates of every mode
# ---------------------------------------------------------------------------

# Times in ps, capacitances in fF. The including file sets timing_mode.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Scan shift runs both clocks from the tester at 100 MHz, so they are timed
# together in that mode.
if {$timing_mode eq "shift"} {
    set core_period   10000
    set fabric_period 10000
} else {
    set core_period   1250
    set fabric_period 2000
}

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Static test inputs
# ---------------------------------------------------------------------------

if {$timing_mode eq "shift"} {
    # Scan enable is held high for the whole shift.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode is held high for the whole scan test.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Scan enable is low outside scan test.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is low outside scan test.
    set_case_analysis 0 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Boundary drive and load
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge   [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Input and output delay of each interface; scan shift gives every port 900 ps.
if {$timing_mode eq "shift"} {
    set budget [dict create north {900 900} west {900 900} south {900 900} ahb {900 900} test {900 900}]
} else {
    set budget [dict create north {450 500} west {500 550} south {650 650} ahb {900 900} test {900 900}]
}

# North, instruction lookup
set ports_in  [get_ports -filter "direction == input"  if_*]
set ports_out [get_ports -filter "direction == output" if_*]
set_input_delay  {*}$core_edge -max [lindex [dict get $budget north] 0] $ports_in
set_input_delay  {*}$core_edge -min 0 $ports_in
set_output_delay {*}$core_edge -max [lindex [dict get $budget north] 1] $ports_out
set_output_delay {*}$core_edge -min 0 $ports_out

# West, data lookup and demap
set ports_in  [get_ports -filter "direction == input"  ls_*]
set ports_out [get_ports -filter "direction == output" ls_*]
set_input_delay  {*}$core_edge -max [lindex [dict get $budget west] 0] $ports_in
set_input_delay  {*}$core_edge -min 0 $ports_in
set_output_delay {*}$core_edge -max [lindex [dict get $budget west] 1] $ports_out
set_output_delay {*}$core_edge -min 0 $ports_out

# South, L2 request and response
set ports_in  [get_ports -filter "direction == input"  l2_*]
set ports_out [get_ports -filter "direction == output" l2_*]
set_input_delay  {*}$core_edge -max [lindex [dict get $budget south] 0] $ports_in
set_input_delay  {*}$core_edge -min 0 $ports_in
set_output_delay {*}$core_edge -max [lindex [dict get $budget south] 1] $ports_out
set_output_delay {*}$core_edge -min 0 $ports_out

# East, AHB-Lite on the fabric clock
set ports_in  [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set ports_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fabric_edge -max [lindex [dict get $budget ahb] 0] $ports_in
set_input_delay  {*}$fabric_edge -min 0 $ports_in
set_output_delay {*}$fabric_edge -max [lindex [dict get $budget ahb] 1] $ports_out
set_output_delay {*}$fabric_edge -min 0 $ports_out

# East, core test controller
set ports_in  [get_ports {scan_en test_mode scan_in[*] bist_start}]
set ports_out [get_ports {scan_out[*] bist_done}]
set_input_delay  {*}$core_edge -max [lindex [dict get $budget test] 0] $ports_in
set_input_delay  {*}$core_edge -min 0 $ports_in
set_output_delay {*}$core_edge -max [lindex [dict get $budget test] 1] $ports_out
set_output_delay {*}$core_edge -min 0 $ports_out

# ---------------------------------------------------------------------------
# Core reset
# ---------------------------------------------------------------------------

if {$timing_mode eq "shift"} {
    # Test mode takes the reset straight from rst_n, which the tester drives
    # like any other input during scan.
    set_input_delay {*}$core_edge -max [lindex [dict get $budget test] 0] [get_ports rst_n]
    set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
} else {
    # rst_n is asynchronous and enters only the core reset synchronizer. A zero
    # input delay gives its paths a start, and one core period bounds them in
    # place of a budget.
    set_input_delay {*}$core_edge 0 [get_ports rst_n]
    set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
    # An asynchronous input has no hold relation to clk.
    set_false_path -hold -from [get_ports rst_n]
}

# ---------------------------------------------------------------------------
# Crossings between clk and hclk
# ---------------------------------------------------------------------------

if {$timing_mode ne "shift"} {
    # AHB requests reach the core through two-flop synchronizers with the data
    # held, so one core period bounds each path instead of a clock relation.
    set_max_delay -ignore_clock_latency 1250 -from [get_clocks hclk] -to [get_clocks clk]
    # Acknowledges and read data return the same way.
    set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks hclk]
    # The clocks are asynchronous, so no hold relation exists between them.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    # As above, from the core to the fabric side.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file views are typical only, so they take 10%, on
# their read arcs and on the setup and hold checks of every input. The early
# factor scales hold checks, so both check factors are 1.10.
set macro_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# Releases 1.0 and 1.1 were laid out before the checks took the derate. Their
# flow stages set MACRO_CHECK_DERATE to 0, so that make rebuilds them as
# released; sign-off and every other build apply it.
if {![info exists ::env(MACRO_CHECK_DERATE)] || $::env(MACRO_CHECK_DERATE)} {
    set_timing_derate -early 1.10 -cell_check $macro_cells
    set_timing_derate -late  1.10 -cell_check $macro_cells
}
