# Hand-off of both levels, included by the main Makefile
#
#   make handoff          GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and an SDC for each mode,
#                         in HANDOFF_DIR/obc_tile and HANDOFF_DIR/obc_top
#   make handoff-check    each level's views read back, its netlist linked and each SDC read
#   make handoff-selftest the tile's checks on its hand-off and on copies with a bad SDC
#
# The views are the files of tile-gds, tile-views, top-final and top-views, so make handoff builds
# what is missing or stale. HANDOFF_TILE_FROM and HANDOFF_TOP_FROM can point at a copy of a
# level's build folder instead, which is then taken as it is. handoff-check never builds.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_TILE_FROM ?= $(TILE)
HANDOFF_TOP_FROM ?= $(TOP)
HANDOFF_THREADS ?= 3

HANDOFF_TILE := $(HANDOFF_DIR)/obc_tile
HANDOFF_TOP := $(HANDOFF_DIR)/obc_top
HANDOFF_VIEWS := .gds .lef _SS.lib _TT.lib _FF.lib .v .spef .func.sdc .shift.sdc
HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/obc_tile,$(HANDOFF_VIEWS))
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/obc_top,$(HANDOFF_VIEWS))
HANDOFF_TILE_UNDER_TOP := obc_tile.lef obc_tile_SS.lib obc_tile_TT.lib obc_tile_FF.lib

.PHONY: handoff handoff-check

# The top is handed off only on the tile views that it was built on.
handoff: $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS)
	@for view in $(HANDOFF_TILE_UNDER_TOP); do \
	  if ! cmp -s $(HANDOFF_TOP_FROM)/tile/$$view $(HANDOFF_TILE)/$$view; then \
	    echo "FAIL  $(HANDOFF_TOP_FROM)/tile/$$view differs from the tile's hand-off"; exit 1; \
	  fi; \
	done
	@echo "handoff: $(words $^) views in $(HANDOFF_TILE) and $(HANDOFF_TOP)"

# tile
$(HANDOFF_TILE)/%: $(HANDOFF_TILE_FROM)/views/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/obc_tile.gds: $(HANDOFF_TILE_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/obc_tile.func.sdc: $(HANDOFF_TILE_FROM)/views/obc_tile.sdc
	@mkdir -p $(@D)
	cp $< $@

# No stage writes a shift SDC, so it is written here from the final database as the final
# stage writes func, with the port budgets on the routed clock.
$(HANDOFF_TILE)/obc_tile.shift.sdc: $(HANDOFF_TILE_FROM)/6_final.odb constraints/obc_tile.shift.sdc \
  scripts/handoff_sdc.tcl $(FLOW_LIB) $(TILE_SETUP)
	@mkdir -p $(HANDOFF_DIR)/logs
	LEVEL=obc_tile BUILD_DIR=$(HANDOFF_TILE_FROM) MODE_SDC=constraints/obc_tile.shift.sdc OUT=$@ \
	  $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/obc_tile.shift.log \
	  scripts/handoff_sdc.tcl

# top
$(HANDOFF_TOP)/%: $(HANDOFF_TOP_FROM)/views/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/obc_top.gds: $(HANDOFF_TOP_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/obc_top.func.sdc: $(HANDOFF_TOP_FROM)/views/obc_top.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/obc_top.shift.sdc: $(HANDOFF_TOP_FROM)/6_final.odb constraints/obc_top.shift.sdc \
  $(addprefix $(HANDOFF_TOP_FROM)/tile/,$(HANDOFF_TILE_UNDER_TOP)) scripts/handoff_sdc.tcl $(FLOW_LIB) \
  $(TOP_SETUP)
	@mkdir -p $(HANDOFF_DIR)/logs
	LEVEL=obc_top BUILD_DIR=$(HANDOFF_TOP_FROM) MODE_SDC=constraints/obc_top.shift.sdc OUT=$@ \
	  $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/obc_top.shift.log \
	  scripts/handoff_sdc.tcl

# check: one session a level and mode, as the SDCs of two modes don't mix in one
HANDOFF_CHECKS := obc_tile-func obc_tile-shift obc_top-func obc_top-shift

.PHONY: $(addprefix handoff-check-,$(HANDOFF_CHECKS))
handoff-check: $(addprefix handoff-check-,$(HANDOFF_CHECKS))

$(addprefix handoff-check-,$(HANDOFF_CHECKS)): handoff-check-%:
	$(call check_step,handoff_$*,HANDOFF_DIR=$(HANDOFF_DIR) LEVEL=$(firstword $(subst -, ,$*)) \
	  MODE=$(lastword $(subst -, ,$*)) $(CHECK_OPENROAD) scripts/handoff_check.tcl)

# self-test: the tile's func check passes on the hand-off and fails on a copy whose func SDC is
# cut in half, and its shift check fails on a copy whose shift SDC holds scan_en at 1 on the
# port, which leaves every register behind a clock gate unclocked
HANDOFF_BAD = $(CHECK_DIR)/handoff_bad

.PHONY: handoff-selftest
handoff-selftest:
	@$(MAKE) --no-print-directory handoff-check-obc_tile-func > /dev/null \
	  && echo "pass  handoff-check-obc_tile-func passed on $(HANDOFF_TILE)" \
	  || { echo "FAIL  handoff-check-obc_tile-func failed on $(HANDOFF_TILE)"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/obc_tile
	@for file in $(abspath $(HANDOFF_TILE_VIEWS)); do ln -s $$file $(HANDOFF_BAD)/obc_tile/; done
	rm $(HANDOFF_BAD)/obc_tile/obc_tile.func.sdc
	head -c $$(($$(stat -c %s $(HANDOFF_TILE)/obc_tile.func.sdc) / 2)) $(HANDOFF_TILE)/obc_tile.func.sdc \
	  > $(HANDOFF_BAD)/obc_tile/obc_tile.func.sdc
	@if $(MAKE) --no-print-directory handoff-check-obc_tile-func HANDOFF_DIR=$(HANDOFF_BAD) \
	  CHECK_DIR=$(HANDOFF_BAD); then echo "FAIL  handoff-check-obc_tile-func passed on a cut SDC"; exit 1; \
	else echo "pass  handoff-check-obc_tile-func failed on a cut SDC"; fi
	rm $(HANDOFF_BAD)/obc_tile/obc_tile.shift.sdc
	{ cat $(HANDOFF_TILE)/obc_tile.shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } \
	  > $(HANDOFF_BAD)/obc_tile/obc_tile.shift.sdc
	@if $(MAKE) --no-print-directory handoff-check-obc_tile-shift HANDOFF_DIR=$(HANDOFF_BAD) \
	  CHECK_DIR=$(HANDOFF_BAD); then echo "FAIL  handoff-check-obc_tile-shift passed with scan_en held on the port"; exit 1; \
	else echo "pass  handoff-check-obc_tile-shift failed with scan_en held on the port"; fi
