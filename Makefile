# Olenek-RF: synthesis and layout through detailed placement

include tools/tools.mk

TOP := olenek_rf
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/func.sdc constraints/bist.sdc constraints/shift.sdc constraints/common.sdc constraints/core_ports.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_ENV := FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST)

.PHONY: synth cell-count floorplan gpl place pictures check-floorplan check-floorplan-fails equivalence early function cases scan-shift scan-shift-fails four-state four-state-fails ci clean
.DELETE_ON_ERROR:

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) tools/synthesis.tcl design.json
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) RTL_FILES="$(RTL)" OUT_DIR=$(SYNTH_DIR) SDC=constraints/func.sdc THREADS=$(THREADS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log

# Cells by unit, and the pairing unit at each legal road-list depth
ROAD_DEPTHS := 6 8 10 12
cell-count: $(SYNTH_DIR)/by_module/cells_by_module.rpt $(foreach d,$(ROAD_DEPTHS),$(SYNTH_DIR)/depth_$(d)/cells_by_module.rpt)
	python3 tools/cell_count.py $(SYNTH_DIR) $(ROAD_DEPTHS)

$(SYNTH_DIR)/by_module/cells_by_module.rpt: $(RTL) $(SDC) tools/synthesis.tcl
	mkdir -p $(@D)
	TOP=$(TOP) RTL_FILES="$(RTL)" OUT_DIR=$(@D) SDC=constraints/func.sdc THREADS=$(THREADS) BY_MODULE=1 \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(SYNTHESIS) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

$(SYNTH_DIR)/depth_%/cells_by_module.rpt: $(RTL) $(SDC) tools/synthesis.tcl
	mkdir -p $(@D)
	TOP=$(TOP) RTL_FILES="$(RTL)" OUT_DIR=$(@D) SDC=constraints/func.sdc THREADS=$(THREADS) BY_MODULE=1 \
	    PARAMETERS=ROAD_DEPTH=$* PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(SYNTHESIS) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# Layout, one database a stage
floorplan: $(FLOW_DIR)/3_grid.odb

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/settings.tcl
	mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/1_floorplan.log; exit 1; }

$(FLOW_DIR)/2_pins.odb: $(FLOW_DIR)/1_floorplan.odb flow/pins.tcl
	$(FLOW_ENV) $(LAYOUT) flow/pins.tcl > $(FLOW_DIR)/2_pins.log 2>&1 || { tail -20 $(FLOW_DIR)/2_pins.log; exit 1; }

$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/2_pins.odb flow/power_grid.tcl
	$(FLOW_ENV) $(LAYOUT) flow/power_grid.tcl > $(FLOW_DIR)/3_grid.log 2>&1 || { tail -20 $(FLOW_DIR)/3_grid.log; exit 1; }

$(FLOW_DIR)/4_scan_swap.odb: $(FLOW_DIR)/3_grid.odb flow/scan_swap.tcl
	$(FLOW_ENV) $(LAYOUT) flow/scan_swap.tcl > $(FLOW_DIR)/4_scan_swap.log 2>&1 || { tail -20 $(FLOW_DIR)/4_scan_swap.log; exit 1; }

$(FLOW_DIR)/5_gpl.odb: $(FLOW_DIR)/4_scan_swap.odb flow/global_place.tcl
	$(FLOW_ENV) $(LAYOUT) flow/global_place.tcl > $(FLOW_DIR)/5_gpl.log 2>&1 || { tail -20 $(FLOW_DIR)/5_gpl.log; exit 1; }

$(FLOW_DIR)/6_scan.odb: $(FLOW_DIR)/5_gpl.odb flow/scan_stitch.tcl
	$(FLOW_ENV) $(LAYOUT) flow/scan_stitch.tcl > $(FLOW_DIR)/6_scan.log 2>&1 || { tail -20 $(FLOW_DIR)/6_scan.log; exit 1; }

# Through global placement and stitching, with the stage checks; CI stops here.
gpl: $(FLOW_DIR)/6_scan.checked

$(FLOW_DIR)/6_scan.checked: $(FLOW_DIR)/6_scan.odb flow/check_constraints.tcl flow/check_layout.tcl $(SDC)
	for mode in func bist shift; do \
	    $(FLOW_ENV) STAGE=6_scan MODE=$$mode $(LAYOUT) flow/check_constraints.tcl > $(FLOW_DIR)/6_scan_$$mode.check 2>&1 \
	        || { tail -30 $(FLOW_DIR)/6_scan_$$mode.check; exit 1; }; \
	    grep "^check:" $(FLOW_DIR)/6_scan_$$mode.check; \
	done
	$(FLOW_ENV) STAGE=6_scan UNLEGALIZED=1 $(LAYOUT) flow/check_layout.tcl > $(FLOW_DIR)/6_scan_layout.check 2>&1 \
	    || { tail -30 $(FLOW_DIR)/6_scan_layout.check; exit 1; }
	grep "^check:" $(FLOW_DIR)/6_scan_layout.check
	touch $@

