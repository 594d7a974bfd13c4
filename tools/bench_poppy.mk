# Testbench runs in poppy

.PHONY: bench

SIM_BENCH_DIR ?= build/tb_poppy
POPPY_BENCH_JOBS ?= 4
POPPY_BENCH_SEED ?= 1
POPPY_BENCH_LIMIT ?= 900

# The runs and their plusargs, the sources, models and clock period come from tb/bench.mk, which is
# read after this file, so they are used in recipes only: sign-off's runs, the runs that make
# signoff adds and the age clear.
POPPY_BENCH_RUNS = $(BENCH_RUNS) age_clear

# Run one in its own folder: make bench-workload
bench-%:
	@test -n "$(BENCH_ARGS_$*)" || { echo "bench $*: no such run"; exit 1; }
	@mkdir -p $(SIM_BENCH_DIR)/$*
	@rm -f $(SIM_BENCH_DIR)/$*/run.log $(SIM_BENCH_DIR)/$*/time $(SIM_BENCH_DIR)/$*/exit

	@# List the sources as the Verilator build takes them, with the age build's define where it applies
	@{ echo --timescale 1ns/1ps; echo -DFUNCTIONAL; echo -DUNIT_DELAY=; \
	   $(if $(filter age_clear,$*),echo -DBENCH_AGE_STEP_BITS=$(BENCH_AGE_STEP_BITS);) \
	   echo -v $(BENCH_CELLS)/primitives.v; echo -v $(BENCH_CELLS)/sky130_fd_sc_hd.v; \
	   for file in $(abspath $(BENCH_DESIGN_FILES) $(BENCH_MODELS) $(BENCH_FILES)); do echo $$file; done; \
	 } > $(SIM_BENCH_DIR)/$*/files.f

	@# Compile and run at once; a time-out, a crash or a log without BENCH PASS fails the run
	@echo "bench $*: poppy, $(BENCH_ARGS_$*), seed $(POPPY_BENCH_SEED)"
	@start=$$(date +%s.%N); \
	(cd $(BENCH_SRC) && exec timeout $(POPPY_BENCH_LIMIT) poppy sim -f $(abspath $(SIM_BENCH_DIR))/$*/files.f --top tb_iasi_ribs \
	    --seed $(POPPY_BENCH_SEED) --threads 1 --build-threads 1 \
	    $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD)) > $(SIM_BENCH_DIR)/$*/run.log 2>&1; \
	status=$$?; \
	seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	echo $$status > $(SIM_BENCH_DIR)/$*/exit; \
	if [ $$status -eq 124 ]; then verdict="TIME-OUT after $(POPPY_BENCH_LIMIT) s"; \
	elif [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(SIM_BENCH_DIR)/$*/run.log \
	    && ! grep -q "BENCH FAIL" $(SIM_BENCH_DIR)/$*/run.log; then verdict="BENCH PASS"; \
	else verdict="FAIL, exit $$status: $$(grep -m1 -E 'BENCH FAIL|error' $(SIM_BENCH_DIR)/$*/run.log)"; fi; \
	echo "$* $$seconds s: $$verdict" | tee $(SIM_BENCH_DIR)/$*/time; \
	test "$$verdict" = "BENCH PASS"

# Run one of the gating bench in its own folder: make bench-gating-per_round_clears
bench-gating-%:
	@mkdir -p $(SIM_BENCH_DIR)/gating_$*
	@rm -f $(SIM_BENCH_DIR)/gating_$*/run.log $(SIM_BENCH_DIR)/gating_$*/time $(SIM_BENCH_DIR)/gating_$*/exit
	@{ echo --timescale 1ns/1ps; echo -DFUNCTIONAL; echo -DUNIT_DELAY=; \
	   echo -v $(BENCH_CELLS)/primitives.v; echo -v $(BENCH_CELLS)/sky130_fd_sc_hd.v; \
	   for file in $(abspath $(BENCH_DESIGN_FILES) $(BENCH_MODELS) $(GATING_BENCH_FILES)); do echo $$file; done; \
	 } > $(SIM_BENCH_DIR)/gating_$*/files.f
	@echo "bench gating $*: poppy, +test=$*, seed $(POPPY_BENCH_SEED)"
	@start=$$(date +%s.%N); \
	(cd $(BENCH_SRC) && exec timeout $(POPPY_BENCH_LIMIT) poppy sim -f $(abspath $(SIM_BENCH_DIR))/gating_$*/files.f \
	    --top $(GATING_BENCH_TOP) --seed $(POPPY_BENCH_SEED) --threads 1 --build-threads 1 \
	    +test=$* +period_ns=$(BENCH_PERIOD)) > $(SIM_BENCH_DIR)/gating_$*/run.log 2>&1; \
	status=$$?; \
	seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	echo $$status > $(SIM_BENCH_DIR)/gating_$*/exit; \
	if [ $$status -eq 124 ]; then verdict="TIME-OUT after $(POPPY_BENCH_LIMIT) s"; \
	elif [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(SIM_BENCH_DIR)/gating_$*/run.log \
	    && ! grep -q "BENCH FAIL" $(SIM_BENCH_DIR)/gating_$*/run.log; then verdict="BENCH PASS"; \
	else verdict="FAIL, exit $$status: $$(grep -m1 -E 'BENCH FAIL|error' $(SIM_BENCH_DIR)/gating_$*/run.log)"; fi; \
	echo "gating_$* $$seconds s: $$verdict" | tee $(SIM_BENCH_DIR)/gating_$*/time; \
	test "$$verdict" = "BENCH PASS"

# Run one of the grade bench in its own folder under the grade bench's build folder:
# make bench-grade-drift_fast. GRADE_ARGS adds plusargs, for example +rate=0.
GRADE_POPPY_DIR = $(GRADE_BENCH_DIR)/poppy

bench-grade-%:
	@mkdir -p $(GRADE_POPPY_DIR)/$*
	@rm -f $(GRADE_POPPY_DIR)/$*/run.log $(GRADE_POPPY_DIR)/$*/time $(GRADE_POPPY_DIR)/$*/exit
	@{ echo --timescale 1ns/1ps; echo -DFUNCTIONAL; echo -DUNIT_DELAY=; \
	   echo -v $(BENCH_CELLS)/primitives.v; echo -v $(BENCH_CELLS)/sky130_fd_sc_hd.v; \
	   for file in $(abspath $(BENCH_DESIGN_FILES) $(BENCH_MODELS) $(GRADE_BENCH_FILES)); do echo $$file; done; \
	 } > $(GRADE_POPPY_DIR)/$*/files.f
	@echo "bench grade $*: poppy, +test=$* $(GRADE_ARGS), seed $(POPPY_BENCH_SEED)"
	@start=$$(date +%s.%N); \
	(cd $(BENCH_SRC) && exec timeout $(POPPY_BENCH_LIMIT) poppy sim -f $(abspath $(GRADE_POPPY_DIR))/$*/files.f \
	    --top $(GRADE_BENCH_TOP) --seed $(POPPY_BENCH_SEED) --threads 1 --build-threads 1 \
	    +test=$* $(GRADE_ARGS) +period_ns=$(BENCH_PERIOD)) > $(GRADE_POPPY_DIR)/$*/run.log 2>&1; \
	status=$$?; \
	seconds=$$(printf "%.2f" $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	echo $$status > $(GRADE_POPPY_DIR)/$*/exit; \
	if [ $$status -eq 124 ]; then verdict="TIME-OUT after $(POPPY_BENCH_LIMIT) s"; \
	elif [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(GRADE_POPPY_DIR)/$*/run.log \
	    && ! grep -q "BENCH FAIL" $(GRADE_POPPY_DIR)/$*/run.log; then verdict="BENCH PASS"; \
	else verdict="FAIL, exit $$status: $$(grep -m1 -E 'BENCH FAIL|error' $(GRADE_POPPY_DIR)/$*/run.log)"; fi; \
	echo "grade_$* $$seconds s: $$verdict" | tee $(GRADE_POPPY_DIR)/$*/time; \
	test "$$verdict" = "BENCH PASS"

# Run every run, the gating and grade benches' too, at most POPPY_BENCH_JOBS at a time, and fail if any failed
bench:
	@$(MAKE) --no-print-directory -k -j $(POPPY_BENCH_JOBS) $(addprefix bench-,$(POPPY_BENCH_RUNS)) \
	    $(addprefix bench-gating-,$(GATING_BENCH_RUNS)) $(addprefix bench-grade-,$(GRADE_BENCH_RUNS)); \
	status=$$?; \
	{ for run in $(POPPY_BENCH_RUNS) $(addprefix gating_,$(GATING_BENCH_RUNS)); do \
	    cat $(SIM_BENCH_DIR)/$$run/time 2>/dev/null || echo "$$run: no result"; \
	  done; \
	  for run in $(GRADE_BENCH_RUNS); do \
	    cat $(GRADE_POPPY_DIR)/$$run/time 2>/dev/null || echo "grade_$$run: no result"; \
	  done; } > $(SIM_BENCH_DIR)/summary.txt; \
	failed=$$(grep -vc ": BENCH PASS$$" $(SIM_BENCH_DIR)/summary.txt); \
	echo "bench: $$failed of $$(wc -l < $(SIM_BENCH_DIR)/summary.txt) runs failed in poppy, summary in $(SIM_BENCH_DIR)/summary.txt"; \
	test $$status -eq 0 && test $$failed -eq 0

# The second bench's runs alone, which sign-off's faults run with a term of release 2.1 put back
.PHONY: bench-selection
bench-selection:
	@$(MAKE) --no-print-directory $(BENCH_RUNS_MK) > /dev/null
	@runs="$$(sed -n 's/^BENCH_EXTRA_BENCH_RUNS := //p' $(BENCH_RUNS_MK))"; \
	    test -n "$$runs" || { echo "bench-selection: no second-bench runs in $(BENCH_RUNS_MK)"; exit 1; }; \
	    $(MAKE) --no-print-directory -k -j $(POPPY_BENCH_JOBS) $$(for run in $$runs; do echo bench-$$run; done); \
	    status=$$?; failed=0; \
	    for run in $$runs; do grep -q ": BENCH PASS$$" $(SIM_BENCH_DIR)/$$run/time 2>/dev/null || failed=$$((failed + 1)); done; \
	    echo "bench-selection: $$failed of $$(echo $$runs | wc -w) runs failed"; \
	    if [ $$status -ne 0 ] || [ $$failed -ne 0 ]; then echo "bench-selection: FAIL"; exit 1; fi
