GRANT_CHECK_DIR := $(BUILD)/verif/grant
GRANT_CHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GRANT_CHECK_SIM = timeout 600 poppy sim --timescale 1ns/1ps --threads 1 --build-threads 4

# the design file and the tree it names; b0 runs with GRANT_DESIGN=designs/nx_exchange_b0.json GRANT_ROOT=build/b0/src GRANT_NAME=b0
GRANT_DESIGN ?= design.json
GRANT_ROOT ?= .
GRANT_NAME ?= a0

# each case breaks the model or one arbiter and must fail its run on a grant; b0 takes
# GRANT_CASES='grant_b0_three_losses:test=priority+seed=1 grant_b0_tie_order:test=workload+seed=1' with its root
GRANT_CASES ?= grant_model_lowest:test=workload+seed=1 grant_tie_order:test=workload+seed=1 \
  grant_pointer_reset:test=core_reset+seed=1

.PHONY: grant-check grant-check-cases grant-check-cells

grant-check-cells:
	@test -f "$(GRANT_CHECK_CELLS)" || { echo "grant check: no cell models at $(GRANT_CHECK_CELLS)"; exit 1; }

# every run of the design file with the grant check bound into each bank arbiter
grant-check: grant-check-cells
	@dir=$(GRANT_CHECK_DIR)/$(GRANT_NAME); rm -rf $$dir; mkdir -p $$dir; \
	python3 tb/design_runs.py $(GRANT_DESIGN) files > $$dir/files.f || exit 1; \
	ls $(GRANT_ROOT)/rtl/macros/*.sv $(GRANT_CHECK_CELLS) $(GRANT_ROOT)/tb/nx_grant_check.sv >> $$dir/files.f; \
	period=$$(python3 -c "import json; print(json.load(open('$(GRANT_DESIGN)'))['clocks'][0]['period_ns'])"); \
	python3 tb/design_runs.py $(GRANT_DESIGN) runs > $$dir/runs.txt || exit 1; \
	failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  $(GRANT_CHECK_SIM) --cache $$dir/cache -f $$dir/files.f --top nx_tb $$run +period_ns=$$period > "$$dir/$$name.log" 2>&1; \
	  if tail -1 "$$dir/$$name.log" | grep -q '^BENCH PASS' && grep -q '^bank grants: 8 arbiters' "$$dir/$$name.log"; then \
	    echo "grant check $(GRANT_NAME) $$name: PASS ($$(grep '^bank grants' "$$dir/$$name.log"))"; \
	  else \
	    echo "grant check $(GRANT_NAME) $$name: FAIL"; grep -m3 -E 'ERROR|rror' "$$dir/$$name.log"; failed=1; \
	  fi; \
	done < $$dir/runs.txt; \
	test $$failed = 0

# each case in a copy of the sources, where the run must fail with a grant-check error
grant-check-cases: grant-check-cells
	@failed=0; \
	for case in $(GRANT_CASES); do \
	  name=$${case%%:*}; run=$$(echo "+$${case#*:}" | sed 's/+/ +/g'); dir=$(GRANT_CHECK_DIR)/cases/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/src; cp -r $(GRANT_ROOT)/rtl $(GRANT_ROOT)/tb $(GRANT_ROOT)/design.json $$dir/src/; \
	  patch -d $$dir/src -p1 --fuzz=0 --quiet < tests/cases/$$name.patch || { echo "grant case $$name: patch does not apply"; exit 1; }; \
	  (cd $$dir/src && python3 tb/design_runs.py design.json files && ls rtl/macros/*.sv tb/nx_grant_check.sv) \
	    | sed "s|^|$$dir/src/|" > $$dir/files.f; echo $(GRANT_CHECK_CELLS) >> $$dir/files.f; \
	  $(GRANT_CHECK_SIM) --cache $$dir/cache -f $$dir/files.f --top nx_tb $$run +period_ns=0.889 > $$dir/run.log 2>&1; \
	  if grep -q 'u_grant_check at clk edge' $$dir/run.log && ! tail -1 $$dir/run.log | grep -q '^BENCH PASS'; then \
	    echo "grant case $$name:$$run fails as it must: $$(grep -m1 'u_grant_check at clk edge' $$dir/run.log)"; \
	  else \
	    echo "grant case $$name:$$run: FAIL, the run did not fail on a grant"; failed=1; \
	  fi; \
	done; \
	test $$failed = 0
