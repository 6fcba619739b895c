# Olenek-RF: synthesis, layout to GDS, hand-off views and sign-off

include tools/tools.mk

TOP := olenek_rf
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/func.sdc constraints/bist.sdc constraints/shift.sdc constraints/common.sdc constraints/core_ports.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Outline: OUTLINE=default is the specification's 1.5:1 outline, OUTLINE=narrow the
# derivative at 1.2:1. Both lay out the default build's synthesized netlist; the
# derivative has build folders, settings and a sign-off configuration of its own.
OUTLINE ?= default
ifeq ($(OUTLINE),default)
OUT := build
OUTLINE_SETTINGS :=
OUTLINE_ROUTE_SETTINGS :=
PIN_TABLE := flow/pin_places.tcl
SIGNOFF_CONFIG := signoff/olenek_rf.toml
COMMITTED_VIEWS_DIR := views
else ifeq ($(OUTLINE),narrow)
OUT := build/narrow
OUTLINE_SETTINGS := flow/outline_narrow.tcl
OUTLINE_ROUTE_SETTINGS := flow/outline_narrow_route.tcl
PIN_TABLE := flow/pin_places_narrow.tcl
SIGNOFF_CONFIG := signoff/olenek_rf_narrow.toml
COMMITTED_VIEWS_DIR := views/narrow
else
$(error OUTLINE is default or narrow, not $(OUTLINE))
endif
# The layout scripts read it through flow/settings.tcl.
export OUTLINE
CHECKS := $(OUT)/checks

SYNTH_DIR := build/synth
FLOW_DIR := $(OUT)/flow
# The released layout is the flow's own.
LAYOUT_DIR := $(FLOW_DIR)
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_ENV := FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST)

.PHONY: synth cell-count floorplan gpl place pictures check-floorplan check-floorplan-fails equivalence early function cases scan-shift scan-shift-fails four-state four-state-fails ci clean \
    cts grt congestion-picture route eco final gds routed-picture clock-wires clock-wires-fails views handoff signoff coverage
.DELETE_ON_ERROR:

# Stage inputs by content
# Each stage depends on a stamp that lists the checksums of its scripts, settings and
# constraints. The stamp is rewritten only when a checksum changes, so a file that
# only has a new date redoes nothing.
# Each make writes its own temporary file, so that two makes in one checkout, such as
# the two outlines side by side, do not take each other's.
SIGNATURE = sha256sum $(1) > $(2).new.$$$$; if cmp -s $(2).new.$$$$ $(2); then rm -f $(2).new.$$$$; else mv -f $(2).new.$$$$ $(2); fi
STAGE_SETTINGS := flow/settings.tcl $(OUTLINE_SETTINGS)

# Python with the klayout module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FUNC_SDC := constraints/func.sdc constraints/common.sdc constraints/core_ports.sdc

$(SYNTH_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@$(call SIGNATURE,$(STAGE_INPUTS_$*),$@)

$(FLOW_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@$(call SIGNATURE,$(STAGE_INPUTS_$*),$@)

STAGE_INPUTS_synth := $(RTL) $(FUNC_SDC) tools/synthesis.tcl design.json
STAGE_INPUTS_1_floorplan := flow/floorplan.tcl $(STAGE_SETTINGS)
STAGE_INPUTS_2_pins := flow/pins.tcl $(PIN_TABLE) $(STAGE_SETTINGS)
STAGE_INPUTS_3_grid := flow/power_grid.tcl $(STAGE_SETTINGS)
STAGE_INPUTS_4_scan_swap := flow/scan_swap.tcl $(STAGE_SETTINGS)
STAGE_INPUTS_5_gpl := flow/global_place.tcl $(STAGE_SETTINGS)
STAGE_INPUTS_5_spares := flow/spares.tcl $(STAGE_SETTINGS)
STAGE_INPUTS_6_scan := flow/scan_stitch.tcl $(STAGE_SETTINGS)
STAGE_INPUTS_6_scan_checks := flow/check_constraints.tcl flow/check_layout.tcl $(SDC) $(STAGE_SETTINGS)
STAGE_INPUTS_7_place := flow/detail_place.tcl flow/port_cells.tcl $(STAGE_SETTINGS)
STAGE_INPUTS_timing := flow/report_timing.tcl $(SDC) $(STAGE_SETTINGS)
STAGE_INPUTS_pictures := flow/pictures.tcl $(STAGE_SETTINGS)

FORCE:

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(SYNTH_DIR)/synth.inputs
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

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) $(FLOW_DIR)/1_floorplan.inputs
	mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/1_floorplan.log; exit 1; }

$(FLOW_DIR)/2_pins.odb: $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/2_pins.inputs
	$(FLOW_ENV) $(LAYOUT) flow/pins.tcl > $(FLOW_DIR)/2_pins.log 2>&1 || { tail -20 $(FLOW_DIR)/2_pins.log; exit 1; }

# The derivative's pin table: the default outline's table moved onto the narrow
# floorplan, each pin on its edge and in its order (committed, with this generator)
.PHONY: narrow-pin-table
narrow-pin-table:
	test -f build/flow/1_floorplan.def && test -f build/narrow/flow/1_floorplan.def
	python3 scripts/pin_places.py --map flow/pin_places.tcl --source "release 1.4's abstract" \
	    --old build/flow/1_floorplan.def --new build/narrow/flow/1_floorplan.def \
	    --macro-lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    --old-name "the default outline (1.5 to 1)" --new-name "the narrow outline (1.2 to 1)" --out flow/pin_places_narrow.tcl

$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/2_pins.odb $(FLOW_DIR)/3_grid.inputs
	$(FLOW_ENV) $(LAYOUT) flow/power_grid.tcl > $(FLOW_DIR)/3_grid.log 2>&1 || { tail -20 $(FLOW_DIR)/3_grid.log; exit 1; }

$(FLOW_DIR)/4_scan_swap.odb: $(FLOW_DIR)/3_grid.odb $(FLOW_DIR)/4_scan_swap.inputs
	$(FLOW_ENV) $(LAYOUT) flow/scan_swap.tcl > $(FLOW_DIR)/4_scan_swap.log 2>&1 || { tail -20 $(FLOW_DIR)/4_scan_swap.log; exit 1; }

$(FLOW_DIR)/5_gpl.odb: $(FLOW_DIR)/4_scan_swap.odb $(FLOW_DIR)/5_gpl.inputs
	$(FLOW_ENV) $(LAYOUT) flow/global_place.tcl > $(FLOW_DIR)/5_gpl.log 2>&1 || { tail -20 $(FLOW_DIR)/5_gpl.log; exit 1; }

$(FLOW_DIR)/5_spares.odb: $(FLOW_DIR)/5_gpl.odb $(FLOW_DIR)/5_spares.inputs
	$(FLOW_ENV) $(LAYOUT) flow/spares.tcl > $(FLOW_DIR)/5_spares.log 2>&1 || { tail -20 $(FLOW_DIR)/5_spares.log; exit 1; }
	grep -E "^spares: [0-9]+ (clusters|bins)" $(FLOW_DIR)/5_spares.log

$(FLOW_DIR)/6_scan.odb: $(FLOW_DIR)/5_spares.odb $(FLOW_DIR)/6_scan.inputs
	$(FLOW_ENV) $(LAYOUT) flow/scan_stitch.tcl > $(FLOW_DIR)/6_scan.log 2>&1 || { tail -20 $(FLOW_DIR)/6_scan.log; exit 1; }

# Through global placement and stitching, with the stage checks; CI stops here.
gpl: $(FLOW_DIR)/6_scan.checked

$(FLOW_DIR)/6_scan.checked: $(FLOW_DIR)/6_scan.odb $(FLOW_DIR)/6_scan_checks.inputs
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

$(FLOW_DIR)/7_place.odb: $(FLOW_DIR)/6_scan.checked $(FLOW_DIR)/7_place.inputs
	$(FLOW_ENV) $(LAYOUT) flow/detail_place.tcl > $(FLOW_DIR)/7_place.log 2>&1 || { tail -20 $(FLOW_DIR)/7_place.log; exit 1; }

$(FLOW_DIR)/7_place.checked: $(FLOW_DIR)/7_place.odb $(FLOW_DIR)/6_scan_checks.inputs
	$(FLOW_ENV) STAGE=7_place $(LAYOUT) flow/check_layout.tcl > $(FLOW_DIR)/7_place_layout.check 2>&1 \
	    || { tail -30 $(FLOW_DIR)/7_place_layout.check; exit 1; }
	grep "^check:" $(FLOW_DIR)/7_place_layout.check
	touch $@

$(FLOW_DIR)/timing_%.rpt: $(FLOW_DIR)/7_place.odb $(FLOW_DIR)/timing.inputs
	$(FLOW_ENV) MODE=$* $(LAYOUT) flow/report_timing.tcl > $(FLOW_DIR)/timing_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/timing_$*.log; exit 1; }
	grep "^timing" $(FLOW_DIR)/timing_$*.log

pictures: $(FLOW_DIR)/olenek_rf_placed.png
	convert $< -resize 720x -colors 64 $(FLOW_DIR)/olenek_rf_placed_small.png

$(FLOW_DIR)/olenek_rf_placed.png: $(FLOW_DIR)/7_place.odb $(FLOW_DIR)/pictures.inputs
	$(FLOW_ENV) $(PICTURE) flow/pictures.tcl > $(FLOW_DIR)/pictures.log 2>&1 || { tail -20 $(FLOW_DIR)/pictures.log; exit 1; }

# Stages after placement
ROUTE_SETTINGS := $(STAGE_SETTINGS) flow/route_settings.tcl $(OUTLINE_ROUTE_SETTINGS) flow/clock_network.tcl
STAGE_INPUTS_8_cts := flow/cts.tcl flow/clock_rule.tcl flow/clock_trunk.tcl flow/clock_keepout.tcl $(ROUTE_SETTINGS)
STAGE_INPUTS_9_grt := flow/global_route.tcl $(ROUTE_SETTINGS)
STAGE_INPUTS_10_route := flow/detail_route.tcl $(ROUTE_SETTINGS)
ECO_EDITS ?= flow/eco_edits.tcl
STAGE_INPUTS_11_eco := flow/eco.tcl flow/clock_wire_rule.tcl $(ECO_EDITS) flow/clock_network.tcl flow/route_settings.tcl $(OUTLINE_ROUTE_SETTINGS) $(STAGE_SETTINGS) $(SDC)
STAGE_INPUTS_final := flow/finish.tcl $(ROUTE_SETTINGS)
STAGE_INPUTS_gds := scripts/merge_gds.py
STAGE_INPUTS_views := flow/views.tcl flow/views_corner.tcl constraints/views.sdc $(ROUTE_SETTINGS)

