# CONTINUOUS INTEGRATION
# The checks of every landing, in about 20 minutes: the model's self-test, the bench,
# coverage and mutants at the top, the tile's bench, the interval-3 simulation, the
# tile (the partition) through placement with the placement gate and the floorplan
# check, the top's synthesis with the four-state reset simulation and the weight
# SRAM's reset query, and the early sign-off run of each level. The SRAM-pin reset
# query needs the tile's abstract, which only the routed tile gives, so it runs in
# make signoff; the weight SRAM's query keeps the tile a black box.
CI_SIGNOFF := signoff run -j 8

.PHONY: ci ci-function ci-flow ci-early

ci: ci-function ci-flow ci-early

ci-function:
	python3 -m unittest discover -s model
	$(CI_SIGNOFF) signoff/bfc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
	$(CI_SIGNOFF) signoff/bfc_tile.toml --only lock,design,bench --out build/signoff/ci_tile
	tests/run_interval3.sh

ci-flow: build/bfc_tile/3_place.odb build/bfc_top/1_synth.v
	LEVEL=bfc_tile STAGE=3_place $(OPENROAD) scripts/check_placed.tcl
	LEVEL=bfc_tile $(OPENROAD) scripts/check_floorplan.tcl
	scripts/reset_sim.sh rtl
	scripts/reset_sim.sh gate
	DESIGN=build/bfc_top/1_synth.v $(STA) scripts/weight_sram_reset.tcl

ci-early: ci-flow
	$(CI_SIGNOFF) signoff/bfc_tile.toml --early build/bfc_tile/3_place.odb --out build/signoff/ci_tile_early
	$(CI_SIGNOFF) signoff/bfc_top.toml --early build/bfc_top/1_synth.v --out build/signoff/ci_top_early
