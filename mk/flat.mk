FLAT_DIR := $(BUILD)/flat
FLAT_CASES := tests/cases/flat_timing
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# kit and macro libraries of a corner, with every threshold that either level may use
FLAT_VTS ?= RVT LVT SLVT
flat_libs = $(foreach vt,$(FLAT_VTS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib)) $(foreach macro,fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# final netlists and parasitics of both levels, from the sign-off runs or, with FLAT_INPUTS=flow, from the flows
FLAT_INPUTS ?= signoff
ifeq ($(FLAT_INPUTS),flow)
FLAT_SLICE_NETLIST ?= $(BUILD)/nx_slice/final.v
FLAT_SLICE_SPEF_SS ?= $(BUILD)/nx_slice/final_slow.spef
FLAT_SLICE_SPEF_FF ?= $(BUILD)/nx_slice/final_fast.spef
FLAT_TOP_NETLIST ?= $(BUILD)/nx_exchange/final.v
FLAT_TOP_SPEF_SS ?= $(BUILD)/nx_exchange/final_slow.spef
FLAT_TOP_SPEF_FF ?= $(BUILD)/nx_exchange/final_fast.spef
else
FLAT_SLICE_NETLIST ?= $(BUILD)/signoff/nx_slice/layout/final.v
FLAT_SLICE_SPEF_SS ?= $(BUILD)/signoff/nx_slice/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(BUILD)/signoff/nx_slice/parasitics/FF.spef
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/nx_exchange/layout/final.v
FLAT_TOP_SPEF_SS ?= $(BUILD)/signoff/nx_exchange/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(BUILD)/signoff/nx_exchange/parasitics/FF.spef
endif

# placed netlists for development runs, which read no parasitics and are no result
FLAT_DEV_SLICE_NETLIST ?= $(BUILD)/nx_slice/place/placed.v
FLAT_DEV_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/nx_exchange/placed.v $(BUILD)/nx_exchange/scan.v) \
  $(BUILD)/nx_exchange/nx_exchange.v)

FLAT_SDC_func := constraints/nx_exchange.sdc
FLAT_SDC_shift := constraints/nx_exchange_shift.sdc

# one parasitics file for each slice instance, u_slice0 to u_slice7 in order
FLAT_SLICES := 0 1 2 3 4 5 6 7
flat_slice_spefs = $(foreach slice,$(FLAT_SLICES),$(FLAT_SLICE_SPEF_$(1)))

# one session from script, mode, corner, output stem and further settings, showing the report or what failed
flat_run = rm -f $(4).txt $(4)_paths.txt $(4).log; \
  FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(FLAT_SDC_$(2)) FLAT_LIBS="$(call flat_libs,$(3))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) FLAT_SLICE_SPEFS="$(call flat_slice_spefs,$(3))" FLAT_REPORT=$(4).txt $(5) \
  $(FLAT_TIMER) $(1) > $(4).log 2>&1 && cat $(4).txt \
  || { cat $(4).txt 2>/dev/null; grep '^FAIL\|^Error' $(4).log || tail -20 $(4).log; false; }

flat_development = FLAT_DEVELOPMENT=1 FLAT_TOP_NETLIST=$(FLAT_DEV_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_DEV_SLICE_NETLIST)

.PHONY: flat-timing flat-clocks flat-timing-dev flat-clocks-dev flat-cases

# every session runs, so that each figure is shown after a miss too
flat-timing:
	@mkdir -p $(FLAT_DIR)/timing
	@status=0; $(foreach mode,func shift,$(foreach corner,SS FF,\
	  $(call flat_run,scripts/flat_timing.tcl,$(mode),$(corner),$(FLAT_DIR)/timing/$(mode)_$(corner)) || status=1;)) \
	  exit $$status

flat-clocks:
	@mkdir -p $(FLAT_DIR)/clocks
	@status=0; $(foreach corner,SS FF,\
	  $(call flat_run,scripts/clock_report.tcl,func,$(corner),$(FLAT_DIR)/clocks/func_$(corner)) || status=1;) \
	  exit $$status

flat-timing-dev:
	@mkdir -p $(FLAT_DIR)/dev
	@status=0; $(foreach mode,func shift,$(foreach corner,SS FF,\
	  $(call flat_run,scripts/flat_timing.tcl,$(mode),$(corner),$(FLAT_DIR)/dev/timing_$(mode)_$(corner),$(flat_development)) \
	  || status=1;)) exit $$status

flat-clocks-dev:
	@mkdir -p $(FLAT_DIR)/dev
	@status=0; $(foreach corner,SS FF,\
	  $(call flat_run,scripts/clock_report.tcl,func,$(corner),$(FLAT_DIR)/dev/clocks_func_$(corner),$(flat_development)) \
	  || status=1;) exit $$status

# each case must fail, and with its own message: slice 5 without parasitics, a core clock of 200 ps,
# and a slice whose clock tree is half again as slow as the others
flat_case = { $(call flat_run,$(1),func,SS,$(FLAT_DIR)/cases/$(2),$(3)); } > /dev/null 2>&1; \
  if test $$? -eq 0; then echo "case $(2) passed"; status=1; \
  elif grep -q '^FAIL $(4)' $(FLAT_DIR)/cases/$(2).log; then echo "case $(2) failed as it must: $$(grep -m1 '^FAIL $(4)' $(FLAT_DIR)/cases/$(2).log)"; \
  else echo "case $(2) failed without '$(4)'"; grep '^FAIL\|^Error' $(FLAT_DIR)/cases/$(2).log; status=1; fi;

flat-cases:
	@mkdir -p $(FLAT_DIR)/cases
	@status=0; \
	  $(call flat_case,scripts/flat_timing.tcl,slice_without_parasitics,\
	    FLAT_SLICE_SPEFS="$(wordlist 1,5,$(call flat_slice_spefs,SS)) $(FLAT_CASES)/no_nets.spef $(wordlist 7,8,$(call flat_slice_spefs,SS))",unannotated nets) \
	  $(call flat_case,scripts/flat_timing.tcl,period_too_short,FLAT_SDC=$(FLAT_CASES)/period_too_short.sdc,setup slack) \
	  $(call flat_case,scripts/clock_report.tcl,late_slice_clock,FLAT_SDC=$(FLAT_CASES)/late_slice_clock.sdc,skew: slice clk) \
	  exit $$status
