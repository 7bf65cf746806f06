MODEL_PYTHON ?= python3

.PHONY: vectors model-test

vectors:
	$(MODEL_PYTHON) model/gen_vectors.py --out tests/cases

model-test:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/model
