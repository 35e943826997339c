SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 8
export THREADS
OPENROAD = openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys
FLOW := flow/common.tcl flow/settings.tcl
TOP_FLOW := $(FLOW) flow/top_settings.tcl

.PHONY: all tile top tile-views views signoff check-floorplan clean-tile clean-top FORCE
.DEFAULT_GOAL := all

all: tile-final top-eco_final views

rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# STAGES
# A stage reruns when the hash of its inputs changes, not when their dates do, because every checkout
# lays the files anew. The stamp is rewritten only when its content differs, so make sees the change.
#   $(1) level, $(2) stage name, $(3) output, $(4) command, $(5) inputs
define stage
build/$(1)/stamps/$(2): $(5) FORCE
	@mkdir -p $$(@D) build/$(1)/logs
	@sha256sum $(5) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(3): build/$(1)/stamps/$(2)
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); export LEVEL=$(1); ( $(4) ) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 build/$(1)/logs/$(2).log; exit 1; }; \
	  echo "$(1): $(2) done in $$$$(( $$$$(date +%s) - start )) s" | tee build/$(1)/logs/$(2).time

$(patsubst bfc_%,%,$(1))-$(2): build/$(1)/$(3)
.PHONY: $(patsubst bfc_%,%,$(1))-$(2)
endef

# Liberty for each corner in a session of its own, then the SDC of each mode, from the final stage $(2)
define write_views
for corner in slow typ fast; do STAGE=$(2) CORNER=$$$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done; \
  for mode in func shift; do STAGE=$(2) MODE=$$$$mode $(OPENROAD) flow/write_sdc.tcl || exit 1; done
endef

# The final database of each level: the top's comes from its ECO stage
FINAL_bfc_tile := 6_final
FINAL_bfc_top := 7_final

# TILE
TILE_SDC := constraints/bfc_tile.sdc
TILE_VIEWS := build/bfc_tile/bfc_tile.lef build/bfc_tile/reports/clock_slow.txt \
  build/bfc_tile/bfc_tile_slow.lib build/bfc_tile/bfc_tile_typ.lib build/bfc_tile/bfc_tile_fast.lib

$(eval $(call stage,bfc_tile,synth,1_synth.v, \
  RTL_FILES="$(call rtl_files,bfc_tile)" $(YOSYS) -c flow/synth.tcl, \
  flow/synth.tcl designs/bfc_tile.json $(call rtl_files,bfc_tile)))
$(eval $(call stage,bfc_tile,floorplan,2_1_floorplan.odb, $(OPENROAD) flow/floorplan.tcl, \
  flow/floorplan.tcl $(FLOW) $(TILE_SDC) build/bfc_tile/1_synth.v))
$(eval $(call stage,bfc_tile,scan,2_2_scan.odb, $(OPENROAD) flow/scan.tcl, \
  flow/scan.tcl $(FLOW) $(TILE_SDC) build/bfc_tile/2_1_floorplan.odb))
$(eval $(call stage,bfc_tile,pins,2_4_pins.odb, $(OPENROAD) flow/pins.tcl, \
  flow/pins.tcl $(FLOW) $(TILE_SDC) build/bfc_tile/2_2_scan.odb))
$(eval $(call stage,bfc_tile,pdn,2_5_pdn.odb, $(OPENROAD) flow/pdn.tcl, \
  flow/pdn.tcl $(FLOW) $(TILE_SDC) build/bfc_tile/2_4_pins.odb))
$(eval $(call stage,bfc_tile,global_place,3_1_global_place.odb, $(OPENROAD) flow/global_place.tcl, \
  flow/global_place.tcl $(FLOW) $(TILE_SDC) build/bfc_tile/2_5_pdn.odb))
$(eval $(call stage,bfc_tile,scan_chains,3_2_scan_chains.odb, $(OPENROAD) flow/scan_chains.tcl, \
  flow/scan_chains.tcl $(FLOW) $(TILE_SDC) build/bfc_tile/3_1_global_place.odb))
$(eval $(call stage,bfc_tile,place,3_place.odb, $(OPENROAD) flow/detail_place.tcl, \
  flow/detail_place.tcl flow/repair.tcl $(FLOW) $(TILE_SDC) build/bfc_tile/3_2_scan_chains.odb))
