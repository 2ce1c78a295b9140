# Consuegra-CoPP

.PHONY: help
help:
	@echo "make synth-LEVEL floorplan-LEVEL pdn-LEVEL spares-LEVEL place-LEVEL check-LEVEL  (LEVEL: copp_slice copp_agg copp_top)"
	@echo "make flow        every level through placement"
	@echo "make ci-flow     copp_slice through placement with its checks"
	@echo "make ci-early    sign-off's early checks at every level"

include flow/flow.mk
include checks/checks.mk
include flow/trials.mk

# Project checks on the final databases: flat timing in both modes at both corners, the targets that
# sign-off does not measure, the top's IR drop with each partition's current spread along its straps
# (it reads the instance power of the top's sign-off run), the scan shift simulation and the spare
# cells. Every check runs, and any failure fails.
.PHONY: checks
checks:
	@status=0; \
	$(MAKE) --no-print-directory flat || status=1; \
	openroad -python -no_splash -exit checks/targets.py || status=1; \
	DB=build/copp_top/7_eco.odb POWER=build/signoff/copp_top/power/instances.tsv SPREAD=1 OUT=build/copp_top/grid/final \
	  openroad -no_init -no_splash -exit flow/grid_top.tcl || status=1; \
	python3 checks/scan_shift.py || status=1; \
	openroad -python -no_splash -exit checks/spares.py || status=1; \
	if [ $$status -ne 0 ]; then echo "checks FAIL"; else echo "checks PASS"; fi; \
	exit $$status

# Host and tool versions, for the run record
.PHONY: host-info
host-info:
	@mkdir -p build
	flow/host_info.sh > build/host.txt

# Every level from synthesis to GDS and its sign-off run, then the project checks
.PHONY: signoff
signoff: host-info signoff-copp_slice signoff-copp_agg gds-copp_top bumps-copp_top
	signoff run signoff/copp_top.toml $(SIGNOFF_ARGS) --out build/signoff/copp_top
	$(MAKE) checks
