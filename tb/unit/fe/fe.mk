# =============================================================================
# fe.mk  Front-end receive and offset return unit tests
# =============================================================================

FE_UNIT := tb/unit/fe

.PHONY: fe-test fe-rx-test ofs-test

fe-test: fe-rx-test ofs-test

fe-rx-test:
	python3 $(FE_UNIT)/run_fe.py

ofs-test:
	python3 $(FE_UNIT)/run_ofs.py
