# Warbler-RQN build

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
THREADS      ?= 8
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build
RTL_DIR      ?= rtl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Extra options of the whole sign-off runs, such as --record
SIGNOFF_FLAGS ?=

include tools/tools.mk

export FLOW_ROOT := $(CURDIR)
export PLATFORM_DIR THREADS FLOW_HOOKS

HOOKS       = $(wildcard tools/hooks/*.tcl)
FLOW_COMMON = flow/lib/common.tcl $(HOOKS)
SYNTH_COMMON = flow/lib/common.tcl
VIEW_CORNERS = SS TT FF

# Stage that the abstract and timing views are written from
VIEW_STAGE_rqn_tile ?= 6_final
VIEW_STAGE_warbler_rqn ?= 3_place

# Top-level inputs from the tile
HARD_BLOCKS_warbler_rqn = rqn_tile
HARD_VIEWS_warbler_rqn = $(BUILD)/rqn_tile/views/rqn_tile.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rqn_tile/views/rqn_tile_$(corner).lib)

.PHONY: help
help:
	@echo "Tile targets: synth-tile floorplan-tile place-global-tile place-tile views-tile picture-tile ci-tile equiv-tile early-tile"
	@echo "Any block: make BLOCK_NAME/STAGE, for example make build/rqn_tile/3_place.odb"

# Stages of one block
# $(1) is the block name
define block_rules

$(BUILD)/$(1)/rtl.f: FORCE
	@$(PYTHON) scripts/rtl_files.py --rtl $(RTL_DIR) $(1) $$@ $(foreach hard,$(HARD_BLOCKS_$(1)),--blackbox $(hard))

# Synthesis
$(BUILD)/$(1)/stamps/synth.sha: $(BUILD)/$(1)/rtl.f $(HARD_VIEWS_$(1)) FORCE
	@$(PYTHON) scripts/stage_hash.py $$@ --text "$(SYNTH_VERSION)" @$(BUILD)/$(1)/rtl.f $(BUILD)/$(1)/rtl.f \
	  flow/$(1)/setup.tcl $(SYNTH_COMMON) tools/synth.tcl $(wildcard constraints/$(1).*.sdc) $(HARD_VIEWS_$(1))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $(BUILD)/$(1)/logs
	BLOCK=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) $(SYNTH_RUN) 2>&1 | tee $(BUILD)/$(1)/logs/1_synth.log

# Floorplan, power grid, taps and scan flops
$(BUILD)/$(1)/stamps/floorplan.sha: $(BUILD)/$(1)/1_synth.v FORCE
	@$(PYTHON) scripts/stage_hash.py $$@ --text "$(PNR_VERSION)" $$< flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/power_grid.tcl) \
	  $(FLOW_COMMON) flow/lib/floorplan.tcl scripts/scan_swap.tcl $(wildcard constraints/$(1).*.sdc) $(HARD_VIEWS_$(1))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha
	@mkdir -p $(BUILD)/$(1)/logs
	BLOCK=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) $(PNR_RUN) flow/lib/floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/logs/2_floorplan.log

# Global placement with scan stitching
$(BUILD)/$(1)/stamps/place_global.sha: $(BUILD)/$(1)/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $$@ --text "$(PNR_VERSION)" $$< flow/$(1)/setup.tcl \
	  $(FLOW_COMMON) flow/lib/place_global.tcl flow/lib/checks.tcl scripts/scan_stitch.tcl $(wildcard constraints/$(1).*.sdc)

$(BUILD)/$(1)/3_1_place_gp.odb: $(BUILD)/$(1)/stamps/place_global.sha
	BLOCK=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) $(PNR_RUN) flow/lib/place_global.tcl 2>&1 | tee $(BUILD)/$(1)/logs/3_1_place_gp.log

# Legalization and repair
$(BUILD)/$(1)/stamps/place.sha: $(BUILD)/$(1)/3_1_place_gp.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $$@ --text "$(PNR_VERSION)" $$< flow/$(1)/setup.tcl \
	  $(FLOW_COMMON) flow/lib/place_detail.tcl $(wildcard constraints/$(1).*.sdc)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/place.sha
	BLOCK=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) $(PNR_RUN) flow/lib/place_detail.tcl 2>&1 | tee $(BUILD)/$(1)/logs/3_place.log

# Clock tree
$(BUILD)/$(1)/stamps/cts.sha: $(BUILD)/$(1)/3_place.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $$@ --text "$(PNR_VERSION)" $$< flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
	  $(FLOW_COMMON) flow/lib/cts.tcl $(wildcard constraints/$(1).*.sdc)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/cts.sha
	BLOCK=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) $(PNR_RUN) flow/lib/cts.tcl 2>&1 | tee $(BUILD)/$(1)/logs/4_cts.log

# Global route with repair on the routes
$(BUILD)/$(1)/stamps/grt.sha: $(BUILD)/$(1)/4_cts.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $$@ --text "$(PNR_VERSION)" $$< flow/$(1)/setup.tcl \
	  $(FLOW_COMMON) flow/lib/global_route.tcl $(wildcard constraints/$(1).*.sdc)

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/stamps/grt.sha
	BLOCK=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) $(PNR_RUN) flow/lib/global_route.tcl 2>&1 | tee $(BUILD)/$(1)/logs/5_1_grt.log

# Detailed route and repair on extracted wires
$(BUILD)/$(1)/stamps/route.sha: $(BUILD)/$(1)/5_1_grt.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $$@ --text "$(PNR_VERSION)" $$< flow/$(1)/setup.tcl \
	  $(FLOW_COMMON) flow/lib/detail_route.tcl $(wildcard constraints/$(1).*.sdc)

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/stamps/route.sha
	BLOCK=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) $(PNR_RUN) flow/lib/detail_route.tcl 2>&1 | tee $(BUILD)/$(1)/logs/5_2_route.log

# Setup ECO on the routed database at the slow corner
$(BUILD)/$(1)/stamps/eco.sha: $(BUILD)/$(1)/5_2_route.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $$@ --text "$(PNR_VERSION)" $$< flow/$(1)/setup.tcl \
	  $(FLOW_COMMON) flow/lib/eco.tcl $(wildcard constraints/$(1).*.sdc)

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/stamps/eco.sha
	BLOCK=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) $(PNR_RUN) flow/lib/eco.tcl 2>&1 | tee $(BUILD)/$(1)/logs/5_3_eco.log

# Fill, extraction and the final database, DEF, netlist and SPEF
$(BUILD)/$(1)/stamps/final.sha: $(BUILD)/$(1)/5_3_eco.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $$@ --text "$(PNR_VERSION)" $$< flow/$(1)/setup.tcl \
	  $(FLOW_COMMON) flow/lib/final.tcl $(wildcard constraints/$(1).*.sdc)

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/final.sha
	BLOCK=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) $(PNR_RUN) flow/lib/final.tcl 2>&1 | tee $(BUILD)/$(1)/logs/6_final.log

$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/6_final.layouts: $(BUILD)/$(1)/6_final.odb

# GDS merge by KLayout, with the cells' own layouts as instances
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.layouts flow/lib/stream_gds.py \
  $(foreach hard,$(HARD_BLOCKS_$(1)),$(BUILD)/$(hard)/6_final.gds)
	$(KLAYOUT_PYTHON) flow/lib/stream_gds.py --def $(BUILD)/$(1)/6_final.def --layouts $(BUILD)/$(1)/6_final.layouts \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(1) --out $$@.part 2>&1 | tee $(BUILD)/$(1)/logs/6_gds.log
	mv $$@.part $$@

# Abstract and one timing view a corner, each in a session of its own
$(BUILD)/$(1)/stamps/views.sha: $(BUILD)/$(1)/$(VIEW_STAGE_$(1)).odb FORCE
	@$(PYTHON) scripts/stage_hash.py $$@ --text "$(PNR_VERSION) $(VIEW_STAGE_$(1))" $$< flow/$(1)/setup.tcl \
	  $(FLOW_COMMON) flow/lib/views.tcl $(wildcard constraints/$(1).*.sdc) \
	  $(wildcard $(BUILD)/$(1)/$(VIEW_STAGE_$(1)).spef)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/stamps/views.sha
	@mkdir -p $(BUILD)/$(1)/views
	set -e; for corner in $(VIEW_CORNERS); do \
	  BLOCK=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) VIEW_STAGE=$(VIEW_STAGE_$(1)) VIEW_CORNER=$$$$corner \
	    $(PNR_RUN) flow/lib/views.tcl 2>&1 | tee $(BUILD)/$(1)/logs/5_views_$$$$corner.log; \
	done

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib): $(BUILD)/$(1)/views/$(1).lef

endef

$(eval $(call block_rules,rqn_tile))
$(eval $(call block_rules,warbler_rqn))

include flow/warbler_rqn/rules.mk
include flow/checks.mk
include flow/targets.mk
include flow/handoff.mk

# Tile targets
TILE = $(BUILD)/rqn_tile

.PHONY: synth-tile floorplan-tile place-global-tile place-tile cts-tile grt-tile route-tile eco-tile final-tile gds-tile views-tile
.PHONY: picture-tile routed-picture-tile ci-tile equiv-tile early-tile signoff-tile renew-views
synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
place-global-tile: $(TILE)/3_1_place_gp.odb
place-tile: $(TILE)/3_place.odb
cts-tile: $(TILE)/4_cts.odb
grt-tile: $(TILE)/5_1_grt.odb
route-tile: $(TILE)/5_2_route.odb
eco-tile: $(TILE)/5_3_eco.odb
final-tile: $(TILE)/6_final.odb
gds-tile: $(TILE)/6_final.gds
views-tile: $(TILE)/views/rqn_tile.lef

# Picture of the placed tile, drawn by OpenROAD from the DEF and cut to 16
# colours, which keeps it near 100 KB
picture-tile: $(TILE)/3_place.odb
	DEF=$(CURDIR)/$(TILE)/3_place.def IMAGE=$(CURDIR)/$(TILE)/rqn_tile_placed.png BLOCK=rqn_tile BUILD_DIR=$(CURDIR)/$(TILE) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl
	convert $(TILE)/rqn_tile_placed.png -colors 16 -strip runs/rqn_tile_placed.png
	@ls -l runs/rqn_tile_placed.png

# Picture of the routed tile, with its wiring over the cells
routed-picture-tile: $(TILE)/6_final.def
	DEF=$(CURDIR)/$(TILE)/6_final.def IMAGE=$(CURDIR)/$(TILE)/rqn_tile_routed.png PICTURE=routed BLOCK=rqn_tile \
	  BUILD_DIR=$(CURDIR)/$(TILE) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl
	convert $(TILE)/rqn_tile_routed.png -colors 16 -strip runs/rqn_tile_routed.png
	@ls -l runs/rqn_tile_routed.png

# Copy the tile's views into views/rqn_tile, where they are committed for
# integration. Sign-off compares the copies with the views just built.
COMMITTED_VIEWS = views/rqn_tile

renew-views: $(HARD_VIEWS_warbler_rqn)
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(HARD_VIEWS_warbler_rqn) $(COMMITTED_VIEWS)/
	@ls -l $(COMMITTED_VIEWS)

# Whole sign-off of the routed tile
signoff-tile: $(TILE)/6_final.gds $(TILE)/1_synth.v
	signoff run signoff/rqn_tile.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rqn_tile_full

# Continuous integration: the tile through global placement, held to its checks
ci-tile: $(TILE)/3_1_place_gp.odb
	$(PYTHON) scripts/check_reports.py $(TILE)/reports/ci

# Placed netlist against the RTL, with scan held off
equiv-tile: $(TILE)/3_1_place_gp.odb
	BLOCK=rqn_tile BUILD_DIR=$(CURDIR)/$(TILE) NETLIST=$(CURDIR)/$(TILE)/3_1_place_gp.v $(EQUIV_RUN)

# Constraints and taps of the placed tile, judged by sign-off
early-tile: $(TILE)/3_1_place_gp.odb
	signoff run signoff/rqn_tile.toml --early $(TILE)/3_1_place_gp.def

FORCE:

# Protocol models, outside CI
.PHONY: model model-check
model:
	$(MAKE) -C model murphi

model-check:
	$(MAKE) -C model check

include flow/ci.mk
