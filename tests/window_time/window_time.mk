# Window local-time unit simulation

.PHONY: window-time window-time-build window-time-vectors

WINDOW_TIME_RTL ?= rtl/ribs_window_time.sv
WINDOW_TIME_CLOCK ?= clk_div2
WINDOW_TIME_DIR ?= build/window_time
WINDOW_TIME_BIN := $(WINDOW_TIME_DIR)/obj/tb_window_time
WINDOW_TIME_SEEDS ?= 1 2
WINDOW_TIME_RATES ?= 0 1

# The unit's clock gates, through the wrapper and the PDK's cell model
WINDOW_TIME_GATE ?= rtl/clock_gate.sv
WINDOW_TIME_CELLS ?= $(or $(PDK_ROOT),/opt/pdk)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Vectors of each RATE: the committed 80 MHz set, and the 100 MHz set written by the model
WINDOW_TIME_VECTORS_0 := tests/cases/window_time/
WINDOW_TIME_VECTORS_1 := $(WINDOW_TIME_DIR)/rate1/window_time/

window-time-vectors:
	@mkdir -p $(WINDOW_TIME_DIR)
	@echo "window-time: 100 MHz vectors from the model"
	OMP_NUM_THREADS=1 python3 -m model.gen_cases --rate 1 --out $(WINDOW_TIME_DIR)/rate1 window_time \
	  > $(WINDOW_TIME_DIR)/rate1.log || { tail -5 $(WINDOW_TIME_DIR)/rate1.log; exit 1; }

# Build every time, since WINDOW_TIME_RTL may name another file than the last build took
window-time-build:
	@test -f $(WINDOW_TIME_RTL) || { echo "window-time: $(WINDOW_TIME_RTL) is missing"; exit 1; }
	@mkdir -p $(WINDOW_TIME_DIR)
	@echo "window-time: build $(WINDOW_TIME_RTL)"
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  -DWINDOW_TIME_CLOCK=$(WINDOW_TIME_CLOCK) -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module tb_window_time -Mdir $(WINDOW_TIME_DIR)/obj -o tb_window_time \
	  -v $(WINDOW_TIME_CELLS)/primitives.v -v $(WINDOW_TIME_CELLS)/sky130_fd_sc_hd.v \
	  $(WINDOW_TIME_GATE) $(WINDOW_TIME_RTL) tests/window_time/tb_window_time.sv > $(WINDOW_TIME_DIR)/build.log 2>&1 \
	  || (grep -m5 '%Error' $(WINDOW_TIME_DIR)/build.log; exit 1)

# Fail on a run that exits non-zero or whose last line is not the pass line
window-time: window-time-build window-time-vectors
	@for rate in $(WINDOW_TIME_RATES); do \
	  case $$rate in 0) vectors=$(WINDOW_TIME_VECTORS_0);; *) vectors=$(WINDOW_TIME_VECTORS_1);; esac; \
	  for seed in $(WINDOW_TIME_SEEDS); do \
	    log=$(WINDOW_TIME_DIR)/rate$${rate}_seed$$seed.log; \
	    echo "window-time: run at RATE $$rate with seed $$seed"; \
	    ./$(WINDOW_TIME_BIN) +vectors=$$vectors +rate=$$rate +seed=$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	    status=$$?; \
	    grep -E "MISS|pass|edges|windows compared" $$log | head -20; \
	    last=$$(grep -v "^- " $$log | tail -1); \
	    echo "window-time: RATE $$rate seed $$seed: $$last"; \
	    test $$status -eq 0 && test "$$last" = "WINDOW TIME PASS" || exit 1; \
	  done; \
	done
