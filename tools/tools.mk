# Tool commands, included by the Makefile

THREADS ?= 8

# Synthesis: tools/synthesis.tcl reads its inputs from the environment.
SYNTHESIS = gatesyn tools/synthesis.tcl

# Layout: OpenROAD-compatible Tcl, one script a stage. Another PLACEMENT_SEED draws
# another global placement, 1 being laypnr's default, and flow/global_place.tcl passes
# PLACEMENT_OPTIONS on to the placer.
PLACEMENT_SEED ?= 1
LAYOUT = PLACEMENT_OPTIONS="-random_seed $(PLACEMENT_SEED)" laypnr -threads $(THREADS) -no_splash -exit

# Layout pictures come from OpenROAD itself, which reads the stage's DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Equivalence of the stitched netlist with the RTL
EQUIVALENCE_JOB = sh tools/equivalence.sh

# Four-state simulation; the runner adds the file list, the top and plusargs.
SIMULATOR = poppy sim --threads 4 --build-threads 4 -nospecify +define+FUNCTIONAL --timescale 1ns/1ps

# Netlists on the same simulator from an unknown start, with the kit's cell models;
# GATE selects the benches' netlist settings.
GATE_SIMULATOR = $(SIMULATOR) +define+GATE
