MACRO_CLOCK_DIR ?= $(BUILD)/c0/macro_clock
MACRO_CLOCK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_CLOCK_SIM = timeout 600 poppy sim --timescale 1ns/1ps --threads 1 --build-threads 4

# c0's design file, whose bench is the tree that make c0-src writes, and the RTL tree that it names
MACRO_CLOCK_DESIGN ?= designs/nx_exchange_c0.json
MACRO_CLOCK_RTL ?= c0/rtl
MACRO_CLOCK_NAME ?= c0
MACRO_CLOCK_CHECK ?= tb/nx_macro_clock_check.sv

# each case cuts or breaks one kind of macro gate in a copy of the RTL, and its run must fail on the
# check of that port; the last three leave the bench passing. Two are mutants that survive the bench: the
# gate's clock inverted (slice units, seed 1 #7, one write gate) and its test enable inverted (the top's
# draw #22, one write gate), each here on every gate
MACRO_CLOCK_CASES ?= c0_gate_enable_cut:write:test=workload+seed=1 \
  c0_read_gate_enable_cut:read:test=workload+seed=1 \
  c0_list_gate_no_register:list:test=secded+seed=1 \
  c0_gate_clock_inverted:write:test=workload+seed=1 \
  c0_list_gate_always_open:list:test=secded+seed=1 \
  c0_gate_without_latch:read:test=workload+seed=1 \
  c0_gate_test_enable_inverted:write:test=workload+seed=1

# 8 slices of 4 bucket banks, with a read and a write check each, and LANES list banks a slice
macro_clock_lanes = $$(sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' $(MACRO_CLOCK_RTL)/nx_pkg.sv)

# the sums of one port's summaries in a log: banks, enabled edges checked, writes among them, errors;
# $(1) is the log, $(2) the check's instance name
macro_clock_totals = awk -v check=$(2) '/^macro clock check / && index($$4, "." check ":") {banks++; \
  checked+=$$5; writes+=$$9; errors+=$$16} END{printf "%d %d %d %d\n", banks, checked, writes, errors}' $(1)

# the bench's own verdict, the last line before the summaries, and a zero exit
macro_clock_bench_passed = { test "$(2)" = 0 && grep -v '^macro clock check ' $(1) | tail -1 | grep -q '^BENCH PASS'; }

.PHONY: macro-clock-check macro-clock-check-cases macro-clock-check-cells

macro-clock-check-cells:
	@test -f "$(MACRO_CLOCK_CELLS)" || { echo "macro clock check: no cell models at $(MACRO_CLOCK_CELLS)"; exit 1; }
	@test -n "$(macro_clock_lanes)" || { echo "macro clock check: no LANES in $(MACRO_CLOCK_RTL)/nx_pkg.sv"; exit 1; }

# every run of the design file with the check bound to each macro clock pin; a run passes with the
# bench's verdict, a summary from every bound check, no error and at least one enabled edge on each
# kind of port, and the runs together must check list writes, which come from the register port alone
macro-clock-check: macro-clock-check-cells
	@dir=$(MACRO_CLOCK_DIR)/$(MACRO_CLOCK_NAME); rm -rf $$dir; mkdir -p $$dir; \
	python3 tb/design_runs.py $(MACRO_CLOCK_DESIGN) files > $$dir/files.f || exit 1; \
	ls rtl/macros/*.sv $(MACRO_CLOCK_CELLS) $(MACRO_CLOCK_CHECK) >> $$dir/files.f || exit 1; \
	period=$$(python3 -c "import json; print(json.load(open('$(MACRO_CLOCK_DESIGN)'))['clocks'][0]['period_ns'])"); \
	python3 tb/design_runs.py $(MACRO_CLOCK_DESIGN) runs > $$dir/runs.txt || exit 1; \
	lanes=$(macro_clock_lanes); failed=0; list_writes=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); log="$$dir/$$name.log"; \
	  $(MACRO_CLOCK_SIM) --cache $$dir/cache -f $$dir/files.f --top nx_tb $$run +period_ns=$$period > "$$log" 2>&1; \
	  status=$$?; \
	  read read_banks read_checked read_writes read_errors < <($(call macro_clock_totals,"$$log",u_read_clock_check)); \
	  read write_banks write_checked write_writes write_errors < <($(call macro_clock_totals,"$$log",u_write_clock_check)); \
	  read list_banks list_checked list_run_writes list_errors < <($(call macro_clock_totals,"$$log",u_list_clock_check)); \
	  list_writes=$$((list_writes + list_run_writes)); \
	  summary="read $$read_checked edges in $$read_banks banks, write $$write_checked in $$write_banks, list $$list_checked in $$list_banks ($$list_run_writes writes)"; \
	  if $(call macro_clock_bench_passed,"$$log",$$status) && test $$read_banks = 32 && test $$write_banks = 32 && \
	    test $$list_banks = $$((8 * lanes)) && test $$((read_errors + write_errors + list_errors)) = 0 && \
	    test $$read_checked -gt 0 && test $$write_checked -gt 0 && test $$list_checked -gt 0; then \
	    echo "macro clock check $(MACRO_CLOCK_NAME) $$name: PASS ($$summary)"; \
	  else \
	    echo "macro clock check $(MACRO_CLOCK_NAME) $$name: FAIL (exit $$status; $$summary)"; \
	    grep -m3 -E 'ERROR|rror' "$$log"; failed=1; \
	  fi; \
	done < $$dir/runs.txt; \
	if test $$list_writes = 0; then echo "macro clock check $(MACRO_CLOCK_NAME): FAIL, no run wrote a list"; failed=1; fi; \
	test $$failed = 0

# each case in a copy of the RTL, where the run must fail with an error of the named port's check
macro-clock-check-cases: macro-clock-check-cells
	@failed=0; \
	for case in $(MACRO_CLOCK_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; port=$${rest%%:*}; run=$$(echo "+$${rest#*:}" | sed 's/+/ +/g'); \
	  dir=$(MACRO_CLOCK_DIR)/cases/$$name; check=u_$${port}_clock_check; \
	  rm -rf $$dir; mkdir -p $$dir/src; cp -r $(MACRO_CLOCK_RTL) $$dir/src/rtl; \
	  patch -d $$dir/src -p1 --fuzz=0 --quiet < tests/cases/$$name.patch || { echo "macro clock case $$name: patch does not apply"; exit 1; }; \
	  python3 tb/design_runs.py $(MACRO_CLOCK_DESIGN) files | sed "s|^$(MACRO_CLOCK_RTL)/|$$dir/src/rtl/|" > $$dir/files.f || exit 1; \
	  ls rtl/macros/*.sv $(MACRO_CLOCK_CELLS) $(MACRO_CLOCK_CHECK) >> $$dir/files.f || exit 1; \
	  $(MACRO_CLOCK_SIM) --cache $$dir/cache -f $$dir/files.f --top nx_tb $$run +period_ns=0.889 > $$dir/run.log 2>&1; \
	  status=$$?; \
	  if grep -q "\.$$check at clk edge" $$dir/run.log && test $$status != 0; then \
	    echo "macro clock case $$name:$$run fails as it must (exit $$status): $$(grep -m1 "\.$$check at clk edge" $$dir/run.log)"; \
	  else \
	    echo "macro clock case $$name:$$run: FAIL, the run did not fail on $$check"; failed=1; \
	  fi; \
	done; \
	test $$failed = 0
