B0_DIR := $(BUILD)/b0
B0_SRC := $(B0_DIR)/src

# the RTL patches first, then the bench's, each set in name order
b0_patches = $(sort $(wildcard eco/rtl/*.patch)) $(sort $(wildcard eco/tb/*.patch))
# revision c0's design files are not b0's sources
b0_sources = $(shell LC_ALL=C find rtl tb designs -type f -not -name '*_c0.json' | LC_ALL=C sort) design.json

# content stamp, as in the slice flow: the source tree is remade when the text or the list of the sources
# or patches changes, not their dates
b0_stamp = +@mkdir -p $(@D) && { cat $(1); echo '$(2)'; } | sha1sum > $@.$$$$ && \
  { cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; }

$(B0_DIR)/stamps/src.sha: FORCE
	$(call b0_stamp,$(b0_sources) $(b0_patches),$(b0_sources) $(b0_patches))

.PHONY: b0-src b0-synth FORCE
FORCE:

b0-src: $(B0_SRC)/done

# every patch must apply whole and without fuzz; the tree is only put in place when all of them have
$(B0_SRC)/done: $(B0_DIR)/stamps/src.sha
	rm -rf $(B0_SRC) $(B0_DIR)/src.new && mkdir -p $(B0_DIR)/src.new
	cp -r rtl tb designs design.json $(B0_DIR)/src.new/
	@for patch in $(b0_patches); do \
	  echo "b0: applying $$patch"; \
	  grep -q '^+++ ' $$patch || { echo "b0: $$patch changes no file"; exit 1; }; \
	  patch -d $(B0_DIR)/src.new -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $$patch \
	    || { echo "b0: $$patch does not apply"; exit 1; }; \
	done
	mv $(B0_DIR)/src.new $(B0_SRC)
	touch $@

# synthesis with the a0 targets and settings on the patched sources; the file lists are expanded by the
# inner make, after the source tree exists
B0_SLICE_RTL := $(B0_SRC)/rtl/nx_pkg.sv $$(sort $$(wildcard $(B0_SRC)/rtl/common/*.sv)) \
  $$(sort $$(wildcard $(B0_SRC)/rtl/slice/*.sv))
B0_TOP_RTL := $(B0_SRC)/rtl/nx_pkg.sv $$(sort $$(wildcard $(B0_SRC)/rtl/common/*.sv)) \
  $$(sort $$(wildcard $(B0_SRC)/rtl/top/*.sv))

# the top reads a copy of the a0 slice's slow timing view, because ECO 1 moves no slice pin and a copy keeps
# this run from remaking the a0 slice
B0_SLICE_VIEW_A0 := $(BUILD)/nx_slice/views/nx_slice_slow.lib
B0_SLICE_VIEW := $(B0_DIR)/nx_exchange/a0_slice_views/nx_slice_slow.lib

$(B0_SLICE_VIEW): FORCE
	@test -f $(B0_SLICE_VIEW_A0) || { echo "b0: no a0 slice view at $(B0_SLICE_VIEW_A0), make slice-views first"; exit 1; }
	mkdir -p $(@D)
	cmp -s $(B0_SLICE_VIEW_A0) $@ || cp $(B0_SLICE_VIEW_A0) $@

b0-synth: $(B0_SRC)/done $(B0_SLICE_VIEW)
	$(MAKE) slice-synth B0_SYNTHESIS=1 SLICE_DIR=$(B0_DIR)/nx_slice SLICE_RTL='$(B0_SLICE_RTL)'
	$(MAKE) top-synth B0_SYNTHESIS=1 TOP_DIR=$(B0_DIR)/nx_exchange TOP_RTL='$(B0_TOP_RTL)' SLICE_SLOW_LIB=$(B0_SLICE_VIEW)

# the ECO scripts read both b0 netlists; each is replaced only when its text changes, so the ECO reruns
# only then; the synthesis runs themselves make the netlists by the levels' own rules
ifndef B0_SYNTHESIS
$(B0_DIR)/nx_slice/synth/nx_slice.v $(B0_DIR)/nx_exchange/nx_exchange.v: b0-synth
	+@:
endif
