# Synthesis and equivalence of the switch-record ECO

.PHONY: eco-netlist eco-new-cells eco-equiv eco-equiv-reference

# Read before Makefile.eco and the flow's files, so every path below is expanded in a recipe, and
# the run-time SRAM views are asked of a second make.
ECO_MAKE = $(MAKE) --no-print-directory
ECO_CELLS_SDC := constraints/eco_cells.sdc

# The router's log line that names a pin without an access point, with the pin after it
ECO_SHUT_PIN_LINE := No access point for

# Patched design with the frozen design's script and settings
eco-netlist:
	@test -e $(ECO_DESIGN) || { echo "eco-synth: no $(ECO_DESIGN); run make eco-src"; exit 1; }
	@$(ECO_MAKE) $(SRAM_LIBS)
	@rm -rf $(ECO_SYNTH)/stages $(ECO_SYNTH)/hints
	@mkdir -p $(ECO_SYNTH)/logs
	@echo "eco-synth: $(SYNTHESIS_TOOL) on $(words $(ECO_RTL_FILES)) files of $(ECO_SRC), $(ECO_THREADS) threads"
	SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" FLOW_THREADS=$(ECO_THREADS) $(RUN_SYNTHESIS) \
	    > $(ECO_SYNTH)/logs/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/logs/synth.log; exit 1; }
	@$(SYNTHESIS_SUMMARY) $(ECO_SYNTH)/logs/synth.log

# Each new module alone as its own top, then both in one netlist
eco-new-cells:
	@test -e $(ECO_DESIGN) || { echo "eco-cells: no $(ECO_DESIGN); run make eco-src"; exit 1; }
	@$(ECO_MAKE) $(SRAM_LIBS)
	@mkdir -p $(ECO_SYNTH)
	@rm -f $(ECO_SYNTH)/new_cells.v
	@for module in $(ECO_NEW_MODULES); do \
	    folder=$(ECO_SYNTH)/cells/$$module; \
	    rm -rf $$folder; mkdir -p $$folder/logs; \
	    echo "eco-cells: $(SYNTHESIS_TOOL) on $$module alone"; \
	    SYNTH_DIR=$$folder DESIGN_TOP=$$module RTL_FILES=$(ECO_SRC)/rtl/$$module.sv FUNC_SDC=$(ECO_CELLS_SDC) \
	        FLOW_THREADS=$(ECO_THREADS) $(RUN_SYNTHESIS) > $$folder/logs/synth.log 2>&1 \
	        || { tail -30 $$folder/logs/synth.log; exit 1; }; \
	    $(SYNTHESIS_SUMMARY) $$folder/logs/synth.log; \
	    if grep -q "SDC-002" $$folder/logs/synth.log; then \
	        grep "SDC-002" $$folder/logs/synth.log; echo "eco-cells: a constraint did not apply"; exit 1; fi; \
	    cat $$folder/$$module.v >> $(ECO_SYNTH)/new_cells.v; \
	done
	@echo "eco-cells: wrote $(ECO_SYNTH)/new_cells.v"

# Equivalence of the patched netlist with the patched RTL, as make equiv proves the frozen one
ECO_EQUIV = $(ECO)/equiv

eco-equiv-reference:
	@test -e $(ECO_SYNTH)/$(DESIGN_TOP).v || { echo "eco-equiv: no $(ECO_SYNTH)/$(DESIGN_TOP).v; run make eco-synth"; exit 1; }
	@$(ECO_MAKE) $(SRAM_LIBS)
	@mkdir -p $(ECO_EQUIV)/reference
	@echo "eco-equiv: writing the reference from $(words $(ECO_RTL_FILES)) files of $(ECO_SRC)"
	@$(SYNTHESIS_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) \
	    $(foreach macro,$(SRAMS),--blackbox $(macro)) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
	    --ignore-assertions --findings $(ECO_EQUIV)/reference/reference.findings -o $(ECO_EQUIV)/reference/reference.v \
	    $(ECO_RTL_FILES) > $(ECO_EQUIV)/reference/reference.log 2>&1 \
	    || { tail -20 $(ECO_EQUIV)/reference/reference.log; exit 1; }

# The checker refuses a path through a symbolic link and inputs in its own folder, so the job
# runs in the resolved folder with its inputs in in/.
eco-equiv: eco-equiv-reference
	@rm -rf $(ECO_EQUIV)/synth
	@mkdir -p $(ECO_EQUIV)/synth/in
	@cp $(ECO_EQUIV)/reference/reference.v $(ECO_EQUIV)/reference/reference.v.boxes $(ECO_EQUIV)/synth/in/
	@cp -r $(ECO_SYNTH)/stages $(ECO_EQUIV)/synth/in/stages
	@python3 tools/remove_ports.py $(ECO_SYNTH)/$(DESIGN_TOP).v $(EQUIV_REMOVED_PORTS) > $(ECO_EQUIV)/synth/in/netlist.v
	@sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@THREADS@|$(ECO_THREADS)|' -e 's|@BUDGET_S@|$(EQUIV_BUDGET_S)|' \
	    -e 's|@LIBERTY@|$(EQUIV_LIBERTY)|' tools/eqcheck.yaml > $(ECO_EQUIV)/synth/job.yaml
	@echo "eco-equiv: proving $(ECO_SYNTH)/$(DESIGN_TOP).v against the patched RTL on $(ECO_THREADS) threads"
	@cd "$$(cd $(ECO_EQUIV)/synth && pwd -P)" && start=$$(date +%s) && \
	    { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; } && \
	    echo "$$(( $$(date +%s) - start ))" > seconds
	@grep -h "Verdict:" $(ECO_EQUIV)/synth/run.log || echo "eco-equiv: no verdict in $(ECO_EQUIV)/synth/run.log"
	@status=$$(cat $(ECO_EQUIV)/synth/exit_code); \
	    echo "eco-equiv: exit $$status after $$(cat $(ECO_EQUIV)/synth/seconds) s" | tee $(ECO_EQUIV)/synth/summary.txt; \
	    test "$$status" = 0
