MODEL_SCRATCH := build/model

.PHONY: model model-reference cases

model: model-reference

model-reference:
	mkdir -p $(MODEL_SCRATCH)
	OMP_NUM_THREADS=2 $(PYTHON_EXE) model/selftest.py --scratch $(MODEL_SCRATCH) --cases tests/cases

cases:
	OMP_NUM_THREADS=2 $(PYTHON_EXE) model/generate.py --out tests/cases
