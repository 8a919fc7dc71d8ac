include tools/checks.mk

CHECKS_DIR = $(BUILD)/checks
CHECKS_THREADS = 2
CHECKS_RESULTS = $(BUILD)/flow/results
CHECKS_TIMEOUT = timeout 1800
FLOW_HOME ?= /opt/orfs/flow

.PHONY: checks checks-fail check-reset4 check-scan check-slvt check-clock
.PHONY: check-reset4-bad check-scan-bad check-slvt-bad check-clock-bad

# Every check runs, and the last line counts them.
CHECKS = check-reset4 check-scan check-slvt check-clock

checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# DESIGN AND LAYOUT
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
CHECK_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
CHECK_MEMBERS := $(MEMBERS)
CHECK_DEFINES = $(foreach name,$(LEVEL_DEFINES) MEMBERS=$(CHECK_MEMBERS) VCAT_TOP=$(CHECK_TOP),$(SIM_DEFINE) $(name))
CHECK_SRAM_MODEL = tb/models/fakeram7_256x256.sv
CHECK_DEF ?= $(lastword $(foreach stage,3_place 4_cts 5_route 6_final,$(wildcard $(CHECKS_RESULTS)/$(stage).def)))

# LAYOUT NETLIST
# Without a netlist from the flow, one is written from the latest DEF. The
# DEF is copied first, because the flow may rewrite it meanwhile.
CHECK_FLOW_NETLIST = $(firstword $(foreach name,$(CHECK_TOP)_place.v 6_final.v,$(wildcard $(CHECKS_RESULTS)/$(name))))
CHECK_DEF_NETLIST = $(CHECKS_DIR)/layout/$(basename $(notdir $(CHECK_DEF))).v
CHECK_LAYOUT_NETLIST = $(or $(CHECK_FLOW_NETLIST),$(if $(CHECK_DEF),$(CHECK_DEF_NETLIST)))

