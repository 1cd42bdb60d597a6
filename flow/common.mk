# Flow settings common to both levels

export PLATFORM = asap7
export NUM_CORES ?= 8

# kit macros
KIT = $(PLATFORM_HOME)/asap7
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64
MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(KIT)/lef/$(name).lef)
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(KIT)/lib/NLDM/$(name).lib)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT

# Let register arrays, such as the pairing queue, be built from flip-flops
export SYNTH_MEMORY_MAX_BITS = 131072
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/scripts/synth_canonicalize.tcl

# timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LEVEL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LEVEL_FAST_LIBS)

# The SDC's 8 ps of hold uncertainty covers the clock. The margin covers only the step from the
# flow's estimated parasitics to extracted ones on short paths; 20 ps left 22,520 endpoints under
# margin after the tree and 84 minutes of repair (run P6).
export HOLD_SLACK_MARGIN = 10

# Repair slew and capacitance with room for sign-off's extraction, which found slews that the
# flow's repair at a 10% margin had passed (runs T2 and P7)
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/floorplan_repair.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_replace.tcl
export PIN_ORDER_FILE = $(PROJECT_ROOT)/flow/pin_order.txt
export FOOTPRINT_TCL = $(PROJECT_ROOT)/scripts/place_pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/scripts/scan_stitch.tcl
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_OUT_GATE_CELL = AND2x2_ASAP7_75t_$(PRIMARY_VT_TAG)
# A fixed hold delay at each scan input (scripts/scan_stitch.tcl, join_scan_in)
export SCAN_IN_DELAY_CELL = HB3xp67_ASAP7_75t_$(PRIMARY_VT_TAG)
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# clock tree
# A BUFx12 tree in the flops' Vt, with clock wires estimated on M5
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/scripts/post_cts.tcl

# routing and finishing
# Slew repair once more after the global-route stage's timing repair, which leaves slew misses
# that no later stage repairs (scripts/post_grt_repair.tcl)
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/scripts/post_grt_repair.tcl
export POST_GRT_BUFFER_CELL = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export POST_GRT_BUFFER_FRACTION = 0.4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS ?= 0
