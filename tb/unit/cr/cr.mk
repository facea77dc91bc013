# =============================================================================
# cr.mk  Carrier recovery and receive path unit tests
# =============================================================================

CR_UNIT  := tb/unit/cr
CR_BUILD := build/unit/cr

.PHONY: cr-test cr-sine-check cr-stream-test cr-path-test cr-reset-x cr-synth

cr-test: cr-sine-check cr-stream-test cr-path-test cr-reset-x

# The committed table must be what its generator writes today.
cr-sine-check:
	@mkdir -p $(CR_BUILD)
	python3 scripts/gen_sine.py $(CR_BUILD)/iboc_cr_sine.v
	diff -q $(CR_BUILD)/iboc_cr_sine.v rtl/iboc_cr_sine.v

cr-stream-test:
	python3 $(CR_UNIT)/run_cr.py

cr-path-test:
	python3 $(CR_UNIT)/run_path.py

cr-reset-x:
	$(CR_UNIT)/run_reset_x.sh

cr-synth:
	$(CR_UNIT)/synth_units.sh
