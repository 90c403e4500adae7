# equivalence proofs of drawn mutants that no bench can catch

PROOF_DIR ?= $(BUILD)/proofs

.PHONY: proofs

# The second proof must find the counterexample of a mutant that does change the product. The
# sample clear synchronizer with caught never reset is proved equal in functional mode, and the
# same change in test mode, another reset lost, and a top whose sample_alive takes another reset
# must be rejected.
proofs:
	bash tests/proofs/mutant_equiv.sh --rtl rtl/grd_multiply_lane.sv --module grd_multiply_lane \
	  --edit tests/cases/multiply_lane_low_bit0.sed --out $(PROOF_DIR)/multiply_lane_low_bit0
	bash tests/proofs/mutant_equiv.sh --rtl rtl/grd_multiply_lane.sv --module grd_multiply_lane \
	  --edit tests/cases/multiply_lane_high_bit0.sed --out $(PROOF_DIR)/multiply_lane_high_bit0 --expect-different
	bash tests/proofs/sample_clear_equiv.sh --edit tests/cases/pulse_sync_caught_no_reset.sed \
	  --out $(PROOF_DIR)/sample_clear_caught_no_reset
	bash tests/proofs/sample_clear_equiv.sh --edit tests/cases/pulse_sync_caught_no_reset.sed --test-mode \
	  --out $(PROOF_DIR)/sample_clear_caught_no_reset_test_mode --expect-different
	bash tests/proofs/sample_clear_equiv.sh --edit tests/cases/pulse_sync_held_no_reset.sed \
	  --out $(PROOF_DIR)/sample_clear_held_no_reset --expect-different
	bash tests/proofs/sample_clear_equiv.sh --edit tests/cases/pulse_sync_caught_no_reset.sed \
	  --top-edit tests/cases/grd_top_sample_alive_pixel_reset.sed --out $(PROOF_DIR)/sample_clear_alive_pixel_reset \
	  --expect-different
