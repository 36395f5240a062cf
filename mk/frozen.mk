FROZEN_DIR := $(BUILD)/frozen
FROZEN_CASES := tests/cases
frozen_check = python3 scripts/check_macros_grid.py

# masters that stay frozen at each level
FROZEN_SLICE_MACROS = $(SLICE_MACROS)
FROZEN_TOP_MACROS := nx_slice

# each revision is held to the routed layout that its ECO started from; the layouts are read where their
# flows write them and never made here
FROZEN_A0_SLICE ?= $(ECO_SLICE_A0)/final.def
FROZEN_A0_TOP ?= $(ECO_TOP_A0)/final.def
FROZEN_B0_SLICE ?= $(ECO_SLICE_DIR)/final.def
FROZEN_B0_TOP ?= $(ECO_TOP_DIR)/final.def
FROZEN_B1_TOP ?= $(ECO_B1_DIR)/final.def

# the bad cases edit a copy of the placed slice, which the landing checks write as well
FROZEN_CASE_DEF ?= $(BUILD)/nx_slice/place/placed.def
FROZEN_CASE_NAMES := moved_macro cut_strap

.PHONY: macros-grid-b0 macros-grid-b1 macros-grid-cases

# start, final, masters, report name, what writes the final
frozen_compare = if test ! -f $(2); then echo "FAIL macros_grid: no $(2), which $(5) writes"; false; else \
  $(frozen_check) --start $(1) --final $(2) --macro $(3) | tee $(FROZEN_DIR)/$(4).txt; test $${PIPESTATUS[0]} -eq 0; fi

# both levels are compared even when the first differs
macros-grid-b0:
	@mkdir -p $(FROZEN_DIR)
	@status=0; \
	  $(call frozen_compare,$(FROZEN_A0_SLICE),$(FROZEN_B0_SLICE),$(FROZEN_SLICE_MACROS),b0_slice,the b0 slice ECO) || status=1; \
	  $(call frozen_compare,$(FROZEN_A0_TOP),$(FROZEN_B0_TOP),$(FROZEN_TOP_MACROS),b0_top,the b0 top ECO) || status=1; \
	  exit $$status

# revision b1 changes the top alone
macros-grid-b1:
	@mkdir -p $(FROZEN_DIR)
	@$(call frozen_compare,$(FROZEN_B0_TOP),$(FROZEN_B1_TOP),$(FROZEN_TOP_MACROS),b1_top,the b1 top ECO)

# the unedited layout must match itself, and each edited copy must be refused (status 1) with a message
# that names what was edited
macros-grid-cases: $(FROZEN_CASE_DEF)
	@mkdir -p $(FROZEN_DIR)/cases
	@$(frozen_check) --start $< --final $< --macro $(FROZEN_SLICE_MACROS) > $(FROZEN_DIR)/cases/unedited.txt \
	  || { cat $(FROZEN_DIR)/cases/unedited.txt; echo "FAIL macros-grid-cases: $< does not match itself"; exit 1; }
	@tail -1 $(FROZEN_DIR)/cases/unedited.txt
	@for name in $(FROZEN_CASE_NAMES); do \
	  case=$(FROZEN_CASES)/macros_grid_$$name.txt; edited=$(FROZEN_DIR)/cases/$$name.def; log=$(FROZEN_DIR)/cases/$$name.txt; \
	  $(frozen_check) --start $< --apply $$case --write $$edited || exit 1; \
	  $(frozen_check) --start $< --final $$edited --macro $(FROZEN_SLICE_MACROS) > $$log; status=$$?; \
	  test $$status -eq 1 || { cat $$log; echo "FAIL macros-grid-cases: $$name ended with status $$status, not 1"; exit 1; }; \
	  sed -n 's/^expect //p' $$case | while IFS= read -r expected; do \
	    grep '^FAIL' $$log | grep -F -- "$$expected" || { echo "FAIL macros-grid-cases: $$name does not report \"$$expected\""; exit 1; }; \
	  done || { cat $$log; exit 1; }; \
	done
	@echo "PASS macros-grid-cases: the unedited layout matches itself and every edited copy is refused"
