SLICE_DIR := build/nx_slice
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLICE_KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
SLICE_KIT_LEF := $(PLATFORM_DIR)/lef

SLICE_RTL ?= rtl/nx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC := constraints/nx_slice.sdc
SLICE_MACROS := fakeram_256x64 fakeregfile_128x64

# libraries by corner, regular threshold first; the clock tree alone is built from the lowest threshold's
# buffers, which synthesis never sees and layout leaves to the tree
SLICE_VT ?= RVT LVT
SLICE_TREE_VT := SLVT
slice_kit_libs = $(foreach vt,$(SLICE_VT),$(SLICE_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(SLICE_KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(SLICE_KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(SLICE_KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(SLICE_KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
slice_macro_libs = $(foreach macro,$(SLICE_MACROS),$(SLICE_KIT_LIB)/$(macro).lib)
slice_libs = $(call slice_kit_libs,$(1)) $(SLICE_KIT_LIB)/asap7sc7p5t_INVBUF_$(SLICE_TREE_VT)_$(1)_nldm_220122.lib.gz \
  $(slice_macro_libs)
SLICE_SYNTH_LIBS := $(call slice_kit_libs,SS) $(slice_macro_libs)
SLICE_LIBS_SS := $(call slice_libs,SS)
SLICE_LIBS_TT := $(call slice_libs,TT)
SLICE_LIBS_FF := $(call slice_libs,FF)

# sessions with both corners read the banks' only view twice, so the fast corner gets a renamed run-time copy
SLICE_FAST_MACRO_LIBS := $(foreach macro,$(SLICE_MACROS),$(SLICE_DIR)/libs/$(macro)_fast.lib)
SLICE_FAST_LIBS := $(filter-out $(foreach macro,$(SLICE_MACROS),%/$(macro).lib),$(SLICE_LIBS_FF)) $(SLICE_FAST_MACRO_LIBS)
SLICE_LEFS := $(foreach vt,$(SLICE_VT) $(SLICE_TREE_VT),$(SLICE_KIT_LEF)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(SLICE_MACROS),$(SLICE_KIT_LEF)/$(macro).lef)

# one flop size for the scan swap, no scan flops or extra gates before it
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# layout keeps to the synthesis's sizes, but may size and buffer scan flops and clock gates
SLICE_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_SL

# scripts and the files that each stage reads; a revision with scripts of its own names them here
SLICE_SYNTH_INPUTS ?= tools/synth.tcl
SLICE_FLOORPLAN_SCRIPT ?= flow/slice/floorplan.tcl
SLICE_FLOORPLAN_INPUTS ?= flow/slice/libraries.tcl flow/slice/settings.tcl flow/slice/floorplan.tcl flow/slice/pdn.tcl flow/slice/pins.tcl
SLICE_PLACE_SCRIPT ?= flow/slice/place.tcl
SLICE_PLACE_INPUTS ?= flow/slice/libraries.tcl flow/slice/settings.tcl flow/slice/place.tcl flow/slice/pins.tcl flow/slice/report.tcl
SLICE_CTS_SCRIPT ?= flow/slice/cts.tcl
SLICE_CTS_INPUTS ?= flow/slice/libraries.tcl flow/slice/settings.tcl flow/slice/cts.tcl flow/slice/report.tcl
SLICE_ROUTE_SCRIPT ?= flow/slice/route.tcl
SLICE_ROUTE_INPUTS ?= flow/slice/libraries.tcl flow/slice/settings.tcl flow/slice/route.tcl flow/slice/report.tcl
SLICE_FINAL_SCRIPT ?= flow/slice/finish.tcl
SLICE_FINAL_INPUTS ?= flow/slice/libraries.tcl flow/slice/settings.tcl flow/slice/finish.tcl flow/slice/report.tcl

# content stamps: a stage reruns when the text of its inputs or settings changes, not their dates
# a stamp is rewritten only when its text differs, by a run that needs the stage, and through a file of
# its own, so that two runs side by side can't leave a half-written one
slice_stamp = +@mkdir -p $(@D) && { cat $(1); echo '$(2)'; } | sha1sum > $@.$$$$ && \
  { cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; }

$(SLICE_DIR)/synth/inputs.sha: FORCE
	$(call slice_stamp,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_SYNTH_INPUTS),$(SLICE_RTL) $(SLICE_VT) $(SLICE_DONT_USE) rst_n $(PLATFORM_DIR))

$(SLICE_DIR)/floorplan/inputs.sha: FORCE
	$(call slice_stamp,$(SLICE_FLOORPLAN_INPUTS) $(SLICE_SDC),$(SLICE_VT) $(SLICE_LAYOUT_DONT_USE) $(PLATFORM_DIR))

$(SLICE_DIR)/place/inputs.sha: FORCE
	$(call slice_stamp,$(SLICE_PLACE_INPUTS) $(SLICE_SDC),$(SLICE_VT) $(SLICE_LAYOUT_DONT_USE) $(PLATFORM_DIR))

$(SLICE_DIR)/cts/inputs.sha: FORCE
	$(call slice_stamp,$(SLICE_CTS_INPUTS) $(SLICE_SDC),$(SLICE_VT) $(SLICE_LAYOUT_DONT_USE) $(PLATFORM_DIR))

$(SLICE_DIR)/route/inputs.sha: FORCE
	$(call slice_stamp,$(SLICE_ROUTE_INPUTS) $(SLICE_SDC),$(SLICE_VT) $(SLICE_LAYOUT_DONT_USE) $(PLATFORM_DIR))

$(SLICE_DIR)/final/inputs.sha: FORCE
	$(call slice_stamp,$(SLICE_FINAL_INPUTS) $(SLICE_SDC),$(SLICE_VT) $(SLICE_LAYOUT_DONT_USE) $(PLATFORM_DIR))

$(SLICE_DIR)/gds/inputs.sha: FORCE
	$(call slice_stamp,scripts/stream_gds.py,$(SLICE_LEFS) $(SLICE_CELL_GDS) $(PLATFORM_DIR))

$(SLICE_DIR)/views/inputs.sha: FORCE
	$(call slice_stamp,flow/slice/libraries.tcl flow/slice/views.tcl flow/slice/abstract.tcl $(SLICE_SDC),$(SLICE_VT) $(SLICE_LAYOUT_DONT_USE) $(PLATFORM_DIR))

.PHONY: FORCE
FORCE:

slice_env = PLATFORM_DIR=$(PLATFORM_DIR) SLICE_SDC=$(SLICE_SDC) SLICE_LEFS="$(SLICE_LEFS)" SLICE_LIBS="$(SLICE_LIBS_SS)" \
  SLICE_LAYOUT_DONT_USE="$(SLICE_LAYOUT_DONT_USE)"

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-gds slice-views eq-slice \
  eq-slice-routed check-slice-floorplan check-slice-floorplan-case

slice-synth: $(SLICE_DIR)/synth/done
slice-floorplan: $(SLICE_DIR)/floorplan/floorplan.odb
slice-place: $(SLICE_DIR)/place/placed.def
slice-cts: $(SLICE_DIR)/cts/cts.odb
slice-route: $(SLICE_DIR)/route/route.odb
slice-final: $(SLICE_DIR)/final.def
slice-gds: $(SLICE_DIR)/final.gds
slice-views: $(SLICE_DIR)/views/nx_slice.lef $(SLICE_DIR)/views/nx_slice_typical.lib $(SLICE_DIR)/views/nx_slice_fast.lib
eq-slice: $(SLICE_DIR)/eq/proved
eq-slice-routed: $(SLICE_DIR)/eq_routed/proved

# synthesis; the netlist is replaced only when its text changes, so later stages see no new date
# the netlist's recipe does nothing but runs under make -n as well, so that a dry run also sees its old date
$(SLICE_DIR)/synth/nx_slice.v: $(SLICE_DIR)/synth/done
	+@:

$(SLICE_DIR)/synth/done: $(SLICE_DIR)/synth/inputs.sha
	rm -rf $(SLICE_DIR)/synth/run && mkdir -p $(SLICE_DIR)/synth/run
	SYNTH_TOP=nx_slice SYNTH_OUT=$(SLICE_DIR)/synth/run SYNTH_THREADS=$(TOOL_THREADS) \
	  SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) SYNTH_LIBS="$(SLICE_SYNTH_LIBS)" \
	  SYNTH_DONT_USE="$(SLICE_DONT_USE)" SYNTH_RESETS=rst_n $(SYNTHESIS) > $(SLICE_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/synth/synth.log; exit 1; }
	cmp -s $(SLICE_DIR)/synth/run/nx_slice.v $(SLICE_DIR)/synth/nx_slice.v \
	  || cp $(SLICE_DIR)/synth/run/nx_slice.v $(SLICE_DIR)/synth/nx_slice.v
	touch $@

$(SLICE_DIR)/floorplan/floorplan.odb: $(SLICE_DIR)/floorplan/inputs.sha $(SLICE_DIR)/synth/nx_slice.v
	$(slice_env) SLICE_STAGE_DIR=$(SLICE_DIR)/floorplan SLICE_NETLIST=$(SLICE_DIR)/synth/nx_slice.v \
	  $(call LAYOUT,$(SLICE_FLOORPLAN_SCRIPT),power_grid clocked timed,$(SLICE_DIR)/floorplan/floorplan.log) \
	  > /dev/null || { tail -20 $(SLICE_DIR)/floorplan/floorplan.log; exit 1; }

$(SLICE_DIR)/place/placed.def: $(SLICE_DIR)/place/inputs.sha $(SLICE_DIR)/floorplan/floorplan.odb
	$(slice_env) SLICE_STAGE_DIR=$(SLICE_DIR)/place SLICE_FLOORPLAN=$(SLICE_DIR)/floorplan/floorplan.odb \
	  $(call LAYOUT,$(SLICE_PLACE_SCRIPT),placement power_grid clocked timed,$(SLICE_DIR)/place/place.log) \
	  > /dev/null || { tail -20 $(SLICE_DIR)/place/place.log; exit 1; }

# the banks' only view, renamed for the fast corner of two-corner sessions
$(SLICE_DIR)/libs/%_fast.lib: $(SLICE_KIT_LIB)/%.lib
	mkdir -p $(@D)
	sed '1s/^library($*)/library($*_fast)/' $< > $@

# clock tree, then repair with the slow and fast corners loaded
$(SLICE_DIR)/cts/cts.odb: $(SLICE_DIR)/cts/inputs.sha $(SLICE_DIR)/place/placed.def $(SLICE_FAST_MACRO_LIBS)
	$(slice_env) SLICE_STAGE_DIR=$(SLICE_DIR)/cts SLICE_PLACED=$(SLICE_DIR)/place/placed.odb SLICE_FAST_LIBS="$(SLICE_FAST_LIBS)" \
	  $(call LAYOUT_CORNERS,$(SLICE_CTS_SCRIPT),placement power_grid clocked timed,$(SLICE_DIR)/cts/cts.log) \
	  > /dev/null || { tail -20 $(SLICE_DIR)/cts/cts.log; rm -f $@; exit 1; }

# global route, repair, detailed route and fill; stops on overflow or a setup miss left at global route
$(SLICE_DIR)/route/route.odb: $(SLICE_DIR)/route/inputs.sha $(SLICE_DIR)/cts/cts.odb
	$(slice_env) SLICE_STAGE_DIR=$(SLICE_DIR)/route SLICE_CTS=$(SLICE_DIR)/cts/cts.odb SLICE_FAST_LIBS="$(SLICE_FAST_LIBS)" \
	  $(call LAYOUT_CORNERS,$(SLICE_ROUTE_SCRIPT),placement power_grid routed route_violations clocked timed,$(SLICE_DIR)/route/route.log) \
	  > /dev/null || { tail -20 $(SLICE_DIR)/route/route.log; rm -f $@; exit 1; }

# routed layout, netlist and parasitics for the parent, timed at both corners from the parasitics
$(SLICE_DIR)/final.def: $(SLICE_DIR)/final/inputs.sha $(SLICE_DIR)/route/route.odb
	$(slice_env) SLICE_STAGE_DIR=$(SLICE_DIR) SLICE_ROUTED=$(SLICE_DIR)/route/route.odb SLICE_FAST_LIBS="$(SLICE_FAST_LIBS)" \
	  $(call LAYOUT_CORNERS,$(SLICE_FINAL_SCRIPT),placement power_grid routed clocked timed,$(SLICE_DIR)/final/finish.log) \
	  > /dev/null || { tail -20 $(SLICE_DIR)/final/finish.log; rm -f $@; exit 1; }

$(SLICE_DIR)/place/placed.v: $(SLICE_DIR)/place/placed.def ;

$(SLICE_DIR)/final.v $(SLICE_DIR)/final_slow.spef $(SLICE_DIR)/final_typical.spef $(SLICE_DIR)/final_fast.spef: $(SLICE_DIR)/final.def ;

# layout stream; the banks have no layout in the kit, only their abstracts
SLICE_CELL_GDS := $(foreach vt,$(SLICE_VT) $(SLICE_TREE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
SLICE_EMPTY := $(SLICE_MACROS)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/gds/inputs.sha $(SLICE_DIR)/final.def
	mkdir -p $(SLICE_DIR)/gds
	$(PYTHON_EXE) scripts/stream_gds.py --def $(SLICE_DIR)/final.def --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEFS) --gds $(SLICE_CELL_GDS) --empty $(SLICE_EMPTY) \
	  --out $@ > $(SLICE_DIR)/gds/stream.log 2>&1 || { tail -20 $(SLICE_DIR)/gds/stream.log; rm -f $@; exit 1; }

# the merge must refuse a stream without the technology LEF, whose vias the wiring names, and banks left
# without a layout that are not named to stay empty
.PHONY: check-stream-gds-case
check-stream-gds-case: $(SLICE_DIR)/final.def
	mkdir -p $(SLICE_DIR)/cases
	! $(PYTHON_EXE) scripts/stream_gds.py --def $< --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(SLICE_LEFS) \
	  --gds $(SLICE_CELL_GDS) --empty $(SLICE_EMPTY) --out $(SLICE_DIR)/cases/no_technology.gds > $(SLICE_DIR)/cases/no_technology.log 2>&1
	grep "vias without a definition" $(SLICE_DIR)/cases/no_technology.log
	! $(PYTHON_EXE) scripts/stream_gds.py --def $< --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEFS) --gds $(SLICE_CELL_GDS) \
	  --out $(SLICE_DIR)/cases/no_empty.gds > $(SLICE_DIR)/cases/no_empty.log 2>&1
	grep "no layout for" $(SLICE_DIR)/cases/no_empty.log

# views for the parent from the routed slice, one corner to a session, each with its parasitics; the session
# times the ports without their drivers, as the parent sees them, so timing is judged by the final stage and
# sign-off, not here
$(SLICE_DIR)/views/nx_slice.lef: $(SLICE_DIR)/views/nx_slice_slow.lib ;

$(SLICE_DIR)/views/nx_slice_%.lib: $(SLICE_DIR)/views/inputs.sha $(SLICE_DIR)/final.def
	$(slice_env) SLICE_STAGE_DIR=$(SLICE_DIR)/views SLICE_ROUTED=$(SLICE_DIR)/final.odb SLICE_CORNER=$* \
	  SLICE_SPEF=$(SLICE_DIR)/final_$*.spef SLICE_LIBS="$(SLICE_LIBS_$(slice_corner_$*))" \
	  $(call LAYOUT,flow/slice/views.tcl,placement routed,$(SLICE_DIR)/views/$*.log) > /dev/null || { tail -20 $(SLICE_DIR)/views/$*.log; exit 1; }

slice_corner_slow := SS
slice_corner_typical := TT
slice_corner_fast := FF

# job of the equivalence check and its template; a revision whose synthesis infers clock gates names its own
SLICE_EQ_JOB ?= EQUIVALENCE_JOB
SLICE_EQ_TEMPLATE ?= tools/eq_job.yaml

# equivalence of the placed netlist with the RTL; scan outputs are not compared and scan_en is held low
$(SLICE_DIR)/eq/proved: $(SLICE_DIR)/place/placed.def $(SLICE_DIR)/synth/done $(SLICE_EQ_TEMPLATE) scripts/drop_ports.py
	rm -rf $(SLICE_DIR)/eq && mkdir -p $(SLICE_DIR)/eq/in
	$(EQUIVALENCE_REFERENCE) --top nx_slice --lib "$(SLICE_LIBS_SS)" --remove-port scan_out \
	  -o $(SLICE_DIR)/eq/in/reference.v --findings $(SLICE_DIR)/eq/findings.txt $(SLICE_RTL) > $(SLICE_DIR)/eq/reference.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/eq/reference.log; exit 1; }
	python3 scripts/drop_ports.py scan_out < $(SLICE_DIR)/place/placed.v > $(SLICE_DIR)/eq/in/netlist.v
	cp -r $(SLICE_DIR)/synth/run/stages $(SLICE_DIR)/eq/in/stages
	$(call $(SLICE_EQ_JOB),nx_slice,$(SLICE_LIBS_SS),clk,scan_en: 0,$(SLICE_DIR)/eq/job.yaml)
	cd $$(realpath $(SLICE_DIR)/eq) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	touch $@

# equivalence of the routed netlist with the RTL, as for the placed one
$(SLICE_DIR)/eq_routed/proved: $(SLICE_DIR)/final.def $(SLICE_DIR)/synth/done $(SLICE_EQ_TEMPLATE) scripts/drop_ports.py
	rm -rf $(SLICE_DIR)/eq_routed && mkdir -p $(SLICE_DIR)/eq_routed/in
	$(EQUIVALENCE_REFERENCE) --top nx_slice --lib "$(SLICE_LIBS_SS)" --remove-port scan_out \
	  -o $(SLICE_DIR)/eq_routed/in/reference.v --findings $(SLICE_DIR)/eq_routed/findings.txt $(SLICE_RTL) \
	  > $(SLICE_DIR)/eq_routed/reference.log 2>&1 || { tail -20 $(SLICE_DIR)/eq_routed/reference.log; exit 1; }
	python3 scripts/drop_ports.py scan_out < $(SLICE_DIR)/final.v > $(SLICE_DIR)/eq_routed/in/netlist.v
	cp -r $(SLICE_DIR)/synth/run/stages $(SLICE_DIR)/eq_routed/in/stages
	$(call $(SLICE_EQ_JOB),nx_slice,$(SLICE_LIBS_SS),clk,scan_en: 0,$(SLICE_DIR)/eq_routed/job.yaml)
	cd $$(realpath $(SLICE_DIR)/eq_routed) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	touch $@

# outline by the area rule, and the fit of the macro columns at three to five lanes
.PHONY: slice-outline
slice-outline: $(SLICE_DIR)/synth/done
	$(slice_env) SLICE_NETLIST=$(SLICE_DIR)/synth/nx_slice.v openroad -no_splash -exit scripts/slice_outline.tcl \
	  > $(SLICE_DIR)/outline.log 2>&1; status=$$?; grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^license" $(SLICE_DIR)/outline.log; exit $$status

# the same from the routed slice, which must also fill at most 46 % of its outline
.PHONY: slice-outline-routed
slice-outline-routed: $(SLICE_DIR)/final.def
	$(slice_env) SLICE_DEF=$< openroad -no_splash -exit scripts/slice_outline.tcl \
	  > $(SLICE_DIR)/outline_routed.log 2>&1; status=$$?; grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^license" $(SLICE_DIR)/outline_routed.log; exit $$status

# floorplan and scan targets of the placed slice
check-slice-floorplan: $(SLICE_DIR)/place/placed.def
	$(slice_env) CHECK_DEF=$< openroad -no_splash -exit scripts/check_floorplan.tcl > $(SLICE_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^license" $(SLICE_DIR)/check_floorplan.log; exit $$status

# the check must fail on a slice whose far list bank is turned the wrong way
check-slice-floorplan-case: $(SLICE_DIR)/place/placed.def
	mkdir -p $(SLICE_DIR)/cases
	$(slice_env) CASE_SOURCE=$< CASE_DEF=$(SLICE_DIR)/cases/bank_turned.def \
	  openroad -no_splash -exit tests/cases/slice_bank_turned.tcl > $(SLICE_DIR)/cases/bank_turned.log 2>&1
	$(slice_env) CHECK_DEF=$(SLICE_DIR)/cases/bank_turned.def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(SLICE_DIR)/cases/check.log 2>&1; status=$$?; grep "^FAIL" $(SLICE_DIR)/cases/check.log; test $$status -ne 0

# picture of the placed slice
.PHONY: slice-picture
slice-picture: runs/nx_slice_placed.png

runs/nx_slice_placed.png: $(SLICE_DIR)/place/placed.def flow/slice/picture.tcl
	$(slice_env) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/slice/picture.tcl > $(SLICE_DIR)/picture.log 2>&1

# picture of the routed slice
.PHONY: slice-routed-picture
slice-routed-picture: runs/nx_slice_routed.png

runs/nx_slice_routed.png: $(SLICE_DIR)/final.def flow/slice/routed_picture.tcl
	$(slice_env) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/slice/routed_picture.tcl > $(SLICE_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/routed_picture.log; exit 1; }

# constraints and taps before routing
.PHONY: slice-early
slice-early: $(SLICE_DIR)/place/placed.def
	signoff run signoff/nx_slice.toml --early $< --out build/signoff_early_slice

# the fit check must fail on an outline cut to 70 um
.PHONY: check-slice-outline-case
check-slice-outline-case: $(SLICE_DIR)/synth/done
	$(slice_env) SLICE_SETTINGS=tests/cases/slice_settings_narrow.tcl SLICE_NETLIST=$(SLICE_DIR)/synth/nx_slice.v \
	  openroad -no_splash -exit scripts/slice_outline.tcl > $(SLICE_DIR)/outline_case.log 2>&1; status=$$?; \
	  grep "not fit\|not the area" $(SLICE_DIR)/outline_case.log; test $$status -ne 0