$(eval $(call stage,bfc_tile,report_place,reports/3_place_summary.txt, STAGE=3_place $(OPENROAD) flow/report.tcl, \
  flow/report.tcl flow/image.py $(FLOW) $(TILE_SDC) build/bfc_tile/3_place.odb))

$(eval $(call stage,bfc_tile,cts,4_cts.odb, $(OPENROAD) flow/clock_tree.tcl, \
  flow/clock_tree.tcl flow/clock_procs.tcl flow/repair.tcl flow/clock_report.tcl $(FLOW) $(TILE_SDC) build/bfc_tile/3_place.odb))
$(eval $(call stage,bfc_tile,route,5_route.odb, $(OPENROAD) flow/route.tcl, \
  flow/route.tcl flow/repair.tcl $(FLOW) $(TILE_SDC) build/bfc_tile/4_cts.odb))
$(eval $(call stage,bfc_tile,final,6_final.gds, $(OPENROAD) flow/finish.tcl, \
  flow/finish.tcl flow/stream.py flow/clock_report.tcl $(FLOW) $(TILE_SDC) build/bfc_tile/5_route.odb))

# Timing views from the routed tile, one corner a session, with the abstract and the tile's own insertion
$(eval $(call stage,bfc_tile,views,bfc_tile_fast.lib, $(call write_views,bfc_tile,6_final), \
  flow/abstract.tcl flow/clock_report.tcl $(FLOW) $(TILE_SDC) build/bfc_tile/6_final.gds))
$(filter-out build/bfc_tile/bfc_tile_fast.lib,$(TILE_VIEWS)): build/bfc_tile/bfc_tile_fast.lib

tile: build/bfc_tile/reports/3_place_summary.txt
tile-views: $(TILE_VIEWS)

# TOP
TOP_SDC := constraints/bfc_top.sdc

$(eval $(call stage,bfc_top,synth,1_synth.v, \
  RTL_FILES="$(call rtl_files,bfc_top)" $(YOSYS) -c flow/synth.tcl, \
  flow/synth.tcl designs/bfc_top.json $(call rtl_files,bfc_top)))
$(eval $(call stage,bfc_top,floorplan,2_1_floorplan.odb, $(OPENROAD) flow/floorplan.tcl, \
  flow/floorplan.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/1_synth.v $(TILE_VIEWS)))
$(eval $(call stage,bfc_top,scan,2_2_scan.odb, $(OPENROAD) flow/scan.tcl, \
  flow/scan.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/2_1_floorplan.odb))
$(eval $(call stage,bfc_top,macros,2_3_macros.odb, $(OPENROAD) flow/macros.tcl, \
  flow/macros.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/2_2_scan.odb))
$(eval $(call stage,bfc_top,pins,2_4_pins.odb, $(OPENROAD) flow/pins.tcl, \
  flow/pins.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/2_3_macros.odb))
$(eval $(call stage,bfc_top,pdn,2_5_pdn.odb, $(OPENROAD) flow/pdn.tcl, \
  flow/pdn.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/2_4_pins.odb))
$(eval $(call stage,bfc_top,global_place,3_1_global_place.odb, $(OPENROAD) flow/global_place.tcl, \
  flow/global_place.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/2_5_pdn.odb $(TILE_VIEWS)))
$(eval $(call stage,bfc_top,scan_chains,3_2_scan_chains.odb, $(OPENROAD) flow/scan_chains.tcl, \
  flow/scan_chains.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/3_1_global_place.odb $(TILE_VIEWS)))
$(eval $(call stage,bfc_top,place,3_place.odb, $(OPENROAD) flow/detail_place.tcl, \
  flow/detail_place.tcl flow/repair.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/3_2_scan_chains.odb $(TILE_VIEWS)))
$(eval $(call stage,bfc_top,report_place,reports/3_place_summary.txt, STAGE=3_place $(OPENROAD) flow/report.tcl, \
  flow/report.tcl flow/image.py $(TOP_FLOW) $(TOP_SDC) build/bfc_top/3_place.odb $(TILE_VIEWS)))

$(eval $(call stage,bfc_top,cts,4_cts.odb, $(OPENROAD) flow/clock_tree.tcl, \
  flow/clock_tree.tcl flow/clock_procs.tcl flow/repair.tcl flow/top_clock.tcl flow/clock_report.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/3_place.odb $(TILE_VIEWS)))
$(eval $(call stage,bfc_top,route_clock,5_0_clock.odb, $(OPENROAD) flow/route_clock.tcl, \
  flow/route_clock.tcl flow/clock_balance.tcl flow/clock_procs.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/4_cts.odb $(TILE_VIEWS)))
