export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/asap7.mk

BUILD = build
PARTITIONS = hmp_slice hmp_level_engine
LEVELS = $(PARTITIONS) hmp_top
STAGES = synth floorplan pdn scan place cts route eco final gds

RTL_PACKAGE = rtl/hmp_pkg.sv
RTL = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
BLACKBOXES_hmp_top = $(PARTITIONS)

SDC_COMMON = constraints/hmp_environment.sdc
sdc_files = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/$(1)_ports.sdc $(SDC_COMMON)

FLOW_COMMON = flow/setup.tcl flow/defaults.tcl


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
	SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' RC_SCRIPT='$(RC_SCRIPT)' \
	TRACKS_SCRIPT='$(TRACKS_SCRIPT)' SITE='$(SITE)' TAP_CELL='$(TAP_CELL)' \
	DONT_USE='$(DONT_USE)' FILL_CELLS='$(FILL_CELLS)' HOLD_REPAIR_OPTIONS='$(PNR_HOLD_OPTIONS)' \
	HOLD_CELLS='$(HOLD_CELLS)'

layout_stage = $(LAYOUT_ENV) $(LEVEL_ENV_$(1)) LEVEL=$(1) CFG=flow/$(1).cfg.tcl STAGE_DIR=$(call stage_dir,$(1),$(2)) $(3) \
	$(PNR_RUN) flow/$(or $(4),$(2)).tcl

# from the clock tree on, both corners are loaded and the router gets more threads
route_stage = $(LAYOUT_ENV) $(LEVEL_ENV_$(1)) LEVEL=$(1) CFG=flow/$(1).cfg.tcl STAGE_DIR=$(call stage_dir,$(1),$(2)) \
	CORNERS='slow fast' RCX_RULES=$(RCX_RULES) $(3) $(PNR_RUN_WIDE) flow/$(or $(4),$(2)).tcl

# the top sees the partitions through their abstracts
abstract_dir = $(BUILD)/abstract/$(1)
ABSTRACT_HASHES = $(foreach level,$(PARTITIONS),$(call stage_hash,abstract,$(level)))
PARTITION_LEFS = $(foreach level,$(PARTITIONS),$(call abstract_dir,$(level))/$(level).lef)
LEVEL_ENV_hmp_top = PARTITION_LEFS='$(PARTITION_LEFS)' \
	PARTITION_LIBS_slow='$(foreach level,$(PARTITIONS),$(call abstract_dir,$(level))/$(level)_slow.lib)' \
	PARTITION_LIBS_fast='$(foreach level,$(PARTITIONS),$(call abstract_dir,$(level))/$(level)_fast.lib)'
LEVEL_INPUTS_hmp_top = $(ABSTRACT_HASHES) flow/clock_balance.tcl flow/port_buffers.tcl flow/top_pdn.tcl flow/top_scan.tcl \
	flow/top_eco.tcl
PDN_SCRIPT_hmp_top = top_pdn
ECO_SCRIPT_hmp_top = top_eco
SCAN_SCRIPT_hmp_top = top_scan

.PHONY: all signoff project-checks flat-paths $(foreach level,$(LEVELS),spare-report-$(level)) $(foreach level,$(LEVELS),check-layout-$(level) hold-census-$(level) hold-estimate-$(level)) flat-timing $(foreach level,$(LEVELS),scan-shift-$(level)) ci-place ci-equivalence check-floorplan check-floorplan-engine check-floorplan-top check-floorplan-negative check-pins-negative check-outline-negative check-chains-negative check-dropped-flop-negative groute-hmp_top picture-congestion rc-calibration rc-compare versions clean-flow \
	$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(stage)-$(level))) \
	$(foreach level,$(PARTITIONS),abstract-$(level)) $(foreach level,$(LEVELS),picture-$(level)) picture-readme

all: $(foreach level,$(LEVELS),place-$(level))

