# Huacho-RIE, rie_top on IHP SG13G2

SHELL := /bin/bash
CONFIG := signoff/rie_top.toml
PYTHON_EXE ?= python3

include flow/flow.mk

.PHONY: ci function cases cases-check early signoff picture

# What CI runs on every landing
ci: function cases-check place check-floorplan check-floorplan-selftest early

# Lock, design files, the testbench on RTL and its mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j 8

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early build/rie_top/placed.odb --out build/signoff/early

# The whole sign-off run
signoff:
	signoff run $(CONFIG)

# Layout picture of the placed database, committed with each run record
picture: place
	RIE_DB=build/rie_top/placed.odb RIE_DUMP=build/rie_top/placed.boxes openroad -no_init -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/rie_top/placed.boxes runs/images/placed.png 700 > runs/images/placed.legend
