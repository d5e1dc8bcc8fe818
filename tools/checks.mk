# commands of the project's own checks: the router times the flat array and
# traces the scan chains, the simulator flushes the chains and runs the reset check
CHECK_THREADS ?= 4
CHECK_PNR_CMD = $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS)

# $(call check_sim,FILE LIST,TOP,DEFINES,INCLUDE FOLDERS,PLUSARGS): four states from
# unknown, with the cells' timing blocks left out
check_sim = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(CHECK_THREADS) \
	$(addprefix +define+,$(3)) $(addprefix +incdir+,$(4)) $(addprefix +,$(5))