# synthesis; a partition reads and hashes only the files of its design file, so that a change of
# the top's own RTL leaves the partitions' layouts as they are
design_files = $(shell sed -n '/"files"/,/]/s/^ *"\(rtl\/[^"]*\)".*/\1/p' designs/$(1).json)
RTL_hmp_slice = $(call design_files,hmp_slice)
RTL_hmp_level_engine = $(call design_files,hmp_level_engine)
RTL_hmp_top = $(RTL)
$(foreach level,$(LEVELS),synth-$(level)): synth-%:
	$(call run_stage,$*,synth,$(SYNTH_RUN) $* $(call stage_dir,$*,synth) \
		rtl '$(RTL_$*)' libs '$(SLOW_LIBS)' macro_libs '$(MACRO_LIBS)' \
		sdc constraints/$*_func.sdc blackboxes '$(BLACKBOXES_$*)' dont_use '$(DONT_USE)' \
		tie_high '$(TIE_HIGH)' tie_low '$(TIE_LOW)' threads $(THREADS),\
		$(RTL_$*) $(SYNTH_SCRIPT) $(call sdc_files,$*))

# layout stages
outline = $(wildcard flow/$(1).outline.tcl)

$(foreach level,$(PARTITIONS),floorplan-$(level)): floorplan-%: synth-%
	$(call run_stage,$*,floorplan,$(call layout_stage,$*,floorplan,NETLIST=$(call stage_dir,$*,synth)/$*.v SDC=constraints/$*_func.sdc),\
		$(call stage_hash,$*,synth) $(call stage_dir,$*,synth)/$*.v $(FLOW_COMMON) flow/floorplan.tcl $(call outline,$*) flow/pin_plan.tcl flow/$*.pins.tcl flow/$*.cfg.tcl $(call sdc_files,$*))

$(foreach level,$(LEVELS),pdn-$(level)): pdn-%: floorplan-%
	$(call run_stage,$*,pdn,$(call layout_stage,$*,pdn,INPUT=$(call stage_dir,$*,floorplan)/floorplan.odb,$(PDN_SCRIPT_$*)),\
		$(call stage_hash,$*,floorplan) $(LEVEL_INPUTS_$*) $(FLOW_COMMON) flow/pdn.tcl flow/$*.cfg.tcl)

$(foreach level,$(LEVELS),scan-$(level)): scan-%: pdn-%
	$(call run_stage,$*,scan,$(call layout_stage,$*,scan,INPUT=$(call stage_dir,$*,pdn)/pdn.odb SDC=constraints/$*_func.sdc,$(SCAN_SCRIPT_$*)),\
		$(call stage_hash,$*,pdn) $(LEVEL_INPUTS_$*) $(FLOW_COMMON) flow/scan.tcl flow/$*.cfg.tcl $(call sdc_files,$*))

$(foreach level,$(LEVELS),place-$(level)): place-%: scan-%
	$(call run_stage,$*,place,$(call layout_stage,$*,place,INPUT=$(call stage_dir,$*,scan)/scan.odb SDC=constraints/$*_func.sdc),\
		$(call stage_hash,$*,scan) $(LEVEL_INPUTS_$*) $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/$*.cfg.tcl $(call sdc_files,$*))

$(foreach level,$(LEVELS),cts-$(level)): cts-%: place-%
	$(call run_stage,$*,cts,$(call route_stage,$*,cts,INPUT=$(call stage_dir,$*,place)/place.odb SDC=constraints/$*_func.sdc),\
		$(call stage_hash,$*,place) $(LEVEL_INPUTS_$*) $(FLOW_COMMON) flow/cts.tcl flow/scan_order.tcl flow/$*.cfg.tcl $(call sdc_files,$*))

$(foreach level,$(LEVELS),route-$(level)): route-%: cts-%
	$(call run_stage,$*,route,$(call route_stage,$*,route,INPUT=$(call stage_dir,$*,cts)/cts.odb SDC=constraints/$*_func.sdc),\
		$(call stage_hash,$*,cts) $(LEVEL_INPUTS_$*) $(FLOW_COMMON) flow/route.tcl flow/$*.cfg.tcl $(call sdc_files,$*))

# levels whose hold is repaired again on the extracted routed layout
ECO_LEVELS = hmp_slice hmp_level_engine hmp_top
final_source = $(if $(filter $(1),$(ECO_LEVELS)),eco,route)

