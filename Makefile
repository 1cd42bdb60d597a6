# Snoqualmie-IECC build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8
export NUM_CORES
export TMPDIR ?= /tmp

# The platform overwrites DONT_USE_CELLS, so the list goes on the flow's command line. DFFHQx4 is
# left out because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS="$(DONT_USE)"
# The partition runs on 12 threads, which its detailed route needs to end within a session. Every
# stage repeats exactly at a fixed thread count, so the count is pinned.
PARTITION_CORES ?= 12
PARTITION_FLOW = $(FLOW) DESIGN_CONFIG=$(CURDIR)/flow/iecc_ecc/config.mk NUM_CORES=$(PARTITION_CORES)
TOP_FLOW = $(FLOW) DESIGN_CONFIG=$(CURDIR)/flow/iecc/config.mk
TOP_LOGS = build/flow/iecc/logs/asap7/iecc/$(or $(FLOW_VARIANT),base)
PARTITION_RESULTS = build/flow/iecc_ecc/results/asap7/iecc_ecc/$(or $(FLOW_VARIANT),base)
TOP_RESULTS = build/flow/iecc/results/asap7/iecc/$(or $(FLOW_VARIANT),base)
VIEWS = build/flow/iecc_ecc/views

# The top level takes the partition's views from this stage of the partition
PARTITION_STAGE ?= 6_final

.PHONY: help ci model prove signoff floorplan-size pin-order views check-floorplan
help:
	@echo "make ci                  what CI runs"
	@echo "make partition-STAGE     partition flow up to STAGE (synth floorplan place cts route finish)"
	@echo "make top-STAGE           top-level flow up to STAGE, after the partition's views"
	@echo "make top-refinish        the routed top's fill, report and GDS again on new partition views"
	@echo "make views               the partition's timing views and abstract from $(PARTITION_STAGE)"
	@echo "make floorplan-size      die and core of both levels from their measured area"
	@echo "make check-floorplan     the floorplan and scan targets on the placed levels"
	@echo "make power-sources       the sign-off power sources of both levels from their grids"
	@echo "make ir-partition ir-top the early IR estimates of the placed levels"
	@echo "make signoff             both levels to GDS, sign-off and the project's checks on them"
	@echo "make handoff             the hand-off views of both levels from their final databases"
	@echo "make handoff-check       the read-back of the views and the power-intent check"
	@echo "make model | prove"

# partition stages
.PHONY: partition-synth partition-floorplan partition-place partition-global-place partition-cts partition-grt partition-route partition-finish
partition-synth:
	$(PARTITION_FLOW) synth
partition-floorplan:
	$(PARTITION_FLOW) floorplan
partition-global-place:
	$(PARTITION_FLOW) 3_3_place_gp
partition-place:
	$(PARTITION_FLOW) place
partition-cts:
	$(PARTITION_FLOW) cts
partition-grt:
	$(PARTITION_FLOW) grt
partition-route:
	$(PARTITION_FLOW) route

# Go on with a stopped detailed route of the partition from one of its snapshots
# (scripts/route_resume.tcl, which steps the router: one incremental pass that finds the
# violations again, then the router's repair rows from ROUTE_RESUME_ROW on): ROUTE_RESUME_FROM
# names the snapshot and ROUTE_PASS numbers the new pass (2, 3 and so on) in its log's name. The
# stepped pass writes no snapshot. The result is the stage's 5_2_route.odb, and make
# partition-finish goes on from it.
.PHONY: partition-route-resume
partition-route-resume:
	@test -f "$(ROUTE_RESUME_FROM)" || { echo "ROUTE_RESUME_FROM must name a route snapshot"; exit 1; }
	@test "$(ROUTE_PASS)" -gt 1 2>/dev/null || { echo "ROUTE_PASS must be 2 or more"; exit 1; }
	cp $(ROUTE_RESUME_FROM) $(PARTITION_RESULTS)/5_2_route_resume.odb
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/route_resume.tcl ROUTE_PASS=$(ROUTE_PASS) $(if $(ROUTE_RESUME_ROW),ROUTE_RESUME_ROW=$(ROUTE_RESUME_ROW)) RUN_LOG_NAME_STEM=5_2_route_pass$(ROUTE_PASS)
partition-finish:
	$(PARTITION_FLOW) finish

