# obc_top build, included by the main Makefile
#
#   make top-tile-views     the tile's abstract and timing views, from its database
#   make top-synth top-floorplan top-global-place top-place top-cts
#   make top-trunk          the clock trunk routed on its own and fixed
#   make top-balance        leaf trees balanced at global route on the trunk's extraction
#   make top-repair         setup, hold and slew repair on the estimate, the trunk annotated
#   make top-route          the one detailed route of every net round the fixed trunk
#   make top-eco            the ECO stage on the route's extraction; routes only the nets it changed
#   make top-eco2           its second round, on the first round's routed database
#   make top-eco3           its third round, on the second's, with the flat skew rule
#   make top-final          final database, netlist, DEF, SPEF and GDS from the third ECO round
#   make top-ci             synthesis through global placement and the stage checks
#   make top-image          picture of the routed top in runs/obc_top/routed.png
#   make top-image-placed   picture of the placed top in runs/obc_top/placed.png
#   make top-early          early sign-off on the placed database

TOP := $(BUILD)/obc_top
TOP_THREADS := 12
TOP_ENV := LEVEL=obc_top BUILD_DIR=$(TOP) RTL_DIR=$(RTL_DIR) THREADS=$(TOP_THREADS)
TOP_RTL = $(filter-out $(RTL_DIR)/obc_tile%,$(wildcard $(RTL_DIR)/obc_*.sv))
TOP_SETUP := flow/obc_top/setup.tcl
# The stages read the func SDC only (flow/lib/setup.tcl). The shift SDC is read by sign-off and
# written into the hand-off from the final database (scripts/handoff.mk), so it is no stage input.
TOP_SDC := constraints/obc_top.func.sdc
TOP_OPENROAD = $(TOP_ENV) $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) -log

# The views follow the tile's most advanced database. Before its clock tree is built they carry
# no insertion delay (TILE_CLOCK_BUILT = 0).
TILE_VIEW_DB ?= $(TILE)/3_place.odb
TILE_CLOCK_BUILT ?= 0
TOP_VIEWS := $(TOP)/tile/obc_tile.lef $(TOP)/tile/obc_tile_SS.lib $(TOP)/tile/obc_tile_TT.lib \
  $(TOP)/tile/obc_tile_FF.lib
TOP_HANDOFF := $(addprefix $(TOP)/views/obc_top,.lef _SS.lib _TT.lib _FF.lib .v .spef .sdc)

.PHONY: top-tile-views top-synth top-floorplan top-global-place top-place top-cts top-trunk \
  top-balance top-repair top-route top-eco top-eco2 top-eco3 top-final top-views top-ci top-image top-image-placed top-early top-clean

top-tile-views: $(TOP_VIEWS)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-global-place: $(TOP)/3_1_place_gp.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-trunk: $(TOP)/4_2_trunk.odb
top-balance: $(TOP)/5_1_balanced.odb
top-repair: $(TOP)/5_1_repair.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_fix.odb
top-eco2: $(TOP)/5_4_fix.odb
top-eco3: $(TOP)/5_5_fix.odb
top-final: $(TOP)/6_final.gds
top-views: $(TOP_HANDOFF)
top-ci: top-global-place

$(TOP)/views.md5: $(TILE_VIEW_DB) flow/obc_top/abstract.tcl constraints/obc_tile.func.sdc \
  flow/lib/platform.tcl FORCE
	$(stamp)

# With TILE_FINAL = 1 the top takes the routed tile's hand-off views, timed on its extracted
# parasitics. Before that, one timing view a session from TILE_VIEW_DB, so that no corner's
# clock-to-output leaks into another's.
TILE_FINAL ?= 1
ifeq ($(TILE_FINAL),1)
$(TOP_VIEWS) &: $(TILE_VIEWS)
	@mkdir -p $(TOP)/tile
	cp $(filter %.lef %.lib,$(TILE_VIEWS)) $(TOP)/tile/
else
$(TOP_VIEWS) &: $(TOP)/views.md5
	@mkdir -p $(TOP)/logs
	for corner in SS TT FF; do \
	  TILE_DB=$(TILE_VIEW_DB) VIEW_DIR=$(TOP)/tile CORNER=$$corner TILE_CLOCK_BUILT=$(TILE_CLOCK_BUILT) \
	    $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) -log $(TOP)/logs/views_$$corner.log \
	    flow/obc_top/abstract.tcl || exit 1; \
	done
endif

$(TOP)/synth.md5: $(TOP_RTL) $(TOP_VIEWS) flow/lib/synth.tcl $(FLOW_LIB) $(TOP_SETUP) FORCE
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/synth.md5
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/lib/synth.tcl

$(TOP)/floorplan.md5: $(TOP)/1_synth.v $(TOP_VIEWS) flow/obc_top/floorplan.tcl flow/obc_top/macros.tcl \
  flow/obc_top/pins.tcl flow/obc_top/pdn.tcl flow/lib/scan.tcl $(FLOW_SESSION) $(TOP_SETUP) \
  $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.md5
	$(TOP_OPENROAD) $(TOP)/logs/2_floorplan.log flow/obc_top/floorplan.tcl

