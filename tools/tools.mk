TOOL_THREADS ?= 4

# synthesis, one script for both levels
SYNTHESIS = gatesyn tools/synth.tcl

# layout, stopping at anything dropped, defaulted or guessed, and at the stage's own end checks
LAYOUT = LAYOUT_STAGE_SCRIPT=$(1) LAYOUT_STAGE_CHECKS="$(2)" \
  laypnr --no-guess -threads $(TOOL_THREADS) -no_splash -log $(3) -exit tools/layout_stage.tcl

# equivalence: reference by synthesis, netlist copy without scan outputs, then the proof
EQUIVALENCE_REFERENCE = gatesyn ref --threads $(TOOL_THREADS)
EQUIVALENCE = eqcheck --config

# job file: top, libraries, clocks, held inputs, output file
EQUIVALENCE_JOB = sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(2)))|" \
  -e "s|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(3)))|" -e "s|@CONSTANTS@|$(4)|" \
  -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|1800|" tools/eq_job.yaml > $(5)
comma := ,
