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
# (b128_sel), and the register has only QN, which is then low.
set_case_analysis 0 [get_pins {u_bist.b128_sel$*/QN}]
