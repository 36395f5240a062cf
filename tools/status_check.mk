STATUS_CHECK_DIR := $(BUILD)/verif/status
STATUS_CHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
STATUS_CHECK_SIM = timeout 300 poppy sim --timescale 1ns/1ps --threads 1 --build-threads 4

# c0's RTL; another tree of the same layout may be named with its own folder name
STATUS_CHECK_C0_RTL ?= c0/rtl
STATUS_CHECK_C0_NAME ?= c0

# a tree's RTL with the macro models, the kit's clock gate cell and the bench
status_check_files = $(1)/nx_pkg.sv $(sort $(wildcard $(1)/common/*.sv)) $(sort $(wildcard $(1)/slice/*.sv)) \
  $(sort $(wildcard $(1)/top/*.sv)) $(sort $(wildcard rtl/macros/*.sv)) $(STATUS_CHECK_CELLS) tb/nx_status_check.sv

# one run of the bench on the tree $(2) in the folder $(1); sets dir, status, seconds and last for the recipe
status_check_run = dir=$(STATUS_CHECK_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; \
  test -n "$(wildcard $(2)/top/*.sv)" || { echo "status check $(1): no RTL in $(2)"; exit 1; }; \
  start=$$(date +%s); \
  $(STATUS_CHECK_SIM) --cache $$dir/cache --top nx_status_check $(call status_check_files,$(2)) > $$dir/run.log 2>&1; \
  status=$$?; seconds=$$(($$(date +%s) - start)); last=$$(tail -1 $$dir/run.log)

# the summary of case $(2) in the log $(1), with at least one wrong read and every offset covered
status_check_case_failed = grep -q -E '^status check case $(2) .*: [0-9]+ reads, [1-9][0-9]* wrong, offsets -8\.\.\+8: 17 of 17 covered$$' $(1)

.PHONY: status-check-a0 c0-status-check status-check-cells

status-check-cells:
	@test -f "$(STATUS_CHECK_CELLS)" || { echo "status check: no cell models at $(STATUS_CHECK_CELLS)"; exit 1; }

# a0's RTL is the bad input: the run must end on the check's own verdict, with wrong reads in both cases,
# no setup error and no time-out
status-check-a0: status-check-cells
	@$(call status_check_run,a0,rtl); \
	if test $$status != 0 && test $$status != 124 && echo "$$last" | grep -q '^STATUS CHECK FAIL: ' && \
	  ! grep -q 'status check setup' $$dir/run.log && \
	  $(call status_check_case_failed,$$dir/run.log,1) && $(call status_check_case_failed,$$dir/run.log,2); then \
	  grep '^status check case ' $$dir/run.log; \
	  echo "status check a0 fails as it must (exit $$status, $$seconds s): $$last"; \
	else \
	  echo "status check a0: FAIL, the run did not fail on both cases of the check (exit $$status, $$seconds s): $$last"; \
	  grep -m5 -E 'ERROR|status check' $$dir/run.log; exit 1; \
	fi

c0-status-check: status-check-cells
	@$(call status_check_run,$(STATUS_CHECK_C0_NAME),$(STATUS_CHECK_C0_RTL)); \
	if test $$status = 0 && echo "$$last" | grep -q '^STATUS CHECK PASS: '; then \
	  grep '^status check case ' $$dir/run.log; \
	  echo "status check $(STATUS_CHECK_C0_NAME) ($$seconds s): $$last"; \
	else \
	  echo "status check $(STATUS_CHECK_C0_NAME): FAIL (exit $$status, $$seconds s): $$last"; \
	  grep -m5 -E 'ERROR|^status check case ' $$dir/run.log; exit 1; \
	fi
