# Targets that sign-off does not measure

TARGETS_DIR  = $(BUILD)/targets

# Sign-off output of each level
TILE_SIGNOFF ?= $(BUILD)/signoff/rqn_tile_full
TOP_SIGNOFF  ?= $(BUILD)/signoff/warbler_rqn_full

FLAT_MODES   = func shift
FLAT_CORNERS = SS FF
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Pick the placed stage that estimates start from, before routing
FLAT_STAGE ?= 4_cts

.PHONY: targets targets-placed targets-cases flat-timing flat-timing-placed check-skew check-skew-placed check-slvt check-slvt-placed check-ir

# Run every check, so that one miss does not hide the others
targets:
	@status=0; for target in flat-timing check-skew check-slvt check-ir; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

targets-placed:
	@status=0; for target in flat-timing-placed check-skew-placed check-slvt-placed; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# Time each mode and corner in a session of its own. Each target sets the
# netlists and parasitics, with CORNER standing for the corner.
define flat_sessions
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  session=$(abspath $(FLAT_OUT))/$${mode}_$$corner; rm -rf $$session; mkdir -p $$session; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_DIR=$$session \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TILE_SPEF=$(subst CORNER,$$corner,$(FLAT_TILE_SPEF)) FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) \
	  FLAT_SDC=constraints/warbler_rqn.$$mode.sdc \
	    $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $$session.log | grep -E '^(flat:|PASS|FAIL|[0-9]+ passed)' || status=1; \
	done; done; exit $$status
endef

# Time the final netlists with sign-off's parasitics
flat-timing: FLAT_OUT = $(TARGETS_DIR)/flat
flat-timing: FLAT_PARASITICS = extracted
flat-timing: FLAT_TILE_NETLIST = $(TILE_SIGNOFF)/layout/final.v
flat-timing: FLAT_TOP_NETLIST = $(TOP_SIGNOFF)/layout/final.v
flat-timing: FLAT_TILE_SPEF = $(TILE_SIGNOFF)/parasitics/CORNER.spef
flat-timing: FLAT_TOP_SPEF = $(TOP_SIGNOFF)/parasitics/CORNER.spef
flat-timing:
	$(flat_sessions)

# Time the placed levels, with parasitics estimated from each level's DEF
# in a session of its own
FLAT_ESTIMATES = $(TARGETS_DIR)/flat_placed/estimate

flat-timing-placed: FLAT_OUT = $(TARGETS_DIR)/flat_placed
flat-timing-placed: FLAT_PARASITICS = estimated
flat-timing-placed: FLAT_TILE_NETLIST = $(FLAT_ESTIMATES)/rqn_tile/rqn_tile.v
flat-timing-placed: FLAT_TOP_NETLIST = $(FLAT_ESTIMATES)/warbler_rqn/warbler_rqn.v
flat-timing-placed: FLAT_TILE_SPEF = $(FLAT_ESTIMATES)/rqn_tile/rqn_tile.spef
flat-timing-placed: FLAT_TOP_SPEF = $(FLAT_ESTIMATES)/warbler_rqn/warbler_rqn.spef
flat-timing-placed:
	@mkdir -p $(FLAT_ESTIMATES)/rqn_tile $(FLAT_ESTIMATES)/warbler_rqn
	FLAT_DIR=$(abspath $(FLAT_ESTIMATES))/rqn_tile FLAT_ESTIMATE_DEF=$(BUILD)/rqn_tile/$(FLAT_STAGE).def \
	  $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_ESTIMATES)/rqn_tile.log | grep '^flat:'
	FLAT_DIR=$(abspath $(FLAT_ESTIMATES))/warbler_rqn FLAT_ESTIMATE_DEF=$(BUILD)/warbler_rqn/$(FLAT_STAGE).def \
	  FLAT_ESTIMATE_LEF=$(BUILD)/rqn_tile/views/rqn_tile.lef \
	  $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_ESTIMATES)/warbler_rqn.log | grep '^flat:'
	$(flat_sessions)

# Check the skew over every register of the die
check-skew:
	$(PYTHON) scripts/check_skew.py $(foreach session,$(FLAT_SESSIONS),$(TARGETS_DIR)/flat/$(session)/clock_arrivals.tsv)

check-skew-placed:
	$(PYTHON) scripts/check_skew.py $(foreach session,$(FLAT_SESSIONS),$(TARGETS_DIR)/flat_placed/$(session)/clock_arrivals.tsv)

# Check the SLVT share of each level and of the die
check-slvt:
	$(PYTHON) scripts/check_slvt.py --tile $(TILE_SIGNOFF)/layout/final.v --top $(TOP_SIGNOFF)/layout/final.v

check-slvt-placed:
	$(PYTHON) scripts/check_slvt.py --tile $(BUILD)/rqn_tile/$(FLAT_STAGE).v --top $(BUILD)/warbler_rqn/$(FLAT_STAGE).v

# Check the IR drop of both levels at 1.25 times the workload power
check-ir:
	$(PYTHON) scripts/ir_hierarchy.py --tile-dir $(TILE_SIGNOFF) --top-dir $(TOP_SIGNOFF) --picture-dir $(TARGETS_DIR)/ir

# Pictures of each level's drop on each rail at the workload power, from
# sign-off's own maps (pictures for the run record, not a check)
.PHONY: ir-maps
ir-maps:
	$(PYTHON) scripts/ir_maps.py --level rqn_tile $(TILE_SIGNOFF) 2 --level warbler_rqn $(TOP_SIGNOFF) 1 --out $(TARGETS_DIR)/ir_maps