place: $(FLOW_DIR)/7_place.checked $(FLOW_DIR)/timing_func.rpt $(FLOW_DIR)/timing_bist.rpt

$(FLOW_DIR)/7_place.odb: $(FLOW_DIR)/6_scan.checked flow/detail_place.tcl
	$(FLOW_ENV) $(LAYOUT) flow/detail_place.tcl > $(FLOW_DIR)/7_place.log 2>&1 || { tail -20 $(FLOW_DIR)/7_place.log; exit 1; }

$(FLOW_DIR)/7_place.checked: $(FLOW_DIR)/7_place.odb flow/check_layout.tcl
	$(FLOW_ENV) STAGE=7_place $(LAYOUT) flow/check_layout.tcl > $(FLOW_DIR)/7_place_layout.check 2>&1 \
	    || { tail -30 $(FLOW_DIR)/7_place_layout.check; exit 1; }
	grep "^check:" $(FLOW_DIR)/7_place_layout.check
	touch $@

$(FLOW_DIR)/timing_%.rpt: $(FLOW_DIR)/7_place.odb flow/report_timing.tcl $(SDC)
	$(FLOW_ENV) MODE=$* $(LAYOUT) flow/report_timing.tcl > $(FLOW_DIR)/timing_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/timing_$*.log; exit 1; }
	grep "^timing" $(FLOW_DIR)/timing_$*.log

pictures: $(FLOW_DIR)/olenek_rf_placed.png
	convert $< -resize 720x -colors 64 $(FLOW_DIR)/olenek_rf_placed_small.png

$(FLOW_DIR)/olenek_rf_placed.png: $(FLOW_DIR)/7_place.odb flow/pictures.tcl
	$(FLOW_ENV) $(PICTURE) flow/pictures.tcl > $(FLOW_DIR)/pictures.log 2>&1 || { tail -20 $(FLOW_DIR)/pictures.log; exit 1; }

# Floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_DIR)/7_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/7_place.def --floorplan $(FLOW_DIR)/1_floorplan.def \
	    --settings flow/settings.tcl

# Equivalence of the stitched netlist with the RTL
equivalence: $(FLOW_DIR)/6_scan.checked
	mkdir -p build
	FLOW_DIR=$(FLOW_DIR) EQ_DIR=$$(cd build && pwd -P)/eqcheck TOP=$(TOP) RTL_FILES="$(RTL)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    SRAM_DIR=$(SRAM_DIR) STAGES_DIR=$(SYNTH_DIR)/stages THREADS=$(THREADS) $(EQUIVALENCE_JOB)

# Constraints and taps before routing
EARLY_DEF ?= $(FLOW_DIR)/6_scan.def
early: $(FLOW_DIR)/6_scan.checked
	signoff run signoff/olenek_rf.toml --early $(EARLY_DEF) --out build/signoff_early

# Testbench, mutants and the lock, as the sign-off command judges them
function:
	signoff run signoff/olenek_rf.toml --only lock,design,bench,mutants --out build/signoff_function

# The committed cases must be what the generator writes now
cases:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases > build/cases/gen.log
	diff -r -x gen.log -x README.rst tests/cases build/cases

# The floorplan check must reject a design with a mirrored macro row
check-floorplan-fails: $(FLOW_DIR)/7_place.odb
	! python3 scripts/check_floorplan.py --def $(FLOW_DIR)/7_place.def --floorplan $(FLOW_DIR)/1_floorplan.def \
	    --settings flow/settings.tcl --mutate orientation

# Scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= $(FLOW_DIR)/6_scan.v
scan-shift: $(FLOW_DIR)/6_scan.checked
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(FLOW_DIR)/scan_chains.txt --out build/checks/scan

# The scan shift must catch two chains that swap a link
scan-shift-fails: $(FLOW_DIR)/6_scan.checked
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(FLOW_DIR)/scan_chains.txt --break \
	    --out build/checks/scan_break; test $$? -eq 1

# Four-state simulation of the RTL: no unknown control output after reset
four-state:
	SIMULATOR="$(SIMULATOR)" sh scripts/four_state.sh

four-state-fails:
	SIMULATOR="$(SIMULATOR)" sh scripts/four_state.sh --bad input; test $$? -eq 1

ci: cases function gpl equivalence early check-floorplan check-floorplan-fails scan-shift four-state four-state-fails

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) build/eqcheck build/signoff_early
