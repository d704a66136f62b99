# Team tools, and how the flow calls them

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
THREADS := 8

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN       = $(PNR) -exit
SIM_RUN       = $(SIM) sim
EQUIV_RUN     = tools/equiv.sh
