THREADS ?= 4

# kit and platform roots from the environment, else this machine's; every script takes them from here
PDK_ROOT := $(or $(PDK_ROOT),/opt/pdk)
FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR = $(KIT_LIBS)/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export PDK_ROOT FLOW_HOME PLATFORM_DIR SRAM_DIR TECH_LEF

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM = poppy sim --threads $(THREADS)
EQUIV = eqcheck
TIMER = sta -no_init -no_splash -threads 1 -exit
EXTRACT = openroad -no_init -no_splash -threads $(THREADS) -exit

SLOW_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
            $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# the part's defines, from its design file, as every tool that reads the RTL takes them
RTL_DEFINES := $(shell python3 scripts/part_lanes.py $(DESIGN_FILE) --defines)

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_INPUTS = tools/synth.tcl $(DESIGN_FILE) $(wildcard rtl/*.sv) \
               constraints/func.sdc constraints/mission.sdc

.PHONY: synth equiv

synth: $(SYNTH_DIR)/blanes_corr.v $(SYNTH_DIR)/blanes_corr.sdc
	cat $(SYNTH_DIR)/counts.txt

STAMP_INPUTS_synth = $(SYNTH_INPUTS)

$(SYNTH_DIR)/blanes_corr.v: $(BUILD)/stamp/synth.sha
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_DIR) $(DESIGN_FILE) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR)/synth.log

# the flow's copy of the functional constraints, with the shared file written in
STAMP_INPUTS_synth_sdc = constraints/func.sdc constraints/mission.sdc

$(SYNTH_DIR)/blanes_corr.sdc: $(BUILD)/stamp/synth_sdc.sha
	mkdir -p $(SYNTH_DIR)
	sed -e '/^source .*mission\.sdc/{' -e 'r constraints/mission.sdc' -e 'd' -e '}' constraints/func.sdc > $@

# equivalence of a netlist with the RTL; EQUIV_SCAN=1 for a netlist with stitched chains
EQUIV_NETLIST ?= $(SYNTH_DIR)/blanes_corr.v
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_SCAN ?= 0

# The pads are boxes to the checker, so scan_en's pad is made a wire in both designs, or the constant on
# the port would not reach the scan enables. Open scan data inputs of unstitched chains are tied low.
EQUIV_SCAN_EN_PAD = s{\bsg13g2_IOPadIn\s+pad_s_scan_en\s*\(([^;]*)\);}{my $$c = $$1; $$c =~ /\.p2c\(\s*(\S+)\s*\)/; "assign $$1 = scan_en;"}e;
EQUIV_SCAN_OUT = s{^(module\s+blanes_corr\s*\()([^)]*)\)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ")"}me; \
  s{^(\s*)output\s+(\[3:0\]\s+)?scan_out\s*;}{$$1wire $$2scan_out;}m;
EQUIV_SCAN_DATA = s{(\n *sg13g2_sdf\w+ +\S+ *\()([^;]*)\);}{index($$2, ".SCD(") < 0 ? "$$1$$2,\n    .SCD(1\x27b0));" : "$$1$$2);"}ge;
# In a stitched netlist the scan output pads carry the chains' ends, where the RTL ties them low until
# stitching: with scan_en held at 0 nothing else reads the chains, so these pads leave both designs. The
# bond pads of a handed-over netlist are metal with one pin on a port's net and no function; they leave it.
EQUIV_SCAN_OUT_PADS = s{\n\s*sg13g2_IOPad\w+\s+pad_s_scan_out_\d+\s*\([^;]*\);}{}g;
EQUIV_BOND_PADS = s{\n\s*bondpad_70x70\s+\S+\s*\([^;]*\);}{}g;

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/blanes_corr.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@set -e; \
	work=$$(realpath $(EQUIV_DIR)); \
	remove=""; constants=""; ignored=""; \
	if [ "$(EQUIV_SCAN)" = 1 ]; then \
	  remove="--remove-port scan_out"; constants="scan_en: 0"; \
	  ignored="'sg13g2_fill_1', 'sg13g2_fill_2', 'sg13g2_decap_4', 'sg13g2_decap_8', 'sg13g2_antennanp'"; \
	  perl -0777 -p -e '$(EQUIV_SCAN_OUT) $(EQUIV_SCAN_DATA) $(EQUIV_SCAN_EN_PAD) $(EQUIV_SCAN_OUT_PADS) $(EQUIV_BOND_PADS)' \
	    $(EQUIV_NETLIST) > $$work/in/net.v; \
	else \
	  perl -0777 -p -e '$(EQUIV_BOND_PADS)' $(EQUIV_NETLIST) > $$work/in/net.v; \
	fi; \
	gatesyn ref --top blanes_corr $(SLOW_LIBS:%=--lib %) $(RTL_DEFINES) --ignore-assertions --all-boxes $$remove \
	  -o $$work/in/ref.v --findings $$work/in/ref.found -f $(SYNTH_DIR)/sources.f 2> $$work/ref.log; \
	if [ "$(EQUIV_SCAN)" = 1 ]; then perl -0777 -pi -e '$(EQUIV_SCAN_EN_PAD) $(EQUIV_SCAN_OUT_PADS)' $$work/in/ref.v; fi; \
	liberty=$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//'); \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $$work/in/ref.found; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$$liberty|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@CONSTANTS@|$$constants|" \
	    -e "s|@IGNORED@|$$ignored|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/job.yaml > $$work/job.yaml; \
	cd $$work && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { tail -n 5 run.log; echo "equivalence: FAIL for $(EQUIV_NETLIST) (log in $(EQUIV_DIR)/run.log)"; exit 1; }; \
	grep 'Verdict' run.log; \
	echo "equivalence: PASS for $(EQUIV_NETLIST)"

# the tools and kit folders every step needs
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck openroad sta verilator; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@for folder in $(KIT_LIBS)/sg13g2_stdcell $(KIT_LIBS)/sg13g2_io $(SRAM_DIR) $(PLATFORM_DIR); do \
	  [ -d $$folder ] || { echo "missing kit folder: $$folder (PDK_ROOT=$(PDK_ROOT), FLOW_HOME=$(FLOW_HOME))"; exit 1; }; \
	done
	@[ -f $(TECH_LEF) ] || { echo "missing technology LEF: $(TECH_LEF)"; exit 1; }

# unit benches of the lane's own targets
UNIT_BENCHES = state_latency vote_add scrub_unused

.PHONY: unit
unit:
	@for bench in $(UNIT_BENCHES); do \
	  echo "== $$bench"; \
	  $(SIM) -f tests/cases/$$bench/files.f --top $${bench}_tb > $(BUILD)/unit_$$bench.log 2>&1 \
	    || { tail -n 20 $(BUILD)/unit_$$bench.log; exit 1; }; \
	  grep -E '^[0-9]+ passed, 0 failed$$' $(BUILD)/unit_$$bench.log || { echo "no summary line"; exit 1; }; \
	done

# four-state checks on the RTL and on netlists with the kit's models
# The netlists are variables, so the routed netlist can replace the placed one.
CHECK_DIR ?= $(BUILD)/checks
CHECK_NETLIST ?= $(BUILD)/flow/4_place.v
RESET_X_NETLIST ?= $(CHECK_NETLIST)
BIST_NETLIST ?= $(CHECK_NETLIST)
SCAN_NETLIST ?= $(BUILD)/flow/4_stitch.v
SCAN_CHAINS ?= $(BUILD)/flow/scan_chains.txt
RTL_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))') $(RTL_DEFINES)

# $(call sim_check,LOG,ARGUMENTS): passes on exit 0 and a summary line with no failure
sim_check = $(SIM) -nospecify $(2) > $(CHECK_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(CHECK_DIR)/$(1).log; exit 1; }; \
	grep -E '^[0-9]+ passed, 0 failed$$' $(CHECK_DIR)/$(1).log || { echo "$(1): no summary line"; exit 1; }

.PHONY: reset-x bist-netlist scan-shift

reset-x: $(RESET_X_NETLIST)
	mkdir -p $(CHECK_DIR)
	$(call sim_check,reset_x_rtl,-f tests/cases/reset_x/files.f $(RTL_FILES) --top reset_x_tb)
	$(call sim_check,reset_x_netlist,-f tests/cases/reset_x/files.f $(RESET_X_NETLIST) --top reset_x_tb)

# clean macros must pass and the stuck-bit macro must fail and be named
bist-netlist: $(BIST_NETLIST)
	mkdir -p $(CHECK_DIR)
	$(call sim_check,bist_netlist_clean,-f tests/cases/bist_netlist/files.f $(BIST_NETLIST) --top bist_netlist_tb)
	$(call sim_check,bist_netlist_stuck,-f tests/cases/bist_netlist/files.f $(BIST_NETLIST) --top bist_netlist_stuck)

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(CHECK_DIR)
	$(call sim_check,scan_shift,-f tests/cases/scan_shift/files.f $(SCAN_NETLIST) --top scan_shift_tb +chains=$(SCAN_CHAINS))

# upsets in one copy of a core reset synchronizer or a FIFO pointer must not reach the pins, and the same
# upsets in two copies must, each named by the bench
UPSET_SIM = -f tests/cases/upset/files.f $(RTL_FILES) --top upset_tb

# $(call sim_fails,LOG,ARGUMENTS,TEXT): passes on a run that fails, counts its failures and contains TEXT
sim_fails = $(SIM) -nospecify $(2) > $(CHECK_DIR)/$(1).log 2>&1 \
	  && { echo "$(1): passed where it must fail"; exit 1; }; \
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(CHECK_DIR)/$(1).log || { tail -n 20 $(CHECK_DIR)/$(1).log; echo "$(1): no failure count"; exit 1; }; \
	grep -F '$(3)' $(CHECK_DIR)/$(1).log || { echo "$(1): no line names the failure"; exit 1; }

.PHONY: upset

upset:
	mkdir -p $(CHECK_DIR)
	$(call sim_check,upset,$(UPSET_SIM))
	$(call sim_fails,upset_double_reset,$(UPSET_SIM) +double=RESET_STAGE1,stage 1 of the core reset synchronizer of copies 1 and 2 reached the pins)
	$(call sim_fails,upset_double_gray,$(UPSET_SIM) +double=WRITE_GRAY,bit 1 of the FIFO write Gray pointer of copies 1 and 2 reached the pins)

# the ECO's new gates forced and its used flip-flops flipped in one copy must leave every pin as in the clean
# run; forced together in two copies, all of them, each fix's alone and the flip-flops alone must reach the pins
UPSET_NETLIST ?= $(BUILD)/flow/7_final.v
ECO_RECORD ?= $(BUILD)/eco/eco_record.txt
UPSET_ECO_DIR = $(CHECK_DIR)/upset_eco
UPSET_ECO_FIXES = X1 X2 X3
UPSET_ECO_SIM = -f tests/cases/upset_eco/files.f +incdir+$(UPSET_ECO_DIR) $(UPSET_NETLIST) --top upset_eco_tb
UPSET_ECO_CLEAN = +trace_in=$(UPSET_ECO_DIR)/clean_pins.txt

.PHONY: upset-eco

upset-eco: $(UPSET_NETLIST) $(ECO_RECORD)
	mkdir -p $(UPSET_ECO_DIR)
	$(PYTHON) scripts/eco_forced_nets.py $(UPSET_NETLIST) $(ECO_RECORD) \
	  --models $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --out $(UPSET_ECO_DIR)/eco_nets.svh \
	  --list $(UPSET_ECO_DIR)/eco_nets.txt
	$(call sim_check,upset_eco/clean,$(UPSET_ECO_SIM) +trace_out=$(UPSET_ECO_DIR)/clean_pins.txt)
	$(call sim_check,upset_eco/copy_0,$(UPSET_ECO_SIM) $(UPSET_ECO_CLEAN) +copies=0)
	$(call sim_check,upset_eco/copy_1,$(UPSET_ECO_SIM) $(UPSET_ECO_CLEAN) +copies=1)
	$(call sim_check,upset_eco/copy_2,$(UPSET_ECO_SIM) $(UPSET_ECO_CLEAN) +copies=2)
	$(call sim_fails,upset_eco/double_01,$(UPSET_ECO_SIM) $(UPSET_ECO_CLEAN) +copies=01,gates forced together in copies 0 and 1 reached the pins)
	$(call sim_fails,upset_eco/double_12,$(UPSET_ECO_SIM) $(UPSET_ECO_CLEAN) +copies=12,gates forced together in copies 1 and 2 reached the pins)
	$(call sim_fails,upset_eco/double_02,$(UPSET_ECO_SIM) $(UPSET_ECO_CLEAN) +copies=02,gates forced together in copies 0 and 2 reached the pins)
	$(foreach fix,$(UPSET_ECO_FIXES),$(call sim_fails,upset_eco/double_01_$(fix),$(UPSET_ECO_SIM) $(UPSET_ECO_CLEAN) +copies=01 +fix=$(fix),copies 0 and 1 ($(fix) only) reached the pins);)
	$(call sim_fails,upset_eco/double_01_flops,$(UPSET_ECO_SIM) $(UPSET_ECO_CLEAN) +copies=01 +flops_only,copies 0 and 1 (flip-flops only) reached the pins)
