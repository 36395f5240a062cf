RESET_UNKNOWNS_DIR := $(BUILD)/xcheck
RESET_UNKNOWNS_BENCH := tests/reset_unknowns
RESET_UNKNOWNS_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_UNKNOWNS_CELLS := $(RESET_UNKNOWNS_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# four states from time 0, with no two-state part and no register preset, so an unreset flop stays unknown
RESET_UNKNOWNS_SIM = timeout 300 poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2

# each revision's RTL tree: a0's own, b0's and b1's as make b0-src and b1-src write them, and c0's, which
# reads a0's macro models
RESET_UNKNOWNS_REVISIONS := b0 b1 c0
reset_unknowns_rtl = $(if $(filter a0,$(1)),rtl,$(if $(filter c0,$(1)),$(C0_RTL),$(BUILD)/$(1)/src/rtl))
reset_unknowns_macros = $(if $(filter c0,$(1)),rtl/macros,$(call reset_unknowns_rtl,$(1))/macros)

# file lists as shell patterns, expanded in the recipe once the tree has been written
reset_unknowns_slice_files = $(call reset_unknowns_rtl,$(1))/nx_pkg.sv $(call reset_unknowns_rtl,$(1))/common/*.sv \
  $(call reset_unknowns_rtl,$(1))/slice/*.sv $(call reset_unknowns_macros,$(1))/*.sv $(RESET_UNKNOWNS_CELLS)
reset_unknowns_top_files = $(call reset_unknowns_slice_files,$(1)) $(call reset_unknowns_rtl,$(1))/top/*.sv

# one level of one revision, logged in the revision's folder: revision, level, files
reset_unknowns_log = $(RESET_UNKNOWNS_DIR)/$(1)/$(2)_reset.log
reset_unknowns_run = mkdir -p $(RESET_UNKNOWNS_DIR)/$(1) && \
  $(RESET_UNKNOWNS_SIM) --top $(2)_reset_tb $(3) $(RESET_UNKNOWNS_BENCH)/$(2)_reset_tb.sv \
  > $(call reset_unknowns_log,$(1),$(2)) 2>&1 || { tail -20 $(call reset_unknowns_log,$(1),$(2)); false; } && \
  sed -n 's/^reset unknowns: $(2) PASS/reset unknowns: $(2) $(1) PASS/p' $(call reset_unknowns_log,$(1),$(2)) \
  | grep '^reset unknowns: $(2) $(1) PASS'

# the names of the unknown outputs in a failed run's log: log, level
reset_unknowns_outputs = grep '^reset unknowns: $(2) [a-z_]* = ' $(1) | cut -d' ' -f4 | sort -u

.PHONY: reset-unknowns reset-unknowns-slice reset-unknowns-top reset-unknowns-case reset-unknowns-cells \
  $(foreach rev,$(RESET_UNKNOWNS_REVISIONS),reset-unknowns-$(rev) reset-unknowns-$(rev)-slice \
  reset-unknowns-$(rev)-top) reset-unknowns-c0-case reset-unknowns-c0-gates reset-unknowns-c0-gates-case \
  reset-unknowns-gates-cells

reset-unknowns-cells:
	@test -f "$(RESET_UNKNOWNS_CELLS)" || { echo "reset unknowns: no cell models at $(RESET_UNKNOWNS_CELLS)"; exit 1; }
	mkdir -p $(RESET_UNKNOWNS_DIR)

# revision a0
reset-unknowns: reset-unknowns-slice reset-unknowns-top

reset-unknowns-slice: reset-unknowns-cells
	$(call reset_unknowns_run,a0,nx_slice,$(call reset_unknowns_slice_files,a0))

reset-unknowns-top: reset-unknowns-cells
	$(call reset_unknowns_run,a0,nx_exchange,$(call reset_unknowns_top_files,a0))

# the slice with an unreset flop on bar_done must fail the bench, on that output and no other
reset-unknowns-case: reset-unknowns-cells
	mkdir -p $(RESET_UNKNOWNS_DIR)/a0
	$(RESET_UNKNOWNS_SIM) --top nx_slice_reset_tb +define+SLICE_UNDER_TEST=nx_slice_unreset \
	  $(call reset_unknowns_slice_files,a0) tests/cases/reset_unknowns_bad.sv \
	  $(RESET_UNKNOWNS_BENCH)/nx_slice_reset_tb.sv > $(RESET_UNKNOWNS_DIR)/a0/nx_slice_reset_case.log 2>&1; test $$? -eq 1
	grep -q '^FATAL: .*reset unknowns: nx_slice FAIL' $(RESET_UNKNOWNS_DIR)/a0/nx_slice_reset_case.log
	$(call reset_unknowns_outputs,$(RESET_UNKNOWNS_DIR)/a0/nx_slice_reset_case.log,nx_slice) | diff - <(echo bar_done)
	@echo "reset unknowns: the bench refuses the slice with an unreset bar_done"

# revisions b0, b1 and c0, the same benches on their own trees; the ports of both levels are a0's in all
$(RESET_UNKNOWNS_REVISIONS:%=reset-unknowns-%): reset-unknowns-%: reset-unknowns-%-slice reset-unknowns-%-top

reset-unknowns-b0-slice reset-unknowns-b0-top: b0-src
reset-unknowns-b1-slice reset-unknowns-b1-top: b1-src

$(RESET_UNKNOWNS_REVISIONS:%=reset-unknowns-%-slice): reset-unknowns-%-slice: reset-unknowns-cells
	$(call reset_unknowns_run,$*,nx_slice,$(call reset_unknowns_slice_files,$*))

$(RESET_UNKNOWNS_REVISIONS:%=reset-unknowns-%-top): reset-unknowns-%-top: reset-unknowns-cells
	$(call reset_unknowns_run,$*,nx_exchange,$(call reset_unknowns_top_files,$*))

# c0 with the list request, which opens a list bank's clock gate, left without reset: it holds its unknown
# through reset, and the register port's response decode turns it into an unknown reg_ready after release
RESET_UNKNOWNS_C0_CASE := reset_unknowns_c0_list_request
RESET_UNKNOWNS_C0_CASE_DIR := $(RESET_UNKNOWNS_DIR)/c0/case
RESET_UNKNOWNS_C0_CASE_FILES = $(subst $(C0_RTL)/,$(RESET_UNKNOWNS_C0_CASE_DIR)/src/rtl/,\
  $(call reset_unknowns_slice_files,c0))

reset-unknowns-c0-case: reset-unknowns-cells
	rm -rf $(RESET_UNKNOWNS_C0_CASE_DIR) && mkdir -p $(RESET_UNKNOWNS_C0_CASE_DIR)/src
	cp -r $(C0_RTL) $(RESET_UNKNOWNS_C0_CASE_DIR)/src/rtl
	patch -d $(RESET_UNKNOWNS_C0_CASE_DIR)/src -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  --quiet < tests/cases/$(RESET_UNKNOWNS_C0_CASE).patch
	$(RESET_UNKNOWNS_SIM) --top nx_slice_reset_tb $(RESET_UNKNOWNS_C0_CASE_FILES) \
	  $(RESET_UNKNOWNS_BENCH)/nx_slice_reset_tb.sv \
	  > $(RESET_UNKNOWNS_C0_CASE_DIR)/nx_slice_reset.log 2>&1; test $$? -eq 1
	grep -q '^FATAL: .*reset unknowns: nx_slice FAIL' $(RESET_UNKNOWNS_C0_CASE_DIR)/nx_slice_reset.log
	$(call reset_unknowns_outputs,$(RESET_UNKNOWNS_C0_CASE_DIR)/nx_slice_reset.log,nx_slice) | diff - <(echo reg_ready)
	@echo "reset unknowns: the bench refuses c0's slice with an unreset list request"

# c0's synthesized slice, in which the clock gates that synthesis infers on register banks are cells. The
# kit's models are RVT only, so the LVT and SLVT cells are renamed copies in the run's folder
RESET_UNKNOWNS_C0_NETLIST ?= $(C0_SLICE_DIR)/synth/nx_slice.v
RESET_UNKNOWNS_GATES_DIR := $(RESET_UNKNOWNS_DIR)/c0/gates
RESET_UNKNOWNS_GATES_SIM = $(RESET_UNKNOWNS_SIM) -nospecify --top nx_slice_reset_tb $(C0_RTL)/nx_pkg.sv \
  rtl/macros/*.sv $(RESET_UNKNOWNS_GATES_DIR)/cells/*.v $(1) $(RESET_UNKNOWNS_BENCH)/nx_slice_reset_tb.sv

reset-unknowns-gates-cells: reset-unknowns-cells
	@test -f "$(RESET_UNKNOWNS_C0_NETLIST)" || \
	  { echo "reset unknowns: no c0 slice netlist at $(RESET_UNKNOWNS_C0_NETLIST), make c0-slice-synth first"; exit 1; }
	rm -rf $(RESET_UNKNOWNS_GATES_DIR)/cells && mkdir -p $(RESET_UNKNOWNS_GATES_DIR)/cells
	for model in $(RESET_UNKNOWNS_KIT)/asap7sc7p5t_*_RVT_*.v; do \
	  name=$$(basename $$model); cp $$model $(RESET_UNKNOWNS_GATES_DIR)/cells/$$name; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(RESET_UNKNOWNS_GATES_DIR)/cells/$${name/_RVT_/_LVT_}; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(RESET_UNKNOWNS_GATES_DIR)/cells/$${name/_RVT_/_SLVT_}; \
	done

reset-unknowns-c0-gates: reset-unknowns-gates-cells
	$(call RESET_UNKNOWNS_GATES_SIM,$(RESET_UNKNOWNS_C0_NETLIST)) > $(RESET_UNKNOWNS_GATES_DIR)/nx_slice_reset.log 2>&1 \
	  || { tail -20 $(RESET_UNKNOWNS_GATES_DIR)/nx_slice_reset.log; false; }
	sed -n 's/^reset unknowns: nx_slice PASS/reset unknowns: nx_slice c0 netlist PASS/p' \
	  $(RESET_UNKNOWNS_GATES_DIR)/nx_slice_reset.log | grep '^reset unknowns: nx_slice c0 netlist PASS'

# a copy of the netlist with the data input of each listed register's flops tied unknown, so that they stay
# unknown as unreset flops that are never loaded. A lane's active flag left so passes the RTL run, whose if
# statements drop its unknown, and must fail here on clu_valid alone
RESET_UNKNOWNS_GATES_CASE := tests/cases/reset_unknowns_c0_gates.txt

reset-unknowns-c0-gates-case: reset-unknowns-gates-cells
	awk 'FNR == NR { if (NF) register[++count] = $$1; next } \
	  $$2 ~ /^\\/ { cut = 0; for (i = 1; i <= count; i++) { \
	    name = "\\" register[i]; if (index($$2, name "$$") == 1 || index($$2, name "[") == 1) cut = 1 } } \
	  cut && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'bx)"); cut = 0; tied++ } \
	  { print } END { print tied + 0 > "$(RESET_UNKNOWNS_GATES_DIR)/tied.txt" }' \
	  $(RESET_UNKNOWNS_GATES_CASE) $(RESET_UNKNOWNS_C0_NETLIST) > $(RESET_UNKNOWNS_GATES_DIR)/case.v
	@test $$(cat $(RESET_UNKNOWNS_GATES_DIR)/tied.txt) -gt 0 || \
	  { echo "reset unknowns: no flop of $(RESET_UNKNOWNS_GATES_CASE) in the netlist"; exit 1; }
	$(call RESET_UNKNOWNS_GATES_SIM,$(RESET_UNKNOWNS_GATES_DIR)/case.v) > $(RESET_UNKNOWNS_GATES_DIR)/case.log 2>&1; \
	  test $$? -eq 1
	grep -q '^FATAL: .*reset unknowns: nx_slice FAIL' $(RESET_UNKNOWNS_GATES_DIR)/case.log
	$(call reset_unknowns_outputs,$(RESET_UNKNOWNS_GATES_DIR)/case.log,nx_slice) | diff - <(echo clu_valid)
	@echo "reset unknowns: the netlist run refuses c0's slice with a lane's active flag left unknown"
