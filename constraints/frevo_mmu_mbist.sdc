# ---------------------------------------------------------------------------
# frevo_mmu_mbist.sdc  Memory test mode constraints
# ---------------------------------------------------------------------------

set timing_mode mbist
source constraints/frevo_mmu_common.tcl

# ---------------------------------------------------------------------------
# BIST collar selection
# ---------------------------------------------------------------------------

# A memory test runs with every collar taking the macro pins from the BIST
# side. Synthesis names the collar select register after its first output
# (b128_sel), and the register has only QN, which is then low. The pattern
# must match that one pin, because a renamed register would otherwise leave
# the mode timed as func without a word.
set collar_select [get_pins -quiet {u_bist.b128_sel$*/QN}]
if {[llength $collar_select] != 1} {
    error "mbist: [llength $collar_select] pins match u_bist.b128_sel\$*/QN, the collar select register, where 1 is expected"
}
set_case_analysis 0 $collar_select
