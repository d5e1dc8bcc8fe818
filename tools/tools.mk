# eight threads a run at most, and make -j2 at most, so that two runs share the machine
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# synthesis: SYNTH_* variables in the environment select the level
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT)

# place and route: the stage's script follows
PNR_CMD = $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS)
