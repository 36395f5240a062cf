IR_DIR := $(BUILD)/ir_split
IR_CASES := tests/cases/ir
IR_KIT_LEF ?= $(FLOW_HOME)/platforms/asap7/lef
IR_TOP_DEF ?= build/nx_exchange/final.def
IR_SLICE_LEF ?= build/nx_slice/views/nx_slice.lef
IR_SLICE_RUN ?= build/signoff/nx_slice
IR_TOP_RUN ?= build/signoff/nx_exchange
IR_SUPPLY_V ?= 0.7
IR_BASIS_V ?= 0.63
IR_THREADS ?= 2

# the slice run that is judged must be fed at the top's crossings, so it is made with a copy of the
# slice's configuration that includes the feed points until that configuration includes them itself
IR_SLICE_CONFIG := $(IR_DIR)/nx_slice.toml
IR_SLICE_FED := $(IR_DIR)/slice_feeds
IR_SLICE_JUDGED ?= $(IR_SLICE_RUN)/report.json

.PHONY: ir-feeds ir-slice ir-top ir-check ir-cases

# feed points of the slice, where the top's M6 straps land on its M5 straps
ir-feeds:
	python3 scripts/slice_feeds.py --def $(IR_TOP_DEF) --lef $(IR_SLICE_LEF) --out signoff/nx_slice_feeds.toml

ir-slice:
	mkdir -p $(IR_DIR)
	grep -q nx_slice_feeds.toml signoff/nx_slice.toml && cp signoff/nx_slice.toml $(IR_SLICE_CONFIG) || \
	  sed 's|^include = "\(.*\)"|include = ["\1", "signoff/nx_slice_feeds.toml"]|' signoff/nx_slice.toml > $(IR_SLICE_CONFIG)
	signoff validate $(IR_SLICE_CONFIG)
	signoff run $(IR_SLICE_CONFIG) --only power,ir -j $(IR_THREADS) --out $(IR_SLICE_FED)

# top grid alone, each slice drawing its current at its feed points
ir-top:
	mkdir -p $(IR_DIR)/top
	IR_OUT=$(IR_DIR)/top IR_SUPPLY_V=$(IR_SUPPLY_V) IR_DEF=$(IR_TOP_DEF) \
	  IR_LEFS="$(IR_KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(IR_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(IR_SLICE_LEF)" \
	  IR_SLICE_REPORT=$(IR_SLICE_RUN)/report.json IR_SLICE_IR=$(IR_SLICE_RUN)/ir IR_TOP_POWER=$(IR_TOP_RUN)/power/instances.tsv \
	  openroad -no_splash -threads $(IR_THREADS) -exit scripts/ir_top.tcl 2>&1 | tee $(IR_DIR)/top/ir_top.log; \
	  exit $${PIPESTATUS[0]}

ir-check:
	python3 scripts/ir_check.py --slice-report $(IR_SLICE_JUDGED) --top-result $(IR_DIR)/top/ir_top.txt \
	  --slice-limits signoff/nx_slice.limits.toml --top-limits signoff/nx_exchange.limits.toml --supply $(IR_BASIS_V)

# every bad input must be refused with its own FAIL line
ir-cases:
	mkdir -p $(IR_DIR)
	@for run in \
	  "--slice-report $(IR_CASES)/slice_report.json --top-result $(IR_CASES)/top_result.txt --slice-limits $(IR_CASES)/tight.limits.toml --top-limits $(IR_CASES)/tight.limits.toml" \
	  "--slice-report $(IR_CASES)/slice_report.json --top-result $(IR_CASES)/top_result_high.txt --slice-limits signoff/nx_slice.limits.toml --top-limits signoff/nx_exchange.limits.toml" \
	  "--slice-report $(IR_CASES)/slice_report.json --top-result $(IR_CASES)/top_result_one_net.txt --slice-limits signoff/nx_slice.limits.toml --top-limits signoff/nx_exchange.limits.toml" \
	  "--slice-report $(IR_CASES)/slice_report_straps.json --top-result $(IR_CASES)/top_result.txt --slice-limits signoff/nx_slice.limits.toml --top-limits signoff/nx_exchange.limits.toml"; do \
	  python3 scripts/ir_check.py $$run --supply 0.7 > $(IR_DIR)/case.txt 2>&1 && echo "passed: $$run"; \
	  grep '^FAIL' $(IR_DIR)/case.txt; \
	done > $(IR_DIR)/cases.txt; \
	diff $(IR_DIR)/cases.txt $(IR_CASES)/expected.txt && echo "PASS every bad IR input is refused"
