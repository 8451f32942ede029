# ---------------------------------------------------------------------------
# config.mk  Flow settings of the compact derivative (release 1.2)
# ---------------------------------------------------------------------------

export PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR        := $(PROJECT_ROOT)/flow
export COMPACT_DIR     := $(FLOW_DIR)/compact

export DESIGN_NAME      = frevo_mmu
export DESIGN_NICKNAME  = frevo_mmu
export PLATFORM         = asap7

# ---------------------------------------------------------------------------
# Sources and macros
# ---------------------------------------------------------------------------

# The layout copy of the 1.2 sources, whose revision bits are zero
RTL_FILES              ?= $(sort $(wildcard $(PROJECT_ROOT)/build/compact/layout/rtl/*.sv))
export VERILOG_FILES    = $(RTL_FILES)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/frevo_mmu_func.sdc
export SYNTH_HDL_FRONTEND = slang

MACROS                  = fakeram7_128x64 fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS  = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
# The macros have no layout. The GDS merge reads this as one regular expression.
export GDS_ALLOW_EMPTY  = fakeram7_.*|fakeregfile_.*

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT. The platform's script
# names every flop after its output (rename -wire) and splits buses
# (splitnets), so that registers keep their RTL names for equivalence.
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL   = $(FLOW_DIR)/synth_report.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline computed once from the layout netlist after the scan swap (cells
# 6,656 um2, macros 7,884 um2) at 65% utilization and 1.6:1, 189.19 x 118.24
# um, and held. The height is raised to the next multiple of 2.16 um (8 rows,
# 45 M4 tracks), so that macros flush with the north and south edges both
# stand on the track grid, which gives 64.4%.
export CORE_TARGET_UTIL   = 0.65
export CORE_ASPECT        = 1.6
export CORE_WIDTH_UM      = 190.080
export CORE_HEIGHT_UM     = 118.800
# 8 rows, and a multiple of the 48 nm track pitch that place_macro snaps to,
# so that a macro flush with the core edge lands exactly on it
export CORE_DIE_MARGIN    = 2.16
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/routing_reserve.tcl
export MACRO_PLACEMENT_TCL = $(COMPACT_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/supply_check.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export SKIP_REPORT_METRICS = 1
export SUPPLY_LAYERS      = M8 M9
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io_placement.tcl
export PRE_RESIZE_TCL     = $(FLOW_DIR)/resize.tcl
export POST_GLOBAL_PLACE_TCL = $(COMPACT_DIR)/post_global_place.tcl
export PLACE_DENSITY      = 0.70
# Slews stay 20% under Liberty's limits in repair, since extraction after
# detailed routing put 5 to 9 pins over 320 ps at TT and FF.
export SLEW_MARGIN        = 20
export SCAN_CHAINS        = 16

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------

# flow.mk gives CORNERS = WC BC from the clock tree on.
export WC_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PRE_CTS_TCL        = $(FLOW_DIR)/cts_prepare.tcl
# The walk cache and miss queue macros stand where the tree's branch points
# fall. Moving a branch point off a macro drags its whole subtree with it (60 um
# from its sinks, 80 ps of skew at BC), so buffers are placed over macros and
# detailed placement moves each one to the nearest row instead.
export CTS_ARGS           = -sink_clustering_enable -repair_clock_nets \
                            -buf_list BUFx12_ASAP7_75t_L -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(FLOW_DIR)/post_cts.tcl
export MODE_SDC           = $(SDC_FILE)
export HOLD_SLACK_MARGIN  = 10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M4