$(foreach level,$(ECO_LEVELS),eco-$(level)): eco-%: route-%
	$(call run_stage,$*,eco,$(call route_stage,$*,eco,INPUT=$(call stage_dir,$*,route)/route.odb SDC=constraints/$*_func.sdc,$(ECO_SCRIPT_$*)),\
		$(call stage_hash,$*,route) $(LEVEL_INPUTS_$*) $(FLOW_COMMON) flow/eco.tcl flow/$*.cfg.tcl $(call sdc_files,$*))

$(foreach level,$(ECO_LEVELS),final-$(level)): final-%: eco-%

$(foreach level,$(LEVELS),final-$(level)): final-%: route-%
	$(call run_stage,$*,final,$(call route_stage,$*,final,INPUT=$(call stage_dir,$*,$(call final_source,$*))/$(call final_source,$*).odb SDC=constraints/$*_func.sdc),\
		$(call stage_hash,$*,$(call final_source,$*)) $(LEVEL_INPUTS_$*) $(FLOW_COMMON) flow/final.tcl flow/$*.cfg.tcl $(call sdc_files,$*))

# the gds: the routed def with the kit's cells and the partitions' own gds
GDS_FILES_hmp_top = $(foreach level,$(PARTITIONS),$(call stage_dir,$(level),gds)/$(level).gds)
GDS_INPUTS_hmp_top = $(foreach level,$(PARTITIONS),$(call stage_hash,$(level),gds))
$(foreach level,$(LEVELS),gds-$(level)): gds-%: final-%
	$(call run_stage,$*,gds,TOP=$* LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF=$(call stage_dir,$*,final)/$*.def \
		LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter hmp_top,$*),$(PARTITION_LEFS))' \
		CELL_GDS='$(CELL_GDS)' PARTITION_GDS='$(GDS_FILES_$*)' ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' OUT=$(call stage_dir,$*,gds)/$*.gds \
		$(KLAYOUT_PYTHON) flow/gds.py,\
		$(call stage_hash,$*,final) $(GDS_INPUTS_$*) flow/gds.py)

gds-hmp_top: $(foreach level,$(PARTITIONS),gds-$(level))

floorplan-hmp_top: synth-hmp_top $(foreach level,$(PARTITIONS),abstract-$(level))
	$(call run_stage,hmp_top,floorplan,$(call layout_stage,hmp_top,floorplan,NETLIST=$(call stage_dir,hmp_top,synth)/hmp_top.v SDC=constraints/hmp_top_func.sdc,top_floorplan),\
		$(call stage_hash,hmp_top,synth) $(call stage_dir,hmp_top,synth)/hmp_top.v $(ABSTRACT_HASHES) \
		$(FLOW_COMMON) flow/top_floorplan.tcl $(foreach level,$(LEVELS),$(call outline,$(level))) flow/pin_plan.tcl flow/hmp_top.pins.tcl flow/port_buffers.tcl flow/hmp_top.cfg.tcl $(call sdc_files,hmp_top))

groute-hmp_top: place-hmp_top
	$(call run_stage,hmp_top,groute,$(call layout_stage,hmp_top,groute,INPUT=$(call stage_dir,hmp_top,place)/place.odb),\
		$(call stage_hash,hmp_top,place) $(FLOW_COMMON) flow/groute.tcl flow/hmp_top.cfg.tcl)

# partition views from the routed layout: one session a corner, the layout view
# from the slow one, the netlist, parasitics and constraints beside them
abstract_session = $(LAYOUT_ENV) LEVEL=$(1) CFG=flow/$(1).cfg.tcl STAGE_DIR=$(call abstract_dir,$(1)) CORNER=$(2) \
	INPUT=$(call stage_dir,$(1),$(call final_source,$(1)))/$(call final_source,$(1)).odb SPEF=$(call stage_dir,$(1),final)/$(1).spef \
	SDC=constraints/$(1)_func.sdc $(3) $(PNR_RUN) flow/abstract.tcl

