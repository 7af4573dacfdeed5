# equivalence of each level's netlists with its RTL
EQUIV_LIB_DIR = $(KIT_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(addprefix $(EQUIV_LIB_DIR)/,fakeram7_256x32.lib fakeregfile_128x64.lib fakeregfile_64x64.lib)
EQUIV_WALL_S ?= 3600

equiv_env = BLACKBOXES="$(BLACKBOXES_$(1))" LIBS="$(EQUIV_LIBS)" SOURCES="$(call design_files,$(1))" \
  EQUIV_WALL_S=$(EQUIV_WALL_S)

.PHONY: $(foreach level,$(LEVELS),equiv-$(level) equiv-$(level)-layout)

# synthesized netlist, and the layout's in functional form
define equiv_rules
equiv-$(1): build/synth/$(1)/$(1).v
	$$(call equiv_env,$(1)) bash tools/equiv.sh $(1) synth $$<

equiv-$(1)-layout: build/pnr/$(1)/final.v
	$$(call equiv_env,$(1)) bash tools/equiv.sh $(1) layout $$<
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# the metal ECO's layout against the patched copy's RTL
.PHONY: equiv-merlin_prach-metal-eco
equiv-merlin_prach-metal-eco: build/eco/pnr/merlin_prach/final.v build/eco/synth/merlin_prach/merlin_prach.v
	$(call equiv_env,merlin_prach) SOURCES="$(ECO_RTL)" EQUIV_HINTS=build/eco/synth/merlin_prach/hints \
	  bash tools/equiv.sh merlin_prach metal-eco $<
