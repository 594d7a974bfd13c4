# Iasi-RIBS build

.PHONY: all ci check signoff handoff equiv clean help
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/iasi_ribs.toml

SHELL := /bin/bash

# Tool settings, and the checks that name the tools
-include tools/tools.mk
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

# Test vectors from the reference model
-include model/cases.mk

# Testbench runs
-include tb/bench.mk

# Unit simulation and proof of the window's local time
-include tests/window_time/window_time.mk

# Synthesis, floorplan and placement
-include Makefile.flow

# Scan chains and clock trees
-include Makefile.cts

# Routing, finishing and sign-off
-include Makefile.route

# Hand-off views
-include Makefile.handoff

# Release 2.1 do-not-use stratum, on a patched copy of the 2.0 sources
-include Makefile.eco

help:
	@echo "make bench      run every testbench run in the simulator"
	@echo "make bench-verilator  build and run sign-off's runs and the age clear in Verilator"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make window-time simulate the window's local time alone against the model's vectors"
	@echo "make place      synthesis, floorplan, power grid, scan swap and global placement"
	@echo "make check      the checks that every landing runs"
	@echo "make signoff    rebuild the 2.0 layout and the 2.1 ECO on it to GDS, sign off each and run the project's own checks on each"
	@echo "make handoff    GDS, LEF, timing models, netlist, SPEF and SDC of both layouts into build/handoff and build/eco/handoff, and their checks"
	@echo "make equiv      prove the 2.0 netlists equal to the 2.0 RTL, and the 2.1 resynthesis and the ECO layout's netlist equal to the 2.1 RTL"
	@echo "make signoff-base, make eco-signoff, make handoff-base, make eco-handoff  one layout at a time"

# Landing checks: bench, mutants, coverage, the same on the 2.1 patched copy, model self-checks and selection traces, window time, bench runs in the simulator on both copies, flow to global placement, floorplan, spare clusters, equivalence, reset check, early sign-off.
# The two sign-off runs of the RTL run beside the rest, each into a log of its own that is printed when it ends, since each runs its simulations mostly one at a time;
# the rest runs at a lower priority, since the 2.1 copy's sign-off run is the longest.
CI := build/ci
.PHONY: check check-function check-eco-function check-flow
check:
	$(MAKE) eco-src
	@mkdir -p $(CI); \
	    $(MAKE) --no-print-directory check-function > $(CI)/function.log 2>&1 & function=$$!; \
	    $(MAKE) --no-print-directory check-eco-function > $(CI)/eco_function.log 2>&1 & eco=$$!; \
	    nice -n 10 $(MAKE) --no-print-directory check-flow; flow=$$?; \
	    wait $$function; function_status=$$?; wait $$eco; eco_status=$$?; \
	    cat $(CI)/function.log $(CI)/eco_function.log; \
	    echo "check: RTL sign-off of 2.0 exit $$function_status, of the 2.1 copy exit $$eco_status, the other checks exit $$flow"; \
	    test $$function_status -eq 0 -a $$eco_status -eq 0 -a $$flow -eq 0
	@echo "check: all passed"

check-function:
	@echo "check: sign-off lock, design, bench, mutants and coverage"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI)/function

check-eco-function:
	@echo "check: the 2.1 patched copy, with its own configuration's lock, design, bench, mutants and coverage"
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI)/eco_function

check-flow:
	@echo "check: reference model self-checks and the 2.1 selection traces"
	python3 -m model.selftest
	$(MAKE) eco-cases-check
	@echo "check: window local time alone"
	$(MAKE) window-time
	@echo "check: every bench run in the simulator, the age clear and the log wrap included, on both copies"
	$(MAKE) bench
	$(MAKE) eco-bench
	@echo "check: flow through global placement"
	$(MAKE) place
	@echo "check: floorplan"
	$(MAKE) check_floorplan
	@echo "check: spare clusters"
	$(MAKE) check_spares
	@echo "check: equivalence of the synthesized and placed netlists with the 2.0 RTL, and of the 2.1 resynthesis with the 2.1 RTL"
	$(MAKE) equiv-synth equiv-place eco-equiv-synth
	@echo "check: four-state reset"
	$(MAKE) reset-check
	@echo "check: early sign-off on the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out $(CI)/early

# Both layouts, 2.0's and the 2.1 ECO on it, each run when the other fails
signoff:
	@rm -f $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG); status=0; \
	    $(MAKE) --no-print-directory signoff-base || status=1; \
	    $(MAKE) --no-print-directory eco-signoff || status=1; \
	    echo "signoff: release 2.0 layout $$(tail -1 $(SIGNOFF_LOG) 2>/dev/null)"; \
	    echo "signoff: release 2.1 ECO $$(tail -1 $(ECO_SIGNOFF_LOG) 2>/dev/null)"; \
	    exit $$status

# Views of both layouts, each built when the other fails
handoff:
	@status=0; \
	    $(MAKE) --no-print-directory handoff-base || status=1; \
	    $(MAKE) --no-print-directory eco-handoff || status=1; \
	    exit $$status

ci:
	./.ci/run

clean:
	rm -rf build/*

# Layout picture of the placed design, for the README
picture: $(PLACED).odb
	PICTURE_DEF=$(PLACED).def PICTURE_PNG=runs/placed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
