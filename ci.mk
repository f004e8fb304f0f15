SYSTEM_PYTHON = /usr/bin/python3
SIGNOFF_LEVELS = hmp_slice hmp_level_engine hmp_top
SIGNOFF_FUNCTION = lock,design,bench,mutants
SIGNOFF_COVERAGE = coverage

.PHONY: ci ci-lock ci-model ci-function ci-coverage ci-scan ci-early ci-latency ci-xprop

ci: ci-lock ci-model ci-function ci-coverage ci-place ci-scan ci-equivalence ci-early ci-latency ci-xprop
	@echo "ci: every check passed"

ci-lock:
	signoff lock

ci-model:
	$(SYSTEM_PYTHON) -m pytest -q tests/test_model.py tests/test_ir_sum.py

ci-function:
	set -e; for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci-$$level; \
	done

ci-coverage:
	set -e; for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml --only $(SIGNOFF_COVERAGE) --out $(BUILD)/signoff/cov-$$level; \
	done

# every chain of the placed slice shifts, and a copy with two chains crossed fails
ci-scan: ci-place
	SIM_NETLIST='$(SIM_NETLIST)' scripts/scan_shift.sh hmp_slice $(BUILD)/hmp_slice/place/hmp_slice.v
	if SIM_NETLIST='$(SIM_NETLIST)' scripts/scan_shift.sh --break hmp_slice $(BUILD)/hmp_slice/place/hmp_slice.v; then \
	    echo "ci-scan: the crossed chains passed"; exit 1; fi

# placed slice, synthesized level engine and top
ci-early: ci-place synth-hmp_level_engine synth-hmp_top
	signoff run signoff/hmp_slice.toml --early $(BUILD)/hmp_slice/place/place.def
	signoff run signoff/hmp_level_engine.toml --early $(BUILD)/hmp_level_engine/synth/hmp_level_engine.v
	signoff run signoff/hmp_top.toml --early $(BUILD)/hmp_top/synth/hmp_top.v

ci-latency:
	scripts/latency_check.sh

ci-xprop:
	SIM="$(SIM)" scripts/xprop_reset.sh
