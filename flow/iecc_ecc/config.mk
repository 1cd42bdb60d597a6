# ECC partition

export DESIGN_NAME = iecc_ecc
export DESIGN_NICKNAME = iecc_ecc
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export WORK_HOME = $(PROJECT_ROOT)/build/flow/iecc_ecc
include $(PROJECT_ROOT)/flow/common.mk

# synthesis
# Leave the shell's sources out, so that a change of the shell does not date the partition's stages
export VERILOG_FILES ?= $(sort $(wildcard $(addprefix $(PROJECT_ROOT)/rtl/,clock_gate.sv iecc_ecc.sv ecc_*.sv sram_*.sv rf_*.sv prefix_adder.sv)))
export FLOW_SDC = $(PROJECT_ROOT)/constraints/iecc_ecc_flow.sdc
export SDC_FILE = $(FLOW_SDC)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
LEVEL_SLOW_LIBS = $(MACRO_LIBS)
LEVEL_FAST_LIBS = $(MACRO_LIBS)

# floorplan
include $(PROJECT_ROOT)/flow/floorplan.mk
export DIE_AREA = $(ECC_DIE_AREA)
export CORE_AREA = $(ECC_CORE_AREA)
export PIN_LEVEL = partition
export SCAN_CHAINS = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/scripts/place_macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/scripts/pdn_iecc_ecc.tcl

# placement
export PLACE_DENSITY = 0.62

# global route: the layer adjustments apply from global routing on, because the placer reads them
# too and would inflate the cells by them
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/scripts/fastroute_iecc_ecc.tcl

# detailed route: a snapshot of the database after each iteration, so that a route stopped at the
# end of a session goes on from its last iteration in a pass of its own (make partition-route-resume)
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/scripts/route_snapshots.tcl
ROUTE_PASS ?= 1
export ROUTE_SNAPSHOT_DIR ?= $(WORK_HOME)/route_snapshots/pass$(ROUTE_PASS)

# finishing: the final report's drop analysis runs on the partition's own supply, which the
# platform's default (VDD) does not name
export PWR_NETS_VOLTAGES = VDD_ECC 0.7

include $(PROJECT_ROOT)/flow/stages.mk