$(foreach level,$(PARTITIONS),abstract-$(level)): abstract-%: final-%
	$(call run_stage,abstract,$*,$(call abstract_session,$*,slow) && $(call abstract_session,$*,fast) && \
		$(call abstract_session,$*,slow,VIEW=typical SLOW_LIBS='$(TYPICAL_LIBS)') && \
		cp $(call stage_dir,$*,final)/$*.v $(call stage_dir,$*,final)/$*.spef $(call sdc_files,$*) $(call abstract_dir,$*)/,\
		$(call stage_hash,$*,final) $(FLOW_COMMON) flow/abstract.tcl $(call sdc_files,$*))

# pictures, drawn by the open tools from the DEF
# the viewer stays open after an error, so it runs under a time limit
VIEWER = timeout 600 openroad -gui -no_init -no_splash
PICTURE_STAGE = final
picture_resolution = $(if $(filter hmp_top,$(1)),0.25,0.1)
draw_picture = QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	PARTITION_LEFS='$(if $(filter hmp_top,$(1)),$(PARTITION_LEFS))' DEF=$(call stage_dir,$(1),$(2))/$(if $(filter final,$(2)),$(1),$(2)).def \
	IMAGE=$(abspath $(BUILD))/$(1)/pictures/$(or $(4),$(2)).png RESOLUTION=$(call picture_resolution,$(1)) $(3) \
	$(VIEWER) flow/picture.tcl > $(BUILD)/$(1)/pictures/$(or $(4),$(2)).log 2>&1

$(foreach level,$(LEVELS),picture-$(level)): picture-%: $(PICTURE_STAGE)-%
	@mkdir -p $(BUILD)/$*/pictures
	$(call draw_picture,$*,$(PICTURE_STAGE))

# congestion over the die and at the west crossing of the channels
CROSSING_WEST = 60 80 130 150
picture-congestion: groute-hmp_top
	@mkdir -p $(BUILD)/hmp_top/pictures
	$(call draw_picture,hmp_top,groute,MARKERS=$(abspath $(call stage_dir,hmp_top,groute))/congestion.rpt,congestion)
	$(call draw_picture,hmp_top,groute,MARKERS=$(abspath $(call stage_dir,hmp_top,groute))/congestion.rpt \
		AREA='$(CROSSING_WEST)' RESOLUTION=0.05,congestion_west)

# the pictures to commit, small enough for the repository
picture-readme: final-hmp_top final-hmp_slice final-hmp_level_engine
	@mkdir -p $(BUILD)/hmp_top/pictures $(BUILD)/hmp_slice/pictures $(BUILD)/hmp_level_engine/pictures doc/images
	$(call draw_picture,hmp_top,final,RESOLUTION=0.6,readme)
	$(call draw_picture,hmp_slice,final,RESOLUTION=0.2,readme)
	$(call draw_picture,hmp_level_engine,final,RESOLUTION=0.4,readme)
	cp $(BUILD)/hmp_top/pictures/readme.png doc/images/hmp_top_routed.png
	cp $(BUILD)/hmp_slice/pictures/readme.png doc/images/hmp_slice_routed.png
	cp $(BUILD)/hmp_level_engine/pictures/readme.png doc/images/hmp_level_engine_routed.png

# checks
check_floorplan = LEVEL=$(1) STAGE=$(or $(2),place) CFG=flow/$(1).cfg.tcl PLACED=$(call stage_dir,$(1),$(or $(2),place))/$(or $(2),place).odb \
	$(PNR_RUN) scripts/check_floorplan.tcl

check-floorplan: place-hmp_slice
	$(call check_floorplan,hmp_slice)

check-floorplan-engine: place-hmp_level_engine
	$(call check_floorplan,hmp_level_engine)

check-floorplan-top: place-hmp_top
	$(call check_floorplan,hmp_top)