# Slew and hold ECO on a routed level: repair on parasitics read from a file (sign-off's, one SPEF a
# corner, with ECO_SPEF_DIR, ECO_SPEF_SLOW and ECO_SPEF_FAST; else the flow's 6_final.spef), route
# what changed, then the flow's final report and GDS again. The hold margin covers the 4 to 6 ps
# by which hold inside a block reads worse in flat timing than alone; the slew margin (percent)
# covers the difference between the flow's extraction and sign-off's.
ECO_HOLD_MARGIN ?= 8
ECO_SLEW_MARGIN ?= 10
# New and resized cells are padded by ECO_PAD_SITES on each side. Only the nets of changed cells are
# routed again, unless ECO_NEIGHBOUR_UM names a distance around them (scripts/eco_repair.tcl).
ECO_PAD_SITES ?= 1
ECO_NEIGHBOUR_UM ?= 0
# Setup repair by threshold-voltage swaps, and a buffer on each output port that logic drives bare
ECO_SETUP ?= 1
ECO_PORT_BUFFERS ?= 1
# The threshold-voltage ECO (scripts/eco_vt.tcl) swaps cells for their twins of another threshold
# voltage, which changes no footprint and no wire, so it needs no routing. Its setup guard (ps) is
# the setup slack that a cell slowed for hold must keep at its output.
ECO_VT_SETUP_GUARD ?= 5
# The threshold-voltage ECO repairs setup up to this margin (ps), which covers the 3 ps by which
# setup inside the partition read worse in flat timing than in the partition's own sign-off run
# (runs P9 and T7: -1.75 ps flat against +1.3 ps alone)
ECO_SETUP_MARGIN ?= 5
ECO_VT_PASSES ?= 2
# The skew ECO (scripts/eco_skew.tcl) runs first when ECO_SKEW is 1: threshold-voltage twins of the
# clock tree's cells, judged at the slow and the fast corner together, as make measure judges them,
# until the skew at both is at ECO_SKEW_TARGET (ps). The target leaves 7.5 ps of the specification's
# 62.5 ps for the difference between this session's timing and make measure's. A swap that takes
# setup WNS under ECO_SKEW_SETUP_FLOOR (ps), since the threshold-voltage ECO after it recovered about
# 20 ps on P8, or hold WNS under ECO_SKEW_HOLD_FLOOR (ps), is refused.
ECO_SKEW ?= 1
ECO_SKEW_TARGET ?= 55
ECO_SKEW_SETUP_FLOOR ?= -10
ECO_SKEW_HOLD_FLOOR ?= 0
ECO_SKEW_MAX_SWAPS ?= 300
ECO_SKEW_ARGS = RUN_SCRIPT=$(CURDIR)/scripts/eco_skew.tcl 'CORNERS=slow fast' ECO_SKEW_CLOCK=clk ECO_SKEW_TARGET=$(ECO_SKEW_TARGET) \
    ECO_SKEW_SETUP_FLOOR=$(ECO_SKEW_SETUP_FLOOR) ECO_SKEW_HOLD_FLOOR=$(ECO_SKEW_HOLD_FLOOR) ECO_SKEW_MAX_SWAPS=$(ECO_SKEW_MAX_SWAPS) RUN_LOG_NAME_STEM=eco_skew
ECO_VT_SOURCE = $(if $(filter 1,$(ECO_SKEW)),6_1_skew,6_final)
.PHONY: partition-eco-vt top-eco-vt
partition-eco-vt:
ifeq ($(ECO_SKEW),1)
	$(PARTITION_FLOW) run $(ECO_SKEW_ARGS)
	@grep -q "^eco_skew: wrote" build/flow/iecc_ecc/logs/asap7/iecc_ecc/$(or $(FLOW_VARIANT),base)/eco_skew.log || { echo "partition-eco-vt: the skew ECO did not write its database"; exit 1; }
