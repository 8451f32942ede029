# ---------------------------------------------------------------------------
# frevo_mmu_shift.sdc  Scan shift mode constraints
# ---------------------------------------------------------------------------

set timing_mode shift
source constraints/frevo_mmu_common.tcl
