SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SHIFT_SLICE_NETLIST ?= $(BUILD)/nx_slice/place/placed.v
SCAN_SHIFT_TOP_NETLIST ?= $(BUILD)/nx_exchange/scan.v

SCAN_SHIFT_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_MODELS = $(addprefix $(SCAN_SHIFT_KIT)/asap7sc7p5t_,SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v \
  SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v) $(sort $(wildcard rtl/macros/*.sv))
SCAN_SHIFT_BENCH := tests/scan_shift/scan_chain_check.sv

# chain table and cell wrappers for one level: netlist, top, folder, block netlists
scan_shift_trace = mkdir -p $(3) && python3 tests/scan_shift/scan_chains.py --netlist $(1) --top $(2) \
  $(foreach block,$(4),--block $(block)) --models $(SCAN_SHIFT_MODELS) \
  --chains $(3)/chains.sv --cells $(3)/cells.v --report $(3)/chains.txt > /dev/null

# shift run of one level: bench top, folder, netlists; the status is the simulator's
scan_shift_run = $(if $(value SCAN_SHIFT_SIM),,$(error scan shift: no simulator command, tools/scan_shift.mk is not included))$(call SCAN_SHIFT_SIM,$(1),$(SCAN_SHIFT_MODELS) $(2)/cells.v $(3) $(2)/chains.sv \
  $(SCAN_SHIFT_BENCH) tests/scan_shift/$(1).sv) > $(2)/shift.log 2>&1

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-case

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SHIFT_SLICE_NETLIST)
	$(call scan_shift_trace,$<,nx_slice,$(SCAN_SHIFT_DIR)/nx_slice)
	cat $(SCAN_SHIFT_DIR)/nx_slice/chains.txt
	$(call scan_shift_run,nx_slice_scan_tb,$(SCAN_SHIFT_DIR)/nx_slice,$<) \
	  || { grep -v ' PASS: ' $(SCAN_SHIFT_DIR)/nx_slice/shift.log | tail -20; false; }
	grep '^scan shift: nx_slice PASS' $(SCAN_SHIFT_DIR)/nx_slice/shift.log

# each slice instance is the slice's own netlist
scan-shift-top: $(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_SLICE_NETLIST)
	$(call scan_shift_trace,$<,nx_exchange,$(SCAN_SHIFT_DIR)/nx_exchange,$(SCAN_SHIFT_SLICE_NETLIST))
	cat $(SCAN_SHIFT_DIR)/nx_exchange/chains.txt
	$(call scan_shift_run,nx_exchange_scan_tb,$(SCAN_SHIFT_DIR)/nx_exchange,$(SCAN_SHIFT_SLICE_NETLIST) $<) \
	  || { grep -v ' PASS: ' $(SCAN_SHIFT_DIR)/nx_exchange/shift.log | tail -30; false; }
	grep '^scan shift: nx_exchange PASS' $(SCAN_SHIFT_DIR)/nx_exchange/shift.log

# the bench must refuse a slice with a chain cut in the middle, and one with an inverter in a chain,
# each on its own chain and for its own reason
scan-shift-case: $(SCAN_SHIFT_SLICE_NETLIST)
	mkdir -p $(SCAN_SHIFT_DIR)/cases
	python3 tests/cases/scan_shift/break_chains.py --netlist $< --models $(SCAN_SHIFT_MODELS) \
	  --cut $(SCAN_SHIFT_DIR)/cases/cut.v --inverted $(SCAN_SHIFT_DIR)/cases/inverted.v
	$(call scan_shift_trace,$(SCAN_SHIFT_DIR)/cases/cut.v,nx_slice,$(SCAN_SHIFT_DIR)/cases/cut)
	! $(call scan_shift_run,nx_slice_scan_tb,$(SCAN_SHIFT_DIR)/cases/cut,$(SCAN_SHIFT_DIR)/cases/cut.v)
	grep -q '^scan shift: nx_slice FAIL, 1 of 2 chains pass$$' $(SCAN_SHIFT_DIR)/cases/cut/shift.log
	grep -o 'chain [0-9]* FAIL: [a-z]* [a-z]*' $(SCAN_SHIFT_DIR)/cases/cut/shift.log | diff - <(echo 'chain 0 FAIL: no marker')
	$(call scan_shift_trace,$(SCAN_SHIFT_DIR)/cases/inverted.v,nx_slice,$(SCAN_SHIFT_DIR)/cases/inverted)
	! $(call scan_shift_run,nx_slice_scan_tb,$(SCAN_SHIFT_DIR)/cases/inverted,$(SCAN_SHIFT_DIR)/cases/inverted.v)
	grep -q '^scan shift: nx_slice FAIL, 1 of 2 chains pass$$' $(SCAN_SHIFT_DIR)/cases/inverted/shift.log
	grep -o 'chain [0-9]* FAIL: [a-z]* [a-z]*' $(SCAN_SHIFT_DIR)/cases/inverted/shift.log | diff - <(echo 'chain 1 FAIL: wrong parity')
	@echo "scan shift: the bench refuses the cut chain (no marker) and the inverted chain (wrong parity)"
