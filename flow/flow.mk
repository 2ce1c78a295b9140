# Implementation flow through placement

SHELL := /bin/bash
LEVELS := copp_slice copp_agg copp_top
SHARED_RTL := rtl/copp_clock_gate.sv rtl/copp_sram_256x64.sv rtl/copp_rf_128x64.sv rtl/copp_rf_64x64.sv rtl/copp_sync.sv
RTL_copp_slice := $(sort $(wildcard rtl/copp_slice*.sv) $(SHARED_RTL))
RTL_copp_agg := $(sort $(wildcard rtl/copp_agg*.sv) $(SHARED_RTL))
RTL_copp_top := $(sort $(wildcard rtl/*.sv))
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
SETTINGS := flow/settings.tcl flow/libs.tcl flow/cell_views.tcl
# At the top, flow/libs.tcl also reads the partition views that flow/partition_views_top.tcl picks.
TOP_SETTINGS := $(SETTINGS) flow/partition_views_top.tcl
STAGE = python3 flow/stage.py --stamp build/$(word 2,$(subst -, ,$@))/$(word 1,$(subst -, ,$@)).stamp \
  --log build/$(word 2,$(subst -, ,$@))/logs/$(word 1,$(subst -, ,$@)).log --env FLOW_HOME
export TMPDIR := /tmp

.PHONY: flow ci-flow ci-early

flow: check-copp_slice check-copp_agg place-copp_top

# Synthesis, one run per level
synth-%:
	@mkdir -p build/$*/logs
	$(STAGE) --inputs $(RTL_$*) flow/synth.tcl flow/settings.tcl flow/cell_report.py --outputs build/$*/1_synth.v -- \
	  bash -c 'LEVEL=$* OUT=build/$* RTL="$(RTL_$*)" yosys -c flow/synth.tcl && \
	  LEVEL=$* INPUT=build/$*/1_synth.v REPORT=build/$*/1_synth_cells.txt python3 flow/cell_report.py'

# Floorplan, macros, pins, rows and taps
floorplan-%: synth-%
	$(STAGE) --inputs build/$*/1_synth.v flow/floorplan.py flow/session.py $(SETTINGS) --outputs build/$*/2_floorplan.odb -- \
	  env LEVEL=$* $(OPENROAD_PYTHON) flow/floorplan.py

# The top places its partitions from their routed views, so that it is assembled from exactly the
# databases that the partitions' own sign-off judges.
floorplan-copp_top: synth-copp_top views-copp_slice views-copp_agg
	$(STAGE) --inputs build/copp_top/1_synth.v flow/floorplan_top.py flow/session.py $(SETTINGS) flow/settings_top.tcl flow/partition_views_top.tcl \
	  $(foreach level,copp_slice copp_agg,$(call partition_view,$(level),slow)) \
	  --outputs build/copp_top/2_floorplan.odb -- \
	  env LEVEL=copp_top $(OPENROAD_PYTHON) flow/floorplan_top.py

# Partition views for the top: the partitions' own once they are routed. Estimates from placement
# (make estimate-copp_top) let the top's floorplan be tried before the partitions are routed.
TOP_CORNERS := slow typical fast
# Each view comes with its measured mean register latency (flow/insertion.tcl), which the top's clock
# trees are balanced to.
partition_view = $(if $(wildcard build/$(1)/views/$(1)_$(2).lib),build/$(1)/views/$(1).lef build/$(1)/views/$(1)_$(2).lib build/$(1)/views/$(1)_$(2).insertion,build/$(1)/$(1).lef build/copp_top/estimate/$(1)_$(2).lib build/copp_top/estimate/$(1)_$(2).insertion)
estimate-copp_top: place-copp_slice place-copp_agg
	@mkdir -p build/copp_top/logs
	$(STAGE) --inputs flow/views_top.tcl flow/insertion.tcl flow/corner_top.tcl flow/cell_views.tcl flow/partition_views_top.tcl flow/settings.tcl \
	  $(foreach level,copp_slice copp_agg,build/$(level)/4_place.odb constraints/$(level)_func.sdc) \
	  --outputs $(foreach level,copp_slice copp_agg,$(foreach corner,$(TOP_CORNERS),build/copp_top/estimate/$(level)_$(corner).lib build/copp_top/estimate/$(level)_$(corner).insertion)) -- \
	  bash -c 'for level in copp_slice copp_agg; do for corner in $(TOP_CORNERS); do \
	  PARTITION=$$level CORNER=$$corner $(OPENROAD) flow/views_top.tcl || exit 1; done; done'

# Power grid
pdn-%: floorplan-%
	$(STAGE) --inputs build/$*/2_floorplan.odb flow/pdn.tcl $(SETTINGS) --outputs build/$*/3_pdn.odb -- \
	  env LEVEL=$* $(OPENROAD) flow/pdn.tcl

# The top's grid adds the M8 and M9 mesh and the vias down to its partitions.
pdn-copp_top: floorplan-copp_top
	$(STAGE) --inputs build/copp_top/2_floorplan.odb flow/pdn_top.tcl $(SETTINGS) flow/settings_top.tcl flow/partition_views_top.tcl \
	  --outputs build/copp_top/3_pdn.odb -- \
	  env LEVEL=copp_top $(OPENROAD) flow/pdn_top.tcl

# IR drop of the top's grid from the bump map, first with each partition's current at the centres
# of its straps, as sign-off places it, then spread along them. The partitions' power comes from their
# sign-off runs; before those, name planning figures with PARTITION_MW="copp_slice 32.6 copp_agg 29.8".
grid-copp_top: pdn-copp_top
	OUT=build/copp_top/grid/point $(OPENROAD) flow/grid_top.tcl
	OUT=build/copp_top/grid/spread SPREAD=1 $(OPENROAD) flow/grid_top.tcl

# Scan swap
scan-%: pdn-%
	$(STAGE) --inputs build/$*/3_pdn.odb flow/scan_swap.py flow/session.py $(if $(filter copp_top,$*),$(TOP_SETTINGS),$(SETTINGS)) --outputs build/$*/4_1_scan.odb -- \
	  env LEVEL=$* $(OPENROAD_PYTHON) flow/scan_swap.py

# Global placement
gplace-%: scan-%
	$(STAGE) --inputs build/$*/4_1_scan.odb flow/gplace.tcl flow/timing_setup.tcl constraints/$*_func.sdc $(SETTINGS) \
	  --outputs build/$*/4_2_gplace.odb build/$*/4_2_gplace_legal.odb -- \
	  env LEVEL=$* $(OPENROAD) flow/gplace.tcl

# Spare cell groups on the globally placed database
SPARE_PLAN := flow/spare_cells.csv flow/spare_levels.csv flow/spare_units.csv
spares-%: gplace-%
	$(STAGE) --inputs build/$*/4_2_gplace.odb flow/spares.py $(SPARE_PLAN) --outputs build/$*/4_2_spares.odb -- \
	  env LEVEL=$* $(OPENROAD_PYTHON) flow/spares.py

# Repair, detailed placement, reports, picture and abstract
place-%: spares-%
	$(STAGE) --inputs build/$*/4_2_spares.odb flow/place.tcl flow/mirror.tcl flow/place_report.tcl flow/timing_setup.tcl \
	  constraints/$*_func.sdc $(SETTINGS) --outputs build/$*/4_2_dpl.odb build/$*/4_2_mirror.odb build/$*/4_place.odb -- \
	  bash -c 'LEVEL=$* $(OPENROAD) flow/place.tcl && \
	  DB_IN=build/$*/4_2_dpl.odb DB_OUT=build/$*/4_2_mirror.odb $(OPENROAD) flow/mirror.tcl && \
	  LEVEL=$* $(OPENROAD) flow/place_report.tcl'
	LEVEL=$* INPUT=build/$*/4_place.odb REPORT=build/$*/4_place_cells.txt $(OPENROAD_PYTHON) flow/cell_report.py
	LEVEL=$* $(OPENROAD) flow/path_summary.tcl
	LEVEL=$* $(PYTHON_EXE) flow/image.py

# Floorplan, scan and spare cell checks on the placed database
check-%: place-%
	LEVEL=$* DB=build/$*/4_place.odb $(OPENROAD_PYTHON) flow/check_floorplan.py
	$(OPENROAD_PYTHON) checks/spares.py $*=build/$*/4_place.odb

# CI: the slice through detailed placement, then its floorplan, scan and spare cell checks
# Placement rather than global placement, so that CI sees the spare cells legalized.
ci-flow: check-copp_slice

# CI: sign-off's early checks, on the placed slice and the other levels' netlists
ci-early: place-copp_slice synth-copp_agg synth-copp_top
	signoff run signoff/copp_slice.toml --early build/copp_slice/4_place.odb --out build/ci/copp_slice-early
	signoff run signoff/copp_agg.toml --early build/copp_agg/1_synth.v --out build/ci/copp_agg-early
	signoff run signoff/copp_top.toml --early build/copp_top/1_synth.v --out build/ci/copp_top-early

# Partition back end: scan chains, clock tree, routing, final database, GDS, views and sign-off
PARTITIONS := copp_slice copp_agg
BACKEND := flow/settings.tcl flow/corners.tcl flow/cell_views.tcl flow/timing_setup.tcl flow/hold_pad.tcl

# Scan chains stitched by location
$(addprefix stitch-,$(PARTITIONS)): stitch-%: place-%
	$(STAGE) --inputs build/$*/4_place.odb flow/scan_stitch.py flow/scan_chains.py flow/session.py $(SETTINGS) --outputs build/$*/4_3_stitch.odb -- \
	  env LEVEL=$* $(OPENROAD_PYTHON) flow/scan_stitch.py

# Clock tree and repair at both corners
# optimize_mirroring runs in a session of its own, which repeats exactly (flow/mirror.tcl).
$(addprefix cts-,$(PARTITIONS)): cts-%: stitch-%
	$(STAGE) --inputs build/$*/4_3_stitch.odb flow/cts.tcl flow/tree_report.tcl flow/mirror.tcl flow/cts_report.tcl flow/libs.tcl \
	  $(BACKEND) constraints/$*_func.sdc --outputs build/$*/5_0_tree.odb build/$*/5_cts.odb -- \
	  bash -c 'LEVEL=$* $(OPENROAD) flow/cts.tcl && \
	  DB_IN=build/$*/5_0_tree.odb DB_OUT=build/$*/5_cts.odb $(OPENROAD) flow/mirror.tcl && \
	  LEVEL=$* $(OPENROAD) flow/cts_report.tcl'

# Global route and repair on its parasitics
$(addprefix groute-,$(PARTITIONS)): groute-%: cts-%
	$(STAGE) --inputs build/$*/5_cts.odb flow/groute.tcl $(BACKEND) constraints/$*_func.sdc --outputs build/$*/6_1_groute.odb -- \
	  env LEVEL=$* $(OPENROAD) flow/groute.tcl

# Detailed route
$(addprefix route-,$(PARTITIONS)): route-%: groute-%
	$(STAGE) --inputs build/$*/6_1_groute.odb flow/route.tcl $(BACKEND) --outputs build/$*/6_2_route.odb -- \
	  env LEVEL=$* $(OPENROAD) flow/route.tcl

# Antennas, filler cells and the final database
$(addprefix final-,$(PARTITIONS)): final-%: route-%
	$(STAGE) --inputs build/$*/6_2_route.odb flow/finish.tcl flow/final_steps.tcl $(BACKEND) \
	  --outputs build/$*/6_final.odb build/$*/6_final.def build/$*/6_final.v build/$*/6_final.spef -- \
	  env LEVEL=$* $(OPENROAD) flow/finish.tcl

# Hold ECO on the routed database, which the GDS, views and sign-off then take
# A second round repairs hold on the first round's extraction if that still misses (flow/eco_rounds.sh).
# Run 16's partitions ran the first round alone, with the same flow/eco.tcl.
$(addprefix eco-,$(PARTITIONS)): eco-%: final-%
	$(STAGE) --inputs build/$*/6_final.odb build/$*/6_final.spef flow/eco.tcl flow/eco_steps.tcl flow/final_steps.tcl flow/eco_attempts.sh flow/eco_rounds.sh $(BACKEND) constraints/$*_func.sdc \
	  --outputs build/$*/7_eco.odb build/$*/7_eco.def build/$*/7_eco.v -- \
	  flow/eco_rounds.sh $* flow/eco.tcl

# GDS streamed by KLayout, and a picture of it
$(addprefix gds-,$(PARTITIONS)): gds-%: eco-%
	$(STAGE) --inputs build/$*/7_eco.def flow/gds.py flow/stream.py --outputs build/$*/7_eco.gds -- \
	  env LEVEL=$* INPUT=build/$*/7_eco.def OUTPUT=build/$*/7_eco.gds $(PYTHON_EXE) flow/gds.py

# Sign-off of a routed partition, recorded in runs/signoff.csv
SIGNOFF_ARGS ?= --record
$(addprefix signoff-,$(PARTITIONS)): signoff-%: gds-% views-%
	signoff run signoff/$*.toml $(SIGNOFF_ARGS) --out build/signoff/$*

# Top back end: H-tree, trees below its register taps, tap report, routing, GDS and assembly
TOP_VIEWS = flow/partition_views_top.tcl flow/corners_top.tcl flow/corners.tcl flow/cell_views.tcl flow/settings_top.tcl flow/hold_pad.tcl \
  $(foreach level,copp_slice copp_agg,$(call partition_view,$(level),slow) $(call partition_view,$(level),fast))
TOP_MODES := func shift
tap_report = rm -f $(2) && for corner in $(TOP_CORNERS); do for mode in $(TOP_MODES); do \
  LEVEL=copp_top CORNER=$$corner MODE=$$mode DB=$(1) REPORT=$(2) $(3) $(OPENROAD) flow/taps_top.tcl || exit 1; done; done

# Chains 19 and 20 stitched by location, then port buffers and repeaters on long wires
# The partitions' views give only pin loads here, so the routed views rerun the top from the tree on.
stitch-copp_top: place-copp_top
	$(STAGE) --inputs build/copp_top/4_place.odb flow/scan_stitch_top.py flow/scan_chains.py flow/session.py flow/stitch_top.tcl flow/timing_setup.tcl \
	  constraints/copp_top_func.sdc $(TOP_SETTINGS) flow/settings_top.tcl \
	  flow/mirror.tcl flow/run_top.tcl --outputs build/copp_top/4_3_stitch_dpl.odb build/copp_top/4_3_stitch.odb -- \
	  bash -c 'LEVEL=copp_top $(OPENROAD_PYTHON) flow/scan_stitch_top.py && LEVEL=copp_top $(OPENROAD) flow/stitch_top.tcl && \
	  DB_IN=build/copp_top/4_3_stitch_dpl.odb DB_OUT=build/copp_top/4_3_stitch.odb LEVEL=copp_top SCRIPT=flow/mirror.tcl \
	  $(OPENROAD) flow/run_top.tcl'

cts-copp_top: stitch-copp_top
	$(STAGE) --inputs build/copp_top/4_3_stitch.odb flow/htree_top.py flow/session.py flow/cts_top.tcl flow/clock_top.tcl flow/insertion.tcl flow/timing_setup.tcl \
	  constraints/copp_top_func.sdc $(SETTINGS) $(TOP_VIEWS) \
	  --outputs build/copp_top/5_1_htree.odb build/copp_top/5_cts.odb -- \
	  bash -c 'LEVEL=copp_top $(OPENROAD_PYTHON) flow/htree_top.py && LEVEL=copp_top $(OPENROAD) flow/cts_top.tcl'

taps-copp_top: cts-copp_top
	$(STAGE) --inputs build/copp_top/5_cts.odb flow/taps_top.tcl flow/clock_top.tcl flow/insertion.tcl flow/corner_top.tcl flow/cell_views.tcl \
	  flow/settings.tcl flow/partition_views_top.tcl constraints/copp_top_func.sdc \
	  constraints/copp_top_shift.sdc $(foreach corner,$(TOP_CORNERS),$(foreach level,copp_slice copp_agg,$(call partition_view,$(level),$(corner)))) \
	  --outputs build/copp_top/5_taps.rpt -- \
	  bash -c '$(call tap_report,build/copp_top/5_cts.odb,build/copp_top/5_taps.rpt)'

# Global route, then the H-tree trunks' own guides
groute-copp_top: cts-copp_top
	$(STAGE) --inputs build/copp_top/5_cts.odb flow/groute_top.tcl flow/trunks_top.py flow/session.py flow/eco_steps.tcl flow/timing_setup.tcl constraints/copp_top_func.sdc \
	  $(SETTINGS) $(TOP_VIEWS) --outputs build/copp_top/6_1_groute.odb -- \
	  bash -c 'LEVEL=copp_top $(OPENROAD) flow/groute_top.tcl && LEVEL=copp_top $(OPENROAD_PYTHON) flow/trunks_top.py'

# The top's netlist and estimated parasitics after global routing, for flat timing of a top that is not
# yet routed: make groute_parasitics-copp_top, then make flat FLAT_TOP_STAGE=6_1_groute
groute_parasitics-copp_top: groute-copp_top
	$(STAGE) --inputs build/copp_top/6_1_groute.odb flow/groute_spef_top.tcl flow/final_steps.tcl flow/spef_estimate.py flow/timing_setup.tcl \
	  constraints/copp_top_func.sdc $(SETTINGS) $(TOP_VIEWS) \
	  --outputs build/copp_top/6_1_groute.v build/copp_top/6_1_groute_slow.spef build/copp_top/6_1_groute_fast.spef -- \
	  bash -c 'LEVEL=copp_top $(OPENROAD) flow/groute_spef_top.tcl && python3 flow/spef_estimate.py'

route-copp_top: groute-copp_top
	$(STAGE) --inputs build/copp_top/6_1_groute.odb flow/route_top.tcl $(TOP_SETTINGS) flow/settings_top.tcl \
	  --outputs build/copp_top/6_2_route.odb -- \
	  env LEVEL=copp_top $(OPENROAD) flow/route_top.tcl

final-copp_top: route-copp_top
	$(STAGE) --inputs build/copp_top/6_2_route.odb flow/final_top.tcl flow/final_steps.tcl flow/taps_top.tcl flow/corner_top.tcl flow/clock_top.tcl flow/insertion.tcl flow/timing_setup.tcl constraints/copp_top_func.sdc $(SETTINGS) $(TOP_VIEWS) \
	  $(foreach level,copp_slice copp_agg,$(call partition_view,$(level),typical)) \
	  --outputs build/copp_top/6_final.odb build/copp_top/6_final.def build/copp_top/6_final.v build/copp_top/6_final.spef \
	  $(foreach corner,$(TOP_CORNERS),build/copp_top/6_final_$(corner).spef) -- \
	  bash -c 'LEVEL=copp_top $(OPENROAD) flow/final_top.tcl && \
	  $(call tap_report,build/copp_top/6_final.odb,build/copp_top/6_taps.rpt,SPEF=build/copp_top/6_final.spef)'

# Tap compensation, slew and hold ECO on the routed top, with its retries and a second hold round if
# needed (flow/eco_rounds.sh), then the tap report of the result
eco-copp_top: final-copp_top
	$(STAGE) --inputs build/copp_top/6_final.odb $(foreach corner,slow fast,build/copp_top/6_final_$(corner).spef) flow/eco_top.tcl flow/eco_timing_top.tcl \
	  flow/eco_steps.tcl flow/final_steps.tcl flow/eco_attempts.sh flow/eco_rounds.sh flow/clock_top.tcl flow/insertion.tcl flow/taps_top.tcl flow/corner_top.tcl flow/timing_setup.tcl \
	  flow/budgets_top.tcl flow/port_groups.tcl constraints/copp_slice_func.sdc constraints/copp_agg_func.sdc \
	  constraints/copp_top_func.sdc constraints/copp_top_shift.sdc $(SETTINGS) $(TOP_VIEWS) \
	  $(foreach level,copp_slice copp_agg,$(call partition_view,$(level),typical)) \
	  --outputs build/copp_top/7_eco.odb build/copp_top/7_eco.def build/copp_top/7_eco.v build/copp_top/7_eco.spef \
	  $(foreach corner,$(TOP_CORNERS),build/copp_top/7_eco_$(corner).spef) build/copp_top/7_taps.rpt -- \
	  bash -c 'flow/eco_rounds.sh copp_top flow/eco_top.tcl || exit 1; \
	  $(call tap_report,build/copp_top/7_eco.odb,build/copp_top/7_taps.rpt,SPEF=build/copp_top/7_eco.spef)'

# The assembly takes the partitions' final GDS.
gds-copp_top: eco-copp_top gds-copp_slice gds-copp_agg
	$(STAGE) --inputs build/copp_top/7_eco.def flow/assemble_top.py flow/stream.py $(TOP_VIEWS) build/copp_slice/7_eco.gds build/copp_agg/7_eco.gds \
	  --outputs build/copp_top/7_top.gds build/copp_top/7_eco.gds build/copp_top/7_eco.png -- \
	  env $(PYTHON_EXE) flow/assemble_top.py

# Placement of the top, by the shared scripts on the top's four threads
gplace-copp_top: scan-copp_top
	$(STAGE) --inputs build/copp_top/4_1_scan.odb flow/gplace.tcl flow/run_top.tcl flow/timing_setup.tcl constraints/copp_top_func.sdc $(TOP_SETTINGS) \
	  --outputs build/copp_top/4_2_gplace.odb build/copp_top/4_2_gplace_legal.odb -- \
	  env LEVEL=copp_top SCRIPT=flow/gplace.tcl $(OPENROAD) flow/run_top.tcl

place-copp_top: spares-copp_top
	$(STAGE) --inputs build/copp_top/4_2_spares.odb flow/place.tcl flow/mirror.tcl flow/place_report.tcl flow/run_top.tcl flow/timing_setup.tcl \
	  constraints/copp_top_func.sdc $(TOP_SETTINGS) \
	  --outputs build/copp_top/4_2_dpl.odb build/copp_top/4_2_mirror.odb build/copp_top/4_place.odb -- \
	  bash -c 'LEVEL=copp_top SCRIPT=flow/place.tcl $(OPENROAD) flow/run_top.tcl && \
	  DB_IN=build/copp_top/4_2_dpl.odb DB_OUT=build/copp_top/4_2_mirror.odb LEVEL=copp_top SCRIPT=flow/mirror.tcl $(OPENROAD) flow/run_top.tcl && \
	  LEVEL=copp_top SCRIPT=flow/place_report.tcl $(OPENROAD) flow/run_top.tcl'
	LEVEL=copp_top INPUT=build/copp_top/4_place.odb REPORT=build/copp_top/4_place_cells.txt $(OPENROAD_PYTHON) flow/cell_report.py
	LEVEL=copp_top SCRIPT=flow/path_summary.tcl $(OPENROAD) flow/run_top.tcl
	LEVEL=copp_top $(PYTHON_EXE) flow/image.py

# Floorplan check of the top: channels, the notch, pin edges and utilization
check-copp_top: place-copp_top
	LEVEL=copp_top DB=build/copp_top/4_place.odb $(OPENROAD_PYTHON) flow/check_top.py

# Bump map for sign-off's IR analysis, committed with its generator
bumps-copp_top: pdn-copp_top
	LEVEL=copp_top $(OPENROAD_PYTHON) flow/bumps_top.py

include flow/views.mk
