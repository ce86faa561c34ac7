FLOW_THREADS ?= 8
BUILD ?= build/fce
SIGNOFF_THREADS ?= $(FLOW_THREADS)

export FCE_BUILD := $(BUILD)
export FCE_SDC := constraints/fce_func.sdc
export FLOW_THREADS
ifdef FCE_RTL
export FCE_RTL
endif

stage := flow/run_stage.sh
openroad := openroad -no_init -threads $(FLOW_THREADS) -exit

# a constraint that matches nothing is only a warning to the timer
unmatched := WARNING STA-[0-9]+\] .* not found

# the platform sets its own list, so this one goes on the command line
# to keep every flop on a master that has a scan twin
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
        WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(dont_use)'
orfs_results := $(BUILD)/orfs/results/asap7/fce/base
orfs_reports := $(BUILD)/orfs/reports/asap7/fce/base

.PHONY: all synth floorplan scan place grt cts route final views signoff early check ci clean
.PHONY: do-synth

all: grt

# synthesis
synth:
	$(stage) synth $(BUILD)/1_synth.v rtl flow/config.mk flow/synth $(FCE_SDC) $(FCE_RTL) \
	    -- $(MAKE) --no-print-directory do-synth

do-synth:
	$(orfs) do-yosys-canonicalize do-yosys
	mkdir -p $(BUILD)/reports
	cp $(orfs_reports)/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(orfs_results)/1_synth.sync $(BUILD)/1_synth.sync
	cp $(orfs_results)/1_2_yosys.v $(BUILD)/1_synth.v

# floorplan and power grid
floorplan: synth
	$(stage) floorplan $(BUILD)/2_1_floorplan.odb $(BUILD)/1_synth.v flow/pnr/floorplan.tcl flow/pnr/settings.tcl \
	    -- env FCE_IN=$(BUILD)/1_synth.v FCE_OUT=$(BUILD)/2_1_floorplan.odb $(openroad) flow/pnr/floorplan.tcl
	$(stage) pdn $(BUILD)/2_floorplan.odb $(BUILD)/2_1_floorplan.odb flow/pnr/pdn.tcl flow/pnr/settings.tcl \
	    -- env FCE_IN=$(BUILD)/2_1_floorplan.odb FCE_OUT=$(BUILD)/2_floorplan.odb $(openroad) flow/pnr/pdn.tcl

# scan flops in before placement, because the flow's scan_replace crashes on asap7
scan: floorplan
	$(stage) scan $(BUILD)/2_scan.odb $(BUILD)/2_floorplan.odb $(BUILD)/1_synth.sync flow/scripts/scan_insert.tcl \
	    -- env FCE_IN=$(BUILD)/2_floorplan.odb FCE_OUT=$(BUILD)/2_scan.odb FCE_SYNC=$(BUILD)/1_synth.sync \
	    $(openroad) flow/scripts/scan_insert.tcl

# chains are stitched by placement inside this stage
place: scan
	$(stage) --refuse '$(unmatched)' place $(BUILD)/3_place.odb $(BUILD)/2_scan.odb flow/pnr/place.tcl flow/pnr/settings.tcl \
	    flow/scripts/scan_stitch.tcl $(FCE_SDC) \
	    -- env FCE_IN=$(BUILD)/2_scan.odb FCE_OUT=$(BUILD)/3_place.odb $(openroad) flow/pnr/place.tcl
	$(stage) --refuse '$(unmatched)' place_checks $(BUILD)/reports/place_checks.rpt $(BUILD)/3_place.odb \
	    flow/scripts/place_checks.tcl flow/pnr/settings.tcl $(FCE_SDC) \
	    -- env FCE_IN=$(BUILD)/3_place.odb FCE_OUT=$(BUILD)/reports/place_checks.rpt $(openroad) flow/scripts/place_checks.tcl

grt: place
	$(stage) --refuse '$(unmatched)' grt $(BUILD)/4_grt.odb $(BUILD)/3_place.odb flow/pnr/grt.tcl flow/pnr/settings.tcl $(FCE_SDC) \
	    -- env FCE_IN=$(BUILD)/3_place.odb FCE_OUT=$(BUILD)/4_grt.odb $(openroad) flow/pnr/grt.tcl

cts route final views signoff:
	@echo "$@: this stage has no script yet" >&2
	@exit 1

# constraints and taps against the specification, on the placed database
early: place
	signoff run signoff/fce.toml -j $(SIGNOFF_THREADS) --early $(BUILD)/3_place.odb

# floorplan and scan targets held to the placed design
check: place
	env FCE_IN=$(BUILD)/3_place.odb openroad -no_splash -exit flow/check_floorplan

ci: place check early
	signoff run signoff/fce.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(BUILD)/signoff_ci

clean:
	rm -rf $(BUILD)

# protocol models
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
.PHONY: model
model:
	@echo "model: model/murphi/model.mk is missing" >&2
	@exit 1
endif
