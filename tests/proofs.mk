# Proof that mutant 91 changes no read of rest_q

BUILD ?= build
RTL_DIR ?= rtl
SBY ?= sby

.PHONY: mutant-proof

PROOF_DIR := $(BUILD)/proofs/91
PROOF_PATCH ?= tests/lockstep/mutant_91.patch

# Patch a copy of the sequencer, add the ghost register and its assertions, and prove them by induction.
# PROOF_PATCH=none proves the same on the unmutated sequencer, which must fail.
mutant-proof: tests/proofs/rest_parity.sv tests/proofs/mutant_91.sby $(RTL_DIR)/tnr_sequencer.sv
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/src/rtl
	cp $(RTL_DIR)/tnr_sequencer.sv $(PROOF_DIR)/src/rtl/
	@if [ "$(PROOF_PATCH)" != none ]; then \
		echo "mutant-proof: applying $(PROOF_PATCH)"; \
		patch -d $(PROOF_DIR)/src -p1 -s < $(PROOF_PATCH) || exit 1; \
	fi
	sed '$$d' $(PROOF_DIR)/src/rtl/tnr_sequencer.sv | sed '$$d' > $(PROOF_DIR)/tnr_sequencer.sv
	tail -n 2 $(PROOF_DIR)/src/rtl/tnr_sequencer.sv | grep -q '^endmodule' || { echo "mutant-proof: the sequencer does not end with endmodule"; exit 1; }
	cat tests/proofs/rest_parity.sv >> $(PROOF_DIR)/tnr_sequencer.sv
	printf '\nendmodule\n' >> $(PROOF_DIR)/tnr_sequencer.sv
	cp tests/proofs/mutant_91.sby $(PROOF_DIR)/
	@echo "mutant-proof: proving the rest_q parity by induction"
	cd $(PROOF_DIR) && $(SBY) -f mutant_91.sby > sby.log 2>&1; status=$$?; tail -n 4 sby.log; exit $$status
