# Units of the rate field against release 3.0, with RATE held at 0

.PHONY: rate-equiv rate-golden rate-equiv-regs rate-equiv-ahb rate-equiv-peak rate-equiv-timing \
    rate-equiv-window rate-equiv-window-time rate-equiv-timing-fault

RATE_EQUIV := build/rate/equiv
RATE_COMMA := ,
RATE_EQUIV_THREADS ?= 4
RATE_EQUIV_BUDGET_S ?= 900
RATE_GOLDEN := $(RATE_EQUIV)/golden
RATE_GOLDEN_FILES = $(foreach file,$(RTL_FILES),$(RATE_GOLDEN)/rtl/$(notdir $(file)))

# Release 3.0 RTL, assembled from its kept files and the unchanged files of rtl/
rate-golden:
	python3 scripts/golden_rtl.py tests/equiv/rtl_3_0 --release 3.0 --out $(RATE_GOLDEN)

# The candidate unit read into simple gates by Yosys, as for the gating proof. A new input that $(4)
# names leaves the ports and is held at 0, and each rate copy that it names is read as the constant
# 0, which is the value that the copy holds from its first load while RATE is 0. The new outputs
# that $(5) names leave the ports. Each new input that $(7) names as INPUT=SOURCE leaves the ports
# and is driven from the input SOURCE: the memory ports' resets of release 4.2 are read as their
# domains' resets, from which they differ only in when they assert.
# $(1) run folder, $(2) top, $(3) files, $(4) inputs and registers read as 0, $(5) outputs removed, $(6) boxes,
# $(7) inputs tied to other inputs
define rate_candidate
	@mkdir -p $(1)/in
	@echo "rate: reading $(words $(3)) RTL files of $(2) into simple gates$(if $(4), with $(4) read as 0)"
	@yosys -q -l $(1)/candidate.log -p "read_liberty -lib $(GATING_CELL_LIBS); \
	    read_slang --ignore-assertions $(3) --top $(2) $(foreach box,$(6),--blackboxed-module $(box)); \
	    hierarchy -top $(2); proc; flatten; memory -nordff; opt_dff -nodffe -nosdff; \
	    $(foreach name,$(4),delete w:$(name) %ci1 c:* %i; delete -port w:$(name); connect -set $(name) 1'b0;) \
	    $(foreach port,$(5),delete -port w:$(port);) \
	    $(foreach pair,$(7),delete -port w:$(firstword $(subst =, ,$(pair))); connect -set $(subst =, ,$(pair));) \
	    techmap; dfflegalize $(GATING_DFF_CELLS); setundef -zero; opt_clean; write_verilog -noattr -noexpr $(1)/in/candidate.v" \
	    > /dev/null || { tail -20 $(1)/candidate.log; exit 1; }
endef

# The 3.0 unit as the reference, with the macros and $(4) as boxes
# $(1) run folder, $(2) top, $(3) golden files, $(4) boxes
define rate_reference
	@mkdir -p $(1)/in
	@echo "rate: writing the 3.0 reference of $(2)"
	@$(SYNTHESIS_TOOL) ref --top $(2) $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) \
	    $(foreach macro,$(SRAMS) $(4),--blackbox $(macro)) --ignore-assertions -o $(1)/in/reference.v $(3) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
endef

# $(1) run folder, $(2) top, $(3) held inputs, $(4) clocks, $(5) claim lines (registers, mode, reset)
define rate_prove
	@printf '%s\n' "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/candidate.v', 'in/reference.v.boxes']" "verilog_design1_top: $(2)" "verilog_design2_top: $(2)" \
	    "liberty_files: [$(EQUIV_LIBERTY)]" $(5) "clock_gates: as_enables" "golden_x: free" \
	    "coarse_cells: true" "fine_cells: both" "constants: {$(3)}" "clock: [$(4)]" "control_rule: off" \
	    "threads: $(RATE_EQUIV_THREADS)" "budget_wall_s: $(RATE_EQUIV_BUDGET_S)" \
	    "report_json: report.json" "log_file: eqcheck.log" > $(1)/job.yaml
	@echo "rate: proving $(2) against release 3.0 on $(RATE_EQUIV_THREADS) threads, budget $(RATE_EQUIV_BUDGET_S) s"
	@cd "$$(cd $(1) && pwd -P)" && start=$$(date +%s) && \
	    { $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; } && \
	    echo "$$(( $$(date +%s) - start ))" > seconds
	@grep -h "Verdict:" $(1)/run.log | sed 's/^.*Verdict:/rate: verdict:/' | cut -c1-400 || echo "rate: no verdict in $(1)/run.log"
	@echo "rate $(notdir $(1)): exit $$(cat $(1)/exit_code) after $$(cat $(1)/seconds) s" | tee $(1)/summary.txt
endef

# Only exit 0 passes, and a fault must give exit 1: $(1) run folder, $(2) exit code wanted
define rate_expect
	@test "$$(cat $(1)/exit_code)" = $(2) || { echo "rate $(notdir $(1)): wanted exit $(2)"; exit 1; }
endef

RATE_PAIRED := "registers: paired"

