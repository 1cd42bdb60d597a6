# Top level: the always-on shell, with the ECC partition as a hardened block

export DESIGN_NAME = iecc
export DESIGN_NICKNAME = iecc
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export WORK_HOME = $(PROJECT_ROOT)/build/flow/iecc
include $(PROJECT_ROOT)/flow/common.mk

# partition views, written from its placed or routed database
PARTITION_VIEWS = $(PROJECT_ROOT)/build/flow/iecc_ecc/views
PARTITION_LEF = $(PARTITION_VIEWS)/iecc_ecc.lef

# synthesis
# The partition's own sources stay out, because the partition enters as its timing view
PARTITION_SOURCES = $(wildcard $(addprefix $(PROJECT_ROOT)/rtl/,iecc_ecc.sv ecc_*.sv sram_*.sv rf_*.sv prefix_adder.sv))
export VERILOG_FILES ?= $(filter-out $(PARTITION_SOURCES),$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export FLOW_SDC = $(PROJECT_ROOT)/constraints/iecc_flow.sdc
export SDC_FILE = $(FLOW_SDC)
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/iecc_ecc_slow.lib
# The partition's layout goes into the top's GDS, so the merge waits for the partition's GDS
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/iecc_ecc/results/asap7/iecc_ecc/base/6_final.gds
LEVEL_SLOW_LIBS = $(PARTITION_VIEWS)/iecc_ecc_slow.lib
LEVEL_FAST_LIBS = $(PARTITION_VIEWS)/iecc_ecc_fast.lib

# floorplan
include $(PROJECT_ROOT)/flow/floorplan.mk
export DIE_AREA = $(TOP_DIE_AREA)
export CORE_AREA = $(TOP_CORE_AREA)
export PIN_LEVEL = top
export SCAN_CHAINS = 0 1 2 3 4 5
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/scripts/place_partition.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(PROJECT_ROOT)/scripts/pdn_iecc.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/scripts/join_ground.tcl

# placement
export PLACE_DENSITY = 0.60

# clock tree
# Hold repair after the tree needs about 5,100 buffers at the top, a fifth of its instances, and
# stopped there at the repair's default limit (RSZ-0060, run T1). Most are on the fabric inputs,
# whose hold budget is 0 ps at the registers' mean arrival, and on scan-shift paths between gated
# and free branches of the tree.
export MAX_REPAIR_BUFFER_PERCENT = 40

# global route
# The top's last slew miss (run T9) was a two-pin net of 172 um that the global routes' estimate
# put under the limit and extraction put at 336 ps against 320 ps, so the long nets of the top are
# repaired to 288 ps, 10% inside the limit, and the limit is then set back.
export POST_GRT_SLEW_TARGET = 288
export POST_GRT_SLEW_LIMIT = 320

# Run T10 missed the limit at two pins even so, on two-pin nets of 176 um whose placement estimate
# read 288 ps and extraction up to 61% more (464 ps). Nets of 100 um and more are therefore judged
# against 320 ps / 1.61, so that such an error still meets the limit.
export POST_GRT_LONG_NET_LENGTH = 100
export POST_GRT_LONG_NET_TARGET = 198

# finishing
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/scripts/final_report_rc.tcl

include $(PROJECT_ROOT)/flow/stages.mk

# Build the top again from synthesis whenever the partition's views change, so that its floorplan,
# grid and tree stand on the partition's final abstract and insertion delay
$(STAGE_RESULTS)/1_2_yosys.v: $(PARTITION_LEF) $(LEVEL_SLOW_LIBS) $(LEVEL_FAST_LIBS)
