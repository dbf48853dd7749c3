.PHONY: cts global-route route eco final gds port-skew clock-routes

# BACK-END STAGES
# RFU_TRIAL=1 caps timing repair, for trials on a placement far from closure.
RFU_TRIAL ?= 0
BACKEND_OPENROAD = RFU_TRIAL=$(RFU_TRIAL) $(OPENROAD)
BACKEND_VIEWS := flow/backend_setup.tcl $(PNR_VIEWS) views/td_sensor_ff.lib
BACKEND_SETTINGS := trial=$(RFU_TRIAL)

CTS_DB := $(DESIGN_WORK)/5_1_cts.odb
GLOBAL_ROUTE_DB := $(DESIGN_WORK)/5_2_grt.odb
ROUTE_DB := $(DESIGN_WORK)/5_3_route.odb
ECO_DB := $(DESIGN_WORK)/5_4_eco.odb
FINAL_DB := $(DESIGN_WORK)/6_final.odb
FINAL_GDS := $(DESIGN_WORK)/6_final.gds

cts: $(CTS_DB)
global-route: $(GLOBAL_ROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

$(DESIGN_WORK)/cts.sha: $(PLACE_DB) FORCE
	@$(STAMP) $@ --setting '$(BACKEND_SETTINGS)' $(DESIGN_WORK)/place.sha flow/cts.tcl flow/clock_gates.tcl checks/port_registers.tcl $(BACKEND_VIEWS)

$(CTS_DB): $(DESIGN_WORK)/cts.sha
	rm -f $@
	mkdir -p $(DESIGN_WORK)/logs
	$(BACKEND_OPENROAD) -log $(DESIGN_WORK)/logs/5_1_cts.log flow/cts.tcl

# Clock arrival at the port registers and clock slew, on the tree stage's
# database. It is a report of its own and does not hold up the route.
port-skew: $(CTS_DB)
	$(BACKEND_OPENROAD) -log $(DESIGN_WORK)/logs/5_1_port_skew.log checks/port_skew.tcl

# Clock nets that the first global route takes round macros, and the port
# registers timed on that route, in about 25 minutes. It fails on any port
# register beyond the skew limit and writes no database.
clock-routes: $(CTS_DB)
	RFU_CLOCK_ROUTES=1 $(BACKEND_OPENROAD) -log $(DESIGN_WORK)/logs/5_2_clock_routes.log flow/global_route.tcl

$(DESIGN_WORK)/global_route.sha: $(CTS_DB) FORCE
	@$(STAMP) $@ --setting '$(BACKEND_SETTINGS)' $(DESIGN_WORK)/cts.sha flow/global_route.tcl flow/clock_detours.tcl flow/scan.tcl checks/port_registers.tcl $(BACKEND_VIEWS)

$(GLOBAL_ROUTE_DB): $(DESIGN_WORK)/global_route.sha
	rm -f $@
	$(BACKEND_OPENROAD) -log $(DESIGN_WORK)/logs/5_2_grt.log flow/global_route.tcl

$(DESIGN_WORK)/route.sha: $(GLOBAL_ROUTE_DB) FORCE
	@$(STAMP) $@ --setting '$(BACKEND_SETTINGS)' $(DESIGN_WORK)/global_route.sha flow/detail_route.tcl $(BACKEND_VIEWS)

$(ROUTE_DB): $(DESIGN_WORK)/route.sha
	rm -f $@
	$(BACKEND_OPENROAD) -log $(DESIGN_WORK)/logs/5_3_route.log flow/detail_route.tcl

# Each ECO pass repairs on the extraction of the one before and routes only
# the nets that it edits. A pass takes about an hour at 12 threads, more with
# route tries after DRT-1231 stops. The second pass repairs what the first
# pass's route laid longer than its estimate, and the third runs no setup
# round and leaves the rest to useful skew. The fourth repairs the hold and
# slew that the third pass's skew buffers left after their route, and the
# fifth gives the LVT flavour to the clock gates of failing enables and of
# the port registers that the skew made late. The sixth resizes cells on
# failing paths.
ECO_PASSES ?= 6
ECO_SCRIPTS := flow/eco_setup.tcl flow/eco.tcl flow/extract.tcl flow/eco_route.tcl

$(DESIGN_WORK)/eco.sha: $(ROUTE_DB) FORCE
	@$(STAMP) $@ --setting '$(BACKEND_SETTINGS) eco_passes=$(ECO_PASSES)' $(DESIGN_WORK)/route.sha $(ECO_SCRIPTS) $(BACKEND_VIEWS)

$(ECO_DB): $(DESIGN_WORK)/eco.sha
	rm -f $@
	set -e; for pass in $$(seq 1 $(ECO_PASSES)); do \
	  RFU_ECO_PASS=$$pass $(BACKEND_OPENROAD) -log $(DESIGN_WORK)/logs/5_4_eco$$pass.log flow/eco.tcl; \
	  rm -f $(DESIGN_WORK)/reports/5_4_eco$${pass}_route_off.txt; \
	  for try in 1 2 3 4 5 6; do \
	    status=0; \
	    RFU_ECO_PASS=$$pass $(BACKEND_OPENROAD) -log $(DESIGN_WORK)/logs/5_4_eco$${pass}_route$$try.log \
	      flow/eco_route.tcl || status=$$?; \
	    [ $$status -eq 3 ] || break; \
	  done; \
	  [ $$status -eq 0 ]; \
	done
	cp $(DESIGN_WORK)/5_4_eco$(ECO_PASSES).odb $@

$(DESIGN_WORK)/final.sha: $(ECO_DB) FORCE
	@$(STAMP) $@ --setting '$(BACKEND_SETTINGS)' $(DESIGN_WORK)/eco.sha flow/finish.tcl $(BACKEND_VIEWS)

$(FINAL_DB): $(DESIGN_WORK)/final.sha
	rm -f $@ $(DESIGN_WORK)/6_final.def $(DESIGN_WORK)/6_final.v
	$(BACKEND_OPENROAD) -log $(DESIGN_WORK)/logs/6_final.log flow/finish.tcl

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is a copy made for that folder, and the DEF is named by its real path. The
# SRAMs and the sensor have no layout and stay empty cells.
PLATFORM_HOME := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_HOME)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_HOME)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256, \
    $(PLATFORM_HOME)/lef/$(macro).lef) \
  views/td_sensor.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_HOME)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY_CELLS := fakeram.*|fakeregfile.*|td_sensor

