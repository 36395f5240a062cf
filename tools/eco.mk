# ECO sessions: as the two-corner stages, with the slow and fast corners in one session. The a0 parasitics
# are read first for the timing before the change, so the nets that the change joins lack the new pins in
# them until the routed change is extracted (STA-3192). The top's session also lets through the shift
# mode's constraints replacing the functional ones (STA-3451), as its route stage does.
LAYOUT_ECO = LAYOUT_STAGE_SCRIPT=$(1) LAYOUT_STAGE_CHECKS="$(2)" LAYOUT_STAGE_ALLOW="STA-1122 STA-1556 STA-3192 DRT-9890 LPN-0085" \
  laypnr --no-guess -threads $(TOOL_THREADS) -no_splash -log $(3) -exit tools/layout_corners.tcl
LAYOUT_ECO_TOP = LAYOUT_STAGE_SCRIPT=$(1) LAYOUT_STAGE_CHECKS="$(2)" \
  LAYOUT_STAGE_ALLOW="STA-1122 STA-1556 STA-3192 STA-3451 DRT-9890 LPN-0085" \
  laypnr --no-guess -threads $(TOOL_THREADS) -no_splash -log $(3) -exit tools/layout_corners.tcl

# equivalence of an ECO netlist with the b0 RTL: as EQUIVALENCE_JOB, without the synthesis hints, which
# belong to a netlist that the ECO did not start from; several clocks turn the control rule off, and the
# crossings are left to the sign-off command
ECO_EQUIVALENCE_JOB = sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(abspath $(2))))|" \
  -e "s|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(3)))|" -e "s|@CONSTANTS@|$(4)|" \
  -e "s|@CONTROL_RULE@|$(if $(word 2,$(3)),off,on)|" \
  -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|3600|" tools/eco_eq.yaml > $(5)
