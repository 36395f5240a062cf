HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# routed databases of each level and revision, and the slice views that its flow writes beside them;
# revision b1 changes the top alone, in metal, so its slices are the b0 slices; c0 is built anew
handoff_slice_a0 := $(BUILD)/nx_slice
handoff_slice_b0 := $(BUILD)/b0/nx_slice
handoff_slice_b1 := $(BUILD)/b0/nx_slice
handoff_top_a0 := $(BUILD)/nx_exchange
handoff_top_b0 := $(BUILD)/b0/nx_exchange
handoff_top_b1 := $(BUILD)/b1/nx_exchange
handoff_slice_c0 := $(BUILD)/c0/nx_slice
handoff_top_c0 := $(BUILD)/c0/nx_exchange
handoff_slice := $(handoff_slice_$(REV))
handoff_top := $(handoff_top_$(REV))
HANDOFF_SLICE_VIEWS ?= $(handoff_slice)/views

# where each revision's databases come from, named when they are missing
handoff_writer_a0 := make slice-gds slice-views top-gds
handoff_writer_b0 := make b0-slice b0-top
handoff_writer_b1 := make b0-slice b0-top b1-top
handoff_writer_c0 := make c0

handoff_out := $(HANDOFF_DIR)/$(REV)
handoff_work := $(HANDOFF_DIR)/work/$(REV)

handoff_inputs := $(handoff_slice)/final.v $(foreach level,$(handoff_slice) $(handoff_top),$(addprefix $(level)/,final.odb \
  final.gds $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef))) \
  $(HANDOFF_SLICE_VIEWS)/nx_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/nx_slice_$(corner).lib)

# each file of a pair is written from the other, so it must be the newer one, or it belongs to an earlier layout
handoff_order := $(foreach view,nx_slice.lef $(foreach corner,$(HANDOFF_CORNERS),nx_slice_$(corner).lib),\
  $(HANDOFF_SLICE_VIEWS)/$(view):$(handoff_slice)/final.odb) $(handoff_slice)/final.gds:$(handoff_slice)/final.odb \
  $(handoff_top)/final.gds:$(handoff_top)/final.odb $(handoff_top)/final.gds:$(handoff_slice)/final.gds

# constraints by level and mode; the slice's file holds both modes
handoff_sdc_nx_slice_func := constraints/nx_slice.sdc
handoff_sdc_nx_slice_shift := constraints/nx_slice.sdc
handoff_sdc_nx_exchange_func := constraints/nx_exchange.sdc
handoff_sdc_nx_exchange_shift := constraints/nx_exchange_shift.sdc

# the views of one level, as the manifest lists them
handoff_views = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

.PHONY: handoff handoff-case FORCE
FORCE:

# the flows may rewrite a database while the hand-off reads it, which the stamp then shows
handoff: $(handoff_out)/nx_slice/MANIFEST $(handoff_out)/nx_exchange/MANIFEST
	@stat -c '%n %s %Y' $(handoff_inputs) | sha1sum | cmp -s - $(handoff_work)/inputs.sha \
	  || { echo "handoff: the $(REV) databases changed while the hand-off was written; run it again"; exit 1; }
	@cat $^

