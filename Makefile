# Consuegra-CoPP

.PHONY: help
help:
	@echo "make synth-LEVEL floorplan-LEVEL pdn-LEVEL place-LEVEL check-LEVEL  (LEVEL: copp_slice copp_agg copp_top)"
	@echo "make flow        every level through placement"
	@echo "make ci-flow     copp_slice through global placement with its checks"
	@echo "make ci-early    sign-off's early checks at every level"

include flow/flow.mk
