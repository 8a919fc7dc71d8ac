# LAYOUT
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_DIR ?= $(CURDIR)/$(BUILD)/flow
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/vcat_sink_func.sdc
LAYOUT_CONFIG = $(CURDIR)/flow/config.mk
LAYOUT_RESULTS = $(LAYOUT_DIR)/results
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps
LAYOUT_PNR = /usr/local/bin/laypnr

# The tree builder spends skew on timing unless it is bounded, and the port
# registers must stay within 30 ps of the mean arrival. A bound of 0 builds
# no skew on purpose and keeps the repairs off the tree, so the SRAM leads
# tuned on it hold.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -max_skew 0

# Eight threads are pinned, because the placer and the router give other
# results on another thread count.
LAYOUT_THREADS = 8

# Each call names the stage to run with a do- target, so the flow's own
# timestamp rules never decide what is redone. That is decided below, by
# the content of each stage's inputs.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  DESIGN_NAME=$(SYNTH_TOP) \
  DESIGN_NICKNAME=$(SYNTH_TOP) \
  WORK_HOME=$(LAYOUT_DIR) \
  RESULTS_DIR=$(LAYOUT_RESULTS) \
  LOG_DIR=$(LAYOUT_DIR)/logs \
  REPORTS_DIR=$(LAYOUT_DIR)/reports \
  OBJECTS_DIR=$(LAYOUT_DIR)/objects \
  OPENROAD_EXE=$(LAYOUT_PNR) \
  NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC) \
  CTS_ARGS="$(LAYOUT_CTS_ARGS)"

# STAGE STAMPS
# A stamp is rewritten only when the checksum of its inputs changes, so
# editing a late hook redoes that stage and the ones after it, never
# synthesis or placement. Each late stage takes its own section of
# config.mk, and the floorplan takes everything above the clock tree.
layout_section = awk -v section='\# $(1)' 'substr($$0, 1, 2) == "\# " && toupper($$0) == $$0 { on = ($$0 == section) } on' $(LAYOUT_CONFIG)
layout_checksum = @mkdir -p $(@D); { $(1); md5sum $(2); } | md5sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: $(notdir $(basename $@)) inputs changed"; fi

LAYOUT_FLOORPLAN_FILES = $(addprefix flow/,floorplan.tcl scan_replace.tcl pins.tcl pin_order.txt tapcell.tcl pdn.tcl)
LAYOUT_PLACE_FILES = $(addprefix flow/,scan_stitch.tcl spares.tcl resize.tcl place_repair.tcl detail_place.tcl place_finish.tcl)
LAYOUT_CTS_FILES = $(addprefix flow/,cts_prepare.tcl cts_finish.tcl sram_lead.tcl detail_place.tcl)
LAYOUT_ROUTE_FILES = $(addprefix flow/,route_prepare.tcl route_finish.tcl route_trim.tcl extract.tcl sram_lead.tcl detail_place.tcl)
LAYOUT_FINAL_FILES = $(addprefix flow/,final_layers.tcl)

$(LAYOUT_STAMPS)/inputs.md5: $(LAYOUT_NETLIST) FORCE
	$(call layout_checksum,true,$(LAYOUT_NETLIST) $(LAYOUT_SDC))

$(LAYOUT_STAMPS)/floorplan.md5: FORCE
	$(call layout_checksum,echo $(SYNTH_TOP); awk '$$0 == "# CLOCK TREE" { exit } 1' $(LAYOUT_CONFIG),$(LAYOUT_FLOORPLAN_FILES))

$(LAYOUT_STAMPS)/place.md5: FORCE
	$(call layout_checksum,true,$(LAYOUT_PLACE_FILES))

$(LAYOUT_STAMPS)/cts.md5: FORCE
	$(call layout_checksum,$(call layout_section,CLOCK TREE); echo '$(LAYOUT_CTS_ARGS)',$(LAYOUT_CTS_FILES))

$(LAYOUT_STAMPS)/route.md5: FORCE
	$(call layout_checksum,$(call layout_section,ROUTING),$(LAYOUT_ROUTE_FILES))

