# Test vectors

.PHONY: cases

CASE_LANES ?= 80

# Keep NumPy to one thread so that runs side by side share the machine
cases:
	@echo "model: self-checks"
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 -m model.selftest
	@echo "model: test vectors for LANES $(CASE_LANES)"
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 -m model.gen_cases --lanes $(CASE_LANES)

# Selection traces of the release 2.1 scenarios
.PHONY: sel-cases sel-cases-check

SEL_CASES ?= tests/cases/sel
SEL_CHECK ?= build/sel_cases
SEL_CHECKS := check_selection check_do_not_use check_y1 check_alternating check_lost check_all_do_not_use \
    check_as_before

sel-cases:
	@echo "model: selection self-checks"
	python3 -m model.selftest $(SEL_CHECKS)
	@set -e; scenarios=$$(ls $(SEL_CASES)/*.json 2>/dev/null || true); \
	if [ -z "$$scenarios" ]; then echo "sel-cases: no scenarios in $(SEL_CASES)"; exit 1; fi; \
	for scenario in $$scenarios; do \
	    python3 -m model.selection_trace $$scenario $${scenario%.json}.hex; \
	done

# Regenerate every trace into build/ and compare it with the committed one
sel-cases-check:
	@set -e; scenarios=$$(ls $(SEL_CASES)/*.json 2>/dev/null || true); \
	if [ -z "$$scenarios" ]; then echo "sel-cases-check: no scenarios in $(SEL_CASES)"; exit 1; fi; \
	rm -rf $(SEL_CHECK); mkdir -p $(SEL_CHECK); \
	failed=0; \
	for scenario in $$scenarios; do \
	    name=$$(basename $$scenario .json); \
	    python3 -m model.selection_trace $$scenario $(SEL_CHECK)/$$name.hex > /dev/null; \
	    if [ ! -e $(SEL_CASES)/$$name.hex ]; then \
	        echo "sel-cases-check: $$name.json has no $$name.hex"; failed=1; \
	    elif ! cmp -s $(SEL_CHECK)/$$name.hex $(SEL_CASES)/$$name.hex; then \
	        echo "sel-cases-check: $$name.hex differs from what $$name.json gives; run make sel-cases"; failed=1; \
	    else \
	        echo "sel-cases-check: $$name.hex matches"; \
	    fi; \
	done; \
	for trace in $$(ls $(SEL_CASES)/*.hex 2>/dev/null); do \
	    test -e $${trace%.hex}.json || echo "sel-cases-check: note: $$(basename $$trace) has no scenario"; \
	done; \
	if [ $$failed = 1 ]; then echo "sel-cases-check: failed"; exit 1; fi; \
	echo "sel-cases-check: every trace matches its scenario"
