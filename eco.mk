# ECO 1 on the routed top of release 1.4, as a metal-only change with spare cells. The Makefile
# does not include this file: the RTL carries the change since release 1.5, so the patches in eco/
# apply, and these rules run, at commit 3ece6ae, whose Makefile includes this file.
ECO = hmp_top_eco

# ECO 1 at the top: the frozen sources with eco/ applied, in a copy that make renews whenever a
# source or a patch changes
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE = $(call stage_dir,$(ECO),source)
ECO_TREES = rtl tb tests model
ECO_INPUTS = $(sort $(shell find $(ECO_TREES) -type f)) $(ECO_PATCHES)
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))

.PHONY: eco-source synth-$(ECO) eco-plan eco-$(ECO) final-$(ECO) gds-$(ECO) spare-report-$(ECO)

eco-source:
	$(call run_stage,$(ECO),source,rm -rf $(addprefix $(ECO_SOURCE)/,$(ECO_TREES)) && cp -r $(ECO_TREES) $(ECO_SOURCE)/ && \
		for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done,\
		$(ECO_INPUTS))


# the patched top again, onto the spare cells' kinds alone, so that its changed cones map onto
# spares; this netlist is also the one that the ECO's equivalence proves
spare_masters = $(shell sed -n '/^set spare_mix {/,/^}/p' flow/defaults.tcl | \
	awk 'NF == 3 && $$1 != "dff" && $$1 != "delay" && $$1 != "tie" {print $$2 "_ASAP7_75t_$(PRIMARY_VT_TAG)"}')
library_cells = $(shell zcat -f $(SLOW_LIBS) | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p')
eco_dont_use = $(filter-out $(spare_masters) $(filter DFFHQN% DFFASRHQN% TIEHI% TIELO%,$(1)),$(1))

synth-$(ECO): eco-source
	$(call run_stage,$(ECO),synth,$(SYNTH_RUN) hmp_top $(call stage_dir,$(ECO),synth) \
		rtl '$(ECO_RTL)' libs '$(SLOW_LIBS)' macro_libs '$(MACRO_LIBS)' \
		sdc constraints/hmp_top_func.sdc blackboxes '$(BLACKBOXES_hmp_top)' dont_use '$(call eco_dont_use,$(library_cells))' \
		tie_high '$(TIE_HIGH)' tie_low '$(TIE_LOW)' threads $(THREADS),\
		$(call stage_hash,$(ECO),source) $(SYNTH_SCRIPT) $(call sdc_files,hmp_top) flow/defaults.tcl)

# the plan: the cones that differ from the routed base, cut at the base's nets of the same
# function and mapped onto the nearest spares; the new shadow bit follows bit 4 in its chain
ECO_NEIGHBOURS = --neighbour 'u_ring.shadow[5]$$_DFFE_PP_=u_ring.shadow[4]$$_DFFE_PP_'
ECO_BASE = $(call stage_dir,hmp_top,final)
ECO_PLAN = $(call stage_dir,$(ECO),plan)
eco-plan: synth-$(ECO) final-hmp_top
	$(call run_stage,$(ECO),plan,$(SYSTEM_PYTHON) scripts/eco_cones.py --top hmp_top \
		--base $(ECO_BASE)/hmp_top.v --base-def $(ECO_BASE)/hmp_top.def --patched $(call stage_dir,$(ECO),synth)/hmp_top.v \
		$(addprefix --lib ,$(SLOW_LIBS)) --spare-prefix spare_ $(ECO_NEIGHBOURS) \
		--plan $(ECO_PLAN)/plan.tcl --report $(ECO_PLAN)/mapping.rpt,\
		$(call stage_hash,$(ECO),synth) $(call stage_hash,hmp_top,final) scripts/eco_cones.py scripts/scan_chains.py)

# the plan on the routed base: spares connected, touched nets routed again, and 10 ps of hold
# kept at the new ends in a session of the fast corner alone, as sign-off times it
ECO_HOLD_MARGIN = 10
eco_env = $(LAYOUT_ENV) $(LEVEL_ENV_hmp_top) LEVEL=hmp_top CFG=flow/hmp_top.cfg.tcl STAGE_DIR=$(call stage_dir,$(ECO),$(1)) \
	CORNERS='slow fast' RCX_RULES=$(RCX_RULES) SDC=constraints/hmp_top_func.sdc
eco-$(ECO): eco-plan
	$(call run_stage,$(ECO),eco,$(call eco_env,eco) CORNERS=fast INPUT=$(ECO_BASE)/final.odb PLAN=$(ECO_PLAN)/plan.tcl \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_ROUNDS=4 \
		$(PNR_RUN_WIDE) flow/spare_eco.tcl,\
		$(call stage_hash,$(ECO),plan) $(FLOW_COMMON) flow/spare_eco.tcl flow/hmp_top.cfg.tcl $(call sdc_files,hmp_top))

final-$(ECO): eco-$(ECO)
	$(call run_stage,$(ECO),final,$(call eco_env,final) INPUT=$(call stage_dir,$(ECO),eco)/eco.odb $(PNR_RUN_WIDE) flow/final.tcl,\
		$(call stage_hash,$(ECO),eco) $(FLOW_COMMON) flow/final.tcl flow/hmp_top.cfg.tcl $(call sdc_files,hmp_top))

gds-$(ECO): final-$(ECO) $(foreach level,$(PARTITIONS),gds-$(level))
	$(call run_stage,$(ECO),gds,TOP=hmp_top LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF=$(call stage_dir,$(ECO),final)/hmp_top.def \
		LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PARTITION_LEFS)' \
		CELL_GDS='$(CELL_GDS)' PARTITION_GDS='$(GDS_FILES_hmp_top)' ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' OUT=$(call stage_dir,$(ECO),gds)/hmp_top.gds \
		$(KLAYOUT_PYTHON) flow/gds.py,\
		$(call stage_hash,$(ECO),final) $(GDS_INPUTS_hmp_top) flow/gds.py)

