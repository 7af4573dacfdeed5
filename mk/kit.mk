KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit/asap7
KIT_STAMP := build/kit/asap7.stamp
WITHDRAWN_SHAPES ?= fakeram_256x64

.PHONY: kit check-withdrawn check-withdrawn-case

kit: $(KIT_STAMP)

$(KIT_STAMP): scripts/kit_setup.sh
	bash scripts/kit_setup.sh $(KIT_SOURCE) $(KIT_DIR) $(WITHDRAWN_SHAPES)
	touch $@

# every netlist and GDS that the build has written so far
WITHDRAWN_SCAN ?= $(wildcard build/synth/*/*.v build/pnr/*/*.def build/pnr/*/*.gds build/pnr/*/*.v \
  build/views/*/*.v build/views/*/*.lef build/handoff/*/*.v build/handoff/*/*.gds build/handoff/*/*.lef \
  build/eco/synth/*/*.v build/eco/pnr/*/*.def build/eco/pnr/*/*.gds build/eco/pnr/*/*.v \
  build/handoff-1.5/*/*.v build/handoff-1.5/*/*.gds build/handoff-1.5/*/*.lef)

check-withdrawn:
	$(PYTHON_EXE) scripts/check_withdrawn.py $(addprefix --shape ,$(WITHDRAWN_SHAPES)) $(WITHDRAWN_SCAN)

# The check must report the withdrawn instance in a netlist and in a GDS that
# hold it, so a pass here is a failure. The GDS is written at run time.
WITHDRAWN_CASE_GDS := build/checks/cases/withdrawn_shape.gds
check-withdrawn-case:
	@if $(PYTHON_EXE) scripts/check_withdrawn.py $(addprefix --shape ,$(WITHDRAWN_SHAPES)) tests/cases/withdrawn_shape.v; then \
	  echo "check_withdrawn.py passed a netlist that holds $(WITHDRAWN_SHAPES)"; exit 1; \
	else echo "check_withdrawn.py rejected tests/cases/withdrawn_shape.v as it must"; fi
	@mkdir -p $(dir $(WITHDRAWN_CASE_GDS))
	$(PYTHON_EXE) tests/cases/withdrawn_shape_gds.py $(WITHDRAWN_CASE_GDS) $(firstword $(WITHDRAWN_SHAPES))
	@if $(PYTHON_EXE) scripts/check_withdrawn.py $(addprefix --shape ,$(WITHDRAWN_SHAPES)) $(WITHDRAWN_CASE_GDS); then \
	  echo "check_withdrawn.py passed a GDS that holds $(WITHDRAWN_SHAPES)"; exit 1; \
	else echo "check_withdrawn.py rejected $(WITHDRAWN_CASE_GDS) as it must"; fi
