SIGNOFF_OUT ?= build/signoff
PYTHON ?= python3

.PHONY: release-edge test-reset-regions reset4 scan-shift density maps test-maps flat-timing test-pins \
  kit-drc test-kit-drc antenna-strict test-antenna-strict

# RELEASE EDGE
# Each local reset release forced one clk edge early and late on RTL; the south strip five edges late must fail.
release-edge:
	tests/release_edge/release_edge.sh
	tests/release_edge/release_edge.sh bad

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

# POWER-INTEGRITY MAPS
# Static drop and current density of each rail at both levels, and the worst point of each rail and layer.
# Old maps are removed first, so that a run that cannot read its inputs leaves none behind.
CORE_SIGNOFF ?= $(SIGNOFF_OUT)/chdec_core
CLUSTER_SIGNOFF ?= $(SIGNOFF_OUT)/chdec_cluster

maps:
	rm -rf build/maps
	$(PYTHON) tests/maps/maps.py \
	  --level chdec_core $(CORE_SIGNOFF)/ir $(CORE_SIGNOFF)/layout/final.odb \
	  --level chdec_cluster $(CLUSTER_SIGNOFF)/ir $(CLUSTER_SIGNOFF)/layout/final.odb \
	  --out build/maps

# The maps must be drawn from the small case, and must fail, drawing nothing, on a voltage file cut inside a
# line, on one cut at a line's end before its worst node, and on a missing one.
MAPS_CASE := build/checks/maps_case

test-maps:
	rm -rf $(MAPS_CASE)
	mkdir -p $(MAPS_CASE)
	$(PYTHON) tests/maps/maps.py --level case tests/cases/maps/ir tests/cases/maps/shapes.tsv --out $(MAPS_CASE)/good \
	  > $(MAPS_CASE)/good.log || { cat $(MAPS_CASE)/good.log; exit 1; }
	@tail -1 $(MAPS_CASE)/good.log
	@for fault in truncated short missing; do \
	  cp -r tests/cases/maps/ir $(MAPS_CASE)/$$fault; \
	  if [ $$fault = missing ]; then rm $(MAPS_CASE)/$$fault/VSS.voltage.csv; \
	  else cp tests/cases/maps/$$fault/VDD.voltage.csv $(MAPS_CASE)/$$fault/; fi; \
	  if $(PYTHON) tests/maps/maps.py --level case $(MAPS_CASE)/$$fault tests/cases/maps/shapes.tsv \
	    --out $(MAPS_CASE)/$$fault.maps > $(MAPS_CASE)/$$fault.log; then \
	    echo "FAIL: the maps were drawn from the $$fault case"; exit 1; fi; \
	  if ls $(MAPS_CASE)/$$fault.maps/case/*.png 2> /dev/null; then echo "FAIL: the $$fault case left maps"; exit 1; fi; \
	  tail -1 $(MAPS_CASE)/$$fault.log; \
	done
	@grep -q 'VDD.voltage.csv ends inside a line' $(MAPS_CASE)/truncated.log
	@grep -q 'VDD.voltage.csv gives a worst drop of 2.750 mV, its log 3.250 mV' $(MAPS_CASE)/short.log
	@grep -q 'missing .*/VSS.voltage.csv' $(MAPS_CASE)/missing.log
	@echo "the maps fail on each faulty case as they should"

# FLAT TIMING
flat-timing:
	TOP_DIR=$(SIGNOFF_OUT)/chdec_cluster PART_DIR=$(SIGNOFF_OUT)/chdec_core tests/flat/flat_timing.sh

# RESET REGIONS
# The flat timing check's reset query must pass on the final netlists and fail on each copy with one clear
# pin moved, naming that pin alone (in all four cores for the partition's copy).
RESETS_TOP ?= $(SIGNOFF_OUT)/chdec_cluster/layout/final.v
RESETS_PART ?= $(SIGNOFF_OUT)/chdec_core/layout/final.v
RESETS_CASE := build/checks/resets_case

