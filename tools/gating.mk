# Register-by-register proofs of the RTL against an earlier release's

# The macros below serve the proofs of release 4.0 against release 3.0 (tools/equiv_rate.mk,
# tools/equiv_lanes.mk), as they served release 3.0's against release 2.1, whose RTL now stands only
# at its release commit.
GATING := build/gating
GATING_THREADS ?= 4
GATING_BUDGET_S ?= 3600

# The RTL read into simple gates by Yosys, with the clock gate cells kept as instances. The
# checker refuses the synthesis tool's own reference and elaborated views as a candidate (they
# hold word cells and processes), so Yosys writes this one. Asynchronous loads of constants become
# flip-flops with a clear or preset, and no register is removed or merged. An x that the RTL leaves
# (an index past an end) is read as 0, which the proof allows since the golden must agree for any x.
GATING_CELL_LIBS = $(SLOW_LIB) $(SRAM_LIBS)
GATING_DFF_CELLS := -cell \$$_DFF_P_ 01 -cell \$$_DFF_PN0_ 01 -cell \$$_DFF_PN1_ 01 -cell \$$_DFF_PP0_ 01 -cell \$$_DFF_PP1_ 01

# $(1) run folder, $(2) top, $(3) files
define gating_candidate
	@mkdir -p $(1)/in
	@echo "gating: reading $(words $(3)) RTL files of $(2) into simple gates"
	@yosys -q -l $(1)/candidate.log -p "read_liberty -lib $(GATING_CELL_LIBS); \
	    read_slang --ignore-assertions $(3) --top $(2); hierarchy -top $(2); proc; flatten; memory -nordff; opt_dff -nodffe -nosdff; \
	    techmap; dfflegalize $(GATING_DFF_CELLS); setundef -zero; opt_clean; write_verilog -noattr -noexpr $(1)/in/candidate.v" \
	    > /dev/null || { tail -20 $(1)/candidate.log; exit 1; }
endef

# $(1) run folder, $(2) top, $(3) golden files, $(4) removed ports
define gating_reference
	@mkdir -p $(1)/in
	@echo "gating: writing the reference of $(2) from $(words $(3)) files"
	@$(SYNTHESIS_TOOL) ref --top $(2) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) \
	    $(foreach macro,$(SRAMS),--blackbox $(macro)) $(foreach port,$(4),--remove-port $(port)) \
	    --ignore-assertions -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 \
	    || { tail -20 $(1)/reference.log; exit 1; }
endef

# $(1) run folder, $(2) top, $(3) candidate cells: true for a netlist, both for the gates from Yosys,
# $(4) hints folder or empty, $(5) held inputs, $(6) clocks. Registers are paired one to one by name, the clock gate cells stand
# for the enables of their flip-flops, and scan is held off.
define gating_prove
	@printf '%s\n' "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/candidate.v', 'in/reference.v.boxes']" "verilog_design1_top: $(2)" "verilog_design2_top: $(2)" \
	    "liberty_files: [$(EQUIV_LIBERTY)]" "registers: paired" "clock_gates: as_enables" "golden_x: free" \
	    "coarse_cells: true" $(if $(filter both,$(3)),"fine_cells: both") \
	    "constants: {$(5)}" "clock: [$(6)]" "control_rule: off" \
	    $(if $(4),"hints: [in/stages]") "threads: $(GATING_THREADS)" "budget_wall_s: $(GATING_BUDGET_S)" \
	    "report_json: report.json" "log_file: eqcheck.log" > $(1)/job.yaml
	@$(if $(4),rm -rf $(1)/in/stages && cp -r $(4) $(1)/in/stages)
	@echo "gating: proving $(2) against the earlier release on $(GATING_THREADS) threads, budget $(GATING_BUDGET_S) s"
	@cd "$$(cd $(1) && pwd -P)" && start=$$(date +%s) && \
	    { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; } && \
	    echo "$$(( $$(date +%s) - start ))" > seconds
	@grep -h "Verdict:" $(1)/run.log | sed 's/^.*Verdict:/gating: verdict:/' | cut -c1-400 || echo "gating: no verdict in $(1)/run.log"
	@status=$$(cat $(1)/exit_code); echo "gating $(2): exit $$status after $$(cat $(1)/seconds) s" | tee $(1)/summary.txt; \
	    test "$$status" = 0
endef
