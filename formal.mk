FORMAL_PYTHON ?= /usr/bin/python3
FORMAL_OUT = $(BUILD)/formal
FORMAL_SBY = tests/formal/hmp_covers.sby
FORMAL_SOURCES = $(FORMAL_SBY) $(addprefix tests/formal/,hmp_formal_checks.v hmp_formal_cells.v hmp_mutant_conditions.sv hmp_formal.sv) \
  tb/models/ICGx1_ASAP7_75t_R.v $(RTL)

# proofs that doc/specification.rst cites, and the flipped condition that must fail
FORMAL_PROOFS = queue_pdr:pass queue_bad:fail
# searches whose results are recorded in runs/r12_formal_covers.rst
FORMAL_SEARCHES = queue_kind:record queue_whole:record engine:reached reach:record reach_deep:record

formal_tasks = $(foreach spec,$(1),$(FORMAL_OUT)/$(firstword $(subst :, ,$(spec)))/status)

.PHONY: formal-proofs formal-covers formal-replay

formal-proofs: $(call formal_tasks,$(FORMAL_PROOFS))
	$(FORMAL_PYTHON) tests/formal/formal_table.py $(FORMAL_OUT) $(FORMAL_PROOFS)

formal-covers: $(call formal_tasks,$(FORMAL_PROOFS) $(FORMAL_SEARCHES))
	$(FORMAL_PYTHON) tests/formal/formal_table.py $(FORMAL_OUT) $(FORMAL_PROOFS) $(FORMAL_SEARCHES)

# SymbiYosys takes the files of the .sby file from its own folder. A task that fails, times out
# or stays undecided still leaves its log, and the table judges it.
$(FORMAL_OUT)/%/status: $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_OUT)
	-cd $(dir $(FORMAL_SBY)) && sby -f -d $(CURDIR)/$(FORMAL_OUT)/$* $(notdir $(FORMAL_SBY)) $* > $(CURDIR)/$(FORMAL_OUT)/$*.log 2>&1

# the main bench with the mutant conditions bound in, for the covers that simulation reaches
FORMAL_REPLAY = $(FORMAL_OUT)/replay

formal-replay:
	@mkdir -p $(FORMAL_REPLAY)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module hmp_tb -j 2 \
	  --Mdir $(FORMAL_REPLAY)/obj -o bench $(RTL) tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v \
	  tests/formal/hmp_mutant_conditions.sv tests/formal/hmp_cover_monitor.sv tb/hmp_tb.sv \
	  > $(FORMAL_REPLAY)/build.log 2>&1
	$(FORMAL_REPLAY)/obj/bench +test=workload +period_ns=1 > $(FORMAL_REPLAY)/workload.log
	grep -E "^(COVER|BENCH)" $(FORMAL_REPLAY)/workload.log
	grep -q "^BENCH PASS" $(FORMAL_REPLAY)/workload.log
	grep -q "^COVER region7_changed reached" $(FORMAL_REPLAY)/workload.log
	grep -q "^COVER region15_changed reached" $(FORMAL_REPLAY)/workload.log