spare-report-$(ECO): final-$(ECO)
	@mkdir -p $(BUILD)/$(ECO)
	@$(call spare_report,$(ECO),$(call stage_dir,$(ECO),final)/final.odb,hmp_top)
	@cat $(BUILD)/$(ECO)/spares.rpt

# the project's own checks of the ECO'd top: floorplan and chains, scan shift through all 24
# chains with chain 23 one flop longer than the base's, and flat timing with the partitions
.PHONY: eco-checks check-layout-$(ECO) scan-shift-$(ECO) flat-timing-eco
eco-checks: check-layout-$(ECO) scan-shift-$(ECO) flat-timing-eco eco-paths

check-layout-$(ECO): final-$(ECO)
	LEVEL=hmp_top STAGE=route CFG=flow/hmp_top.cfg.tcl PLACED=$(call stage_dir,$(ECO),final)/final.odb \
		$(PNR_RUN) scripts/check_floorplan.tcl

ECO_CHAIN = 23
scan-shift-$(ECO): final-$(ECO) scan-shift-hmp_top
	SIM_NETLIST='$(SIM_NETLIST)' SCAN_SHIFT_NAME=$(ECO) scripts/scan_shift.sh $(SCAN_BOUND_hmp_top) hmp_top \
		$(call stage_dir,$(ECO),final)/hmp_top.v $(SCAN_SHIFT_PARTITIONS_hmp_top)
	@base=$$(sed -n 's/^structure chain $(ECO_CHAIN): \([0-9]*\) flops.*/\1/p' $(BUILD)/scan_shift/hmp_top/structure.log); \
	eco=$$(sed -n 's/^structure chain $(ECO_CHAIN): \([0-9]*\) flops.*/\1/p' $(BUILD)/scan_shift/$(ECO)/structure.log); \
	echo "chain $(ECO_CHAIN): $$base flops in the base, $$eco after ECO 1"; \
	[ -n "$$base" ] && [ "$$eco" = "$$((base + 1))" ] || { echo "SCAN FAIL: chain $(ECO_CHAIN) is not one flop longer"; exit 1; }

flat-timing-eco: FLAT_TOP = $(call stage_dir,$(ECO),final)
flat-timing-eco: FLAT_DIR = $(BUILD)/flat_eco
flat-timing-eco: final-$(ECO)
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(FLAT_TOP) FLAT_DIR=$(FLAT_DIR)

# setup at SS and hold at FF through every spare that the ECO connected, by its extracted wires
ECO_FINAL = $(call stage_dir,$(ECO),final)
eco_paths = $(LAYOUT_ENV) $(LEVEL_ENV_hmp_top) LEVEL=hmp_top CFG=flow/hmp_top.cfg.tcl STAGE_DIR=$(ECO_FINAL) CORNER=$(1) \
	INPUT=$(ECO_FINAL)/final.odb SPEF=$(ECO_FINAL)/hmp_top.spef SDC=constraints/hmp_top_$(2).sdc PLAN=$(ECO_PLAN)/plan.tcl \
	REPORT=$(ECO_FINAL)/paths_$(2)_$(1).rpt $(PNR_RUN) scripts/eco_paths.tcl > $(ECO_FINAL)/paths_$(2)_$(1).log 2>&1 \
	|| { tail -5 $(ECO_FINAL)/paths_$(2)_$(1).log; exit 1; }

.PHONY: eco-paths
eco-paths: final-$(ECO)
	@$(call eco_paths,slow,func)
	@$(call eco_paths,fast,func)
	@$(call eco_paths,slow,shift)
	@$(call eco_paths,fast,shift)
	@tail -n 1 $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_FINAL)/paths_$(mode)_$(corner).rpt))

# views of the ECO'd top, from its routed database and its extraction
abstract-$(ECO): final-$(ECO) $(foreach level,$(PARTITIONS),abstract-$(level))
	$(call run_stage,abstract,$(ECO),\
		$(call abstract_session,hmp_top,slow,$(TOP_ABSTRACT_ENV) $(ECO_VIEW_ENV)) && \
		$(call abstract_session,hmp_top,fast,$(TOP_ABSTRACT_ENV) $(ECO_VIEW_ENV)) && \
		$(call abstract_session,hmp_top,slow,$(TOP_ABSTRACT_ENV) $(ECO_VIEW_ENV) VIEW=typical SLOW_LIBS='$(TYPICAL_LIBS)' \
			PARTITION_LIBS_slow='$(call partition_libs,typical)') && \
		cp $(call stage_dir,$(ECO),final)/hmp_top.v $(call stage_dir,$(ECO),final)/hmp_top.spef $(call sdc_files,hmp_top) \
			$(call abstract_dir,$(ECO))/,\
		$(call stage_hash,$(ECO),final) $(ABSTRACT_HASHES) flow/hmp_top.cfg.tcl $(FLOW_COMMON) flow/abstract.tcl $(call sdc_files,hmp_top))
ECO_VIEW_ENV = STAGE_DIR=$(call abstract_dir,$(ECO)) INPUT=$(call stage_dir,$(ECO),eco)/eco.odb SPEF=$(call stage_dir,$(ECO),final)/hmp_top.spef
