# Iasi-RIBS scan chains, clock trees and their checks

CTS := build/cts
CTS_THREADS := 4
CTS_INPUT ?= $(PLACED)
CTS_SETTINGS := flow/settings/place.tcl flow/settings/cts.tcl flow/clock_procs.tcl flow/scan_procs.tcl
FAST_LIB ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SHIFT_SDC := constraints/shift.sdc
SCAN_CHAINS := $(CTS)/scan_chains.tsv

export FAST_LIB SHIFT_SDC SCAN_CHAINS

.PHONY: stitch tree cts clock_report scan_sim clean_cts

# Content sums of this stage's inputs
CTS_SUMS := $(CTS)/sums
cts_sum = $(addprefix $(CTS_SUMS)/,$(addsuffix .sum,$(1)))

$(CTS_SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new 2>/dev/null || { echo "missing input $*"; rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# Copy the placed design, so that these stages never write into the placement's folder
$(CTS)/5_place.odb: $(CTS_INPUT).odb
	@mkdir -p $(@D)
	cp $(CTS_INPUT).odb $@
	cp $(CTS_INPUT).def $(CTS)/5_place.def

# Stages, each from the database of the one before, on four threads
define cts_stage
$(1): $(CTS)/$(2).odb
$(CTS)/$(2).odb: private FLOW_THREADS := $(CTS_THREADS)
$(CTS)/$(2).odb: $(call cts_sum,$(3) $(GRADE_SETTINGS)) $(SRAM_LIBS)
	@mkdir -p $(CTS)/logs
	CORE_PERIOD=$(LAYOUT_CORE_PERIOD) CTS_STEP=$(5) FLOW_PREVIOUS=$(CTS)/$(4) FLOW_STAGE=$(CTS)/$(2) \
	    $$(RUN_LAYOUT) -log $(CTS)/logs/$(2).log flow/$(6).tcl > /dev/null 2>&1 \
	    || { tail -30 $(CTS)/logs/$(2).log; exit 1; }
	@grep -E "^(scan stitch|cts):" $(CTS)/logs/$(2).log || true
	@cat $(CTS)/$(2).summary.txt 2>/dev/null || true
endef

$(eval $(call cts_stage,stitch,6_stitch,$(CTS)/5_place.odb flow/scan_stitch.tcl $(CTS_SETTINGS) $(CTS_HOOKS) $(SDC_FILES),5_place,stitch,scan_stitch))
$(eval $(call cts_stage,tree,7_tree,$(CTS)/6_stitch.odb flow/cts.tcl $(CTS_SETTINGS) $(CTS_HOOKS) $(SDC_FILES),6_stitch,tree,cts))
$(eval $(call cts_stage,cts,8_cts,$(CTS)/7_tree.odb flow/cts.tcl $(CTS_SETTINGS) $(CTS_HOOKS) $(SDC_FILES),7_tree,repair,cts))

# Clock insertion and skew at ss and ff, and clock-network slew at ss, tt and ff in both modes,
# one corner and mode a session; CLOCK_DB and CLOCK_SPEF_ss, _tt and _ff take the report to
# another layout, such as the routed one
CLOCK_DB ?= $(CTS)/8_cts.odb
CLOCK_NAME ?= $(basename $(notdir $(CLOCK_DB)))
CLOCK_DIR := $(CTS)/clock_report
CLOCK_CORNERS := ss tt ff
CLOCK_MODES := func shift
CLOCK_LIBS_ss = $(SLOW_LIB) $(SRAM_LIBS)
CLOCK_LIBS_tt = $(TYPICAL_LIB) $(SRAM_LIBS)
CLOCK_LIBS_ff = $(FAST_LIB) $(SRAM_LIBS)
CLOCK_SDC_func = $(FUNC_SDC)
CLOCK_SDC_shift = $(SHIFT_SDC)

clock_report: private FLOW_THREADS := $(CTS_THREADS)
clock_report: $(CLOCK_DB) $(SRAM_LIBS) scripts/clock_report.tcl flow/clock_procs.tcl $(CLOCK_SPEF_ss) $(CLOCK_SPEF_tt) $(CLOCK_SPEF_ff)
	@mkdir -p $(CLOCK_DIR)
	@failed=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	    case $$corner in ss) libs="$(CLOCK_LIBS_ss)"; spef="$(CLOCK_SPEF_ss)";; \
	        tt) libs="$(CLOCK_LIBS_tt)"; spef="$(CLOCK_SPEF_tt)";; ff) libs="$(CLOCK_LIBS_ff)"; spef="$(CLOCK_SPEF_ff)";; esac; \
	    case $$mode in func) sdc="$(CLOCK_SDC_func)";; shift) sdc="$(CLOCK_SDC_shift)";; esac; \
	    report=$(CLOCK_DIR)/$(CLOCK_NAME)_$${corner}_$$mode.txt; \
	    echo "clock report: $(CLOCK_DB) at $$corner in $$mode into $$report"; \
	    rm -f $$report; \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_DB=$(CLOCK_DB) CLOCK_LIBS="$$libs" CLOCK_SPEF="$$spef" \
	    CLOCK_SDC=$$sdc CLOCK_REPORT=$$report \
	        $(RUN_LAYOUT) -log $(CLOCK_DIR)/$(CLOCK_NAME)_$${corner}_$$mode.log scripts/clock_report.tcl > /dev/null 2>&1 \
	        || failed=$$((failed + 1)); \
	    test -s $$report || { echo "clock report: no report at $$corner in $$mode"; failed=$$((failed + 1)); }; \
	    grep -E "^(clk_|hclk|FAIL)" $$report; \
	done; done; \
	echo "clock report: $$failed corners and modes failed"; test $$failed -eq 0

