# Correlator unit at the 100 MHz grade against release 3.0

.PHONY: lanes-golden lanes-synth lanes-synth-golden lanes-synth-current lanes-prove

LANES_DIR := build/lanes
LANES_THREADS ?= 4
LANES_PERIOD ?= 10.0

# Lane count of the block, given to the unit as a top parameter
LANES_COUNT := $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/iasi_ribs.sv)
LANES_UNIT_FILES := rtl/clock_gate.sv rtl/ribs_lane.sv rtl/ribs_corr.sv
LANES_SDC := tests/equiv/lanes/corr_unit.sdc

# Release 3.0 RTL
LANES_GOLDEN := $(LANES_DIR)/golden
LANES_GOLDEN_FILES = $(addprefix $(LANES_GOLDEN)/rtl/,$(notdir $(LANES_UNIT_FILES)))

lanes-golden:
	python3 scripts/golden_rtl.py tests/equiv/rtl_3_0 --release 3.0 --out $(LANES_GOLDEN)

# Synthesis of ribs_corr alone with the block's own script, libraries, dont-use list and derate
# The script hands its file list to read_rtl, so the lane count rides in front of the files. The
# lane report after the script times the sums with ideal clocks and fanout wires, before repair.
# $(1) run name, $(2) unit files
define lanes_synthesize
	@rm -rf $(LANES_DIR)/$(1) && mkdir -p $(LANES_DIR)/$(1)
	@echo "lanes: synthesizing $(1), ribs_corr at LANES = $(LANES_COUNT), clk_core $(LANES_PERIOD) ns, $(LANES_THREADS) threads"
	@start=$$(date +%s); \
	    DESIGN_TOP=ribs_corr SYNTH_DIR=$(LANES_DIR)/$(1) FLOW_THREADS=$(LANES_THREADS) CORE_PERIOD=$(LANES_PERIOD) \
	    FUNC_SDC=$(LANES_SDC) RTL_FILES="-parameter LANES=$(LANES_COUNT) $(2)" \
	    EDA_NO_STAMP=1 $(SYNTHESIS_TOOL) -e "source tools/synth.tcl" \
	    "report_checks -path_count 5 -to [get_pins -hierarchical *u_lane.sum_*/D] > $(LANES_DIR)/$(1)/lane_paths.txt" \
	    > $(LANES_DIR)/$(1)/synth.log 2>&1 || { tail -30 $(LANES_DIR)/$(1)/synth.log; exit 1; }; \
	    echo "lanes: $(1) took $$(( $$(date +%s) - start )) s"
	@grep -E "FLOW-040|FLOW-046" $(LANES_DIR)/$(1)/synth.log
	@echo "lanes: $(1) worst lane sum before repair: $$(head -1 $(LANES_DIR)/$(1)/lane_paths.txt)"
endef

lanes-synth-golden: lanes-golden $(SRAM_LIBS)
	$(call lanes_synthesize,golden_synth,$(LANES_GOLDEN_FILES))

lanes-synth-current: $(SRAM_LIBS)
	$(call lanes_synthesize,current_synth,$(LANES_UNIT_FILES))

lanes-synth: lanes-synth-golden lanes-synth-current

# The correlator against release 3.0, register by register, with the clock gates read as enables
# and scan held off. The lane count rides in the file lists, which both readers take. A scratch
# candidate may stand in: make lanes-prove LANES_CANDIDATE="FILES" LANES_PROOF=NAME
LANES_CANDIDATE ?= $(LANES_UNIT_FILES)
LANES_PROOF ?= prove

lanes-prove: lanes-golden $(SRAM_LIBS)
	@rm -rf $(LANES_DIR)/$(LANES_PROOF)
	@echo "lanes: proving ribs_corr at LANES = $(LANES_COUNT) against release 3.0 in $(LANES_DIR)/$(LANES_PROOF)"
	$(call gating_reference,$(LANES_DIR)/$(LANES_PROOF),ribs_corr,-G LANES=$(LANES_COUNT) $(LANES_GOLDEN_FILES))
	$(call gating_candidate,$(LANES_DIR)/$(LANES_PROOF),ribs_corr,-G LANES=$(LANES_COUNT) $(LANES_CANDIDATE))
	$(call gating_prove,$(LANES_DIR)/$(LANES_PROOF),ribs_corr,both,,scan_en: 0,clk_core)
