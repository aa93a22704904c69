# planted by the sign-off faults check in its own copy of the project and the build
include part.mk
include tools/tools.mk

PYTHON ?= python3

LAYOUT_FAULTS = keepout-cell open-supply twin-register lane-register-out capture-register-far spare-group-removed \
  tree-joined-copies tree-roots-abutting reset-tree-joined synchronizer-apart spare-triple-broken spare-flop-out-of-band

.PHONY: $(LAYOUT_FAULTS) merged-register hot-strap top-layer-wire cross-copy-shared-gate base-fill-moved eco-gate-shared \
  eco-fill-moved eco-connection-dropped

# the part's own databases and files: PART=blanes_corr24 plants them in build/blanes_corr24/
STITCH_FAULTS = twin-register tree-joined-copies tree-roots-abutting reset-tree-joined
FAULT_FILE_merged-register = $(BUILD)/synth/blanes_corr.v
FAULT_FILE_hot-strap = $(BUILD)/ir_em/ir/VDD.current.csv
FAULT_FILE_top-layer-wire = $(BUILD)/flow/7_final.def

$(LAYOUT_FAULTS):
	FAULT_DESIGN=$(BUILD)/flow/$(if $(filter $@,$(STITCH_FAULTS)),4_stitch,4_place).odb $(PNR) tests/faults/$(subst -,_,$@).tcl

merged-register hot-strap top-layer-wire:
	$(PYTHON) tests/faults/$(subst -,_,$@).py $(FAULT_FILE_$@)

cross-copy-shared-gate base-fill-moved eco-gate-shared eco-connection-dropped:
	$(PYTHON) tests/faults/$(subst -,_,$@).py

# the final GDS with one base-layer fill tile moved
eco-fill-moved:
	$(PYTHON) tests/faults/base_fill_moved.py build/flow/7_final.gds
