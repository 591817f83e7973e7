# Reference model: test cases, self-tests and figures

MODEL_PYTHON ?= python3
MODEL_ENV = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1
MODEL_BUILD = $(BUILD)/model
MODEL_WORKERS = 4
MODEL_CASES = workload workload_b workload_c peak light three_flips diagonal threshold s1_undo carry_hold retire_stall flush_tail flush_chain

.PHONY: cases model-check model-report

cases:
	$(MODEL_ENV) $(MODEL_PYTHON) model/cases.py --workers $(MODEL_WORKERS) --out tests/cases

model-check:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(MODEL_PYTHON) model/selftest.py
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_ENV) $(MODEL_PYTHON) model/cases.py --workers $(MODEL_WORKERS) --out $(MODEL_BUILD)/cases
	test "$$(ls $(MODEL_BUILD)/cases | sort | tr '\n' ' ')" = "$$(printf '%s.err\n' $(MODEL_CASES) | sort | tr '\n' ' ')" \
	  || { echo "model-check: the generated cases differ from MODEL_CASES" >&2; exit 1; }
	for name in $(MODEL_CASES); do cmp tests/cases/$$name.err $(MODEL_BUILD)/cases/$$name.err || exit 1; done

model-report:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(MODEL_PYTHON) model/figures.py --workers $(MODEL_WORKERS) > $(MODEL_BUILD)/report.txt; \
	  status=$$?; cat $(MODEL_BUILD)/report.txt; exit $$status
