# Implementation flow through placement

SHELL := /bin/bash
LEVELS := copp_slice copp_agg copp_top
SHARED_RTL := rtl/copp_clock_gate.sv rtl/copp_sram_256x64.sv rtl/copp_rf_128x64.sv rtl/copp_rf_64x64.sv rtl/copp_sync.sv
RTL_copp_slice := $(sort $(wildcard rtl/copp_slice*.sv) $(SHARED_RTL))
RTL_copp_agg := $(sort $(wildcard rtl/copp_agg*.sv) $(SHARED_RTL))
RTL_copp_top := $(sort $(wildcard rtl/*.sv))
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
SETTINGS := flow/settings.tcl flow/libs.tcl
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
	$(STAGE) --inputs build/$*/1_synth.v flow/floorplan.py $(SETTINGS) --outputs build/$*/2_floorplan.odb -- \
	  env LEVEL=$* $(OPENROAD_PYTHON) flow/floorplan.py

# The top places its partitions from their abstracts.
floorplan-copp_top: synth-copp_top place-copp_slice place-copp_agg
	$(STAGE) --inputs build/copp_top/1_synth.v flow/floorplan_top.py $(SETTINGS) \
	  $(foreach level,copp_slice copp_agg,build/$(level)/$(level).lef build/$(level)/$(level).lib) \
	  --outputs build/copp_top/2_floorplan.odb -- \
	  env LEVEL=copp_top $(OPENROAD_PYTHON) flow/floorplan_top.py

# Power grid
pdn-%: floorplan-%
	$(STAGE) --inputs build/$*/2_floorplan.odb flow/pdn.tcl $(SETTINGS) --outputs build/$*/3_pdn.odb -- \
	  env LEVEL=$* $(OPENROAD) flow/pdn.tcl

# Scan swap
scan-%: pdn-%
	$(STAGE) --inputs build/$*/3_pdn.odb flow/scan_swap.py $(SETTINGS) --outputs build/$*/4_1_scan.odb -- \
	  env LEVEL=$* $(OPENROAD_PYTHON) flow/scan_swap.py

# Global placement
gplace-%: scan-%
	$(STAGE) --inputs build/$*/4_1_scan.odb flow/gplace.tcl flow/timing_setup.tcl constraints/$*_func.sdc $(SETTINGS) \
	  --outputs build/$*/4_2_gplace.odb build/$*/4_2_gplace_legal.odb -- \
	  env LEVEL=$* $(OPENROAD) flow/gplace.tcl

# Repair, detailed placement, reports, picture and abstract
place-%: gplace-%
	$(STAGE) --inputs build/$*/4_2_gplace.odb flow/place.tcl flow/timing_setup.tcl constraints/$*_func.sdc $(SETTINGS) \
	  --outputs build/$*/4_place.odb -- \
	  env LEVEL=$* $(OPENROAD) flow/place.tcl
	LEVEL=$* INPUT=build/$*/4_place.odb REPORT=build/$*/4_place_cells.txt $(OPENROAD_PYTHON) flow/cell_report.py
	LEVEL=$* $(OPENROAD) flow/path_summary.tcl
	LEVEL=$* $(PYTHON_EXE) flow/image.py

# Floorplan and scan check on the placed database
check-%: place-%
	LEVEL=$* DB=build/$*/4_place.odb $(OPENROAD_PYTHON) flow/check_floorplan.py

# CI: the slice through global placement, then its floorplan and scan check
ci-flow: gplace-copp_slice
	LEVEL=copp_slice DB=build/copp_slice/4_2_gplace_legal.odb $(OPENROAD_PYTHON) flow/check_floorplan.py

# CI: sign-off's early checks, on the placed slice and the other levels' netlists
ci-early: gplace-copp_slice synth-copp_agg synth-copp_top
	signoff run signoff/copp_slice.toml --early build/copp_slice/4_2_gplace_legal.odb --out build/ci/copp_slice-early
	signoff run signoff/copp_agg.toml --early build/copp_agg/1_synth.v --out build/ci/copp_agg-early
	signoff run signoff/copp_top.toml --early build/copp_top/1_synth.v --out build/ci/copp_top-early
