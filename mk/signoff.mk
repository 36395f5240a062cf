SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_STATUS := $(BUILD)/signoff_status

# the four revisions of every level from the RTL to GDS, the sign-off command on each, then the own checks and
# the hand-off views; a failing step is recorded and the rest still run, and the target fails at the end. Once
# a0 is built, b0 and b1 (ECOs on a0's layouts) and c0 (from its RTL, on a0's pins) run side by side, each step's
# make serial within itself; whole sign-off runs of the top level take a lock, so that one runs at a time
.PHONY: signoff signoff-slice signoff-top signoff-own signoff-b0-slice signoff-b0-top signoff-b0-own signoff-b1-top \
  signoff-b1-own signoff-c0-slice signoff-c0-top signoff-c0-own signoff-handoff signoff-summary

SIGNOFF_STEPS := slice_build slice_signoff top_build top_signoff targets ir-top ir-check flat-timing flat-clocks \
  scan-shift reset-unknowns b0_slice_build b0_slice_signoff b0_top_build b0_top_signoff b0_flat-timing \
  b0_flat-clocks b0_scan-shift b0_reset-unknowns b0_eq b0_macros-grid b1_top_build b1_top_signoff b1_flat-timing \
  b1_flat-clocks b1_scan-shift b1_reset-unknowns b1_eq b1_macros-grid layout-digests c0_slice_build c0_slice_signoff \
  c0_top_build c0_top_signoff c0_flat-timing c0_flat-clocks c0_scan-shift c0_reset-unknowns c0_unknowns-gates c0_eq \
  c0_rtl-eq c0_ir-top c0_ir-check c0_macros-grid c0_pins handoff_a0 handoff_b0 handoff_b1 handoff_c0

# a step's make target or command, its log and its status file
signoff_step = { $(2); } > $(SIGNOFF_STATUS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_STATUS)/$(1)

# a whole sign-off run of a top level, one at a time
SIGNOFF_TOP_RUN = flock $(SIGNOFF_STATUS)/top.lock signoff run

signoff:
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j2 signoff-summary

signoff-slice:
	mkdir -p $(SIGNOFF_STATUS)
	$(call signoff_step,slice_build,$(MAKE) -j1 slice-gds slice-views slice-routed-picture)
	$(call signoff_step,slice_signoff,signoff run signoff/nx_slice.toml --out $(SIGNOFF_DIR)/nx_slice $(SIGNOFF_FLAGS)); tail -3 $(SIGNOFF_STATUS)/slice_signoff.log

signoff-top: signoff-slice
	$(call signoff_step,top_build,$(MAKE) -j1 top-gds top-routed-picture)
	$(call signoff_step,top_signoff,$(SIGNOFF_TOP_RUN) signoff/nx_exchange.toml --out $(SIGNOFF_DIR)/nx_exchange $(SIGNOFF_FLAGS)); tail -3 $(SIGNOFF_STATUS)/top_signoff.log

# own checks of what the command does not measure, on the runs above
signoff-own: signoff-top
	for check in targets ir-top ir-check flat-timing flat-clocks; do \
	  $(call signoff_step,$$check,$(MAKE) -j1 $$check); \
	done
	$(call signoff_step,scan-shift,$(MAKE) -j1 scan-shift SCAN_SHIFT_SLICE_NETLIST=$(BUILD)/nx_slice/final.v \
	  SCAN_SHIFT_TOP_NETLIST=$(BUILD)/nx_exchange/final.v)
	$(call signoff_step,reset-unknowns,$(MAKE) -j1 reset-unknowns)

# SIGNOFF_FLAGS=--release applies the release bars to every run
SIGNOFF_FLAGS ?=

# revision b0 by its ECO scripts on the routed a0 databases, then as a0; until runs/signoff.csv holds b0's
# figures, B0_RECORD=--record writes them in place of the comparison
B0_RECORD ?=
signoff-b0-slice: signoff-own
	$(call signoff_step,b0_slice_build,$(MAKE) -j1 b0-slice)
	$(call signoff_step,b0_slice_signoff,signoff run signoff/nx_slice_b0.toml --out $(SIGNOFF_DIR)/nx_slice_b0 $(SIGNOFF_FLAGS) $(B0_RECORD)); tail -3 $(SIGNOFF_STATUS)/b0_slice_signoff.log

