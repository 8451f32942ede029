# ---------------------------------------------------------------------------
# frevo_mmu_func.sdc  Functional mode constraints
# ---------------------------------------------------------------------------

set timing_mode func
source constraints/frevo_mmu_common.tcl
