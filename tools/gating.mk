# Equivalence of the clock-gated design with the release 2.1 RTL

.PHONY: gating-equiv gating-equiv-rtl gating-equiv-synth gating-equiv-place gating-equiv-netlists gating-unit gating-golden

GATING := build/gating
GATING_THREADS ?= 4
GATING_BUDGET_S ?= 3600

# Release 2.1 RTL as the golden, assembled from its kept files and the unchanged files of rtl/
GATING_GOLDEN := $(GATING)/golden
GATING_GOLDEN_KEPT ?= tests/equiv/rtl_2_1
GATING_GOLDEN_LIST = $(shell cat $(GATING_GOLDEN)/files.txt 2>/dev/null)

gating-golden:
	python3 scripts/golden_rtl.py $(GATING_GOLDEN_KEPT) --out $(GATING_GOLDEN)

# The 3.0 RTL read into simple gates by Yosys, with the clock gate cells kept as instances. The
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
	@echo "gating: writing the 2.1 reference of $(2) from $(words $(3)) files"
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
	@echo "gating: proving $(2) against release 2.1 on $(GATING_THREADS) threads, budget $(GATING_BUDGET_S) s"
	@cd "$$(cd $(1) && pwd -P)" && start=$$(date +%s) && \
	    { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; } && \
	    echo "$$(( $$(date +%s) - start ))" > seconds
	@grep -h "Verdict:" $(1)/run.log | sed 's/^.*Verdict:/gating: verdict:/' | cut -c1-400 || echo "gating: no verdict in $(1)/run.log"
	@status=$$(cat $(1)/exit_code); echo "gating $(2): exit $$status after $$(cat $(1)/seconds) s" | tee $(1)/summary.txt; \
	    test "$$status" = 0
endef

GATING_CONSTANTS := scan_en: 0, scan_mode: 0
GATING_CLOCKS := clk_core, clk_rx, hclk

# The whole 3.0 RTL against the whole 2.1 RTL
gating-equiv-rtl: gating-golden
	@rm -rf $(GATING)/rtl
	$(call gating_reference,$(GATING)/rtl,$(DESIGN_TOP),$(GATING_GOLDEN_LIST))
	$(call gating_candidate,$(GATING)/rtl,$(DESIGN_TOP),$(RTL_FILES))
	$(call gating_prove,$(GATING)/rtl,$(DESIGN_TOP),both,,$(GATING_CONSTANTS),$(GATING_CLOCKS))

# A netlist of the 3.0 RTL against the 2.1 RTL: $(1) run name, $(2) netlist
define gating_netlist
	@rm -rf $(GATING)/$(1)
	$(call gating_reference,$(GATING)/$(1),$(DESIGN_TOP),$(GATING_GOLDEN_LIST),$(EQUIV_REMOVED_PORTS))
	@mkdir -p $(GATING)/$(1)/in
	@python3 tools/remove_ports.py $(2) $(EQUIV_REMOVED_PORTS) > $(GATING)/$(1)/in/candidate.v
	$(call gating_prove,$(GATING)/$(1),$(DESIGN_TOP),true,$(EQUIV_STAGES),$(GATING_CONSTANTS),$(GATING_CLOCKS))
endef

gating-equiv-synth: gating-golden
	@$(EQUIV_MAKE) $(EQUIV_SYNTH_NETLIST)
	$(call gating_netlist,synth,$(EQUIV_SYNTH_NETLIST))

gating-equiv-place: gating-golden equiv-netlist
	$(call gating_netlist,place,$(EQUIV_PLACED_NETLIST))

# The landing checks and make equiv prove the RTL; each netlist is proved equal to that RTL by
# equiv-synth and equiv-place. The direct proofs of the netlists against 2.1 give no answer yet
# (a pairing by name fails on the registers that synthesis drops as unread, and a free search
# finds no relation), so they run alone.
gating-equiv: gating-equiv-rtl

gating-equiv-netlists: gating-equiv-synth gating-equiv-place

# One unit of the 3.0 RTL against the same unit of a golden folder, while gates are added:
# make gating-unit GATING_UNIT=ribs_select GATING_UNIT_GOLDEN=DIR GATING_UNIT_CLOCKS=clk_div4
GATING_UNIT ?=
GATING_UNIT_GOLDEN ?= $(GATING_GOLDEN)/rtl
GATING_UNIT_CLOCKS ?=
GATING_UNIT_FILES = $(foreach file,$(RTL_FILES),$(GATING_UNIT_GOLDEN)/$(notdir $(file)))

gating-unit:
	@test -n "$(GATING_UNIT)" -a -n "$(GATING_UNIT_CLOCKS)" || { echo "gating-unit: set GATING_UNIT and GATING_UNIT_CLOCKS"; exit 1; }
	@rm -rf $(GATING)/unit_$(GATING_UNIT)
	$(call gating_reference,$(GATING)/unit_$(GATING_UNIT),$(GATING_UNIT),$(GATING_UNIT_FILES))
	$(call gating_candidate,$(GATING)/unit_$(GATING_UNIT),$(GATING_UNIT),$(RTL_FILES))
	$(call gating_prove,$(GATING)/unit_$(GATING_UNIT),$(GATING_UNIT),both,,scan_en: 0,$(GATING_UNIT_CLOCKS))
