
# The top is synthesized with the lane left as an instance; the lane's own
# views come from its layout.
BLACKBOXES_prach_lane :=
BLACKBOXES_merlin_prach := prach_lane

design_files = $(or $(SOURCES_$(1)),$(shell $(PYTHON_EXE) scripts/design_files.py designs/$(1).json 2>/dev/null))
include_dirs = $(if $(SOURCES_$(1)),,$(shell $(PYTHON_EXE) scripts/design_files.py --inc designs/$(1).json 2>/dev/null))

.PHONY: synth $(addprefix synth-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))

define synth_rules
synth-$(1): build/synth/$(1)/$(1).v

build/synth/$(1)/$(1).v: $$(if $$(SOURCES_$(1)),,designs/$(1).json) $$(call design_files,$(1)) constraints/$(1).sdc tools/synth.tcl $(KIT_STAMP)
	mkdir -p $$(@D)
	SIGNOFF_MODE=func THREADS=$(THREADS) $(SYNTH_RUN) $(1) $(KIT_DIR) constraints/$(1).sdc $$(@D) \
	  "$(BLACKBOXES_$(1))" "$$(call include_dirs,$(1))" $$(call design_files,$(1)) > $$(@D)/synth.log 2>&1 \
	  || { tail -30 $$(@D)/synth.log; exit 1; }
	tail -5 $$(@D)/synth.log
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