# Scan shift simulation of a stitched netlist, by default the one with its trees; SCAN_SIM_NETLIST
# takes another, such as the stitched or the routed one, and SCAN_SIM_CHAINS another chain order
SCAN_SIM ?= $(CTS)/scan_sim
SCAN_SIM_CHAINS ?= $(SCAN_CHAINS)
SCAN_SIM_NETLIST ?= $(CTS)/8_cts.v
SCAN_SIM_CELLS := $(KIT)/sky130_fd_sc_hd/verilog

# Flops, by the start of their names, that must hold all ones together during the shift
SCAN_SIM_WATCH ?=

# Each stage writes its netlist beside its database
$(CTS)/%.v: $(CTS)/%.odb ;
$(SCAN_CHAINS): $(CTS)/6_stitch.odb ;

# The cells' flops take one time unit from clock to output, so a clock that reaches them
# through gates and buffers of no delay never races the data.
scan_sim: $(SCAN_SIM_NETLIST) $(SCAN_SIM_CHAINS) tests/scan/chain_probes.tcl tests/scan/tb_scan.sv
	@mkdir -p $(SCAN_SIM)
	tclsh tests/scan/chain_probes.tcl $(SCAN_SIM_CHAINS) $(SCAN_SIM)/scan_chains.svh $(SCAN_SIM_WATCH)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=#1 -I$(SCAN_SIM) \
	    -v $(SCAN_SIM_CELLS)/primitives.v -v $(SCAN_SIM_CELLS)/sky130_fd_sc_hd.v \
	    $(addprefix -v ,$(wildcard tb/macros/*.v)) $(SCAN_SIM_NETLIST) tests/scan/tb_scan.sv > $(SCAN_SIM)/files.f
	@$(RUN_SCAN_SIM) $(SCAN_SIM)/files.f > $(SCAN_SIM)/scan_sim.log 2>&1; status=$$?; \
	    grep "^scan shift" $(SCAN_SIM)/scan_sim.log; \
	    test $$status -eq 0 && grep -q "^scan shift: PASS" $(SCAN_SIM)/scan_sim.log \
	    || { echo "scan shift: failed, log in $(SCAN_SIM)/scan_sim.log"; tail -5 $(SCAN_SIM)/scan_sim.log; exit 1; }

clean_cts:
	rm -rf $(CTS)
