MODEL_BUILD := $(BUILD)/model
MODEL_PYTHON ?= /usr/bin/python3
MODEL_JOBS ?= 6

.PHONY: model-tables model-test model-cases model-full

model-tables:
	$(MODEL_PYTHON) model/gen_tables.py --out rtl/gen

model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/model --junitxml=$(MODEL_BUILD)/pytest.xml

model-cases:
	$(MODEL_PYTHON) -m model.cases --out $(MODEL_BUILD)/cases

model-full:
	$(MODEL_PYTHON) -m model.full_runs --jobs $(MODEL_JOBS) --out $(MODEL_BUILD)/full --record runs/model_full.md
