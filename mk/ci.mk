# checks run on every landing
CI_OUT := $(BUILD)/signoff/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test test-function test-grants test-b0-function test-b1-function test-b1-register-mutants test-reset-unknowns \
  test-slice-flow test-top-flow test-own-checks test-setup test-c0-function test-c0-checks test-c0-unit-mutants test-c0-flow

TEST_PARTS := test-function test-grants test-b0-function test-b1-function test-b1-register-mutants test-reset-unknowns \
  test-slice-flow test-top-flow test-own-checks test-c0-function test-c0-checks test-c0-unit-mutants test-c0-flow

# the parts in lanes that share no build folder, for .ci/run to run side by side once test-setup has built the
# patched sources that several lanes read; a lane's parts run in its order, each after the one before
TEST_LANES := test-function,test-grants+test-b0-function,test-b1-function,test-b1-register-mutants+test-c0-unit-mutants,\
  test-reset-unknowns+test-slice-flow+test-top-flow+test-c0-flow,test-c0-function,test-c0-checks+test-own-checks

test: $(TEST_PARTS)

.PHONY: test-parts test-lanes
test-parts:
	@echo $(TEST_PARTS)
test-lanes:
	@echo $(TEST_LANES)

test-setup: b0-src b1-src c0-src

test-function:
	signoff run signoff/nx_exchange.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function

# the bank grant and dispatch checks of both revisions, each with its bad cases
test-grants: b0-src
	$(MAKE) grant-check grant-check-cases
	$(MAKE) grant-check grant-check-cases GRANT_DESIGN=designs/nx_exchange_b0.json GRANT_ROOT=build/b0/src GRANT_NAME=b0 \
	  GRANT_CASES="grant_b0_three_losses:test=priority+seed=1 grant_b0_tie_order:test=workload+seed=1 \
	  dispatch_advance_inverted:test=workload+seed=1"

# revision b0's bench, mutants and coverage, on the patched sources
test-b0-function: b0-src
	signoff run signoff/nx_exchange_b0.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/b0_function

# revision b1's bench, mutants and coverage
test-b1-function: b1-src
	signoff run signoff/nx_exchange_b1.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/b1_function

# the mutants drawn on the register file that b1 changes
test-b1-register-mutants: b1-src
	signoff run signoff/nx_exchange_b1_registers.toml --only mutants --out $(CI_OUT)/b1_register_mutants

# the reset benches of every revision at both levels, with the bad cases of a0 and c0
test-reset-unknowns: reset-unknowns reset-unknowns-case reset-unknowns-b0 reset-unknowns-b1 reset-unknowns-c0 \
  reset-unknowns-c0-case

test-slice-flow: slice-place eq-slice check-slice-floorplan check-slice-floorplan-case check-slice-outline-case slice-early \
  scan-shift-slice scan-shift-case

test-top-flow: top-place top-check top-check-case top-early

# the own target, IR, and macro and grid checks, each on its bad inputs
test-own-checks: targets-cases ir-cases macros-grid-cases

# revision c0's bench, mutants and coverage
test-c0-function: c0-src
	signoff run signoff/nx_exchange_c0.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/c0_function

# c0's grant, dispatch, macro clock and STATUS checks with their bad cases, and b1's bench cases, which c0's
# bench shares
test-c0-checks: c0-src
	$(MAKE) c0-grant-check macro-clock-check macro-clock-check-cases b1-bench-cases c0-status-check status-check-a0

# the mutants drawn on the units that c0 changes, at the top and in the slice
test-c0-unit-mutants: c0-src
	signoff run signoff/nx_exchange_c0_units.toml --only mutants --out $(CI_OUT)/c0_unit_mutants
	signoff run signoff/nx_slice_c0_units.toml --only mutants --out $(CI_OUT)/c0_slice_unit_mutants

# c0 to placement at both levels, on a0's pins, with the slice's equivalence, floorplan and early checks, and the
# reset bench on the slice's synthesized netlist
test-c0-flow: slice-final top-final
	$(MAKE) c0-slice-place c0-eq-slice c0-check-slice-floorplan c0-slice-early reset-unknowns-c0-gates \
	  reset-unknowns-c0-gates-case c0-top-place c0-top-early
