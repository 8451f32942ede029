# ---------------------------------------------------------------------------
# supply_check.tcl  Grid connectivity after the power grid
# ---------------------------------------------------------------------------

# Macros and tap cells are in place, so a macro supply pin off the grid or an
# island in the grid stops the flow here. Standard cells are judged once they
# are placed (ci_checks.tcl).
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