# One unit, register by register: $(1) run, $(2) top, $(3) registers read as 0, $(4) outputs
# removed, $(5) held inputs, $(6) clocks, $(7) boxes, $(8) inputs tied to other inputs
define rate_unit
	@rm -rf $(RATE_EQUIV)/$(1)
	$(call rate_reference,$(RATE_EQUIV)/$(1),$(2),$(RATE_GOLDEN_FILES),$(7))
	$(call rate_candidate,$(RATE_EQUIV)/$(1),$(2),$(RTL_FILES),$(3),$(4),$(7),$(8))
	$(call rate_prove,$(RATE_EQUIV)/$(1),$(2),$(5),$(6),$(RATE_PAIRED))
	$(call rate_expect,$(RATE_EQUIV)/$(1),0)
endef

rate-equiv-regs: rate-golden
	$(call rate_unit,regs,ribs_regs,cfg_rate,cfg_rate,,clk_div4,)

# The AHB slave is proved with rst_hclk_n held high, since from release 4.2 its state and the
# bridges' requests are cleared on hclk edges and its address registers take no reset, so its
# registers differ from 3.0 only in that reset, which the benches' hclk reset runs cover.
rate-equiv-ahb: rate-golden
	$(call rate_unit,ahb,ribs_ahb,u_regs.cfg_rate,cfg_rate,scan_en: 0$(RATE_COMMA) rst_hclk_n: 1,hclk$(RATE_COMMA) clk_div2$(RATE_COMMA) clk_div4,,rst_div2_port_n=rst_div2_n rst_div4_port_n=rst_div4_n)

rate-equiv-peak: rate-golden
	$(call rate_unit,peak,ribs_peak,win_rate window_rate res_rate,res_rate,scan_en: 0,clk_div2,)

rate-equiv-timing: rate-golden
	$(call rate_unit,timing,ribs_timing,res_rate result_rate,,scan_en: 0,clk_div4$(RATE_COMMA) clk_core,)

# The window's own registers, with the window time as a box in both designs. The candidate's box
# loses its constants and its rate pin, which the held rate ties to 0, so that it has the 3.0 pins.
rate-equiv-window: rate-golden
	@rm -rf $(RATE_EQUIV)/window
	$(call rate_reference,$(RATE_EQUIV)/window,ribs_window,$(RATE_GOLDEN_FILES),ribs_window_time)
	$(call rate_candidate,$(RATE_EQUIV)/window,ribs_window,$(RTL_FILES),cfg_rate fill_rate win_rate,win_rate,ribs_window_time)
	@sed -i -e '/^  ribs_window_time #($$/,/^  ) u_window_time ($$/c\  ribs_window_time u_window_time (' \
	    -e "/^    \.rate(1'h0),$$/d" $(RATE_EQUIV)/window/in/candidate.v
	$(call rate_prove,$(RATE_EQUIV)/window,ribs_window,scan_en: 0,clk_div2,$(RATE_PAIRED))
	$(call rate_expect,$(RATE_EQUIV)/window,0)

# The window with its window time, whose registers and latency change: a sequential proof from
# reset with free registers. The window time alone differs from 3.0 at its port, since time_valid
# rises one cycle later, and only the window's ports can show that the change is unseen.
RATE_SEQUENTIAL := "registers: free" "mode: reset" "reset: {rst_div2_n: 0, rst_rx_div2_n: 0}" "reset_cycles: 2"

rate-equiv-window-time: rate-golden
	@rm -rf $(RATE_EQUIV)/window_time
	$(call rate_reference,$(RATE_EQUIV)/window_time,ribs_window,$(RATE_GOLDEN_FILES),)
	$(call rate_candidate,$(RATE_EQUIV)/window_time,ribs_window,$(RTL_FILES),cfg_rate fill_rate win_rate,win_rate,)
	$(call rate_prove,$(RATE_EQUIV)/window_time,ribs_window,scan_en: 0,clk_div2,$(RATE_SEQUENTIAL))
	$(call rate_expect,$(RATE_EQUIV)/window_time,0)

# A deliberate fault that the proof of the timing unit must find: 501 for 500 in the scale
RATE_FAULT := $(RATE_EQUIV)/fault
rate-equiv-timing-fault: rate-golden
	@rm -rf $(RATE_FAULT) $(RATE_EQUIV)/timing_fault && mkdir -p $(RATE_FAULT)/rtl
	@sed 's/d500/d501/' rtl/ribs_timing.sv > $(RATE_FAULT)/rtl/ribs_timing.sv
	@! cmp -s rtl/ribs_timing.sv $(RATE_FAULT)/rtl/ribs_timing.sv || { echo "rate: the fault did not apply"; exit 1; }
	$(call rate_reference,$(RATE_EQUIV)/timing_fault,ribs_timing,$(RATE_GOLDEN_FILES),)
	$(call rate_candidate,$(RATE_EQUIV)/timing_fault,ribs_timing,$(filter-out rtl/ribs_timing.sv,$(RTL_FILES)) $(RATE_FAULT)/rtl/ribs_timing.sv,res_rate result_rate,,)
	$(call rate_prove,$(RATE_EQUIV)/timing_fault,ribs_timing,scan_en: 0,clk_div4$(RATE_COMMA) clk_core,$(RATE_PAIRED))
	$(call rate_expect,$(RATE_EQUIV)/timing_fault,1)


# The sequential proof of the window gives no answer yet (no relation found in 514 s, nor with
# registers chosen after reset), so it runs alone; make window-time and the bench cover the unit.
rate-equiv: rate-equiv-regs rate-equiv-ahb rate-equiv-peak rate-equiv-timing rate-equiv-window rate-equiv-timing-fault
