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
