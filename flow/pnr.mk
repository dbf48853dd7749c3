.PHONY: floorplan pdn place ci-flow ci-detail picture check-floorplan

# STAGES
PNR_ENV = FLOW_HOME=$(FLOW_HOME) RFU_BUILD=$(DESIGN_WORK) RFU_NETLIST=$(SYNTH_NETLIST) THREADS=$(THREADS)
OPENROAD = $(PNR_ENV) openroad -no_init -exit -threads $(THREADS)
PNR_VIEWS := flow/pnr_setup.tcl constraints/func.sdc views/td_sensor.lef views/td_sensor_ss.lib
PNR_SETTINGS := flow=$(FLOW_HOME) $(shell openroad -version 2>/dev/null)

FLOORPLAN_DB := $(DESIGN_WORK)/2_floorplan.odb
PDN_DB := $(DESIGN_WORK)/3_pdn.odb
GLOBAL_PLACE_DB := $(DESIGN_WORK)/3_3_place_gp.odb
PLACE_DB := $(DESIGN_WORK)/4_place.odb
LAYOUT_PICTURE := $(DESIGN_WORK)/layout.png

floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
picture: $(LAYOUT_PICTURE)

# Each stamp hashes the stage's scripts and the stamp of the stage before, so
# a stage reruns only when something it reads has changed.
$(DESIGN_WORK)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ --setting '$(PNR_SETTINGS)' $(SYNTH_NETLIST) flow/floorplan.tcl $(PNR_VIEWS)

$(FLOORPLAN_DB): $(DESIGN_WORK)/floorplan.sha
	rm -f $@
	mkdir -p $(DESIGN_WORK)/logs
	$(OPENROAD) -log $(DESIGN_WORK)/logs/2_floorplan.log flow/floorplan.tcl

$(DESIGN_WORK)/pdn.sha: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(DESIGN_WORK)/floorplan.sha flow/pdn.tcl $(PNR_VIEWS)

$(PDN_DB): $(DESIGN_WORK)/pdn.sha
	rm -f $@
	$(OPENROAD) -log $(DESIGN_WORK)/logs/3_pdn.log flow/pdn.tcl

$(DESIGN_WORK)/global_place.sha: $(PDN_DB) FORCE
	@$(STAMP) $@ $(DESIGN_WORK)/pdn.sha flow/place.tcl flow/clock_gates.tcl flow/scan.tcl $(PNR_VIEWS)

$(GLOBAL_PLACE_DB): $(DESIGN_WORK)/global_place.sha
	rm -f $@
	$(OPENROAD) -log $(DESIGN_WORK)/logs/3_3_place_gp.log flow/place.tcl

$(DESIGN_WORK)/place.sha: $(GLOBAL_PLACE_DB) FORCE
	@$(STAMP) $@ $(DESIGN_WORK)/global_place.sha flow/detail_place.tcl flow/clock_gates.tcl $(PNR_VIEWS)

$(PLACE_DB): $(DESIGN_WORK)/place.sha
	rm -f $@
	$(OPENROAD) -log $(DESIGN_WORK)/logs/4_place.log flow/detail_place.tcl

# CONTINUOUS INTEGRATION
# Through global placement and scan stitching only. With RFU_STRICT set,
# place.tcl stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
CI_PLACE_DIR := $(DESIGN_WORK)/ci
ci-flow: $(PDN_DB)
	rm -rf $(CI_PLACE_DIR)
	mkdir -p $(CI_PLACE_DIR)
	RFU_STRICT=1 RFU_CI_PLACE=1 RFU_PLACE_DIR=$(CI_PLACE_DIR) $(OPENROAD) -log $(CI_PLACE_DIR)/3_3_place_gp.log flow/place.tcl

check-floorplan: $(PLACE_DB)
	$(PYTHON) flow/check_floorplan.py $(PLACE_DB)

# LAYOUT PICTURE
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256, \
    $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
  views/td_sensor.lef

$(LAYOUT_PICTURE): $(PLACE_DB) flow/picture.py
	$${PYTHON_EXE:-python3} flow/picture.py $(DESIGN_WORK)/4_place.def $@ $(PICTURE_LEFS)

# The floorplan check needs legal cells, so CI also legalises its quick
# global placement.
ci-detail:
	RFU_CI_PLACE=1 RFU_PLACE_DIR=$(CI_PLACE_DIR) $(OPENROAD) -log $(CI_PLACE_DIR)/4_place.log flow/detail_place.tcl

# FEED POINTS
# The [power] lists of signoff/rfu.toml, from the grid database.
.PHONY: bump-points
bump-points: $(PDN_DB)
	openroad -python -exit flow/bump_points.py $(PDN_DB) 2>/dev/null | grep '^ \|^sources\|^]'
