# Back-end stages, from the placed database to GDS and sign-off

# SLVT cells and the fast corner
# SLVT serves the clock trees and the controllers, and setup repair after
# the tree.
SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_SLOW_LIBS = $(foreach group,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst ?,SL,$(group)))
SLVT_FAST_LIBS = $(subst _SS_,_FF_,$(SLVT_SLOW_LIBS))
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))

# Clock tree
CTS_CLUSTER_SIZE = 16
CTS_CLUSTER_DIAMETER = 25
CTS_OPTIONS =
# Registers and span (half perimeter, um) of one clock gate copy
GATE_REGISTERS = 12
GATE_SPAN = 20
# Distance (um) beyond which a register left on a trunk net moves to a leaf
TRUNK_REGISTER_DISTANCE = 20
# Skew (ps) that trimming the balancing buffers may leave, on the placement estimate
TREE_SKEW_TARGET = 60
# Shortening (um) of the longest path through a branch buffer that moves it to its loads
TREE_MOVE_GAIN = 20
# Late branches: reach (um) of a new feed, wire delay (ps/um) of the estimate,
# margin (ps) below the 95th percentile branch, least gain (ps) of a move
FEED_REACH = 100
FEED_WIRE_DELAY = 0.3
FEED_MARGIN = 5
FEED_MIN_GAIN = 8
HOLD_MARGIN = 10
# Shift-mode hold, on the paths between domains
# The margin equals the functional one: at 20 ps, 15,166 endpoints that the
# functional repair had left between 10 and 20 ps were taken up again.
SHIFT_SDC = constraints/shift.sdc
SHIFT_HOLD_MARGIN = 10
SHIFT_PORT_MARGIN = 30
# Fanout limit for repair from the tree on
MAX_FANOUT = 24
TREE_SETTINGS = $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_OPTIONS) $(MAX_FANOUT) $(GATE_REGISTERS) $(GATE_SPAN) \
  $(TRUNK_REGISTER_DISTANCE) $(TREE_SKEW_TARGET) $(TREE_MOVE_GAIN) $(FEED_REACH) $(FEED_WIRE_DELAY) $(FEED_MARGIN) \
  $(FEED_MIN_GAIN)
REPAIR_SETTINGS = $(HOLD_MARGIN) $(SETUP_MARGIN)

# Routing
CLOCK_LAYERS = M5-M7
# A layer adjustment of 0.15 left overflow after 50 rounds, where 0.0 left
# none, with 34% of M2 and 32% of M3 in use.
ROUTE_ADJUSTMENT = 0.0
# Rounds of detailed routing
# Forty rounds took 2 h 3 min with 14 threads and ended at 394 violations,
# against 843 after 13 rounds and 53 minutes.
# Twelve rounds left 41 markers in one corner beside a register file in run
# full-4, where full-2 had none after ten.
ROUTE_ITERATIONS = 20
ROUTE_SETTINGS = $(CLOCK_LAYERS) $(ROUTE_ADJUSTMENT)
# Margins for the repair on the global routes
# Routed setup read 76 and 103 ps worse than the global routes' estimate in
# full-2 and full-1, and routed slews reached 440 ps on nets that met 320 ps
# there. Hold read 24 ps worse on a few endpoints, but a margin of 30 ps
# took up 22,007 endpoints, so hold keeps the margin of the tree stage.
ROUTE_SETUP_MARGIN = 60
ROUTE_HOLD_MARGIN = 10
ROUTE_SLEW_MARGIN = 25

# ECO on the routed database, with sign-off's parasitics when given
# The ECO swaps cells between threshold-voltage flavours of the same
# footprint and pins, so no net is routed again. Every other repair on the
# routed database stopped on this OpenROAD build (RSZ-0074, EST-0104, a crash
# in the global router's callback). ECO=0 keeps the routed database as it is.
# The setup margin covers the swaps' gain, which the stage estimates.
ECO_SPEF ?=
ECO ?= 1
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN = 0
ECO_SLEW_MARGIN = 10

