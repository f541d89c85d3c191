# warbler_rqn targets

TOP = $(BUILD)/warbler_rqn
TOP_ENV = BLOCK=warbler_rqn BUILD_DIR=$(CURDIR)/$(TOP)
TOP_FLOW = flow/warbler_rqn/setup.tcl $(FLOW_COMMON) $(wildcard constraints/warbler_rqn.*.sdc)

.PHONY: synth-top floorplan-top place-global-top place-top cts-top grt-top route-top eco-top final-top gds-top \
  route-trial-top pictures-top routed-picture-top power-sources-top early-top signoff-top

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-global-top: $(TOP)/3_1_place_gp.odb
place-top: $(TOP)/3_3_place.odb
cts-top: $(TOP)/4_1_cts.odb
grt-top: $(TOP)/5_3_grt.odb
route-top: $(TOP)/5_4_route.odb
eco-top: $(TOP)/5_5_eco.odb
final-top: $(TOP)/6_1_final.odb
gds-top: $(TOP)/6_1_final.gds

# The top's stages from placement on are its own, and are numbered apart
# from the library's, whose rules the Makefile also defines for the top.
# Link repeaters, legalization and repair. The top has a step of its own
# in place of the library's, which would buffer every link for slew.
$(TOP)/stamps/place_top.sha: $(TOP)/3_1_place_gp.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $@ --text "$(PNR_VERSION)" $< flow/warbler_rqn/place.tcl $(TOP_FLOW)

$(TOP)/3_3_place.odb: $(TOP)/stamps/place_top.sha
	$(TOP_ENV) $(PNR_RUN) flow/warbler_rqn/place.tcl 2>&1 | tee $(TOP)/logs/3_3_place.log

# Clock tree with the SRAMs on the register tree, setup and hold repair at
# both corners
$(TOP)/stamps/cts_top.sha: $(TOP)/3_3_place.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $@ --text "$(PNR_VERSION)" $< flow/warbler_rqn/cts.tcl \
	  flow/warbler_rqn/clock.tcl flow/warbler_rqn/links.tcl $(TOP_FLOW) $(HARD_VIEWS_warbler_rqn)

$(TOP)/4_1_cts.odb: $(TOP)/stamps/cts_top.sha
	$(TOP_ENV) $(PNR_RUN) flow/warbler_rqn/cts.tcl 2>&1 | tee $(TOP)/logs/4_1_cts.log

# Global route with repair on the routes
$(TOP)/stamps/grt_top.sha: $(TOP)/4_1_cts.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $@ --text "$(PNR_VERSION)" $< flow/warbler_rqn/global_route.tcl \
	  flow/warbler_rqn/links.tcl $(TOP_FLOW)

$(TOP)/5_3_grt.odb: $(TOP)/stamps/grt_top.sha
	$(TOP_ENV) $(PNR_RUN) flow/warbler_rqn/global_route.tcl 2>&1 | tee $(TOP)/logs/5_3_grt.log

# Detailed route and repair on extracted wires
$(TOP)/stamps/route_top.sha: $(TOP)/5_3_grt.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $@ --text "$(PNR_VERSION)" $< flow/warbler_rqn/detail_route.tcl $(TOP_FLOW)

$(TOP)/5_4_route.odb: $(TOP)/stamps/route_top.sha
	$(TOP_ENV) $(PNR_RUN) flow/warbler_rqn/detail_route.tcl 2>&1 | tee $(TOP)/logs/5_4_route.log

# Fill, extraction and the final database, DEF, netlist and SPEF
# Routed ECO: a repeater halfway along each link that the router took so
# far round that its load is over the slew limit
$(TOP)/stamps/eco_top.sha: $(TOP)/5_4_route.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $@ --text "$(PNR_VERSION)" $< flow/warbler_rqn/eco.tcl $(TOP_FLOW)