endif
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/eco_vt.tcl ECO_VT_SOURCE=$(ECO_VT_SOURCE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_VT_SETUP_GUARD=$(ECO_VT_SETUP_GUARD) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_VT_PASSES=$(ECO_VT_PASSES) RUN_LOG_NAME_STEM=eco_vt
	@grep -q "^eco_vt: wrote" build/flow/iecc_ecc/logs/asap7/iecc_ecc/$(or $(FLOW_VARIANT),base)/eco_vt.log || { echo "partition-eco-vt: the ECO did not write its database"; exit 1; }
	$(PARTITION_FLOW) do-6_report do-gds
top-eco-vt:
ifeq ($(ECO_SKEW),1)
	$(TOP_FLOW) run $(ECO_SKEW_ARGS) ECO_SKEW_BLOCKS=iecc_ecc
	@grep -q "^eco_skew: wrote" $(TOP_LOGS)/eco_skew.log || { echo "top-eco-vt: the skew ECO did not write its database"; exit 1; }
endif
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/eco_vt.tcl ECO_VT_SOURCE=$(ECO_VT_SOURCE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_VT_SETUP_GUARD=$(ECO_VT_SETUP_GUARD) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_VT_PASSES=$(ECO_VT_PASSES) RUN_LOG_NAME_STEM=eco_vt
	@grep -q "^eco_vt: wrote" $(TOP_LOGS)/eco_vt.log || { echo "top-eco-vt: the ECO did not write its database"; exit 1; }
	$(TOP_FLOW) do-6_report do-gds
# The threshold-voltage ECO of each level on sign-off's parasitics, once for each route: sign-off
# extracts the routed level (--only parasitics, in a folder of its own), the ECO swaps on those
# parasitics, and a stamp newer than the route marks it done, so that a resumed build does not
# repeat it. The flow's fill stage after a new route takes the ECO's place, and the ECO runs again.
ECO_PARASITICS = build/eco_parasitics/$(or $(FLOW_VARIANT),base)
ECO_SPEF_ARGS = ECO_SPEF_SLOW=SS.spef ECO_SPEF_FAST=FF.spef
PARTITION_ECO_STAMP = $(PARTITION_RESULTS)/eco_vt.stamp
TOP_ECO_STAMP = $(TOP_RESULTS)/eco_vt.stamp
.PHONY: partition-eco-once top-eco-once
partition-eco-once: $(PARTITION_ECO_STAMP)
top-eco-once: $(TOP_ECO_STAMP)
$(PARTITION_ECO_STAMP): $(PARTITION_RESULTS)/5_route.odb scripts/eco_vt.tcl scripts/eco_skew.tcl
	signoff run signoff/iecc_ecc.toml -D variant=$(or $(FLOW_VARIANT),base) --only parasitics --out $(ECO_PARASITICS)/iecc_ecc || true
	@test -s $(ECO_PARASITICS)/iecc_ecc/parasitics/SS.spef -a -s $(ECO_PARASITICS)/iecc_ecc/parasitics/FF.spef || \
	    { echo "partition-eco-once: sign-off wrote no parasitics"; exit 1; }
	$(MAKE) --no-print-directory partition-eco-vt ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS)/iecc_ecc/parasitics $(ECO_SPEF_ARGS)
	date > $@
$(TOP_ECO_STAMP): $(TOP_RESULTS)/5_route.odb scripts/eco_vt.tcl scripts/eco_skew.tcl
	signoff run signoff/iecc.toml -D variant=$(or $(FLOW_VARIANT),base) --only parasitics --out $(ECO_PARASITICS)/iecc || true
	@test -s $(ECO_PARASITICS)/iecc/parasitics/SS.spef -a -s $(ECO_PARASITICS)/iecc/parasitics/FF.spef || \
	    { echo "top-eco-once: sign-off wrote no parasitics"; exit 1; }
	$(MAKE) --no-print-directory top-eco-vt ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS)/iecc/parasitics $(ECO_SPEF_ARGS)
	date > $@

