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
