.PHONY: abstract-hmp_top handoff handoff-check pin-order

# views of the top itself, made like the partitions' with their views loaded
partition_libs = $(foreach level,$(PARTITIONS),$(call abstract_dir,$(level))/$(level)_$(1).lib)
TOP_ABSTRACT_ENV = $(LEVEL_ENV_hmp_top)

abstract-hmp_top: final-hmp_top $(foreach level,$(PARTITIONS),abstract-$(level))
	$(call run_stage,abstract,hmp_top,\
		$(call abstract_session,hmp_top,slow,$(TOP_ABSTRACT_ENV)) && \
		$(call abstract_session,hmp_top,fast,$(TOP_ABSTRACT_ENV)) && \
		$(call abstract_session,hmp_top,slow,$(TOP_ABSTRACT_ENV) VIEW=typical SLOW_LIBS='$(TYPICAL_LIBS)' \
			PARTITION_LIBS_slow='$(call partition_libs,typical)') && \
		cp $(call stage_dir,hmp_top,final)/hmp_top.v $(call stage_dir,hmp_top,final)/hmp_top.spef $(call sdc_files,hmp_top) \
			$(call abstract_dir,hmp_top)/,\
		$(call stage_hash,hmp_top,final) $(ABSTRACT_HASHES) flow/hmp_top.cfg.tcl $(FLOW_COMMON) flow/abstract.tcl $(call sdc_files,hmp_top))

# hand-off: the views of every level in one folder each, read back once
HANDOFF_DIR = $(BUILD)/handoff
handoff_dir = $(HANDOFF_DIR)/$(1)
handoff_views = $(foreach name,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(1).v $(1).spef,$(call abstract_dir,$(or $(2),$(1)))/$(name))
HANDOFF_CHECK = TIMER='$(PNR_RUN)' TECH_LEF='$(TECH_LEF)' CELL_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	$(KLAYOUT_PYTHON) scripts/handoff_check.py $(HANDOFF_DIR)

# the constraints keep their folder, so that they find each other from the level's folder; a
# level's views may come from another build of it (the second argument)
define gather_views
	rm -rf $(call handoff_dir,$(1))
	mkdir -p $(call handoff_dir,$(1))/constraints
	cp $(call stage_dir,$(or $(2),$(1)),gds)/$(1).gds $(call handoff_views,$(1),$(2)) $(call handoff_dir,$(1))/
	cp $(addprefix $(call abstract_dir,$(or $(2),$(1)))/,$(notdir $(call sdc_files,$(1)))) $(call handoff_dir,$(1))/constraints/

endef

define check_handoff
	@status=0; \
	for level in $(PARTITIONS); do $(HANDOFF_CHECK) $$level || status=1; done; \
	$(HANDOFF_CHECK) hmp_top --partitions $(PARTITIONS) || status=1; \
	exit $$status
endef

handoff: $(foreach level,$(LEVELS),gds-$(level) abstract-$(level))
	$(foreach level,$(LEVELS),$(call gather_views,$(level)))
	$(check_handoff)

handoff-check:
	$(check_handoff)

# pin order of every level, from its routed layout and the partitions' abstracts
pin-order: $(foreach level,$(LEVELS),final-$(level)) $(foreach level,$(PARTITIONS),abstract-$(level))
	$(SYSTEM_PYTHON) scripts/pin_order.py --out doc/pins.rst $(foreach level,$(LEVELS),--level $(level) \
		$(call stage_dir,$(level),final)/$(level).def $(if $(filter $(level),$(PARTITIONS)),$(call abstract_dir,$(level))/$(level).lef))
