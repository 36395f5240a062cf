TOP_DIR := $(BUILD)/nx_exchange

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# slice views and layout, written by the slice flow
SLICE_VIEWS ?= $(BUILD)/nx_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/nx_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/nx_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/nx_slice_fast.lib
SLICE_GDS ?= $(BUILD)/nx_slice/final.gds
SLICE_PORT_CLOCK ?= $(SLICE_VIEWS)/nx_slice_slow_port_clock.txt $(SLICE_VIEWS)/nx_slice_fast_port_clock.txt

# libraries and sources; layout may size the scan flops that synthesis leaves out
# the clock tree alone is built from the lowest threshold's buffers, which synthesis never sees
TOP_VTS := RVT LVT
TOP_TREE_VT := SLVT
TOP_SYNTH_KIT_LIBS := $(foreach vt,$(TOP_VTS),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))
TOP_KIT_LIBS := $(TOP_SYNTH_KIT_LIBS) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(TOP_TREE_VT)_SS_nldm_220122.lib.gz
TOP_KIT_FAST_LIBS := $(subst _SS_,_FF_,$(TOP_KIT_LIBS))
TOP_LIBS = $(TOP_KIT_LIBS) $(SLICE_SLOW_LIB)
TOP_FAST_LIBS = $(TOP_KIT_FAST_LIBS) $(SLICE_FAST_LIB)
TOP_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_SLICE_LEF := $(SLICE_LEF)
TOP_LEFS = $(TOP_CELL_LEFS) $(TOP_SLICE_LEF)
TOP_RTL ?= rtl/nx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/nx_exchange.sdc
TOP_SHIFT_SDC := constraints/nx_exchange_shift.sdc
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*
# the clock gates of the DC family ask about 40 ps more enable setup than the plain ones, which the
# enables from the producer ports don't have
TOP_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*DC_ASAP7* *_ASAP7_75t_SL
TOP_NETLIST := $(TOP_DIR)/nx_exchange.v
TOP_STAGE_DIR := $(TOP_DIR)
export TOP_LEFS TOP_LIBS TOP_SDC TOP_SHIFT_SDC TOP_NETLIST TOP_STAGE_DIR

# a stage's script, flow/top/STAGE.tcl unless a revision names its own in TOP_SCRIPT_STAGE
top_script = $(or $(TOP_SCRIPT_$(1)),flow/top/$(1).tcl)
TOP_FLOORPLAN_INPUTS ?= flow/top/libraries.tcl flow/top/settings.tcl flow/top/floorplan.tcl
TOP_PLACE_INPUTS ?= flow/top/libraries.tcl flow/top/place.tcl flow/top/reports.tcl
TOP_CTS_INPUTS ?= flow/top/libraries.tcl flow/top/settings.tcl flow/top/cts.tcl flow/top/clocks.tcl flow/top/reports.tcl

# stages from the clock tree on time the fast corner too
top_layout = TOP_DONT_USE="$(TOP_LAYOUT_DONT_USE)" \
  $(if $(filter cts route final,$(1)),TOP_FAST_LIBS="$(TOP_FAST_LIBS)" $(call LAYOUT_TOP_CORNERS,$(call top_script,$(1)),$(2),$(TOP_DIR)/$(1).log),$(call LAYOUT,$(call top_script,$(1)),$(2),$(TOP_DIR)/$(1).log)) \
  > /dev/null || { tail -20 $(TOP_DIR)/$(1).log; exit 1; }

# content stamps, as in the slice flow: a stage reruns when the text of its inputs or settings changes;
# the slice's views and layout are built first where the stamps read them
top_stamp = +@mkdir -p $(@D) && { cat $(1); echo '$(2)'; } | sha1sum > $@.$$$$ && \
  { cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; }

$(TOP_DIR)/stamps/synth.sha: FORCE $(SLICE_SLOW_LIB)
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_SLOW_LIB),$(TOP_RTL) $(TOP_VTS) $(TOP_DONT_USE) $(PLATFORM_DIR))

$(TOP_DIR)/stamps/floorplan.sha: FORCE $(SLICE_LEF)
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS) $(TOP_SDC) $(SLICE_LEF),$(TOP_VTS) $(PLATFORM_DIR))

$(TOP_DIR)/stamps/pdn.sha: FORCE
	$(call top_stamp,flow/top/libraries.tcl flow/top/settings.tcl flow/top/pdn.tcl,$(PLATFORM_DIR))

$(TOP_DIR)/stamps/scan.sha: FORCE
	$(call top_stamp,flow/top/libraries.tcl flow/top/scan.tcl $(TOP_SDC),$(PLATFORM_DIR))

$(TOP_DIR)/stamps/place.sha: FORCE
	$(call top_stamp,$(TOP_PLACE_INPUTS) $(TOP_SDC),$(TOP_LAYOUT_DONT_USE) $(PLATFORM_DIR))

$(TOP_DIR)/stamps/cts.sha: FORCE $(SLICE_FAST_LIB)
	$(call top_stamp,$(TOP_CTS_INPUTS) $(TOP_SDC) $(SLICE_FAST_LIB) $(SLICE_PORT_CLOCK),$(TOP_LAYOUT_DONT_USE) $(PLATFORM_DIR))

$(TOP_DIR)/stamps/route.sha: FORCE
	$(call top_stamp,flow/top/libraries.tcl flow/top/settings.tcl flow/top/route.tcl flow/top/clocks.tcl flow/top/reports.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(SLICE_PORT_CLOCK),$(TOP_LAYOUT_DONT_USE) $(PLATFORM_DIR))

