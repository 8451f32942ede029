# ---------------------------------------------------------------------------
# frevo_mmu_eco1.toml  Sign-off configuration of release 1.1 (first ECO)
# ---------------------------------------------------------------------------

include = "signoff/frevo_mmu_eco1.limits.toml"
design  = "eco/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/frevo_mmu/eco1/1_2_yosys.v"
odb   = "build/flow/results/asap7/frevo_mmu/eco1/6_final.odb"
gds   = "build/flow/results/asap7/frevo_mmu/eco1/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen release 1.0 layout
# ---------------------------------------------------------------------------

# The ECO starts from the rebuilt release 1.0 database. Placement, pins, the
# outline and the clock tree stay. The gates listed are the 1.0 state machine
# logic that the copied 1.1 cones leave without a load, which the ECO removes.
[frozen]
start  = "build/flow/results/asap7/frevo_mmu/base/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["_84523_", "_84524_", "_84525_", "_84526_", "_84531_", "_84532_", "_84533_",
          "_84534_", "_84535_", "_84536_", "_84720_", "_84721_", "_84722_", "_84723_",
          "_84724_", "_89115_", "_89116_", "_89117_", "_89118_", "_89119_", "_89120_"]
reason = "1.0 gates of the AHB state machine left without a load by the copied 1.1 cones are removed"

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_moved"
max    = 0

# The changed nets (215), the held nets that the router's markers release
# and the held nets that the rule check of the built route pairs with a
# changed net at a corner (28 in run eco-4's route) are rerouted; every other
# net keeps its wires.
[[goal]]
figure = "nets_rerouted"
max    = 300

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
