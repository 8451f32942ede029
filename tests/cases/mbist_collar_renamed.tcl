# ---------------------------------------------------------------------------
# mbist_collar_renamed.tcl  Memory test constraints on a renamed collar select
# ---------------------------------------------------------------------------

# Reads CASE_IN, renames the collar select register as a change of the BIST
# RTL would, and reads the mbist constraints, which must stop with an error.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CASE_IN)

set block  [ord::get_db_block]
set select [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_bist.b128_sel$*}]
puts "collar select register: $select"
[$block findInst $select] rename u_bist.collar_select_reg

cd $::env(PROJECT_ROOT)
read_sdc constraints/frevo_mmu_mbist.sdc
puts "mbist constraints read on a renamed collar select register"
