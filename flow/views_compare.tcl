# ---------------------------------------------------------------------------
# views_compare.tcl  Timing model against the routed block, one corner
# ---------------------------------------------------------------------------

# Runs in sta. The model is timed first, through a wrapper that instantiates
# it, and the block's netlist is linked after that: once a Verilog module named
# frevo_mmu is read, it would take the model's place in the wrapper.

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set report $::env(REPORTS_DIR)/views_compare_$corner.rpt

set inputs  {clk {if_req_valid ls_req_valid ls_demap_valid l2_rsp_valid bist_start} hclk {hsel hwrite}}
set outputs {clk {if_rsp_valid ls_rsp_valid l2_req_valid bist_done} hclk {hreadyout}}
set periods {clk 1250 hclk 2000}

foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty $lib
}
read_liberty $views/frevo_mmu_$corner.lib

# Setup and hold of each input, and clock to output at 10 fF, with the ports
# at zero delay from the clock edge at the clock port. Clocks are propagated
# from a source latency of zero. The figures are in ps and leave out clock
# uncertainty.
proc slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { return "" }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc port_arcs {inputs outputs periods} {
    set figures {}
    foreach {clock ports} $inputs {
        set period [dict get $periods $clock]
        foreach port $ports {
            set setup [slack -from [get_ports $port] -path_delay max]
            set hold  [slack -from [get_ports $port] -path_delay min]
            dict set figures "$port setup" [expr {$setup eq "" ? "-" : $period - $setup}]
            dict set figures "$port hold"  [expr {$hold eq "" ? "-" : -$hold}]
        }
    }
    foreach {clock ports} $outputs {
        set period [dict get $periods $clock]
        foreach port $ports {
            set late  [slack -to [get_ports $port] -path_delay max]
            set early [slack -to [get_ports $port] -path_delay min]
            dict set figures "$port clock to output max" [expr {$late eq "" ? "-" : $period - $late}]
            dict set figures "$port clock to output min" [expr {$early eq "" ? "-" : $early}]
        }
    }
    return $figures
}

proc port_constraints {inputs outputs periods} {
    foreach {clock period} $periods {
        if {[llength [get_clocks -quiet $clock]] == 0} {
            create_clock -name $clock -period $period [get_ports $clock]
        }
    }
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    set_clock_uncertainty 0 [all_clocks]

    # unset_input_delay on a budget with a -reference_pin crashed sta. Without
    # -add_delay, set_input_delay replaces that budget.
    foreach {clock ports} $inputs {
        foreach port $ports {
            set_input_delay 0 -clock $clock [get_ports $port]
        }
    }
    foreach {clock ports} $outputs {
        foreach port $ports {
            set_output_delay 0 -clock $clock [get_ports $port]
            set_load 10 [get_ports $port]
        }
    }
}

# ---------------------------------------------------------------------------
# Model through a wrapper
# ---------------------------------------------------------------------------

set wrapper $::env(REPORTS_DIR)/views_compare_$corner.v
set ports [concat clk hclk [dict values $inputs] [dict values $outputs]]
set ports [concat {*}$ports]
set file [open $wrapper w]
puts $file "module views_compare_top ([join $ports {, }]);"
puts $file "  input [join [concat clk hclk {*}[dict values $inputs]] {, }];"
puts $file "  output [join [concat {*}[dict values $outputs]] {, }];"
puts $file "  frevo_mmu model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design views_compare_top
port_constraints $inputs $outputs $periods

# The chip times the model with propagated clocks, which adds its clock tree
# path, and with the specification's 5% derate on its arcs. write_timing_model
# leaves the derate out of the setup and hold values, so these come out
# smaller than the block's by the derate on its internal paths.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set model [port_arcs $inputs $outputs $periods]

# ---------------------------------------------------------------------------
# Routed block
# ---------------------------------------------------------------------------

# The block is timed with the SDC that the model was written from.
read_verilog $views/frevo_mmu.v
link_design frevo_mmu
read_sdc $views/frevo_mmu_model.sdc
read_spef $views/frevo_mmu.spef
port_constraints $inputs $outputs $periods
set block [port_arcs $inputs $outputs $periods]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set file [open $report w]
puts $file "Timing model frevo_mmu_$corner against the routed block at $corner (ps)\n"
puts $file [format "%-36s %10s %10s %10s" "Arc" "Model" "Block" "Difference"]
set worst 0
dict for {arc value} $model {
    set actual [dict get $block $arc]
    if {$value eq "-" || $actual eq "-"} {
        puts $file [format "%-36s %10s %10s %10s" $arc $value $actual "no path"]
        continue
    }
    set difference [expr {$value - $actual}]
    set worst [expr {max($worst, abs($difference))}]
    puts $file [format "%-36s %10.1f %10.1f %10.1f" $arc $value $actual $difference]
}
puts $file [format "\nLargest difference %.1f ps" $worst]
close $file

set file [open $report]
puts [read $file]
close $file
