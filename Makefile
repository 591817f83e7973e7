# Uaru-FEC build
#
# build/ may be a link to a cache folder. Every result is rebuilt from
# committed files, and a stage reruns when the content of its inputs changes.

BUILD ?= build
THREADS ?= 8
LOCATORS ?= 4

# Speed grade that the flow closes at: the clk period in ps, which the constraints read from the
# environment. One layout serves both grades, 1.0 GHz (1000) and 1.1 GHz (909), so the flow closes
# at the faster one; each sign-off configuration sets its own grade's period.
CLK_PERIOD_PS ?= 909
export CLK_PERIOD_PS

.PHONY: all
all: place

include tools/tools.mk
-include tools/flow.mk
-include model/model.mk
-include murphi/murphi.mk
-include tb/bench.mk
-include tests/tests.mk
-include tests/account.mk
-include tests/sample.mk
-include tests/review.mk
-include flow/flow.mk
-include flow/outline.mk
-include tools/backend.mk
-include flow/backend.mk
-include tools/metal_eco.mk
-include flow/metal_eco.mk
-include tools/handoff.mk
-include flow/handoff.mk
-include signoff/signoff.mk
