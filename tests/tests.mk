# Unit tests and the project's own netlist checks
-include tests/clocks/clocks.mk
-include tests/locator/locator.mk
-include tests/scan/scan.mk
-include tests/ir/ir.mk
-include tests/sweep/sweep.mk

.PHONY: unit-test
unit-test: clocks-test locator-test
