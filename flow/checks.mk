# Scan shift and reset simulations

# Stage whose netlists the checks read, at both levels
CHECK_STAGE ?= 3_1_place_gp
CHECK_TILE_STAGE ?= $(CHECK_STAGE)
CHECK_TOP_STAGE ?= $(CHECK_STAGE)
CHECK_DIR = $(BUILD)/checks
CHECK_TILE_NETLIST = $(BUILD)/rqn_tile/$(CHECK_TILE_STAGE).v
CHECK_TOP_NETLIST = $(BUILD)/warbler_rqn/$(CHECK_TOP_STAGE).v
CHECK_SIM = SIM_RUN="$(SIM_RUN)" THREADS=$(THREADS)

.PHONY: check-scan check-scan-tile check-scan-top check-scan-cases
.PHONY: check-xprop check-xprop-netlist check-xprop-cases

# Shift a pattern through every chain of each level. At the top, no chain of
# its own may be longer than a tile chain.
check-scan: check-scan-tile check-scan-top

check-scan-tile: $(BUILD)/rqn_tile/$(CHECK_TILE_STAGE).odb
	$(CHECK_SIM) $(PYTHON) scripts/scan_shift.py rqn_tile --netlist $(CHECK_TILE_NETLIST) \
	  --work $(CHECK_DIR)/scan/rqn_tile

check-scan-top: $(BUILD)/rqn_tile/$(CHECK_TILE_STAGE).odb $(BUILD)/warbler_rqn/$(CHECK_TOP_STAGE).odb
	$(CHECK_SIM) $(PYTHON) scripts/scan_shift.py warbler_rqn --netlist $(CHECK_TOP_NETLIST) \
	  --netlist $(CHECK_TILE_NETLIST) --model models/fakeregfile_64x64.sv --balance --work $(CHECK_DIR)/scan/warbler_rqn

check-scan-cases:
	$(CHECK_SIM) $(PYTHON) tests/cases/scan/run_cases.py

# Hold every control output to 0 or 1 after both resets
check-xprop:
	$(CHECK_SIM) $(PYTHON) scripts/xprop_reset.py --work $(CHECK_DIR)/xprop/rtl

check-xprop-netlist: $(BUILD)/rqn_tile/$(CHECK_TILE_STAGE).odb $(BUILD)/warbler_rqn/$(CHECK_TOP_STAGE).odb
	$(CHECK_SIM) $(PYTHON) scripts/xprop_reset.py --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) \
	  --work $(CHECK_DIR)/xprop/netlist

check-xprop-cases:
	$(CHECK_SIM) $(PYTHON) tests/cases/xprop/run_cases.py

# Hold the placed levels and the flow's settings to the floorplan and scan
# targets: the tile's starting utilization, the channels between tiles, pin
# sides, macro orientation, chains and routing layers
.PHONY: check-floorplan
check-floorplan: $(BUILD)/rqn_tile/3_1_place_gp.odb $(BUILD)/warbler_rqn/3_1_place_gp.odb
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py rqn_tile --def $(BUILD)/rqn_tile/3_1_place_gp.def \
	  --netlist $(BUILD)/rqn_tile/1_synth.v || status=1; \
	$(PYTHON) scripts/check_floorplan.py warbler_rqn --def $(BUILD)/warbler_rqn/3_1_place_gp.def \
	  --lef $(BUILD)/rqn_tile/views/rqn_tile.lef || status=1; \
	exit $$status

# Run every bench run on the final netlists of both levels. The netlists are
# read as they stand, with no rule to build them, so that the copies of
# another build can be given.
GATEBENCH_TOP_NETLIST ?= $(BUILD)/warbler_rqn/6_1_final.v
GATEBENCH_TILE_NETLIST ?= $(BUILD)/rqn_tile/6_final.v
GATEBENCH_SEED ?= 1
GATEBENCH_FLAGS ?=
GATEBENCH_INPUTS = --top-netlist $(GATEBENCH_TOP_NETLIST) --tile-netlist $(GATEBENCH_TILE_NETLIST)

.PHONY: gatebench gatebench-cases
gatebench:
	$(CHECK_SIM) $(PYTHON) scripts/gate_bench.py $(GATEBENCH_INPUTS) --seed $(GATEBENCH_SEED) \
	  --work $(CHECK_DIR)/gatebench $(GATEBENCH_FLAGS)

gatebench-cases:
	$(CHECK_SIM) $(PYTHON) tests/cases/gatebench/run_cases.py $(GATEBENCH_INPUTS) --work $(CHECK_DIR)/gatebench_cases