signoff-b0-top: signoff-b0-slice
	$(call signoff_step,b0_top_build,$(MAKE) -j1 b0-top)
	$(call signoff_step,b0_top_signoff,$(SIGNOFF_TOP_RUN) signoff/nx_exchange_b0.toml --out $(SIGNOFF_DIR)/nx_exchange_b0 $(SIGNOFF_FLAGS) $(B0_RECORD)); tail -3 $(SIGNOFF_STATUS)/b0_top_signoff.log

B0_FLAT = FLAT_DIR=$(BUILD)/flat_b0 FLAT_SLICE_NETLIST=$(SIGNOFF_DIR)/nx_slice_b0/layout/final.v \
  FLAT_SLICE_SPEF_SS=$(SIGNOFF_DIR)/nx_slice_b0/parasitics/SS.spef FLAT_SLICE_SPEF_FF=$(SIGNOFF_DIR)/nx_slice_b0/parasitics/FF.spef \
  FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/nx_exchange_b0/layout/final.v FLAT_TOP_SPEF_SS=$(SIGNOFF_DIR)/nx_exchange_b0/parasitics/SS.spef \
  FLAT_TOP_SPEF_FF=$(SIGNOFF_DIR)/nx_exchange_b0/parasitics/FF.spef

signoff-b0-own: signoff-b0-top
	for check in flat-timing flat-clocks; do \
	  $(call signoff_step,b0_$$check,$(MAKE) -j1 $$check $(B0_FLAT)); \
	done
	$(call signoff_step,b0_scan-shift,$(MAKE) -j1 scan-shift-b0)
	$(call signoff_step,b0_reset-unknowns,$(MAKE) -j1 reset-unknowns-b0)
	$(call signoff_step,b0_eq,$(MAKE) -j1 eq-b0)
	$(call signoff_step,b0_macros-grid,$(MAKE) -j1 macros-grid-b0)

# revision b1 by its metal-only script on the routed b0 top, with the b0 slices, then the a0, b0 and b1 layouts and
# netlists against run r20's; B1_RECORD as B0_RECORD
B1_RECORD ?=
signoff-b1-top: signoff-b0-own
	$(call signoff_step,b1_top_build,$(MAKE) -j1 b1-top)
	$(call signoff_step,b1_top_signoff,$(SIGNOFF_TOP_RUN) signoff/nx_exchange_b1.toml --out $(SIGNOFF_DIR)/nx_exchange_b1 $(SIGNOFF_FLAGS) $(B1_RECORD)); tail -3 $(SIGNOFF_STATUS)/b1_top_signoff.log

B1_FLAT = FLAT_DIR=$(BUILD)/flat_b1 FLAT_SLICE_NETLIST=$(SIGNOFF_DIR)/nx_slice_b0/layout/final.v \
  FLAT_SLICE_SPEF_SS=$(SIGNOFF_DIR)/nx_slice_b0/parasitics/SS.spef FLAT_SLICE_SPEF_FF=$(SIGNOFF_DIR)/nx_slice_b0/parasitics/FF.spef \
  FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/nx_exchange_b1/layout/final.v FLAT_TOP_SPEF_SS=$(SIGNOFF_DIR)/nx_exchange_b1/parasitics/SS.spef \
  FLAT_TOP_SPEF_FF=$(SIGNOFF_DIR)/nx_exchange_b1/parasitics/FF.spef

signoff-b1-own: signoff-b1-top
	for check in flat-timing flat-clocks; do \
	  $(call signoff_step,b1_$$check,$(MAKE) -j1 $$check $(B1_FLAT)); \
	done
	$(call signoff_step,b1_scan-shift,$(MAKE) -j1 scan-shift-b1)
	$(call signoff_step,b1_reset-unknowns,$(MAKE) -j1 reset-unknowns-b1)
	$(call signoff_step,b1_eq,$(MAKE) -j1 eq-b1)
	$(call signoff_step,b1_macros-grid,$(MAKE) -j1 macros-grid-b1)
	$(call signoff_step,layout-digests,$(MAKE) -j1 layout-digests)