# Stream-out
# The fakeram and fakeregfile macros ship no layout, so they stay empty.
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY = fake.*
PYTHON_EXE ?= $(PYTHON)

FLOW_SCAN_SDC = constraints/func_scan.sdc

export MAX_FANOUT FLOW_SCAN_SDC SHIFT_SDC SHIFT_HOLD_MARGIN SHIFT_PORT_MARGIN SLVT_LEF SLVT_SLOW_LIBS SLVT_FAST_LIBS FAST_LIBS HOLD_MARGIN DONT_USE
export GATE_REGISTERS GATE_SPAN TRUNK_REGISTER_DISTANCE TREE_SKEW_TARGET TREE_MOVE_GAIN FEED_REACH FEED_WIRE_DELAY FEED_MARGIN FEED_MIN_GAIN ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_SLEW_MARGIN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_OPTIONS CLOCK_LAYERS ROUTE_ADJUSTMENT ROUTE_ITERATIONS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_SPEF ECO

BACKEND_TCL = $(COMMON_TCL) flow/backend.tcl

.PHONY: stitch tree reorder cts shift global_route route eco final gds clock_report cell_mix scan_shift floorplan_final backend_checks signoff

stitch: $(BUILD)/5_1_stitch.odb
tree: $(BUILD)/5_2_tree.odb
reorder: $(BUILD)/5_2_reorder.odb
cts: $(BUILD)/5_2_cts.odb
shift: $(BUILD)/5_2_shift.odb
global_route: $(BUILD)/5_3_global_route.odb
route: $(BUILD)/5_3_route.odb
eco: $(BUILD)/5_4_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Stitch the scan chains
$(STAMPS)/stitch.sig: $(STAMPS)/place.sig FORCE
	$(call sign,stitch,$< $(BACKEND_TCL) flow/scan_stitch.tcl $(FLOW_SDC) $(FLOW_SCAN_SDC),$(SLVT_SLOW_LIBS) $(FAST_LIBS))

