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
.PHONY: eco-cases eco-cases-check

ECO_SEL_CASES ?= tests/cases/sel
ECO_SEL_CHECK ?= build/eco_cases/sel
ECO_SEL_CHECKS := check_selection check_do_not_use check_y1 check_alternating check_lost check_all_do_not_use \
    check_as_before

eco-cases:
	@echo "model: selection self-checks"
	python3 -m model.selftest $(ECO_SEL_CHECKS)
	@set -e; scenarios=$$(ls $(ECO_SEL_CASES)/*.json 2>/dev/null || true); \
	if [ -z "$$scenarios" ]; then echo "eco-cases: no scenarios in $(ECO_SEL_CASES)"; exit 1; fi; \
	for scenario in $$scenarios; do \
	    python3 -m model.selection_trace $$scenario $${scenario%.json}.hex; \
	done

# Regenerate every trace into build/ and compare it with the committed one
eco-cases-check:
	@set -e; scenarios=$$(ls $(ECO_SEL_CASES)/*.json 2>/dev/null || true); \
	if [ -z "$$scenarios" ]; then echo "eco-cases-check: no scenarios in $(ECO_SEL_CASES)"; exit 1; fi; \
	rm -rf $(ECO_SEL_CHECK); mkdir -p $(ECO_SEL_CHECK); \
	failed=0; \
	for scenario in $$scenarios; do \
	    name=$$(basename $$scenario .json); \
	    python3 -m model.selection_trace $$scenario $(ECO_SEL_CHECK)/$$name.hex > /dev/null; \
	    if [ ! -e $(ECO_SEL_CASES)/$$name.hex ]; then \
	        echo "eco-cases-check: $$name.json has no $$name.hex"; failed=1; \
	    elif ! cmp -s $(ECO_SEL_CHECK)/$$name.hex $(ECO_SEL_CASES)/$$name.hex; then \
	        echo "eco-cases-check: $$name.hex differs from what $$name.json gives; run make eco-cases"; failed=1; \
	    else \
	        echo "eco-cases-check: $$name.hex matches"; \
	    fi; \
	done; \
	for trace in $$(ls $(ECO_SEL_CASES)/*.hex 2>/dev/null); do \
	    test -e $${trace%.hex}.json || echo "eco-cases-check: note: $$(basename $$trace) has no scenario"; \
	done; \
	if [ $$failed = 1 ]; then echo "eco-cases-check: failed"; exit 1; fi; \
	echo "eco-cases-check: every trace matches its scenario"
