# Test vectors

.PHONY: cases

CASE_LANES ?= 80

# Keep NumPy to one thread so that runs side by side share the machine
cases:
	@echo "model: self-checks"
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 -m model.selftest
	@echo "model: test vectors for LANES $(CASE_LANES)"
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 -m model.gen_cases --lanes $(CASE_LANES)
