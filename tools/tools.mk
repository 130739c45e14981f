# Tools of the flow, included by the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_THREADS := 8
PNR_THREADS := 8

# Synthesis runs tools/synth.tcl, which reads its inputs from the environment.
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# A layout stage runs one script of flow/ and exits; the log goes beside its checkpoint.
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
