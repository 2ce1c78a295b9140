# Flat timing of copp_top, both modes at both corners

FLAT_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,flat-$(mode)-$(corner)))

# The script keeps the inputs and their defaults. These settings pass through when they are given:
# FLAT_TOP_STAGE (the top's final stage, 7_eco), FLAT_REPORTS (runs/flat) and FLAT_WORK (build/flat).
export FLAT_TOP_STAGE FLAT_REPORTS FLAT_WORK

# Every session runs, two at a time on two threads each, and any failure fails the target.
.PHONY: flat $(FLAT_RUNS)
flat:
	@$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -k -j2 -Otarget $(FLAT_RUNS) && echo "flat PASS" || \
	  { echo "flat FAIL"; exit 1; }

$(FLAT_RUNS): flat-%:
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  sta -no_init -no_splash -threads 2 -exit checks/flat_timing.tcl

# Hand-off views read back into OpenROAD: every level at every corner and in both modes
# Not part of make checks, since make signoff writes no views. Reports go to build/views_check.
VIEW_CHECKS := $(foreach level,copp_slice copp_agg copp_top,$(foreach corner,slow typical fast,\
  $(foreach mode,func shift,check-views-$(level)-$(corner)-$(mode))))

.PHONY: check-views $(VIEW_CHECKS)
check-views: views
	@$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -k -j4 -Otarget $(VIEW_CHECKS) && echo "check-views PASS" || \
	  { echo "check-views FAIL"; exit 1; }

$(VIEW_CHECKS): check-views-%:
	@mkdir -p build/views_check
	@LEVEL=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) MODE=$(word 3,$(subst -, ,$*)) \
	  openroad -no_init -no_splash -threads 2 -exit checks/views_readback.tcl > build/views_check/$*.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|views_readback)' build/views_check/$*.txt; exit $$status

# Spare cell groups of every level against their plan, on the final databases or on those given as
# LEVEL=PATH, for example SPARES_DBS="copp_slice=build/copp_slice/6_1_groute.odb"
.PHONY: spares
spares:
	openroad -python -no_splash -exit checks/spares.py $(SPARES_DBS)

# The spare check seen to fail: a copy of a routed database without one group must fail the check
# for the missing group, and this target passes only then. A check that stops (run, database) does
# not count as a failure here.
SPARES_DEMO_LEVEL ?= copp_agg
SPARES_DEMO_GROUP ?= groupbucket
SPARES_DEMO_DB ?= build/$(SPARES_DEMO_LEVEL)/7_eco.odb
SPARES_DEMO_BAD := build/spares_bad/$(SPARES_DEMO_LEVEL)_no_$(SPARES_DEMO_GROUP).odb

.PHONY: spares-fail-demo
spares-fail-demo:
	@mkdir -p build/spares_bad
	openroad -python -no_splash -threads 2 -exit checks/spares_remove_group.py $(SPARES_DEMO_DB) $(SPARES_DEMO_GROUP) $(SPARES_DEMO_BAD)
	@openroad -python -no_splash -threads 2 -exit checks/spares.py $(SPARES_DEMO_LEVEL)=$(SPARES_DEMO_BAD) \
	  > build/spares_bad/spares_fail_demo.txt 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|spares)' build/spares_bad/spares_fail_demo.txt; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  $(SPARES_DEMO_LEVEL) groups ' build/spares_bad/spares_fail_demo.txt \
	    && ! grep -qE '^FAIL  [^ ]+ (run|database|plan) ' build/spares_bad/spares_fail_demo.txt; then \
	    echo "spares-fail-demo PASS: the check fails without group $(SPARES_DEMO_GROUP)"; \
	  else echo "spares-fail-demo FAIL: the check did not fail for the missing group $(SPARES_DEMO_GROUP)"; exit 1; fi
