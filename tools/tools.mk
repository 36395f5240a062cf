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

# slice back end: stages with the slow and fast corners in one session. The kit's fast XOR and XNOR cells
# carry an arc group that the slow ones lack, which the timer passes by (STA-1122); every other arc is timed.
# The end checks time the first corner, the slow one (STA-1556); the stage scripts name the corner they report.
# The router has no step for the metal density rules of the kit's technology file (DRT-9890), and that file
# gives no resistance for M8, M9, Pad and V9, which the slice never uses (LPN-0085).
LAYOUT_CORNERS = LAYOUT_STAGE_SCRIPT=$(1) LAYOUT_STAGE_CHECKS="$(2)" LAYOUT_STAGE_ALLOW="STA-1122 STA-1556 DRT-9890 LPN-0085" \
  laypnr --no-guess -threads $(TOOL_THREADS) -no_splash -log $(3) -exit tools/layout_corners.tcl

# flat timing across both levels: one timer session a mode and corner, on a script of OpenROAD commands
FLAT_THREADS ?= 2
FLAT_TIMER = laypnr -threads $(FLAT_THREADS) -no_splash -exit

# top back end: stages with the slow and fast corners in one session, as LAYOUT_CORNERS, where the shift
# mode's constraints follow the functional ones in the same session; the timer drops the first mode's
# constraints when the second mode is made (STA-3451), which is meant
LAYOUT_TOP_CORNERS = LAYOUT_STAGE_SCRIPT=$(1) LAYOUT_STAGE_CHECKS="$(2)" \
  LAYOUT_STAGE_ALLOW="STA-1122 STA-1556 STA-3451 DRT-9890 LPN-0085" \
  laypnr --no-guess -threads $(TOOL_THREADS) -no_splash -log $(3) -exit tools/layout_corners.tcl
