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

# Outline of the layout. landscape is release 2.0's. portrait is its derivative for a chip that
# stands the slices in a row, built from the same synthesized netlist into a folder of its own.
OUTLINE ?= landscape
BUILD_ROOT := $(BUILD)
ifeq ($(OUTLINE),portrait)
SYNTH_BUILD := $(BUILD)/flow
override BUILD := $(BUILD)/portrait
OUTLINE_FILES := flow/portrait.tcl flow/die_portrait.def
OUTLINE_SUFFIX := _portrait
BASE_DIGEST := eco/release_2g1_portrait.digest
BASE_DIGEST_RELEASE := 2.1
OUTLINE_SETTING = $(space)OUTLINE=portrait
FLOW_OUTLINE_ENV := FLOW_OUTLINE=portrait
else ifeq ($(OUTLINE),landscape)
OUTLINE_FILES := flow/die_1g3.def
OUTLINE_SUFFIX :=
OUTLINE_SETTING :=
FLOW_OUTLINE_ENV :=
else
$(error OUTLINE must be landscape or portrait)
endif
OUTLINE_SIGNOFF := signoff/uaru_fec_outline_$(OUTLINE).toml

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
