# KNOWN FAULTS
# Directed cases of the faults that the swap pipeline model found, each on the revision that has it,
# at the size of the level. A case passes when its bound holds and the stream has no error. The
# target fails while any case shows its fault, and it runs outside CI and the sign-off bench.
KNOWN_FAULTS_DIR = $(BUILD)/known_faults
KNOWN_FAULTS_BENCH = tests/known_faults/known_faults_tb.sv
KNOWN_FAULTS_CASES = revision_b:packet_after_resend revision_a:removal_after_stall
KNOWN_FAULTS_DEFINES = $(foreach name,$(LEVEL_DEFINES),$(SIM_DEFINE) $(name))

.PHONY: known-faults

# $(1) design description, $(2) file list. The sign-off bench top is left out.
define known_faults_list
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  b = [name for name in d["bench"]["files"] if not name.endswith("/vcat_tb.sv")]; \
  print("\n".join(b[:2] + d["files"] + b[2:] + [sys.argv[2]]))' $(1) $(KNOWN_FAULTS_BENCH) > $(2)
endef

known-faults: $(REVB_DIR)/design.json
	@test -n "$(SIM_FOUR_STATE)" || { echo "known-faults: no simulator command in tools/checks.mk"; exit 1; }
	@rm -rf $(KNOWN_FAULTS_DIR)
	@mkdir -p $(KNOWN_FAULTS_DIR)
	@$(call known_faults_list,$(DESIGN),$(KNOWN_FAULTS_DIR)/revision_a.f)
	@$(call known_faults_list,$(REVB_DIR)/design.json,$(KNOWN_FAULTS_DIR)/revision_b.f)
	@passed=0; shown=0; \
	for entry in $(KNOWN_FAULTS_CASES); do \
	  revision=$${entry%%:*}; name=$${entry#*:}; log=$(KNOWN_FAULTS_DIR)/$${revision}_$$name.log; \
	  $(CHECKS_TIMEOUT) $(SIM_FOUR_STATE) $(KNOWN_FAULTS_DEFINES) $(SIM_FILE_LIST) $(KNOWN_FAULTS_DIR)/$$revision.f \
	    $(SIM_TOP) known_faults_tb +case=$$name > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^KNOWN FAULT $$name PASS" $$log; then \
	    passed=$$((passed + 1)); grep -h "^KNOWN FAULT $$name PASS" $$log; \
	  else \
	    shown=$$((shown + 1)); \
	    grep -h "^KNOWN FAULT $$name" $$log || echo "KNOWN FAULT $$name gave no result (exit $$status)"; \
	    echo "  see $$log"; \
	  fi; \
	done; \
	if [ $$shown -eq 0 ]; then echo "KNOWN-FAULTS PASS $(LEVEL): $$passed cases within their bounds"; \
	else echo "KNOWN-FAULTS FAIL $(LEVEL): $$shown of $$((passed + shown)) cases outside their bounds"; exit 1; fi