# the check must fail on a top whose east channel is 13.2 um wide
check-floorplan-negative: place-hmp_top
	@mkdir -p $(BUILD)/hmp_top/negative
	PLACED=$(call stage_dir,hmp_top,place)/place.odb BAD=$(BUILD)/hmp_top/negative/wide_channel.odb \
		$(PNR_RUN) tests/negative/wide_channel.tcl > $(BUILD)/hmp_top/negative/wide_channel.log 2>&1
	@if LEVEL=hmp_top STAGE=place CFG=flow/hmp_top.cfg.tcl PLACED=$(BUILD)/hmp_top/negative/wide_channel.odb \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/hmp_top/negative/check.log 2>&1; then \
	    echo "check_floorplan passed a 13.2 um channel"; exit 1; \
	fi; grep -E "^FAIL|faults" $(BUILD)/hmp_top/negative/check.log

# the plan check must fail on a slice with two bits of its lane swapped
check-pins-negative: place-hmp_slice
	@mkdir -p $(BUILD)/hmp_slice/negative
	PLACED=$(call stage_dir,hmp_slice,place)/place.odb BAD=$(BUILD)/hmp_slice/negative/swapped_pins.odb \
		$(PNR_RUN) tests/negative/swapped_pins.tcl > $(BUILD)/hmp_slice/negative/swapped_pins.log 2>&1
	@if LEVEL=hmp_slice STAGE=place CFG=flow/hmp_slice.cfg.tcl PLACED=$(BUILD)/hmp_slice/negative/swapped_pins.odb \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/hmp_slice/negative/check.log 2>&1; then \
	    echo "check_floorplan passed two swapped lane bits"; exit 1; \
	fi; grep -E "^FAIL pin|pin plan" $(BUILD)/hmp_slice/negative/check.log

# the outline check must fail on a slice one site wider whose pins follow the plan, which the
# plan check alone passes
check-outline-negative: place-hmp_slice
	@mkdir -p $(BUILD)/hmp_slice/negative
	PLACED=$(call stage_dir,hmp_slice,place)/place.odb BAD=$(BUILD)/hmp_slice/negative/grown_outline.odb \
		$(PNR_RUN) tests/negative/grown_outline.tcl > $(BUILD)/hmp_slice/negative/grown_outline.log 2>&1
	@grep "^die grown" $(BUILD)/hmp_slice/negative/grown_outline.log
	@if LEVEL=hmp_slice STAGE=place CFG=flow/hmp_slice.cfg.tcl PLACED=$(BUILD)/hmp_slice/negative/grown_outline.odb \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/hmp_slice/negative/outline_check.log 2>&1; then \
	    echo "check_floorplan passed a slice one site wider"; exit 1; \
	fi; grep -E "^FAIL|^pin plan|^outline" $(BUILD)/hmp_slice/negative/outline_check.log; \
	grep -q "^FAIL die" $(BUILD)/hmp_slice/negative/outline_check.log && \
	grep -q "^FAIL pin .* the outline has it" $(BUILD)/hmp_slice/negative/outline_check.log || \
	    { echo "check_floorplan missed the die or the pins"; exit 1; }

# the scan check must fail on a slice with a run of chain 1 moved into chain 0, by the limit and the balance
check-chains-negative: place-hmp_slice
	@mkdir -p $(BUILD)/hmp_slice/negative
	PLACED=$(call stage_dir,hmp_slice,place)/place.odb BAD=$(BUILD)/hmp_slice/negative/unbalanced_chains.odb \
		$(PNR_RUN) tests/negative/unbalanced_chains.tcl > $(BUILD)/hmp_slice/negative/unbalanced_chains.log 2>&1
	@grep -E "^(moved|chain lengths)" $(BUILD)/hmp_slice/negative/unbalanced_chains.log
	@if LEVEL=hmp_slice STAGE=place CFG=flow/hmp_slice.cfg.tcl PLACED=$(BUILD)/hmp_slice/negative/unbalanced_chains.odb \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/hmp_slice/negative/chains_check.log 2>&1; then \
	    echo "check_floorplan passed unbalanced chains"; exit 1; \
	fi; grep -E "^chains on|^FAIL chain" $(BUILD)/hmp_slice/negative/chains_check.log; \
	grep -q "^FAIL chain .* over the limit" $(BUILD)/hmp_slice/negative/chains_check.log && \
	grep -q "^FAIL chains on clk are unbalanced" $(BUILD)/hmp_slice/negative/chains_check.log || \
	    { echo "check_floorplan missed the limit or the balance"; exit 1; }

