# Correlator unit at the 100 MHz grade against release 3.0

.PHONY: lanes-golden lanes-synth lanes-synth-golden lanes-synth-current lanes-prove lanes-seq lanes-seq-golden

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
# and scan held off. This holds only for a change that keeps every register, as the add-then-select
# form did. The restart after the add moves the flag a cycle ahead, so release 4.0 fails it and is
# proved by lanes-seq below. The lane count rides in the file lists, which both readers take. A
# scratch candidate may stand in: make lanes-prove LANES_CANDIDATE="FILES" LANES_PROOF=NAME
LANES_CANDIDATE ?= $(LANES_UNIT_FILES)
LANES_PROOF ?= prove

lanes-prove: lanes-golden $(SRAM_LIBS)
	@rm -rf $(LANES_DIR)/$(LANES_PROOF)
	@echo "lanes: proving ribs_corr at LANES = $(LANES_COUNT) against release 3.0 in $(LANES_DIR)/$(LANES_PROOF)"
	$(call gating_reference,$(LANES_DIR)/$(LANES_PROOF),ribs_corr,-G LANES=$(LANES_COUNT) $(LANES_GOLDEN_FILES))
	$(call gating_candidate,$(LANES_DIR)/$(LANES_PROOF),ribs_corr,-G LANES=$(LANES_COUNT) $(LANES_CANDIDATE))
	$(call gating_prove,$(LANES_DIR)/$(LANES_PROOF),ribs_corr,both,,scan_en: 0,clk_core)

# Sequential proof of the correlator against release 3.0
# A miter of both at the block's lane count compares every output in every cycle from reset and
# closes by k-induction on smtbmc with Z3. The proof's file list names build/lanes_seq/in, so the
# folder is fixed. Task prove8 is the reduced instance at 8 lanes. A scratch copy of either file
# may stand in: make lanes-seq LANES_SEQ_CORR=FILE LANES_SEQ_LANE=FILE LANES_SEQ_RUN=NAME
LANES_SEQ := build/lanes_seq
LANES_SEQ_TASKS ?= prove$(LANES_COUNT)
LANES_SEQ_CORR ?= rtl/ribs_corr.sv
LANES_SEQ_LANE ?= rtl/ribs_lane.sv
LANES_SEQ_RUN ?=

# Rename the release 3.0 correlator and lane, so both designs read together
lanes-seq-golden:
	@python3 scripts/golden_rtl.py tests/equiv/rtl_3_0 --release 3.0 --out $(LANES_SEQ)/golden
	@mkdir -p $(LANES_SEQ)/in
	@for module in ribs_corr ribs_lane; do \
	  sed -e 's/\bribs_corr\b/ribs_corr_3_0/g' -e 's/\bribs_lane\b/ribs_lane_3_0/g' \
	    $(LANES_SEQ)/golden/rtl/$$module.sv > $(LANES_SEQ)/in/$${module}_3_0.sv; \
	done
	@echo "lanes: release 3.0 correlator renamed in $(LANES_SEQ)/in"

# Fail on every verdict but a pass, a time-out and an unclosed induction included
lanes-seq: lanes-seq-golden
	@cp $(LANES_SEQ_CORR) $(LANES_SEQ)/in/ribs_corr.sv
	@cp $(LANES_SEQ_LANE) $(LANES_SEQ)/in/ribs_lane.sv
	@for task in $(LANES_SEQ_TASKS); do \
	  run=$(LANES_SEQ)/$${task}$(if $(LANES_SEQ_RUN),_$(LANES_SEQ_RUN)); \
	  echo "lanes: $$task of $(LANES_SEQ_CORR) and $(LANES_SEQ_LANE) against release 3.0 in $$run"; \
	  rm -rf $$run; \
	  start=$$(date +%s); \
	  sby -f tests/equiv/lanes/lanes_seq.sby -d $$run $$task > $$run.log 2>&1; \
	  grep -E "summary: +(engine_0|failed|counterexample)" $$run.log | head -6; \
	  verdict=$$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" $$run.log); \
	  echo "lanes: $$task $${verdict:-gave no verdict} after $$(( $$(date +%s) - start )) s"; \
	  test "$$verdict" = "DONE (PASS, rc=0)" || exit 1; \
	done
