export PYTHON_EXE ?= python3
LEVELS := prach_lane merlin_prach

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
