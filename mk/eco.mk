
# revision b0: the ECO scripts on the routed a0 databases; a0 is read where its own flows write it, and
# development may point ECO_SLICE_A0 and ECO_TOP_A0 at a copy
ECO_SLICE_A0 ?= $(BUILD)/nx_slice
ECO_TOP_A0 ?= $(BUILD)/nx_exchange
ECO_SLICE_DIR ?= $(BUILD)/b0/nx_slice
ECO_TOP_DIR ?= $(BUILD)/b0/nx_exchange
ECO_B0_SRC ?= $(BUILD)/b0/src
ECO_SLICE_SYNTH ?= $(BUILD)/b0/nx_slice/synth/nx_slice.v
ECO_TOP_SYNTH ?= $(BUILD)/b0/nx_exchange/nx_exchange.v

# RTL file lists of both revisions, read once the b0 sources exist
eco_slice_rtl = $(1)/nx_pkg.sv $(sort $(wildcard $(1)/common/*.sv)) $(sort $(wildcard $(1)/slice/*.sv))
eco_top_rtl = $(1)/nx_pkg.sv $(sort $(wildcard $(1)/common/*.sv)) $(sort $(wildcard $(1)/top/*.sv))
eco_macro_models = $(sort $(wildcard $(1)/macros/*.sv))
eco_top_full_rtl = $(call eco_top_rtl,$(1)) $(sort $(wildcard $(1)/slice/*.sv)) $(call eco_macro_models,$(1))

# this file is read before the level flows, so what its targets and prerequisites name is set here
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ECO_SLICE_MACROS := fakeram_256x64 fakeregfile_128x64
ECO_SLICE_SDC := constraints/nx_slice.sdc
ECO_TOP_SDC := constraints/nx_exchange.sdc constraints/nx_exchange_shift.sdc

# the slice's fast bank views, renamed as the slice flow does, in the ECO's own folder
ECO_SLICE_FAST_MACRO_LIBS := $(foreach macro,$(ECO_SLICE_MACROS),$(ECO_SLICE_DIR)/libs/$(macro)_fast.lib)
ECO_SLICE_FAST_LIBS = $(filter-out $(foreach macro,$(ECO_SLICE_MACROS),%/$(macro).lib),$(SLICE_LIBS_FF)) $(ECO_SLICE_FAST_MACRO_LIBS)

$(ECO_SLICE_DIR)/libs/%_fast.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '1s/^library($*)/library($*_fast)/' $< > $@

# the a0 databases are read, never made here: a content stamp of each level's routed a0 database makes the
# ECO run again when a0 changes, and a missing a0 stops the run with the target to make first
eco_a0_stamp = @mkdir -p $(@D) && for file in $(1); do test -f $$file || { echo "b0: no $$file, make $(2) first"; exit 1; }; done && \
  sha1sum $(1) > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; }

$(ECO_SLICE_DIR)/eco/a0.sha: FORCE
	$(call eco_a0_stamp,$(ECO_SLICE_A0)/final.odb $(ECO_SLICE_A0)/final.v $(ECO_SLICE_A0)/final_slow.spef $(ECO_SLICE_A0)/final_fast.spef,slice-final)

$(ECO_TOP_DIR)/eco/a0.sha: FORCE
	$(call eco_a0_stamp,$(ECO_TOP_A0)/final.odb $(ECO_TOP_A0)/final.v $(ECO_TOP_A0)/final_slow.spef $(ECO_TOP_A0)/final_fast.spef,top-final)

.PHONY: b0-slice b0-top eq-b0 eq-b0-slice eq-b0-top scan-shift-b0 scan-shift-b0-slice scan-shift-b0-top

b0-slice: $(ECO_SLICE_DIR)/final.gds $(ECO_SLICE_DIR)/views/nx_slice.lef $(ECO_SLICE_DIR)/views/nx_slice_typical.lib \
  $(ECO_SLICE_DIR)/views/nx_slice_fast.lib

b0-top: $(ECO_TOP_DIR)/final.gds

# slice ECO: edit, routing, repair, fill and extraction in one session with both corners, then the
# edited netlist must follow the b0 RTL wherever the a0 netlist follows the a0 RTL
ECO_SLICE_INPUTS := eco/slice.tcl eco/procs.tcl eco/net_map.py flow/slice/libraries.tcl flow/slice/settings.tcl \
  flow/slice/report.tcl $(ECO_SLICE_SDC)

$(ECO_SLICE_DIR)/final.def: $(ECO_SLICE_INPUTS) $(ECO_SLICE_DIR)/eco/a0.sha $(ECO_SLICE_SYNTH) $(ECO_SLICE_FAST_MACRO_LIBS)
	mkdir -p $(ECO_SLICE_DIR)/eco
	$(slice_env) SLICE_FAST_LIBS="$(ECO_SLICE_FAST_LIBS)" ECO_OUT=$(ECO_SLICE_DIR) \
	  ECO_START=$(ECO_SLICE_A0)/final.odb ECO_START_NETLIST=$(ECO_SLICE_A0)/final.v \
	  ECO_START_SPEF_SLOW=$(ECO_SLICE_A0)/final_slow.spef ECO_START_SPEF_FAST=$(ECO_SLICE_A0)/final_fast.spef \
	  ECO_SYNTH=$(ECO_SLICE_SYNTH) ECO_NET_LIBS="$(SLICE_LIBS_SS)" ECO_A0_RTL="$(call eco_slice_rtl,rtl) $(call eco_macro_models,rtl)" \
	  ECO_BOXES="$(SLICE_MACROS)" \
	  $(call LAYOUT_ECO,eco/slice.tcl,placement power_grid routed clocked timed,$(ECO_SLICE_DIR)/eco/eco.log) \
	  > /dev/null || { tail -30 $(ECO_SLICE_DIR)/eco/eco.log; rm -f $@; exit 1; }
	grep "^a0:\|^b0:\|^ECO figures\|^router violations\|^wiring faults\|scan chain scan_in\|^spare" $(ECO_SLICE_DIR)/eco/eco.log
	python3 eco/net_map.py check --top nx_slice --netlist $(ECO_SLICE_DIR)/final.v --lib $(SLICE_LIBS_SS) \
	  --rtl $(call eco_slice_rtl,$(ECO_B0_SRC)/rtl) $(call eco_macro_models,$(ECO_B0_SRC)/rtl) --baseline $(ECO_SLICE_A0)/final.v \
	  --baseline-rtl $(call eco_slice_rtl,rtl) $(call eco_macro_models,rtl) --box $(SLICE_MACROS) --spare 'spare_*' \
	  || { rm -f $@; exit 1; }

$(ECO_SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/final.v $(ECO_SLICE_DIR)/final_slow.spef $(ECO_SLICE_DIR)/final_typical.spef \
  $(ECO_SLICE_DIR)/final_fast.spef: $(ECO_SLICE_DIR)/final.def ;

# slice layout stream, as a0's
$(ECO_SLICE_DIR)/final.gds: $(ECO_SLICE_DIR)/final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_SLICE_DIR)/final.def --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEFS) --gds $(SLICE_CELL_GDS) --empty $(SLICE_EMPTY) \
	  --out $@ > $(ECO_SLICE_DIR)/eco/stream.log 2>&1 || { tail -20 $(ECO_SLICE_DIR)/eco/stream.log; rm -f $@; exit 1; }

# slice views for the b0 top, one corner a session, by the a0 view script
$(ECO_SLICE_DIR)/views/nx_slice.lef: $(ECO_SLICE_DIR)/views/nx_slice_slow.lib ;

$(ECO_SLICE_DIR)/views/nx_slice_%.lib: $(ECO_SLICE_DIR)/final.def flow/slice/views.tcl flow/slice/abstract.tcl
	mkdir -p $(@D)
	$(slice_env) SLICE_STAGE_DIR=$(ECO_SLICE_DIR)/views SLICE_ROUTED=$(ECO_SLICE_DIR)/final.odb SLICE_CORNER=$* \
	  SLICE_SPEF=$(ECO_SLICE_DIR)/final_$*.spef SLICE_LIBS="$(SLICE_LIBS_$(slice_corner_$*))" \
	  $(call LAYOUT,flow/slice/views.tcl,,$(ECO_SLICE_DIR)/views/$*.log) > /dev/null \
	  || { tail -20 $(ECO_SLICE_DIR)/views/$*.log; exit 1; }

# top ECO on the b0 slice's views, as the slice's
ECO_TOP_SLICE_LEF := $(ECO_SLICE_DIR)/views/nx_slice.lef
ECO_TOP_LEFS = $(TOP_CELL_LEFS) $(ECO_TOP_SLICE_LEF)
ECO_TOP_LIBS = $(TOP_KIT_LIBS) $(ECO_SLICE_DIR)/views/nx_slice_slow.lib
ECO_TOP_FAST_LIBS = $(TOP_KIT_FAST_LIBS) $(ECO_SLICE_DIR)/views/nx_slice_fast.lib
ECO_TOP_INPUTS := eco/top.tcl eco/procs.tcl eco/net_map.py flow/top/libraries.tcl flow/top/reports.tcl $(ECO_TOP_SDC)

$(ECO_TOP_DIR)/final.def: $(ECO_TOP_INPUTS) $(ECO_TOP_DIR)/eco/a0.sha $(ECO_TOP_SYNTH) $(ECO_SLICE_DIR)/views/nx_slice.lef \
  $(ECO_SLICE_DIR)/views/nx_slice_fast.lib
	mkdir -p $(ECO_TOP_DIR)/eco
	TOP_LEFS="$(ECO_TOP_LEFS)" TOP_LIBS="$(ECO_TOP_LIBS)" TOP_FAST_LIBS="$(ECO_TOP_FAST_LIBS)" \
	  TOP_DONT_USE="$(TOP_LAYOUT_DONT_USE)" ECO_OUT=$(ECO_TOP_DIR) \
	  ECO_START=$(ECO_TOP_A0)/final.odb ECO_START_NETLIST=$(ECO_TOP_A0)/final.v \
	  ECO_START_SPEF_SLOW=$(ECO_TOP_A0)/final_slow.spef ECO_START_SPEF_FAST=$(ECO_TOP_A0)/final_fast.spef \
	  ECO_SYNTH=$(ECO_TOP_SYNTH) ECO_NET_LIBS="$(TOP_KIT_LIBS)" ECO_A0_RTL="$(call eco_top_full_rtl,rtl)" ECO_BOXES=nx_slice \
	  $(call LAYOUT_ECO_TOP,eco/top.tcl,placement power_grid routed,$(ECO_TOP_DIR)/eco/eco.log) \
	  > /dev/null || { tail -30 $(ECO_TOP_DIR)/eco/eco.log; rm -f $@; exit 1; }
	grep "^a0:\|^b0:\|^ECO figures\|^router violations\|^wiring faults\|scan chain scan_in\|^spare" $(ECO_TOP_DIR)/eco/eco.log
	python3 eco/net_map.py check --top nx_exchange --netlist $(ECO_TOP_DIR)/final.v --lib $(TOP_KIT_LIBS) \
	  --rtl $(call eco_top_full_rtl,$(ECO_B0_SRC)/rtl) --baseline $(ECO_TOP_A0)/final.v --baseline-rtl $(call eco_top_full_rtl,rtl) \
	  --box nx_slice --spare 'spare_*' || { rm -f $@; exit 1; }

$(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final_slow.spef $(ECO_TOP_DIR)/final_typical.spef \
  $(ECO_TOP_DIR)/final_fast.spef: $(ECO_TOP_DIR)/final.def ;

# top layout with the b0 slice's merged in
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_SLICE_DIR)/final.gds scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(ECO_TOP_DIR)/final.def $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_TOP_LEFS) \
	  $(foreach vt,$(TOP_VTS) $(TOP_TREE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds) \
	  $(ECO_SLICE_DIR)/final.gds $@ \
	  > $(ECO_TOP_DIR)/eco/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/eco/gds.log; rm -f $@; exit 1; }
	tail -2 $(ECO_TOP_DIR)/eco/gds.log

# equivalence of each ECO netlist with the b0 RTL, as a0's slice proof: scan outputs off both sides and
# scan_en held low; the top takes its slices as boxes at their pins
eq-b0: eq-b0-slice eq-b0-top
eq-b0-slice: $(ECO_SLICE_DIR)/eq/proved
eq-b0-top: $(ECO_TOP_DIR)/eq/proved

$(ECO_SLICE_DIR)/eq/proved: $(ECO_SLICE_DIR)/final.def tools/eco_eq.yaml scripts/drop_ports.py
	rm -rf $(ECO_SLICE_DIR)/eq && mkdir -p $(ECO_SLICE_DIR)/eq/in
	$(EQUIVALENCE_REFERENCE) --top nx_slice --lib "$(SLICE_LIBS_SS)" --remove-port scan_out \
	  -o $(ECO_SLICE_DIR)/eq/in/reference.v --findings $(ECO_SLICE_DIR)/eq/findings.txt \
	  $(call eco_slice_rtl,$(ECO_B0_SRC)/rtl) > $(ECO_SLICE_DIR)/eq/reference.log 2>&1 \
	  || { tail -20 $(ECO_SLICE_DIR)/eq/reference.log; exit 1; }
	python3 scripts/drop_ports.py scan_out < $(ECO_SLICE_DIR)/final.v > $(ECO_SLICE_DIR)/eq/in/netlist.v
	$(call ECO_EQUIVALENCE_JOB,nx_slice,$(SLICE_LIBS_SS),clk,scan_en: 0,$(ECO_SLICE_DIR)/eq/job.yaml)
	cd $$(realpath $(ECO_SLICE_DIR)/eq) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -1 $(ECO_SLICE_DIR)/eq/run.log
	touch $@

$(ECO_TOP_DIR)/eq/proved: $(ECO_TOP_DIR)/final.def tools/eco_eq.yaml scripts/drop_ports.py
	rm -rf $(ECO_TOP_DIR)/eq && mkdir -p $(ECO_TOP_DIR)/eq/in
	$(EQUIVALENCE_REFERENCE) --top nx_exchange --lib "$(ECO_TOP_LIBS)" --blackbox nx_slice --remove-port scan_out \
	  -o $(ECO_TOP_DIR)/eq/in/reference.v --findings $(ECO_TOP_DIR)/eq/findings.txt \
	  $(call eco_top_full_rtl,$(ECO_B0_SRC)/rtl) > $(ECO_TOP_DIR)/eq/reference.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/eq/reference.log; exit 1; }
	python3 scripts/drop_ports.py scan_out < $(ECO_TOP_DIR)/final.v > $(ECO_TOP_DIR)/eq/in/netlist.v
	$(call ECO_EQUIVALENCE_JOB,nx_exchange,$(ECO_TOP_LIBS),clk aclk,scan_en: 0,$(ECO_TOP_DIR)/eq/job.yaml)
	cd $$(realpath $(ECO_TOP_DIR)/eq) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -1 $(ECO_TOP_DIR)/eq/run.log
	touch $@

# scan shift of the b0 netlists, by the a0 bench, in the ECO folders; the a0 run stays as it is
scan-shift-b0: scan-shift-b0-slice scan-shift-b0-top

scan-shift-b0-slice: $(ECO_SLICE_DIR)/final.v
	$(call scan_shift_trace,$<,nx_slice,$(ECO_SLICE_DIR)/scan_shift)
	cat $(ECO_SLICE_DIR)/scan_shift/chains.txt
	$(call scan_shift_run,nx_slice_scan_tb,$(ECO_SLICE_DIR)/scan_shift,$<) \
	  || { grep -v ' PASS: ' $(ECO_SLICE_DIR)/scan_shift/shift.log | tail -20; false; }
	grep '^scan shift: nx_slice PASS' $(ECO_SLICE_DIR)/scan_shift/shift.log

scan-shift-b0-top: $(ECO_TOP_DIR)/final.v $(ECO_SLICE_DIR)/final.v
	$(call scan_shift_trace,$<,nx_exchange,$(ECO_TOP_DIR)/scan_shift,$(ECO_SLICE_DIR)/final.v)
	cat $(ECO_TOP_DIR)/scan_shift/chains.txt
	$(call scan_shift_run,nx_exchange_scan_tb,$(ECO_TOP_DIR)/scan_shift,$(ECO_SLICE_DIR)/final.v $<) \
	  || { grep -v ' PASS: ' $(ECO_TOP_DIR)/scan_shift/shift.log | tail -30; false; }
	grep '^scan shift: nx_exchange PASS' $(ECO_TOP_DIR)/scan_shift/shift.log
