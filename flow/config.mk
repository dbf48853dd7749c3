export DESIGN_NAME = rfu
export DESIGN_NICKNAME ?= rfu
export PLATFORM = asap7

RFU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SOURCES
RTL_FILES ?= $(RFU_ROOT)/rtl/rfu_pkg.sv $(filter-out %/rfu_pkg.sv,$(sort $(wildcard $(RFU_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(RFU_ROOT)/constraints/func.sdc

# MACROS
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SENSOR_LEF = $(RFU_ROOT)/views/td_sensor.lef
SENSOR_LIB_SS = $(RFU_ROOT)/views/td_sensor_ss.lib
SENSOR_LIB_TT = $(RFU_ROOT)/views/td_sensor_tt.lib
SENSOR_LIB_FF = $(RFU_ROOT)/views/td_sensor_ff.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(SENSOR_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SENSOR_LIB_SS)

# LIBRARIES
# The first flavour gives the flip-flops and clock buffers. Synthesis leaves SLVT out by its own
# don't-use list, so that only repair adds it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SYNTHESIS
export SYNTH_SCRIPT = $(RFU_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 833
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS ?= 4