# spare flops on no chain pass, but the check must still fail on a slice flop taken off its chain
check-dropped-flop-negative: place-hmp_slice
	@mkdir -p $(BUILD)/hmp_slice/negative
	PLACED=$(call stage_dir,hmp_slice,place)/place.odb BAD=$(BUILD)/hmp_slice/negative/dropped_flop.odb \
		$(PNR_RUN) tests/negative/dropped_flop.tcl > $(BUILD)/hmp_slice/negative/dropped_flop.log 2>&1
	@grep "^dropped" $(BUILD)/hmp_slice/negative/dropped_flop.log
	@if LEVEL=hmp_slice STAGE=place CFG=flow/hmp_slice.cfg.tcl PLACED=$(BUILD)/hmp_slice/negative/dropped_flop.odb \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/hmp_slice/negative/dropped_check.log 2>&1; then \
	    echo "check_floorplan passed a flop on no chain"; exit 1; \
	fi; grep -E "^FAIL .* is on no chain|^spare flops" $(BUILD)/hmp_slice/negative/dropped_check.log; \
	grep -q "^FAIL .* is on no chain" $(BUILD)/hmp_slice/negative/dropped_check.log || \
	    { echo "check_floorplan failed, but not on the dropped flop"; exit 1; }

# the same checks on the routed layout of each level
$(foreach level,$(LEVELS),check-layout-$(level)): check-layout-%: route-%
	$(call check_floorplan,$*,route)

# hold buffers of the routed layout by class and by the stage that inserted them, and hold at
# the fast corner by the tree stage's and global route's estimates against extraction. HOLD_INPUT
# reads the layouts of another build as they are; the reports still go to $(BUILD)/LEVEL/hold.
HOLD_INPUT = $(BUILD)
hold_databases = cts $(HOLD_INPUT)/$(1)/cts/cts.odb groute $(HOLD_INPUT)/$(1)/route/groute.odb \
	route $(HOLD_INPUT)/$(1)/route/route.odb $(if $(filter $(1),$(ECO_LEVELS)),eco $(HOLD_INPUT)/$(1)/eco/eco.odb)
HOLD_ENV_hmp_top = PARTITION_LIBS_fast='$(foreach level,$(PARTITIONS),$(HOLD_INPUT)/abstract/$(level)/$(level)_fast.lib)'
hold_report = $(LAYOUT_ENV) $(HOLD_ENV_$(1)) LEVEL=$(1) CFG=flow/$(1).cfg.tcl STAGE_DIR=$(BUILD)/$(1)/hold CORNER=fast \
	REPORT=$(2) STAGE_DBS='$(call hold_databases,$(1))' FINAL_DEF=$(HOLD_INPUT)/$(1)/final/$(1).def \
	SPEF=$(HOLD_INPUT)/$(1)/final/$(1).spef SDC=constraints/$(1)_func.sdc \
	$(PNR_RUN) scripts/hold_census.tcl > $(BUILD)/$(1)/hold/$(2).log 2>&1

ifeq ($(HOLD_INPUT),$(BUILD))
$(foreach level,$(LEVELS),hold-census-$(level)): hold-census-%: final-%
$(foreach level,$(LEVELS),hold-estimate-$(level)): hold-estimate-%: final-%
endif

$(foreach level,$(LEVELS),hold-census-$(level)): hold-census-%:
	@mkdir -p $(BUILD)/$*/hold
	@if $(call hold_report,$*,census); then cat $(BUILD)/$*/hold/census.rpt; \
	else tail -5 $(BUILD)/$*/hold/census.log; echo "$* hold census: failed"; exit 1; fi

$(foreach level,$(LEVELS),hold-estimate-$(level)): hold-estimate-%:
	@mkdir -p $(BUILD)/$*/hold
	@if $(call hold_report,$*,estimate); then cat $(BUILD)/$*/hold/estimate.rpt; \
	else tail -5 $(BUILD)/$*/hold/estimate.log; echo "$* hold estimate: failed"; exit 1; fi

