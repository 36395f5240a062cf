# revision c0's RTL against revision b1's by eqcheck (tools/c0_rtl_eq.sh): the slice with the macro models,
# a bucket bank with its model, and the top with the slice as a black box. This file is read before the level
# flows, so its own names are set here and the libraries are expanded when a recipe runs.
C0_EQ_DIR ?= $(BUILD)/c0/rtl_eq
C0_EQ_SOURCES ?= c0/rtl
C0_EQ_B1_SOURCES ?= $(BUILD)/b1/src/rtl
C0_EQ_THREADS ?= $(TOOL_THREADS)

# the two differences that the proofs allow, made on the b1 reference: b1 reads 1 in ID[7:4] and c0 reads 2, and
# c0 builds STATUS from the state of one cycle (its record flag also from the ports' registered record_accepted,
# its marker bits cleared in the cycle of step_done)
C0_EQ_REFERENCE_PATCH := c0/equivalence/reference_revision.patch
C0_EQ_BANK_REFERENCE := c0/equivalence/bucket_bank_reference.sv

# bad inputs as level:side:patch:exit codes that pass it. In the slice a fault ends with no answer, since the
# models' contents power up free on both sides and no relation between the registers holds, so a slice case
# passes with 1 or 2; the bank proof shows a fault of a macro gate as a difference.
C0_EQ_CASES := slice:candidate:c0_eq_list_gate_walking_only:1,2 slice:own:c0_eq_list_gate_walking_only:1,2 \
  bank:candidate:c0_eq_write_gate_read_enable:1 bank:own:c0_eq_write_gate_read_enable:1 \
  top:candidate:c0_eq_revision_1:1 top:own:c0_eq_revision_1:1

c0_eq_env = C0_EQ_DIR=$(C0_EQ_DIR) C0_EQ_SOURCES=$(C0_EQ_SOURCES) C0_EQ_B1_SOURCES=$(C0_EQ_B1_SOURCES) \
  C0_EQ_REFERENCE_PATCH=$(C0_EQ_REFERENCE_PATCH) C0_EQ_BANK_REFERENCE=$(C0_EQ_BANK_REFERENCE) \
  C0_EQ_MODELS="$(sort $(wildcard rtl/macros/*.sv))" C0_EQ_LIBS="$(call slice_kit_libs,SS)" \
  C0_EQ_DONT_USE="$(SLICE_DONT_USE)" C0_EQ_THREADS=$(C0_EQ_THREADS)

c0_eq_word = $(word $(2),$(subst :, ,$(1)))

.PHONY: c0-rtl-eq c0-rtl-eq-slice c0-rtl-eq-bank c0-rtl-eq-top c0-rtl-eq-cases c0-rtl-eq-mutants

c0-rtl-eq: c0-rtl-eq-slice c0-rtl-eq-bank c0-rtl-eq-top

c0-rtl-eq-slice c0-rtl-eq-bank c0-rtl-eq-top: c0-rtl-eq-%: b1-src
	@$(c0_eq_env) sh tools/c0_rtl_eq.sh $* $*

c0-rtl-eq-cases: b1-src
	@failed=0; \
	$(foreach case,$(C0_EQ_CASES),$(c0_eq_env) sh tools/c0_rtl_eq.sh $(call c0_eq_word,$(case),1) \
	  $(call c0_eq_word,$(case),3)_$(call c0_eq_word,$(case),2) $(call c0_eq_word,$(case),2) \
	  tests/cases/$(call c0_eq_word,$(case),3).patch "$(subst $(comma), ,$(call c0_eq_word,$(case),4))" || failed=1;) \
	test $$failed = 0

# mutants of c0's draws that the bench cannot show, each proved equal to b1 by the same proof with the mutant's
# edit on the c0 copy, as level:side:patch:exit codes that pass it: the bucket bank's macro read enable held at 1
# behind its gated read clock (slice units, seed 1 #10)
C0_EQ_MUTANTS := bank:candidate:c0_mutant_read_enable_stuck:0

c0-rtl-eq-mutants: b1-src
	@failed=0; \
	$(foreach case,$(C0_EQ_MUTANTS),$(c0_eq_env) sh tools/c0_rtl_eq.sh $(call c0_eq_word,$(case),1) \
	  $(call c0_eq_word,$(case),3)_$(call c0_eq_word,$(case),2) $(call c0_eq_word,$(case),2) \
	  tests/cases/$(call c0_eq_word,$(case),3).patch "$(subst $(comma), ,$(call c0_eq_word,$(case),4))" || failed=1;) \
	test $$failed = 0
