TOP_DIR := $(BUILD)/nx_exchange

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# slice views, written by the slice flow
SLICE_VIEWS ?= $(BUILD)/nx_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/nx_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/nx_slice_slow.lib

# libraries and sources
TOP_VTS := RVT LVT
TOP_KIT_LIBS := $(foreach vt,$(TOP_VTS),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))
TOP_LIBS = $(TOP_KIT_LIBS) $(SLICE_SLOW_LIB)
TOP_LEFS = $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_LEF)
TOP_RTL ?= rtl/nx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/nx_exchange.sdc
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*
TOP_NETLIST := $(TOP_DIR)/nx_exchange.v
TOP_STAGE_DIR := $(TOP_DIR)
export TOP_LEFS TOP_LIBS TOP_SDC TOP_DONT_USE TOP_NETLIST TOP_STAGE_DIR

.PHONY: top-synth top-floorplan top-place top-check top-check-case top-picture top-early

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/grid.odb
top-place: $(TOP_DIR)/placed.def

# synthesis, with each slice as a cell of its timing view
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(SLICE_SLOW_LIB) tools/synth.tcl
	mkdir -p $(TOP_DIR)
	SYNTH_TOP=nx_exchange SYNTH_OUT=$(TOP_DIR) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBS="$(TOP_LIBS)" \
	  SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  $(SYNTHESIS) > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; false; }
	awk '/ cells$$/ { total = $$1 } / nx_slice$$/ { slices = $$1 } END { print "top cells", total - slices, "besides", slices, "slices" }' \
	  $(TOP_DIR)/synth.log | tee $(TOP_DIR)/cells.txt

# layout
$(TOP_DIR)/floorplan.odb: $(TOP_NETLIST) $(SLICE_LEF) flow/top/floorplan.tcl flow/top/libraries.tcl
	$(call LAYOUT,flow/top/floorplan.tcl,,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/grid.odb: $(TOP_DIR)/floorplan.odb flow/top/pdn.tcl
	$(call LAYOUT,flow/top/pdn.tcl,power_grid,$(TOP_DIR)/pdn.log)

$(TOP_DIR)/placed.def: $(TOP_DIR)/grid.odb $(TOP_SDC) flow/top/place.tcl
	$(call LAYOUT,flow/top/place.tcl,placement power_grid timed,$(TOP_DIR)/place.log)

# floorplan targets
top-check: $(TOP_DIR)/placed.def
	python3 scripts/check_top_floorplan.py --def $< --slice-lef $(SLICE_LEF) --cell-lef $(filter-out $(SLICE_LEF),$(TOP_LEFS))

# the check must refuse a layout with known faults, each with its own line
top-check-case:
	mkdir -p $(TOP_DIR)
	python3 scripts/check_top_floorplan.py --def tests/cases/top_floorplan/placed_bad.def \
	  --slice-lef tests/cases/top_floorplan/slice.lef --cell-lef $(firstword $(TOP_LEFS)) \
	  > $(TOP_DIR)/check_case.txt; test $$? -eq 1
	grep '^FAIL' $(TOP_DIR)/check_case.txt | diff - tests/cases/top_floorplan/expected.txt

top-picture: runs/nx_exchange_placed.png

runs/nx_exchange_placed.png: $(TOP_DIR)/placed.def flow/top/picture.tcl
	mkdir -p runs
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1
	test -s $@

# constraints and taps before routing
top-early: $(TOP_DIR)/placed.def slice-views
	signoff run signoff/nx_exchange.toml --early $< --out $(BUILD)/signoff_early_top
