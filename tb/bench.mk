# Testbench builds and runs in Verilator

.PHONY: bench-verilator bench-build mutant-proofs

BENCH_DIR ?= build/tb
BENCH_BIN = $(BENCH_DIR)/obj/tb_iasi_ribs
BENCH_JOBS ?= 4
BENCH_TOP ?= tb_iasi_ribs
BENCH_PERIOD := 12.5

# Sources from a design description, so that the bench builds as sign-off builds it. A patched copy
# gives its own root, and the runs start there, since the bench reads its cases from tests/.
BENCH_SRC ?= .
BENCH_DESIGN ?= $(BENCH_SRC)/design.json
BENCH_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')

# Macro models, and the cell models of the PDK for the clock gates that the RTL instantiates
BENCH_MODELS = $(wildcard $(BENCH_SRC)/tb/macros/*.v)
PDK_ROOT ?= /opt/pdk
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Sign-off's runs and their plusargs, written from the design description and, where a sign-off
# configuration names a second bench of the same sources, its runs too
BENCH_EXTRA_CONFIG ?= signoff/iasi_ribs.toml
BENCH_RUNS_MK = $(BENCH_DIR)/runs.mk
$(BENCH_RUNS_MK): $(BENCH_DESIGN) scripts/bench_runs.py $(BENCH_EXTRA_CONFIG)
	@mkdir -p $(BENCH_DIR)
	python3 scripts/bench_runs.py $(BENCH_DESIGN) $(if $(BENCH_EXTRA_CONFIG),--extra $(BENCH_EXTRA_CONFIG)) > $@.new
	@mv $@.new $@
-include $(BENCH_RUNS_MK)

# Runs that make signoff adds to sign-off's list. Holdover and core_reset are the release 1.1
# sequences that sw_ring and sw_core_reset start with, the log wrap takes 66 rounds, and the age
# clear needs a shorter age step than the signed-off 21 bits, so it has a build of its own.
BENCH_ARGS_holdover       := +test=holdover
BENCH_ARGS_core_reset     := +test=core_reset
BENCH_ARGS_log_wrap       := +test=log_wrap +case=path
BENCH_ARGS_age_clear      := +test=age_clear +case=path
BENCH_EXTRA_RUNS := holdover core_reset log_wrap
BENCH_RUNS = $(BENCH_SIGNOFF_RUNS) $(BENCH_EXTRA_RUNS)
BENCH_AGE_STEP_BITS ?= 10
BENCH_AGE_BIN = $(BENCH_DIR)/obj_age/tb_iasi_ribs

bench-build: $(BENCH_BIN)

BENCH_SOURCES = $(BENCH_DESIGN) $(BENCH_DESIGN_FILES) $(BENCH_FILES) $(BENCH_MODELS)

# Build the bench; BENCH_DEFINES and the object folder tell the two builds apart
define bench_verilate
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  -DFUNCTIONAL -DUNIT_DELAY= $(2) --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(BENCH_TOP) -Mdir $(1) -o $(BENCH_TOP) \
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
	(cd $(BENCH_SRC) && exec $(CURDIR)/$(BENCH_BIN) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD)) > $(BENCH_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1); \
	echo "$* $$seconds s: $$last" | tee $(BENCH_DIR)/$*.time; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"

# The gating bench, a top of its own that sign-off runs as a second bench of the configuration
GATING_BENCH_TOP := tb_gating
GATING_BENCH_FILES = $(shell python3 -c 'import tomllib; print(" ".join(next(b for b in tomllib.load(open("signoff/iasi_ribs.toml", "rb"))["extra_bench"] if b["top"] == "$(GATING_BENCH_TOP)")["files"]))')
GATING_BENCH_RUNS = $(shell python3 -c 'import tomllib; print(" ".join(p.split("=")[1] for p in next(b for b in tomllib.load(open("signoff/iasi_ribs.toml", "rb"))["extra_bench"] if b["top"] == "$(GATING_BENCH_TOP)")["plusargs"]))')
GATING_BENCH_BIN = $(BENCH_DIR)/obj_gating/$(GATING_BENCH_TOP)

$(GATING_BENCH_BIN): $(BENCH_DESIGN) $(BENCH_DESIGN_FILES) $(BENCH_MODELS) $(GATING_BENCH_FILES) signoff/iasi_ribs.toml
	$(MAKE) --no-print-directory bench-verilator-gating-build BENCH_FILES="$(GATING_BENCH_FILES)" BENCH_TOP=$(GATING_BENCH_TOP)

.PHONY: bench-verilator-gating-build
bench-verilator-gating-build:
	$(call bench_verilate,$(BENCH_DIR)/obj_gating,)

bench-verilator-gating-%: $(GATING_BENCH_BIN)
	@echo "bench gating $*: +test=$*"
	@start=$$(date +%s.%N); \
	(cd $(BENCH_SRC) && exec $(CURDIR)/$(GATING_BENCH_BIN) +test=$* +period_ns=$(BENCH_PERIOD)) > $(BENCH_DIR)/gating_$*.log 2>&1; \
	status=$$?; \
	seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/gating_$*.log | tail -1); \
	echo "gating_$* $$seconds s: $$last" | tee $(BENCH_DIR)/gating_$*.time; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"

# The grade bench of the 100 MHz speed grade, a top of its own that the 100 MHz sign-off configuration
# runs as an extra bench. Each run sets clk_core to the grade's 10 ns whatever +period_ns says.
GRADE_BENCH_DIR := build/grade_bench
GRADE_BENCH_TOP := tb_grade
GRADE_BENCH_FILES := tb/ribs_bench_pkg.sv tb/tb_grade.sv
GRADE_BENCH_RUNS := workload_100 drift_fast drift_slow drift_nominal rate_after_full rate_in_round low_duty ready_latency
GRADE_BENCH_BIN = $(GRADE_BENCH_DIR)/obj/$(GRADE_BENCH_TOP)

$(GRADE_BENCH_BIN): $(BENCH_DESIGN) $(BENCH_DESIGN_FILES) $(BENCH_MODELS) $(GRADE_BENCH_FILES)
	@mkdir -p $(GRADE_BENCH_DIR)
	$(MAKE) --no-print-directory bench-verilator-grade-build BENCH_FILES="$(GRADE_BENCH_FILES)" BENCH_TOP=$(GRADE_BENCH_TOP)

.PHONY: bench-verilator-grade-build
bench-verilator-grade-build:
	$(call bench_verilate,$(GRADE_BENCH_DIR)/obj,)

# Run one: make bench-verilator-grade-drift_fast. GRADE_ARGS adds plusargs, for example +rate=0.
bench-verilator-grade-%: $(GRADE_BENCH_BIN)
	@echo "bench grade $*: +test=$* $(GRADE_ARGS)"
	@start=$$(date +%s.%N); \
	(cd $(BENCH_SRC) && exec $(CURDIR)/$(GRADE_BENCH_BIN) +test=$* $(GRADE_ARGS) +period_ns=$(BENCH_PERIOD)) > $(GRADE_BENCH_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	last=$$(grep -v '^- ' $(GRADE_BENCH_DIR)/$*.log | tail -1); \
	echo "grade_$* $$seconds s: $$last" | tee $(GRADE_BENCH_DIR)/$*.time; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"

# Run sign-off's runs, the added runs, the age clear, the gating bench and the grade bench, and fail if any failed
bench-verilator: $(BENCH_BIN) $(BENCH_AGE_BIN) $(GATING_BENCH_BIN) $(GRADE_BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS) age_clear; do \
	  $(MAKE) --no-print-directory bench-verilator-$$run || failed=$$((failed + 1)); \
	done; \
	for run in $(GATING_BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-verilator-gating-$$run || failed=$$((failed + 1)); \
	done; \
	for run in $(GRADE_BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-verilator-grade-$$run || failed=$$((failed + 1)); \
	done; \
	cat $(foreach run,$(BENCH_RUNS) age_clear,$(BENCH_DIR)/$(run).time) \
	    $(foreach run,$(GATING_BENCH_RUNS),$(BENCH_DIR)/gating_$(run).time) \
	    $(foreach run,$(GRADE_BENCH_RUNS),$(GRADE_BENCH_DIR)/$(run).time) > $(BENCH_DIR)/summary.txt; \
	echo "bench: $$failed of $(words $(BENCH_RUNS) age_clear $(GATING_BENCH_RUNS) $(GRADE_BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

# Proofs that mutant survivors change no output, on smtbmc with Z3: 11 (the half-band saturation)
# by equivalence, and 26 (a lane group's restart flag without reset) by induction on a miter of
# the correlator, about 2 minutes. CORR_REGISTER names another register to lose its reset instead.
PROOF_DIR := build/proofs
CORR_REGISTER ?= group[4].restart

mutant-proofs:
	python3 tb/proofs/halfband_saturate.py $(PROOF_DIR)/ribs_halfband_mutant.sv
	rm -rf $(PROOF_DIR)/halfband
	eqy -j 4 -f tb/proofs/halfband_saturate.eqy -d $(PROOF_DIR)/halfband
	python3 tb/proofs/corr_lost_reset.py $(PROOF_DIR)/ribs_corr_mutant.sv '$(CORR_REGISTER)'
	rm -rf $(PROOF_DIR)/corr_first
	sby -f tb/proofs/corr_first_reset.sby -d $(PROOF_DIR)/corr_first proof

# Duty of every clock gate at the sustained workload, from a build with a counter bound into each
# gate, and the specification's table of the register clock gates from it and the netlist
.PHONY: gate-duty gate-table
BENCH_DUTY_BIN = $(BENCH_DIR)/obj_duty/tb_iasi_ribs
GATE_DUTY := $(BENCH_DIR)/gate_duty.txt

$(BENCH_DUTY_BIN): $(BENCH_SOURCES) tests/power/gate_duty.sv
	$(call bench_verilate,$(BENCH_DIR)/obj_duty,tests/power/gate_duty.sv)

gate-duty: $(BENCH_DUTY_BIN)
	@echo "gate duty: workload run with a counter in every clock gate"
	@(cd $(BENCH_SRC) && exec $(CURDIR)/$(BENCH_DUTY_BIN) $(BENCH_ARGS_workload) +period_ns=$(BENCH_PERIOD)) \
	    > $(BENCH_DIR)/gate_duty.log 2>&1 || { tail -5 $(BENCH_DIR)/gate_duty.log; exit 1; }
	@grep -qx "BENCH PASS" $(BENCH_DIR)/gate_duty.log || { echo "gate duty: the workload run did not pass"; exit 1; }
	@grep "^GATE_DUTY " $(BENCH_DIR)/gate_duty.log > $(GATE_DUTY)
	@echo "gate duty: $$(wc -l < $(GATE_DUTY)) gates counted"

gate-table: gate-duty
	@$(MAKE) --no-print-directory $(NETLIST)
	python3 scripts/gate_table.py $(NETLIST) $(GATE_DUTY) tests/power/gate_enables.tsv --rst doc/clock_gates.rst \
	    --tsv $(BENCH_DIR)/gate_table.tsv
