# Sign-off runs and the CI sequence
#
# Each --only run gets a folder of its own, because a run empties its folder first.

SIGNOFF_CONFIG := signoff/uaru_fec.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff-function signoff signoff-early ci grade-design check-grade-design

# The 1.1 GHz grade's design description is design.json with the grade's clk period, so that
# its bench runs at that period. A description made from a changed design.json must fail the check.
GRADE_1G1_PERIOD_NS := 0.909
grade-design:
	python3 scripts/grade_design.py --period-ns $(GRADE_1G1_PERIOD_NS) --out design_1g1.json

check-grade-design:
	python3 scripts/grade_design.py --period-ns $(GRADE_1G1_PERIOD_NS) --out design_1g1.json --check
	@mkdir -p $(BUILD)/grade
	@sed 's/"+test=zero_block,workload +case=sample_1093"/"+test=zero_block,stream"/' design.json > $(BUILD)/grade/changed.json
	@if python3 scripts/grade_design.py --source $(BUILD)/grade/changed.json --period-ns $(GRADE_1G1_PERIOD_NS) \
	    --out design_1g1.json --check > $(BUILD)/grade/stale.log 2>&1; then \
	    echo "the grade check passed a description of a changed design.json"; exit 1; fi
	@grep -q 'is stale' $(BUILD)/grade/stale.log || { cat $(BUILD)/grade/stale.log; exit 1; }
	@echo "grade check: a description of a changed design.json fails it"

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# The whole sign-off and the project's own checks of both outlines, after every stage to the GDS.
# SIGNOFF_RECORD=1 writes the run's figures into runs/signoff.csv, to be committed after a change
# that moves them. SIGNOFF_OUTLINES=portrait, for example, leaves the other outline out.
SIGNOFF_RECORD ?= 0
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_OUTLINES ?= landscape portrait
signoff:
	@for outline in $(SIGNOFF_OUTLINES); do \
	    $(MAKE) --no-print-directory backend OUTLINE=$$outline THREADS=$(THREADS) || exit 1; done
	@status=0; for outline in $(SIGNOFF_OUTLINES); do \
	    bash scripts/signoff_all.sh $(THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_JOBS) $$outline || status=1; done; \
	    exit $$status

# The CI sequence: every step runs, one line each, then the count.
ci:
	@bash scripts/ci.sh $(THREADS)
