SHELL := /bin/bash
.DELETE_ON_ERROR:

include part.mk
include tools/tools.mk

PYTHON ?= python3
FLOW = $(BUILD)/flow
STAMP = $(BUILD)/stamp
BASE = $(BUILD)/base
ECO = $(BUILD)/eco
BASE_COMMIT ?= a536508
SIGNOFF_OUT = $(BUILD)/signoff

# Both parts take their final layout through the whole flow from the RTL. FINAL_FROM=eco is release 1.3's
# metal-only change on release 1.2's base (build/base, build/eco), which builds only at commit 97998a3 and
# before, since the RTL after it differs from the one its patch was proved against.

.PHONY: all ci ir-em reset-x-final scan-shift-final bist-netlist-final stitch cts route eco final report-final picture-final vectors vectors-check model-check bench mutants synth-checks \
        floorplan scan pdn place report picture flow-checks check-floorplan \
        copy-count copy-distance check-top-layer equiv-placed equiv-handoff early signoff miso-pad clean FORCE copy-distance-final picture-copies picture-die picture-eco \
        spares spares-final registers sample-bus copy-trees copy-trees-final copy-skew copy-skew-final cross-copy spi-reset

all: place report picture

# content stamps: a stage is redone when the content of its inputs changes, not their dates
$(STAMP)/%.sha: FORCE
	@mkdir -p $(STAMP)
	@cat $(STAMP_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAMP_INPUTS_floorplan = flow/floorplan.tcl flow/platform.tcl flow/part.tcl $(SYNTH_DIR)/blanes_corr.v
STAMP_INPUTS_scan = flow/scan.tcl flow/platform.tcl flow/part.tcl $(FLOW)/1_floorplan.odb
STAMP_INPUTS_pdn = flow/pdn.tcl flow/platform.tcl flow/part.tcl $(FLOW)/2_scan.odb
STAMP_INPUTS_place = flow/place.tcl flow/spares.tcl flow/platform.tcl flow/part.tcl flow/separation.tcl flow/copies.tcl flow/regions.tcl $(FLOW)/3_pdn.odb $(SYNTH_DIR)/blanes_corr.sdc

STAMP_INPUTS_stitch = flow/stitch.tcl flow/platform.tcl flow/part.tcl flow/separation.tcl flow/copies.tcl $(FLOW)/4_place.odb $(SYNTH_DIR)/blanes_corr.sdc
STAMP_INPUTS_cts = flow/cts.tcl flow/balance.tcl flow/platform.tcl flow/part.tcl flow/separation.tcl flow/copies.tcl $(FLOW)/4_stitch.odb $(wildcard constraints/*.sdc)
STAMP_INPUTS_route = flow/route.tcl flow/antenna.tcl flow/platform.tcl flow/part.tcl flow/separation.tcl flow/copies.tcl $(FLOW)/5_cts.odb $(wildcard constraints/*.sdc)
STAMP_INPUTS_eco = flow/eco.tcl flow/antenna.tcl flow/balance.tcl flow/extraction.tcl flow/scenes.tcl flow/platform.tcl flow/part.tcl flow/separation.tcl flow/copies.tcl $(FLOW)/6_route.odb \
                   $(wildcard constraints/*.sdc)
STAMP_INPUTS_final = flow/finish.tcl flow/antenna.tcl flow/fill.py flow/platform.tcl flow/part.tcl $(FLOW)/6_eco.odb

$(STAMP)/floorplan.sha: $(SYNTH_DIR)/blanes_corr.v
$(STAMP)/scan.sha: $(FLOW)/1_floorplan.odb
$(STAMP)/pdn.sha: $(FLOW)/2_scan.odb
$(STAMP)/place.sha: $(FLOW)/3_pdn.odb $(SYNTH_DIR)/blanes_corr.sdc
$(STAMP)/stitch.sha: $(FLOW)/4_place.odb $(SYNTH_DIR)/blanes_corr.sdc
$(STAMP)/cts.sha: $(FLOW)/4_stitch.odb
$(STAMP)/route.sha: $(FLOW)/5_cts.odb
$(STAMP)/eco.sha: $(FLOW)/6_route.odb
$(STAMP)/final.sha: $(FLOW)/6_eco.odb

# reference model and vectors
model-check:
	$(PYTHON) model/selftest.py

vectors:
	$(PYTHON) model/gen_vectors.py tb/vectors

vectors-check:
	rm -rf $(BUILD)/vectors
	mkdir -p $(BUILD)/vectors
	$(PYTHON) model/gen_vectors.py $(BUILD)/vectors
	diff -r tb/vectors $(BUILD)/vectors

# sign-off command, function checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

# layout stages, each with its checkpoint
floorplan: $(FLOW)/1_floorplan.odb
scan: $(FLOW)/2_scan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb

$(FLOW)/1_floorplan.odb: $(STAMP)/floorplan.sha
	mkdir -p $(FLOW)
	$(PNR) flow/floorplan.tcl > $(FLOW)/1_floorplan.log 2>&1 || { tail -n 20 $(FLOW)/1_floorplan.log; exit 1; }

$(FLOW)/2_scan.odb: $(STAMP)/scan.sha
	$(PNR) flow/scan.tcl > $(FLOW)/2_scan.log 2>&1 || { tail -n 20 $(FLOW)/2_scan.log; exit 1; }

$(FLOW)/3_pdn.odb: $(STAMP)/pdn.sha
	$(PNR) flow/pdn.tcl > $(FLOW)/3_pdn.log 2>&1 || { tail -n 20 $(FLOW)/3_pdn.log; exit 1; }

# The metal-only change holds release 1.2's placement, so its placed and stitched databases are the base's.
ifeq ($(FINAL_FROM),eco)
$(FLOW)/4_place.odb $(FLOW)/4_stitch.odb: $(FLOW)/%: $(BASE)/checked
	mkdir -p $(FLOW)
	cp $(BASE)/$* $@
else
$(FLOW)/4_place.odb: $(STAMP)/place.sha
	$(PNR) flow/place.tcl > $(FLOW)/4_place.log 2>&1 || { tail -n 20 $(FLOW)/4_place.log; exit 1; }
endif

stitch: $(FLOW)/4_stitch.odb
cts: $(FLOW)/5_cts.odb
route: $(FLOW)/6_route.odb
eco: $(FLOW)/6_eco.odb
final: $(FLOW)/7_final.gds

ifeq ($(FINAL_FROM),rtl)
$(FLOW)/4_stitch.odb: $(STAMP)/stitch.sha
	$(PNR) flow/stitch.tcl > $(FLOW)/4_stitch.log 2>&1 || { tail -n 20 $(FLOW)/4_stitch.log; exit 1; }
endif

$(FLOW)/5_cts.odb: $(STAMP)/cts.sha
	$(PNR) flow/cts.tcl > $(FLOW)/5_cts.log 2>&1 || { tail -n 20 $(FLOW)/5_cts.log; exit 1; }

$(FLOW)/6_route.odb: $(STAMP)/route.sha
	$(PNR) flow/route.tcl > $(FLOW)/6_route.log 2>&1 || { tail -n 20 $(FLOW)/6_route.log; exit 1; }

# timing on the extracted wires, and repair of what they miss, routed again
$(FLOW)/6_eco.odb: $(STAMP)/eco.sha
	ECO_STEP=extract $(PNR) flow/eco.tcl > $(FLOW)/6_eco_extract.log 2>&1 || { tail -n 20 $(FLOW)/6_eco_extract.log; exit 1; }
	$(PNR) flow/eco.tcl > $(FLOW)/6_eco.log 2>&1 || { tail -n 20 $(FLOW)/6_eco.log; exit 1; }

# seal ring, GDS merge and density fill
LAYOUT_STAMP = { git rev-parse --short HEAD; git diff --quiet HEAD -- || echo "with uncommitted changes"; } | paste -sd ' '

ifeq ($(FINAL_FROM),rtl)
$(FLOW)/7_final.gds: $(STAMP)/final.sha
	$(PNR) flow/finish.tcl > $(FLOW)/7_final.log 2>&1 || { tail -n 20 $(FLOW)/7_final.log; exit 1; }
	$(LAYOUT_STAMP) > $(FLOW)/7_final.commit
else ifeq ($(FINAL_FROM),eco)
$(FLOW)/7_final.gds: $(ECO)/7_final.gds
	mkdir -p $(FLOW)
	cp $(ECO)/7_final.odb $(ECO)/7_final.def $(ECO)/7_final.v $(ECO)/scan_chains.txt $(FLOW)/
	cp $(ECO)/7_final.gds $@
	$(LAYOUT_STAMP) > $(FLOW)/7_final.commit
else
$(error FINAL_FROM is $(FINAL_FROM), not eco or rtl)
endif

# metal-only ECO: the spare cells of release 1.2's base reconnected by eco/, proved equal to the RTL and
# checked for joined copies before any wire is drawn; then the changed nets routed again on its database
# and timed on extracted wires, then stream-out and fill again on every layer
ECO_ROUTE_INPUT ?= $(ECO)/8_patch.odb
ECO_NETS ?= $(ECO)/8_patch_nets.txt
ECO_FIXES = eco/x1_inject.tcl eco/x2_setup.tcl eco/x3_address_flip.tcl

STAMP_INPUTS_eco_patch = eco/eco.tcl eco/lib.tcl $(ECO_FIXES) flow/platform.tcl flow/part.tcl $(BASE)/7_final.def $(BASE)/scan_chains.txt
$(STAMP)/eco_patch.sha: $(BASE)/checked

.PHONY: eco-patch eco-equiv eco-compare eco-record cross-copy cross-copy-final

eco-patch: $(ECO)/8_patch.proved

$(ECO)/8_patch.odb: $(STAMP)/eco_patch.sha
	mkdir -p $(ECO)
	RESULTS_DIR=$(ECO) ECO_BASE=$(BASE)/7_final.odb ECO_BASE_CHAINS=$(BASE)/scan_chains.txt $(PNR) eco/eco.tcl \
	  > $(ECO)/8_patch.log 2>&1 || { tail -n 20 $(ECO)/8_patch.log; exit 1; }
	grep '^eco: [0-9]' $(ECO)/8_patch.log

$(ECO)/8_patch.proved: $(ECO)/8_patch.odb $(SYNTH_DIR)/blanes_corr.v
	rm -f $@
	$(MAKE) --no-print-directory eco-equiv
	$(MAKE) --no-print-directory cross-copy
	touch $@

eco-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO)/8_patch.v EQUIV_SCAN=1 EQUIV_DIR=$(BUILD)/equiv_eco

STAMP_INPUTS_eco_route = flow/eco_route.tcl flow/antenna.tcl flow/extraction.tcl flow/scenes.tcl flow/platform.tcl flow/part.tcl \
                         $(ECO_ROUTE_INPUT) $(ECO_NETS) $(wildcard constraints/*.sdc)
STAMP_INPUTS_eco_final = flow/finish.tcl flow/antenna.tcl flow/fill.py flow/platform.tcl flow/part.tcl $(ECO)/8_route.odb

$(STAMP)/eco_route.sha: $(ECO_ROUTE_INPUT) $(ECO_NETS) $(ECO)/8_patch.proved
$(STAMP)/eco_final.sha: $(ECO)/8_route.odb

.PHONY: eco-route

eco-route: $(ECO)/7_final.gds

$(ECO)/8_route.odb: $(STAMP)/eco_route.sha
	mkdir -p $(ECO)
	RESULTS_DIR=$(ECO) ECO_ROUTE_INPUT=$(ECO_ROUTE_INPUT) ECO_NETS=$(ECO_NETS) $(PNR) flow/eco_route.tcl \
	  > $(ECO)/8_route.log 2>&1 || { tail -n 20 $(ECO)/8_route.log; exit 1; }
	ECO_ROUTE_STEP=time RESULTS_DIR=$(ECO) ECO_NETS=$(ECO_NETS) $(PNR) flow/eco_route.tcl \
	  > $(ECO)/8_route_time.log 2>&1 || { tail -n 20 $(ECO)/8_route_time.log; exit 1; }
	cat $(ECO)/reports/8_route.rpt $(ECO)/reports/8_route_nets.rpt

$(ECO)/7_final.gds: $(STAMP)/eco_final.sha
	RESULTS_DIR=$(ECO) FINISH_INPUT=$(ECO)/8_route.odb $(PNR) flow/finish.tcl > $(ECO)/7_final.log 2>&1 \
	  || { tail -n 20 $(ECO)/7_final.log; exit 1; }

# the final GDS against the rebuilt base layer by layer: only the metal and via layers up to Metal5 may
# differ, and the layers that do are the masks that change
ECO_FREE_LAYERS = Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
ECO_MASKS = $(ECO)/changed_masks.rpt

eco-compare: $(BASE)/checked
	$(PYTHON) scripts/gds_compare.py $(BASE)/7_final.gds $(FLOW)/7_final.gds --free $(ECO_FREE_LAYERS) --report $(ECO_MASKS)

$(ECO_MASKS): $(FLOW)/7_final.gds $(BASE)/checked scripts/gds_compare.py
	$(MAKE) --no-print-directory eco-compare

# each cell put to use with its group, copy, output net, routed length and slack
$(ECO)/eco_record.rst: $(FLOW)/7_final.gds scripts/eco_record.py
	$(PYTHON) scripts/eco_record.py $(ECO)/eco_cells.txt $(ECO)/reports/8_route_nets.rpt $(FLOW)/7_final.v $@

eco-record: $(ECO)/eco_record.rst

REPORT_STAGE ?= 7_final

report-final: $(FLOW)/7_final.gds
	REPORT_STAGE=$(REPORT_STAGE) $(PNR) flow/report.tcl > $(FLOW)/report_$(REPORT_STAGE).log 2>&1 || { tail -n 20 $(FLOW)/report_$(REPORT_STAGE).log; exit 1; }
	cat $(FLOW)/reports/$(REPORT_STAGE).rpt

picture-final: $(FLOW)/7_final.gds
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/7_final.def IMAGE_FILE=$(PICTURE) IMAGE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  openroad -exit -no_init flow/image.tcl > $(FLOW)/picture_final.log 2>&1

# hand-off views from the routed database, one run of the router for each view, corner and mode
# The views written by the router follow the content of the routed database and the constraints, not their
# dates, so a new metal fill alone recopies only the GDS.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift bist
HANDOFF_VIEWS = $(HANDOFF)/$(PART).gds $(HANDOFF)/$(PART).v $(HANDOFF)/$(PART)_scan.v $(HANDOFF)/$(PART).lef \
                $(HANDOFF_CORNERS:%=$(HANDOFF)/$(PART)_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/$(PART)_%.spef) \
                $(HANDOFF_MODES:%=$(HANDOFF)/$(PART)_%.sdc) $(HANDOFF)/bondpad_70x70.lib $(HANDOFF)/bondpad_70x70.v
HANDOFF_REPORTS = $(HANDOFF)/pinout.rst $(HANDOFF)/$(PART)_ir_em.rpt $(HANDOFF)/$(PART)_scan_chains.txt \
                  $(HANDOFF)/$(PART)_scan.rpt $(HANDOFF)/$(PART)_bist_clean.log $(HANDOFF)/$(PART)_bist_stuck.log \
                  $(HANDOFF)/$(PART)_spares.txt \
                  $(if $(filter eco,$(FINAL_FROM)),$(HANDOFF)/$(PART)_changed_masks.rpt $(HANDOFF)/$(PART)_eco_record.rst)

# the run that made the layout, for the manifest; make final records the layout's commit
LAYOUT_RUN ?=
LAYOUT_COMMIT ?= $(shell cat $(FLOW)/7_final.commit 2>/dev/null)

# sign-off's report of the layout's timing; HANDOFF_SIGNOFF can name that of another run on the same layout
SLACK_RUN = $(SIGNOFF_OUT)/slack
HANDOFF_SIGNOFF ?= $(HANDOFF_WORK)/signoff_slack.json

.PHONY: handoff handoff-check pinout pinout-check pinout-doc

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_SIGNOFF)
	$(MAKE) --no-print-directory handoff-check pinout-check
	$(PYTHON) scripts/manifest.py $(HANDOFF) --part $(PART) --build $(BUILD) --layout $(FLOW)/7_final.gds --run "$(LAYOUT_RUN)" --commit "$(LAYOUT_COMMIT)" \
	  --signoff $(HANDOFF_SIGNOFF) $(if $(filter eco,$(FINAL_FROM)),--base $(BASE)/7_final.def)

STAMP_INPUTS_handoff = flow/handoff.tcl flow/handoff_spef.tcl flow/extraction.tcl flow/platform.tcl flow/part.tcl $(FLOW)/7_final.odb $(wildcard constraints/*.sdc)
# The metal-only change writes its scan-inserted netlist from its own database, which holds the flip-flops
# that it put into the chains.
SCAN_DATABASE = $(if $(filter eco,$(FINAL_FROM)),$(FLOW)/7_final.odb,$(FLOW)/4_stitch.odb)
STAMP_INPUTS_handoff_scan = flow/handoff.tcl flow/platform.tcl flow/part.tcl $(SCAN_DATABASE)

$(STAMP)/handoff.sha: $(FLOW)/7_final.gds
$(STAMP)/handoff_scan.sha: $(SCAN_DATABASE)

# $(call handoff_view,VIEW,LOG,VARIABLES): one run of the router that writes a view
handoff_view = mkdir -p $(HANDOFF_WORK); \
	HANDOFF_VIEW=$(1) $(3) $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(2).log; exit 1; }

$(HANDOFF)/$(PART).gds: $(FLOW)/7_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(PART).v: $(STAMP)/handoff.sha
	$(call handoff_view,netlist,netlist)

$(HANDOFF)/$(PART)_scan.v: $(STAMP)/handoff_scan.sha
	$(call handoff_view,scan_netlist,scan_netlist,HANDOFF_INPUT=$(SCAN_DATABASE))

$(HANDOFF)/$(PART).lef: $(STAMP)/handoff.sha
	$(call handoff_view,lef,lef)

# The SPEF comes from the final DEF by the extractor that sign-off runs: the layout tool's own extraction
# put the views' timing up to 12.8 ps from sign-off's (run handoff-4).
$(HANDOFF)/$(PART)_%.spef: $(STAMP)/handoff.sha
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=$* $(EXTRACT) flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/spef_$*.log; exit 1; }

$(HANDOFF)/$(PART)_%.lib: $(STAMP)/handoff.sha $(HANDOFF)/$(PART)_%.spef
	$(call handoff_view,liberty,liberty_$*,HANDOFF_CORNER=$*)

$(HANDOFF)/$(PART)_%.sdc: $(STAMP)/handoff.sha
	$(call handoff_view,sdc,sdc_$*,HANDOFF_MODE=$*)

# the bond pads' own one-pin view, which the netlist and the SPEF need beside the kit's
$(HANDOFF)/bondpad_70x70.%: signoff/views/bondpad_70x70.%
	mkdir -p $(HANDOFF)
	cp $< $@

# sign-off's timing of the final layout, which the views' timing is held to
# The report is kept outside the run's folder, because the copies of the build that the faults check makes
# leave every run folder out.
# A run that ends in SIGNOFF FAIL (exit 1) still wrote its figures and reports, which a layout that misses
# timing or drop hands on as they are; any other end stops the build.
signoff_kept = status=$$?; \
	if [ $$status -eq 1 ] && [ -s $(1)/report.json ]; then echo "$(2): the run failed a check; its report stands, and the whole run judges it"; \
	else exit $$status; fi

$(SLACK_RUN)/report.json: $(FLOW)/7_final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack --out $(SLACK_RUN); $(call signoff_kept,$(SLACK_RUN),slack)

$(HANDOFF_WORK)/signoff_slack.json: $(SLACK_RUN)/report.json
	mkdir -p $(HANDOFF_WORK)
	cp $< $@

# the timer that sign-off runs (TIMER), one mode and one corner a session
HANDOFF_TIMING_LOGS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/load_timing_$(mode)_%.log))

# every view loaded by fresh sessions as chip integration loads them, the views timed against sign-off,
# then the views' own content
# It has no prerequisites, so the views are judged as they stand.
handoff-check:
	mkdir -p $(HANDOFF_WORK)
	@status=0; \
	for part in abstract netlist scan; do \
	  LOAD_PART=$$part $(PNR) scripts/load_handoff.tcl > $(HANDOFF)/load_$$part.log 2>&1 || status=1; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    LOAD_PART=timing LOAD_MODE=$$mode LOAD_CORNER=$$corner $(TIMER) scripts/load_handoff.tcl \
	      > $(HANDOFF_WORK)/load_timing_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done; \
	cat $(HANDOFF_TIMING_LOGS) > $(HANDOFF)/load_timing.log || status=1; \
	$(PYTHON) scripts/check_handoff.py $(HANDOFF) $(FLOW) --part $(PART) --signoff $(HANDOFF_SIGNOFF) || status=1; \
	exit $$status

# pinout in CQFP-64 order from the final layout; the committed table must equal it
PINOUT_INPUTS = $(FLOW)/7_final.def constraints/mission.sdc

$(HANDOFF)/pinout.rst: $(FLOW)/7_final.gds scripts/pinout.py constraints/mission.sdc
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/pinout.py $(PINOUT_INPUTS) $@

pinout: $(HANDOFF)/pinout.rst

pinout-check:
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/pinout.py $(PINOUT_INPUTS) $(HANDOFF_WORK)/pinout_check.rst
	@diff -u $(PINOUT_DOC) $(HANDOFF_WORK)/pinout_check.rst > $(HANDOFF_WORK)/pinout_check.diff \
	  || { head -n 40 $(HANDOFF_WORK)/pinout_check.diff; \
	       echo "pinout: $(PINOUT_DOC) differs from the table built from $(FLOW)/7_final.def"; exit 1; }
	@echo "pinout: $(PINOUT_DOC) equals the table built from $(FLOW)/7_final.def"

pinout-doc: $(HANDOFF)/pinout.rst
	cp $< $(PINOUT_DOC)

# static drop and supply electromigration at 1.25 times the workload's power, from the sign-off command's
# drop results on the final layout
# The results, report and layout are copied out of the run's folder, because the copies of the build that
# the faults check makes leave every run folder out.
IR_KEPT = $(BUILD)/ir_em

# The sign-off command's power and drop checks run on their own ahead of the whole run, so that the whole
# run's faults check finds their results in the build.
IR_RUN = $(SIGNOFF_OUT)/ir

$(IR_RUN)/report.json: $(FLOW)/7_final.gds
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(IR_RUN); $(call signoff_kept,$(IR_RUN),power and drop)

$(IR_KEPT)/kept: $(IR_RUN)/report.json
	rm -rf $(IR_KEPT)
	mkdir -p $(IR_KEPT)/ir $(IR_KEPT)/layout
	cp $(IR_RUN)/ir/*.csv $(IR_RUN)/ir/*.log $(IR_KEPT)/ir/
	cp $(IR_RUN)/layout/final.def $(IR_KEPT)/layout/
	cp $< $(IR_KEPT)/report.json
	touch $@

$(HANDOFF)/$(PART)_ir_em.rpt: ir-em

ir-em: $(IR_KEPT)/kept
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/ir_em.py $(IR_KEPT)/ir --layout $(FLOW)/7_final.def --report $(HANDOFF)/$(PART)_ir_em.rpt

# scan chains of the final netlist: the chain file, the shift simulation and a report of both
$(HANDOFF)/$(PART)_scan_chains.txt: $(FLOW)/scan_chains.txt
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(PART)_scan.rpt: $(FLOW)/7_final.v $(FLOW)/scan_chains.txt scripts/scan_report.py \
                                 constraints/shift.sdc $(wildcard tests/cases/scan_shift/*) $(HANDOFF)/$(PART)_spares.txt
	$(MAKE) --no-print-directory scan-shift-final
	mkdir -p $(HANDOFF)
	$(PYTHON) scripts/scan_report.py $(FLOW)/scan_chains.txt $(BUILD)/checks_final/scan_shift.log constraints/shift.sdc $@ \
	  --spares $(HANDOFF)/$(PART)_spares.txt

# the metal-only change's masks and record
$(HANDOFF)/$(PART)_changed_masks.rpt: $(ECO_MASKS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(PART)_eco_record.rst: $(ECO)/eco_record.rst
	mkdir -p $(HANDOFF)
	cp $< $@

# spare cells of the final layout with their places
$(HANDOFF)/$(PART)_spares.txt: $(FLOW)/7_final.gds scripts/spares.tcl
	$(MAKE) --no-print-directory spares-final

# memory BIST on the final netlist: clean macros pass, the stuck bit fails and is named
$(HANDOFF)/$(PART)_bist_clean.log $(HANDOFF)/$(PART)_bist_stuck.log &: $(FLOW)/7_final.v \
                                                                               $(wildcard tests/cases/bist_netlist/*)
	$(MAKE) --no-print-directory bist-netlist-final
	mkdir -p $(HANDOFF)
	cp $(BUILD)/checks_final/bist_netlist_clean.log $(HANDOFF)/$(PART)_bist_clean.log
	cp $(BUILD)/checks_final/bist_netlist_stuck.log $(HANDOFF)/$(PART)_bist_stuck.log

# power of the peak workload at the slow and fast corners: the sign-off power check alone, run from a copy
# of the configuration under build/ with its [power] corner changed
POWER_CORNERS = slow_1p08V_125C fast_1p32V_m40C

.PHONY: power-corners

power-corners: $(FLOW)/7_final.gds
	mkdir -p $(BUILD)/power
	@for corner in $(POWER_CORNERS); do \
	  { echo 'name = "$(PART)"'; sed "s/^\[power\]$$/[power]\ncorner = \"$$corner\"/" $(SIGNOFF_CONFIG); } \
	    > $(BUILD)/power/$$corner.toml; \
	  grep -q "^corner = \"$$corner\"" $(BUILD)/power/$$corner.toml || { echo "power-corners: no [power] table"; exit 1; }; \
	  signoff run $(BUILD)/power/$$corner.toml --only power --out $(SIGNOFF_OUT)/power_$$corner || exit 1; \
	done

# every result from the committed files: the layout to GDS, the whole sign-off run, then the project's own
# checks of the final layout and the hand-off views; a failure of the run does not stop the checks
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
FINAL_CHECKS = check-top-layer reset-x-final copy-count copy-distance-final copy-trees-final copy-skew-final spares-final \
               upset handoff equiv-handoff power-corners miso-pad spi-reset \
               $(if $(filter eco,$(FINAL_FROM)),cross-copy-final eco-compare upset-eco)

# The pinout, the hand-off views, sign-off's timing for them and the drop results are built first, since the
# run compares the committed pinout with the built one and its faults check damages copies of the others.
# The placed and stitched databases are built too: the faults in the layout checks are planted in the
# copies' own, which the metal-only change otherwise takes from the base only when a check asks.
signoff: $(FLOW)/7_final.gds $(FLOW)/4_place.odb $(FLOW)/4_stitch.odb $(HANDOFF)/pinout.rst $(HANDOFF_VIEWS) \
         $(HANDOFF_SIGNOFF) $(IR_KEPT)/kept
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(PART) $(SIGNOFF_ARGS) || status=1; \
	for step in $(FINAL_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "failed: $$step"; status=1; }; \
	done; \
	exit $$status

reset-x-final scan-shift-final bist-netlist-final: $(FLOW)/7_final.gds
	$(MAKE) --no-print-directory $(@:-final=) CHECK_NETLIST=$(FLOW)/7_final.v SCAN_NETLIST=$(FLOW)/7_final.v \
	  SCAN_CHAINS=$(FLOW)/scan_chains.txt CHECK_DIR=$(BUILD)/checks_final

report: $(FLOW)/4_place.odb
	$(PNR) flow/report.tcl > $(FLOW)/5_report.log 2>&1 || { tail -n 20 $(FLOW)/5_report.log; exit 1; }
	cat $(FLOW)/reports/4_place.rpt

# the README's picture: make picture PICTURE=runs/place-l3.png PICTURE_RESOLUTION=4
PICTURE ?= $(FLOW)/4_place.png
PICTURE_RESOLUTION ?= 2.5

picture: $(FLOW)/4_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/4_place.def IMAGE_FILE=$(PICTURE) IMAGE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  openroad -exit -no_init flow/image.tcl > $(FLOW)/picture.log 2>&1

# project checks
# the sample bus from the sample distribution into every lane copy, at placement
sample-bus: $(FLOW)/4_place.odb
	$(PNR) scripts/sample_bus.tcl

# flip-flops of the floorplan's netlist by unit, each copy of a lane apart
registers: $(FLOW)/1_floorplan.odb
	$(PNR) scripts/registers.tcl

# the part's lanes and macros too: two lane macros a lane and the two of the sample buffer
copy-count: $(SYNTH_DIR)/blanes_corr.v
	$(PYTHON) scripts/copy_count.py $(SYNTH_DIR)/blanes_corr.v --lanes $(LANES) --macros $$(( 2 * $(LANES) + 2 ))

check-floorplan: $(FLOW)/4_place.odb
	CHECK_DESIGN=$(FLOW)/4_place.odb $(PNR) scripts/check_floorplan.tcl

flow-checks: $(FLOW)/4_place.odb
	$(PNR) flow/check.tcl

equiv-placed: $(FLOW)/4_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW)/4_place.v EQUIV_SCAN=1

# the handed-over netlists, final and scan-inserted, each against the RTL with scan held off
equiv-handoff: $(HANDOFF)/$(PART).v $(HANDOFF)/$(PART)_scan.v
	$(MAKE) --no-print-directory -o $(HANDOFF)/$(PART).v equiv EQUIV_NETLIST=$(HANDOFF)/$(PART).v \
	  EQUIV_SCAN=1 EQUIV_DIR=$(BUILD)/equiv-handoff
	$(MAKE) --no-print-directory -o $(HANDOFF)/$(PART)_scan.v equiv EQUIV_NETLIST=$(HANDOFF)/$(PART)_scan.v \
	  EQUIV_SCAN=1 EQUIV_DIR=$(BUILD)/equiv-handoff-scan

# same-bit registers of different copies at least 10 um apart, and no scan enable leaf shared by two
# copies, from the stitched database on (the scan enable tree is built at stitching)
COPY_DISTANCE_DESIGN ?= $(FLOW)/4_stitch.odb

copy-distance: $(COPY_DISTANCE_DESIGN)
	COPY_DISTANCE_DESIGN=$(COPY_DISTANCE_DESIGN) $(PNR) scripts/copy_distance.tcl

copy-distance-final: $(FLOW)/7_final.gds
	$(MAKE) --no-print-directory copy-distance COPY_DISTANCE_DESIGN=$(FLOW)/7_final.odb

# spare cells: every cell and row site within reach of a gate group, the flop triples whole, apart and in
# their bands, and the list of spares with their places, which the final database gives to the hand-off
SPARES_DESIGN ?= $(FLOW)/4_place.odb
SPARES_LIST ?= $(FLOW)/spares.txt

spares: $(SPARES_DESIGN)
	SPARES_DESIGN=$(SPARES_DESIGN) SPARES_LIST=$(SPARES_LIST) SPARES_FREED=$(SPARES_FREED) $(PNR) scripts/spares.tcl

spares-final: $(FLOW)/7_final.gds
	$(MAKE) --no-print-directory spares SPARES_DESIGN=$(FLOW)/7_final.odb SPARES_LIST=$(HANDOFF)/$(PART)_spares.txt \
	  SPARES_FREED=$(if $(filter eco,$(FINAL_FROM)),$(ECO)/eco_freed.txt)

# below each copy's root the clock and scan enable trees reach that copy alone, and their cells stand at
# least 10 um from the other copies' tree cells and registers; the stitched database holds the scan enable
# tree alone, since the clock trees are built at the next stage
COPY_TREES_DESIGN ?= $(FLOW)/4_stitch.odb
COPY_TREES_SCOPE ?= scan_enable

copy-trees: $(COPY_TREES_DESIGN)
	COPY_TREES_DESIGN=$(COPY_TREES_DESIGN) COPY_TREES_SCOPE=$(COPY_TREES_SCOPE) $(PNR) scripts/copy_trees.tcl

copy-trees-final: $(FLOW)/7_final.gds
	$(MAKE) --no-print-directory copy-trees COPY_TREES_DESIGN=$(FLOW)/7_final.odb COPY_TREES_SCOPE=all

# spread of the clock arrival over the three copies of each bit, in the functional and shift modes at both
# corners, one session a mode; on the final layout with the parasitics of the last sign-off run
COPY_SKEW_DESIGN ?= $(FLOW)/5_cts.odb
COPY_SKEW_PARASITICS ?=
COPY_SKEW_SIGNOFF ?= $(SIGNOFF_OUT)/$(PART)
COPY_SKEW_MODES ?= func shift

copy-skew: $(COPY_SKEW_DESIGN)
	@set -e; for mode in $(COPY_SKEW_MODES); do \
	  echo "copy skew in mode $$mode"; \
	  COPY_SKEW_MODE=$$mode COPY_SKEW_DESIGN=$(COPY_SKEW_DESIGN) COPY_SKEW_PARASITICS=$(COPY_SKEW_PARASITICS) \
	    COPY_SKEW_REPORT=$(FLOW)/reports/copy_skew_$(basename $(notdir $(COPY_SKEW_DESIGN)))_$$mode.rpt $(PNR) scripts/copy_skew.tcl; \
	done

copy-skew-final: $(FLOW)/7_final.gds
	$(MAKE) --no-print-directory copy-skew COPY_SKEW_DESIGN=$(FLOW)/7_final.odb COPY_SKEW_PARASITICS=$(COPY_SKEW_SIGNOFF)/parasitics

# nets that a metal-only change adds or rewires, traced to the registers they read and feed: none may join
# two copies other than at a voter's inputs, and every spare put to use is in the ECO record with its copy
ECO_BASE_NETLIST ?= $(BUILD)/base/7_final.v
ECO_NETLIST ?= $(BUILD)/eco/8_patch.v
ECO_RECORD ?= $(BUILD)/eco/eco_record.txt

cross-copy:
	$(PYTHON) scripts/cross_copy.py $(ECO_BASE_NETLIST) $(ECO_NETLIST) $(ECO_RECORD)

cross-copy-final: $(FLOW)/7_final.gds
	$(MAKE) --no-print-directory cross-copy ECO_NETLIST=$(FLOW)/7_final.v

# pictures drawn from the final database: the die with its lanes, macros, keep-out and pad ring, and one
# lane's three copies in their colours (make picture-die PICTURE_DIE=runs/NAME.png)
PICTURE_DIE ?= $(FLOW)/die.png
PICTURE_COPIES ?= $(FLOW)/copies.png
PICTURE_LANE ?= 1
PICTURE_AREA ?= 940 362 1540 1700

picture-die: $(FLOW)/7_final.gds
	IMAGE_DB=$(FLOW)/7_final.odb IMAGE_CELLS=$(FLOW)/die_cells.txt $(PNR) flow/image_copies.tcl \
	  > $(FLOW)/picture_die.log 2>&1 || { tail -n 20 $(FLOW)/picture_die.log; exit 1; }
	$(PYTHON) flow/image_copies.py $(FLOW)/die_cells.txt $(PICTURE_DIE) --scale 0.13

picture-copies: $(FLOW)/7_final.gds
	IMAGE_DB=$(FLOW)/7_final.odb IMAGE_CELLS=$(FLOW)/copy_cells.txt IMAGE_LANE=$(PICTURE_LANE) $(PNR) flow/image_copies.tcl \
	  > $(FLOW)/picture_copies.log 2>&1 || { tail -n 20 $(FLOW)/picture_copies.log; exit 1; }
	$(PYTHON) flow/image_copies.py $(FLOW)/copy_cells.txt $(PICTURE_COPIES) --area $(PICTURE_AREA) --scale 1 --copies

# the die dimmed, with the nets that the metal-only change touched and the spares it put to use in the colours
# of their fixes (make picture-eco PICTURE_ECO=runs/NAME.png); the base DEF tells which fix an old net serves
PICTURE_ECO ?= $(FLOW)/eco.png
PICTURE_ECO_DESIGN ?= $(FLOW)/7_final
PICTURE_ECO_CELLS ?= $(ECO)/eco_cells.txt
PICTURE_ECO_NETS ?= $(ECO)/8_patch_nets.txt
PICTURE_ECO_BASE ?= $(BASE)/7_final.def
PICTURE_ECO_SCALE ?= 0.8
PICTURE_ECO_WORK = $(BUILD)/picture_eco

picture-eco: $(if $(filter $(FLOW)/7_final,$(PICTURE_ECO_DESIGN)),$(FLOW)/7_final.gds) \
             $(if $(filter $(BASE)/7_final.def,$(PICTURE_ECO_BASE)),$(BASE)/checked)
	mkdir -p $(PICTURE_ECO_WORK)
	IMAGE_DB=$(PICTURE_ECO_DESIGN).odb IMAGE_CELLS=$(PICTURE_ECO_WORK)/cells.txt $(PNR) flow/image_copies.tcl \
	  > $(PICTURE_ECO_WORK)/picture_eco.log 2>&1 || { tail -n 20 $(PICTURE_ECO_WORK)/picture_eco.log; exit 1; }
	$(PYTHON) flow/image_eco.py $(PICTURE_ECO_WORK)/cells.txt $(PICTURE_ECO_DESIGN).def $(PICTURE_ECO_CELLS) \
	  $(PICTURE_ECO_NETS) $(PICTURE_ECO_BASE) $(PICTURE_ECO) --scale $(PICTURE_ECO_SCALE) \
	  > $(PICTURE_ECO_WORK)/caption.txt
	cat $(PICTURE_ECO_WORK)/caption.txt

# signal and clock wiring above Metal5 in the final layout, ports on the pads' own pins aside
TOP_LAYER_DESIGN ?= $(FLOW)/7_final.def

check-top-layer: $(FLOW)/7_final.gds
	TOP_LAYER_DESIGN=$(TOP_LAYER_DESIGN) $(PNR) scripts/check_top_layer.tcl

# spi_miso's pad into the board's 10 pF and its own pin: the kit's netlist in transient against the pad's
# Liberty, then the output budget with the simulated delay, on the last sign-off run's layout and parasitics
MISO_DIR = $(BUILD)/miso
MISO_SIGNOFF ?= $(SIGNOFF_OUT)/$(PART)

miso-pad:
	mkdir -p $(MISO_DIR)
	for corner in slow typ fast; do \
	  MISO_CORNER=$$corner MISO_LAYOUT=$(MISO_SIGNOFF)/layout/final.def MISO_SPEF=$$(ls $(MISO_SIGNOFF)/parasitics/$${corner}_*.spef) \
	    $(PNR) scripts/miso_path.tcl > $(MISO_DIR)/path_$$corner.log 2>&1 || { tail -n 20 $(MISO_DIR)/path_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/miso_pad.py --paths $(MISO_DIR) --out $(MISO_DIR)

# the spi side's release from rst_n, timed as recovery at the first spi_sck edge that the interface allows,
# on sign-off's layout and parasitics, in func and bist at both corners
SPI_RESET_DIR = $(BUILD)/spi_reset
SPI_RESET_SIGNOFF ?= $(SIGNOFF_OUT)/$(PART)
SPI_RESET_SDC ?= constraints

spi-reset:
	rm -rf $(SPI_RESET_DIR)
	mkdir -p $(SPI_RESET_DIR)
	for mode in func bist; do \
	  for corner in slow fast; do \
	    RELEASE_CORNER=$$corner RELEASE_LAYOUT=$(SPI_RESET_SIGNOFF)/layout/final.def \
	      RELEASE_SPEF=$$(ls $(SPI_RESET_SIGNOFF)/parasitics/$${corner}_*.spef) RELEASE_SDC=$(SPI_RESET_SDC)/$$mode.sdc \
	      $(PNR) scripts/spi_reset_path.tcl > $(SPI_RESET_DIR)/path_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 20 $(SPI_RESET_DIR)/path_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/spi_reset.py $(SPI_RESET_DIR)

early: $(FLOW)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/4_place.def --out $(SIGNOFF_OUT)/early

# continuous integration: every check, then a count of passes and failures
CI_STEPS = model-check vectors-check unit upset bench mutants synth copy-count place flow-checks check-floorplan spares \
           copy-distance copy-trees equiv-placed reset-x bist-netlist early

# the four-lane part's bench, synthesis and lane, macro and copy count
CI_STEPS_24 = bench synth copy-count

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory FINAL_FROM=rtl $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	for step in $(CI_STEPS_24); do \
	  echo "== blanes_corr24 $$step"; \
	  if $(MAKE) --no-print-directory PART=blanes_corr24 $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures blanes_corr24:$$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# release 1.2's final layout, rebuilt from its own commit by that commit's own flow, then shown to be release
# 1.2 by the checksums of its DEF and hand-off netlist and a layer-by-layer comparison of its GDS
BASE_TREE = $(BASE)/tree

# The router's result depends on its thread count, so the base is always laid out at release 1.2's four
# threads, whatever THREADS says.
BASE_THREADS = 4

BASE_KEPT = flow/7_final.odb flow/7_final.def flow/7_final.gds flow/7_final.v flow/4_place.odb flow/4_stitch.odb flow/scan_chains.txt \
            handoff/blanes_corr.v

.PHONY: base base-compare

base: $(BASE)/checked

$(STAMP)/base_commit: FORCE
	@mkdir -p $(STAMP)
	@git rev-parse --verify --quiet '$(BASE_COMMIT)^{commit}' > $@.new || { rm -f $@.new; echo "base: no commit $(BASE_COMMIT)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAMP_INPUTS_base = $(STAMP)/base_commit
STAMP_INPUTS_base_check = eco/base.sha256 eco/base_layers.txt scripts/gds_compare.py

$(STAMP)/base.sha: $(STAMP)/base_commit

# The tree's own make must not see this one's flags or variables.
$(BASE)/built: $(STAMP)/base.sha
	rm -rf $(BASE)
	mkdir -p $(BASE_TREE) $(BASE)/logs
	git archive $$(cat $(STAMP)/base_commit) | tar -x -C $(BASE_TREE)
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL -u PART_BUILD -u PART_NAME -u PART_LANES $(MAKE) -C $(BASE_TREE) final build/handoff/blanes_corr.v \
	  THREADS=$(BASE_THREADS) > $(BASE)/logs/make.log 2>&1 || { tail -n 20 $(BASE)/logs/make.log; exit 1; }
	cp $(BASE_TREE)/build/synth/*.log $(BASE_TREE)/build/flow/*.log $(BASE_TREE)/build/handoff/work/*.log $(BASE)/logs/
	cd $(BASE_TREE)/build && mv $(BASE_KEPT) $(CURDIR)/$(BASE)/
	rm -rf $(BASE_TREE)/build
	touch $@

$(BASE)/checked: $(BASE)/built $(STAMP)/base_check.sha
	rm -f $@
	grep -v '^#' eco/base.sha256 | (cd $(BASE) && sha256sum --check --strict -)
	$(MAKE) --no-print-directory base-compare
	touch $@

# every layer of the rebuilt GDS against release 1.2's layer digest, none of them free
base-compare: $(BASE)/built
	$(PYTHON) scripts/gds_compare.py eco/base_layers.txt $(BASE)/7_final.gds --report $(BASE)/gds_compare.rpt

# the three-lane part's build folder holds the derivative's, which its clean leaves
clean:
	find $(BUILD) -mindepth 1 -maxdepth 1 ! -name blanes_corr24 -exec rm -rf {} +

FORCE:
