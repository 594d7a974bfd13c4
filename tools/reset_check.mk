# Four-state reset check

.PHONY: reset-check reset-check-rtl reset-check-synth reset-check-place reset-check-routed

VERIF ?= build/verif
RESET_DIR := $(VERIF)/reset
RESET_THREADS ?= 4
RESET_BENCH := tests/reset/tb_reset.sv
RESET_INPUTS := zero x

# Designs under check; set one to check a patched copy
RESET_RTL_FILES ?= $(RTL_FILES)
RESET_SYNTH_NETLIST ?= $(NETLIST)
RESET_PLACED_NETLIST ?= $(VERIF)/equiv/netlists/placed.v
RESET_ROUTED_NETLIST ?= $(FINAL).v

# Kit cell models for the clock cells of the RTL and every cell of the netlists
RESET_CELLS = $(KIT)/sky130_fd_sc_hd/verilog
RESET_LIBRARY = -DFUNCTIONAL -DUNIT_DELAY= -v $(RESET_CELLS)/primitives.v -v $(RESET_CELLS)/sky130_fd_sc_hd.v \
    $(addprefix -v ,$(wildcard tb/macros/*.v))

# The flow's files are asked of a second make, since this file is read before the flow's.
RESET_MAKE = $(MAKE) --no-print-directory

reset-check: reset-check-rtl reset-check-synth reset-check-place

# Simulate one design with each input set: $(1) run name, $(2) sources, $(3) extra options
define reset_run
	@mkdir -p $(RESET_DIR)
	@echo $(RESET_LIBRARY) $(3) $(2) $(RESET_BENCH) | tr ' ' '\n' > $(RESET_DIR)/$(1).f
	@passed=0; failed=0; for inputs in $(RESET_INPUTS); do \
	    log=$(RESET_DIR)/$(1)_$$inputs.log; \
	    echo "reset $(1): inputs $$inputs, log in $$log"; \
	    start=$$(date +%s); \
	    { $(SIMULATOR) sim -f $(RESET_DIR)/$(1).f --top tb_reset --threads $(RESET_THREADS) --seed 1 \
	        +inputs=$$inputs; echo $$? > $$log.exit; } 2>&1 | tee $$log | grep -E '^(reset check|RESET CHECK)'; \
	    status=$$(cat $$log.exit); \
	    echo "reset $(1): inputs $$inputs, exit $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ "$$status" = 0 ] && grep -q '^RESET CHECK PASS$$' $$log; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "reset-$(1): $$passed passed, $$failed failed" | tee $(RESET_DIR)/$(1).summary; \
	test $$failed -eq 0
endef

reset-check-rtl:
	$(call reset_run,rtl,$(RESET_RTL_FILES))

# Netlists run from an unknown start with the cells' functional models and no timing
reset-check-synth:
	@$(RESET_MAKE) $(RESET_SYNTH_NETLIST)
	$(call reset_run,synth,$(RESET_SYNTH_NETLIST),-nospecify)

reset-check-place: equiv-netlist
	$(call reset_run,place,$(RESET_PLACED_NETLIST),-nospecify)

# Routed netlist, with the clock trees, hold buffers and spare cells in
reset-check-routed:
	@test -e $(RESET_ROUTED_NETLIST) || { echo "reset-routed: no $(RESET_ROUTED_NETLIST)"; exit 1; }
	$(call reset_run,routed,$(RESET_ROUTED_NETLIST),-nospecify)
