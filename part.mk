# The part: the three-lane blanes_corr by default, or PART=blanes_corr24, the four-lane
# derivative. Each part has its design file, whose define of the lane count sets the RTL's LANES default,
# its own build folder, sign-off configuration and committed pinout. Both parts are laid out from the RTL.
PART ?= blanes_corr
ifeq ($(PART),blanes_corr)
DESIGN_FILE = design.json
BUILD = build
PINOUT_DOC = doc/pinout.rst
FINAL_FROM ?= rtl
else ifeq ($(PART),blanes_corr24)
DESIGN_FILE = designs/blanes_corr24.json
BUILD = build/blanes_corr24
PINOUT_DOC = doc/pinout_blanes_corr24.rst
FINAL_FROM ?= rtl
else
$(error PART is $(PART), not blanes_corr or blanes_corr24)
endif
SIGNOFF_CONFIG = signoff/$(PART).toml
# the lane count as the design file defines it, for the checks that name it
LANES := $(shell python3 scripts/part_lanes.py $(DESIGN_FILE))
ifeq ($(LANES),)
$(error $(DESIGN_FILE) gives no lane count)
endif
# the layout scripts take the part's build folder and name from the environment
export PART_BUILD = $(BUILD)
export PART_NAME = $(PART)
export PART_LANES = $(LANES)
