# revision c0: synthesis with clock gates inferred on enabled register banks
C0_SYNTH_SCRIPT := tools/synth_c0.tcl
C0_SYNTHESIS = SYNTH_SETTINGS=$(1) gatesyn $(C0_SYNTH_SCRIPT)

# equivalence job as EQUIVALENCE_JOB, where a clock gate that synthesis inferred stands for its registers' enable
C0_EQUIVALENCE_TEMPLATE := tools/eq_job_c0.yaml
C0_EQUIVALENCE_JOB = sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(2)))|" \
  -e "s|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(3)))|" -e "s|@CONSTANTS@|$(4)|" \
  -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|1800|" $(C0_EQUIVALENCE_TEMPLATE) > $(5)
