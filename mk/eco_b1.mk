# revision b1: the metal-only change on the routed b0 top, with the b0 slices; b0 is read where its ECO
# writes it, and development may point ECO_B1_START at a copy
ECO_B1_START ?= $(ECO_TOP_DIR)
ECO_B1_DIR ?= $(BUILD)/b1/nx_exchange
ECO_B1_SRC ?= $(BUILD)/b1/src
ECO_B1_SYNTH ?= $(BUILD)/b1/nx_exchange/nx_exchange.v

# the flop that b1 takes into use holds the RTL's saturation flag
B1_FLAG_SPARE := spare_registers_b_flop_0
B1_RENAMED := $(B1_FLAG_SPARE)=u_registers.skipped_flag

.PHONY: b1-top eq-b1 scan-shift-b1

b1-top: $(ECO_B1_DIR)/final.gds

$(ECO_B1_DIR)/eco/b0.sha: FORCE
	$(call eco_a0_stamp,$(ECO_B1_START)/final.odb $(ECO_B1_START)/final.v $(ECO_B1_START)/final_slow.spef $(ECO_B1_START)/final_fast.spef,b0-top)

ECO_B1_INPUTS := eco/top_b1.tcl eco/procs.tcl eco/metal_procs.tcl eco/net_map.py flow/top/libraries.tcl flow/top/reports.tcl \
  $(ECO_TOP_SDC)

# the change, routing and extraction in one session with both corners; the netlist must then follow the b1
# RTL wherever the b0 netlist follows the b0 RTL
$(ECO_B1_DIR)/final.def: $(ECO_B1_INPUTS) $(ECO_B1_DIR)/eco/b0.sha $(ECO_B1_SYNTH) $(ECO_SLICE_DIR)/views/nx_slice.lef \
  $(ECO_SLICE_DIR)/views/nx_slice_fast.lib
	mkdir -p $(ECO_B1_DIR)/eco
	TOP_LEFS="$(ECO_TOP_LEFS)" TOP_LIBS="$(ECO_TOP_LIBS)" TOP_FAST_LIBS="$(ECO_TOP_FAST_LIBS)" \
	  TOP_DONT_USE="$(TOP_LAYOUT_DONT_USE)" ECO_OUT=$(ECO_B1_DIR) ECO_START=$(ECO_B1_START)/final.odb \
	  ECO_START_SPEF_SLOW=$(ECO_B1_START)/final_slow.spef ECO_START_SPEF_FAST=$(ECO_B1_START)/final_fast.spef \
	  ECO_SYNTH=$(ECO_B1_SYNTH) \
	  $(call LAYOUT_ECO_TOP,eco/top_b1.tcl,placement power_grid routed,$(ECO_B1_DIR)/eco/eco.log) \
	  > /dev/null || { tail -30 $(ECO_B1_DIR)/eco/eco.log; rm -f $@; exit 1; }
	grep "^b0:\|^b1\|^ECO figures\|^router violations\|^wiring faults\|^cells of every kind\|^nets to route" $(ECO_B1_DIR)/eco/eco.log
	python3 eco/net_map.py check --top nx_exchange --netlist $(ECO_B1_DIR)/final.v --lib $(TOP_KIT_LIBS) \
	  --rtl $(call eco_top_full_rtl,$(ECO_B1_SRC)/rtl) --baseline $(ECO_B1_START)/final.v \
	  --baseline-rtl $(call eco_top_full_rtl,$(ECO_B0_SRC)/rtl) --box nx_slice --spare 'spare_*' --rename $(B1_RENAMED) \
	  || { rm -f $@; exit 1; }

$(ECO_B1_DIR)/final.odb $(ECO_B1_DIR)/final.v $(ECO_B1_DIR)/final_slow.spef $(ECO_B1_DIR)/final_typical.spef \
  $(ECO_B1_DIR)/final_fast.spef: $(ECO_B1_DIR)/final.def ;

# top layout with the b0 slice's merged in
$(ECO_B1_DIR)/final.gds: $(ECO_B1_DIR)/final.def $(ECO_SLICE_DIR)/final.gds scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(ECO_B1_DIR)/final.def $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_TOP_LEFS) \
	  $(foreach vt,$(TOP_VTS) $(TOP_TREE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds) \
	  $(ECO_SLICE_DIR)/final.gds $@ \
	  > $(ECO_B1_DIR)/eco/gds.log 2>&1 || { tail -20 $(ECO_B1_DIR)/eco/gds.log; rm -f $@; exit 1; }
	tail -2 $(ECO_B1_DIR)/eco/gds.log

# equivalence of the b1 netlist with the b1 RTL, as b0's top
eq-b1: $(ECO_B1_DIR)/eq/proved

$(ECO_B1_DIR)/eq/proved: $(ECO_B1_DIR)/final.def tools/eco_eq.yaml scripts/drop_ports.py
	rm -rf $(ECO_B1_DIR)/eq && mkdir -p $(ECO_B1_DIR)/eq/in
	$(EQUIVALENCE_REFERENCE) --top nx_exchange --lib "$(ECO_TOP_LIBS)" --blackbox nx_slice --remove-port scan_out \
	  -o $(ECO_B1_DIR)/eq/in/reference.v --findings $(ECO_B1_DIR)/eq/findings.txt \
	  $(call eco_top_full_rtl,$(ECO_B1_SRC)/rtl) > $(ECO_B1_DIR)/eq/reference.log 2>&1 \
	  || { tail -20 $(ECO_B1_DIR)/eq/reference.log; exit 1; }
	python3 scripts/drop_ports.py scan_out < $(ECO_B1_DIR)/final.v > $(ECO_B1_DIR)/eq/in/netlist.v
	$(call ECO_EQUIVALENCE_JOB,nx_exchange,$(ECO_TOP_LIBS),clk aclk,scan_en: 0,$(ECO_B1_DIR)/eq/job.yaml)
	cd $$(realpath $(ECO_B1_DIR)/eq) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -1 $(ECO_B1_DIR)/eq/run.log
	touch $@

# scan shift of the b1 top with the b0 slices, by the a0 bench
scan-shift-b1: $(ECO_B1_DIR)/final.v $(ECO_SLICE_DIR)/final.v
	$(call scan_shift_trace,$<,nx_exchange,$(ECO_B1_DIR)/scan_shift,$(ECO_SLICE_DIR)/final.v)
	cat $(ECO_B1_DIR)/scan_shift/chains.txt
	$(call scan_shift_run,nx_exchange_scan_tb,$(ECO_B1_DIR)/scan_shift,$(ECO_SLICE_DIR)/final.v $<) \
	  || { grep -v ' PASS: ' $(ECO_B1_DIR)/scan_shift/shift.log | tail -30; false; }
	grep '^scan shift: nx_exchange PASS' $(ECO_B1_DIR)/scan_shift/shift.log
