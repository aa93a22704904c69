# planted by the sign-off faults check in its own copy of the project and the build
include tools/tools.mk

PYTHON ?= python3

.PHONY: keepout-cell open-supply twin-register lane-register-out tree-joined-copies tree-roots-abutting merged-register hot-strap \
        top-layer-wire

keepout-cell open-supply twin-register lane-register-out tree-joined-copies tree-roots-abutting:
	$(PNR) tests/faults/$(subst -,_,$@).tcl

merged-register hot-strap top-layer-wire:
	$(PYTHON) tests/faults/$(subst -,_,$@).py
