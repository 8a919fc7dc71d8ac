# REVISION B
# The calls of synthesis and equivalence for revision B read this file
# again with ECO_SYNTH_CALL set, and must not see its rules, since their
# netlist is the one that the rules below make.
#
# Revision B's RTL is the copy that revb-src patches under build/revb. It
# is synthesized by the same script, compared with the base netlist, and
# patched onto the spare cells of the routed base database as a metal-only
# change. ECO_BASE names the folder of that database, the base layout's
# results by default.
ECO_DIR = $(BUILD)/eco
ifndef ECO_SYNTH_CALL
ECO_RTL = $(addprefix $(REVB_DIR)/,$(SYNTH_RTL))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v
ECO_BASE ?= $(LAYOUT_RESULTS)
ECO_LAYOUT_DIR = $(CURDIR)/$(ECO_DIR)
ECO_RESULTS = $(ECO_LAYOUT_DIR)/results

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  DESIGN_NAME=$(SYNTH_TOP) \
  DESIGN_NICKNAME=$(SYNTH_TOP) \
  WORK_HOME=$(ECO_LAYOUT_DIR) \
  RESULTS_DIR=$(ECO_RESULTS) \
  LOG_DIR=$(ECO_LAYOUT_DIR)/logs \
  REPORTS_DIR=$(ECO_LAYOUT_DIR)/reports \
  OBJECTS_DIR=$(ECO_LAYOUT_DIR)/objects \
  OPENROAD_EXE=$(LAYOUT_PNR) \
  NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(ECO_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC)

.PHONY: eco eco-synth

eco: $(ECO_RESULTS)/6_final.gds

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(REVB_DIR)/design.json $(SYNTH_SDC) $(DESIGN) tools/synth.tcl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)" ECO_SYNTH_CALL=1

# BASE NETLIST
# The routed base is read in place. Its netlist, written here, is where the
# patch finds the nets that it reuses. Its SDC drops the fanout limit of the
# repair at global route and the layout's headroom at single registers,
# which sign-off does not read.
$(ECO_DIR)/base.v: $(ECO_BASE)/5_route.odb flow/eco_netlist.tcl
	mkdir -p $(ECO_RESULTS)
	ln -sf $(abspath $(ECO_BASE))/5_route.odb $(ECO_RESULTS)/base.odb
	grep -v -e '^set_max_fanout' -e '^set_clock_uncertainty .*get_pins' $(ECO_BASE)/5_route.sdc > $(ECO_RESULTS)/base.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_netlist \
	  ECO_BASE_NETLIST=$(CURDIR)/$@ > /dev/null

# PATCH AND LAYOUT
$(ECO_DIR)/patch.tcl: $(SYNTH_NETLIST) $(ECO_NETLIST) $(ECO_DIR)/base.v flow/eco_cones.py flow/spares.tcl
	python3 flow/eco_cones.py $(SYNTH_NETLIST) $(ECO_NETLIST) $(ECO_DIR)/base.v $@.new flow/spares.tcl $(SYNTH_LIBS) \
	  | tee $(ECO_DIR)/patch.log
	mv $@.new $@

$(ECO_RESULTS)/5_route.odb: $(ECO_DIR)/patch.tcl flow/eco.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco ECO_PATCH=$(CURDIR)/$(ECO_DIR)/patch.tcl

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(LAYOUT_FINAL_FILES)
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	grep '^eco:' $(ECO_LAYOUT_DIR)/logs/eco.log

# CHANGED PATHS
# Setup and hold into the changed registers at each corner, one corner a
# session, on the parasitics of revision B's sign-off run. The routed SDC's
# driving cells name the slow library, which the other corners do not load,
# so they are left out, which leaves input ports with an ideal driver.
ECO_PARASITICS ?= $(BUILD)/signoff/$(LEVEL)_revb/parasitics
.PHONY: eco-paths
eco-paths: $(ECO_RESULTS)/6_final.gds
	grep -v '^set_driving_cell' $(ECO_RESULTS)/6_final.sdc > $(ECO_RESULTS)/eco_paths.sdc
	for view in slow:SS typical:TT fast:FF; do \
	  test -s $(ECO_PARASITICS)/$${view##*:}.spef || { echo "eco-paths: no $(ECO_PARASITICS)/$${view##*:}.spef"; exit 1; }; \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths_$${view%%:*} \
	    CORNERS=$${view%%:*} ECO_SPEF=$(abspath $(ECO_PARASITICS))/$${view##*:}.spef \
	    ECO_PATCH=$(CURDIR)/$(ECO_DIR)/patch.tcl > /dev/null || exit 1; \
	  grep '^eco paths:' $(ECO_LAYOUT_DIR)/logs/eco_paths_$${view%%:*}.log || exit 1; \
	done

# FLOORPLAN OF REVISION B
# The floorplan check on the routed ECO database, which must keep every
# rule of revision A's floorplan.
.PHONY: check-floorplan-revb
check-floorplan-revb: $(ECO_RESULTS)/6_final.gds
	CHECK_MEMBERS=$(MEMBERS) CHECK_DB=$(ECO_RESULTS)/6_final.odb $(LAYOUT_PNR) -exit scripts/check_floorplan.tcl

# EQUIVALENCE
# No own equivalence target for the ECO netlist: the proof without a reset ended INCONCLUSIVE at
# both sizes, and with the reset named it gave no verdict within half an hour. The sign-off
# command's equiv and rtl checks prove the ECO netlist against revision B's RTL.

# HAND-OFF VIEWS
handoff-revision-b: $(ECO_RESULTS)/6_final.gds
	$(call handoff_views,$(ECO_RESULTS),$(HANDOFF_DIR)/revision_b)
endif