# Run each check on small cases, broken ones included
targets-cases:
	$(PYTHON) tests/cases/targets/run_cases.py --timer "$(PNR_RUN)" --work $(TARGETS_DIR)/cases

# Count the instances of each level's final DEF by class. These targets
# only read CELL_CLASSES_BUILD and write to the checkout's own build folder,
# so BUILD may name a build that must not change.
CELL_CLASSES_BUILD ?= $(BUILD)
CELL_CLASSES_DIR   ?= build/cell_classes
CELL_CLASSES_OUT   ?= $(CELL_CLASSES_DIR)/cell_classes.txt

.PHONY: cell-classes cell-classes-cases
cell-classes:
	$(PYTHON) scripts/cell_classes.py \
	  --block rqn_tile $(CELL_CLASSES_BUILD)/rqn_tile/6_final.def $(CELL_CLASSES_BUILD)/rqn_tile/1_synth.v \
	  --block warbler_rqn $(CELL_CLASSES_BUILD)/warbler_rqn/6_1_final.def $(CELL_CLASSES_BUILD)/warbler_rqn/1_synth.v \
	  --out $(CELL_CLASSES_OUT)

cell-classes-cases:
	$(PYTHON) tests/cases/cell_classes/run_cases.py --work $(CELL_CLASSES_DIR)/cases

# Time the buffers that layout added, in each mode and corner, and estimate
# how many no constraint needs. The sessions read sign-off's netlist and
# parasitics of the top.
BUFFER_MARGIN_SIGNOFF ?= $(CELL_CLASSES_BUILD)/signoff/warbler_rqn_full
BUFFER_MARGIN_VIEWS   ?= $(CELL_CLASSES_BUILD)/rqn_tile/views
BUFFER_MARGIN_DIR     ?= $(CELL_CLASSES_DIR)/margins

.PHONY: buffer-margins buffer-recovery
buffer-margins:
	@mkdir -p $(BUFFER_MARGIN_DIR)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "buffer-margins: $$mode at $$corner"; \
	  MARGIN_MODE=$$mode MARGIN_CORNER=$$corner MARGIN_OUT=$(BUFFER_MARGIN_DIR)/$${mode}_$$corner.tsv \
	  MARGIN_NETLIST=$(BUFFER_MARGIN_SIGNOFF)/layout/final.v MARGIN_SPEF=$(BUFFER_MARGIN_SIGNOFF)/parasitics/$$corner.spef \
	  MARGIN_SDC=constraints/warbler_rqn.$$mode.sdc MARGIN_TILE_LIBERTY=$(BUFFER_MARGIN_VIEWS)/rqn_tile_$$corner.lib \
	  MARGIN_TILE_LEF=$(BUFFER_MARGIN_VIEWS)/rqn_tile.lef \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/buffer_margins.tcl \
	    > $(BUFFER_MARGIN_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(margins:|FAIL)' $(BUFFER_MARGIN_DIR)/$${mode}_$$corner.log; \
	done; done; exit $$status

buffer-recovery:
	$(PYTHON) scripts/buffer_recovery.py --margins $(BUFFER_MARGIN_DIR) --out $(CELL_CLASSES_DIR)/buffer_recovery.txt \
	  --decisions $(CELL_CLASSES_DIR)/buffer_decisions.tsv

# Measure the top's links by group and layer, and the free tracks at the
# spine and channel cuts. Like the cell classes, these targets only read
# LINK_LAYERS_BUILD and write to the checkout's own build folder.
LINK_LAYERS_BUILD ?= $(BUILD)
LINK_LAYERS_DEF   ?= $(LINK_LAYERS_BUILD)/warbler_rqn/6_1_final.def
LINK_LAYERS_TILE  ?= $(LINK_LAYERS_BUILD)/rqn_tile/views/rqn_tile.lef
LINK_LAYERS_LEFS  ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LINK_LAYERS_TILE)
LINK_LAYERS_DIR   ?= build/link_layers

.PHONY: link-layers link-layers-cases
link-layers:
	$(PYTHON) scripts/link_layers.py --def $(LINK_LAYERS_DEF) $(foreach lef,$(LINK_LAYERS_LEFS),--lef $(lef)) --out $(LINK_LAYERS_DIR)

link-layers-cases:
	$(PYTHON) tests/cases/link_layers/run_cases.py --work $(LINK_LAYERS_DIR)/cases

# Derive the link repeater spacing of each layer, calibrated on the routed
# top and its slow-corner SPEF. It only reads REPEATER_SPACING_BUILD.
REPEATER_SPACING_BUILD  ?= $(BUILD)
REPEATER_SPACING_DIR    ?= build/repeater_spacing
REPEATER_SPACING_TARGET ?= 208
SPACING_TIMER           ?= sta -no_init -no_splash -exit

.PHONY: repeater-spacing repeater-spacing-cases
repeater-spacing:
	$(PYTHON) scripts/repeater_spacing.py --def $(REPEATER_SPACING_BUILD)/warbler_rqn/6_1_final.def \
	  --spef $(REPEATER_SPACING_BUILD)/signoff/warbler_rqn_full/parasitics/SS.spef \
	  --tile-liberty $(REPEATER_SPACING_BUILD)/rqn_tile/views/rqn_tile_SS.lib --platform $(PLATFORM_DIR) \
	  --timer "$(SPACING_TIMER)" --target $(REPEATER_SPACING_TARGET) --out $(REPEATER_SPACING_DIR)

repeater-spacing-cases:
	$(PYTHON) tests/cases/repeater_spacing/run_cases.py --timer "$(SPACING_TIMER)" --work $(REPEATER_SPACING_DIR)/cases
