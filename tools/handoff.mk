# Tool calls of the hand-off views
#   $(call handoff_session,SCRIPT,LOG,SETTINGS)  flow/SCRIPT.tcl in a fresh session with the HANDOFF_* settings
#
# flow/handoff.mk gives every view its inputs and runs the rest.

LAYPNR ?= laypnr

define handoff_session
	@mkdir -p $(dir $(2))
	FLOW_DIR=flow HANDOFF_BACKEND=$(HANDOFF_BACKEND) HANDOFF_OUT=$(HANDOFF_RAW) HANDOFF_NAME=$(HANDOFF_NAME) \
	    THREADS=$(THREADS) $(3) \
	    $(LAYPNR) -exit flow/$(1).tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@if grep -E 'STA-[0-9]+.*($(UNMATCHED))' $(2); then echo "$(1): a constraint matches nothing"; exit 1; fi
endef