# The routed ECO of each level, once after its threshold-voltage ECO: the cells that a swap cannot
# give (slew buffers, hold buffers, output-port buffers), on the same parasitics, since the swaps
# changed no wire. Setup is left to the swaps (ECO_SETUP=0). make signoff does not run it: its
# detailed route visits the whole die in every iteration and keeps the routed nets fixed for the
# first three, so on P8 it stood at 1,804 violations and 43 GB at 40% of its first iteration, and
# on a copy of T6 at 2,304 at 90% (runs/e1_eco_closure.rst). The cells it was for come from the
# build itself: the stitch's port buffers and the slew repair after global routing.
PARTITION_ECO_ROUTE_STAMP = $(PARTITION_RESULTS)/eco_route.stamp
TOP_ECO_ROUTE_STAMP = $(TOP_RESULTS)/eco_route.stamp
.PHONY: partition-eco-route-once top-eco-route-once
partition-eco-route-once: $(PARTITION_ECO_ROUTE_STAMP)
top-eco-route-once: $(TOP_ECO_ROUTE_STAMP)
$(PARTITION_ECO_ROUTE_STAMP): $(PARTITION_ECO_STAMP) scripts/eco_repair.tcl
	$(MAKE) --no-print-directory partition-eco ECO_SETUP=0 ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS)/iecc_ecc/parasitics $(ECO_SPEF_ARGS)
	date > $@
$(TOP_ECO_ROUTE_STAMP): $(TOP_ECO_STAMP) scripts/eco_repair.tcl
	$(MAKE) --no-print-directory top-eco ECO_SETUP=0 ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS)/iecc/parasitics $(ECO_SPEF_ARGS)
	date > $@

.PHONY: partition-eco top-eco
partition-eco:
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/eco_repair.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_NEIGHBOUR_UM=$(ECO_NEIGHBOUR_UM) ECO_PAD_SITES=$(ECO_PAD_SITES) ECO_SETUP=$(ECO_SETUP) ECO_PORT_BUFFERS=$(ECO_PORT_BUFFERS) RUN_LOG_NAME_STEM=eco_repair
	@grep -q "^eco_repair: wrote" build/flow/iecc_ecc/logs/asap7/iecc_ecc/$(or $(FLOW_VARIANT),base)/eco_repair.log || { echo "partition-eco: the ECO did not write its database"; exit 1; }
	$(PARTITION_FLOW) do-6_report do-gds
top-eco:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/eco_repair.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_NEIGHBOUR_UM=$(ECO_NEIGHBOUR_UM) ECO_PAD_SITES=$(ECO_PAD_SITES) ECO_SETUP=$(ECO_SETUP) ECO_PORT_BUFFERS=$(ECO_PORT_BUFFERS) RUN_LOG_NAME_STEM=eco_repair
	@grep -q "^eco_repair: wrote" build/flow/iecc/logs/asap7/iecc/$(or $(FLOW_VARIANT),base)/eco_repair.log || { echo "top-eco: the ECO did not write its database"; exit 1; }
	$(TOP_FLOW) do-6_report do-gds

# Write each corner's view in a session of its own, then the abstract with the slow one
views: $(VIEWS)/iecc_ecc_slow.lib $(VIEWS)/iecc_ecc_typ.lib $(VIEWS)/iecc_ecc_fast.lib
$(VIEWS)/iecc_ecc_typ.lib: $(PARTITION_RESULTS)/$(PARTITION_STAGE).odb scripts/write_views.tcl
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=typ 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(LEVEL_SLOW_LIBS)' \
	    VIEWS_SOURCE=$(PARTITION_STAGE) VIEWS_DIR=$(CURDIR)/$(VIEWS) RUN_LOG_NAME_STEM=views_typ
$(VIEWS)/iecc_ecc_fast.lib: $(PARTITION_RESULTS)/$(PARTITION_STAGE).odb scripts/write_views.tcl
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=fast \
	    VIEWS_SOURCE=$(PARTITION_STAGE) VIEWS_DIR=$(CURDIR)/$(VIEWS) RUN_LOG_NAME_STEM=views_fast
