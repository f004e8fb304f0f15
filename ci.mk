SYSTEM_PYTHON = /usr/bin/python3
SIGNOFF_LEVELS = hmp_slice hmp_level_engine hmp_top
SIGNOFF_FUNCTION = lock,design,bench,mutants

.PHONY: ci ci-lock ci-model ci-function ci-early ci-latency ci-xprop

ci: ci-lock ci-model ci-function ci-place ci-equivalence ci-early ci-latency ci-xprop
	@echo "ci: every check passed"

ci-lock:
	signoff lock

ci-model:
	$(SYSTEM_PYTHON) -m pytest -q tests/test_model.py

ci-function:
	set -e; for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/ci-$$level; \
	done

# placed slice, synthesized level engine and top
ci-early: ci-place synth-hmp_level_engine synth-hmp_top
	signoff run signoff/hmp_slice.toml --early $(BUILD)/hmp_slice/place/place.def
	signoff run signoff/hmp_level_engine.toml --early $(BUILD)/hmp_level_engine/synth/hmp_level_engine.v
	signoff run signoff/hmp_top.toml --early $(BUILD)/hmp_top/synth/hmp_top.v

ci-latency:
	scripts/latency_check.sh

ci-xprop:
	SIM="$(SIM)" scripts/xprop_reset.sh
