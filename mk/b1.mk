B1_DIR := $(BUILD)/b1
B1_SRC := $(B1_DIR)/src

# revision b1 on the b0 sources: the RTL patches first, then the bench's, each set in name order
b1_patches = $(sort $(wildcard eco/b1/rtl/*.patch)) $(sort $(wildcard eco/b1/tb/*.patch))

# content stamp, as b0's: the source tree is remade when the b0 sources or the text or the list of the
# patches change, not their dates; the b0 tree is made first, so its stamp is current
b1_stamp = +@mkdir -p $(@D) && { cat $(1); echo '$(2)'; } | sha1sum > $@.$$$$ && \
  { cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; }

$(B1_DIR)/stamps/src.sha: FORCE $(B0_SRC)/done
	$(call b1_stamp,$(B0_DIR)/stamps/src.sha $(b1_patches),$(b1_patches))

.PHONY: b1-src b1-synth FORCE
FORCE:

b1-src: $(B1_SRC)/done

# every patch must apply whole and without fuzz; the tree is only put in place when all of them have
$(B1_SRC)/done: $(B1_DIR)/stamps/src.sha
	rm -rf $(B1_SRC) $(B1_DIR)/src.new && mkdir -p $(B1_DIR)/src.new
	cp -r $(addprefix $(B0_SRC)/,rtl tb designs design.json) $(B1_DIR)/src.new/
	@for patch in $(b1_patches); do \
	  echo "b1: applying $$patch"; \
	  grep -q '^+++ ' $$patch || { echo "b1: $$patch changes no file"; exit 1; }; \
	  patch -d $(B1_DIR)/src.new -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $$patch \
	    || { echo "b1: $$patch does not apply"; exit 1; }; \
	done
	mv $(B1_DIR)/src.new $(B1_SRC)
	touch $@

# synthesis of the top alone, with the b0 targets and settings on the patched sources; the file list is
# expanded by the inner make, after the source tree exists
B1_TOP_RTL := $(B1_SRC)/rtl/nx_pkg.sv $$(sort $$(wildcard $(B1_SRC)/rtl/common/*.sv)) \
  $$(sort $$(wildcard $(B1_SRC)/rtl/top/*.sv))

# the top reads a copy of the a0 slice's slow timing view, as b0's does, because b1 changes no slice
B1_SLICE_VIEW := $(B1_DIR)/nx_exchange/a0_slice_views/nx_slice_slow.lib

$(B1_SLICE_VIEW): FORCE
	@test -f $(B0_SLICE_VIEW_A0) || { echo "b1: no a0 slice view at $(B0_SLICE_VIEW_A0), make slice-views first"; exit 1; }
	mkdir -p $(@D)
	cmp -s $(B0_SLICE_VIEW_A0) $@ || cp $(B0_SLICE_VIEW_A0) $@

b1-synth: $(B1_SRC)/done $(B1_SLICE_VIEW)
	$(MAKE) top-synth B1_SYNTHESIS=1 TOP_DIR=$(B1_DIR)/nx_exchange TOP_RTL='$(B1_TOP_RTL)' SLICE_SLOW_LIB=$(B1_SLICE_VIEW)

# later steps read the b1 netlist, which is replaced only when its text changes; the synthesis run makes it
# by the top's own rule
ifndef B1_SYNTHESIS
$(B1_DIR)/nx_exchange/nx_exchange.v: b1-synth
	+@:
endif
