# Equivalence of the netlists to the RTL

.PHONY: equiv equiv-synth equiv-place equiv-reference equiv-netlist

VERIF := build/verif
EQUIV ?= $(VERIF)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800

# Netlists under proof; set either one to prove another netlist of the same RTL
EQUIV_SYNTH_NETLIST ?= $(NETLIST)
EQUIV_PLACED_NETLIST ?= $(EQUIV)/netlists/placed.v

# RTL of the reference, the synthesis stages whose hints the proof reads, and the database that the
# placed netlist is written from; set them to prove a patched copy or a later layout
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_STAGES ?= $(FLOW)/synth/stages
EQUIV_NETLIST_DB ?= $(PLACED).odb

# The scan outputs are driven only after scan stitching, so they are compared in neither design.
EQUIV_REMOVED_PORTS := scan_out

# This file is read before the flow's, so every rule asks a second make for the flow's files
# in its recipe, where the flow's variables are known.
EQUIV_MAKE = $(MAKE) --no-print-directory

equiv: equiv-synth equiv-place grade-equiv

# Release 4.0 against release 3.0 with RATE at 0: the changed units register by register
# (tools/equiv_rate.mk), the holdover fit by its miter of drift and steering loads
# (tools/equiv_fit.mk), and the correlator by its sequential proof (tools/equiv_lanes.mk)
.PHONY: grade-equiv grade-equiv-check
grade-equiv: rate-equiv fit-miter lanes-seq

# The landing checks run the miter on one seed of fewer fits, and the correlator's proof on the
# reduced instance of 8 lanes (seconds, against about 15 minutes at 80)
grade-equiv-check: rate-equiv
	@$(EQUIV_MAKE) lanes-seq LANES_SEQ_TASKS=prove8
	@$(EQUIV_MAKE) fit-miter FIT_SEEDS=1 FIT_FITS=5000

# Reference from the RTL, with the macros as boxes
equiv-reference:
	@$(EQUIV_MAKE) -q $(SRAM_LIBS) || $(EQUIV_MAKE) $(SRAM_LIBS)
	@mkdir -p $(EQUIV)/reference
	@echo "equiv: writing the reference from $(words $(EQUIV_RTL_FILES)) RTL files"
	@$(SYNTHESIS_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) \
	    $(foreach macro,$(SRAMS),--blackbox $(macro)) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
	    --ignore-assertions --findings $(EQUIV)/reference/reference.findings -o $(EQUIV)/reference/reference.v \
	    $(EQUIV_RTL_FILES) > $(EQUIV)/reference/reference.log 2>&1 || { tail -20 $(EQUIV)/reference/reference.log; exit 1; }

# Placed netlist, written from the placed database
equiv-netlist:
	@$(EQUIV_MAKE) $(EQUIV_NETLIST_DB)
	@mkdir -p $(EQUIV)/netlists
	@echo "equiv: writing the placed netlist from $(EQUIV_NETLIST_DB)"
	@PLACED_DB=$(EQUIV_NETLIST_DB) PLACED_NETLIST=$(EQUIV)/netlists/placed.v $(LAYOUT_TOOL) -exit -no_splash \
	    -threads $(EQUIV_THREADS) tools/equiv_netlist.tcl > $(EQUIV)/netlists/placed.log 2>&1 \
	    || { tail -20 $(EQUIV)/netlists/placed.log; exit 1; }

# Liberty list for the job
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,
EQUIV_LIBERTY = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA) ,$(realpath $(SLOW_LIB) $(SRAM_LIBS)))

# Prove one netlist against the reference: $(1) run name, $(2) netlist
# The checker refuses a path through a symbolic link and inputs in its own folder, so each run
# works in the resolved folder with its inputs in in/.
define equiv_run
	@rm -rf $(EQUIV)/$(1)
	@mkdir -p $(EQUIV)/$(1)/in
	@echo "equiv $(1): preparing $(2)"
	@cp $(EQUIV)/reference/reference.v $(EQUIV)/reference/reference.v.boxes $(EQUIV)/$(1)/in/
	@cp -r $(EQUIV_STAGES) $(EQUIV)/$(1)/in/stages
	@python3 tools/remove_ports.py $(2) $(EQUIV_REMOVED_PORTS) > $(EQUIV)/$(1)/in/netlist.v
	@sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET_S@|$(EQUIV_BUDGET_S)|' \
	    -e 's|@LIBERTY@|$(EQUIV_LIBERTY)|' tools/eqcheck.yaml > $(EQUIV)/$(1)/job.yaml
	@echo "equiv $(1): proving against the RTL on $(EQUIV_THREADS) threads, budget $(EQUIV_BUDGET_S) s"
	@cd "$$(cd $(EQUIV)/$(1) && pwd -P)" && start=$$(date +%s) && \
	    { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; } && \
	    echo "$$(( $$(date +%s) - start ))" > seconds
	@grep -h "Verdict:" $(EQUIV)/$(1)/run.log || echo "equiv $(1): no verdict in $(EQUIV)/$(1)/run.log"
	@status=$$(cat $(EQUIV)/$(1)/exit_code); \
	    echo "equiv $(1): exit $$status after $$(cat $(EQUIV)/$(1)/seconds) s" | tee $(EQUIV)/$(1)/summary.txt; \
	    test "$$status" = 0
endef

equiv-synth: equiv-reference
	@$(EQUIV_MAKE) $(EQUIV_SYNTH_NETLIST)
	$(call equiv_run,synth,$(EQUIV_SYNTH_NETLIST))

equiv-place: equiv-reference equiv-netlist
	$(call equiv_run,place,$(EQUIV_PLACED_NETLIST))
