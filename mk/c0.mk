C0_DIR := $(BUILD)/c0
C0_SRC := $(C0_DIR)/src
C0_SLICE_DIR := $(C0_DIR)/nx_slice
C0_TOP_DIR := $(C0_DIR)/nx_exchange

# the c0 sources; C0_RTL may name another tree of the same layout while they are written
C0_RTL ?= c0/rtl

include tools/c0.mk

# revision c0's bench: the b1 bench with c0's patches, in name order
c0_patches = $(sort $(wildcard c0/tb/*.patch))

# content stamp, as b1's: the bench is remade when the b1 sources or the text or the list of the patches
# change, not their dates; the b1 tree is made first, so its stamp is current
c0_stamp = +@mkdir -p $(@D) && { cat $(1); echo '$(2)'; } | sha1sum > $@.$$$$ && \
  { cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; }

$(C0_DIR)/stamps/src.sha: FORCE $(B1_SRC)/done
	$(call c0_stamp,$(B1_DIR)/stamps/src.sha $(c0_patches),$(c0_patches))

.PHONY: c0 c0-src FORCE
FORCE:

c0-src: $(C0_SRC)/done

# every patch must apply whole and without fuzz; the tree is only put in place when all of them have
$(C0_SRC)/done: $(C0_DIR)/stamps/src.sha
	rm -rf $(C0_SRC) $(C0_DIR)/src.new && mkdir -p $(C0_DIR)/src.new
	cp -r $(B1_SRC)/tb $(C0_DIR)/src.new/
	@for patch in $(c0_patches); do \
	  echo "c0: applying $$patch"; \
	  grep -q '^+++ ' $$patch || { echo "c0: $$patch changes no file"; exit 1; }; \
	  patch -d $(C0_DIR)/src.new -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $$patch \
	    || { echo "c0: $$patch does not apply"; exit 1; }; \
	done
	mv $(C0_DIR)/src.new $(C0_SRC)
	touch $@

# a0's pins, which c0 keeps: the pin section of each a0 level's routed layout, copied when its text changes, so
# that a c0 run never remakes a0; a missing a0 layout stops the run with the target that writes it
C0_A0_PINS := $(C0_DIR)/a0_pins

$(C0_A0_PINS)/%.def: FORCE
	@test -f $(BUILD)/$*/final.def || { echo "c0: no a0 layout at $(BUILD)/$*/final.def, make slice-final top-final first"; exit 1; }
	@mkdir -p $(@D)
	@sed -n '/^PINS /,/^END PINS/p' $(BUILD)/$*/final.def > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

# file lists, expanded by the inner make
C0_SLICE_RTL := $(C0_RTL)/nx_pkg.sv $$(sort $$(wildcard $(C0_RTL)/common/*.sv)) $$(sort $$(wildcard $(C0_RTL)/slice/*.sv))
C0_TOP_RTL := $(C0_RTL)/nx_pkg.sv $$(sort $$(wildcard $(C0_RTL)/common/*.sv)) $$(sort $$(wildcard $(C0_RTL)/top/*.sv))

# the slice by its own rules, with c0's synthesis and the stages where c0 differs: the floorplan puts the pins
# where a0's are and the inferred clock gates' test enables on scan_en, placement adds the spare cells, and the
# clock tree takes the banks' clock gates in place of the bank buffers
C0_SLICE_FLOW = SLICE_DIR=$(C0_SLICE_DIR) SLICE_RTL='$(C0_SLICE_RTL)' \
  SYNTHESIS='$(call C0_SYNTHESIS,flow/c0/slice_synthesis.tcl)' \
  SLICE_SYNTH_INPUTS='$(C0_SYNTH_SCRIPT) flow/c0/slice_synthesis.tcl' \
  SLICE_FLOORPLAN_SCRIPT=flow/c0/slice_floorplan.tcl SLICE_A0_PINS=$(C0_A0_PINS)/nx_slice.def \
  SLICE_FLOORPLAN_INPUTS='$(SLICE_FLOORPLAN_INPUTS) flow/c0/slice_floorplan.tcl flow/c0/a0_pins.tcl $(C0_A0_PINS)/nx_slice.def' \
  SLICE_PLACE_SCRIPT=flow/c0/slice_place.tcl \
  SLICE_PLACE_INPUTS='$(SLICE_PLACE_INPUTS) flow/c0/slice_place.tcl flow/c0/spares.tcl flow/c0/gate_report.tcl eco/procs.tcl' \
  SLICE_CTS_SCRIPT=flow/c0/slice_cts.tcl \
  SLICE_CTS_INPUTS='flow/slice/libraries.tcl flow/slice/settings.tcl flow/slice/report.tcl flow/c0/slice_cts.tcl \
    flow/c0/slice_settings.tcl flow/c0/gate_report.tcl' \
  SLICE_FINAL_SCRIPT=flow/c0/slice_finish.tcl \
  SLICE_FINAL_INPUTS='$(SLICE_FINAL_INPUTS) flow/c0/slice_finish.tcl flow/c0/gate_report.tcl' \
  SLICE_EQ_JOB=C0_EQUIVALENCE_JOB SLICE_EQ_TEMPLATE=$(C0_EQUIVALENCE_TEMPLATE)

# the top by its own rules on the c0 slice's views and layout, with a0's pins, the spare cells added after
# placement and the slices' clock trunk built of strong cells
C0_TOP_FLOW = TOP_DIR=$(C0_TOP_DIR) TOP_RTL='$(C0_TOP_RTL)' SLICE_VIEWS=$(C0_SLICE_DIR)/views \
  SLICE_GDS=$(C0_SLICE_DIR)/final.gds \
  TOP_SCRIPT_floorplan=flow/c0/top_floorplan.tcl TOP_A0_PINS=$(C0_A0_PINS)/nx_exchange.def \
  TOP_FLOORPLAN_INPUTS='$(TOP_FLOORPLAN_INPUTS) flow/c0/top_floorplan.tcl flow/c0/a0_pins.tcl $(C0_A0_PINS)/nx_exchange.def' \
  TOP_SCRIPT_place=flow/c0/top_place.tcl \
  TOP_PLACE_INPUTS='$(TOP_PLACE_INPUTS) flow/c0/top_place.tcl flow/c0/spares.tcl eco/procs.tcl' \
  TOP_SCRIPT_cts=flow/c0/top_cts.tcl TOP_CTS_INPUTS='$(TOP_CTS_INPUTS) flow/c0/top_cts.tcl'

C0_SLICE_STAGES := synth floorplan place cts route final gds views
C0_TOP_STAGES := synth floorplan scan place cts route final gds

.PHONY: $(addprefix c0-slice-,$(C0_SLICE_STAGES)) $(addprefix c0-top-,$(C0_TOP_STAGES)) c0-eq-slice c0-eq-slice-routed \
  c0-slice-outline c0-check-slice-floorplan c0-scan-shift c0-scan-shift-slice c0-scan-shift-top

c0: c0-src c0-slice-gds c0-slice-views c0-top-gds

$(addprefix c0-slice-,$(C0_SLICE_STAGES)): c0-slice-%: $(C0_A0_PINS)/nx_slice.def
	$(MAKE) slice-$* $(C0_SLICE_FLOW)

# the top's stamps read the slice's views and layout, which the slice's own rules make first
$(addprefix c0-top-,$(C0_TOP_STAGES)): c0-top-%: c0-slice-views c0-slice-gds $(C0_A0_PINS)/nx_exchange.def
	$(MAKE) top-$* $(C0_TOP_FLOW)

# equivalence of the placed and the routed slice with the c0 RTL, with the gated registers' hints
c0-eq-slice: $(C0_A0_PINS)/nx_slice.def
	$(MAKE) eq-slice $(C0_SLICE_FLOW)

c0-eq-slice-routed: $(C0_A0_PINS)/nx_slice.def
	$(MAKE) eq-slice-routed $(C0_SLICE_FLOW)

# routed utilization against the 46 % of the outline, and the floorplan and scan targets of the placed slice
c0-slice-outline: c0-slice-final
	$(MAKE) slice-outline-routed $(C0_SLICE_FLOW)

c0-check-slice-floorplan: c0-slice-place
	$(MAKE) check-slice-floorplan $(C0_SLICE_FLOW)

# every chain of both levels shifts, every clock gate held open by scan_en, on the routed netlists
c0-scan-shift: c0-scan-shift-slice c0-scan-shift-top

c0-scan-shift-slice: c0-slice-final
	$(MAKE) scan-shift-slice SCAN_SHIFT_DIR=$(C0_DIR)/scan_shift SCAN_SHIFT_SLICE_NETLIST=$(C0_SLICE_DIR)/final.v

c0-scan-shift-top: c0-top-final
	$(MAKE) scan-shift-top SCAN_SHIFT_DIR=$(C0_DIR)/scan_shift SCAN_SHIFT_SLICE_NETLIST=$(C0_SLICE_DIR)/final.v \
	  SCAN_SHIFT_TOP_NETLIST=$(C0_TOP_DIR)/final.v

# flat timing and the clock report across both levels, on the routed netlists and parasitics of the c0 flows
C0_FLAT = FLAT_DIR=$(C0_DIR)/flat FLAT_SLICE_NETLIST=$(C0_SLICE_DIR)/final.v \
  FLAT_SLICE_SPEF_SS=$(C0_SLICE_DIR)/final_slow.spef FLAT_SLICE_SPEF_FF=$(C0_SLICE_DIR)/final_fast.spef \
  FLAT_TOP_NETLIST=$(C0_TOP_DIR)/final.v FLAT_TOP_SPEF_SS=$(C0_TOP_DIR)/final_slow.spef \
  FLAT_TOP_SPEF_FF=$(C0_TOP_DIR)/final_fast.spef

.PHONY: c0-flat-timing c0-flat-clocks

c0-flat-timing: c0-top-final
	$(MAKE) flat-timing $(C0_FLAT)

c0-flat-clocks: c0-top-final
	$(MAKE) flat-clocks $(C0_FLAT)

# c0's pins are a0's: the pin section of each routed c0 level against a0's, where the pins that a0's placer left
# PLACED are the FIXED ones that c0 sets
c0_same_pins = diff <(sed -n '/^PINS /,/^END PINS/p' $(1) | sed 's/+ PLACED (/+ FIXED (/') \
  <(sed 's/+ PLACED (/+ FIXED (/' $(2)) > $(3)

.PHONY: c0-pins-check c0-pins-check-case

c0-pins-check: c0-top-final
	@status=0; for level in nx_slice nx_exchange; do \
	  if $(call c0_same_pins,$(C0_DIR)/$$level/final.def,$(C0_A0_PINS)/$$level.def,$(C0_DIR)/$$level/pins.diff); then \
	    echo "pins of $$level: as a0's"; \
	  else \
	    echo "FAIL pins of $$level differ from a0's, see $(C0_DIR)/$$level/pins.diff"; status=1; \
	  fi; \
	done; exit $$status

# the check must refuse a slice whose register bus valid pin a0 has elsewhere
c0-pins-check-case: c0-slice-final $(C0_A0_PINS)/nx_slice.def
	mkdir -p $(C0_DIR)/cases
	sed '/- reg_valid /,/ N ;/ s/\(PLACED\|FIXED\) ( \([0-9]*\) /\1 ( 1\2 /' $(C0_A0_PINS)/nx_slice.def > $(C0_DIR)/cases/a0_pins_moved.def
	! $(call c0_same_pins,$(C0_SLICE_DIR)/final.def,$(C0_DIR)/cases/a0_pins_moved.def,$(C0_DIR)/cases/pins.diff)
	grep -c '^[<>].*FIXED' $(C0_DIR)/cases/pins.diff | grep -qx 2
	@echo "c0 pins: the check refuses a moved reg_valid pin"

# c0's RTL and bench in one tree, as the grant and dispatch checks and their cases read a design's sources
C0_GRANT_ROOT := $(C0_DIR)/grant_root

$(C0_GRANT_ROOT)/done: $(C0_SRC)/done $(shell find c0/rtl -type f) designs/nx_exchange_c0.json
	rm -rf $(C0_GRANT_ROOT) && mkdir -p $(C0_GRANT_ROOT)
	cp -r c0/rtl $(C0_GRANT_ROOT)/rtl && cp -r rtl/macros $(C0_GRANT_ROOT)/rtl/
	cp -r $(C0_SRC)/tb $(C0_GRANT_ROOT)/tb
	sed -e 's|"c0/rtl/|"rtl/|' -e 's|"$(C0_SRC)/tb/|"tb/|' designs/nx_exchange_c0.json > $(C0_GRANT_ROOT)/design.json
	touch $@

.PHONY: c0-grant-check
c0-grant-check: $(C0_GRANT_ROOT)/done
	$(MAKE) grant-check grant-check-cases GRANT_DESIGN=designs/nx_exchange_c0.json GRANT_ROOT=$(C0_GRANT_ROOT) GRANT_NAME=c0 \
	  GRANT_CASES="grant_b0_three_losses:test=priority+seed=1 grant_b0_tie_order:test=workload+seed=1 \
	  dispatch_advance_inverted:test=workload+seed=1 dispatch_lowest_first:test=workload+seed=1 \
	  dispatch_model_lane_order:test=workload+seed=1 dispatch_model_not_on_way:test=workload+seed=1 \
	  grant_c0_any_grant:test=workload+seed=1 grant_c0_pointer_always:test=workload+seed=1 \
	  grant_c0_lost_twice_stuck:test=workload+seed=1 grant_c0_pointer_bit1_low:test=workload+seed=1"

# constraints and taps before routing, at both levels
.PHONY: c0-slice-early c0-top-early
c0-slice-early: c0-slice-place
	signoff run signoff/nx_slice_c0.toml --early $(C0_SLICE_DIR)/place/placed.def --out $(BUILD)/signoff_early_slice_c0

c0-top-early: c0-top-place
	signoff run signoff/nx_exchange_c0.toml --early $(C0_TOP_DIR)/placed.def --out $(BUILD)/signoff_early_top_c0

# pictures of the routed levels
.PHONY: c0-pictures
c0-pictures: runs/nx_slice_c0_routed.png runs/nx_exchange_c0_routed.png

runs/nx_slice_c0_routed.png: $(C0_SLICE_DIR)/final.def flow/slice/routed_picture.tcl
	$(slice_env) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/slice/routed_picture.tcl > $(C0_SLICE_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(C0_SLICE_DIR)/routed_picture.log; exit 1; }

runs/nx_exchange_c0_routed.png: $(C0_TOP_DIR)/final.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(C0_TOP_DIR)/routed_picture.log 2>&1
	test -s $@

# c0 keeps a0's macros and grid at both levels
.PHONY: c0-macros-grid
c0-macros-grid:
	@mkdir -p $(FROZEN_DIR)
	@status=0; \
	  $(call frozen_compare,$(FROZEN_A0_SLICE),$(C0_SLICE_DIR)/final.def,$(FROZEN_SLICE_MACROS),c0_slice,the c0 slice flow) || status=1; \
	  $(call frozen_compare,$(FROZEN_A0_TOP),$(C0_TOP_DIR)/final.def,$(FROZEN_TOP_MACROS),c0_top,the c0 top flow) || status=1; \
	  exit $$status

# the top's own drop with the c0 slices' current drawn at their feed points, and the split against both limits
.PHONY: c0-ir-top c0-ir-check
C0_IR = IR_DIR=$(BUILD)/ir_split_c0 IR_TOP_DEF=$(C0_TOP_DIR)/final.def IR_SLICE_LEF=$(C0_SLICE_DIR)/views/nx_slice.lef \
  IR_SLICE_RUN=$(BUILD)/signoff/nx_slice_c0 IR_TOP_RUN=$(BUILD)/signoff/nx_exchange_c0

c0-ir-top:
	$(MAKE) ir-top $(C0_IR)

c0-ir-check:
	$(MAKE) ir-check $(C0_IR)

# channels between slices and the SLVT share of c0's layouts
.PHONY: c0-targets
c0-targets:
	$(MAKE) targets TARGETS_DIR=$(C0_DIR)/targets TARGETS_SLICE_DEF=$(C0_SLICE_DIR)/final.def \
	  TARGETS_SLICE_LEF=$(C0_SLICE_DIR)/views/nx_slice.lef TARGETS_TOP_DEF=$(C0_TOP_DIR)/final.def
