# Uaru-FEC build
#
# build/ may be a link to a cache folder. Every result is rebuilt from
# committed files, and a stage reruns when the content of its inputs changes.

BUILD ?= build
THREADS ?= 4
LOCATORS ?= 4

.PHONY: all
all: place

include tools/tools.mk
-include tools/flow.mk
-include model/model.mk
-include murphi/murphi.mk
-include tb/bench.mk
-include tests/tests.mk
-include flow/flow.mk
-include flow/outline.mk
-include tools/backend.mk
-include flow/backend.mk
-include tools/handoff.mk
-include flow/handoff.mk
-include signoff/signoff.mk