# spare cells of each level by cluster and kind, free and in use
spare_report = LEVEL=$(1) CFG=flow/$(or $(3),$(1)).cfg.tcl INPUT=$(2) REPORT=$(BUILD)/$(1)/spares.rpt $(PNR_RUN) scripts/spare_report.tcl > $(BUILD)/$(1)/spares.log 2>&1 \
	|| { tail -5 $(BUILD)/$(1)/spares.log; echo "$(1) spare report: failed"; exit 1; }
$(foreach level,$(LEVELS),spare-report-$(level)): spare-report-%: final-%
	@$(call spare_report,$*,$(call stage_dir,$*,final)/final.odb)
	@cat $(BUILD)/$*/spares.rpt

ci-place: place-hmp_slice check-floorplan check-pins-negative check-outline-negative check-chains-negative check-dropped-flop-negative

EQ_DIR = $(realpath $(BUILD))/hmp_slice/equivalence
ci-equivalence: place-hmp_slice
	$(call run_stage,hmp_slice,equivalence,sh $(EQUIVALENCE_JOB) $(EQ_DIR)/run hmp_slice $(call stage_dir,hmp_slice,place)/hmp_slice.eq.v \
		$(call stage_dir,hmp_slice,synth)/stages $(THREADS) $(EQUIVALENCE_WALL) '$(SLOW_LIBS) $(MACRO_LIBS)' -- $(RTL),\
		$(call stage_hash,hmp_slice,place) $(call stage_dir,hmp_slice,place)/hmp_slice.eq.v $(RTL) $(EQUIVALENCE_JOB))

# scan shift through every chain of the routed netlists
scan_shift_netlist = $(call stage_dir,$(1),final)/$(1).v
SCAN_SHIFT_PARTITIONS_hmp_top = $(foreach level,$(PARTITIONS),$(call scan_shift_netlist,$(level)))
# the 23 chains of clk, partitions included, set the test time: the longest within 1.2 times their mean
SCAN_BOUND_hmp_top = --bound 1.2 --bound-chains 0:22
$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%: final-%
	SIM_NETLIST='$(SIM_NETLIST)' scripts/scan_shift.sh $(SCAN_BOUND_$*) $* $(call scan_shift_netlist,$*) $(SCAN_SHIFT_PARTITIONS_$*)

scan-shift-hmp_top: $(foreach level,$(PARTITIONS),final-$(level))

# flat timing across the levels, from each level's routed netlist and parasitics
FLAT_DIR = $(BUILD)/flat
FLAT_TOP = $(call stage_dir,hmp_top,final)
flat_session = LIBS='$(if $(filter slow,$(2)),$(SLOW_LIBS),$(FAST_LIBS)) $(MACRO_LIBS)' \
	NETLISTS='$(foreach level,$(PARTITIONS),$(call stage_dir,$(level),final)/$(level).v) $(FLAT_TOP)/hmp_top.v' \
	TOP_SPEF=$(FLAT_TOP)/hmp_top.spef \
	PARTITION_SPEFS='$(foreach slice,0 1 2 3,u_slice$(slice) $(call stage_dir,hmp_slice,final)/hmp_slice.spef) \
		u_level $(call stage_dir,hmp_level_engine,final)/hmp_level_engine.spef' \
	SDC=constraints/hmp_top_$(1).sdc MODE=$(1) CORNER=$(2) OUT=$(FLAT_DIR) $(PNR_RUN) scripts/flat_timing.tcl \
	> $(FLAT_DIR)/$(1)_$(2).log 2>&1 || status=1

