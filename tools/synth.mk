# DESIGN

# The level's design description names the top, the files and the defines.
SYNTH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SYNTH_DEFINES = $(LEVEL_DEFINES)
SYNTH_SDC = constraints/vcat_sink_func.sdc

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_THREADS ?= 2

# LIBRARIES

# Slow corner in three thresholds, with the SRAM last because the first file sets the units.
FLOW_HOME ?= /opt/orfs/flow
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,RVT LVT SLVT, \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(SYNTH_LIB_DIR)/fakeram7_256x256.lib

.PHONY: synth synth-elab equiv

# SYNTHESIS

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC) $(DESIGN) tools/synth.tcl tools/unit_counts.awk
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_DEFINES="$(SYNTH_DEFINES)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_TOP) $(SYNTH_THREADS) "$(SYNTH_LIBS)" $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	awk -f tools/unit_counts.awk $@ | tee $(SYNTH_DIR)/units.txt

synth-elab:
	mkdir -p $(SYNTH_DIR)
	gatesyn elab --top $(SYNTH_TOP) $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix --lib ,$(SYNTH_LIBS)) -o $(SYNTH_DIR)/elab.sv $(SYNTH_RTL)

# EQUIVALENCE

# The checker refuses paths through the build link and inputs in its own folder, so it runs in the
# real folder with every input one level below. Set EQUIV_NETLIST to prove a layout's netlist.
# Where the RTL leaves a value unknown, the netlist may hold either value (golden_x dont_care).
EQUIV_DIR = $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_BUDGET ?= 3600
comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/equiv/remove_port.py $(EQUIV_NETLIST) scan_out $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/st
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; then golden_x=dont_care; else golden_x=free; fi; \
	sed -e "s|@TOP@|$(SYNTH_TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" tools/equiv/job.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Verdict|error' run.log; exit $$status