$(BUILD)/5_1_stitch.odb: $(STAMPS)/stitch.sig $(BUILD)/5_place.odb
	$(call run_stage,5_1_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/scan_chains.txt: $(BUILD)/5_1_stitch.odb

# Build the clock trees
$(STAMPS)/tree.sig: $(STAMPS)/stitch.sig FORCE
	$(call sign,tree,$< $(BACKEND_TCL) flow/cts.tcl flow/test_nets.tcl,$(TREE_SETTINGS))

$(BUILD)/5_2_tree.odb: $(STAMPS)/tree.sig $(BUILD)/5_1_stitch.odb
	$(call run_stage,5_2_tree,$(OPENROAD) flow/cts.tcl)

# Reorder the scan chains on the built trees
$(STAMPS)/reorder.sig: $(STAMPS)/tree.sig FORCE
	$(call sign,reorder,$< $(BACKEND_TCL) flow/scan_reorder.tcl flow/test_nets.tcl $(FLOW_SCAN_SDC),)

$(BUILD)/5_2_reorder.odb: $(STAMPS)/reorder.sig $(BUILD)/5_2_tree.odb
	$(call run_stage,5_2_reorder,$(OPENROAD) flow/scan_reorder.tcl)

$(BUILD)/scan_chains_reorder.txt: $(BUILD)/5_2_reorder.odb

# Repair timing on the built trees
$(STAMPS)/cts.sig: $(STAMPS)/reorder.sig FORCE
	$(call sign,cts,$< $(BACKEND_TCL) flow/cts_repair.tcl $(FLOW_SCAN_SDC),$(REPAIR_SETTINGS))

$(BUILD)/5_2_cts.odb: $(STAMPS)/cts.sig $(BUILD)/5_2_reorder.odb
	$(call run_stage,5_2_cts,$(OPENROAD) flow/cts_repair.tcl)

# Repair shift-mode hold
$(STAMPS)/shift.sig: $(STAMPS)/cts.sig FORCE
	$(call sign,shift,$< $(BACKEND_TCL) flow/shift_hold.tcl $(SHIFT_SDC),$(SHIFT_HOLD_MARGIN) $(SHIFT_PORT_MARGIN))

$(BUILD)/5_2_shift.odb: $(STAMPS)/shift.sig $(BUILD)/5_2_cts.odb
	$(call run_stage,5_2_shift,$(OPENROAD) flow/shift_hold.tcl)

# Route globally
$(STAMPS)/global_route.sig: $(STAMPS)/shift.sig FORCE
	$(call sign,global_route,$< $(BACKEND_TCL) flow/global_route.tcl flow/test_nets.tcl,$(ROUTE_SETTINGS) $(ROUTE_SETUP_MARGIN) $(ROUTE_HOLD_MARGIN) $(ROUTE_SLEW_MARGIN))

$(BUILD)/5_3_global_route.odb: $(STAMPS)/global_route.sig $(BUILD)/5_2_shift.odb
	$(call run_stage,5_3_global_route,$(OPENROAD) flow/global_route.tcl)

# Route in detail
$(STAMPS)/route.sig: $(STAMPS)/global_route.sig FORCE
	$(call sign,route,$< $(BACKEND_TCL) flow/route.tcl flow/fence.tcl,$(CLOCK_LAYERS) $(ROUTE_ITERATIONS))

$(BUILD)/5_3_route.odb: $(STAMPS)/route.sig $(BUILD)/5_3_global_route.odb
	$(call run_stage,5_3_route,$(OPENROAD) flow/route.tcl)

# Repair the last timing misses on the routed database
$(STAMPS)/eco.sig: $(STAMPS)/route.sig FORCE
	$(call sign,eco,$< $(BACKEND_TCL) flow/eco.tcl $(ECO_SPEF) $(SHIFT_SDC),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO))

$(BUILD)/5_4_eco.odb: $(STAMPS)/eco.sig $(BUILD)/5_3_route.odb
	$(call run_stage,5_4_eco_setup,ECO_MODE=setup $(OPENROAD) flow/eco.tcl)
	$(call run_stage,5_4_eco,$(OPENROAD) flow/eco.tcl)
	$(call run_stage,5_4_eco_shift,ECO_MODE=shift $(OPENROAD) flow/eco.tcl)

# Write the final database, DEF, netlist and parasitics
$(STAMPS)/final.sig: $(STAMPS)/eco.sig FORCE
	$(call sign,final,$< $(BACKEND_TCL) flow/final.tcl,)

$(BUILD)/6_final.odb: $(STAMPS)/final.sig $(BUILD)/5_4_eco.odb
	$(call run_stage,6_final,$(OPENROAD) flow/final.tcl)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

# Stream the GDS
$(STAMPS)/gds.sig: $(STAMPS)/final.sig FORCE
	$(call sign,gds,$< flow/stream_gds.py $(KLAYOUT_TECH) $(CELL_GDS),$(GDS_ALLOW_EMPTY))

$(BUILD)/6_final.gds: $(STAMPS)/gds.sig $(BUILD)/6_final.odb
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/stream_gds.py --def $(BUILD)/6_final.def --top $(TOP) \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@)

# Routed layout picture
ROUTED_IMAGE ?= runs/routed.png
.PHONY: routed_image
routed_image: $(BUILD)/6_final.gds
	$(PYTHON_EXE) flow/gds_image.py --gds $(BUILD)/6_final.gds --out $(ROUTED_IMAGE)

# Own checks on the final layout
SCAN_LIBERTY = $(SLOW_LIBS) $(SLVT_SLOW_LIBS)
SCAN_MODELS = rtl/models/fakeregfile_128x64.v rtl/models/fakeram7_256x256.v