$(CHECK_DEF_NETLIST): $(CHECK_DEF)
	@test -n "$(CHECK_DEF)" || { echo "checks: no DEF under $(CHECKS_RESULTS)"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp $(CHECK_DEF) $(@D)/layout.def
	@FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(@D)/layout.def CHECK_NETLIST=$@ \
	  $(CHECKS_TIMEOUT) $(CHECK_PNR) scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { echo "checks: no netlist written from $(CHECK_DEF), see $(@D)/netlist.log"; rm -f $@; exit 1; }
	@echo "checks: netlist of $(CHECK_DEF)"

# CELL MODELS
# The kit has simulation models for its RVT cells only. The LVT and SLVT
# cells have the same functions, so renamed copies are made for them.
CHECK_MODELS_DIR = $(CHECKS_DIR)/models
CHECK_MODELS = $(CHECK_MODELS_DIR)/done
CHECK_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(CHECK_MODELS):
	@rm -rf $(CHECK_MODELS_DIR)
	@mkdir -p $(CHECK_MODELS_DIR)
	@for file in $(CHECK_KIT_MODELS)/asap7sc7p5t_*.v $(CHECK_KIT_MODELS)/empty.v; do \
	  for vt in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(CHECK_MODELS_DIR)/$$(basename $$file .v)_$$vt.v || exit 1; \
	  done; \
	done
	@touch $@

CHECK_CELL_FILES = $(CHECK_MODELS_DIR)/*.v
CHECK_ICG_MODEL = $(CHECK_MODELS_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101_R.v

# BAD INPUTS
# $(1) target with its settings, $(2) log, $(3) text that the failure must show
define expect_failure
if $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then \
  echo "$(firstword $(1)) passed on a bad input, see $(2)"; exit 1; \
fi; \
echo "$(firstword $(1)) failed as it must:"; \
grep -F -- '$(3)' $(2) || { echo "$(firstword $(1)) failed for another reason, see $(2)"; exit 1; }
endef

checks-fail: check-reset4-bad check-scan-bad check-slvt-bad check-clock-bad
	@echo "checks-fail: every check failed on its bad input"

# RESET
# Both resets are held for their minimum length, and every control output
# must be known once the synchronizers have released them.
RESET4_DIR = $(CHECKS_DIR)/reset4
RESET4_RTL ?= $(CHECK_RTL)
RESET4_NETLIST ?= $(or $(CHECK_LAYOUT_NETLIST),$(wildcard $(BUILD)/synth/$(CHECK_TOP).v))

define reset4_sim
echo "check-reset4: $(1)"; \
$(CHECKS_TIMEOUT) $(SIM_FOUR_STATE) $(CHECK_DEFINES) $(SIM_TOP) reset4_tb \
  $(2) tests/reset4/reset4_tb.sv > $(RESET4_DIR)/$(1).log 2>&1; status=$$?; \
grep -h '^RESET4' $(RESET4_DIR)/$(1).log; \
if [ $$status -ne 0 ] || ! grep -q '^RESET4 PASS' $(RESET4_DIR)/$(1).log; then \
  echo "check-reset4: $(1) failed with exit $$status, see $(RESET4_DIR)/$(1).log"; exit 1; \
fi
endef

check-reset4: $(CHECK_MODELS) $(filter $(CHECK_DEF_NETLIST),$(RESET4_NETLIST))
	@rm -rf $(RESET4_DIR)
	@mkdir -p $(RESET4_DIR)
	@$(call reset4_sim,rtl,$(CHECK_ICG_MODEL) $(CHECK_SRAM_MODEL) $(RESET4_RTL))
	@$(if $(RESET4_NETLIST),$(call reset4_sim,netlist,$(SIM_NO_SPECIFY) $(CHECK_CELL_FILES) $(CHECK_SRAM_MODEL) $(RESET4_NETLIST)))

# The copy of the RTL loses the reset of stat_rs_ack, which then toggles from
# an unknown start.
RESET4_BAD_DIR = $(CHECKS_DIR)/reset4_bad
check-reset4-bad: $(CHECK_MODELS)
	@rm -rf $(RESET4_BAD_DIR)
	@mkdir -p $(RESET4_BAD_DIR)/rtl
	@cp $(CHECK_RTL) $(RESET4_BAD_DIR)/rtl/
	@sed -f tests/cases/reset4_rs_ack_unreset.sed rtl/vcat_lcas.sv > $(RESET4_BAD_DIR)/rtl/vcat_lcas.sv
	@! cmp -s rtl/vcat_lcas.sv $(RESET4_BAD_DIR)/rtl/vcat_lcas.sv || { echo "check-reset4-bad: the edit no longer applies"; exit 1; }
	@$(call expect_failure,check-reset4 RESET4_DIR=$(RESET4_BAD_DIR)/run RESET4_NETLIST= \
	  RESET4_RTL="$(addprefix $(RESET4_BAD_DIR)/rtl/,$(notdir $(CHECK_RTL)))",$(RESET4_BAD_DIR)/make.log,RESET4 unknown stat_rs_ack)

# SCAN
# Chains are traced in the netlist after stitching, then every chain is
# shifted with scan_en high.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(CHECK_LAYOUT_NETLIST)
SCAN_CORE_CHAINS = 15
SCAN_CORE_LENGTH = 1000                     # planned flops in a core_clk chain
SCAN_LENGTH_SPREAD = 0.5                    # a chain may be half as long or half again

check-scan: $(CHECK_MODELS) $(filter $(CHECK_DEF_NETLIST),$(SCAN_NETLIST))
	@test -n "$(SCAN_NETLIST)" || { echo "check-scan: no netlist after scan stitching"; exit 1; }
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@echo "check-scan: $(SCAN_NETLIST)"
	@FLOW_HOME=$(FLOW_HOME) SCAN_TOP=$(CHECK_TOP) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAIN_FILE=$(SCAN_DIR)/chains.txt \
	  SCAN_REPORT=$(SCAN_DIR)/trace.rpt SCAN_CORE_CHAINS=$(SCAN_CORE_CHAINS) \
	  SCAN_CORE_LENGTH=$(SCAN_CORE_LENGTH) SCAN_LENGTH_SPREAD=$(SCAN_LENGTH_SPREAD) \
	  $(CHECKS_TIMEOUT) $(CHECK_PNR) scripts/scan_chains.tcl > $(SCAN_DIR)/trace.log 2>&1; status=$$?; \
	cat $(SCAN_DIR)/trace.rpt 2>/dev/null; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN TRACE PASS' $(SCAN_DIR)/trace.rpt; then \
	  echo "check-scan: trace failed with exit $$status, see $(SCAN_DIR)/trace.log"; exit 1; \
	fi
	@$(CHECKS_TIMEOUT) $(SIM_FOUR_STATE) $(SIM_NO_SPECIFY) $(CHECK_DEFINES) $(SIM_TOP) scan_shift_tb \
	  $(CHECK_CELL_FILES) $(CHECK_SRAM_MODEL) $(SCAN_NETLIST) scripts/scan_shift_tb.sv +chains=$(SCAN_DIR)/chains.txt \
	  > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep -h '^SCAN' $(SCAN_DIR)/shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log; then \
	  echo "check-scan: shift failed with exit $$status, see $(SCAN_DIR)/shift.log"; exit 1; \
	fi

# Each small netlist has sixteen chains of two flops. One has a chain cut
# after its first flop, one a chain with a flop on the other clock, and one
# a chain behind a clock gate that stays shut in shift.
SCAN_BAD = SCAN_CORE_LENGTH=2
check-scan-bad:
	@rm -rf $(CHECKS_DIR)/scan_bad
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@$(call expect_failure,check-scan $(SCAN_BAD) SCAN_DIR=$(CHECKS_DIR)/scan_bad/broken \
	  SCAN_NETLIST=tests/cases/scan_broken.v,$(CHECKS_DIR)/scan_bad/broken.log,chain 3 is broken)
	@$(call expect_failure,check-scan $(SCAN_BAD) SCAN_DIR=$(CHECKS_DIR)/scan_bad/mixed \
	  SCAN_NETLIST=tests/cases/scan_mixed.v,$(CHECKS_DIR)/scan_bad/mixed.log,chain 2 mixes clocks)
	@$(call expect_failure,check-scan $(SCAN_BAD) SCAN_DIR=$(CHECKS_DIR)/scan_bad/gate_off \
	  SCAN_NETLIST=tests/cases/scan_gate_off.v,$(CHECKS_DIR)/scan_bad/gate_off.log,SCAN chain 5: bit)

# SLVT SHARE
SLVT_LIMIT_PCT = 32
SLVT_INPUTS ?= $(wildcard $(BUILD)/synth/$(CHECK_TOP).v) $(CHECK_DEF)

check-slvt:
	@test -n "$(strip $(SLVT_INPUTS))" || { echo "check-slvt: no netlist or DEF to count"; exit 1; }
	@status=0; \
	for input in $(SLVT_INPUTS); do \
	  tclsh scripts/slvt_share.tcl $(SLVT_LIMIT_PCT) $$input || status=1; \
	done; \
	exit $$status

check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)/slvt_bad
	@$(call expect_failure,check-slvt SLVT_INPUTS=tests/cases/slvt_over.def,$(CHECKS_DIR)/slvt_bad/over.log,over the limit)
	@$(call expect_failure,check-slvt SLVT_INPUTS=tests/cases/slvt_cut.def,$(CHECKS_DIR)/slvt_bad/cut.log,declares 12 components)

# CLOCK TREE
# The SRAM clock lead and hold around the SRAMs are judged at FF and SS on
# the final layout, with the parasitics that the sign-off run extracted
# from it at each corner. make signoff names the folder of its own run.
CLOCK_DIR = $(CHECKS_DIR)/clock
CLOCK_DEF ?= $(CHECKS_RESULTS)/6_final.def
CLOCK_PARASITICS ?= $(BUILD)/signoff/$(LEVEL)/parasitics
CLOCK_SDC = constraints/vcat_sink_func.sdc
CLOCK_LEAD_FF = 60 80
CLOCK_LEAD_SS = 0 150

check-clock:
	@rm -rf $(CLOCK_DIR)
	@mkdir -p $(CLOCK_DIR)
	@test -f "$(CLOCK_DEF)" || { echo "check-clock: no layout at $(CLOCK_DEF)"; exit 1; }
	@cp $(CLOCK_DEF) $(CLOCK_DIR)/layout.def
	@status=0; \
	for corner in FF SS; do \
	  case $$corner in FF) set -- $(CLOCK_LEAD_FF);; SS) set -- $(CLOCK_LEAD_SS);; esac; \
	  FLOW_HOME=$(FLOW_HOME) CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DIR)/layout.def \
	    CLOCK_SPEF=$(CLOCK_PARASITICS)/$$corner.spef CLOCK_SDC=$(CLOCK_SDC) \
	    CLOCK_LEAD_MIN=$$1 CLOCK_LEAD_MAX=$$2 CLOCK_REPORT=$(CLOCK_DIR)/$$corner.rpt \
	    $(CHECKS_TIMEOUT) $(CHECK_PNR) scripts/clock_lead.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 || status=1; \
	  cat $(CLOCK_DIR)/$$corner.rpt 2>/dev/null; \
	  grep -q "^CLOCK PASS" $(CLOCK_DIR)/$$corner.rpt 2>/dev/null || status=1; \
	  grep -q "^CLOCK \(PASS\|FAIL\)" $(CLOCK_DIR)/$$corner.rpt 2>/dev/null || tail -n 3 $(CLOCK_DIR)/$$corner.log; \
	  echo; \
	done; \
	exit $$status

# In the small layout the SRAM clock passes four buffers more than the
# registers around it, so the SRAM is clocked late instead of early. The
# same layout must also fail without parasitics, and with parasitics that
# lack the net of one buffer, as those of an older layout would.
CLOCK_BAD_DIR = $(CHECKS_DIR)/clock_bad
CLOCK_BAD = CLOCK_DEF=tests/cases/clock_sram_late.def CLOCK_SDC=tests/cases/clock_sram_late.sdc

check-clock-bad:
	@rm -rf $(CLOCK_BAD_DIR)
	@mkdir -p $(CLOCK_BAD_DIR)/late $(CLOCK_BAD_DIR)/none $(CLOCK_BAD_DIR)/other
	@for corner in FF SS; do \
	  cp tests/cases/clock_sram_late.spef $(CLOCK_BAD_DIR)/late/$$corner.spef; \
	  sed '/^\*D_NET sram_clock_c /,/^\*END/d' tests/cases/clock_sram_late.spef > $(CLOCK_BAD_DIR)/other/$$corner.spef; \
	done
	@$(call expect_failure,check-clock $(CLOCK_BAD) CLOCK_DIR=$(CLOCK_BAD_DIR)/late/run CLOCK_PARASITICS=$(CLOCK_BAD_DIR)/late,$(CLOCK_BAD_DIR)/late.log,CLOCK FAULT: g_member[0].u_slice.u_sram.u_macro: lead)
	@$(call expect_failure,check-clock $(CLOCK_BAD) CLOCK_DIR=$(CLOCK_BAD_DIR)/none/run CLOCK_PARASITICS=$(CLOCK_BAD_DIR)/none,$(CLOCK_BAD_DIR)/none.log,CLOCK FAIL: no sign-off parasitics)
	@$(call expect_failure,check-clock $(CLOCK_BAD) CLOCK_DIR=$(CLOCK_BAD_DIR)/other/run CLOCK_PARASITICS=$(CLOCK_BAD_DIR)/other,$(CLOCK_BAD_DIR)/other.log,does not match layout.def)
