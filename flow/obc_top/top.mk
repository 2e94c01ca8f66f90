# obc_top build, included by the main Makefile
#
#   make top-tile-views     the tile's abstract and timing views, from its database
#   make top-synth top-floorplan top-global-place top-place
#   make top-ci             synthesis through global placement and the stage checks
#   make top-image          picture of the placed top in runs/obc_top/placed.png
#   make top-early          early sign-off on the placed database

TOP := $(BUILD)/obc_top
TOP_THREADS := 4
TOP_ENV := LEVEL=obc_top BUILD_DIR=$(TOP) RTL_DIR=$(RTL_DIR)
TOP_RTL = $(filter-out $(RTL_DIR)/obc_tile%,$(wildcard $(RTL_DIR)/obc_*.sv))
TOP_SETUP := flow/obc_top/setup.tcl
TOP_SDC := constraints/obc_top.func.sdc constraints/obc_top.shift.sdc
TOP_OPENROAD = $(TOP_ENV) $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) -log

# The views follow the tile's most advanced database. Before its clock tree is built they carry
# no insertion delay (TILE_CLOCK_BUILT = 0).
TILE_VIEW_DB ?= $(TILE)/3_place.odb
TILE_CLOCK_BUILT ?= 0
TOP_VIEWS := $(TOP)/tile/obc_tile.lef $(TOP)/tile/obc_tile_SS.lib $(TOP)/tile/obc_tile_TT.lib \
  $(TOP)/tile/obc_tile_FF.lib

.PHONY: top-tile-views top-synth top-floorplan top-global-place top-place top-ci top-image \
  top-early top-clean

top-tile-views: $(TOP_VIEWS)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-global-place: $(TOP)/3_1_place_gp.odb
top-place: $(TOP)/3_place.odb
top-ci: top-global-place

$(TOP)/views.md5: $(TILE_VIEW_DB) flow/obc_top/abstract.tcl constraints/obc_tile.func.sdc \
  flow/lib/platform.tcl FORCE
	$(stamp)

# one timing view a session, so that no corner's clock-to-output leaks into another's
$(TOP_VIEWS) &: $(TOP)/views.md5
	@mkdir -p $(TOP)/logs
	for corner in SS TT FF; do \
	  TILE_DB=$(TILE_VIEW_DB) VIEW_DIR=$(TOP)/tile CORNER=$$corner TILE_CLOCK_BUILT=$(TILE_CLOCK_BUILT) \
	    $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) -log $(TOP)/logs/views_$$corner.log \
	    flow/obc_top/abstract.tcl || exit 1; \
	done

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

$(TOP)/global_place.md5: $(TOP)/2_floorplan.odb flow/obc_top/global_place.tcl flow/obc_top/checks.tcl flow/lib/scan.tcl \
  $(FLOW_SESSION) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/3_1_place_gp.odb: $(TOP)/global_place.md5
	$(TOP_OPENROAD) $(TOP)/logs/3_1_place_gp.log flow/obc_top/global_place.tcl

$(TOP)/place.md5: $(TOP)/3_1_place_gp.odb flow/obc_top/place.tcl flow/obc_top/paths.tcl flow/obc_top/checks.tcl \
  $(FLOW_SESSION) $(TOP_SETUP) $(TOP_SDC) FORCE
	$(stamp)

$(TOP)/3_place.odb: $(TOP)/place.md5
	$(TOP_OPENROAD) $(TOP)/logs/3_place.log flow/obc_top/place.tcl

top-image: $(TOP)/3_place.odb
	@mkdir -p runs/obc_top
	$(TOP_ENV) $(OPENROAD) -no_init -exit flow/obc_top/def.tcl
	klayout -zz -rd tile_lef=$(abspath $(TOP)/tile/obc_tile.lef) -rd def_file=$(TOP)/3_place.def \
	  -rd png=runs/obc_top/placed.png -rd width=2400 -r flow/obc_top/image.py

top-early: $(TOP)/3_place.odb
	$(SIGNOFF) run signoff/obc_top.toml --early $< --out $(BUILD)/flow_top_early

top-clean:
	rm -rf $(TOP)