$(LAYOUT_STAMPS)/final.md5: FORCE
	$(call layout_checksum,$(call layout_section,FINISHING),$(LAYOUT_FINAL_FILES))

.PHONY: FORCE
FORCE:

# STAGES
.PHONY: floorplan place cts grt route final
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_RESULTS)/3_place.def
cts: $(LAYOUT_RESULTS)/4_cts.def
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_RESULTS)/6_final.gds

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_STAMPS)/inputs.md5
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_STAMPS)/floorplan.md5
	$(LAYOUT_FLOW) do-1_synth do-floorplan

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_STAMPS)/place.md5
	$(LAYOUT_FLOW) do-place

# The reports after placement and after the tree time the design at SS and
# FF, and write the DEF for pictures and early checks.
$(LAYOUT_RESULTS)/3_place.def: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_STAMPS)/cts.md5
	$(LAYOUT_FLOW) do-cts

$(LAYOUT_RESULTS)/4_cts.def: $(LAYOUT_RESULTS)/4_cts.odb
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_cts.tcl RUN_LOG_NAME_STEM=4_cts_report

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_STAMPS)/route.md5
	$(LAYOUT_FLOW) do-5_1_grt

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The database and the DEF are written before extraction, which drops the
# router's patches.
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_STAMPS)/final.md5
	$(LAYOUT_FLOW) do-finish
	$(LAYOUT_FLOW) do-gds

# HAND-OFF VIEWS
# GDS, LEF, pin order, netlist, SPEF and a timing model at SS, TT and FF, each
# corner written in a session of its own, and the SDC of each mode as
# sign-off reads it. The routed SDC is not delivered, because it keeps the
# fanout limit of the repair at global route.
# Each revision gets its own folder, and the two must agree on LEF and pins.
# Revision B's views are made in tools/eco.mk, once its results are named.
HANDOFF_DIR = $(CURDIR)/$(BUILD)/handoff

