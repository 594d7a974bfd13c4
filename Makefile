# Iasi-RIBS build

.PHONY: all ci signoff clean help
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/iasi_ribs.toml

# Tool settings
-include tools/tools.mk

# Test vectors from the reference model
-include model/cases.mk

# Testbench runs
-include tb/bench.mk

# Synthesis, floorplan and placement
-include Makefile.flow

help:
	@echo "make bench      run every testbench run in the simulator"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make place      synthesis, floorplan, power grid, scan swap and global placement"
	@echo "make ci         the checks that every landing runs"
	@echo "make signoff    rebuild to GDS and run the whole sign-off"

ci:
	./.ci/run

clean:
	rm -rf build/*
