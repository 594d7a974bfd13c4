# Iasi-RIBS build

.PHONY: all ci check signoff signoff-base handoff clean help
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

# Release 1.2 switch record, on a patched copy
-include Makefile.eco

help:
	@echo "make bench      run every testbench run in the simulator"
	@echo "make bench-verilator  build and run sign-off's runs and the age clear in Verilator"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make window-time simulate the window's local time alone against the model's vectors"
	@echo "make place      synthesis, floorplan, power grid, scan swap and global placement"
	@echo "make check      the checks that every landing runs"
	@echo "make signoff    rebuild both layouts to GDS, release 1.1's and the switch record ECO on it, and sign off each"
	@echo "make signoff-base  the same for release 1.1's layout alone"
	@echo "make handoff    GDS, LEF, timing models, netlist, SPEF and SDC of both layouts, release 1.1's into build/handoff"
	@echo "                and the switch record ECO's into build/eco/handoff"
	@echo "make handoff-base, make eco-handoff  the views of one layout"

# Landing checks: bench, mutants, coverage, the same on the switch record's patched copy, model self-checks, window time, bench runs in the simulator, flow to global placement, equivalence, reset check, early sign-off, floorplan
CI := build/ci
check:
	@echo "check: sign-off lock, design, bench, mutants and coverage"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI)/function
	@echo "check: the switch record's patched copy, with its own configuration's lock, design, bench, mutants and coverage"
	$(MAKE) eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI)/eco_function
	@echo "check: reference model self-checks"
	python3 -m model.selftest
	@echo "check: window local time alone"
	$(MAKE) window-time
	@echo "check: every bench run in the simulator, the age clear and the log wrap included"
	$(MAKE) bench
	@echo "check: flow through global placement"
	$(MAKE) place
	@echo "check: floorplan"
	$(MAKE) check_floorplan
	@echo "check: equivalence of the synthesized and placed netlists with the RTL"
	$(MAKE) equiv
	@echo "check: four-state reset"
	$(MAKE) reset-check
	@echo "check: early sign-off on the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def --out $(CI)/early
	@echo "check: all passed"

# Both levels, release 1.1's layout and the switch record's ECO on it, each run when the other fails
signoff:
	@rm -f $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG); status=0; \
	    $(MAKE) --no-print-directory signoff-base || status=1; \
	    $(MAKE) --no-print-directory eco-signoff || status=1; \
	    echo "signoff: release 1.1 layout $$(tail -1 $(SIGNOFF_LOG) 2>/dev/null)"; \
	    echo "signoff: switch record ECO $$(tail -1 $(ECO_SIGNOFF_LOG) 2>/dev/null)"; \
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
