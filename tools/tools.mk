THREADS = 4

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REF = $(SYNTH) ref --threads $(THREADS)

PNR = laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
WIDE_THREADS = 8
PNR_RUN_WIDE = $(PNR) -exit -no_init -no_splash -threads $(WIDE_THREADS)
# hold repair mends only the ends that miss its margin: by default it also pads the ends that meet
# hold narrowly, which cost 833 buffers at the top and 1,655 in the level engine on extracted
# wires that already met their margin
PNR_HOLD_OPTIONS = -hold_missed_only

EQCHECK = eqcheck
EQUIVALENCE_JOB = tools/eqcheck.sh
EQUIVALENCE_WALL = 1800

SIM = poppy
SIM_NETLIST = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1
SIM_RTL = $(SIM) sim --threads $(THREADS) --seed 1

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(EQCHECK) --version; $(SIM) --version
