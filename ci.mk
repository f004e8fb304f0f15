SYSTEM_PYTHON = /usr/bin/python3
SIGNOFF_LEVELS = hmp_slice hmp_level_engine hmp_top
SIGNOFF_FUNCTION = lock,design,bench,mutants
SIGNOFF_COVERAGE = coverage

# Three jobs share the 15 cores. The mutants of the level engine and the top
# take most of the time, so they start first with 5 cores each, and the other
# jobs follow one another in the third slot with 4 at most.
CI_JOBS = 3
CI_CORES = 4
CI_WIDE_CORES = 5
WIDE_FUNCTION = hmp_level_engine hmp_top
function_cores = $(if $(filter $(1),$(WIDE_FUNCTION)),$(CI_WIDE_CORES),$(CI_CORES))

CI_CHECKS = $(foreach level,$(WIDE_FUNCTION),ci-function-$(level)) \
	ci-lock ci-model $(foreach level,$(filter-out $(WIDE_FUNCTION),$(SIGNOFF_LEVELS)),ci-function-$(level)) \
	ci-place ci-place-engine ci-scan ci-equivalence $(foreach level,$(SIGNOFF_LEVELS),ci-coverage-$(level) ci-early-$(level)) \
	ci-latency ci-xprop ci-reset-window

.PHONY: ci ci-checks ci-lock ci-model ci-function ci-coverage ci-place-engine ci-scan ci-early ci-latency ci-xprop ci-reset-window \
	$(foreach level,$(SIGNOFF_LEVELS),ci-function-$(level) ci-coverage-$(level) ci-early-$(level))

# each job's output is printed whole when it ends, and a failed job stops
# none of the others
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target --keep-going ci-checks
	@echo "ci: every check passed"

ci-checks: $(CI_CHECKS)

ci-lock:
	signoff lock

ci-model:
	$(SYSTEM_PYTHON) -m pytest -q tests/test_model.py tests/test_ir_sum.py

ci-function: $(foreach level,$(SIGNOFF_LEVELS),ci-function-$(level))

$(foreach level,$(SIGNOFF_LEVELS),ci-function-$(level)): ci-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) -j $(call function_cores,$*) --out $(BUILD)/signoff/ci-$*

ci-coverage: $(foreach level,$(SIGNOFF_LEVELS),ci-coverage-$(level))

$(foreach level,$(SIGNOFF_LEVELS),ci-coverage-$(level)): ci-coverage-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_COVERAGE) -j $(CI_CORES) --out $(BUILD)/signoff/cov-$*

# the level engine through placement, about a minute at 4 threads
ci-place-engine: check-floorplan-engine

# every chain of the placed slice shifts within the bound, a copy with two chains crossed fails, a
# copy with half of one chain moved into the other shifts but fails the bound, and a copy with a
# flop taken off its chain fails on that flop while the spare flops pass
SCAN_BOUND_SLICE = --bound 1.2 --bound-chains 0:1
ci-scan: ci-place
	SIM_NETLIST='$(SIM_NETLIST)' scripts/scan_shift.sh $(SCAN_BOUND_SLICE) hmp_slice $(BUILD)/hmp_slice/place/hmp_slice.v
	if SIM_NETLIST='$(SIM_NETLIST)' scripts/scan_shift.sh --break hmp_slice $(BUILD)/hmp_slice/place/hmp_slice.v; then \
	    echo "ci-scan: the crossed chains passed"; exit 1; fi
	@mkdir -p $(BUILD)/scan_shift
	@if SIM_NETLIST='$(SIM_NETLIST)' scripts/scan_shift.sh --unbalance $(SCAN_BOUND_SLICE) hmp_slice $(BUILD)/hmp_slice/place/hmp_slice.v \
		> $(BUILD)/scan_shift/hmp_slice_unbalance.log 2>&1; then \
	    cat $(BUILD)/scan_shift/hmp_slice_unbalance.log; echo "ci-scan: the unbalanced chains passed"; exit 1; fi; \
	cat $(BUILD)/scan_shift/hmp_slice_unbalance.log; \
	grep -q "^structure bound: chain .* over " $(BUILD)/scan_shift/hmp_slice_unbalance.log || \
	    { echo "ci-scan: the unbalanced chains failed, but not by the bound"; exit 1; }
	@if SIM_NETLIST='$(SIM_NETLIST)' scripts/scan_shift.sh --drop hmp_slice $(BUILD)/hmp_slice/place/hmp_slice.v \
		> $(BUILD)/scan_shift/hmp_slice_drop.log 2>&1; then \
	    cat $(BUILD)/scan_shift/hmp_slice_drop.log; echo "ci-scan: the chain without its flop passed"; exit 1; fi; \
	cat $(BUILD)/scan_shift/hmp_slice_drop.log; \
	grep -q "^structure error: hmp_slice has 1 scan flops on no chain" $(BUILD)/scan_shift/hmp_slice_drop.log || \
	    { echo "ci-scan: the chain without its flop failed, but not on that flop"; exit 1; }

# placed slice and level engine, synthesized top
ci-early: $(foreach level,$(SIGNOFF_LEVELS),ci-early-$(level))

ci-early-hmp_slice: place-hmp_slice
ci-early-hmp_level_engine: place-hmp_level_engine
ci-early-hmp_top: synth-hmp_top

EARLY_DATABASE_hmp_slice = $(BUILD)/hmp_slice/place/place.def
EARLY_DATABASE_hmp_level_engine = $(BUILD)/hmp_level_engine/place/place.def
early_database = $(or $(EARLY_DATABASE_$(1)),$(BUILD)/$(1)/synth/$(1).v)

$(foreach level,$(SIGNOFF_LEVELS),ci-early-$(level)): ci-early-%:
	signoff run signoff/$*.toml --early $(call early_database,$*) -j $(CI_CORES)

ci-latency:
	scripts/latency_check.sh

ci-xprop:
	SIM="$(SIM)" scripts/xprop_reset.sh

# ring_rst_n inside the setup window of an update edge or of the edge after it, and rst_n inside
# that of a pd_eof edge, in four states: the retiming stages, the request and the pd_eof register,
# which read the unknown there, are resolved both ways, and every other ring and count term stays
# known. The powerup runs reset both domains from the unknown start with a request and a shadow of
# 8 or 16 rows deposited, at ring_clk phases set by the seed, and the configuration stays at 256 rows
ci-reset-window:
	SIM_RTL='$(SIM_RTL)' scripts/reset_window.sh