$(VIEWS)/iecc_ecc_slow.lib $(VIEWS)/iecc_ecc.lef &: $(PARTITION_RESULTS)/$(PARTITION_STAGE).odb scripts/write_views.tcl
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=slow \
	    VIEWS_SOURCE=$(PARTITION_STAGE) VIEWS_DIR=$(CURDIR)/$(VIEWS) RUN_LOG_NAME_STEM=views_slow
$(PARTITION_RESULTS)/$(PARTITION_STAGE).odb:
	$(PARTITION_FLOW) $(if $(filter 6_final,$(PARTITION_STAGE)),finish,$(PARTITION_STAGE))

# top-level stages
.PHONY: top-synth top-floorplan top-place top-global-place top-cts top-grt top-route top-finish
top-synth: views
	$(TOP_FLOW) synth
top-floorplan: views
	$(TOP_FLOW) floorplan
top-global-place: views
	$(TOP_FLOW) 3_3_place_gp
top-place: views
	$(TOP_FLOW) place
top-cts: views
	$(TOP_FLOW) cts
top-grt: views
	$(TOP_FLOW) grt
top-route: views
	$(TOP_FLOW) route
top-finish: views
	$(TOP_FLOW) finish

# Finish the routed top again on the partition's current views, without rebuilding its layout.
# From the tree stage on, the partition's abstract obstructs M1 to M7 over its whole area and its
# pins do not move, so a top routed on earlier views stands, and only its timing and GDS change.
.PHONY: top-refinish top-relink
top-refinish:
	$(MAKE) --no-print-directory top-relink RELINK_STAGE=5_route
	$(TOP_FLOW) do-finish do-gds

# Merge the routed top's GDS again with the partition's current GDS, after a partition ECO that
# changed no abstract and no pin (the threshold-voltage ECO of run E1)
.PHONY: top-gds
top-gds:
	$(TOP_FLOW) do-gds

# Read a routed stage of the top back over the partition's current abstract (scripts/relink_partition.tcl)
RELINK_STAGE ?= 5_route
top-relink:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/relink_partition.tcl RELINK_STEP=write RELINK_STAGE=$(RELINK_STAGE) RUN_LOG_NAME_STEM=relink_write
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/relink_partition.tcl RELINK_STEP=read RELINK_STAGE=$(RELINK_STAGE) RUN_LOG_NAME_STEM=relink_read
	@grep -q "^relink_partition: " $(TOP_LOGS)/relink_read.log || { echo "top-relink: the database was not written"; exit 1; }

# floorplan inputs
# The area is what runs P5 (partition) and T5 (both levels) held after the tree and repair
floorplan-size:
	python3 scripts/floorplan_size.py --partition-area 30440 --total-area 35183 flow/floorplan.mk
pin-order:
	python3 scripts/pin_order.py flow/pin_order.txt

