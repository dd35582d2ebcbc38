# Proofs of changed copies of the design (tests/proofs/prove.sh). hold_valid_set is the sign-off's surviving
# mutant of the dump engine; read_never_deferred is a copy that differs at the ports, for the check on a bad input.
PROOF_BUILD := $(BUILD)/proofs
PROOF_INPUTS := tests/proofs/prove.sh tests/proofs/miter.ys tests/proofs/dump_miter.sv rtl/correlator_dump.sv

.PHONY: prove prove-fails
prove: $(PROOF_INPUTS) tests/proofs/hold_valid_set.patch
	tests/proofs/prove.sh hold_valid_set $(PROOF_BUILD)

prove-fails: $(PROOF_INPUTS) tests/proofs/read_never_deferred.patch
	checks/expect_miss counterexample_frame tests/proofs/prove.sh read_never_deferred $(PROOF_BUILD)

# Mutant 91 of the core bridge (error_at_request) against the bridge, with result_error compared only while
# result_valid is 1, and the AXI slave's use of result_error only with result_valid. answer_without_error and
# error_without_valid differ where each proof compares, for the checks on a bad input.
BRIDGE_PROOF_BUILD := $(BUILD)/proofs_bridge
BRIDGE_PROOF_INPUTS := tests/proofs/prove_bridge.sh tests/proofs/clock_gate_open.sv tests/proofs/gate_hold.sv \
	tests/proofs/bridge_miter.sv tests/proofs/bridge_miter.ys tests/proofs/slave_miter.sv tests/proofs/slave_miter.ys \
	rtl/core_bridge.sv rtl/axi_slave.sv rtl/axi_skid.sv rtl/axi_decode.sv rtl/sync_2ff.sv
PROVE_BRIDGE := tests/proofs/prove_bridge.sh

.PHONY: prove-bridge prove-bridge-fails
prove-bridge: $(BRIDGE_PROOF_INPUTS) tests/proofs/error_at_request.patch
	$(PROVE_BRIDGE) bridge error_at_request $(BRIDGE_PROOF_BUILD)
	$(PROVE_BRIDGE) slave rtl $(BRIDGE_PROOF_BUILD)

prove-bridge-fails: $(BRIDGE_PROOF_INPUTS) tests/proofs/answer_without_error.patch tests/proofs/error_without_valid.patch
	checks/expect_miss counterexample_frame $(PROVE_BRIDGE) bridge answer_without_error $(BRIDGE_PROOF_BUILD)
	checks/expect_miss counterexample_frame $(PROVE_BRIDGE) slave error_without_valid $(BRIDGE_PROOF_BUILD)
