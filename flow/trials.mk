# Trials on scratch copies of the routed partitions, outside the release builds

# Spare cell trial on the routed slice: a metal-only change built from one spare group, with its GDS,
# then sign-off's frozen check against the copy that it started from
TRIAL_STAGE ?= build/copp_slice/7_eco
.PHONY: spare-trial spare-trial-frozen
spare-trial:
	@mkdir -p build/trial
	cp $(TRIAL_STAGE).odb build/trial/start.odb
	cp $(TRIAL_STAGE).spef build/trial/start.spef
	cp $(dir $(TRIAL_STAGE))1_synth.v build/trial/1_synth.v
	set -o pipefail; $(OPENROAD_PYTHON) flow/spare_trial.py 2>&1 | tee build/trial/spare_trial.log
	LEVEL=copp_slice INPUT=build/trial/spare_trial.def OUTPUT=build/trial/spare_trial.gds $(PYTHON_EXE) flow/gds.py

spare-trial-frozen:
	signoff run signoff/trials/copp_slice_spare_trial.toml --only frozen --out build/trial/signoff-frozen
