# FOUR-STATE LATE JOIN
# The directed runs in which members are enabled after the group carries payload, from power-up
# in four states on both revisions of the level. Every output port and the decisions named in the bench must
# stay known from reset release on, and every slice must count the words written to it.
LATE_JOIN_DIR = $(BUILD)/late_join
LATE_JOIN_TESTS = lcas_fixed delay_join lcas_ack
LATE_JOIN_BENCH = tests/late_join/late_join_x_tb.sv
LATE_JOIN_DEFINES = $(foreach name,$(LEVEL_DEFINES),$(SIM_DEFINE) $(name))

.PHONY: fourstate-join fourstate-join-bad

# $(1) design description, $(2) file list
define late_join_list
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]["files"]; \
  print("\n".join(b[:2] + d["files"] + b[2:] + [sys.argv[2]]))' $(1) $(LATE_JOIN_BENCH) > $(2)
endef

# $(1) log path without .log, $(2) file list, $(3) test, $(4) more plusargs
define late_join_sim
$(CHECKS_TIMEOUT) $(SIM_FOUR_STATE) $(LATE_JOIN_DEFINES) $(SIM_FILE_LIST) $(2) $(SIM_TOP) late_join_x_tb +test=$(3) $(4) \
  > $(1).log 2>&1; status=$$?; \
if [ $$status -eq 0 ] && grep -q '^LATEJOIN PASS' $(1).log \
   && grep -q '^BENCH PASS' $(1).log; then \
  echo "fourstate-join: $(notdir $(1)) passed"; passed=$$((passed + 1)); \
else \
  echo "fourstate-join: $(notdir $(1)) failed with exit $$status, see $(1).log"; \
  grep -h '^LATEJOIN \(unknown .*: first at\|miscount\|FAIL\)\|^BENCH FAIL' $(1).log | head -n 20; \
  failed=$$((failed + 1)); \
fi
endef

fourstate-join: $(REVB_DIR)/design.json
	@test -n "$(SIM_FOUR_STATE)" || { echo "fourstate-join: no simulator command in tools/checks.mk"; exit 1; }
	@rm -rf $(LATE_JOIN_DIR)
	@mkdir -p $(LATE_JOIN_DIR)
	@$(call late_join_list,$(DESIGN),$(LATE_JOIN_DIR)/revision_a.f)
	@$(call late_join_list,$(REVB_DIR)/design.json,$(LATE_JOIN_DIR)/revision_b.f)
	@passed=0; failed=0; \
	$(foreach revision,revision_a revision_b,$(foreach test,$(LATE_JOIN_TESTS), \
	  $(call late_join_sim,$(LATE_JOIN_DIR)/$(revision)_$(test),$(LATE_JOIN_DIR)/$(revision).f,$(test),);)) \
	if [ $$failed -eq 0 ]; then echo "FOURSTATE-JOIN PASS $(LEVEL): $$passed runs"; \
	else echo "FOURSTATE-JOIN FAIL $(LEVEL): $$failed of $$((passed + failed)) runs"; exit 1; fi

# Revision B's lcas_ack passes, and must fail once the write count of slice 0 is forced
# unknown for 20 cycles while member 0 carries payload.
LATE_JOIN_BAD_DIR = $(BUILD)/late_join_bad

fourstate-join-bad: $(REVB_DIR)/design.json
	@rm -rf $(LATE_JOIN_BAD_DIR)
	@mkdir -p $(LATE_JOIN_BAD_DIR)
	@$(call late_join_list,$(REVB_DIR)/design.json,$(LATE_JOIN_BAD_DIR)/revision_b.f)
	@passed=0; failed=0; \
	$(call late_join_sim,$(LATE_JOIN_BAD_DIR)/revision_b_lcas_ack,$(LATE_JOIN_BAD_DIR)/revision_b.f,lcas_ack,) ; \
	if [ $$passed -ne 1 ]; then echo "fourstate-join-bad: the run without the bad input failed"; exit 1; fi; \
	$(call late_join_sim,$(LATE_JOIN_BAD_DIR)/revision_b_lcas_ack_bad,$(LATE_JOIN_BAD_DIR)/revision_b.f,lcas_ack,+bad_fill=0) ; \
	if [ $$failed -eq 0 ]; then echo "fourstate-join-bad: passed on a bad input"; exit 1; fi; \
	grep -q '^LATEJOIN unknown slice\[0\].overrun' $(LATE_JOIN_BAD_DIR)/revision_b_lcas_ack_bad.log \
	  || { echo "fourstate-join-bad: failed for another reason"; exit 1; }; \
	echo "fourstate-join-bad: failed as it must"