# revision c0 from its own RTL on a0's pins, with its own checks, beside b0 and b1; C0_RECORD as B0_RECORD
C0_RECORD ?=
signoff-c0-slice: signoff-slice
	$(call signoff_step,c0_slice_build,$(MAKE) -j1 c0-src c0-slice-gds c0-slice-views runs/nx_slice_c0_routed.png)
	$(call signoff_step,c0_slice_signoff,signoff run signoff/nx_slice_c0.toml --out $(SIGNOFF_DIR)/nx_slice_c0 $(SIGNOFF_FLAGS) $(C0_RECORD)); tail -3 $(SIGNOFF_STATUS)/c0_slice_signoff.log

signoff-c0-top: signoff-c0-slice signoff-top
	$(call signoff_step,c0_top_build,$(MAKE) -j1 c0-top-gds c0-pictures)
	$(call signoff_step,c0_top_signoff,$(SIGNOFF_TOP_RUN) signoff/nx_exchange_c0.toml --out $(SIGNOFF_DIR)/nx_exchange_c0 $(SIGNOFF_FLAGS) $(C0_RECORD)); tail -3 $(SIGNOFF_STATUS)/c0_top_signoff.log

C0_SIGNOFF_FLAT = FLAT_DIR=$(BUILD)/flat_c0 FLAT_SLICE_NETLIST=$(SIGNOFF_DIR)/nx_slice_c0/layout/final.v \
  FLAT_SLICE_SPEF_SS=$(SIGNOFF_DIR)/nx_slice_c0/parasitics/SS.spef FLAT_SLICE_SPEF_FF=$(SIGNOFF_DIR)/nx_slice_c0/parasitics/FF.spef \
  FLAT_TOP_NETLIST=$(SIGNOFF_DIR)/nx_exchange_c0/layout/final.v FLAT_TOP_SPEF_SS=$(SIGNOFF_DIR)/nx_exchange_c0/parasitics/SS.spef \
  FLAT_TOP_SPEF_FF=$(SIGNOFF_DIR)/nx_exchange_c0/parasitics/FF.spef

signoff-c0-own: signoff-c0-top
	for check in flat-timing flat-clocks; do \
	  $(call signoff_step,c0_$$check,$(MAKE) -j1 $$check $(C0_SIGNOFF_FLAT)); \
	done
	$(call signoff_step,c0_scan-shift,$(MAKE) -j1 c0-scan-shift)
	$(call signoff_step,c0_reset-unknowns,$(MAKE) -j1 reset-unknowns-c0)
	$(call signoff_step,c0_unknowns-gates,$(MAKE) -j1 reset-unknowns-c0-gates)
	$(call signoff_step,c0_eq,$(MAKE) -j1 c0-eq-slice-routed)
	$(call signoff_step,c0_rtl-eq,$(MAKE) -j1 c0-rtl-eq)
	$(call signoff_step,c0_ir-top,$(MAKE) -j1 c0-ir-top)
	$(call signoff_step,c0_ir-check,$(MAKE) -j1 c0-ir-check)
	$(call signoff_step,c0_macros-grid,$(MAKE) -j1 c0-macros-grid)
	$(call signoff_step,c0_pins,$(MAKE) -j1 c0-pins-check)

signoff-handoff: signoff-c0-own signoff-b1-own
	$(call signoff_step,handoff_a0,$(MAKE) -j1 handoff REV=a0)
	$(call signoff_step,handoff_b0,$(MAKE) -j1 handoff REV=b0)
	$(call signoff_step,handoff_b1,$(MAKE) -j1 handoff REV=b1)
	$(call signoff_step,handoff_c0,$(MAKE) -j1 handoff REV=c0)

signoff-summary: signoff-handoff
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); \
	  printf '%-18s %s\n' $$step "$$([ "$$status" = 0 ] && echo passed || echo "failed ($$status)")"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; grep -h '^SIGNOFF ' $(SIGNOFF_STATUS)/*signoff.log; exit $$failed