$(TOP)/global_place.md5: $(TOP)/2_floorplan.odb flow/obc_top/global_place.tcl flow/obc_top/scan.tcl \
  flow/obc_top/checks.tcl flow/lib/scan.tcl \
  $(FLOW_SESSION) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/3_1_place_gp.odb: $(TOP)/global_place.md5
	$(TOP_OPENROAD) $(TOP)/logs/3_1_place_gp.log flow/obc_top/global_place.tcl

$(TOP)/place.md5: $(TOP)/3_1_place_gp.odb flow/obc_top/place.tcl flow/obc_top/paths.tcl flow/obc_top/checks.tcl \
  $(FLOW_SESSION) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/3_place.odb: $(TOP)/place.md5
	$(TOP_OPENROAD) $(TOP)/logs/3_place.log flow/obc_top/place.tcl

$(TOP)/cts.md5: $(TOP)/3_place.odb flow/obc_top/cts.tcl flow/obc_top/clock.tcl flow/obc_top/checks.tcl \
  flow/lib/clock.tcl $(FLOW_SESSION) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/4_cts.odb: $(TOP)/cts.md5
	$(TOP_OPENROAD) $(TOP)/logs/4_cts.log flow/obc_top/cts.tcl

# The closure flow: the clock trunk routed and fixed ahead of every other net (4_2_trunk), the
# leaf trees balanced at global route on the trunk's extraction (5_1_balanced), repair on the
# estimate with the trunk annotated (5_1_repair), one detailed route (5_2_route) and three rounds
# of the ECO stage on the routed extraction (5_3_fix, 5_4_fix, 5_5_fix), the third of which the
# final stage takes.

$(TOP)/trunk.md5: $(TOP)/4_cts.odb flow/obc_top/trunk.tcl flow/obc_top/checks.tcl flow/obc_top/clock.tcl flow/obc_top/rails.tcl \
  $(FLOW_SESSION) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/4_2_trunk.odb: $(TOP)/trunk.md5
	$(TOP_OPENROAD) $(TOP)/logs/4_2_trunk.log flow/obc_top/trunk.tcl

$(TOP)/balance.md5: $(TOP)/4_2_trunk.odb flow/obc_top/balance.tcl flow/obc_top/measure.tcl flow/obc_top/extract.tcl \
  flow/obc_top/checks.tcl flow/obc_top/clock.tcl flow/obc_top/clock_eco.tcl flow/lib/clock.tcl flow/lib/spef_merge.py \
  $(FLOW_SESSION) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/5_1_balanced.odb: $(TOP)/balance.md5
	$(TOP_OPENROAD) $(TOP)/logs/5_1_balanced.log flow/obc_top/balance.tcl

$(TOP)/repair.md5: $(TOP)/5_1_balanced.odb flow/obc_top/repair.tcl flow/obc_top/measure.tcl flow/obc_top/checks.tcl \
  flow/obc_top/clock.tcl flow/obc_top/clock_eco.tcl flow/lib/clock.tcl flow/lib/spef_merge.py $(FLOW_SESSION) \
  $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/5_1_repair.odb: $(TOP)/repair.md5
	$(TOP_OPENROAD) $(TOP)/logs/5_1_repair.log flow/obc_top/repair.tcl

$(TOP)/route_once.md5: $(TOP)/5_1_repair.odb flow/obc_top/route_once.tcl flow/obc_top/checks.tcl \
  $(FLOW_SESSION) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/5_2_route.odb: $(TOP)/route_once.md5
	$(TOP_OPENROAD) $(TOP)/logs/5_2_route.log flow/obc_top/route_once.tcl

# ECO_ROUTE = guided routes every net but the trunk again on its guides, the fallback when the
# changed nets alone do not route.
$(TOP)/eco_fix.md5: $(TOP)/5_2_route.odb flow/obc_top/eco_fix.tcl flow/obc_top/eco_flat_skew.tcl \
  flow/obc_top/clock_sinks.tcl flow/obc_top/extract.tcl flow/obc_top/checks.tcl \
  flow/obc_top/clock.tcl flow/obc_top/clock_eco.tcl flow/obc_top/rails.tcl flow/lib/clock.tcl $(FLOW_SESSION) $(TOP_SETUP) \
  $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/5_3_fix.odb: $(TOP)/eco_fix.md5
	$(TOP_OPENROAD) $(TOP)/logs/5_3_fix.log flow/obc_top/eco_fix.tcl

