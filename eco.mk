# ECO 1 at the top: the frozen sources with eco/ applied, in a copy that make renews whenever a
# source or a patch changes
ECO = hmp_top_eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE = $(call stage_dir,$(ECO),source)
ECO_TREES = rtl tb tests model
ECO_INPUTS = $(sort $(shell find $(ECO_TREES) -type f)) $(ECO_PATCHES)
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))

.PHONY: eco-source synth-$(ECO)

eco-source:
	$(call run_stage,$(ECO),source,rm -rf $(addprefix $(ECO_SOURCE)/,$(ECO_TREES)) && cp -r $(ECO_TREES) $(ECO_SOURCE)/ && \
		for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done,\
		$(ECO_INPUTS))

# the patched top, synthesized as the frozen one was
synth-$(ECO): eco-source
	$(call run_stage,$(ECO),synth,$(SYNTH_RUN) hmp_top $(call stage_dir,$(ECO),synth) \
		rtl '$(ECO_RTL)' libs '$(SLOW_LIBS)' macro_libs '$(MACRO_LIBS)' \
		sdc constraints/hmp_top_func.sdc blackboxes '$(BLACKBOXES_hmp_top)' dont_use '$(DONT_USE)' \
		tie_high '$(TIE_HIGH)' tie_low '$(TIE_LOW)' threads $(THREADS),\
		$(call stage_hash,$(ECO),source) $(SYNTH_SCRIPT) $(call sdc_files,hmp_top))
