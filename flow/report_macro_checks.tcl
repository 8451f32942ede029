# ---------------------------------------------------------------------------
# report_macro_checks.tcl  Macro input checks with and without their derate
# ---------------------------------------------------------------------------

# One mode and one corner a session. The mode's constraints are read as
# sign-off reads them, with the 10% on the macros' setup and hold checks, and
# the worst paths to the macro inputs are reported. The check factors are
# then set back to 1.0 and the worst slacks reported again, which gives the
# figures of the constraints of releases 1.0 and 1.1.
set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)
define_corners $corner
foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set ::env(MACRO_CHECK_DERATE) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/frevo_mmu_$mode.sdc
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# ---------------------------------------------------------------------------
# Macro inputs
# ---------------------------------------------------------------------------

set macros [get_cells -filter {ref_name =~ fakeram7_* || ref_name =~ fakeregfile_*}]
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter {direction == input}] {
    if {![string match *clk [get_property $pin lib_pin_name]]} {
        lappend macro_inputs $pin
    }
}
puts "macro checks: [llength $macros] macros, [llength $macro_inputs] inputs, mode $mode, corner $corner"

proc worst_slack {path_delay inputs} {
    set paths [find_timing_paths -path_delay $path_delay -to $inputs -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    set path [lindex $paths 0]
    return [format "%.2f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# ---------------------------------------------------------------------------
# Derated checks
# ---------------------------------------------------------------------------

puts "macro checks derated: worst hold [worst_slack min $macro_inputs]"
puts "macro checks derated: worst setup [worst_slack max $macro_inputs]"
report_checks -path_delay min -to $macro_inputs -format full -digits 2
report_checks -path_delay max -to $macro_inputs -format full -digits 2

# ---------------------------------------------------------------------------
# Checks at the library values
# ---------------------------------------------------------------------------

set_timing_derate -early 1.0 -cell_check [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late  1.0 -cell_check [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
puts "macro checks at library values: worst hold [worst_slack min $macro_inputs]"
puts "macro checks at library values: worst setup [worst_slack max $macro_inputs]"
report_checks -path_delay min -to $macro_inputs -format full -digits 2
