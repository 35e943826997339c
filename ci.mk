# CONTINUOUS INTEGRATION
# The checks of every landing, in about 20 minutes: the model's self-test, the bench,
# coverage and mutants at the top, the tile's bench, the interval-3 simulation, both
# levels through placement with the placement gate and floorplan check, and the
# early sign-off run of each level.
CI_SIGNOFF := signoff run -j 8

.PHONY: ci ci-function ci-flow ci-early

ci: ci-function ci-flow ci-early

ci-function:
	python3 -m unittest discover -s model
	$(CI_SIGNOFF) signoff/bfc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
	$(CI_SIGNOFF) signoff/bfc_tile.toml --only lock,design,bench --out build/signoff/ci_tile
	tests/run_interval3.sh

ci-flow: build/bfc_tile/3_place.odb build/bfc_top/3_place.odb
	LEVEL=bfc_tile STAGE=3_1_global_place $(OPENROAD) scripts/check_placed.tcl
	LEVEL=bfc_top STAGE=3_1_global_place $(OPENROAD) scripts/check_placed.tcl
	$(MAKE) check-floorplan

ci-early: ci-flow
	$(CI_SIGNOFF) signoff/bfc_tile.toml --early build/bfc_tile/3_place.odb --out build/signoff/ci_tile_early
	$(CI_SIGNOFF) signoff/bfc_top.toml --early build/bfc_top/1_synth.v --out build/signoff/ci_top_early
