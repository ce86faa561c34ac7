export DESIGN_NAME = fce
export PLATFORM = asap7

# design
FCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FCE_RTL ?= $(FCE_ROOT)/rtl/fce_pkg.sv \
           $(filter-out %/fce_pkg.sv %/fce_clock_gate.sv,$(wildcard $(FCE_ROOT)/rtl/*.sv))

# the behavioural clock gate is replaced by the kit's ICG
export VERILOG_FILES = $(FCE_RTL) $(FCE_ROOT)/flow/synth/fce_clock_gate.v
export SDC_FILE = $(FCE_ROOT)/constraints/fce_func.sdc

# macros, black boxes from their LEF and Liberty
FCE_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram_256x128 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach macro,$(FCE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FCE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# libraries
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(FCE_ROOT)/flow/synth/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 937

# no adder map: the kit's half and full adders chain into ripple carries that
# ABC cannot restructure, which cost 1.4 ns on the allocator's line sums
export ADDER_MAP_FILE =

# clock gates: groups under 8 flops keep a mux. Groups of 8 to 15 flops, the
# payload queue's 128 sideband entries of 12 among them, take a gate, whose
# enable there comes from the port register and the write pointer. Their load
# selects cost 1.8 points of synthesized utilization (49.3% against 47.5%).
export FCE_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export FCE_CLOCK_GATE_MIN_FLOPS = 8
export FCE_SCAN_ENABLE = scan_en

# scan
export FCE_SYNC_MODULES = fce_sync fce_reset_sync
