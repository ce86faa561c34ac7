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

# clock gates: groups under 16 flops keep a mux, because a gate's enable is
# checked about 50 ps ahead of its registers' clock, which the grant's and the
# sequencer's enables do not have. The payload queue's 128 sideband entries
# of 12 flops take a gate, since their enables come from the port register
# and the write pointer, and their load selects cost 1.3 points of
# synthesized utilization (50.1% against 48.8%).
export FCE_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export FCE_CLOCK_GATE_MIN_FLOPS = 16
export FCE_CLOCK_GATE_SIDEBAND = front.payload_queue.sideband
export FCE_CLOCK_GATE_SIDEBAND_FLOPS = 12
export FCE_SCAN_ENABLE = scan_en

# scan
export FCE_SYNC_MODULES = fce_sync fce_reset_sync