$(eval $(call stage,bfc_top,route,5_route.odb, $(OPENROAD) flow/route.tcl, \
  flow/route.tcl flow/repair.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/5_0_clock.odb $(TILE_VIEWS)))
$(eval $(call stage,bfc_top,final,6_final.gds, $(OPENROAD) flow/finish.tcl, \
  flow/finish.tcl flow/stream.py flow/clock_report.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/5_route.odb \
  $(TILE_VIEWS) build/bfc_tile/6_final.gds))

# ECO on the routed top: the leaf buffers that lie far from their flops moved, routed and extracted as
# 6_0_leaf, then in two parts: the clock balance, routed and extracted as 6_2_balance and trimmed
# on those parasitics as 6_4_trim, then slew,
# setup and hold repaired on its parasitics, the changed nets routed again, and the level finished once
# more as 7_final
$(eval $(call stage,bfc_top,eco_leaf,6_0_leaf_move.odb, $(OPENROAD) flow/eco_leaf.tcl, \
  flow/eco_leaf.tcl flow/eco_procs.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/6_final.gds $(TILE_VIEWS)))
$(eval $(call stage,bfc_top,eco_leaf_final,6_0_leaf.gds, FINISH_IN=6_0_leaf_move FINISH_OUT=6_0_leaf $(OPENROAD) flow/finish.tcl, \
  flow/finish.tcl flow/stream.py flow/clock_report.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/6_0_leaf_move.odb \
  $(TILE_VIEWS) build/bfc_tile/6_final.gds))
$(eval $(call stage,bfc_top,eco_clock,6_1_balance.odb, $(OPENROAD) flow/eco_clock.tcl, \
  flow/eco_clock.tcl flow/eco_procs.tcl flow/clock_balance.tcl flow/clock_procs.tcl $(TOP_FLOW) $(TOP_SDC) \
  build/bfc_top/6_0_leaf.gds $(TILE_VIEWS)))
$(eval $(call stage,bfc_top,eco_clock_final,6_2_balance.gds, FINISH_IN=6_1_balance FINISH_OUT=6_2_balance $(OPENROAD) flow/finish.tcl, \
  flow/finish.tcl flow/stream.py flow/clock_report.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/6_1_balance.odb \
  $(TILE_VIEWS) build/bfc_tile/6_final.gds))
$(eval $(call stage,bfc_top,eco_trim,6_3_trim.odb, BALANCE_IN=6_2_balance BALANCE_OUT=6_3_trim BALANCE_ADD=0 $(OPENROAD) flow/eco_clock.tcl, \
  flow/eco_clock.tcl flow/eco_procs.tcl flow/clock_balance.tcl flow/clock_procs.tcl $(TOP_FLOW) $(TOP_SDC) \
  build/bfc_top/6_2_balance.gds $(TILE_VIEWS)))
$(eval $(call stage,bfc_top,eco_trim_final,6_4_trim.gds, FINISH_IN=6_3_trim FINISH_OUT=6_4_trim $(OPENROAD) flow/finish.tcl, \
  flow/finish.tcl flow/stream.py flow/clock_report.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/6_3_trim.odb \
  $(TILE_VIEWS) build/bfc_tile/6_final.gds))
$(eval $(call stage,bfc_top,eco,5_2_eco.odb, $(OPENROAD) flow/eco.tcl, \
  flow/eco.tcl flow/eco_procs.tcl flow/hold.tcl flow/repair.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/6_4_trim.gds $(TILE_VIEWS)))
$(eval $(call stage,bfc_top,eco_final,7_final.gds, FINISH_IN=5_2_eco FINISH_OUT=7_final $(OPENROAD) flow/finish.tcl, \
  flow/finish.tcl flow/stream.py flow/clock_report.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/5_2_eco.odb \
  $(TILE_VIEWS) build/bfc_tile/6_final.gds))
$(eval $(call stage,bfc_top,views,bfc_top_fast.lib, $(call write_views,bfc_top,7_final), \
  flow/abstract.tcl flow/clock_report.tcl $(TOP_FLOW) $(TOP_SDC) build/bfc_top/7_final.gds $(TILE_VIEWS)))

top: build/bfc_top/reports/3_place_summary.txt