cts: $(FLOW_DIR)/8_cts.odb
grt: $(FLOW_DIR)/9_grt.odb
route: $(FLOW_DIR)/10_route.odb
eco: $(FLOW_DIR)/11_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/7_place.checked $(FLOW_DIR)/8_cts.inputs
	$(FLOW_ENV) $(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/8_cts.log 2>&1 || { tail -20 $(FLOW_DIR)/8_cts.log; exit 1; }
	grep -E "^cts" $(FLOW_DIR)/8_cts.log

$(FLOW_DIR)/9_grt.odb: $(FLOW_DIR)/8_cts.odb $(FLOW_DIR)/9_grt.inputs
	$(FLOW_ENV) $(LAYOUT) flow/global_route.tcl > $(FLOW_DIR)/9_grt.log 2>&1 || { tail -20 $(FLOW_DIR)/9_grt.log; exit 1; }
	grep -E "^global route" $(FLOW_DIR)/9_grt.log

# Gcells over the adjusted capacity after global routing, drawn on the placed design
congestion-picture: $(FLOW_DIR)/olenek_rf_congestion.png
$(FLOW_DIR)/olenek_rf_congestion.png: $(FLOW_DIR)/9_grt.odb scripts/congestion_picture.py
	python3 scripts/congestion_picture.py --def $(FLOW_DIR)/7_place.def \
	    --macro-lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    --report $(FLOW_DIR)/9_congestion.rpt --log $(FLOW_DIR)/9_grt.log --out $@

$(FLOW_DIR)/10_route.odb: $(FLOW_DIR)/9_grt.odb $(FLOW_DIR)/10_route.inputs
	$(FLOW_ENV) $(LAYOUT) flow/detail_route.tcl > $(FLOW_DIR)/10_route.log 2>&1 || { tail -20 $(FLOW_DIR)/10_route.log; exit 1; }
	grep -E "^detailed route" $(FLOW_DIR)/10_route.log

# Repairs on extracted wires and the hand edits of ECO_EDITS, then fill. A trial edit
# list goes in with ECO_EDITS=FILE and a FLOW_DIR of its own.
$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/10_route.odb $(FLOW_DIR)/11_eco.inputs
	$(FLOW_ENV) ECO_EDITS=$(ECO_EDITS) $(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/11_eco.log 2>&1 || { tail -20 $(FLOW_DIR)/11_eco.log; exit 1; }
	grep -E "^eco" $(FLOW_DIR)/11_eco.log

# The final database, DEF, netlist and SPEF, written together
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/11_eco.odb $(FLOW_DIR)/final.inputs
	$(FLOW_ENV) $(LAYOUT) flow/finish.tcl > $(FLOW_DIR)/final.log 2>&1 || { tail -20 $(FLOW_DIR)/final.log; exit 1; }
	grep -E "^finish" $(FLOW_DIR)/final.log
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb ;

# GDS: the routed DEF with the kit's cell and macro layouts, merged by KLayout
MERGE_GDS = $(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< \
    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
    --map $(PLATFORM_DIR)/sg13g2.map --out $@
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/gds.inputs
	$(MERGE_GDS)

# Wrapping counters
# A copy of the RTL with the saturation patch of release 1.4 taken back, so that counters
# 1 to 7 wrap again. It is the bad input of the saturation runs, as RTL and synthesized
# with the design's own synthesis script. With -N, patch stops instead of applying the
# patch forward where rtl/ does not hold the change, and the copy must differ from rtl/.
WRAPPING_DIR := build/wrapping
WRAPPING_RTL := $(addprefix $(WRAPPING_DIR)/,$(RTL))
WRAPPING_NETLIST := $(WRAPPING_DIR)/synth/$(TOP).v
STAGE_INPUTS_copy := $(RTL) eco/saturation_rtl.patch
.PHONY: wrapping wrapping-synth
wrapping: $(WRAPPING_DIR)/copy.done
wrapping-synth: $(WRAPPING_NETLIST)

$(WRAPPING_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@$(call SIGNATURE,$(STAGE_INPUTS_$*),$@)

$(WRAPPING_DIR)/copy.done: $(WRAPPING_DIR)/copy.inputs
	rm -rf $(WRAPPING_DIR)/rtl
	cp -r rtl $(WRAPPING_DIR)/
	patch -R -N -d $(WRAPPING_DIR) -p1 --no-backup-if-mismatch < eco/saturation_rtl.patch
	! diff -r rtl $(WRAPPING_DIR)/rtl
	touch $@

$(WRAPPING_NETLIST): $(WRAPPING_DIR)/copy.done $(WRAPPING_DIR)/synth.inputs
	mkdir -p $(@D)
	TOP=$(TOP) RTL_FILES="$(WRAPPING_RTL)" OUT_DIR=$(@D) SDC=constraints/func.sdc THREADS=$(THREADS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(SYNTHESIS) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

# Enable timing of the counters' clock gates
# Setup at the slow corner and hold at the fast one, in func and bist, with the margins of
# the flow's ECO stage, at the GATE pins of the counters' clock gates, RANGE and PARITY
# first. The carry out of each counter's sum feeds its enable, and the gate is clocked
# ahead of the counter's flops.
ENABLE_PINS := $(foreach i,6 5 1 2 3 4 7,u_counters.g_counter[$(i)].u_count_gate.u_cell/GATE)
ENABLE_TIMING = FLOW_DIR=$(LAYOUT_DIR) WORK_DIR=$(CHECKS)/$(1) TIMING_PINS="$(ENABLE_PINS)" $(2) \
    $(LAYOUT) eco/spare_timing.tcl > $(CHECKS)/$(1).log 2>&1
.PHONY: enable-timing enable-timing-fails
enable-timing: $(LAYOUT_DIR)/final.odb eco/spare_timing.tcl
	mkdir -p $(CHECKS)
	$(call ENABLE_TIMING,enable_timing) \
	    || { grep -E "^spare_timing" $(CHECKS)/enable_timing.log; tail -5 $(CHECKS)/enable_timing.log; exit 1; }
	grep -E "^spare_timing" $(CHECKS)/enable_timing.log

# The failing run asks each enable for a setup slack of one whole clock period. Every
# enable is reached from its own counter's flops through the 16-bit sum, and those flops
# are clocked after the gate, so no layout can keep that margin in either mode.
CLOCK_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
enable-timing-fails: $(LAYOUT_DIR)/final.odb eco/spare_timing.tcl
	mkdir -p $(CHECKS)
	$(call ENABLE_TIMING,enable_timing_fails,SETUP_MARGIN=$(CLOCK_PERIOD)); test $$? -eq 1
	missed=$$(grep "^spare_timing: " $(CHECKS)/enable_timing_fails.log | grep -o "setup slack [-0-9.]* ns at [^ ]* in [a-z_]*, below" | wc -l); \
	    echo "enable-timing-fails: $$missed of 14 setup checks below $(CLOCK_PERIOD) ns"; test "$$missed" -eq 14

# Setup reserve at the slow corner of the units where metal-only changes land and of
# every clock gate's enable, on the final layout's extracted wires. Its failing run asks
# for a reserve of one clock period, which no register path keeps.
UNIT_RESERVE = LAYOUT_DIR=$(LAYOUT_DIR) $(LAYOUT) flow/unit_reserve.tcl
.PHONY: unit-reserve unit-reserve-fails
unit-reserve: $(LAYOUT_DIR)/final.odb
	mkdir -p $(CHECKS)
	REPORT=$(CHECKS)/unit_reserve.txt $(UNIT_RESERVE) > $(CHECKS)/unit_reserve.log 2>&1; \
	    status=$$?; grep "^unit_reserve" $(CHECKS)/unit_reserve.log; exit $$status

unit-reserve-fails: $(LAYOUT_DIR)/final.odb
	mkdir -p $(CHECKS)
	RESERVE=$(CLOCK_PERIOD) REPORT=$(CHECKS)/unit_reserve_fails.txt $(UNIT_RESERVE) \
	    > $(CHECKS)/unit_reserve_fails.log 2>&1; test $$? -eq 1
	grep "^unit_reserve u_pairing .*: FAIL$$" $(CHECKS)/unit_reserve_fails.log
	grep "^unit_reserve clock gates .*: FAIL$$" $(CHECKS)/unit_reserve_fails.log

# Budget of a speed grade: a final layout's setup endpoints at the slow corner under the
# constraints of this commit, by path class, against the same layout under those of the
# commit BUDGET_BASE (release 1.5, 140 MHz). runs/speed_budget_1.5.txt is its report on
# release 1.5's layout, rebuilt from that commit.
# With BUDGET_AGAINST set to another final layout folder (build/flow for release 1.6),
# both layouts are timed under this commit's constraints instead, the new one in the
# caller's outline and the other in the default outline, whose layout it must be.
BUDGET_BASE ?= f6e9f30
BUDGET_LAYOUT ?= $(LAYOUT_DIR)
BUDGET_AGAINST ?=
BUDGET_DIR := $(OUT)/budget
SPEED_BUDGET = LAYOUT_DIR=$(abspath $(BUDGET_LAYOUT)) $(LAYOUT) flow/speed_budget.tcl
.PHONY: speed-budget speed-budget-fails
ifeq ($(BUDGET_AGAINST),)
speed-budget: $(BUDGET_LAYOUT)/final.odb
	rm -rf $(BUDGET_DIR)/base
	mkdir -p $(BUDGET_DIR)/base
	git archive $(BUDGET_BASE) constraints | tar -x -C $(BUDGET_DIR)/base
	ln -s $(CURDIR)/flow $(BUDGET_DIR)/base/flow
	REPORT=$(abspath $(BUDGET_DIR))/new.tsv $(SPEED_BUDGET) > $(BUDGET_DIR)/new.log 2>&1 \
	    || { tail -5 $(BUDGET_DIR)/new.log; exit 1; }
	cd $(BUDGET_DIR)/base && REPORT=$(abspath $(BUDGET_DIR))/base.tsv $(SPEED_BUDGET) > ../base.log 2>&1 \
	    || { tail -5 ../base.log; exit 1; }
	python3 scripts/speed_budget.py $(BUDGET_DIR)/new.tsv $(BUDGET_DIR)/base.tsv $(BUDGET_DIR)/budget.txt
else
AGAINST_DIR := $(BUDGET_DIR)/against
speed-budget: $(BUDGET_LAYOUT)/final.odb $(BUDGET_AGAINST)/final.odb
	rm -rf $(AGAINST_DIR)
	mkdir -p $(AGAINST_DIR)
	REPORT=$(abspath $(AGAINST_DIR))/new.tsv $(SPEED_BUDGET) > $(AGAINST_DIR)/new.log 2>&1 \
	    || { tail -5 $(AGAINST_DIR)/new.log; exit 1; }
	OUTLINE=default LAYOUT_DIR=$(abspath $(BUDGET_AGAINST)) REPORT=$(abspath $(AGAINST_DIR))/base.tsv \
	    $(LAYOUT) flow/speed_budget.tcl > $(AGAINST_DIR)/base.log 2>&1 \
	    || { tail -5 $(AGAINST_DIR)/base.log; exit 1; }
	python3 scripts/speed_budget.py $(AGAINST_DIR)/new.tsv $(AGAINST_DIR)/base.tsv $(AGAINST_DIR)/budget.txt \
	    --new-label "$(OUTLINE) outline, $(BUDGET_LAYOUT)" --old-label "default outline, $(BUDGET_AGAINST)"
endif

# The report must refuse an endpoint line with a field missing.
speed-budget-fails:
	mkdir -p $(BUDGET_DIR)
	printf '# period 6.25 ns\nslow\tu_a/D\tu_b/CLK\t-0.1\t3.0\n' > $(BUDGET_DIR)/cut.tsv
	printf '# period 7.142 ns\nslow\tu_a/D\tu_b/CLK\t0.8\t3.0\t4.0\tclk\n' > $(BUDGET_DIR)/whole.tsv
	! python3 scripts/speed_budget.py $(BUDGET_DIR)/cut.tsv $(BUDGET_DIR)/whole.tsv $(BUDGET_DIR)/cut.txt \
	    2> $(BUDGET_DIR)/cut.log
	grep -q "unreadable line" $(BUDGET_DIR)/cut.log

# Clock lead of each macro over its own bank's registers at the slow and fast corners,
# with the worst slack of the merge, the falling-edge launch, the read and the hold at
# the macro inputs, on a final layout's extracted wires
.PHONY: macro-lead
macro-lead: $(LAYOUT_DIR)/final.odb
	mkdir -p $(CHECKS)
	LAYOUT_DIR=$(LAYOUT_DIR) REPORT=$(CHECKS)/macro_lead.txt $(LAYOUT) flow/macro_lead.tcl \
	    > $(CHECKS)/macro_lead.log 2>&1 || { tail -5 $(CHECKS)/macro_lead.log; exit 1; }
	cat $(CHECKS)/macro_lead.txt

# Release 1.2's metal-only ECO on release 1.1's final database. eco/metal_eco.tcl redraws
# the wiring of the nets that METAL_ECO_LIST names. The list fits only the database that
# it was written for (commit d3dceb6), so nothing in make signoff runs it.
METAL_ECO_DIR := build/metal_eco
METAL_ECO_LIST ?= eco/release_1_2.tcl
STAGE_INPUTS_metal_eco := eco/metal_eco.tcl $(METAL_ECO_LIST)
.PHONY: metal-eco
metal-eco: $(METAL_ECO_DIR)/final.gds

$(METAL_ECO_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@$(call SIGNATURE,$(STAGE_INPUTS_$*),$@)

$(METAL_ECO_DIR)/11_eco.odb: $(FLOW_DIR)/final.odb $(METAL_ECO_DIR)/metal_eco.inputs
	ECO_START=$(FLOW_DIR)/final.odb ECO_LIST=$(METAL_ECO_LIST) ECO_DIR=$(METAL_ECO_DIR) $(LAYOUT) eco/metal_eco.tcl \
	    > $(METAL_ECO_DIR)/metal_eco.log 2>&1 || { tail -20 $(METAL_ECO_DIR)/metal_eco.log; exit 1; }
	grep -E "^metal_eco" $(METAL_ECO_DIR)/metal_eco.log

$(METAL_ECO_DIR)/final.odb: $(METAL_ECO_DIR)/11_eco.odb $(METAL_ECO_DIR)/final.inputs
	FLOW_DIR=$(METAL_ECO_DIR) NETLIST=$(NETLIST) $(LAYOUT) flow/finish.tcl > $(METAL_ECO_DIR)/final.log 2>&1 \
	    || { tail -20 $(METAL_ECO_DIR)/final.log; exit 1; }
	grep -E "^finish" $(METAL_ECO_DIR)/final.log
$(METAL_ECO_DIR)/final.def: $(METAL_ECO_DIR)/final.odb ;

$(METAL_ECO_DIR)/final.gds: $(METAL_ECO_DIR)/final.def $(METAL_ECO_DIR)/gds.inputs
	$(MERGE_GDS)

# Trial rewire of spare cells, metal only, on the flow's final database. It is not
# released, and make signoff does not run it: its netlist has connections that the
# synthesized one lacks.
TRIAL_DIR := build/trial
TRIAL_LIST ?= eco/trial_1_3.tcl
TRIAL_PIN ?= spare_pairing_0_sdfrbpq_1_0/D
STAGE_INPUTS_spare_rewire := eco/spare_rewire.tcl $(TRIAL_LIST) flow/route_settings.tcl $(STAGE_SETTINGS)
.PHONY: trial-rewire trial-signoff
trial-rewire: $(TRIAL_DIR)/final.gds $(TRIAL_DIR)/spare_timing.checked

$(TRIAL_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@$(call SIGNATURE,$(STAGE_INPUTS_$*),$@)

$(TRIAL_DIR)/11_eco.odb: $(FLOW_DIR)/final.odb $(TRIAL_DIR)/spare_rewire.inputs
	ECO_START=$(FLOW_DIR)/final.odb ECO_LIST=$(TRIAL_LIST) ECO_DIR=$(TRIAL_DIR) $(LAYOUT) eco/spare_rewire.tcl \
	    > $(TRIAL_DIR)/spare_rewire.log 2>&1 || { tail -20 $(TRIAL_DIR)/spare_rewire.log; exit 1; }
	grep -E "^spare_rewire" $(TRIAL_DIR)/spare_rewire.log

$(TRIAL_DIR)/final.odb: $(TRIAL_DIR)/11_eco.odb $(TRIAL_DIR)/final.inputs
	FLOW_DIR=$(TRIAL_DIR) NETLIST=$(NETLIST) $(LAYOUT) flow/finish.tcl > $(TRIAL_DIR)/final.log 2>&1 \
	    || { tail -20 $(TRIAL_DIR)/final.log; exit 1; }
	grep -E "^finish" $(TRIAL_DIR)/final.log
$(TRIAL_DIR)/final.def $(TRIAL_DIR)/final.v $(TRIAL_DIR)/final.spef: $(TRIAL_DIR)/final.odb ;

$(TRIAL_DIR)/final.gds: $(TRIAL_DIR)/final.def $(TRIAL_DIR)/gds.inputs
	$(MERGE_GDS)

# Hold at the fast corner and setup at the slow one into the spare flop's D, on the
# trial's extracted wires
$(TRIAL_DIR)/spare_timing.checked: $(TRIAL_DIR)/final.odb eco/spare_timing.tcl
	FLOW_DIR=$(TRIAL_DIR) TIMING_PIN=$(TRIAL_PIN) $(LAYOUT) eco/spare_timing.tcl > $(TRIAL_DIR)/spare_timing.log 2>&1 \
	    || { tail -5 $(TRIAL_DIR)/spare_timing.log; exit 1; }
	grep -E "^spare_timing" $(TRIAL_DIR)/spare_timing.log
	touch $@

# The frozen check against the flow's layout, routing, antennas and DRC of the trial;
# bench and placement give the figures that the locked goals read.
trial-signoff: trial-rewire
	signoff run signoff/olenek_rf_trial.toml --only frozen,routing,antenna,drc,bench,placement,goals \
	    --out build/signoff_trial -j $(THREADS)

routed-picture: $(LAYOUT_DIR)/olenek_rf_routed.png
$(LAYOUT_DIR)/olenek_rf_routed.png: $(LAYOUT_DIR)/final.def flow/route_picture.tcl
	FLOW_DIR=$(LAYOUT_DIR) $(PICTURE) flow/route_picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/route_picture.log; exit 1; }

# Clock figures of a stage (levels, insertion, skew, nets above the leaf level, hold
# cells, clock power), on the stage's SPEF where it has one. It builds no stage, so a
# missing database fails it.
CLOCK_STAGE ?= final
CLOCK_DIR = $(if $(filter final,$(CLOCK_STAGE)),$(LAYOUT_DIR),$(FLOW_DIR))
.PHONY: clock-report
clock-report:
	mkdir -p $(CHECKS)
	FLOW_DIR=$(CLOCK_DIR) NETLIST=$(NETLIST) STAGE=$(CLOCK_STAGE) $(LAYOUT) flow/clock_report.tcl > $(CHECKS)/clock_report.log 2>&1 \
	    || { tail -20 $(CHECKS)/clock_report.log; exit 1; }
	grep "^clock report" $(CHECKS)/clock_report.log | tee $(CHECKS)/clock_report.txt

# Clock nets above the leaf level at double width and spacing, measured on the routed DEF.
# Without the rule of one net the check must find more faults on that net.
CLOCK_WIRES = DEF_FILE=$(LAYOUT_DIR)/final.def CLOCK_PORTS="clk pclk" \
    LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef" \
    $(LAYOUT) flow/check_clock_wires.tcl
clock-wires: $(LAYOUT_DIR)/final.def
	mkdir -p $(CHECKS)
	REPORT=$(CHECKS)/clock_wires.txt $(CLOCK_WIRES)

clock-wires-fails: $(LAYOUT_DIR)/final.def
	mkdir -p $(CHECKS)
	REPORT=$(CHECKS)/clock_wires_base.txt $(CLOCK_WIRES) > $(CHECKS)/clock_wires_base.log; \
	    test $$? -le 1 || exit 1; \
	MUTATE=1 REPORT=$(CHECKS)/clock_wires_mutated.txt $(CLOCK_WIRES) > $(CHECKS)/clock_wires_mutated.log; \
	    test $$? -eq 1 || exit 1; \
	    net=$$(sed -n 's/^check_clock_wires: mutated copy drops the rule of //p' $(CHECKS)/clock_wires_mutated.log); \
	    before=$$(grep -c "^$$net: " $(CHECKS)/clock_wires_base.txt); \
	    after=$$(grep -c "^$$net: " $(CHECKS)/clock_wires_mutated.txt); \
	    echo "$$net: $$before faults with its rule, $$after without"; \
	    test -n "$$net" && test "$$after" -gt "$$before"

# The three worst paths per mode at the slow corner (setup) and the fast corner (hold) of
# a sign-off run, and the clock report of its layout, in one file to keep with a release,
# for example EXCERPT_RUN=build/signoff_release EXCERPT_NAME=rl-1 EXCERPT_FILE=runs/timing_1.0.txt
EXCERPT_RUN ?= $(SIGNOFF_DIR)
EXCERPT_NAME ?= $(notdir $(EXCERPT_RUN))
EXCERPT_FILE ?= $(CHECKS)/timing_excerpts.txt
TIMING_EXCERPTS = python3 scripts/timing_excerpts.py --def $(LAYOUT_DIR)/final.def --clock-report $(CHECKS)/clock_report.txt
.PHONY: timing-excerpts timing-excerpts-fails
timing-excerpts: clock-report
	$(TIMING_EXCERPTS) $(EXCERPT_RUN) --name "$(EXCERPT_NAME)" --out $(EXCERPT_FILE)

# A copy of the run's reports must pass, and fail with one report cut short or missing,
# or with a DEF that the run did not judge.
EXCERPT_FAILS := $(CHECKS)/excerpt_fails
timing-excerpts-fails: clock-report
	rm -rf $(EXCERPT_FAILS)
	for copy in whole cut missing; do \
	    for mode in func bist shift; do \
	        mkdir -p $(EXCERPT_FAILS)/$$copy/timing/$$mode/slow_1p08V_125C $(EXCERPT_FAILS)/$$copy/timing/$$mode/fast_1p32V_m40C; \
	        cp $(EXCERPT_RUN)/timing/$$mode/slow_1p08V_125C/setup.rpt $(EXCERPT_FAILS)/$$copy/timing/$$mode/slow_1p08V_125C/ || exit 1; \
	        cp $(EXCERPT_RUN)/timing/$$mode/fast_1p32V_m40C/hold.rpt $(EXCERPT_FAILS)/$$copy/timing/$$mode/fast_1p32V_m40C/ || exit 1; \
	    done; \
	    cp $(EXCERPT_RUN)/report.json $(EXCERPT_FAILS)/$$copy/ || exit 1; \
	    ln -s $(abspath $(EXCERPT_RUN))/layout $(EXCERPT_FAILS)/$$copy/layout || exit 1; \
	done
	head -c 20000 $(EXCERPT_RUN)/timing/bist/fast_1p32V_m40C/hold.rpt > $(EXCERPT_FAILS)/cut/timing/bist/fast_1p32V_m40C/hold.rpt
	rm $(EXCERPT_FAILS)/missing/timing/shift/slow_1p08V_125C/setup.rpt
	$(TIMING_EXCERPTS) $(EXCERPT_FAILS)/whole --name whole --out $(EXCERPT_FAILS)/whole.txt
	for copy in cut missing; do \
	    $(TIMING_EXCERPTS) $(EXCERPT_FAILS)/$$copy --name $$copy --out $(EXCERPT_FAILS)/$$copy.txt; \
	    test $$? -eq 2 || exit 1; \
	done
	# The placed DEF is not a layout that the run judged
	python3 scripts/timing_excerpts.py --def $(FLOW_DIR)/7_place.def --clock-report $(CHECKS)/clock_report.txt \
	    $(EXCERPT_FAILS)/whole --name placed --out $(EXCERPT_FAILS)/placed.txt; test $$? -eq 2

# One setup path of the final layout stage by stage, with each stage's routed wire,
# timed on a sign-off run's SPEF of the slow corner and again on pin loads alone. The
# default is the worst setup path of releases 1.1 and 1.2 (runs/release.rst).
PATH_FROM ?= u_bank[1].bist1_from_b$$_DFF_PP0_/CLK
PATH_TO ?= u_bank[1].read_word[29]$$_DFF_P_/D
PATH_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
PATH_WIRES = FLOW_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) $(LAYOUT) flow/path_wires.tcl
.PHONY: path-wires path-wires-fails
path-wires: $(LAYOUT_DIR)/final.odb
	mkdir -p $(CHECKS)
	SPEF=$(PATH_SPEF) PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' $(PATH_WIRES) > $(CHECKS)/path_wires_extracted.log 2>&1 \
	    || { tail -5 $(CHECKS)/path_wires_extracted.log; exit 1; }
	SPEF=none PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' $(PATH_WIRES) > $(CHECKS)/path_wires_pins.log 2>&1 \
	    || { tail -5 $(CHECKS)/path_wires_pins.log; exit 1; }
	grep -h "^path_wires" $(CHECKS)/path_wires_extracted.log $(CHECKS)/path_wires_pins.log \
	    | tee $(CHECKS)/path_wires.txt

# It must refuse a SPEF that is not there and a capture pin that the path does not reach.
path-wires-fails: $(LAYOUT_DIR)/final.odb
	mkdir -p $(CHECKS)
	! SPEF=$(CHECKS)/missing.spef PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' $(PATH_WIRES) > $(CHECKS)/path_wires_fails.log 2>&1
	grep -q "no SPEF at" $(CHECKS)/path_wires_fails.log
	! SPEF=none PATH_FROM='$(PATH_TO)' PATH_TO='$(PATH_FROM)' $(PATH_WIRES) > $(CHECKS)/path_wires_fails.log 2>&1
	grep -q "0 paths from" $(CHECKS)/path_wires_fails.log
	echo "path-wires-fails: both bad inputs refused"

# Stages that time on wire parasitics read the sign-off's capacitance scale per corner
STAGE_INPUTS_8_cts += flow/parasitics.tcl
STAGE_INPUTS_9_grt += flow/parasitics.tcl
STAGE_INPUTS_11_eco += flow/parasitics.tcl
STAGE_INPUTS_final += flow/parasitics.tcl
STAGE_INPUTS_timing += flow/parasitics.tcl

# Flow timing against the sign-off's on the released layout: slack on the union of each
# side's worst endpoints (setup at slow, hold at fast, every mode), and the clock stage's
# branch arrivals and macro clock advance against the routed tree. It needs a sign-off
# run with its slack item in CORRELATION_SIGNOFF and starts neither the flow nor that run.
CORRELATION_DIR = $(LAYOUT_DIR)/correlation
CORRELATION_SIGNOFF ?= $(OUT)/so_slack
CORRELATION_COUNT ?= 100
TIMING_CORRELATION = python3 scripts/timing_correlation.py --flow $(CORRELATION_DIR)/flow.tsv \
    --cts-log $(FLOW_DIR)/8_cts.log --clock-report $(CHECKS)/clock_report.txt --count $(CORRELATION_COUNT)
.PHONY: timing-correlation timing-correlation-fails
timing-correlation: clock-report
	mkdir -p $(CORRELATION_DIR)
	FLOW_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) CORRELATION_DIR=$(CORRELATION_DIR) $(LAYOUT) flow/timing_correlation.tcl \
	    > $(CORRELATION_DIR)/flow.log 2>&1 \
	    || { tail -20 $(CORRELATION_DIR)/flow.log; exit 1; }
	grep "^timing correlation" $(CORRELATION_DIR)/flow.log
	$(TIMING_CORRELATION) --signoff $(CORRELATION_SIGNOFF) --out $(CORRELATION_DIR)/table.tsv > $(CORRELATION_DIR)/summary.txt; \
	    status=$$?; cat $(CORRELATION_DIR)/summary.txt; exit $$status

# The table must refuse a sign-off timing file cut short.
CORRELATION_FAILS = $(CORRELATION_DIR)/fails
timing-correlation-fails:
	rm -rf $(CORRELATION_FAILS)
	for mode in func bist shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    mkdir -p $(CORRELATION_FAILS)/timing/$$mode/$$corner; \
	    ln -s $(abspath $(CORRELATION_SIGNOFF))/timing/$$mode/$$corner/sta.tsv $(CORRELATION_FAILS)/timing/$$mode/$$corner/; \
	done; done
	rm $(CORRELATION_FAILS)/timing/func/slow_1p08V_125C/sta.tsv
	head -n 20000 $(CORRELATION_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv > $(CORRELATION_FAILS)/timing/func/slow_1p08V_125C/sta.tsv
	$(TIMING_CORRELATION) --signoff $(CORRELATION_FAILS) --out $(CORRELATION_FAILS)/table.tsv > $(CORRELATION_FAILS)/cut.txt; \
	    status=$$?; cat $(CORRELATION_FAILS)/cut.txt; test $$status -eq 2
	grep -q "FAIL, .*func/slow_1p08V_125C/sta.tsv: no worst max slack" $(CORRELATION_FAILS)/cut.txt

# Flow timing against the sign-off's on every endpoint within 0.1 ns of its margin or
# below it, setup at slow and hold at fast in every mode, for the layout in LAYOUT_DIR
# and the sign-off run in CORRELATION_SIGNOFF. An endpoint that the sign-off reads
# below zero fails. The layout folder is only read.
NEAR_MARGIN_DIR = $(CHECKS)/near_margin
NEAR_MARGIN = python3 scripts/near_margin.py --flow $(NEAR_MARGIN_DIR)/flow.tsv
.PHONY: timing-near-margin timing-near-margin-fails
timing-near-margin:
	mkdir -p $(NEAR_MARGIN_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) WORK_DIR=$(NEAR_MARGIN_DIR) $(LAYOUT) flow/near_margin.tcl > $(NEAR_MARGIN_DIR)/flow.log 2>&1 \
	    || { grep "^near margin" $(NEAR_MARGIN_DIR)/flow.log; tail -5 $(NEAR_MARGIN_DIR)/flow.log; exit 1; }
	grep "^near margin" $(NEAR_MARGIN_DIR)/flow.log
	$(NEAR_MARGIN) --signoff $(CORRELATION_SIGNOFF) --out $(NEAR_MARGIN_DIR)/table.tsv > $(NEAR_MARGIN_DIR)/summary.txt; \
	    status=$$?; cat $(NEAR_MARGIN_DIR)/summary.txt; exit $$status

# On the flow side of the last run, a copy of the sign-off whose worst functional hold
# endpoint reads -0.010 ns must fail with exit 1 and name that endpoint alone. The same
# file without its end line, and the flow side cut short, must give exit 2. The worst
# line is set too, because the reader refuses a worst slack that no endpoint has.
NEAR_MARGIN_FAILS = $(NEAR_MARGIN_DIR)/fails
NEAR_MARGIN_HOLD = timing/func/fast_1p32V_m40C/sta.tsv
NEAR_MARGIN_COPY = rm -rf $(1); for mode in func bist shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
    mkdir -p $(1)/timing/$$mode/$$corner; \
    ln -s $(abspath $(CORRELATION_SIGNOFF))/timing/$$mode/$$corner/sta.tsv $(1)/timing/$$mode/$$corner/; \
    done; done; rm $(1)/$(NEAR_MARGIN_HOLD)
timing-near-margin-fails:
	test -s $(NEAR_MARGIN_DIR)/flow.tsv || { echo "timing-near-margin-fails: no $(NEAR_MARGIN_DIR)/flow.tsv, run make timing-near-margin first"; exit 1; }
	$(call NEAR_MARGIN_COPY,$(NEAR_MARGIN_FAILS)/negative)
	awk -F '\t' -v OFS='\t' -v endpoint=$(NEAR_MARGIN_FAILS)/endpoint.txt \
	    'NR == FNR { if ($$1 == "worst" && $$2 == "min") worst = $$3; next } \
	    $$1 == "slack" && $$2 == "min" && $$5 + 0 == worst + 0 && !done { $$5 = "-0.010000"; done = 1; print $$6 > endpoint } \
	    $$1 == "worst" && $$2 == "min" { $$3 = "-0.010000" } { print }' \
	    $(CORRELATION_SIGNOFF)/$(NEAR_MARGIN_HOLD) $(CORRELATION_SIGNOFF)/$(NEAR_MARGIN_HOLD) \
	    > $(NEAR_MARGIN_FAILS)/negative/$(NEAR_MARGIN_HOLD)
	$(NEAR_MARGIN) --signoff $(NEAR_MARGIN_FAILS)/negative --out $(NEAR_MARGIN_FAILS)/negative.tsv > $(NEAR_MARGIN_FAILS)/negative.txt; \
	    status=$$?; cat $(NEAR_MARGIN_FAILS)/negative.txt; test $$status -eq 1
	grep -qF "FAIL, func hold $$(cat $(NEAR_MARGIN_FAILS)/endpoint.txt): sign-off -0.010 ns," $(NEAR_MARGIN_FAILS)/negative.txt
	test $$(grep -c "FAIL" $(NEAR_MARGIN_FAILS)/negative.txt) -eq 1
	$(call NEAR_MARGIN_COPY,$(NEAR_MARGIN_FAILS)/cut)
	head -n -1 $(CORRELATION_SIGNOFF)/$(NEAR_MARGIN_HOLD) > $(NEAR_MARGIN_FAILS)/cut/$(NEAR_MARGIN_HOLD)
	$(NEAR_MARGIN) --signoff $(NEAR_MARGIN_FAILS)/cut --out $(NEAR_MARGIN_FAILS)/cut.tsv > $(NEAR_MARGIN_FAILS)/cut.txt; \
	    status=$$?; cat $(NEAR_MARGIN_FAILS)/cut.txt; test $$status -eq 2
	grep -q "FAIL, .*func/fast_1p32V_m40C/sta.tsv: no end line" $(NEAR_MARGIN_FAILS)/cut.txt
	head -n 20000 $(NEAR_MARGIN_DIR)/flow.tsv > $(NEAR_MARGIN_FAILS)/flow_cut.tsv
	python3 scripts/near_margin.py --flow $(NEAR_MARGIN_FAILS)/flow_cut.tsv --signoff $(CORRELATION_SIGNOFF) \
	    --out $(NEAR_MARGIN_FAILS)/flow_cut_table.tsv > $(NEAR_MARGIN_FAILS)/flow_cut.txt; \
	    status=$$?; cat $(NEAR_MARGIN_FAILS)/flow_cut.txt; test $$status -eq 2
	grep -q "FAIL, .*flow_cut.tsv: no end line" $(NEAR_MARGIN_FAILS)/flow_cut.txt
	echo "timing-near-margin-fails: the negative endpoint failed, both cut files were refused"

# Hand-off views: each corner's SPEF and timing model in a session of its own, then
# the abstract, the netlist and the constraints of each mode
VIEWS_DIR := $(OUT)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
views: $(VIEWS_DIR)/views.done

$(VIEWS_DIR)/%.lib: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/views.inputs
	mkdir -p $(VIEWS_DIR)
	FLOW_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) VIEWS_DIR=$(VIEWS_DIR) CORNER=$(patsubst olenek_rf_%,%,$*) $(LAYOUT) flow/views_corner.tcl \
	    > $(VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }

$(VIEWS_DIR)/views.done: $(foreach c,$(VIEW_CORNERS),$(VIEWS_DIR)/olenek_rf_$(c).lib)
	FLOW_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views.log; exit 1; }
	grep -E "^views" $(VIEWS_DIR)/views.log
	touch $@

# The committed views: abstract, timing models and the constraints of each mode.
# views-commit copies the built ones into the outline's folder of committed views,
# views-check compares them.
COMMITTED_VIEWS := olenek_rf.lef $(foreach c,$(VIEW_CORNERS),olenek_rf_$(c).lib) \
    olenek_rf_func.sdc olenek_rf_bist.sdc olenek_rf_shift.sdc
.PHONY: views-commit views-check intake intake-fails
views-commit: $(VIEWS_DIR)/views.done
	mkdir -p $(COMMITTED_VIEWS_DIR)
	cd $(VIEWS_DIR) && cp $(COMMITTED_VIEWS) $(CURDIR)/$(COMMITTED_VIEWS_DIR)/

views-check: $(VIEWS_DIR)/views.done
	@failed=0; for view in $(COMMITTED_VIEWS); do \
	    if cmp -s $(COMMITTED_VIEWS_DIR)/$$view $(VIEWS_DIR)/$$view; then echo "views-check $(COMMITTED_VIEWS_DIR)/$$view: equal"; \
	    else echo "views-check $(COMMITTED_VIEWS_DIR)/$$view: DIFFERS from $(VIEWS_DIR)/$$view"; failed=1; fi; \
	done; exit $$failed

# The hand-off set in one folder, with the GDS, netlist and SPEF that are not committed
HANDOFF_DIR := $(OUT)/handoff
handoff: $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/views.done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/olenek_rf.gds
	cp $(VIEWS_DIR)/olenek_rf.lef $(VIEWS_DIR)/olenek_rf.v $(VIEWS_DIR)/olenek_rf_*.lib $(VIEWS_DIR)/olenek_rf_*.spef \
	    $(VIEWS_DIR)/olenek_rf_func.sdc $(VIEWS_DIR)/olenek_rf_bist.sdc $(VIEWS_DIR)/olenek_rf_shift.sdc $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS && cat SHA256SUMS

# Intake of the views at a trial top: pins, routing round the block, supply straps on
# the taps, and each port's slack on the timing model against the routed block's.
# The taps' places and depths come from the abstract taken in, and the port budgets
# from the outline's limits.
INTAKE_DIR := $(OUT)/intake
INTAKE_LIMITS := $(SIGNOFF_CONFIG:.toml=.limits.toml)
INTAKE_VIEWS := $(VIEWS_DIR)
INTAKE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
INTAKE_ENV = FLOW_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) INTAKE_DIR=$(INTAKE_DIR) \
    INTAKE_LEF=$(INTAKE_VIEWS)/olenek_rf.lef INTAKE_LIB_DIR=$(INTAKE_VIEWS)
intake: $(VIEWS_DIR)/views.done
	rm -rf $(INTAKE_DIR) && mkdir -p $(INTAKE_DIR)
	$(INTAKE_ENV) $(LAYOUT) flow/intake.tcl > $(INTAKE_DIR)/layout.log 2>&1 || { tail -20 $(INTAKE_DIR)/layout.log; exit 1; }
	for mode in func bist shift; do \
	    python3 scripts/intake.py budgets --limits $(INTAKE_LIMITS) --design design.json --sdc $(INTAKE_VIEWS)/olenek_rf_$$mode.sdc \
	        --mode $$mode --out $(INTAKE_DIR)/top_$$mode.sdc || exit 1; \
	    for corner in $(INTAKE_CORNERS); do \
	        for side in flat model; do \
	            $(INTAKE_ENV) MODE=$$mode CORNER=$$corner $(LAYOUT) flow/intake_$$side.tcl \
	                > $(INTAKE_DIR)/$${side}_$${mode}_$$corner.log 2>&1 || { tail -20 $(INTAKE_DIR)/$${side}_$${mode}_$$corner.log; exit 1; }; \
	        done; \
	    done; \
	done
	python3 scripts/intake.py compare --dir $(INTAKE_DIR) --lef $(INTAKE_VIEWS)/olenek_rf.lef --outline $(OUTLINE)

# The intake must fail on a copy of the abstract with one pin moved along its edge, and
# on a copy of the timing models without the setup arc of one input.
INTAKE_FAILS := $(OUT)/intake_fails
intake-fails: $(VIEWS_DIR)/views.done
	rm -rf $(INTAKE_FAILS) && mkdir -p $(INTAKE_FAILS)/pin $(INTAKE_FAILS)/arc
	cd $(VIEWS_DIR) && cp $(COMMITTED_VIEWS) $(CURDIR)/$(INTAKE_FAILS)/pin/ && cp $(COMMITTED_VIEWS) $(CURDIR)/$(INTAKE_FAILS)/arc/
	python3 scripts/intake.py damage-lef --pin hit_eoe --move 400 $(VIEWS_DIR)/olenek_rf.lef $(INTAKE_FAILS)/pin/olenek_rf.lef
	for corner in $(INTAKE_CORNERS); do \
	    python3 scripts/intake.py damage-lib --pin hit_eoe --type setup_rising $(VIEWS_DIR)/olenek_rf_$$corner.lib \
	        $(INTAKE_FAILS)/arc/olenek_rf_$$corner.lib || exit 1; \
	done
	$(MAKE) --no-print-directory intake INTAKE_VIEWS=$(INTAKE_FAILS)/pin INTAKE_DIR=$(INTAKE_FAILS)/pin/run \
	    > $(INTAKE_FAILS)/pin.log 2>&1; test $$? -ne 0
	grep "^intake" $(INTAKE_FAILS)/pin.log
	grep -q "^intake pins: .*hit_eoe at west .*: FAIL" $(INTAKE_FAILS)/pin.log
	$(MAKE) --no-print-directory intake INTAKE_VIEWS=$(INTAKE_FAILS)/arc INTAKE_DIR=$(INTAKE_FAILS)/arc/run \
	    > $(INTAKE_FAILS)/arc.log 2>&1; test $$? -ne 0
	grep "^intake" $(INTAKE_FAILS)/arc.log
	grep -q "^intake timing func slow_1p08V_125C: .*FAIL" $(INTAKE_FAILS)/arc.log
	grep -q "^  func slow_1p08V_125C setup hit_eoe: flat .*, model INF, .*FAIL" $(INTAKE_FAILS)/arc.log


# Spare cells of the released layout: count, places, reach, connections and the gates
# near each unit where changes are foreseen. A metal-only change names its edit lists in
# SPARE_EDIT_LISTS, and the report tells the spares that they use from the free ones.
# The released layout uses none.
SPARE_EDIT_LISTS ?=
SPARE_REPORT = python3 scripts/spare_report.py --def $(LAYOUT_DIR)/final.def \
    $(addprefix --settings ,flow/settings.tcl $(OUTLINE_SETTINGS)) $(addprefix --edit-list ,$(SPARE_EDIT_LISTS))
.PHONY: spares spares-fails
spares: $(LAYOUT_DIR)/final.def $(SPARE_EDIT_LISTS)
	mkdir -p $(CHECKS)
	$(SPARE_REPORT) --out $(CHECKS)/spares.txt

# The report must fail a tie cell over its pin limit, a connected logic output, a
# cluster short of a cell and a spare in use that no edit list names. Without an edit
# list the last one wires a spare input onto a register's Q net.
SPARE_FAILS := $(CHECKS)/spare_fails
spares-fails: $(LAYOUT_DIR)/final.def $(SPARE_EDIT_LISTS)
	mkdir -p $(SPARE_FAILS)
	$(SPARE_REPORT) --mutate tie-load --out $(SPARE_FAILS)/tie-load.txt > /dev/null; test $$? -eq 1
	grep "^FAULT tie .* holds [0-9]* pins, over [0-9]*$$" $(SPARE_FAILS)/tie-load.txt
	$(SPARE_REPORT) --mutate output --out $(SPARE_FAILS)/output.txt > /dev/null; test $$? -eq 1
	grep "^FAULT spare output .* is on net " $(SPARE_FAILS)/output.txt
	$(SPARE_REPORT) --mutate missing-type --out $(SPARE_FAILS)/missing-type.txt > /dev/null; test $$? -eq 1
	grep "^FAULT cluster .* lacks " $(SPARE_FAILS)/missing-type.txt
	$(SPARE_REPORT) --mutate unlisted-use --out $(SPARE_FAILS)/unlisted-use.txt > /dev/null; test $$? -eq 1
	spare=$$(sed -n "s/^mutation unlisted-use: \(spare_[^ ]*\) .*/\1/p" $(SPARE_FAILS)/unlisted-use.txt); \
	    test -n "$$spare" && \
	    grep "^FAULT spare $$spare is wired as a used spare (.*), but no edit list names it$$" $(SPARE_FAILS)/unlisted-use.txt

# Floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_DIR)/7_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/7_place.def --floorplan $(FLOW_DIR)/1_floorplan.def \
	    --outline $(OUTLINE) $(addprefix --settings ,flow/settings.tcl $(OUTLINE_SETTINGS))

# Equivalence of the stitched netlist with the RTL
equivalence: $(FLOW_DIR)/6_scan.checked
	mkdir -p build
	FLOW_DIR=$(FLOW_DIR) EQ_DIR=$$(mkdir -p $(OUT) && cd $(OUT) && pwd -P)/equivalence TOP=$(TOP) RTL_FILES="$(RTL)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    SRAM_DIR=$(SRAM_DIR) STAGES_DIR=$(SYNTH_DIR)/stages THREADS=$(THREADS) $(EQUIVALENCE_JOB)

# Constraints and taps before routing
EARLY_DEF ?= $(FLOW_DIR)/6_scan.def
early: $(FLOW_DIR)/6_scan.checked
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(OUT)/signoff_early

# Testbench, mutants, coverage and the lock, as the sign-off command judges them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(OUT)/signoff_function

# The committed cases must be what the generator writes now
cases:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases > build/cases/gen.log
	diff -r -x gen.log -x README.rst tests/cases build/cases

# The floorplan check must reject a design with a mirrored macro row, and this layout
# held to the other outline with that outline's settings
check-floorplan-fails: FLOORPLAN_FAILS := $(CHECKS)/floorplan_fails
check-floorplan-fails: OTHER_OUTLINE := $(if $(filter narrow,$(OUTLINE)),default,narrow)
check-floorplan-fails: OTHER_SETTINGS := flow/settings.tcl $(if $(filter narrow,$(OUTLINE)),,flow/outline_narrow.tcl)
check-floorplan-fails: $(FLOW_DIR)/7_place.odb
	mkdir -p $(FLOORPLAN_FAILS)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/7_place.def --floorplan $(FLOW_DIR)/1_floorplan.def \
	    --outline $(OUTLINE) $(addprefix --settings ,flow/settings.tcl $(OUTLINE_SETTINGS)) --mutate orientation \
	    > $(FLOORPLAN_FAILS)/orientation.txt; status=$$?; cat $(FLOORPLAN_FAILS)/orientation.txt; test $$status -eq 1
	grep "^FAULT .* in row [0-7] is [A-Z]*, its pins do not face the channel " $(FLOORPLAN_FAILS)/orientation.txt
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/7_place.def --floorplan $(FLOW_DIR)/1_floorplan.def \
	    --outline $(OTHER_OUTLINE) $(addprefix --settings ,$(OTHER_SETTINGS)) \
	    > $(FLOORPLAN_FAILS)/other_outline.txt; status=$$?; cat $(FLOORPLAN_FAILS)/other_outline.txt; test $$status -eq 1
	grep "^FAULT outline .* um is [0-9.]* to 1, not [0-9.]* to 1 " $(FLOORPLAN_FAILS)/other_outline.txt

# Scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= $(FLOW_DIR)/6_scan.v
scan-shift: $(FLOW_DIR)/6_scan.checked
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(FLOW_DIR)/scan_chains.txt --out $(CHECKS)/scan

# The scan shift must catch two chains that swap a link
scan-shift-fails: $(FLOW_DIR)/6_scan.checked
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(FLOW_DIR)/scan_chains.txt --break \
	    --out $(CHECKS)/scan_break; test $$? -eq 1

# Four-state simulation of the RTL: no unknown control output after reset
# The RTL of a design file, design.json unless another is given
FOUR_STATE_DESIGN ?= design.json
four-state:
	DESIGN_JSON=$(FOUR_STATE_DESIGN) SIMULATOR="$(SIMULATOR)" sh scripts/four_state.sh

four-state-fails:
	DESIGN_JSON=$(FOUR_STATE_DESIGN) SIMULATOR="$(SIMULATOR)" sh scripts/four_state.sh --bad input; test $$? -eq 1

# The testbench on a netlist from an unknown start: the sustained workload and the
# memory BIST, clean and with stuck cells, results in $(CHECKS)/gate_sim. Nothing here starts the layout flow,
# and a missing netlist fails.
GATE_NETLIST ?= $(LAYOUT_DIR)/final.v
.PHONY: gate-sim gate-sim-fails four-state-gate four-state-gate-fails
gate-sim: $(GATE_NETLIST)
	SIMULATOR="$(GATE_SIMULATOR)" sh scripts/gate_sim.sh $(GATE_NETLIST)

# The same runs must fail with one SRAM read data pin stuck at 0
gate-sim-fails:
	SIMULATOR="$(GATE_SIMULATOR)" sh scripts/gate_sim.sh --bad $(GATE_NETLIST); test $$? -eq 1

# Four-state check of the netlist, and its run without the core reset
four-state-gate: $(GATE_NETLIST)
	SIMULATOR="$(GATE_SIMULATOR)" sh scripts/four_state.sh --netlist $(GATE_NETLIST)

four-state-gate-fails:
	SIMULATOR="$(GATE_SIMULATOR)" sh scripts/four_state.sh --netlist $(GATE_NETLIST) --bad no_core_reset; test $$? -eq 1

# Saturation of counters 1 to 7 and the wrap of TRIGGERS, from preloaded registers,
# against the model: on the RTL and the netlist, and failing on the wrapping copy and its
# synthesized netlist
.PHONY: saturation saturation-fails saturation-gate saturation-gate-fails
saturation:
	SIMULATOR="$(SIMULATOR)" sh scripts/saturation_sim.sh --model model --rtl rtl

saturation-fails: $(WRAPPING_DIR)/copy.done
	SIMULATOR="$(SIMULATOR)" sh scripts/saturation_sim.sh --model model --rtl $(WRAPPING_DIR)/rtl; test $$? -eq 1

saturation-gate: $(GATE_NETLIST)
	SIMULATOR="$(GATE_SIMULATOR)" sh scripts/saturation_sim.sh --model model --netlist $(GATE_NETLIST)

saturation-gate-fails: $(WRAPPING_NETLIST)
	SIMULATOR="$(GATE_SIMULATOR)" sh scripts/saturation_sim.sh --model model --netlist $(WRAPPING_NETLIST); test $$? -eq 1

# The bench's range_saturate case: RANGE saturates through real traffic and reads
# 65,530, where the wrapping counters read the wrapped 64.
RANGE_DIR := $(CHECKS)/range_saturate
RANGE_FILES = tb/sram_2p_fault.sv $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v tb/olenek_rf_tb.sv
RANGE_RUN = rm -f $(RANGE_DIR)/$(2).log && mkdir -p $(RANGE_DIR) && ls $(3) $(RANGE_FILES) > /dev/null && \
    printf '%s\n' $(3) $(RANGE_FILES) > $(RANGE_DIR)/$(2).f && \
    $(1) -f $(RANGE_DIR)/$(2).f --top olenek_rf_tb +test=range_saturate +case_dir=tests/cases \
    +period_ns=$(CLOCK_PERIOD) > $(RANGE_DIR)/$(2).log 2>&1; \
    grep -E "^(ERROR|SUMMARY)" $(RANGE_DIR)/$(2).log | head -n 5
RANGE_PASSES = test "$$(grep -v '^- ' $(RANGE_DIR)/$(1).log | tail -n 1)" = "BENCH PASS"
RANGE_WRAPS = test "$$(grep -v '^- ' $(RANGE_DIR)/$(1).log | tail -n 1)" = "BENCH FAIL" && \
    grep -q "^ERROR .* read of 098: prdata 00000040, expected 0000fffa$$" $(RANGE_DIR)/$(1).log
.PHONY: range-saturate range-saturate-fails range-saturate-gate range-saturate-gate-fails
range-saturate:
	$(call RANGE_RUN,$(SIMULATOR),rtl,$(RTL))
	$(call RANGE_PASSES,rtl)

range-saturate-fails: $(WRAPPING_DIR)/copy.done
	$(call RANGE_RUN,$(SIMULATOR),wrapping_rtl,$(WRAPPING_RTL))
	$(call RANGE_WRAPS,wrapping_rtl)

range-saturate-gate: $(GATE_NETLIST)
	$(call RANGE_RUN,$(GATE_SIMULATOR),gate,$(GATE_NETLIST))
	$(call RANGE_PASSES,gate)

range-saturate-gate-fails: $(WRAPPING_NETLIST)
	$(call RANGE_RUN,$(GATE_SIMULATOR),wrapping_gate,$(WRAPPING_NETLIST))
	$(call RANGE_WRAPS,wrapping_gate)

# APB transfers around a core reset on the top level, and the BIST status bits through
# the crossing with skewed arrival. Both must fail on a copy of the RTL with release
# 1.6's crossing and APB registers (commit 8e49a56), each case for its own reason.
# tests/release_1_6_crossing.patch turns the four files back; make
# release-1.6-patch writes it again from the repository's history.
DIRECTED_SIM = SIMULATOR="$(SIMULATOR)" sh scripts/directed_sim.sh
RELEASE_16_DIR := build/release_1.6
RELEASE_16_FILES := rtl/olenek_cdc.sv rtl/olenek_apb_regs.sv rtl/olenek_counters.sv rtl/olenek_rf.sv
.PHONY: apb-reset apb-reset-fails cdc-status cdc-status-fails release-1.6-patch
apb-reset:
	$(DIRECTED_SIM) --bench apb_reset --rtl rtl --out $(CHECKS)/apb_reset

cdc-status:
	$(DIRECTED_SIM) --bench cdc_status --rtl rtl --out $(CHECKS)/cdc_status

release-1.6-patch:
	{ echo "Generated by make release-1.6-patch: release 1.6's crossing and APB registers against this tree"; \
	    git diff 8e49a56 -- $(RELEASE_16_FILES); } > tests/release_1_6_crossing.patch

$(RELEASE_16_DIR)/copy.done: $(RTL) tests/release_1_6_crossing.patch
	rm -rf $(RELEASE_16_DIR) && mkdir -p $(RELEASE_16_DIR)
	cp -r rtl $(RELEASE_16_DIR)/
	patch -R -N -d $(RELEASE_16_DIR) -p1 --no-backup-if-mismatch < tests/release_1_6_crossing.patch
	touch $@

apb-reset-fails: $(RELEASE_16_DIR)/copy.done
	$(DIRECTED_SIM) --bench apb_reset --rtl $(RELEASE_16_DIR)/rtl --out $(CHECKS)/apb_reset_fails; test $$? -eq 1
	cd $(CHECKS)/apb_reset_fails && \
	test $$(grep -c "^CASE write_in_reset FAIL, .*: write of OFFSET_0 not ready in its first access cycle" run.log) -eq 3 && \
	test $$(grep -c "^CASE write_in_init FAIL, .*: write of OFFSET_0 not ready in its first access cycle" run.log) -eq 3 && \
	test $$(grep -c "^CASE write_waiting_at_reset FAIL, .*: write of OFFSET_2 still waiting 10 pclk cycles after rst_n fell" run.log) -eq 3 && \
	test $$(grep -c "^CASE snap_read FAIL, .*: SNAP read during the core reset: pslverr 1, prdata 00000000" run.log) -eq 3 && \
	test $$(grep -c "^CASE core_state_refused PASS" run.log) -eq 3

cdc-status-fails: $(RELEASE_16_DIR)/copy.done
	$(DIRECTED_SIM) --bench cdc_status --rtl $(RELEASE_16_DIR)/rtl --out $(CHECKS)/cdc_status_fails; test $$? -eq 1
	grep -q "^VIOLATION .*: status_bist_done 1, status_bist_fail 0, the run that ended last failed$$" $(CHECKS)/cdc_status_fails/run.log
	grep -q "^violations: [1-9][0-9]* pclk edges in [0-9]* of 795 sweeps, 0 missing status changes$$" $(CHECKS)/cdc_status_fails/run.log

# The handshakes around a short core reset and an APB reset that cuts a SNAP write.
# The bench must fail on a copy of the RTL with release 1.7's crossing and APB
# registers (commit ae9c026) for each of its reasons. tests/release_1_7_crossing.patch
# turns the two files back, and the top's connection of snap_done with them; make
# release-1.7-patch writes it again.
RELEASE_17_DIR := build/release_1.7
RELEASE_17_FILES := rtl/olenek_cdc.sv rtl/olenek_apb_regs.sv rtl/olenek_rf.sv
RESET_HANDSHAKE_FAILS := $(CHECKS)/reset_handshake_fails/run.log
.PHONY: reset-handshake reset-handshake-fails release-1.7-patch
reset-handshake:
	$(DIRECTED_SIM) --bench reset_handshake --rtl rtl --out $(CHECKS)/reset_handshake

release-1.7-patch:
	{ echo "Generated by make release-1.7-patch: release 1.7's crossing and APB registers against this tree"; \
	    git diff ae9c026 -- $(RELEASE_17_FILES); } > tests/release_1_7_crossing.patch

$(RELEASE_17_DIR)/copy.done: $(RTL) tests/release_1_7_crossing.patch
	rm -rf $(RELEASE_17_DIR) && mkdir -p $(RELEASE_17_DIR)
	cp -r rtl $(RELEASE_17_DIR)/
	patch -R -N -d $(RELEASE_17_DIR) -p1 --no-backup-if-mismatch < tests/release_1_7_crossing.patch
	touch $@

reset-handshake-fails: $(RELEASE_17_DIR)/copy.done
	$(DIRECTED_SIM) --bench reset_handshake --rtl $(RELEASE_17_DIR)/rtl --out $(CHECKS)/reset_handshake_fails; test $$? -eq 1
	grep -q "^CASE short_core_reset FAIL, " $(RESET_HANDSHAKE_FAILS)
	grep -q "^CASE cut_snap FAIL, " $(RESET_HANDSHAKE_FAILS)
	grep -q "^ERROR short_core_reset, .*: with presetn held the core runs on [0-9a-f]*, the set programmed before the resets, " $(RESET_HANDSHAKE_FAILS)
	grep -q "^ERROR short_core_reset, .*: the core took [1-9][0-9]* snapshots after the core reset, none was asked for$$" $(RESET_HANDSHAKE_FAILS)
	grep -q "^ERROR short_core_reset, .*: the block stayed ready for 12 pclk cycles after presetn rose, " $(RESET_HANDSHAKE_FAILS)
	grep -q "^ERROR cut_snap, .*a COUNT_7 read, acknowledge on time, .*: COUNT_7 read in the first cycle after the APB reset: prdata 00000000, pslverr 0, " $(RESET_HANDSHAKE_FAILS)
	grep -q "^ERROR cut_snap, .*a SNAP write, acknowledge one pclk edge late, .*: snap_toggle toggled before its acknowledge had returned$$" $(RESET_HANDSHAKE_FAILS)

# The bench's cut_first_snap case, an APB reset that cuts the first SNAP write since a
# core reset, must fail on a copy of the RTL with release 1.8's crossing, APB registers
# and top (commit 128eda8), where both COUNT_0 reads give 0, and its other cases must
# pass there. tests/release_1_8_crossing.patch turns the three files back; make
# release-1.8-patch writes it again.
RELEASE_18_DIR := build/release_1.8
RELEASE_18_FILES := rtl/olenek_cdc.sv rtl/olenek_apb_regs.sv rtl/olenek_rf.sv
RESET_HANDSHAKE_18_FAILS := $(CHECKS)/reset_handshake_1.8_fails/run.log
.PHONY: reset-handshake-1.8-fails release-1.8-patch
release-1.8-patch:
	{ echo "Generated by make release-1.8-patch: release 1.8's crossing, APB registers and top against this tree"; \
	    git diff 128eda8 -- $(RELEASE_18_FILES); } > tests/release_1_8_crossing.patch

$(RELEASE_18_DIR)/copy.done: $(RTL) tests/release_1_8_crossing.patch
	rm -rf $(RELEASE_18_DIR) && mkdir -p $(RELEASE_18_DIR)
	cp -r rtl $(RELEASE_18_DIR)/
	patch -R -N -d $(RELEASE_18_DIR) -p1 --no-backup-if-mismatch < tests/release_1_8_crossing.patch
	touch $@

reset-handshake-1.8-fails: $(RELEASE_18_DIR)/copy.done
	$(DIRECTED_SIM) --bench reset_handshake --rtl $(RELEASE_18_DIR)/rtl --out $(CHECKS)/reset_handshake_1.8_fails; test $$? -eq 1
	grep -q "^CASE short_core_reset PASS, " $(RESET_HANDSHAKE_18_FAILS)
	grep -q "^CASE cut_snap PASS, " $(RESET_HANDSHAKE_18_FAILS)
	grep -q "^CASE cut_first_snap FAIL, 24 of 24 rounds: " $(RESET_HANDSHAKE_18_FAILS)
	grep -q "^ERROR cut_first_snap, .*: COUNT_0 read in the first cycle after the APB reset: prdata 00000000, pslverr 0, .*expected 0000000c$$" $(RESET_HANDSHAKE_18_FAILS)
	grep -q "^ERROR cut_first_snap, .*: COUNT_0 read 10 pclk cycles later: prdata 00000000, pslverr 0, expected 0000000c$$" $(RESET_HANDSHAKE_18_FAILS)

# The bench's refresh_busy case: bank 2 of each view is kept busy until it refreshes
# ahead of its updates, every trigger word against the model. It is no run of
# design.json's bench, which allows twelve. Release 1.6's bank, which never
# refreshes a busy bank, gives 3 of its 12 words wrong.
REFRESH_BUSY_DIR := $(CHECKS)/refresh_busy
.PHONY: refresh-busy
refresh-busy:
	rm -f $(REFRESH_BUSY_DIR)/rtl.log && mkdir -p $(REFRESH_BUSY_DIR) && ls $(RTL) $(RANGE_FILES) > /dev/null && \
	    printf '%s\n' $(RTL) $(RANGE_FILES) > $(REFRESH_BUSY_DIR)/rtl.f && \
	    $(SIMULATOR) -f $(REFRESH_BUSY_DIR)/rtl.f --top olenek_rf_tb +test=refresh_busy +case_dir=tests/cases \
	    +period_ns=$(CLOCK_PERIOD) > $(REFRESH_BUSY_DIR)/rtl.log 2>&1; \
	    grep -E "^(ERROR|SUMMARY)" $(REFRESH_BUSY_DIR)/rtl.log | head -n 5
	test "$$(grep -v '^- ' $(REFRESH_BUSY_DIR)/rtl.log | tail -n 1)" = "BENCH PASS"

# Tag repeat: the banks start with stale words whose tags come round within the run,
# or with one such word in a bank that stays busy until its tag comes round, and every
# trigger word is compared with the model. The run must fail without the refresh,
# without the urgent refresh and with the refresh mutants 23 and 92 of
# tests/mutants/kills.txt.
MUTANT_DIR := build/mut
MUTANT_KILLS = SIMULATOR="$(SIMULATOR)" python3 scripts/mutant_kills.py --model model
.PHONY: tag-repeat tag-repeat-fails mutant-kills mutant-kills-fails
tag-repeat:
	SIMULATOR="$(SIMULATOR)" sh scripts/tag_repeat_sim.sh --model model --rtl rtl --out $(MUTANT_DIR)/tag_repeat

tag-repeat-fails:
	$(MUTANT_KILLS) --list tests/mutants/kills.txt --only refresh,urgent,23,92 --out $(MUTANT_DIR)/tag_repeat_fails
	test $$(grep -c -E "^(check (refresh|urgent): fails|survivor (23|92): killed) by tag-repeat " \
	    $(MUTANT_DIR)/tag_repeat_fails/summary.txt) -eq 4

# The sign-off's surviving mutants, each on its own copy of the RTL with the run that
# kills it, or the reason that no run can
mutant-kills:
	$(MUTANT_KILLS) --list tests/mutants/kills.txt --out $(MUTANT_DIR)/kills

# A mutation that no run catches must be reported as not killed.
mutant-kills-fails:
	$(MUTANT_KILLS) --list tests/mutants/not_killed.txt --out $(MUTANT_DIR)/kills_fails; test $$? -eq 1
	grep -q "^check group_write: NOT KILLED, tag-repeat passes on the mutant$$" $(MUTANT_DIR)/kills_fails/summary.txt

# Line and branch coverage over every bench run, exclusions in signoff/olenek_rf.toml
coverage:
	signoff run signoff/olenek_rf.toml --only coverage --out $(CHECKS)/coverage

# Power and drop at the peak workload, then the drop at the taps and macros and the
# supply electromigration from that run's files. Nothing here starts the layout flow.
POWER_DIR := $(OUT)/signoff_power
POWER_RUN := --def $(LAYOUT_DIR)/final.def --run $(POWER_DIR)/report.json
# the typical corner's supply, at which the drop analysis runs
DROP_REPORT = python3 scripts/drop_report.py $(POWER_RUN) --macro RM_IHPSG13_2P_256x32_c2_bm_bist --volts 1.2
EM_CHECK = python3 scripts/em_check.py $(POWER_RUN) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
.PHONY: power drop-report drop-report-fails em em-fails
power:
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(POWER_DIR) -j $(THREADS)

# That run's power by class of cell, unit, register group and macro, as tables for a
# run record
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
POWER_FAILS := $(CHECKS)/power_fails
.PHONY: power-breakdown power-breakdown-fails
power-breakdown:
	mkdir -p $(CHECKS)
	$(POWER_BREAKDOWN) $(POWER_DIR) > $(CHECKS)/power_breakdown.txt; \
	    status=$$?; cat $(CHECKS)/power_breakdown.txt; exit $$status

# The breakdown must refuse an instance table cut at a line end and a run without its
# activity file.
power-breakdown-fails:
	rm -rf $(POWER_FAILS)
	for copy in cut missing; do \
	    mkdir -p $(POWER_FAILS)/$$copy/power || exit 1; \
	    for part in report.json layout; do ln -s $(abspath $(POWER_DIR))/$$part $(POWER_FAILS)/$$copy/ || exit 1; done; \
	done
	head -n 150000 $(POWER_DIR)/power/instances.tsv > $(POWER_FAILS)/cut/power/instances.tsv
	ln -s $(abspath $(POWER_DIR))/activity $(POWER_FAILS)/cut/
	ln -s $(abspath $(POWER_DIR))/power/instances.tsv $(POWER_FAILS)/missing/power/
	for copy in cut missing; do \
	    $(POWER_BREAKDOWN) $(POWER_FAILS)/$$copy > $(POWER_FAILS)/$$copy.txt; \
	    status=$$?; cat $(POWER_FAILS)/$$copy.txt; test $$status -eq 2 || exit 1; \
	done
	grep -q "ERROR the instance table has 149999 instances, the layout" $(POWER_FAILS)/cut.txt
	grep -q "ERROR cannot read .*/activity/activity.tcl" $(POWER_FAILS)/missing.txt

# Clock duty behind release 1.5's clock gates in that run, against the Q activity of
# the same registers in GATE_DUTY_REFERENCE, a power run of release 1.4 that clocks
# them in every cycle. The reference has no default because CI has no such run.
GATE_KINDS := 'u_bank[*].g_plane[*].u_state_gate' 'u_bank[*].u_issue_gate' 'u_bank[*].u_stage_r_gate' \
    'u_bank[*].u_stage_m_gate' 'u_event_ctrl.g_line_bx[*].u_bx_gate'
GATE_DUTY = $(POWER_BREAKDOWN) --gates $(GATE_KINDS) --reference $(GATE_DUTY_REFERENCE)
GATE_DUTY_FAILS := $(CHECKS)/gate_duty_fails
NEEDS_REFERENCE = @test -n "$(GATE_DUTY_REFERENCE)" || { echo "$@: give GATE_DUTY_REFERENCE=RUN, a power run of release 1.4"; exit 2; }
.PHONY: gate-duty gate-duty-fails
gate-duty:
	$(NEEDS_REFERENCE)
	mkdir -p $(CHECKS)
	$(GATE_DUTY) $(POWER_DIR) > $(CHECKS)/gate_duty.txt; status=$$?; cat $(CHECKS)/gate_duty.txt; exit $$status

# The check must fail the delay line's row against a reference whose line_bx Q
# activity is four times the real one, and every row of a layout without the gates.
gate-duty-fails:
	$(NEEDS_REFERENCE)
	rm -rf $(GATE_DUTY_FAILS) && mkdir -p $(GATE_DUTY_FAILS)/scaled/activity
	for part in report.json layout power; do ln -s $(abspath $(GATE_DUTY_REFERENCE))/$$part $(GATE_DUTY_FAILS)/scaled/ || exit 1; done
	awk '/^set "::so::activity\(u_event_ctrl\.line_bx[^)]*\.Q\)"/ { $$3 = "{" substr($$3, 2) * 4 } { print }' \
	    $(GATE_DUTY_REFERENCE)/activity/activity.tcl > $(GATE_DUTY_FAILS)/scaled/activity/activity.tcl
	$(POWER_BREAKDOWN) --gates $(GATE_KINDS) --reference $(GATE_DUTY_FAILS)/scaled $(POWER_DIR) \
	    > $(GATE_DUTY_FAILS)/scaled.txt; status=$$?; cat $(GATE_DUTY_FAILS)/scaled.txt; test $$status -eq 1
	grep -q "^u_event_ctrl.g_line_bx\[\].u_bx_gate .* FAIL, duty under the activity$$" $(GATE_DUTY_FAILS)/scaled.txt
	grep -q "^gate duty: FAIL, 1 of 5 rows failed$$" $(GATE_DUTY_FAILS)/scaled.txt
	$(GATE_DUTY) $(GATE_DUTY_REFERENCE) > $(GATE_DUTY_FAILS)/no_gates.txt; \
	    status=$$?; cat $(GATE_DUTY_FAILS)/no_gates.txt; test $$status -eq 1
	test $$(grep -c " FAIL, no gate$$" $(GATE_DUTY_FAILS)/no_gates.txt) -eq 5

drop-report:
	mkdir -p $(CHECKS)
	$(DROP_REPORT) $(POWER_DIR)/ir/VDD.voltage.csv $(POWER_DIR)/ir/VSS.voltage.csv > $(CHECKS)/drop_report.txt; \
	    status=$$?; cat $(CHECKS)/drop_report.txt; exit $$status

# The report must refuse a voltage file cut short
drop-report-fails:
	rm -rf $(CHECKS)/drop_fails && mkdir -p $(CHECKS)/drop_fails
	head -c 4000000 $(POWER_DIR)/ir/VSS.voltage.csv > $(CHECKS)/drop_fails/VSS.voltage.csv
	$(DROP_REPORT) $(POWER_DIR)/ir/VDD.voltage.csv $(CHECKS)/drop_fails/VSS.voltage.csv; test $$? -eq 2

em:
	mkdir -p $(CHECKS)
	$(EM_CHECK) $(POWER_DIR)/ir/VDD.current.csv $(POWER_DIR)/ir/VSS.current.csv > $(CHECKS)/em.txt; \
	    status=$$?; cat $(CHECKS)/em.txt; exit $$status

# With every current at a tenth, one TopMetal2 strap segment at 1 A must be the one miss,
# and a current file cut short must be refused.
em-fails:
	rm -rf $(CHECKS)/em_fails && mkdir -p $(CHECKS)/em_fails
	awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 / 10 } NR > 1 && $$1 == "TopMetal2" && $$4 == "TopMetal2" && !planted { $$7 = 1; planted = 1 } \
	    { print }' $(POWER_DIR)/ir/VDD.current.csv > $(CHECKS)/em_fails/VDD.current.csv
	$(EM_CHECK) $(CHECKS)/em_fails/VDD.current.csv > $(CHECKS)/em_fails/planted.txt; \
	    status=$$?; cat $(CHECKS)/em_fails/planted.txt; test $$status -eq 1
	grep -q "^worst strap: TopMetal2 VDD" $(CHECKS)/em_fails/planted.txt
	grep -q "FAIL, .* 1 wire segments and 0 vias over" $(CHECKS)/em_fails/planted.txt
	head -c 3000000 $(POWER_DIR)/ir/VSS.current.csv > $(CHECKS)/em_fails/VSS.current.csv
	$(EM_CHECK) $(CHECKS)/em_fails/VSS.current.csv; test $$? -eq 2

# Current, drop and electromigration at each supply tap, and what the top's wire to
# each tap must carry
TAP_TABLE = python3 scripts/tap_table.py $(POWER_RUN) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --volts 1.2
.PHONY: tap-table tap-table-fails
tap-table:
	mkdir -p $(CHECKS)
	$(TAP_TABLE) --voltage $(POWER_DIR)/ir/VDD.voltage.csv --current $(POWER_DIR)/ir/VDD.current.csv \
	    --voltage $(POWER_DIR)/ir/VSS.voltage.csv --current $(POWER_DIR)/ir/VSS.current.csv > $(CHECKS)/tap_table.txt; \
	    status=$$?; cat $(CHECKS)/tap_table.txt; exit $$status

# The table must refuse a current file cut at a line end, and a missing voltage file
tap-table-fails:
	rm -rf $(CHECKS)/tap_fails && mkdir -p $(CHECKS)/tap_fails
	head -n 300000 $(POWER_DIR)/ir/VSS.current.csv > $(CHECKS)/tap_fails/VSS.current.csv
	$(TAP_TABLE) --voltage $(POWER_DIR)/ir/VDD.voltage.csv --current $(POWER_DIR)/ir/VDD.current.csv \
	    --voltage $(POWER_DIR)/ir/VSS.voltage.csv --current $(CHECKS)/tap_fails/VSS.current.csv \
	    > $(CHECKS)/tap_fails/cut.txt; status=$$?; cat $(CHECKS)/tap_fails/cut.txt; test $$status -eq 2
	$(TAP_TABLE) --voltage $(POWER_DIR)/ir/VDD.voltage.csv --current $(POWER_DIR)/ir/VDD.current.csv \
	    --voltage $(CHECKS)/tap_fails/VSS.voltage.csv --current $(POWER_DIR)/ir/VSS.current.csv \
	    > $(CHECKS)/tap_fails/missing.txt; status=$$?; cat $(CHECKS)/tap_fails/missing.txt; test $$status -eq 2

# Sign-off of both outlines, one after the other: each outline's layout, views and
# sign-off run with its own configuration, then the project's own checks on that layout
# and on that run's drop analysis. Two runs side by side have run this machine out of
# memory in DRC. Each own check runs even when another fails, and each outline's target
# fails when the verdict is FAIL or ERROR or any own check fails.
SIGNOFF_DIR := $(OUT)/signoff
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, to be committed.
SIGNOFF_FLAGS ?=
SIGNOFF_OUTLINES ?= default narrow
# Checks of the RTL and the synthesized netlist alone run with the default outline.
RTL_CHECKS := saturation saturation-fails saturation-gate-fails range-saturate range-saturate-fails range-saturate-gate-fails \
    four-state four-state-fails tag-repeat tag-repeat-fails mutant-kills mutant-kills-fails apb-reset apb-reset-fails \
    cdc-status cdc-status-fails reset-handshake reset-handshake-fails reset-handshake-1.8-fails refresh-busy
LAYOUT_CHECKS := check-floorplan check-floorplan-fails clock-wires clock-wires-fails spares spares-fails scan-shift scan-shift-fails \
    saturation-gate range-saturate-gate enable-timing enable-timing-fails unit-reserve unit-reserve-fails \
    power-breakdown power-breakdown-fails timing-near-margin timing-near-margin-fails gate-sim gate-sim-fails \
    four-state-gate four-state-gate-fails drop-report drop-report-fails em em-fails tap-table tap-table-fails
OWN_CHECKS := $(LAYOUT_CHECKS) $(if $(filter default,$(OUTLINE)),$(RTL_CHECKS))
.PHONY: signoff-outline
signoff:
	@failed=0; for outline in $(SIGNOFF_OUTLINES); do \
	    echo "make signoff: outline $$outline, started $$(date -u +%H:%M:%S)"; \
	    $(MAKE) --no-print-directory OUTLINE=$$outline signoff-outline || failed=$$((failed + 1)); \
	    echo "make signoff: outline $$outline, ended $$(date -u +%H:%M:%S)"; \
	done; \
	echo "make signoff: $$failed of $(words $(SIGNOFF_OUTLINES)) outlines failed"; test "$$failed" -eq 0

signoff-outline: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/olenek_rf_routed.png $(VIEWS_DIR)/views.done $(WRAPPING_NETLIST)
	mkdir -p $(CHECKS)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(CHECKS)/signoff.status
	@failed=0; for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory POWER_DIR=$(SIGNOFF_DIR) CORRELATION_SIGNOFF=$(SIGNOFF_DIR) SCAN_NETLIST=$(LAYOUT_DIR)/final.v $$check \
	        > $(CHECKS)/$$check.log 2>&1; then \
	        echo "own check $$check ($(OUTLINE)): pass"; \
	    else \
	        echo "own check $$check ($(OUTLINE)): FAIL, see $(CHECKS)/$$check.log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	verdict=$$(cat $(CHECKS)/signoff.status); \
	echo "outline $(OUTLINE): sign-off command exit status $$verdict, $$failed own checks failed"; \
	test "$$verdict" -eq 0 && test "$$failed" -eq 0

# CI: the default outline's checks, and beside them the derivative's floorplan,
# placement, floorplan and scan check and early sign-off, each in build folders of its own
CI_NARROW_LOG := build/narrow/ci.log
.PHONY: ci-default ci-narrow
ci: $(NETLIST)
	mkdir -p build/narrow
	$(MAKE) --no-print-directory OUTLINE=narrow THREADS=4 ci-narrow > $(CI_NARROW_LOG) 2>&1 & narrow=$$!; \
	$(MAKE) --no-print-directory OUTLINE=default ci-default; default=$$?; \
	wait $$narrow; status=$$?; tail -n 40 $(CI_NARROW_LOG); \
	echo "ci: default outline exit $$default, narrow outline exit $$status"; \
	test $$default -eq 0 && test $$status -eq 0

ci-narrow: gpl place check-floorplan check-floorplan-fails early

ci-default: cases function saturation saturation-fails range-saturate range-saturate-fails gpl equivalence early check-floorplan \
    check-floorplan-fails scan-shift four-state four-state-fails gds views gate-sim gate-sim-fails four-state-gate \
    four-state-gate-fails saturation-gate saturation-gate-fails range-saturate-gate range-saturate-gate-fails \
    clock-wires-fails path-wires-fails spares-fails enable-timing-fails tag-repeat tag-repeat-fails mutant-kills \
    mutant-kills-fails speed-budget-fails apb-reset apb-reset-fails cdc-status cdc-status-fails reset-handshake reset-handshake-fails \
    reset-handshake-1.8-fails refresh-busy

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(METAL_ECO_DIR) $(WRAPPING_DIR) $(TRIAL_DIR) build/equivalence build/signoff_early
