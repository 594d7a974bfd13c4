# Tools of the Iasi-RIBS flow

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# EDA_NO_STAMP keeps the version line out of the netlist, so that equal builds give equal files.
RUN_SYNTHESIS = EDA_NO_STAMP=1 $(SYNTHESIS_TOOL) tools/synth.tcl
RUN_LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(FLOW_THREADS)

# Lines of the synthesis log that give cells, slack and the self-check
SYNTHESIS_SUMMARY = grep -E "FLOW-040|PROOF-001"

