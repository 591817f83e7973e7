# Back-end stages and their dependencies
#
# Keys as in flow/flow.mk: each holds a hash of its stage's scripts, the constraints, the key of
# the stage before it and its settings, and is rewritten only when that hash changes.

BACKEND_SETUP := flow/backend_setup.tcl flow/rc.tcl flow/backend_reports.tcl

$(eval $(call stage_key,$(BACKEND_BUILD)/7_cts.key,$(BACKEND_SETUP) flow/cts.tcl $(SDC_FILES),$(FLOW_BUILD)/6_place.key,THREADS=$(THREADS)))
$(eval $(call stage_key,$(BACKEND_BUILD)/8_post_cts.key,$(BACKEND_SETUP) flow/post_cts.tcl $(SDC_FILES),$(BACKEND_BUILD)/7_cts.key,THREADS=$(THREADS)))
$(eval $(call stage_key,$(BACKEND_BUILD)/9_route.key,$(BACKEND_SETUP) flow/route.tcl $(SDC_FILES),$(BACKEND_BUILD)/8_post_cts.key,THREADS=$(THREADS)))
$(eval $(call stage_key,$(BACKEND_BUILD)/10_final.key,$(BACKEND_SETUP) flow/finish.tcl $(SDC_FILES),$(BACKEND_BUILD)/9_route.key,THREADS=$(THREADS)))
$(eval $(call stage_key,$(BACKEND_BUILD)/10_leakage.key,$(BACKEND_SETUP) flow/leakage_recovery.tcl $(SDC_FILES),$(BACKEND_BUILD)/10_final.key,THREADS=$(THREADS)))
$(eval $(call stage_key,$(BACKEND_BUILD)/11_eco.key,$(BACKEND_SETUP) flow/eco.tcl $(SDC_FILES),$(BACKEND_BUILD)/10_leakage.key,THREADS=$(THREADS)))
$(eval $(call stage_key,$(BACKEND_BUILD)/gds.key,scripts/gds_merge.py,$(BACKEND_BUILD)/11_eco.key,))

# results
$(BACKEND_BUILD)/7_cts.odb: $(BACKEND_BUILD)/7_cts.key | $(FLOW_BUILD)/6_place.odb
$(BACKEND_BUILD)/8_post_cts.odb: $(BACKEND_BUILD)/8_post_cts.key | $(BACKEND_BUILD)/7_cts.odb
$(BACKEND_BUILD)/9_route.odb: $(BACKEND_BUILD)/9_route.key | $(BACKEND_BUILD)/8_post_cts.odb
$(BACKEND_BUILD)/10_final.odb: $(BACKEND_BUILD)/10_final.key | $(BACKEND_BUILD)/9_route.odb
$(BACKEND_BUILD)/10_leakage.odb: $(BACKEND_BUILD)/10_leakage.key | $(BACKEND_BUILD)/10_final.odb
$(BACKEND_BUILD)/11_eco.odb: $(BACKEND_BUILD)/11_eco.key | $(BACKEND_BUILD)/10_leakage.odb
$(BACKEND_BUILD)/uaru_fec.gds: $(BACKEND_BUILD)/gds.key | $(BACKEND_BUILD)/11_eco.odb

.PHONY: cts post-cts route finish leakage eco gds backend
cts: $(BACKEND_BUILD)/7_cts.odb
post-cts: $(BACKEND_BUILD)/8_post_cts.odb
route: $(BACKEND_BUILD)/9_route.odb
finish: $(BACKEND_BUILD)/10_final.odb
leakage: $(BACKEND_BUILD)/10_leakage.odb
eco: $(BACKEND_BUILD)/11_eco.odb
gds: $(BACKEND_BUILD)/uaru_fec.gds
backend: gds

# checks on the final database
clock-check: $(BACKEND_BUILD)/11_eco.odb
clock-check-faults: $(BACKEND_BUILD)/11_eco.odb
spare-report-faults: $(BACKEND_BUILD)/11_eco.odb
layout-picture: $(BACKEND_BUILD)/uaru_fec.gds
