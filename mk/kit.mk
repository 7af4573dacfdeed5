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
WITHDRAWN_SCAN ?= $(wildcard build/synth/*/*.v build/pnr/*/*.def build/pnr/*/*.gds build/pnr/*/*.v)

check-withdrawn:
	$(PYTHON_EXE) scripts/check_withdrawn.py $(addprefix --shape ,$(WITHDRAWN_SHAPES)) $(WITHDRAWN_SCAN)

# the check must report the withdrawn instance in this case, so a pass here is a failure
check-withdrawn-case:
	@if $(PYTHON_EXE) scripts/check_withdrawn.py $(addprefix --shape ,$(WITHDRAWN_SHAPES)) tests/cases/withdrawn_shape.v; then \
	  echo "check_withdrawn.py passed a netlist that holds $(WITHDRAWN_SHAPES)"; exit 1; \
	else echo "check_withdrawn.py rejected tests/cases/withdrawn_shape.v as it must"; fi
