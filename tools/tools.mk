# Tool commands and options for the flow. flow/flow.mk calls these by the
# names SYNTH and PNR; nothing outside tools/ names the programs.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr

# Synthesis: tools/synth.tcl reads its settings from the environment
SYNTH = $(SYNTH_EXE) tools/synth.tcl
SYNTH_EFFORT ?= medium

# Place and route: every stage script runs in a fresh session. With
# --no-guess a constraint that matches nothing, or any default the tool
# would otherwise pick silently, stops the run with exit code 2.
# STA-3793 names block pins held by case analysis or ties (scan_en, scan_in of
# the tiles), and STA-3792 block pins on one net (a scan input beside the
# functional input that the same flop drives): a block's timing view cannot
# know that they switch together. The view keeps every arc on its own, which
# errs on the safe side.
# STA-1122 comes with the fast corner: the platform's FF view of the RVT XOR2
# and XNOR2 cells has a third, non-unate arc from each input that the SS view,
# which the cells are linked to, lacks. The two arcs that both views share are
# timed at both corners.
# DRT-9890 names the technology LEF's density windows on M5 and Pad, which no
# routing step holds; the design rule check of the GDS judges density.
PNR = $(PNR_EXE) --no-guess --allow STA-3792,STA-3793,STA-1122,DRT-9890 -exit

# Sourced by every layout stage once its inputs are read
PNR_STAGE_HOOK = tools/pnr_stage.tcl
