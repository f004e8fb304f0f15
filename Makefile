export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/asap7.mk

BUILD = build
PARTITIONS = hmp_slice hmp_level_engine
LEVELS = $(PARTITIONS) hmp_top
STAGES = synth floorplan pdn scan place

RTL_PACKAGE = rtl/hmp_pkg.sv
RTL = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
BLACKBOXES_hmp_top = $(PARTITIONS)

SDC_COMMON = constraints/hmp_environment.sdc
sdc_files = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/$(1)_ports.sdc $(SDC_COMMON)

stage_dir = $(BUILD)/$(1)/$(2)
stage_hash = $(BUILD)/$(1)/$(2)/inputs.sha256

# A stage runs when the hash of its command and input files differs from the
# one kept beside its outputs; dates play no part.
define run_stage
	@mkdir -p $(call stage_dir,$(1),$(2))
	@printf '%s\n' '$(subst ','\'',$(3))' > $(call stage_dir,$(1),$(2))/command
	@hash=$$(cat $(call stage_dir,$(1),$(2))/command $(4) | sha256sum | cut -c1-64); \
	if [ -f $(call stage_hash,$(1),$(2)) ] && [ "$$hash" = "$$(cat $(call stage_hash,$(1),$(2)))" ]; then \
	    echo "$(1) $(2): inputs unchanged"; \
	else \
	    rm -f $(call stage_hash,$(1),$(2)); \
	    echo "$(1) $(2): running, log in $(call stage_dir,$(1),$(2))/$(2).log"; \
	    if ( $(3) ) > $(call stage_dir,$(1),$(2))/$(2).log 2>&1; then \
	        echo $$hash > $(call stage_hash,$(1),$(2)); \
	    else \
	        tail -25 $(call stage_dir,$(1),$(2))/$(2).log; echo "$(1) $(2): failed"; exit 1; \
	    fi; \
	fi
endef

LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) \
	TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	SLOW_LIBS='$(SLOW_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' RC_SCRIPT='$(RC_SCRIPT)' \
	TRACKS_SCRIPT='$(TRACKS_SCRIPT)' SITE='$(SITE)' TAP_CELL='$(TAP_CELL)' \
	DONT_USE='$(DONT_USE)'

layout_stage = $(LAYOUT_ENV) LEVEL=$(1) CFG=flow/$(1).cfg.tcl STAGE_DIR=$(call stage_dir,$(1),$(2)) $(3) \
	$(PNR_RUN) flow/$(2).tcl

.PHONY: all ci-place ci-eqcheck check-floorplan versions clean-flow \
	$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(stage)-$(level)))

all: $(foreach level,$(PARTITIONS),place-$(level))

# synthesis
$(foreach level,$(LEVELS),synth-$(level)): synth-%:
	$(call run_stage,$*,synth,$(SYNTH_RUN) $* $(call stage_dir,$*,synth) \
		rtl '$(RTL)' libs '$(SLOW_LIBS)' macro_libs '$(MACRO_LIBS)' \
		sdc constraints/$*_func.sdc blackboxes '$(BLACKBOXES_$*)' dont_use '$(DONT_USE)' \
		tie_high '$(TIE_HIGH)' tie_low '$(TIE_LOW)' threads $(THREADS),\
		$(RTL) $(SYNTH_SCRIPT) $(call sdc_files,$*))

# layout stages of the partitions
$(foreach level,$(PARTITIONS),floorplan-$(level)): floorplan-%: synth-%
	$(call run_stage,$*,floorplan,$(call layout_stage,$*,floorplan,NETLIST=$(call stage_dir,$*,synth)/$*.v SDC=constraints/$*_func.sdc),\
		$(call stage_hash,$*,synth) $(call stage_dir,$*,synth)/$*.v flow/setup.tcl flow/floorplan.tcl flow/$*.cfg.tcl $(call sdc_files,$*))

$(foreach level,$(PARTITIONS),pdn-$(level)): pdn-%: floorplan-%
	$(call run_stage,$*,pdn,$(call layout_stage,$*,pdn,INPUT=$(call stage_dir,$*,floorplan)/floorplan.odb),\
		$(call stage_hash,$*,floorplan) flow/setup.tcl flow/pdn.tcl flow/$*.cfg.tcl)

$(foreach level,$(PARTITIONS),scan-$(level)): scan-%: pdn-%
	$(call run_stage,$*,scan,$(call layout_stage,$*,scan,INPUT=$(call stage_dir,$*,pdn)/pdn.odb SDC=constraints/$*_func.sdc),\
		$(call stage_hash,$*,pdn) flow/setup.tcl flow/scan.tcl flow/$*.cfg.tcl $(call sdc_files,$*))

$(foreach level,$(PARTITIONS),place-$(level)): place-%: scan-%
	$(call run_stage,$*,place,$(call layout_stage,$*,place,INPUT=$(call stage_dir,$*,scan)/scan.odb SDC=constraints/$*_func.sdc),\
		$(call stage_hash,$*,scan) flow/setup.tcl flow/place.tcl flow/$*.cfg.tcl $(call sdc_files,$*))

# the top waits for the partitions' abstracts
floorplan-hmp_top pdn-hmp_top scan-hmp_top place-hmp_top:
	@echo "$@: the top layout is not written yet"; exit 1

# checks
check_floorplan = LEVEL=$(1) CFG=flow/$(1).cfg.tcl PLACED=$(call stage_dir,$(1),place)/place.odb \
	$(PNR_RUN) scripts/check_floorplan.tcl

check-floorplan: place-hmp_slice
	$(call check_floorplan,hmp_slice)

ci-place: place-hmp_slice check-floorplan

EQ_DIR = $(realpath $(BUILD))/hmp_slice/equivalence
ci-eqcheck: place-hmp_slice
	$(call run_stage,hmp_slice,equivalence,sh $(EQCHECK_JOB) $(EQ_DIR)/run hmp_slice $(call stage_dir,hmp_slice,place)/hmp_slice.eq.v \
		$(call stage_dir,hmp_slice,synth)/stages $(THREADS) $(EQCHECK_WALL) '$(SLOW_LIBS) $(MACRO_LIBS)' -- $(RTL),\
		$(call stage_hash,hmp_slice,place) $(call stage_dir,hmp_slice,place)/hmp_slice.eq.v $(RTL) $(EQCHECK_JOB))

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