define handoff_views
rm -rf $(2)
mkdir -p $(2)
grep -v '^set_driving_cell' constraints/vcat_sink_func.sdc > $(1)/handoff.sdc
cp constraints/vcat_sink_func.sdc $(1)/handoff_func.sdc
cp constraints/vcat_sink_shift.sdc $(1)/handoff_shift.sdc
for view in slow:slow typical:typical fast:fast func:slow shift:slow; do \
  $(LAYOUT_FLOW) RESULTS_DIR=$(1) LOG_DIR=$(1)/../logs run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl HANDOFF_DIR=$(2) \
    HANDOFF_PIN_SCRIPT=$(CURDIR)/flow/pin_order_view.tcl RUN_LOG_NAME_STEM=handoff_$${view%%:*} \
    HANDOFF_VIEW=$${view%%:*} CORNERS=$${view##*:} || exit 1; \
done
cp $(1)/6_final.gds $(2)/$(SYNTH_TOP).gds
cp $(1)/6_final.v $(2)/$(SYNTH_TOP).v
endef

.PHONY: handoff-level handoff-revision-a handoff-revision-b
handoff-level: handoff-revision-a handoff-revision-b
	cmp $(HANDOFF_DIR)/revision_a/$(SYNTH_TOP).lef $(HANDOFF_DIR)/revision_b/$(SYNTH_TOP).lef
	cmp $(HANDOFF_DIR)/revision_a/$(SYNTH_TOP)_pins.txt $(HANDOFF_DIR)/revision_b/$(SYNTH_TOP)_pins.txt
	! grep -H '^set_max_fanout' $(HANDOFF_DIR)/revision_*/$(SYNTH_TOP)_*.sdc
	ls -l $(HANDOFF_DIR)/*

handoff-revision-a: $(LAYOUT_RESULTS)/6_final.gds
	$(call handoff_views,$(LAYOUT_RESULTS),$(HANDOFF_DIR)/revision_a)

# CHECKS
# ci-place fails where the flow's own checks or the constraint reader found
# a fault. A constraint that matches nothing is only a warning while the SDC
# is read, so the logs are searched for it.
.PHONY: ci-place check-floorplan check-floorplan-bad check-spares check-spares-bad early sram-lead
ci-place: place
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	! grep -H '\[WARNING STA-03[0-9][0-9]\].* not found' $(LAYOUT_DIR)/logs/*.log

check-floorplan: place
	CHECK_MEMBERS=$(MEMBERS) CHECK_DB=$(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_PNR) -exit scripts/check_floorplan.tcl
	CHECK_MEMBERS=$(MEMBERS) CHECK_DB=$(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_PNR) -exit scripts/check_floorplan.tcl

# The pin order in tests/cases puts the stream ahead of the deframer bus, and
# the second case moves member 10's SRAM to the low slot of its column, so
# the check must fail on both.
check-floorplan-bad: place
	! CHECK_MEMBERS=$(MEMBERS) CHECK_DB=$(LAYOUT_RESULTS)/3_place.odb CHECK_PIN_ORDER=tests/cases/pin_order_swapped.txt \
	  $(LAYOUT_PNR) -exit scripts/check_floorplan.tcl
	mkdir -p $(LAYOUT_DIR)/bad
	CHECK_DB=$(LAYOUT_RESULTS)/2_floorplan.odb CHECK_BAD_DB=$(LAYOUT_DIR)/bad/slot.odb \
	  $(LAYOUT_PNR) -exit tests/cases/sram_slot_moved.tcl > $(LAYOUT_DIR)/bad/slot_edit.log
	! CHECK_MEMBERS=$(MEMBERS) CHECK_DB=$(LAYOUT_DIR)/bad/slot.odb \
	  $(LAYOUT_PNR) -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/bad/slot.log
	grep 'FAIL sram-slots.*member 10 low' $(LAYOUT_DIR)/bad/slot.log

# The spare flops of the placed block must hang on a clock port's net and
# sit in a chain on scan_en. The check must fail on a copy with one spare
# flop taken off its chain.
check-spares: place
	CHECK_DB=$(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_PNR) -exit scripts/check_spares.tcl

check-spares-bad: place
	mkdir -p $(LAYOUT_DIR)/bad
	CHECK_DB=$(LAYOUT_RESULTS)/3_place.odb CHECK_BAD_DB=$(LAYOUT_DIR)/bad/spare.odb \
	  $(LAYOUT_PNR) -exit tests/cases/spare_unchained.tcl > $(LAYOUT_DIR)/bad/spare_edit.log
	! CHECK_DB=$(LAYOUT_DIR)/bad/spare.odb $(LAYOUT_PNR) -exit scripts/check_spares.tcl > $(LAYOUT_DIR)/bad/spare.log
	grep 'FAIL spare-chains' $(LAYOUT_DIR)/bad/spare.log

early: place
	signoff run $(CONFIG) --early $(LAYOUT_RESULTS)/3_place.def --out $(LAYOUT_DIR)/early

# The SRAM clock lead at SS and FF, and the clock tree, for tuning. LEAD_DB
# picks another stage, LEAD_SPEF_DIR the parasitics of a sign-off run
# (SS.spef, TT.spef, FF.spef), and LEAD_CORNERS one corner (slow, typical or
# fast) for the tree figures.
LEAD_DB ?= 6_final.odb
sram-lead:
	LEAD_DB=$(LEAD_DB) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_lead.tcl \
	  RUN_LOG_NAME_STEM=lead_$(basename $(LEAD_DB))

# FIGURES
.PHONY: placement-figure routed-figure
placement-figure: place
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_RESULTS)/3_place.def IMAGE_FILE=$(LAYOUT_DIR)/placement_full.png \
	  openroad -exit flow/save_image.tcl
	mkdir -p doc/figures
	convert $(LAYOUT_DIR)/placement_full.png -resize 800x doc/figures/placement$(FIGURE_SUFFIX).png

routed-figure: final
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_RESULTS)/6_final.def IMAGE_FILE=$(LAYOUT_DIR)/routed_full.png \
	  IMAGE_ROUTED=1 openroad -exit flow/save_image.tcl
	mkdir -p doc/figures
	convert $(LAYOUT_DIR)/routed_full.png -resize 800x doc/figures/routed$(FIGURE_SUFFIX).png
