# a0, b0 and b1 layouts against run r20, byte for byte
LAYOUT_DIGESTS := runs/r20_layout_digests.txt

.PHONY: layout-digests layout-digests-case
layout-digests:
	python3 scripts/check_layout_digests.py $(LAYOUT_DIGESTS)

# the comparison must fail on a b1 top with one DEF line changed, and on a missing netlist
layout-digests-case:
	mkdir -p $(BUILD)/cases/digests
	sed '5s/$$/ /' $(BUILD)/b1/nx_exchange/final.def > $(BUILD)/cases/digests/final.def
	! python3 scripts/check_layout_digests.py $(LAYOUT_DIGESTS) \
	  --replace $(BUILD)/b1/nx_exchange/final.def=$(BUILD)/cases/digests/final.def > $(BUILD)/cases/digests/changed.log
	grep "FAIL build/b1/nx_exchange/final.def: differs" $(BUILD)/cases/digests/changed.log
	! python3 scripts/check_layout_digests.py $(LAYOUT_DIGESTS) \
	  --replace $(BUILD)/nx_slice/final.v=$(BUILD)/cases/digests/none.v > $(BUILD)/cases/digests/missing.log
	grep "FAIL build/nx_slice/final.v: missing" $(BUILD)/cases/digests/missing.log