test-reset-regions:
	rm -rf $(RESETS_CASE)
	mkdir -p $(RESETS_CASE)
	CHECKS=resets TOP_NETLIST=$(RESETS_TOP) PART_NETLIST=$(RESETS_PART) OUT=$(RESETS_CASE)/good \
	  tests/flat/flat_timing.sh > $(RESETS_CASE)/good.log || { cat $(RESETS_CASE)/good.log; exit 1; }
	@tail -1 $(RESETS_CASE)/good.log
	TOP_NETLIST=$(RESETS_TOP) PART_NETLIST=$(RESETS_PART) OUT=$(RESETS_CASE) \
	  sta -no_init -no_splash -exit tests/cases/reset_regions_bad.tcl > $(RESETS_CASE)/faults.log 2>&1
	@grep '^FAULT ' $(RESETS_CASE)/faults.log
	@[ "$$(grep -c '^FAULT ' $(RESETS_CASE)/faults.log)" = 4 ] || { tail -5 $(RESETS_CASE)/faults.log; exit 1; }
	@for fault in core_central south_north tck_west north_rst_n; do \
	  top=$(RESETS_TOP); part=$(RESETS_PART); count=1; \
	  if [ $$fault = core_central ]; then part=$(RESETS_CASE)/$$fault.v; count=4; else top=$(RESETS_CASE)/$$fault.v; fi; \
	  if CHECKS=resets TOP_NETLIST=$$top PART_NETLIST=$$part OUT=$(RESETS_CASE)/$$fault tests/flat/flat_timing.sh \
	    > $(RESETS_CASE)/$$fault.log; then echo "FAIL: the reset regions passed the $$fault case"; exit 1; fi; \
	  tail -1 $(RESETS_CASE)/$$fault.log; \
	  tail -1 $(RESETS_CASE)/$$fault.log | grep -q -E "FAIL: reset regions, $$count faults?," \
	    || { echo "FAIL: the $$fault case should give $$count faults"; exit 1; }; \
	done
	@[ "$$(grep -c -x -E 'u_core[0-3]/\S+ reaches u_rst_sync, expected u_core[0-3]/u_rst_sync' \
	  $(RESETS_CASE)/core_central/resets.failed)" = 4 ]
	@grep -q -x -E 'u_seq/\S+ reaches u_north_rst_sync, expected u_south_rst_sync' $(RESETS_CASE)/south_north/resets.failed
	@grep -q -x -E 'u_test/u_tap/\S+ reaches u_west_rst_sync, expected trst_n' $(RESETS_CASE)/tck_west/resets.failed
	@grep -q -x -E 'u_loader/\S+ reaches rst_n without a synchroniser, expected u_north_rst_sync' \
	  $(RESETS_CASE)/north_rst_n/resets.failed
	@echo "the reset regions fail on each faulty case as they should"

# KIT DRC AT THE PARTITION EDGES
# Sign-off's top DRC takes the partitions as black boxes and leaves the kit's extra rules out, so a top shape
# on a partition's own is judged by neither level. The kit's main and extra rules run on 40 um windows
# across each partition's west and east edges, where the top's grid joins the partitions' edge pins. A case
# with two merged TopVia1 cuts must fail.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
KIT_DRC_GDS ?= build/flow/chdec_cluster/6_final.gds

kit-drc:
	$(KLAYOUT_PYTHON) tests/layout/kit_drc.py $(KIT_DRC_GDS) --top chdec_cluster --macro chdec_core \
	  --jobs 8 --threads 1 --out build/checks/kit_drc

test-kit-drc:
	rm -rf build/checks/kit_drc_case
	mkdir -p build/checks/kit_drc_case
	$(KLAYOUT_PYTHON) tests/cases/tv1_merged_cuts.py build/checks/kit_drc_case/tv1_merged_cuts.gds
	@if $(KLAYOUT_PYTHON) tests/layout/kit_drc.py build/checks/kit_drc_case/tv1_merged_cuts.gds \
	  --top tv1_merged_cuts --out build/checks/kit_drc_case > build/checks/kit_drc_case/check.log 2>&1; then \
	  cat build/checks/kit_drc_case/check.log; echo "FAIL: the kit DRC check passed merged TopVia1 cuts"; exit 1; fi
	@grep -q '^FAIL tv1_merged_cuts main TV1.a' build/checks/kit_drc_case/check.log || \
	  { cat build/checks/kit_drc_case/check.log; echo "FAIL: no TV1.a marker on merged TopVia1 cuts"; exit 1; }
	@echo "the kit DRC check fails on tests/cases/tv1_merged_cuts.py as it should"

# STRICT ANTENNA CHECK
# Sign-off's antenna check and the kit's deck count a driver or diode that only a higher metal joins, and
# neither sees the metal and gates inside the macros. The kit's deck, edited so that each layer's sum counts
# only the diodes joined up to that layer, runs on each level's GDS with the macros' layout in it. A gate
# under a Metal1 plate must fail.
ANTENNA_LEVELS ?= chdec_core chdec_cluster

antenna-strict:
	status=0; for level in $(ANTENNA_LEVELS); do \
	  $(KLAYOUT_PYTHON) tests/layout/antenna_strict.py build/flow/$$level/6_final.gds --top $$level \
	    --threads 4 --out build/checks/antenna_strict || status=1; \
	done; exit $$status

test-antenna-strict:
	rm -rf build/checks/antenna_case
	mkdir -p build/checks/antenna_case
	$(KLAYOUT_PYTHON) tests/cases/antenna_plate.py build/checks/antenna_case/antenna_plate.gds
	@if $(KLAYOUT_PYTHON) tests/layout/antenna_strict.py build/checks/antenna_case/antenna_plate.gds \
	  --top antenna_plate --out build/checks/antenna_case > build/checks/antenna_case/check.log 2>&1; then \
	  cat build/checks/antenna_case/check.log; echo "FAIL: the strict antenna check passed a plate"; exit 1; fi
	@grep -q '^FAIL antenna_plate Ant.b_Metal1' build/checks/antenna_case/check.log || \
	  { cat build/checks/antenna_case/check.log; echo "FAIL: no Ant.b_Metal1 marker on the plate"; exit 1; }
	@echo "the strict antenna check fails on tests/cases/antenna_plate.py as it should"