flat-timing: $(foreach level,$(LEVELS),final-$(level))
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(call flat_session,func,slow); $(call flat_session,func,fast); \
	$(call flat_session,shift,slow); $(call flat_session,shift,fast); \
	cat $(FLAT_DIR)/*.summary; grep -h "^FLAT" $(FLAT_DIR)/*.log; exit $$status

# the worst path of each flat timing session, into its section of runs/flat_timing.rst
flat-paths:
	$(SYSTEM_PYTHON) scripts/flat_paths.py $(FLAT_DIR) runs/flat_timing.rst $(FLAT_COMMIT)

# every level to its GDS, the sign-off of each, then the project's own checks
SIGNOFF_OUT = $(BUILD)/signoff
# --release for the release bars, --record to keep the figures in runs/signoff.csv; SIGNOFF_RUNS
# and SIGNOFF_CHECKS split a release over two calls
SIGNOFF_FLAGS =
SIGNOFF_RUNS = $(LEVELS)
SIGNOFF_CHECKS = project-checks
# the checks' make is named through another variable, so that make -n signoff prints the runs
# and does not start them
SIGNOFF_SUBMAKE = $(MAKE)
signoff: $(foreach level,$(LEVELS),gds-$(level)) $(foreach level,$(PARTITIONS),abstract-$(level))
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	for level in $(SIGNOFF_RUNS); do \
	    signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$$level.log 2>&1 || status=1; \
	    tail -1 $(SIGNOFF_OUT)/$$level.log; \
	done; \
	$(if $(SIGNOFF_CHECKS),$(SIGNOFF_SUBMAKE) --no-print-directory $(SIGNOFF_CHECKS) || status=1;) \
	exit $$status

project-checks: $(foreach level,$(LEVELS),check-layout-$(level) scan-shift-$(level)) flat-timing
	$(SYSTEM_PYTHON) scripts/ir_sum.py $(SIGNOFF_OUT)
	scripts/latency_check.sh

# wire values fitted to the extraction of the routed partitions, and the estimates by them against
# the extraction; the flow keeps the platform's values (runs/r16_hold_at_cause.rst). RC_BUILD may
# name the build folder of a release, whose layouts are then read as they are
RC_BUILD ?= $(BUILD)
RC_RELEASE = release 1.2
RC_LEVELS = hmp_slice hmp_level_engine
RC_DIR = $(BUILD)/rc_calibration
rc_session = $(LAYOUT_ENV) LEVEL=$(1) CFG=flow/$(1).cfg.tcl STAGE_DIR=$(RC_DIR) SDC=constraints/$(1)_func.sdc \
	INPUT=$(RC_BUILD)/$(1)/eco/eco.odb SPEF=$(RC_BUILD)/$(1)/eco/route.spef $(2) \
	$(PNR_RUN) $(3) > $(RC_DIR)/$(4).log 2>&1 || { tail -20 $(RC_DIR)/$(4).log; exit 1; }

rc-calibration: $(if $(filter $(BUILD),$(RC_BUILD)),$(foreach level,$(RC_LEVELS),eco-$(level)))
	@mkdir -p $(RC_DIR)
	$(foreach level,$(RC_LEVELS),$(call rc_session,$(level),TABLE=$(RC_DIR)/$(level).nets,scripts/rc_calibration.tcl,$(level)) &&) \
	TABLES='$(foreach level,$(RC_LEVELS),$(RC_DIR)/$(level).nets)' PLATFORM_RC=$(RC_SCRIPT) RC_RELEASE='$(RC_RELEASE)' \
		RC_OUT=$(RC_DIR)/rc.tcl REPORT=$(RC_DIR)/fit.rpt $(PNR_RUN) scripts/rc_calibration.tcl > $(RC_DIR)/fit.log 2>&1 || { tail -20 $(RC_DIR)/fit.log; exit 1; }
	@cat $(RC_DIR)/fit.rpt

# endpoint slack and clock arrival by the platform's and the fitted values, against the extraction
RC_COMPARE_LEVELS = $(RC_LEVELS)
rc-compare: rc-calibration
	@mkdir -p $(RC_DIR)
	$(foreach level,$(RC_COMPARE_LEVELS),$(foreach corner,fast slow,$(call rc_session,$(level),CORNER=$(corner) RC_FILE=$(RC_DIR)/rc.tcl \
		OUT=$(RC_DIR)/compare_$(level)_$(corner).txt,scripts/rc_compare.tcl,compare_$(level)_$(corner)) &&)) true
	@cat $(foreach level,$(RC_COMPARE_LEVELS),$(foreach corner,fast slow,$(RC_DIR)/compare_$(level)_$(corner).txt))

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

-include ci.mk
-include handoff.mk
include formal.mk
