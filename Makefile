THREADS ?= 4
LANES ?=
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

.DEFAULT_GOAL := all
.PHONY: all synth lanes-trial FORCE
FORCE:

# DESIGN VARIANT
# A LANES trial builds from a copy of the package with that lane count, outside the tree.
RTL_SOURCES := rtl/rfu_pkg.sv $(filter-out rtl/rfu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ifeq ($(LANES),)
DESIGN_WORK := build/rfu
RTL_FILES := $(RTL_SOURCES)
else
DESIGN_WORK := build/rfu_lanes$(LANES)
RTL_FILES := $(DESIGN_WORK)/rtl/rfu_pkg.sv $(filter-out rtl/rfu_pkg.sv,$(RTL_SOURCES))
endif

# FLOW
STAMP := $(PYTHON) flow/stamp.py
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(DESIGN_WORK) \
  NUM_CORES=$(THREADS) \
  RTL_FILES="$(abspath $(RTL_FILES))"
ORFS_RESULTS = $(DESIGN_WORK)/results/asap7/rfu/base
ORFS_REPORTS = $(DESIGN_WORK)/reports/asap7/rfu/base

# SYNTHESIS
# SLVT is kept out of synthesis, so that only timing repair spends the SLVT share.
SYNTH_NETLIST := $(DESIGN_WORK)/synth/rfu.v
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
SYNTH_INPUTS := $(RTL_SOURCES) flow/config.mk flow/synth.tcl constraints/func.sdc \
  views/td_sensor.lef views/td_sensor_ss.lib
SYNTH_SETTINGS := lanes=$(LANES) dont_use=$(SYNTH_DONT_USE) flow=$(FLOW_HOME) $(shell yosys -V)

synth: $(SYNTH_NETLIST)

$(DESIGN_WORK)/synth.sha: FORCE
	@$(STAMP) $@ --setting '$(SYNTH_SETTINGS)' $(SYNTH_INPUTS)

$(SYNTH_NETLIST): $(DESIGN_WORK)/synth.sha
	rm -f $@
ifneq ($(LANES),)
	mkdir -p $(DESIGN_WORK)/rtl
	sed 's/^\(  localparam int LANES = \)[0-9]*;/\1$(LANES);/' rtl/rfu_pkg.sv > $(DESIGN_WORK)/rtl/rfu_pkg.sv
	grep -q '^  localparam int LANES = $(LANES);' $(DESIGN_WORK)/rtl/rfu_pkg.sv
endif
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	mkdir -p $(dir $@)
	cp $(ORFS_REPORTS)/synth_stat.txt $(DESIGN_WORK)/synth/rfu.stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# LANE TRIAL
TRIAL_LANES := 2 3 4

lanes-trial:
	for lanes in $(TRIAL_LANES); do $(MAKE) --no-print-directory synth LANES=$$lanes || exit 1; done
	@for lanes in $(TRIAL_LANES); do \
	  printf 'LANES=%s ' $$lanes; \
	  grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|Chip area' build/rfu_lanes$$lanes/synth/rfu.stat.txt | tr -s ' \n' ' '; \
	  echo; \
	done

# PLACE AND ROUTE
include flow/pnr.mk
-include flow/backend.mk
-include flow/signoff.mk

all: place

# OWN CHECKS
.PHONY: ci four-state slvt model-check rate
ci:
	THREADS=$(THREADS) bash flow/ci.sh

model-check:
	$(PYTHON) model/test_model.py

four-state:
	$(PYTHON) checks/four_state.py

# The plan's one-in-eight split workload, the read window with every block
# coarsened and the write back-pressure cases run on their own, outside the
# sign-off bench runs, so that their misses do not keep the gate-level runs and
# mutants from judging the others.
rate:
	$(PYTHON) checks/rate.py --threads $(THREADS)

slvt:
	$(PYTHON) checks/slvt_share.py build/rfu/6_final.def

.PHONY: sensor-placement
sensor-placement: $(PLACE_DB)
	$(PYTHON) checks/sensor_placement.py $(PLACE_DB)
