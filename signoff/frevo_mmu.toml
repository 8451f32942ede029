# ---------------------------------------------------------------------------
# frevo_mmu.toml  Sign-off configuration of the flat block
# ---------------------------------------------------------------------------

include = "signoff/frevo_mmu.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/frevo_mmu/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/frevo_mmu/base/6_final.odb"
gds   = "build/flow/results/asap7/frevo_mmu/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/frevo_mmu_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/frevo_mmu_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frevo_mmu_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
