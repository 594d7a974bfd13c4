# Testbench builds and runs in Verilator

.PHONY: bench-verilator bench-build mutant-proofs

BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/tb_iasi_ribs
BENCH_JOBS ?= 4
BENCH_PERIOD := 12.5

# Sources from the design description, so that the bench builds as sign-off builds it
BENCH_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Macro models, and the cell models of the PDK for the clock gates that the RTL instantiates
BENCH_MODELS := $(wildcard tb/macros/*.v)
PDK_ROOT ?= /opt/pdk
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Runs and their plusargs, as listed in design.json
BENCH_RUNS := workload holdover core_reset rx_reset hclk_reset reset_sweep \
              reset_random_1 reset_random_2 div_sync ahb drift weak
BENCH_ARGS_workload       := +test=workload
BENCH_ARGS_holdover       := +test=holdover
BENCH_ARGS_core_reset     := +test=core_reset
BENCH_ARGS_rx_reset       := +test=rx_reset
BENCH_ARGS_hclk_reset     := +test=hclk_reset
BENCH_ARGS_reset_sweep    := +test=reset_sweep
BENCH_ARGS_reset_random_1 := +test=reset_random +seed=1
BENCH_ARGS_reset_random_2 := +test=reset_random +seed=2 +case=weak
BENCH_ARGS_div_sync       := +test=div_sync +case=path
BENCH_ARGS_ahb            := +test=ahb
BENCH_ARGS_drift          := +test=drift +case=clipped
BENCH_ARGS_weak           := +test=case +case=weak

# Runs outside sign-off's list: the log wrap takes 66 rounds, and the age clear needs a shorter age
# step than the signed-off 21 bits, so it has a build of its own
BENCH_ARGS_log_wrap       := +test=log_wrap +case=path
BENCH_ARGS_age_clear      := +test=age_clear +case=path
BENCH_AGE_STEP_BITS ?= 10
BENCH_AGE_BIN := $(BENCH_DIR)/obj_age/tb_iasi_ribs

bench-build: $(BENCH_BIN)

BENCH_SOURCES = design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/macros/*.v)

# Build the bench; BENCH_DEFINES and the object folder tell the two builds apart
define bench_verilate
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  -DFUNCTIONAL -DUNIT_DELAY= $(2) --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module tb_iasi_ribs -Mdir $(1) -o tb_iasi_ribs \
	  -v $(BENCH_CELLS)/primitives.v -v $(BENCH_CELLS)/sky130_fd_sc_hd.v \
	  $(BENCH_DESIGN_FILES) $(BENCH_MODELS) $(BENCH_FILES) > $(1).log 2>&1 || (grep -m5 '%Error' $(1).log; exit 1)
endef

$(BENCH_BIN): $(BENCH_SOURCES)
	$(call bench_verilate,$(BENCH_DIR)/obj,)

$(BENCH_AGE_BIN): $(BENCH_SOURCES)
	$(call bench_verilate,$(BENCH_DIR)/obj_age,-DBENCH_AGE_STEP_BITS=$(BENCH_AGE_STEP_BITS))

# Run one: make bench-verilator-workload; the log and wall time land in build/tb/
bench-verilator-age_clear: BENCH_BIN = $(BENCH_AGE_BIN)
bench-verilator-age_clear: $(BENCH_AGE_BIN)

bench-verilator-%: $(BENCH_BIN)
	@echo "bench $*: $(BENCH_ARGS_$*)"
	@test -n "$(BENCH_ARGS_$*)" || (echo "bench $*: no such run"; exit 1)
	@start=$$(date +%s.%N); \
	./$(BENCH_BIN) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1); \
	echo "$* $$seconds s: $$last" | tee $(BENCH_DIR)/$*.time; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"

# Run all of sign-off's runs and the age clear, and fail if any failed
bench-verilator: $(BENCH_BIN) $(BENCH_AGE_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS) age_clear; do \
	  $(MAKE) --no-print-directory bench-verilator-$$run || failed=$$((failed + 1)); \
	done; \
	cat $(foreach run,$(BENCH_RUNS) age_clear,$(BENCH_DIR)/$(run).time) > $(BENCH_DIR)/summary.txt; \
	echo "bench: $$failed of $(words $(BENCH_RUNS) age_clear) runs failed"; \
	test $$failed -eq 0

# Equivalence proof of mutant survivor 11 (the half-band saturation), on smtbmc with Z3
PROOF_DIR := build/proofs

mutant-proofs:
	python3 tb/proofs/halfband_saturate.py $(PROOF_DIR)/ribs_halfband_mutant.sv
	rm -rf $(PROOF_DIR)/halfband
	eqy -f tb/proofs/halfband_saturate.eqy -d $(PROOF_DIR)/halfband
