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

help:
	@echo "make bench      run every testbench run in the simulator"
	@echo "make bench-verilator  build and run sign-off's runs, the second bench's runs and the age clear in Verilator"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make window-time simulate the window's local time alone against the model's vectors"
	@echo "make place      synthesis, floorplan, power grid, scan swap and global placement"
	@echo "make check      the checks that every landing runs"
	@echo "make signoff    rebuild the layout to GDS, sign it off and run the project's own checks"
	@echo "make handoff    GDS, LEF, timing models, netlist, SPEF and SDC into build/handoff, and their checks"
	@echo "make equiv      prove the synthesized and placed netlists equal to the RTL, and the RTL equal to release 3.0's at RATE 0 (units, the fit's miter, the correlator)"

# Landing checks: bench, mutants and coverage in sign-off, model self-checks and selection traces,
# window time, bench runs in the simulator, flow to global placement, floorplan, spare clusters,
# equivalence with the RTL and with release 3.0, reset check, early sign-off. Sign-off's RTL run
# goes beside the rest, into a log of its own that is printed when it ends, since it runs its
# simulations mostly one at a time.
CI := build/ci
.PHONY: check check-function check-flow
check:
	@mkdir -p $(CI); \
	    $(MAKE) --no-print-directory check-function > $(CI)/function.log 2>&1 & function=$$!; \
	    nice -n 10 $(MAKE) --no-print-directory check-flow; flow=$$?; \
	    wait $$function; function_status=$$?; \
	    cat $(CI)/function.log; \
	    echo "check: RTL sign-off exit $$function_status, the other checks exit $$flow"; \
	    test $$function_status -eq 0 -a $$flow -eq 0
	@echo "check: all passed"

check-function:
	@echo "check: sign-off lock, design, bench, mutants and coverage"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI)/function

check-flow:
	@echo "check: reference model self-checks and the selection traces"
	python3 -m model.selftest
	$(MAKE) sel-cases-check
	@echo "check: window local time alone"
	$(MAKE) window-time
	@echo "check: every bench run in the simulator, the second bench, the age clear and the log wrap included"
	$(MAKE) bench
	@echo "check: flow through global placement"
	$(MAKE) place
	@echo "check: floorplan"
	$(MAKE) check_floorplan
	@echo "check: spare clusters"
	$(MAKE) check_spares
	@echo "check: resets of the kept memories' ports"
	$(MAKE) check_port_resets
	@echo "check: equivalence of the synthesized and placed netlists with the RTL, and of the RTL with release 3.0's at RATE 0"
	$(MAKE) equiv-synth equiv-place grade-equiv-check
	@echo "check: four-state reset"
	$(MAKE) reset-check
	@echo "check: early sign-off on the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out $(CI)/early

signoff: signoff-base

handoff: handoff-base

ci:
	./.ci/run

clean:
	rm -rf build/*

# Layout picture of the placed design, for the README
picture: $(PLACED).odb
	PICTURE_DEF=$(PLACED).def PICTURE_PNG=runs/placed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