# the hand-off packs what the flows have written and never reruns a flow stage, so its inputs are no
# prerequisites; a stamp of their names, sizes and dates stands in for them
$(handoff_work)/inputs.sha: FORCE
	@case "$(REV)" in a0|b0|b1|c0) ;; *) echo "handoff: REV must be a0, b0, b1 or c0, not '$(REV)'"; exit 1;; esac
	@missing=0; for file in $(handoff_inputs); do \
	  test -s $$file || { echo "handoff: $(REV) has no $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "handoff: the $(REV) databases are not all there yet; $(handoff_writer_$(REV)) writes them"; exit 1; }
	@for pair in $(handoff_order); do \
	  test $${pair%%:*} -nt $${pair#*:} || { echo "handoff: $${pair%%:*} is older than $${pair#*:}"; exit 1; }; \
	done
	+@mkdir -p $(@D) && stat -c '%n %s %Y' $(handoff_inputs) | sha1sum > $@.$$$$ && \
	  { cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; }

# layout, netlist and parasitics as the flows wrote them, and the slice's own views
$(handoff_work)/nx_slice/copied: $(handoff_work)/inputs.sha
	mkdir -p $(@D) $(handoff_out)/nx_slice
	cp $(handoff_slice)/final.gds $(handoff_out)/nx_slice/nx_slice.gds
	cp $(handoff_slice)/final.v $(handoff_out)/nx_slice/nx_slice.v
	cp $(HANDOFF_SLICE_VIEWS)/nx_slice.lef $(handoff_out)/nx_slice/nx_slice.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(handoff_slice)/final_$$corner.spef $(handoff_out)/nx_slice/nx_slice_$$corner.spef && \
	  cp $(HANDOFF_SLICE_VIEWS)/nx_slice_$$corner.lib $(handoff_out)/nx_slice/nx_slice_$$corner.lib || exit 1; \
	done
	touch $@

$(handoff_work)/nx_exchange/copied: $(handoff_work)/inputs.sha
	mkdir -p $(@D) $(handoff_out)/nx_exchange
	cp $(handoff_top)/final.gds $(handoff_out)/nx_exchange/nx_exchange.gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(handoff_top)/final_$$corner.spef $(handoff_out)/nx_exchange/nx_exchange_$$corner.spef || exit 1; \
	done
	touch $@

# libraries of the top by corner: the kit's cells and the slice's view of the same revision
handoff_top_libs_slow = $(TOP_KIT_LIBS) $(HANDOFF_SLICE_VIEWS)/nx_slice_slow.lib
handoff_top_libs_typical = $(subst _SS_,_TT_,$(TOP_KIT_LIBS)) $(HANDOFF_SLICE_VIEWS)/nx_slice_typical.lib
handoff_top_libs_fast = $(TOP_KIT_FAST_LIBS) $(HANDOFF_SLICE_VIEWS)/nx_slice_fast.lib
handoff_top_env = TOP_LEFS="$(TOP_CELL_LEFS) $(HANDOFF_SLICE_VIEWS)/nx_slice.lef" TOP_LIBS="$(handoff_top_libs_$(1))"

# timing views of the top, one corner a session; the abstract and the netlist come with the slow one
$(handoff_out)/nx_exchange/nx_exchange.lef $(handoff_out)/nx_exchange/nx_exchange.v: $(handoff_out)/nx_exchange/nx_exchange_slow.lib ;

$(handoff_out)/nx_exchange/nx_exchange_%.lib: $(handoff_work)/inputs.sha flow/top/views.tcl flow/top/libraries.tcl \
  flow/slice/abstract.tcl $(handoff_sdc_nx_exchange_func)
	mkdir -p $(handoff_work)/nx_exchange $(@D)
	$(call handoff_top_env,$*) TOP_VIEWS_DIR=$(handoff_work)/nx_exchange TOP_CORNER=$* TOP_SDC=$(handoff_sdc_nx_exchange_func) \
	  TOP_ROUTED=$(handoff_top)/final.odb TOP_SPEF=$(handoff_top)/final_$*.spef \
	  $(call LAYOUT,flow/top/views.tcl,,$(handoff_work)/nx_exchange/views_$*.log) > /dev/null \
	  || { tail -20 $(handoff_work)/nx_exchange/views_$*.log; exit 1; }
	cp $(handoff_work)/nx_exchange/nx_exchange_$*.lib $@
	if [ $* = slow ]; then cp $(handoff_work)/nx_exchange/nx_exchange.lef $(handoff_work)/nx_exchange/nx_exchange.v $(@D)/; fi

# constraints of each mode, with the port budgets resolved against the routed tree at the slow corner
$(handoff_out)/nx_slice/nx_slice_%.sdc: $(handoff_work)/inputs.sha scripts/handoff_sdc.tcl flow/slice/libraries.tcl \
  $(handoff_sdc_nx_slice_func)
	mkdir -p $(handoff_work)/nx_slice $(@D)
	$(slice_env) HANDOFF_LIBRARIES=flow/slice/libraries.tcl HANDOFF_MODE=$* HANDOFF_SDC=$(handoff_sdc_nx_slice_$*) \
	  HANDOFF_ROUTED=$(handoff_slice)/final.odb HANDOFF_SPEF=$(handoff_slice)/final_slow.spef HANDOFF_OUT=$@ \
	  $(call LAYOUT,scripts/handoff_sdc.tcl,,$(handoff_work)/nx_slice/sdc_$*.log) > /dev/null \
	  || { tail -20 $(handoff_work)/nx_slice/sdc_$*.log; exit 1; }

$(handoff_out)/nx_exchange/nx_exchange_%.sdc: $(handoff_work)/inputs.sha scripts/handoff_sdc.tcl flow/top/libraries.tcl \
  $(handoff_sdc_nx_exchange_func) $(handoff_sdc_nx_exchange_shift)
	mkdir -p $(handoff_work)/nx_exchange $(@D)
	$(call handoff_top_env,slow) HANDOFF_LIBRARIES=flow/top/libraries.tcl HANDOFF_MODE=$* \
	  HANDOFF_SDC=$(handoff_sdc_nx_exchange_$*) HANDOFF_ROUTED=$(handoff_top)/final.odb \
	  HANDOFF_SPEF=$(handoff_top)/final_slow.spef HANDOFF_OUT=$@ \
	  $(call LAYOUT,scripts/handoff_sdc.tcl,,$(handoff_work)/nx_exchange/sdc_$*.log) > /dev/null \
	  || { tail -20 $(handoff_work)/nx_exchange/sdc_$*.log; exit 1; }

# the manifest is written only when every view is there and not empty
$(handoff_out)/nx_slice/MANIFEST: $(handoff_work)/nx_slice/copied $(foreach mode,$(HANDOFF_MODES),$(handoff_out)/nx_slice/nx_slice_$(mode).sdc) \
  scripts/handoff_manifest.sh
	scripts/handoff_manifest.sh $(@D) $(REV) $(call handoff_views,nx_slice)

$(handoff_out)/nx_exchange/MANIFEST: $(handoff_work)/nx_exchange/copied $(handoff_out)/nx_exchange/nx_exchange.lef \
  $(handoff_out)/nx_exchange/nx_exchange.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)/nx_exchange/nx_exchange_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(handoff_out)/nx_exchange/nx_exchange_$(mode).sdc) scripts/handoff_manifest.sh
	scripts/handoff_manifest.sh $(@D) $(REV) $(call handoff_views,nx_exchange)

# the manifest must refuse a folder with a view emptied and another removed, naming both
handoff-case:
	rm -rf $(HANDOFF_DIR)/cases && mkdir -p $(HANDOFF_DIR)/cases/nx_slice
	echo "VERSION 5.8 ;" > $(HANDOFF_DIR)/cases/nx_slice/nx_slice.lef
	: > $(HANDOFF_DIR)/cases/nx_slice/nx_slice_shift.sdc
	! scripts/handoff_manifest.sh $(HANDOFF_DIR)/cases/nx_slice case nx_slice.lef nx_slice_shift.sdc nx_slice.gds \
	  > $(HANDOFF_DIR)/cases/manifest.log
	grep -x "FAIL $(HANDOFF_DIR)/cases/nx_slice/nx_slice_shift.sdc: empty" $(HANDOFF_DIR)/cases/manifest.log
	grep -x "FAIL $(HANDOFF_DIR)/cases/nx_slice/nx_slice.gds: missing" $(HANDOFF_DIR)/cases/manifest.log
	test ! -e $(HANDOFF_DIR)/cases/nx_slice/MANIFEST
