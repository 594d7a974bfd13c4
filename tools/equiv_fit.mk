# Holdover fit of the selection unit against release 3.0

.PHONY: fit-miter fit-miter-build fit-miter-poppy fit-latency fit-formal fit-golden

FIT := build/fit
FIT_MITER := $(FIT)/miter
FIT_MITER_BIN := $(FIT_MITER)/obj/fit_miter
FIT_SEEDS ?= 1 2 3 4
FIT_FITS ?= 25000
FIT_FORMAL_TASKS ?= bmc pdr

# The design under check; set it to a patched copy to see the miter fail
FIT_RTL ?= rtl/ribs_select.sv rtl/ribs_divider.sv
FIT_GOLDEN_KEPT ?= tests/equiv/rtl_3_0
FIT_CELLS ?= $(or $(PDK_ROOT),/opt/pdk)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Release 3.0 selection unit and divider under names of their own, so both designs build together
fit-golden:
	@python3 scripts/golden_rtl.py $(FIT_GOLDEN_KEPT) --release 3.0 --out $(FIT)/golden
	@mkdir -p $(FIT_MITER)/golden
	@for module in ribs_select ribs_divider; do \
	  sed -e 's/\bribs_select\b/ribs_select_3_0/g' -e 's/\bribs_divider\b/ribs_divider_3_0/g' \
	    $(FIT)/golden/rtl/$$module.sv > $(FIT_MITER)/golden/$${module}_3_0.sv; \
	done
	@echo "fit: release 3.0 selection unit renamed in $(FIT_MITER)/golden"

# Build every time, since FIT_RTL may name another copy than the last build took
fit-miter-build: fit-golden
	@echo "fit: building the miter of $(FIT_RTL)"
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module fit_miter -Mdir $(FIT_MITER)/obj -o fit_miter \
	  -v $(FIT_CELLS)/primitives.v -v $(FIT_CELLS)/sky130_fd_sc_hd.v rtl/clock_gate.sv $(FIT_RTL) \
	  $(FIT_MITER)/golden/ribs_select_3_0.sv $(FIT_MITER)/golden/ribs_divider_3_0.sv \
	  tests/equiv/fit/fit_log_port.sv tests/equiv/fit/fit_miter.sv > $(FIT_MITER)/build.log 2>&1 \
	  || (grep -m5 '%Error' $(FIT_MITER)/build.log; exit 1)

# Random fits, each seed a run; fail on a run whose last line is not the pass line
fit-miter: fit-miter-build
	@for seed in $(FIT_SEEDS); do \
	  log=$(FIT_MITER)/seed$$seed.log; \
	  echo "fit: $(FIT_FITS) fits with seed $$seed"; \
	  start=$$(date +%s); \
	  ./$(FIT_MITER_BIN) +seed=$$seed +fits=$(FIT_FITS) +verilator+rand+reset+2 > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^MISS|compared, K|saturated|wraps" $$log; \
	  last=$$(grep -v "^- \|^\[\|^%\|^Aborting" $$log | tail -1); \
	  echo "fit: seed $$seed in $$(( $$(date +%s) - start )) s: $$last"; \
	  test $$status -eq 0 && test "$$last" = "FIT MITER PASS" || exit 1; \
	done

# The same miter in the four-state simulator, one seed, where unknown bits would show
FIT_POPPY_FITS ?= 10000
fit-miter-poppy: fit-golden
	@mkdir -p $(FIT)/poppy
	@printf "%s\n" "-v $(FIT_CELLS)/primitives.v" "-v $(FIT_CELLS)/sky130_fd_sc_hd.v" +define+FUNCTIONAL +define+UNIT_DELAY= \
	  rtl/clock_gate.sv $(FIT_RTL) $(FIT_MITER)/golden/ribs_select_3_0.sv $(FIT_MITER)/golden/ribs_divider_3_0.sv \
	  tests/equiv/fit/fit_log_port.sv tests/equiv/fit/fit_miter.sv > $(FIT)/poppy/files.f
	@echo "fit: $(FIT_POPPY_FITS) fits in the four-state simulator"
	@$(SIMULATOR) sim -f $(FIT)/poppy/files.f --top fit_miter -nospecify +seed=11 +fits=$(FIT_POPPY_FITS) \
	  > $(FIT)/poppy/run.log 2>&1; \
	  status=$$?; \
	  grep -E "^MISS|^fit miter: [0-9]" $(FIT)/poppy/run.log; \
	  test $$status -eq 0 && grep -qx "FIT MITER PASS" $(FIT)/poppy/run.log

# Latency of fits of 2, 16 and 64 entries with the log's own read timing, against the formula
fit-latency: fit-miter-build
	@for entries in 2 16 64; do \
	  log=$(FIT_MITER)/latency$$entries.log; \
	  ./$(FIT_MITER_BIN) +seed=7 +fits=4 +entries=$$entries +delay=2 +latency +verilator+rand+reset+2 > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^latency|^MISS" $$log; \
	  test $$status -eq 0 || exit 1; \
	done

# Fit of two entries with free contents and period, bounded and unbounded, 20 minutes each; a
# time-out or an error fails like a counterexample
fit-formal: fit-golden
	@failed=0; \
	for task in $(FIT_FORMAL_TASKS); do \
	  echo "fit: formal $$task"; \
	  rm -rf $(FIT)/formal_$$task; \
	  sby -f tests/equiv/fit/fit_formal.sby -d $(FIT)/formal_$$task $$task > $(FIT)/formal_$$task.log 2>&1; \
	  status=$$(tail -1 $(FIT)/formal_$$task/status 2>/dev/null); \
	  grep -E "summary: Elapsed clock|DONE" $(FIT)/formal_$$task.log; \
	  echo "fit: formal $$task: $${status:-no status}"; \
	  case "$$status" in PASS*) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	test $$failed -eq 0
