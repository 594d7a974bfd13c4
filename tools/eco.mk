# Messages of the router that the ECO's held routing reads

# The router's log line that names a pin without an access point, with the pin after it
ECO_SHUT_PIN_LINE := No access point for

# The 2.1 runs alone in the simulator, which sign-off's faults run on a copy with a new term put back
.PHONY: eco-bench-new
eco-bench-new:
	@test -e $(ECO_DESIGN) || { echo "eco-bench-new: no $(ECO_DESIGN); run make eco-src"; exit 1; }
	@$(MAKE) --no-print-directory $(ECO)/tb/runs.mk $(ECO_BENCH_ARGS) > /dev/null
	@runs="$$(sed -n 's/^BENCH_EXTRA_BENCH_RUNS := //p' $(ECO)/tb/runs.mk)"; \
	    test -n "$$runs" || { echo "eco-bench-new: no 2.1 runs in $(ECO)/tb/runs.mk"; exit 1; }; \
	    $(MAKE) --no-print-directory -k -j $(POPPY_BENCH_JOBS) $(ECO_BENCH_ARGS) $$(for run in $$runs; do echo bench-$$run; done); \
	    status=$$?; failed=0; \
	    for run in $$runs; do grep -q ": BENCH PASS$$" $(ECO_SIM_BENCH_DIR)/$$run/time 2>/dev/null || failed=$$((failed + 1)); done; \
	    echo "eco-bench-new: $$failed of $$(echo $$runs | wc -w) runs failed"; \
	    if [ $$status -ne 0 ] || [ $$failed -ne 0 ]; then echo "eco-bench-new: FAIL"; exit 1; fi

