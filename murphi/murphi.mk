# Protocol models of the window store, run by `make model` outside CI

MURPHI_BUILD := $(BUILD)/murphi
MURPHI_THREADS := 4
MURPHI_TIME_LIMIT := 300

.PHONY: model murphi-tool
model: murphi-models murphi-counterexamples

murphi-tool:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur is not installed (Debian package rumur), so no model can run" >&2; \
	  exit 1; }

# Generate, compile and run one model source. The shell variable status
# holds the verifier's exit code, and a time-out fails at once. The dollar
# signs are doubled twice because the text is expanded by call and by eval.
#   $(call murphi_run,SOURCE,NAME)
define murphi_run
rumur --threads $(MURPHI_THREADS) --output $(MURPHI_BUILD)/$(2).c $(1); \
cc -O2 -mcx16 -o $(MURPHI_BUILD)/$(2) $(MURPHI_BUILD)/$(2).c -lpthread; \
start=$$$$(date +%s); \
status=0; \
timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$(2) > $(MURPHI_BUILD)/$(2).log 2>&1 || status=$$$$?; \
explored=$$$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MURPHI_BUILD)/$(2).log | tr -s ' \t' ' ' || true); \
echo "$(2):$$$$explored, $$$$(( $$$$(date +%s) - start )) s wall"; \
if [ $$$$status -eq 124 ]; then echo "$(2): FAIL, still running after $(MURPHI_TIME_LIMIT) s" >&2; exit 1; fi
endef

# Each model must finish with no error
#   $(call murphi_model,NAME)
define murphi_model
.PHONY: murphi-$(1)
murphi-models: murphi-$(1)
murphi-$(1): murphi-tool
	@set -e; mkdir -p $(MURPHI_BUILD); \
	$(call murphi_run,murphi/$(1).m,$(1)); \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$(1).log; then \
	  grep -A3 'error trace for' $(MURPHI_BUILD)/$(1).log >&2 || true; \
	  echo "$(1): FAIL, see $(MURPHI_BUILD)/$(1).log" >&2; exit 1; \
	fi; \
	echo "$(1): PASS"
endef

# Each variant takes one rule out of a model and must fail with one of the
# errors given, which shows that the check can fail. With two threads the
# verifier may report either of two errors that lie on one path.
#   $(call murphi_variant,NAME,MODEL,SED SCRIPT,EXPECTED ERRORS)
define murphi_variant
.PHONY: murphi-$(1)
murphi-counterexamples: murphi-$(1)
murphi-$(1): murphi-tool
	@set -e; mkdir -p $(MURPHI_BUILD); \
	sed '$(3)' murphi/$(2).m > $(MURPHI_BUILD)/$(1).m; \
	if cmp -s murphi/$(2).m $(MURPHI_BUILD)/$(1).m; then \
	  echo "$(1): FAIL, the switch was not found in $(2)" >&2; exit 1; \
	fi; \
	$(call murphi_run,$(MURPHI_BUILD)/$(1).m,$(1)); \
	if [ $$$$status -eq 0 ] || ! grep -A3 'error trace for' $(MURPHI_BUILD)/$(1).log | grep -Eq '$(4)'; then \
	  echo "$(1): FAIL, expected the error '$(4)', see $(MURPHI_BUILD)/$(1).log" >&2; exit 1; \
	fi; \
	echo "$(1): counterexample found as expected ($(4))"
endef

.PHONY: murphi-models murphi-counterexamples

$(eval $(call murphi_model,slot_protocol))
$(eval $(call murphi_model,bank_pipeline))

$(eval $(call murphi_variant,slot_phase_rule_off,slot_protocol,s/^  PHASE_RULE: true;/  PHASE_RULE: false;/,decodes in flight share no bit))
$(eval $(call murphi_variant,slot_drain_before_carry_off,slot_protocol,s/^  DRAIN_BEFORE_CARRY: true;/  DRAIN_BEFORE_CARRY: false;/,syndrome equals ingested value))
$(eval $(call murphi_variant,slot_free_when_quiet_off,slot_protocol,s/^  FREE_WHEN_QUIET: true;/  FREE_WHEN_QUIET: false;/,crossing update reaches a slot during its carry-in))
$(eval $(call murphi_variant,slot_first_boundary_low_flips,slot_protocol,s/^  FIRST_BOUNDARY_HIGH_ONLY: true;/  FIRST_BOUNDARY_HIGH_ONLY: false;/,flip of a bit that is already correct|flip sent for a block that is already final))
$(eval $(call murphi_variant,slot_held_entries_spilled,slot_protocol,s/^  HELD_NOT_SPILLED: true;/  HELD_NOT_SPILLED: false;/,syndrome equals ingested value|flip of a bit that is already correct))
$(eval $(call murphi_variant,slot_unit_not_held,slot_protocol,s/^  UNIT_HELD_FOR_SPILL: true;/  UNIT_HELD_FOR_SPILL: false;/,committed flip not retired exactly once))
$(eval $(call murphi_variant,slot_end_record_before_spill,slot_protocol,s/^  SPILL_BEFORE_END: true;/  SPILL_BEFORE_END: false;/,committed flip not retired exactly once|spilled entry names the boundary that made it|flip sent for a block that is already final))
$(eval $(call murphi_variant,slot_reset_keeps_spill,slot_protocol,s/^  RESET_CLEARS_SPILLS: true;/  RESET_CLEARS_SPILLS: false;/,spilled entry names the boundary that made it|flip sent for a block that is already final))
$(eval $(call murphi_variant,bank_phase_rule_off,bank_pipeline,s/^  PHASE_RULE: true;/  PHASE_RULE: false;/,own write not granted in its cycle|update applied between the read and the own write))
$(eval $(call murphi_variant,bank_phase_rule_off_own_write_held,bank_pipeline,s/^  PHASE_RULE: true;/  PHASE_RULE: false;/;s/^  OWN_WRITE_HOLD: false;/  OWN_WRITE_HOLD: true;/,update applied between the read and the own write|RMW write overwrites a newer value))
$(eval $(call murphi_variant,bank_in_flight_check_off,bank_pipeline,s/^  IN_FLIGHT_CHECK: true;/  IN_FLIGHT_CHECK: false;/,read of an address with an RMW in flight))
$(eval $(call murphi_variant,bank_port_reservation_off,bank_pipeline,s/^  PORT_RESERVATION: true;/  PORT_RESERVATION: false;/,two accesses to the bank in one cycle))
$(eval $(call murphi_variant,bank_queue_depth_two,bank_pipeline,s/^  QUEUE_DEPTH: 3;/  QUEUE_DEPTH: 2;/,deadlock))
