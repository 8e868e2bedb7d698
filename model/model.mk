# ----------------------------------------------------------------------
# model.mk    Reference model self-test and test vectors
# ----------------------------------------------------------------------

MODEL_SOURCES := $(wildcard model/*.py)

.PHONY: model
model:
	python3 scripts/gen_tables.py
	cd model && python3 selftest.py
	cd model && python3 gen_vectors.py
