# =============================================================================
# tools.mk : commands of the team's synthesis, layout and simulation tools
# =============================================================================

SYNTH       := gatesyn
PNR         := laypnr
SIM         := poppy
EQUIV       := eqcheck

-include tools/*.inc.mk
