# warbler_rqn targets

TOP = $(BUILD)/warbler_rqn
TOP_ENV = BLOCK=warbler_rqn BUILD_DIR=$(CURDIR)/$(TOP)

.PHONY: synth-top floorplan-top place-global-top place-top route-trial-top pictures-top power-sources-top early-top

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-global-top: $(TOP)/3_1_place_gp.odb
place-top: $(TOP)/3_place.odb

# Trial global route of the placed top, which sizes the spine
$(TOP)/3_2_route_trial.odb: $(TOP)/3_place.odb flow/warbler_rqn/route_trial.tcl flow/warbler_rqn/setup.tcl $(FLOW_COMMON)
	$(TOP_ENV) $(PNR_RUN) flow/warbler_rqn/route_trial.tcl 2>&1 | tee $(TOP)/logs/3_2_route_trial.log

route-trial-top: $(TOP)/3_2_route_trial.odb

# Pictures of the placed top and of its congestion, drawn by OpenROAD
TOP_PICTURES = runs/warbler_rqn_placed.png runs/warbler_rqn_congestion.png

$(TOP_PICTURES) &: $(TOP)/3_place.odb flow/warbler_rqn/pictures.tcl
	DEF=$(CURDIR)/$(TOP)/3_place.def PLACED_IMAGE=$(CURDIR)/runs/warbler_rqn_placed.png \
	  CONGESTION_IMAGE=$(CURDIR)/runs/warbler_rqn_congestion.png $(TOP_ENV) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/warbler_rqn/pictures.tcl

pictures-top: $(TOP_PICTURES)

# Bump feed points of the sign-off configuration, from the floorplan
power-sources-top: $(TOP)/2_floorplan.odb
	$(PYTHON) flow/warbler_rqn/power_sources.py $(TOP)/bumps.tsv signoff/warbler_rqn.toml

# Constraints and taps of the placed top, judged by sign-off
early-top: $(TOP)/3_place.odb
	signoff run signoff/warbler_rqn.toml --early $(TOP)/3_place.def --out $(TOP)/early
