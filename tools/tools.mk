THREADS = 4

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REF = $(SYNTH) ref --threads $(THREADS)

PNR = laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

EQCHECK = eqcheck
EQCHECK_JOB = tools/eqcheck.sh
EQCHECK_WALL = 1800

SIM = poppy

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(EQCHECK) --version; $(SIM) --version
