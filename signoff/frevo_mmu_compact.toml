# ---------------------------------------------------------------------------
# frevo_mmu_compact.toml  Sign-off configuration of release 1.2 (compact)
# ---------------------------------------------------------------------------

include = "signoff/frevo_mmu_compact.limits.toml"
design  = "compact/design.json"
patience = 4

[files]
# The synthesis of the true 1.2 sources. The layout is synthesised from a copy
# whose revision bits are zero, and tie cells carry them.
synth = "build/flow/results/asap7/frevo_mmu/compact_rtl/1_2_yosys.v"
odb   = "build/flow/results/asap7/frevo_mmu/compact/6_final.odb"
gds   = "build/flow/results/asap7/frevo_mmu/compact/6_final.gds"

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

# ---------------------------------------------------------------------------
# Scan, inserted by the flow
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk to clk flops"

[[allow]]
what   = "constant_output"
names  = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]", "l2_req_addr[5]"]
reason = "bucket reads are 64-byte aligned, and the port keeps the L2's full byte address"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ start a transfer alike, so only htrans[1] is decoded"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the core reset is asynchronous and passes a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request"]
reason = "handshake request toggle from hclk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.acknowledge"]
reason = "handshake acknowledge toggle from clk into hclk"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.u_sync.q"]
modes  = ["func", "mbist"]
reason = "the core reset, synchronized on clk, passes a second two-flop synchronizer on hclk into the AHB slave"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_write", "u_ahb.request_addr", "u_ahb.request_wdata"]
reason = "held request of the handshake, stable from launch until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.response_error", "u_ahb.response_rdata"]
reason = "held response of the handshake, stable until the next request"

# ---------------------------------------------------------------------------
# Revision ties
# ---------------------------------------------------------------------------

# IDENT reads revision 1.2 (bits 8 and 1 set) from tie cells. A one-bit and a
# zero-bit tie are each moved to the other cell of their pair, as a metal
# change would, and must fail both equivalence with the 1.2 synthesis and the
# IDENT read of the bench on the final netlist.
[[fault]]
name  = "revision_bit_8_low"
build = "env REVISION_BIT=8 openroad -exit -no_splash tests/cases/revision_tie_moved.tcl"
fails = "equiv"

[[fault]]
name  = "revision_bit_8_low_read"
build = "env REVISION_BIT=8 openroad -exit -no_splash tests/cases/revision_tie_moved.tcl"
fails = "gatesim:final/test=ahb"

[[fault]]
name  = "revision_bit_2_high"
build = "env REVISION_BIT=2 openroad -exit -no_splash tests/cases/revision_tie_moved.tcl"
fails = "equiv"

[[fault]]
name  = "revision_bit_2_high_read"
build = "env REVISION_BIT=2 openroad -exit -no_splash tests/cases/revision_tie_moved.tcl"
fails = "gatesim:final/test=ahb"
