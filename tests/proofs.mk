# Proofs that a surviving mutant of the sign-off check changes no port of its unit

PROOF_DIR ?= build/proofs
PROOF_SECONDS ?= 3600

.PHONY: proofs proof-bridge-reset

proofs: proof-bridge-reset

# Mutant 1 (u_ack_sync's first stage without reset) against the bridge as it
# is, with both clocks running and each reset held for its specified length.
# The prove task must pass, and the cover task must reach a transfer that
# ends without error, or the assumptions could hide a difference.
bridge_proof_dir := $(PROOF_DIR)/bridge_reset

proof-bridge-reset:
	rm -rf $(bridge_proof_dir)
	mkdir -p $(bridge_proof_dir)
	python3 tests/mutants/mutate.py 1 --suffix _mutant --out $(bridge_proof_dir)/mutant \
		rtl/ecr_sync.sv rtl/ecr_apb_bridge.sv
	cp $(bridge_proof_dir)/mutant/ecr_sync.sv $(bridge_proof_dir)/mutant_ecr_sync.sv
	cp $(bridge_proof_dir)/mutant/ecr_apb_bridge.sv $(bridge_proof_dir)/mutant_ecr_apb_bridge.sv
	cp rtl/ecr_sync.sv rtl/ecr_reset_sync.sv rtl/ecr_apb_bridge.sv \
		tests/mutants/bridge_reset_check.v tests/mutants/bridge_reset.sby $(bridge_proof_dir)/
	cd $(bridge_proof_dir) && timeout $(PROOF_SECONDS) sby -f bridge_reset.sby prove cover \
		> sby.log 2>&1 || { tail -n 20 sby.log; echo "proof-bridge-reset: failed"; exit 1; }
	@grep -h 'DONE' $(bridge_proof_dir)/sby.log