$(STAMPS)/checks.sig: $(STAMPS)/final.sig FORCE
	$(call sign,checks,$< scripts/clock_report.tcl scripts/cell_mix.tcl flow/check_floorplan.tcl tests/scan/shift.py $(SCAN_MODELS),)

# A report is kept only when its check passes, and the log always.
$(BUILD)/reports/clock_report.txt: $(STAMPS)/checks.sig $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	REPORT_DB=$(BUILD)/6_final.odb REPORT_SPEF=$(BUILD)/6_final.spef \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log
	cp $(LOGS)/clock_report.log $@

$(BUILD)/reports/cell_mix.txt: $(STAMPS)/checks.sig $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	REPORT_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/cell_mix.tcl 2>&1 | tee $(LOGS)/cell_mix.log
	cp $(LOGS)/cell_mix.log $@

$(BUILD)/reports/scan_shift.txt: $(STAMPS)/checks.sig $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	$(PYTHON) tests/scan/shift.py --netlist $(BUILD)/6_final.v --chains $(BUILD)/scan_chains_reorder.txt \
	  --liberty $(SCAN_LIBERTY) --models $(SCAN_MODELS) --work $(BUILD)/scan_shift 2>&1 | tee $(LOGS)/scan_shift.log
	cp $(LOGS)/scan_shift.log $@

$(BUILD)/reports/floorplan_final.txt: $(STAMPS)/checks.sig $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	PLACED=$(BUILD)/6_final.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/floorplan_final.log
	cp $(LOGS)/floorplan_final.log $@

clock_report: $(BUILD)/reports/clock_report.txt
cell_mix: $(BUILD)/reports/cell_mix.txt
scan_shift: $(BUILD)/reports/scan_shift.txt
floorplan_final: $(BUILD)/reports/floorplan_final.txt

# Four-state reset simulation on the RTL
.PHONY: xprop occ
xprop:
	tests/xprop/run_xprop.sh

# Clock controller runs, on the RTL and on the final netlist at SS and FF
occ: $(BUILD)/6_final.v $(BUILD)/6_final.spef
	@mkdir -p $(LOGS)
	tests/occ/run_occ.sh --out $(BUILD)/occ --netlist $(BUILD)/6_final.v --spef $(BUILD)/6_final.spef \
	  --slow-liberty '$(SLOW_LIBS) $(SLVT_SLOW_LIBS) $(MACRO_LIBS)' \
	  --fast-liberty '$(FAST_LIBS) $(SLVT_FAST_LIBS) $(MACRO_LIBS)' 2>&1 | tee $(LOGS)/occ.log

# Port traces of the surviving mutants against the unmutated RTL
# They read the mutants folder of the sign-off run below.
MUTANTS_DIR ?= build/signoff-full/mutants
.PHONY: mutant_traces
mutant_traces:
	@mkdir -p $(LOGS)
	$(PYTHON) tests/mutants/compare_traces.py --mutants $(MUTANTS_DIR) --work $(BUILD)/mutant_traces --jobs 4 \
	  2>&1 | tee $(LOGS)/mutant_traces.log

# Every own check runs, and the target fails if any of them failed.
OWN_CHECKS = clock_report cell_mix scan_shift floorplan_final xprop occ mutant_traces
backend_checks:
	@failed="" ; for check in $(OWN_CHECKS) ; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check" ; done ; \
	if [ -n "$$failed" ] ; then echo "own checks failed:$$failed" ; exit 1 ; fi ; \
	echo "own checks passed: $(OWN_CHECKS)"

# Sign off
# The own checks run even when the command fails, and the target fails when
# either does. The run records its figures in runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
signoff: $(BUILD)/6_final.gds views
	signoff run signoff/mousebird_bce.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-full ; echo $$? > $(BUILD)/signoff.status
	$(MAKE) backend_checks ; echo $$? > $(BUILD)/checks.status
	test "$$(cat $(BUILD)/signoff.status)" = 0 && test "$$(cat $(BUILD)/checks.status)" = 0

# Hand-off views
include flow/views.mk
