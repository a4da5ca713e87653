SIGNOFF_OUT ?= build/signoff
PYTHON ?= python3

.PHONY: reset4 scan-shift density flat-timing test-pins

# FOUR-STATE RESET
# NETLIST, when set, replaces the RTL (top and partition netlists, space-separated).
reset4:
	NETLIST="$(NETLIST)" tests/reset4/reset4.sh

# TEST PIN TIMING
# The bench's check of the flow's multicycle premise, at the shift period and on a faulty functional one.
test-pins:
	tests/test_pins/test_pins.sh

# SCAN SHIFT
SCAN_NETLIST ?= $(SIGNOFF_OUT)/chdec_cluster/layout/final.v $(SIGNOFF_OUT)/chdec_core/layout/final.v

scan-shift:
	$(PYTHON) tests/scan/scan_shift.py $(SCAN_NETLIST) --out build/checks/scan

# CURRENT DENSITY
density:
	$(PYTHON) tests/density/density.py \
	  --level chdec_core $(SIGNOFF_OUT)/chdec_core/ir $(SIGNOFF_OUT)/chdec_core/layout/final.odb \
	  --level chdec_cluster $(SIGNOFF_OUT)/chdec_cluster/ir $(SIGNOFF_OUT)/chdec_cluster/layout/final.odb \
	  --out build/checks/density

# FLAT TIMING
flat-timing:
	TOP_DIR=$(SIGNOFF_OUT)/chdec_cluster PART_DIR=$(SIGNOFF_OUT)/chdec_core tests/flat/flat_timing.sh
