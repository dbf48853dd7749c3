.PHONY: views signoff

FINAL_DB ?= $(DESIGN_WORK)/6_final.odb
FINAL_GDS ?= $(DESIGN_WORK)/6_final.gds

# HAND-OFF VIEWS
# The netlist, abstract, constraints and parasitics come from one session, and
# each Liberty corner from a session of its own.
VIEWS_DIR := $(DESIGN_WORK)/views
VIEWS_OPENROAD = RFU_VIEWS_DB=$(FINAL_DB) RFU_VIEWS_DIR=$(VIEWS_DIR) RFU_VIEWS_WORK=$(DESIGN_WORK)/views_work \
  $(OPENROAD)
VIEW_CORNERS := slow typical fast
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rfu_$(corner).lib)
VIEW_FILES := $(VIEWS_DIR)/rfu.gds $(VIEWS_DIR)/rfu.v $(VIEWS_DIR)/rfu.lef $(VIEWS_DIR)/rfu.sdc \
  $(VIEWS_DIR)/rfu.spef $(VIEW_LIBERTY)

views: $(VIEW_FILES)

$(VIEWS_DIR)/rfu.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/rfu.v $(VIEWS_DIR)/rfu.lef $(VIEWS_DIR)/rfu.sdc $(VIEWS_DIR)/rfu.spef &: \
    $(FINAL_GDS) flow/views.tcl constraints/func.sdc
	mkdir -p $(DESIGN_WORK)/logs
	RFU_VIEW=physical $(VIEWS_OPENROAD) -log $(DESIGN_WORK)/logs/views_physical.log flow/views.tcl

$(VIEWS_DIR)/rfu_%.lib: $(VIEWS_DIR)/rfu.spef flow/views.tcl
	RFU_VIEW=$* $(VIEWS_OPENROAD) -log $(DESIGN_WORK)/logs/views_$*.log flow/views.tcl

# SIGN-OFF
# Every step runs, and each one that fails is listed. The target fails at the
# end if any did. The command counts only when it gives SIGNOFF PASS, because
# an open verdict is no sign-off. The run writes its figures to
# runs/signoff.csv (--record), the file that its record check reads.
SIGNOFF_OUT := build/signoff/rfu
SIGNOFF_FAILED := $(DESIGN_WORK)/signoff_failed.txt

signoff: gds
	@mkdir -p $(DESIGN_WORK)/logs
	@rm -f $(SIGNOFF_FAILED)
	@touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory views || echo "views" >> $(SIGNOFF_FAILED)
	signoff run signoff/rfu.toml -j $(THREADS) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(DESIGN_WORK)/logs/signoff.log
	@tail -n 1 $(DESIGN_WORK)/logs/signoff.log | grep -q '^SIGNOFF PASS' \
	  || echo "signoff run: $$(tail -n 1 $(DESIGN_WORK)/logs/signoff.log)" >> $(SIGNOFF_FAILED)
	$(PYTHON) checks/scan_shift.py $(DESIGN_WORK)/6_final.v --top rfu --build $(DESIGN_WORK)/scan_shift || echo "scan shift" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory four-state || echo "four-state" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory rate || echo "rate" >> $(SIGNOFF_FAILED)
	$(PYTHON) checks/sensor_drop.py $(SIGNOFF_OUT)/ir $(FINAL_DB) || echo "sensor drop" >> $(SIGNOFF_FAILED)
	$(PYTHON) checks/outline.py $(FINAL_DB) $(SYNTH_NETLIST) || echo "outline and utilisation" >> $(SIGNOFF_FAILED)
	$(PYTHON) checks/slvt_share.py $(DESIGN_WORK)/6_final.def || echo "SLVT share" >> $(SIGNOFF_FAILED)
	$(PYTHON) checks/sensor_placement.py $(FINAL_DB) --routed || echo "sensor placement" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory port-skew || echo "port skew at the clock tree" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off steps that failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "every sign-off step passed"
