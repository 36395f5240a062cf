TARGETS_DIR := build/targets
TARGETS_CASES := tests/cases/targets
TARGETS_PYTHON ?= python3
targets_check = $(TARGETS_PYTHON) scripts/targets/$(1)

# layouts and sign-off runs that the targets are measured on
TARGETS_KIT_LEF ?= $(FLOW_HOME)/platforms/asap7/lef
TARGETS_CELL_LEFS := $(foreach vt,R L SL,$(TARGETS_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TARGETS_KIT_LEF)/fakeram_256x64.lef $(TARGETS_KIT_LEF)/fakeregfile_128x64.lef
TARGETS_SLICE_DEF ?= build/nx_slice/final.def
TARGETS_SLICE_LEF ?= build/nx_slice/views/nx_slice.lef
TARGETS_TOP_DEF ?= build/nx_exchange/final.def

.PHONY: targets targets-cases

# every check runs, so that each figure is printed even after a miss
targets:
	@mkdir -p $(TARGETS_DIR)
	@{ status=0; \
	  $(call targets_check,slice_channels.py) --def $(TARGETS_TOP_DEF) --slice-lef $(TARGETS_SLICE_LEF) || status=1; \
	  $(call targets_check,slvt_share.py) --def $(TARGETS_SLICE_DEF) --lef $(TARGETS_CELL_LEFS) || status=1; \
	  $(call targets_check,slvt_share.py) --def $(TARGETS_TOP_DEF) --lef $(TARGETS_CELL_LEFS) $(TARGETS_SLICE_LEF) || status=1; \
	  exit $$status; } 2>&1 | tee $(TARGETS_DIR)/targets.txt; exit $${PIPESTATUS[0]}

# each check must refuse its bad input with its own FAIL line, and a pass or a crash changes the list
targets-cases:
	@mkdir -p $(TARGETS_DIR)
	@for run in \
	  "slice_channels.py --def $(TARGETS_CASES)/channels_wide.def --slice-lef $(TARGETS_CASES)/slice.lef" \
	  "slvt_share.py --def $(TARGETS_CASES)/slvt_high.def --lef $(TARGETS_CASES)/cells.lef"; do \
	  $(call targets_check,$$run) > $(TARGETS_DIR)/case.txt 2>&1 && echo "passed: $$run"; \
	  grep '^FAIL' $(TARGETS_DIR)/case.txt; \
	done > $(TARGETS_DIR)/cases.txt; \
	diff $(TARGETS_DIR)/cases.txt $(TARGETS_CASES)/expected.txt && echo "PASS every target check refuses its bad input"