# HAND-OFF
# GDS, abstract, Liberty and parasitics for each corner, netlists and the SDC of each mode, for both levels
HANDOFF_CORNERS := slow typ fast

views: build/bfc_tile/bfc_tile_fast.lib build/bfc_top/bfc_top_fast.lib
	@for level in bfc_tile bfc_top; do \
	  final=$$(if [ $$level = bfc_top ]; then echo $(FINAL_bfc_top); else echo $(FINAL_bfc_tile); fi); \
	  mkdir -p build/handoff/$$level; \
	  cp build/$$level/$$final.gds build/handoff/$$level/$$level.gds; \
	  cp build/$$level/$$level.lef build/handoff/$$level/$$level.lef; \
	  cp build/$$level/$$final.v build/handoff/$$level/$$level.v; \
	  cp build/$$level/$${final}_power.v build/handoff/$$level/$${level}_power.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp build/$$level/$${level}_$$corner.lib build/handoff/$$level/ || exit 1; \
	    cp build/$$level/$${final}_$$corner.spef build/handoff/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	  cp build/$$level/$${level}_func.sdc build/$$level/$${level}_shift.sdc build/handoff/$$level/; \
	done
	@ls -l build/handoff/*

# SIGN-OFF
# A clean rebuild of both levels, the sign-off of each and the project's own checks. Every step runs, and
# the target fails if any of them failed.
CHECKS = $(shell $(MAKE) -pRrq -f Makefile : 2>/dev/null | sed -n 's/^\(check-[a-z-]*\):.*/\1/p' | sort -u)

# The tile is judged while the top is built. Both runs use the release bars, which also compare the
# figures with runs/signoff.csv. signoff refuses --record in such a run: after a change that moves the
# figures, record them with a run of its own first (signoff run signoff/NAME.toml --record).
signoff:
	rm -rf build/bfc_tile build/bfc_top build/handoff
	$(MAKE) tile-final tile-views
	@mkdir -p build/signoff; status=0; built=1; \
	  signoff run signoff/bfc_tile.toml --release -j 4 > build/signoff/bfc_tile.log 2>&1 & tile=$$!; \
	  $(MAKE) top-eco_final views || { status=1; built=0; }; \
	  wait $$tile || status=1; \
	  if [ $$built = 1 ]; then signoff run signoff/bfc_top.toml --release -j 8 > build/signoff/bfc_top.log 2>&1 || status=1; fi; \
	  tail -n 3 build/signoff/bfc_tile.log build/signoff/bfc_top.log; \
	  for check in $(CHECKS); do $(MAKE) $$check || status=1; done; \
	  exit $$status

# CHECKS
check-floorplan: build/bfc_tile/3_place.odb build/bfc_top/3_place.odb
	LEVEL=bfc_tile $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=bfc_top $(OPENROAD) scripts/check_floorplan.tcl

clean-tile:
	rm -rf build/bfc_tile

clean-top:
	rm -rf build/bfc_top

FORCE:

# OWN CHECKS
# Four-state reset simulation, reset pins of the flops that drive SRAM inputs, resets that reach the weight
# SRAM command, and scan chain flush
.PHONY: check-reset-sim check-sram-reset check-weight-sram-reset check-scan-flush

check-reset-sim: build/bfc_top/1_synth.v build/bfc_tile/1_synth.v
	scripts/reset_sim.sh rtl
	scripts/reset_sim.sh gate

check-sram-reset: build/bfc_top/1_synth.v $(TILE_VIEWS)
	LEVEL=bfc_top DESIGN=build/bfc_top/1_synth.v $(OPENROAD) scripts/sram_reset_query.tcl
	if [ -f build/bfc_top/3_place.odb ]; then \
	  LEVEL=bfc_top DESIGN=build/bfc_top/3_place.odb $(OPENROAD) scripts/sram_reset_query.tcl; fi

check-weight-sram-reset: build/bfc_top/1_synth.v
	DESIGN=build/bfc_top/1_synth.v $(STA) scripts/weight_sram_reset.tcl
	if [ -f build/bfc_top/3_place.odb ]; then \
	  DESIGN=build/bfc_top/3_place.odb $(OPENROAD) scripts/weight_sram_reset.tcl; fi

check-scan-flush: build/bfc_tile/3_place.odb build/bfc_top/3_place.odb
	scripts/scan_flush.sh bfc_tile
	scripts/scan_flush.sh bfc_top

include ci.mk
include scripts/checks.mk
