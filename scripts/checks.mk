# FLAT AND CROSS-LEVEL CHECKS
# Flat timing and clock insertion read each level's final netlist and parasitics from the sign-off runs
# (override with TOP_NETLIST, TILE_NETLIST, TOP_SPEF and TILE_SPEF). Net length and the abstract read the
# final databases (ODB, TILE_DB, TOP_DB).
.PHONY: check-flat-timing check-clock-insertion check-net-length check-tile-abstract

STA = sta -no_init -no_splash -threads $(THREADS) -exit

check-flat-timing:
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner $(STA) scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

check-clock-insertion:
	$(STA) scripts/clock_insertion.tcl

check-net-length:
	$(OPENROAD) scripts/net_length.tcl

check-tile-abstract:
	$(OPENROAD) scripts/tile_abstract.tcl