# Power sources of both levels from their grids, and the early IR estimates at placement
.PHONY: power-sources ir-partition ir-top
power-sources:
	python3 scripts/power_sources.py $(PARTITION_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
# IR_GRID names a trial grid that replaces the partition's own on its placement (scripts/grid_trials),
# with its results in IR_PARTITION_DIR
IR_PARTITION_DIR ?= build/flow/iecc_ecc/ir
IR_GRID ?=
ir-partition:
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/early_ir.tcl IR_STAGE=3_place CORNERS=typ \
	    'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(LEVEL_SLOW_LIBS)' IR_DIR=$(CURDIR)/$(IR_PARTITION_DIR) \
	    $(if $(IR_GRID),IR_GRID_TCL=$(CURDIR)/$(IR_GRID)) \
	    IR_SOURCES=$(CURDIR)/signoff/iecc_ecc.sources.toml IR_LIMIT_PCT=1.2 RUN_LOG_NAME_STEM=early_ir$(if $(IR_GRID),_$(basename $(notdir $(IR_GRID))))
ir-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/early_ir.tcl IR_STAGE=3_place CORNERS=typ \
	    'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(VIEWS)/iecc_ecc_typ.lib' IR_DIR=$(CURDIR)/build/flow/iecc/ir \
	    IR_BLOCK_POWER=$$(cat build/flow/iecc_ecc/ir/power.txt) \
	    IR_SOURCES=$(CURDIR)/signoff/iecc.sources.toml IR_LIMIT_PCT=1.2 RUN_LOG_NAME_STEM=early_ir

# Routing trials on the partition's global-route database (scripts/route_trials), each in its own
# folder under build/route_trials: TRIAL_NAME, GRT_ADJUST ("LAYER VALUE ..."), and
# TRIAL_ROUTE_END_ITERATION to route in detail as well
TRIAL_NAME ?= trial
GRT_ADJUST ?=
TRIAL_ROUTE_END_ITERATION ?=
.PHONY: route-trial-partition
route-trial-partition:
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/route_trials/grt_layers.tcl 'GRT_ADJUST=$(GRT_ADJUST)' \
	    TRIAL_DIR=$(CURDIR)/build/route_trials/$(TRIAL_NAME) TRIAL_ROUTE_END_ITERATION=$(TRIAL_ROUTE_END_ITERATION) \
	    RUN_LOG_NAME_STEM=route_trial_$(TRIAL_NAME)

# Placed timing at the slow corner alone, for triage
.PHONY: timing-partition timing-top
timing-partition:
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/timing_paths.tcl TIMING_STAGE=3_place CORNERS=slow RUN_LOG_NAME_STEM=timing_3_place
timing-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/timing_paths.tcl TIMING_STAGE=3_place CORNERS=slow RUN_LOG_NAME_STEM=timing_3_place

# checks on the flow
.PHONY: partition-gate partition-gate-run
partition-gate: partition-global-place
	$(MAKE) --no-print-directory partition-gate-run
partition-gate-run:
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl GATE_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=check_flow \
	    $(if $(FLOW_SDC),FLOW_SDC=$(FLOW_SDC))
# The keep-outs hold only after legalization, because the rows are cut around the macros, so the
# check reads the detailed placement
check-floorplan:
	python3 scripts/check_floorplan.py --partition $(PARTITION_RESULTS)/3_place.odb \
	    $(if $(wildcard $(TOP_RESULTS)/3_place.odb),--top $(TOP_RESULTS)/3_place.odb)

# Run what CI runs: the sources' checks with coverage, the four-state RTL run, the partition through global placement with its gate,
# the early sign-off checks of both levels, and the floorplan check on the partition's detailed placement
ci:
	signoff run signoff/iecc.toml --only lock,design,bench,coverage,mutants
	$(MAKE) xprop-rtl
	@mkdir -p build; if sh tests/xprop/run_rtl.sh --bad reset_ready > build/xprop_bad.log 2>&1; then \
	    echo "xprop: the run with a ready that follows its allow in reset passed"; exit 1; \
	else echo "xprop: the bad input fails, as it should"; fi
	$(MAKE) partition-gate
	signoff run signoff/iecc_ecc.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb
	$(MAKE) views PARTITION_STAGE=3_3_place_gp
	$(MAKE) top-synth PARTITION_STAGE=3_3_place_gp
	signoff run signoff/iecc.toml --early $(TOP_RESULTS)/1_2_yosys.v
	$(MAKE) partition-place
	$(MAKE) check-floorplan
	bash tests/check_floorplan_bad.sh
	bash tests/check_flow_bad.sh

model:
	$(MAKE) -C models

# The SBY proofs of the codec and the remap, about 20 minutes, outside CI
prove:
	bash tests/formal/run.sh

# Project checks on the layout of both levels
PARTITION_FINAL = $(PARTITION_RESULTS)/6_final.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.odb
.PHONY: xprop-rtl xprop-netlist scan-flush bist-netlist checks-bad measure flat-timing signoff-partition signoff-top
scan-flush:
	bash tests/netlist/scan_flush.sh iecc_ecc $(PARTITION_FINAL)
	bash tests/netlist/scan_flush.sh iecc $(TOP_FINAL) $(PARTITION_FINAL)
bist-netlist:
	bash tests/netlist/bist_netlist.sh iecc $(TOP_FINAL) $(PARTITION_FINAL)

# Each project check on its bad inputs, which must fail
checks-bad:
	PARTITION_FINAL=$(PARTITION_FINAL) TOP_FINAL=$(TOP_FINAL) bash tests/netlist/checks_bad.sh
	bash tests/measure_bad.sh
	bash tests/flat_timing_bad.sh
xprop-rtl:
	sh tests/xprop/run_rtl.sh
xprop-netlist:
	sh tests/xprop/run_switch_off.sh $(TOP_FINAL) $(PARTITION_FINAL)

# The skew limit is the specification's 5% of the period. It sets no limit on insertion, so that
# limit stands at a full period and the figure is recorded. The SLVT limit is the specification's 28%.
# Both levels are measured even when the first fails, and the target fails if either does.
measure:
	status=0; \
	python3 scripts/measure_design.py iecc_ecc $(PARTITION_FINAL) --skew-limit 0.05 --insertion-limit 1 || status=1; \
	python3 scripts/measure_design.py iecc $(TOP_FINAL) --partition $(PARTITION_FINAL) --skew-limit 0.05 --insertion-limit 1 || status=1; \
	exit $$status
flat-timing:
	bash scripts/flat_timing.sh
# The worst setup at SS and hold at FF into the partition's macro inputs on its final database, with
# mode ecc_on's constraints and sign-off's parasitics, each corner in a session of its own
# (scripts/macro_checks.tcl). It reports the derated library checks; sign-off's slack judges them.
MACRO_CHECK_SPEF_DIR ?= build/signoff/iecc_ecc/parasitics
MACRO_CHECK_ARGS = RUN_SCRIPT=$(CURDIR)/scripts/macro_checks.tcl MACRO_CHECK_SDC=$(CURDIR)/constraints/iecc_ecc_ecc_on.sdc
# The top's long nets on its final database: load slew on the placement estimate and on extraction
.PHONY: long-nets-top
long-nets-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/long_nets.tcl LONG_NETS_LENGTH=100 RUN_LOG_NAME_STEM=long_nets

.PHONY: macro-checks
macro-checks:
	$(PARTITION_FLOW) run $(MACRO_CHECK_ARGS) CORNERS=slow MACRO_CHECK_CORNER=slow MACRO_CHECK_SPEF=$(CURDIR)/$(MACRO_CHECK_SPEF_DIR)/SS.spef RUN_LOG_NAME_STEM=macro_checks_slow
	$(PARTITION_FLOW) run $(MACRO_CHECK_ARGS) CORNERS=fast MACRO_CHECK_CORNER=fast MACRO_CHECK_SPEF=$(CURDIR)/$(MACRO_CHECK_SPEF_DIR)/FF.spef RUN_LOG_NAME_STEM=macro_checks_fast
signoff-partition:
	signoff run signoff/iecc_ecc.toml
signoff-top:
	signoff run signoff/iecc.toml

# Timing views and abstract of the top level, for the chip, each corner in a session of its own
TOP_VIEWS = build/flow/iecc/views
.PHONY: top-views
top-views: $(TOP_VIEWS)/iecc_slow.lib $(TOP_VIEWS)/iecc_typ.lib $(TOP_VIEWS)/iecc_fast.lib
$(TOP_VIEWS)/iecc_typ.lib: $(TOP_RESULTS)/6_final.odb scripts/write_views.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=typ 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(VIEWS)/iecc_ecc_typ.lib' \
	    VIEWS_SOURCE=6_final VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS) RUN_LOG_NAME_STEM=views_typ
$(TOP_VIEWS)/iecc_fast.lib: $(TOP_RESULTS)/6_final.odb scripts/write_views.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=fast \
	    VIEWS_SOURCE=6_final VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS) RUN_LOG_NAME_STEM=views_fast
$(TOP_VIEWS)/iecc_slow.lib $(TOP_VIEWS)/iecc.lef &: $(TOP_RESULTS)/6_final.odb scripts/write_views.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=slow \
	    VIEWS_SOURCE=6_final VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS) RUN_LOG_NAME_STEM=views_slow


# Rebuild both levels to GDS, then run sign-off and the project's checks on them. Every step runs
# even when one before it fails, and the summary names each step's result.
signoff:
	sh scripts/signoff_all.sh

include flow/handoff.mk