$(FINAL_GDS): $(FINAL_DB) flow/backend.mk
	rm -f $@
	mkdir -p $(DESIGN_WORK)/logs
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_HOME)/KLayout/asap7.lyt \
	  --output $(DESIGN_WORK)/klayout.lyt \
	  --lef-files $(GDS_LEFS) \
	  --reference-dir $(DESIGN_WORK)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz \
	  -rd design_name=rfu \
	  -rd in_def=$(realpath $(DESIGN_WORK))/6_final.def \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(DESIGN_WORK)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(DESIGN_WORK)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(DESIGN_WORK)/logs/6_gds.log; rm -f $@; exit 1; }
	@if grep -E '^\[ERROR|^ERROR|Warning.*(not found|cannot)' $(DESIGN_WORK)/logs/6_gds.log; then \
	  rm -f $@; echo "GDS streaming reported errors"; exit 1; fi
	test -s $@

# PICTURE OF THE ROUTED LAYOUT
ROUTED_PICTURE := $(DESIGN_WORK)/layout_routed.png
.PHONY: routed-picture
routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FINAL_GDS) flow/gds_picture.py
	$${PYTHON_EXE:-python3} flow/gds_picture.py $(FINAL_GDS) $@ $(PLATFORM_HOME)/KLayout/asap7.lyp
