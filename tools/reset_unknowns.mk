RESET_UNKNOWNS_DIR := $(BUILD)/xcheck
RESET_UNKNOWNS_BENCH := tests/reset_unknowns
RESET_UNKNOWNS_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_UNKNOWNS_SLICE_FILES = rtl/nx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/macros/*.sv)) $(RESET_UNKNOWNS_CELLS)
RESET_UNKNOWNS_TOP_FILES = $(RESET_UNKNOWNS_SLICE_FILES) $(sort $(wildcard rtl/top/*.sv))

# four states from time 0, with no two-state part and no register preset, so an unreset flop stays unknown
RESET_UNKNOWNS_SIM = timeout 300 poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2

.PHONY: reset-unknowns reset-unknowns-slice reset-unknowns-top reset-unknowns-case reset-unknowns-cells

reset-unknowns: reset-unknowns-slice reset-unknowns-top

reset-unknowns-cells:
	@test -f "$(RESET_UNKNOWNS_CELLS)" || { echo "reset unknowns: no cell models at $(RESET_UNKNOWNS_CELLS)"; exit 1; }
	mkdir -p $(RESET_UNKNOWNS_DIR)

reset-unknowns-slice: reset-unknowns-cells
	$(RESET_UNKNOWNS_SIM) --top nx_slice_reset_tb $(RESET_UNKNOWNS_SLICE_FILES) $(RESET_UNKNOWNS_BENCH)/nx_slice_reset_tb.sv \
	  > $(RESET_UNKNOWNS_DIR)/nx_slice_reset.log 2>&1 || { tail -20 $(RESET_UNKNOWNS_DIR)/nx_slice_reset.log; false; }
	grep '^reset unknowns: nx_slice PASS' $(RESET_UNKNOWNS_DIR)/nx_slice_reset.log

reset-unknowns-top: reset-unknowns-cells
	$(RESET_UNKNOWNS_SIM) --top nx_exchange_reset_tb $(RESET_UNKNOWNS_TOP_FILES) $(RESET_UNKNOWNS_BENCH)/nx_exchange_reset_tb.sv \
	  > $(RESET_UNKNOWNS_DIR)/nx_exchange_reset.log 2>&1 || { tail -20 $(RESET_UNKNOWNS_DIR)/nx_exchange_reset.log; false; }
	grep '^reset unknowns: nx_exchange PASS' $(RESET_UNKNOWNS_DIR)/nx_exchange_reset.log

# the slice with an unreset flop on bar_done must fail the bench, on that output and no other
reset-unknowns-case: reset-unknowns-cells
	$(RESET_UNKNOWNS_SIM) --top nx_slice_reset_tb +define+SLICE_UNDER_TEST=nx_slice_unreset $(RESET_UNKNOWNS_SLICE_FILES) \
	  tests/cases/reset_unknowns_bad.sv $(RESET_UNKNOWNS_BENCH)/nx_slice_reset_tb.sv \
	  > $(RESET_UNKNOWNS_DIR)/nx_slice_reset_case.log 2>&1; test $$? -eq 1
	grep -q '^FATAL: .*reset unknowns: nx_slice FAIL' $(RESET_UNKNOWNS_DIR)/nx_slice_reset_case.log
	grep '^reset unknowns: nx_slice [a-z_]* = ' $(RESET_UNKNOWNS_DIR)/nx_slice_reset_case.log | cut -d' ' -f4 | sort -u | diff - <(echo bar_done)
	@echo "reset unknowns: the bench refuses the slice with an unreset bar_done"
