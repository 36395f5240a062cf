# checks run on every landing
CI_OUT := $(BUILD)/signoff/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test test-function test-reset-unknowns test-slice-flow test-top-flow test-own-checks

TEST_PARTS := test-function test-reset-unknowns test-slice-flow test-top-flow test-own-checks

test: $(TEST_PARTS)

.PHONY: test-parts
test-parts:
	@echo $(TEST_PARTS)

test-function:
	signoff run signoff/nx_exchange.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function

test-reset-unknowns: reset-unknowns reset-unknowns-case

test-slice-flow: slice-place eq-slice check-slice-floorplan check-slice-floorplan-case check-slice-outline-case slice-early \
  scan-shift-slice scan-shift-case

test-top-flow: top-place top-check top-check-case top-early

# the own target and IR checks, each on its bad inputs
test-own-checks: targets-cases ir-cases
