# Proofs of changed copies of the design (tests/proofs/prove.sh). hold_valid_set is the sign-off's surviving
# mutant of the dump engine; read_never_deferred is a copy that differs at the ports, for the check on a bad input.
PROOF_BUILD := $(BUILD)/proofs
PROOF_INPUTS := tests/proofs/prove.sh tests/proofs/miter.ys tests/proofs/dump_miter.sv rtl/correlator_dump.sv

.PHONY: prove prove-fails
prove: $(PROOF_INPUTS) tests/proofs/hold_valid_set.patch
	tests/proofs/prove.sh hold_valid_set $(PROOF_BUILD)

prove-fails: $(PROOF_INPUTS) tests/proofs/read_never_deferred.patch
	checks/expect_miss counterexample_frame tests/proofs/prove.sh read_never_deferred $(PROOF_BUILD)
