# Reference model and generated cases

PYTHON ?= python3
MODEL_ENV := OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 MKL_NUM_THREADS=2

.PHONY: cases model-test

cases:
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(MODEL_ENV) $(PYTHON) -m pytest -v -p no:cacheprovider model/test_model.py
