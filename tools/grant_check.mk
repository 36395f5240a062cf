GRANT_CHECK_DIR := $(BUILD)/verif/grant
GRANT_CHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GRANT_CHECK_SIM = timeout 600 poppy sim --timescale 1ns/1ps --threads 1 --build-threads 4

# the design file and the tree it names; b0 runs with GRANT_DESIGN=designs/nx_exchange_b0.json GRANT_ROOT=build/b0/src GRANT_NAME=b0
GRANT_DESIGN ?= design.json
GRANT_ROOT ?= .
GRANT_NAME ?= a0

# b0 does not change the dispatcher, so a tree made before the dispatch check existed takes the checkout's
GRANT_DISPATCH_CHECK = $$(test -f $(GRANT_ROOT)/tb/nx_dispatch_check.sv && echo $(GRANT_ROOT)/tb/nx_dispatch_check.sv \
  || echo tb/nx_dispatch_check.sv)

# each case breaks a model or the design, and its run must fail on the check that the first word of the
# case's name gives (grant or dispatch); b0 takes
# GRANT_CASES='grant_b0_three_losses:test=priority+seed=1 grant_b0_tie_order:test=workload+seed=1' with its root
GRANT_CASES ?= grant_model_lowest:test=workload+seed=1 grant_tie_order:test=workload+seed=1 \
  grant_pointer_reset:test=core_reset+seed=1 dispatch_advance_inverted:test=workload+seed=1 \
  dispatch_lowest_first:test=workload+seed=1 dispatch_model_lane_order:test=workload+seed=1 \
  dispatch_model_not_on_way:test=workload+seed=1

# a run passes with a zero exit, the bench's own verdict (its last line before the dispatch summaries) and
# one dispatch summary without errors from each of the 8 dispatchers; $(1) is the log, $(2) the exit code
grant_run_passed = { test "$(2)" = 0 && grep -v '^dispatch check ' $(1) | tail -1 | grep -q '^BENCH PASS' && \
  test $$(grep -c '^dispatch check ' $(1)) = 8 && \
  test $$(grep -c -E '^dispatch check [^ ]+: [0-9]+ cycles, [0-9]+ choices, 0 errors$$' $(1)) = 8; }

# the dispatch summaries of one log added up
grant_dispatch_totals = awk '/^dispatch check /{n++; cycles+=$$4; choices+=$$6} \
  END{printf "%d dispatchers, %d cycles, %d choices, 0 errors", n, cycles, choices}' $(1)

.PHONY: grant-check grant-check-cases grant-check-cells

grant-check-cells:
	@test -f "$(GRANT_CHECK_CELLS)" || { echo "grant check: no cell models at $(GRANT_CHECK_CELLS)"; exit 1; }

# every run of the design file with the grant check bound into each bank arbiter and the dispatch check
# into each dispatcher
grant-check: grant-check-cells
	@dir=$(GRANT_CHECK_DIR)/$(GRANT_NAME); rm -rf $$dir; mkdir -p $$dir; \
	python3 tb/design_runs.py $(GRANT_DESIGN) files > $$dir/files.f || exit 1; \
	ls $(GRANT_ROOT)/rtl/macros/*.sv $(GRANT_CHECK_CELLS) $(GRANT_ROOT)/tb/nx_grant_check.sv \
	  $(GRANT_DISPATCH_CHECK) >> $$dir/files.f || exit 1; \
	period=$$(python3 -c "import json; print(json.load(open('$(GRANT_DESIGN)'))['clocks'][0]['period_ns'])"); \
	python3 tb/design_runs.py $(GRANT_DESIGN) runs > $$dir/runs.txt || exit 1; \
	failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); log="$$dir/$$name.log"; \
	  $(GRANT_CHECK_SIM) --cache $$dir/cache -f $$dir/files.f --top nx_tb $$run +period_ns=$$period > "$$log" 2>&1; \
	  status=$$?; \
	  if $(call grant_run_passed,"$$log",$$status) && grep -q '^bank grants: 8 arbiters' "$$log"; then \
	    echo "grant check $(GRANT_NAME) $$name: PASS ($$(grep '^bank grants' "$$log"); dispatch: $$($(call grant_dispatch_totals,"$$log")))"; \
	  else \
	    echo "grant check $(GRANT_NAME) $$name: FAIL (exit $$status)"; grep -m3 -E 'ERROR|rror' "$$log"; \
	    grep '^dispatch check ' "$$log" | grep -v ' 0 errors$$' | head -3; failed=1; \
	  fi; \
	done < $$dir/runs.txt; \
	test $$failed = 0

# each case in a copy of the sources, where the run must fail with an error of its check; each revision's cases
# have a folder of their own, since the revisions' checks may run side by side
grant-check-cases: grant-check-cells
	@failed=0; \
	for case in $(GRANT_CASES); do \
	  name=$${case%%:*}; run=$$(echo "+$${case#*:}" | sed 's/+/ +/g'); dir=$(GRANT_CHECK_DIR)/cases/$(GRANT_NAME)/$$name; \
	  check=u_$${name%%_*}_check; \
	  rm -rf $$dir; mkdir -p $$dir/src; cp -r $(GRANT_ROOT)/rtl $(GRANT_ROOT)/tb $(GRANT_ROOT)/design.json $$dir/src/; \
	  test -f $$dir/src/tb/nx_dispatch_check.sv || cp tb/nx_dispatch_check.sv $$dir/src/tb/; \
	  patch -d $$dir/src -p1 --fuzz=0 --quiet < tests/cases/$$name.patch || { echo "grant case $$name: patch does not apply"; exit 1; }; \
	  (cd $$dir/src && python3 tb/design_runs.py design.json files && ls rtl/macros/*.sv tb/nx_grant_check.sv \
	    tb/nx_dispatch_check.sv) | sed "s|^|$$dir/src/|" > $$dir/files.f; echo $(GRANT_CHECK_CELLS) >> $$dir/files.f; \
	  $(GRANT_CHECK_SIM) --cache $$dir/cache -f $$dir/files.f --top nx_tb $$run +period_ns=0.889 > $$dir/run.log 2>&1; \
	  status=$$?; \
	  if grep -q "$$check at clk edge" $$dir/run.log && ! $(call grant_run_passed,$$dir/run.log,$$status); then \
	    echo "grant case $$name:$$run fails as it must (exit $$status): $$(grep -m1 "$$check at clk edge" $$dir/run.log)"; \
	  else \
	    echo "grant case $$name:$$run: FAIL, the run did not fail on $$check"; failed=1; \
	  fi; \
	done; \
	test $$failed = 0