# A second round of the same stage on the first round's routed database (5_4_fix): the first
# round's repair reads the new clock cells' and changed nets' delays before their route, the
# second reads them routed, and routes again only what it changes.
$(TOP)/eco_fix2.md5: $(TOP)/5_3_fix.odb flow/obc_top/eco_fix.tcl flow/obc_top/eco_flat_skew.tcl \
  flow/obc_top/clock_sinks.tcl flow/obc_top/extract.tcl flow/obc_top/checks.tcl \
  flow/obc_top/clock.tcl flow/obc_top/clock_eco.tcl flow/obc_top/rails.tcl flow/lib/clock.tcl $(FLOW_SESSION) $(TOP_SETUP) \
  $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/5_4_fix.odb: $(TOP)/eco_fix2.md5
	ECO_FROM=5_3_fix ECO_TO=5_4_fix $(TOP_OPENROAD) $(TOP)/logs/5_4_fix.log flow/obc_top/eco_fix.tcl

# A third round (5_5_fix) with the flat skew rule (eco_flat_skew.tcl): SRAM and register clock
# pins read as the flat clock-tree check reads them, at SS alone without derates, and the early
# ones delayed. The first two rounds read late, derated arrivals only, and left the SRAMs
# 108.6 ps before the latest register in the check on top-1.2-2.
$(TOP)/eco_fix3.md5: $(TOP)/5_4_fix.odb flow/obc_top/eco_fix.tcl flow/obc_top/eco_flat_skew.tcl \
  flow/obc_top/clock_sinks.tcl flow/obc_top/extract.tcl flow/obc_top/checks.tcl flow/obc_top/clock.tcl \
  flow/obc_top/clock_eco.tcl flow/obc_top/rails.tcl flow/lib/clock.tcl $(FLOW_SESSION) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/5_5_fix.odb: $(TOP)/eco_fix3.md5
	ECO_FROM=5_4_fix ECO_TO=5_5_fix ECO_FLAT_SKEW=1 $(TOP_OPENROAD) $(TOP)/logs/5_5_fix.log flow/obc_top/eco_fix.tcl

TOP_FINAL_FROM := 5_5_fix

$(TOP)/final.md5: $(TOP)/$(TOP_FINAL_FROM).odb flow/obc_top/final.tcl flow/obc_top/scan.tcl flow/obc_top/checks.tcl \
  flow/lib/scan.tcl $(FLOW_SESSION) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

TOP_FINAL := $(addprefix $(TOP)/6_final,.odb .v .def .sdc .spef)

$(TOP_FINAL) &: $(TOP)/final.md5
	FINAL_FROM=$(TOP_FINAL_FROM) $(TOP_OPENROAD) $(TOP)/logs/6_final.log flow/obc_top/final.tcl

# GDS: the kit's cells, then the tile's own layout. The SRAMs are the platform's abstracts and
# have no layout anywhere, so they stay empty cells. A trial before the tile is routed passes
# TOP_GDS_ALLOW_MISSING=obc_tile, which leaves the tiles empty too.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TOP_CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
TOP_CELL_LEF = $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)
TOP_MACRO_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(TOP)/tile/obc_tile.lef
TILE_GDS ?= $(TILE)/6_final.gds
TOP_GDS_ALLOW_MISSING ?=
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

$(TOP)/6_final.gds: $(TOP)/6_final.def flow/lib/gds.py $(wildcard $(TILE_GDS))
	$(KLAYOUT_PYTHON) flow/lib/gds.py --def $< --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --lef $(TOP_CELL_LEF) $(TOP_MACRO_LEF) --gds $(TOP_CELL_GDS) $(wildcard $(TILE_GDS)) \
	  --allow-missing 'fakeram*' $(TOP_GDS_ALLOW_MISSING) --out $@

# hand-off views of the top, one timing view a session
$(TOP)/handoff.md5: $(TOP_FINAL) flow/lib/views.tcl $(FLOW_LIB) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP_HANDOFF) &: $(TOP)/handoff.md5
	for corner in SS TT FF; do \
	  $(TOP_ENV) CORNER=$$corner $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) \
	    -log $(TOP)/logs/views_top_$$corner.log flow/lib/views.tcl || exit 1; \
	done

top-image: $(TOP)/6_final.def
	@mkdir -p runs/obc_top
	klayout -zz -rd tile_lef=$(abspath $(TOP)/tile/obc_tile.lef) -rd def_file=$< \
	  -rd png=runs/obc_top/routed.png -rd width=2400 -rd routed=1 -r flow/obc_top/image.py

top-image-placed: $(TOP)/3_place.odb
	@mkdir -p runs/obc_top
	$(TOP_ENV) $(OPENROAD) -no_init -exit flow/obc_top/def.tcl
	klayout -zz -rd tile_lef=$(abspath $(TOP)/tile/obc_tile.lef) -rd def_file=$(TOP)/3_place.def \
	  -rd png=runs/obc_top/placed.png -rd width=2400 -r flow/obc_top/image.py

top-early: $(TOP)/3_place.odb
	$(SIGNOFF) run signoff/obc_top.toml --early $< --out $(BUILD)/flow_top_early

top-clean:
	rm -rf $(TOP)
