# Sign-off runs and the CI sequence
#
# Each --only run gets a folder of its own, because a run empties its folder first.

SIGNOFF_CONFIG := signoff/uaru_fec.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff-function signoff signoff-early ci

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# The hand-off views are made first, because the sign-off holds the committed ones equal to them.
# Their own checks run with the project's checks below.
signoff: handoff-views

# The whole sign-off and the project's own checks, after every stage to the GDS. SIGNOFF_RECORD=1
# writes the run's figures into runs/signoff.csv, to be committed after a change that moves them.
SIGNOFF_RECORD ?= 0
signoff: backend
	@bash scripts/signoff_all.sh $(THREADS) $(BACKEND_BUILD) $(SIGNOFF_RECORD)

# The CI sequence: every step runs, one line each, then the count.
ci:
	@bash scripts/ci.sh $(THREADS)