$(TOP)/5_5_eco.odb: $(TOP)/stamps/eco_top.sha
	$(TOP_ENV) $(PNR_RUN) flow/warbler_rqn/eco.tcl 2>&1 | tee $(TOP)/logs/5_5_eco.log

$(TOP)/stamps/final_top.sha: $(TOP)/5_5_eco.odb FORCE
	@$(PYTHON) scripts/stage_hash.py $@ --text "$(PNR_VERSION)" $< flow/warbler_rqn/final.tcl $(TOP_FLOW)

$(TOP)/6_1_final.odb: $(TOP)/stamps/final_top.sha
	$(TOP_ENV) $(PNR_RUN) flow/warbler_rqn/final.tcl 2>&1 | tee $(TOP)/logs/6_1_final.log

$(TOP)/6_1_final.def $(TOP)/6_1_final.v $(TOP)/6_1_final.spef $(TOP)/6_1_final.layouts: $(TOP)/6_1_final.odb

# GDS merge by KLayout, with the tile's own GDS and the cells' layouts
$(TOP)/6_1_final.gds: $(TOP)/6_1_final.def $(TOP)/6_1_final.layouts flow/lib/stream_gds.py $(BUILD)/rqn_tile/6_final.gds
	$(KLAYOUT_PYTHON) flow/lib/stream_gds.py --def $(TOP)/6_1_final.def --layouts $(TOP)/6_1_final.layouts \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top warbler_rqn --out $@.part 2>&1 | tee $(TOP)/logs/6_1_gds.log
	mv $@.part $@

# Whole sign-off of the routed top. The tile's own run must pass on the same
# GDS and RTL first.
signoff-top: $(TOP)/6_1_final.gds $(TOP)/1_synth.v
	signoff run signoff/warbler_rqn.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/warbler_rqn_full

# Trial global route of the placed top, which sizes the spine
$(TOP)/3_2_route_trial.odb: $(TOP)/3_3_place.odb flow/warbler_rqn/route_trial.tcl $(TOP_FLOW)
	$(TOP_ENV) $(PNR_RUN) flow/warbler_rqn/route_trial.tcl 2>&1 | tee $(TOP)/logs/3_2_route_trial.log

route-trial-top: $(TOP)/3_2_route_trial.odb

# Pictures of the placed top and of its congestion, drawn by OpenROAD
TOP_PICTURES = runs/warbler_rqn_placed.png runs/warbler_rqn_congestion.png

$(TOP_PICTURES) &: $(TOP)/3_3_place.odb flow/warbler_rqn/pictures.tcl
	DEF=$(CURDIR)/$(TOP)/3_3_place.def PLACED_IMAGE=$(CURDIR)/runs/warbler_rqn_placed.png \
	  CONGESTION_IMAGE=$(CURDIR)/runs/warbler_rqn_congestion.png $(TOP_ENV) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/warbler_rqn/pictures.tcl

pictures-top: $(TOP_PICTURES)

# Picture of the routed top, drawn by OpenROAD and cut to 16 colours
routed-picture-top: $(TOP)/6_1_final.def
	DEF=$(CURDIR)/$(TOP)/6_1_final.def IMAGE=$(CURDIR)/$(TOP)/warbler_rqn_routed.png PICTURE=routed PICTURE_HIDE="M8 M9" $(TOP_ENV) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/lib/picture.tcl
	convert $(TOP)/warbler_rqn_routed.png -colors 16 -strip runs/warbler_rqn_routed.png
	@ls -l runs/warbler_rqn_routed.png

# Bump feed points of the sign-off configuration, from the floorplan
power-sources-top: $(TOP)/2_floorplan.odb
	$(PYTHON) flow/warbler_rqn/power_sources.py $(TOP)/bumps.tsv signoff/warbler_rqn.toml

# Constraints and taps of the placed top, judged by sign-off
early-top: $(TOP)/3_3_place.odb
	signoff run signoff/warbler_rqn.toml --early $(TOP)/3_3_place.def --out $(TOP)/early