$(TOP_DIR)/stamps/final.sha: FORCE
	$(call top_stamp,flow/top/libraries.tcl flow/top/final.tcl flow/top/reports.tcl $(TOP_SDC) $(TOP_SHIFT_SDC),$(PLATFORM_DIR))

$(TOP_DIR)/stamps/gds.sha: FORCE $(SLICE_GDS) $(SLICE_LEF)
	$(call top_stamp,scripts/stream_gds.py $(SLICE_GDS) $(SLICE_LEF),$(PLATFORM_DIR))

.PHONY: FORCE
FORCE:

.PHONY: top-synth top-floorplan top-scan top-place top-cts top-route top-final top-gds top-check top-check-case top-picture top-routed-picture top-early

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/grid.odb
top-scan: $(TOP_DIR)/scan.odb
top-place: $(TOP_DIR)/placed.def
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/routed.odb
top-final: $(TOP_DIR)/final.def
top-gds: $(TOP_DIR)/final.gds

# synthesis, with each slice as a cell of its timing view; the netlist is replaced only when its text
# changes, so later stages see no new date
$(TOP_NETLIST): $(TOP_DIR)/synth/done
	+@:

$(TOP_DIR)/synth/done: $(TOP_DIR)/stamps/synth.sha
	rm -rf $(TOP_DIR)/synth && mkdir -p $(TOP_DIR)/synth
	SYNTH_TOP=nx_exchange SYNTH_OUT=$(TOP_DIR)/synth SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBS="$(TOP_SYNTH_KIT_LIBS) $(SLICE_SLOW_LIB)" \
	  SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  $(SYNTHESIS) > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; false; }
	awk '/ cells$$/ { total = $$1 } / nx_slice$$/ { slices = $$1 } END { print "top cells", total - slices, "besides", slices, "slices" }' \
	  $(TOP_DIR)/synth.log | tee $(TOP_DIR)/cells.txt
	cmp -s $(TOP_DIR)/synth/nx_exchange.v $(TOP_NETLIST) || cp $(TOP_DIR)/synth/nx_exchange.v $(TOP_NETLIST)
	rm -rf $(TOP_DIR)/stages && cp -r $(TOP_DIR)/synth/stages $(TOP_DIR)/stages
	touch $@

# layout, a database after each stage
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/stamps/floorplan.sha $(TOP_NETLIST) $(TOP_SLICE_LEF)
	$(call top_layout,floorplan,)

$(TOP_DIR)/grid.odb: $(TOP_DIR)/stamps/pdn.sha $(TOP_DIR)/floorplan.odb
	$(call top_layout,pdn,power_grid)

# scan flops swapped and stitched; scan.v is the stitched netlist for the shift simulation
$(TOP_DIR)/scan.odb: $(TOP_DIR)/stamps/scan.sha $(TOP_DIR)/grid.odb
	$(call top_layout,scan,)
	cat $(TOP_DIR)/scan_chains.txt

$(TOP_DIR)/placed.def: $(TOP_DIR)/stamps/place.sha $(TOP_DIR)/scan.odb
	$(call top_layout,place,placement power_grid timed)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/stamps/cts.sha $(TOP_DIR)/placed.def
	$(call top_layout,cts,placement clocked)
	cat $(TOP_DIR)/timing_cts.txt $(TOP_DIR)/clocks_cts.txt

$(TOP_DIR)/routed.odb: $(TOP_DIR)/stamps/route.sha $(TOP_DIR)/cts.odb
	$(call top_layout,route,placement routed)

$(TOP_DIR)/final.def: $(TOP_DIR)/stamps/final.sha $(TOP_DIR)/routed.odb
	$(call top_layout,final,placement power_grid routed)
	cat $(TOP_DIR)/clocks_final.txt $(TOP_DIR)/final_timing.txt $(TOP_DIR)/final_timing_shift.txt

# netlists that the final and scan stages write beside their databases
$(TOP_DIR)/final.v: $(TOP_DIR)/final.def ;
$(TOP_DIR)/scan.v: $(TOP_DIR)/scan.odb ;

# layout of the top with the slice's own merged in
$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds.sha $(TOP_DIR)/final.def $(SLICE_GDS)
	$(PYTHON_EXE) scripts/stream_gds.py $(TOP_DIR)/final.def $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS) \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE_GDS) $@ \
	  > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; rm -f $@; exit 1; }
	tail -2 $(TOP_DIR)/gds.log

# floorplan targets
top-check: $(TOP_DIR)/placed.def
	python3 scripts/check_top_floorplan.py --def $< --slice-lef $(SLICE_LEF) --cell-lef $(TOP_CELL_LEFS)

# the check must refuse a layout with known faults, each with its own line
top-check-case:
	mkdir -p $(TOP_DIR)
	python3 scripts/check_top_floorplan.py --def tests/cases/top_floorplan/placed_bad.def \
	  --slice-lef tests/cases/top_floorplan/slice.lef --cell-lef $(firstword $(TOP_LEFS)) \
	  > $(TOP_DIR)/check_case.txt; test $$? -eq 1
	grep '^FAIL' $(TOP_DIR)/check_case.txt | diff - tests/cases/top_floorplan/expected.txt

# pictures
top-picture: runs/nx_exchange_placed.png
top-routed-picture: runs/nx_exchange_routed.png

runs/nx_exchange_placed.png: $(TOP_DIR)/placed.def flow/top/picture.tcl
	mkdir -p runs
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1
	test -s $@

runs/nx_exchange_routed.png: $(TOP_DIR)/final.def flow/top/picture.tcl
	mkdir -p runs
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/routed_picture.log 2>&1
	test -s $@

# constraints and taps before routing
top-early: $(TOP_DIR)/placed.def slice-views
	signoff run signoff/nx_exchange.toml --early $< --out $(BUILD)/signoff_early_top
