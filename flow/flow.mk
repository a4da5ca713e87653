FLOW_CORE := build/flow/chdec_core
FLOW_CLUSTER := build/flow/chdec_cluster
OPENROAD_RUN := openroad -no_init -threads 4 -exit
ORFS_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) NUM_CORES=4

# Runs one openroad stage into its log, and shows the log's end when the stage fails.
define openroad_stage
	@mkdir -p $(dir $(2))
	$(OPENROAD_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# CONTENT KEYS
# Each stage depends on a key file that holds the hashes of its inputs. The key is rewritten only when a
# hash changes, so a rerun redoes only the stages whose inputs changed in content.
%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.PRECIOUS: %.key

# PARTITION SYNTHESIS
CORE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/chdec_core.json"))["files"]))')
CORE_ORFS := $(FLOW_CORE)/orfs/results/ihp-sg13g2/chdec_core/base

$(FLOW_CORE)/1_synth.key: $(CORE_RTL) designs/chdec_core.json flow/chdec_core/config.mk

$(FLOW_CORE)/1_synth.v $(FLOW_CORE)/1_synth.odb &: $(FLOW_CORE)/1_synth.key
	rm -rf $(FLOW_CORE)/orfs
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/chdec_core/config.mk WORK_HOME=$(CURDIR)/$(FLOW_CORE)/orfs synth \
	  > $(FLOW_CORE)/1_synth.log 2>&1 || { tail -30 $(FLOW_CORE)/1_synth.log; exit 1; }
	cp $(CORE_ORFS)/1_2_yosys.v $(FLOW_CORE)/1_synth.v
	cp $(CORE_ORFS)/1_synth.odb $(FLOW_CORE)/1_synth.odb

# PARTITION FLOORPLAN, SCAN FLOPS, GRID
$(FLOW_CORE)/2_floorplan.key: flow/chdec_core/floorplan.tcl flow/libraries.tcl $(FLOW_CORE)/1_synth.v

$(FLOW_CORE)/2_floorplan.odb: $(FLOW_CORE)/2_floorplan.key
	$(call openroad_stage,flow/chdec_core/floorplan.tcl,$(FLOW_CORE)/2_floorplan.log)

$(FLOW_CORE)/2_scan.key: flow/chdec_core/scan.tcl flow/libraries.tcl $(FLOW_CORE)/2_floorplan.odb

$(FLOW_CORE)/2_scan.odb: $(FLOW_CORE)/2_scan.key
	$(call openroad_stage,flow/chdec_core/scan.tcl,$(FLOW_CORE)/2_scan.log)

$(FLOW_CORE)/2_pdn.key: flow/chdec_core/pdn.tcl flow/grid.tcl flow/libraries.tcl $(FLOW_CORE)/2_scan.odb

$(FLOW_CORE)/2_pdn.odb: $(FLOW_CORE)/2_pdn.key
	$(call openroad_stage,flow/chdec_core/pdn.tcl,$(FLOW_CORE)/2_pdn.log)

# PARTITION PLACEMENT
$(FLOW_CORE)/3_place.key: flow/macro_diodes.tcl flow/chdec_core/place.tcl flow/scan_chains.tcl flow/libraries.tcl \
  constraints/chdec_core.sdc $(FLOW_CORE)/2_pdn.odb

$(FLOW_CORE)/3_place.odb: $(FLOW_CORE)/3_place.key
	$(call openroad_stage,flow/chdec_core/place.tcl,$(FLOW_CORE)/3_place.log)

# PARTITION CLOCK TREE
$(FLOW_CORE)/4_cts.key: flow/chdec_core/cts.tcl flow/chdec_core/clock_detours.tcl flow/libraries.tcl constraints/chdec_core.sdc $(FLOW_CORE)/3_place.odb

$(FLOW_CORE)/4_cts.odb: $(FLOW_CORE)/4_cts.key
	$(call openroad_stage,flow/chdec_core/cts.tcl,$(FLOW_CORE)/4_cts.log)

# PARTITION ROUTING
$(FLOW_CORE)/5_global_route.key: flow/macro_diodes.tcl flow/chdec_core/global_route.tcl flow/libraries.tcl constraints/chdec_core.sdc \
  $(FLOW_CORE)/4_cts.odb

$(FLOW_CORE)/5_global_route.odb: $(FLOW_CORE)/5_global_route.key
	$(call openroad_stage,flow/chdec_core/global_route.tcl,$(FLOW_CORE)/5_global_route.log)

$(FLOW_CORE)/5_route.key: flow/chdec_core/route.tcl flow/libraries.tcl constraints/chdec_core.sdc \
  $(FLOW_CORE)/5_global_route.odb

$(FLOW_CORE)/5_route.odb: $(FLOW_CORE)/5_route.key
	$(call openroad_stage,flow/chdec_core/route.tcl,$(FLOW_CORE)/5_route.log)

# PARTITION DATABASE AND GDS
# PARTITION ECO
# The last timing misses are repaired on the routed database, with its own extracted parasitics, and only
# the touched nets are routed again.
$(FLOW_CORE)/5_route.spef: export LEVEL = chdec_core
$(FLOW_CORE)/5_route.spef: $(FLOW_CORE)/5_route.odb flow/spef.tcl
	$(call openroad_stage,flow/spef.tcl,$(FLOW_CORE)/5_spef.log)

$(FLOW_CORE)/5_eco.key: flow/macro_diodes.tcl flow/eco.tcl flow/chdec_core/eco_settings.tcl flow/regions.tcl flow/libraries.tcl \
  constraints/chdec_core.sdc   $(FLOW_CORE)/5_route.odb $(FLOW_CORE)/5_route.spef

$(FLOW_CORE)/5_eco.odb: export LEVEL = chdec_core
$(FLOW_CORE)/5_eco.odb: $(FLOW_CORE)/5_eco.key
	$(call openroad_stage,flow/eco.tcl,$(FLOW_CORE)/5_eco.log)

# PARTITION ELECTRICAL REPAIR
# The pins left over their slew or capacitance limit on the ECO's extracted wires get one cell each.
$(FLOW_CORE)/5_fix.key: flow/macro_diodes.tcl flow/electrical.tcl flow/spef.tcl flow/regions.tcl flow/libraries.tcl \
  flow/chdec_core/eco_settings.tcl constraints/chdec_core.sdc $(FLOW_CORE)/5_eco.odb

$(FLOW_CORE)/5_fix.odb: export LEVEL = chdec_core
$(FLOW_CORE)/5_fix.odb: $(FLOW_CORE)/5_fix.key
	$(call openroad_stage,flow/electrical.tcl,$(FLOW_CORE)/5_fix.log)

$(FLOW_CORE)/6_final.key: flow/chdec_core/final.tcl flow/libraries.tcl constraints/chdec_core.sdc $(FLOW_CORE)/5_fix.odb

$(FLOW_CORE)/6_final.odb $(FLOW_CORE)/6_final.def $(FLOW_CORE)/6_final.v &: $(FLOW_CORE)/6_final.key
	$(call openroad_stage,flow/chdec_core/final.tcl,$(FLOW_CORE)/6_final.log)

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# The SRAM LEFs describe bit-cell kit cells that no design places and that have no GDS; the kit's flow lets
# them stay empty, and so does the stream-out.
export GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The layer technology names its LEF files relative to the DEF's folder, so it is written there; streamed
# from elsewhere, the GDS would lose its vias with only a warning.
$(FLOW_CORE)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach ram,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(ram).lef) \
	  --reference-dir $(FLOW_CORE) --map-files $(wildcard $(PLATFORM_DIR)/*map) > $(FLOW_CORE)/klayout_tech.log 2>&1

$(FLOW_CORE)/6_final.gds: $(FLOW_CORE)/6_final.def $(FLOW_CORE)/klayout.lyt
	klayout -zz -rd design_name=chdec_core -rd in_def=$(FLOW_CORE)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach ram,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(ram).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_CORE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_CORE)/6_gds.log 2>&1 || { tail -30 $(FLOW_CORE)/6_gds.log; exit 1; }
	@if grep -i 'warning.*via\|error' $(FLOW_CORE)/6_gds.log; then echo "FAIL: GDS stream-out warnings"; exit 1; fi

# PARTITION CHECKS
# The placed design must have every endpoint constrained, legal macros and every supply pin on the grid.
# Any STA warning while the SDC is read means a constraint that names nothing.
$(FLOW_CORE)/3_place.check: $(FLOW_CORE)/3_place.odb flow/check_place.tcl flow/libraries.tcl constraints/chdec_core.sdc
	CHECK_DB=$(FLOW_CORE)/3_place.odb CHECK_SDC=constraints/chdec_core.sdc \
	  $(OPENROAD_RUN) flow/check_place.tcl > $@.log 2>&1 || { grep -v '^  ' $@.log | tail -40; exit 1; }
	@if grep '\[WARNING STA-' $@.log; then echo "FAIL: the SDC names objects that the placed design lacks"; exit 1; fi
	@grep '^CHECK PASS' $@.log
	@cp $@.log $@

# The floorplan check must pass on the placed partition and fail on a copy with known faults.
$(FLOW_CORE)/bad_floorplan.odb: $(FLOW_CORE)/3_place.odb tests/cases/floorplan_bad.tcl
	$(call openroad_stage,tests/cases/floorplan_bad.tcl,$(FLOW_CORE)/bad_floorplan.log)

.PHONY: test-floorplan
test-floorplan: $(FLOW_CORE)/3_place.odb $(FLOW_CORE)/bad_floorplan.odb
	FLOORPLAN_DB=$(FLOW_CORE)/3_place.odb $(OPENROAD_RUN) tests/floorplan/check_floorplan.tcl \
	  > $(FLOW_CORE)/floorplan_check.log 2>&1 || { grep 'PASS\|FAIL\|passed' $(FLOW_CORE)/floorplan_check.log; exit 1; }
	@grep 'PASS\|FAIL\|passed' $(FLOW_CORE)/floorplan_check.log
	@if FLOORPLAN_DB=$(FLOW_CORE)/bad_floorplan.odb $(OPENROAD_RUN) tests/floorplan/check_floorplan.tcl \
	  > $(FLOW_CORE)/floorplan_bad_check.log 2>&1; then echo "FAIL: the floorplan check passed a faulty floorplan"; exit 1; fi
	@grep -q '^FAIL orientation' $(FLOW_CORE)/floorplan_bad_check.log
	@grep -q '^FAIL pin_sides' $(FLOW_CORE)/floorplan_bad_check.log
	@grep -q '^FAIL fm_back_to_back' $(FLOW_CORE)/floorplan_bad_check.log
	@grep -q 'VSS lacks its two TopMetal1 edge pins' $(FLOW_CORE)/floorplan_bad_check.log
	@echo "the floorplan check fails on tests/cases/floorplan_bad.tcl as it should"

# SCAN INPUT PROOF
# The top's false path into the partitions' scan_in pins rests on this check, which must pass on the
# partition (placed in CI, final at sign-off) and fail on a copy with two known faults.
SCAN_IN_DB ?= $(FLOW_CORE)/3_place.odb

$(FLOW_CORE)/bad_scan_in.odb: $(FLOW_CORE)/3_place.odb tests/cases/scan_in_bad.tcl
	$(call openroad_stage,tests/cases/scan_in_bad.tcl,$(FLOW_CORE)/bad_scan_in.log)

.PHONY: test-scan-in
test-scan-in: $(SCAN_IN_DB) $(FLOW_CORE)/bad_scan_in.odb
	SCAN_IN_DB=$(SCAN_IN_DB) $(OPENROAD_RUN) tests/scan_in/check_scan_in.tcl \
	  > $(FLOW_CORE)/scan_in_check.log 2>&1 || { grep SCAN_IN $(FLOW_CORE)/scan_in_check.log; tail -5 $(FLOW_CORE)/scan_in_check.log; exit 1; }
	@grep '^SCAN_IN PASS' $(FLOW_CORE)/scan_in_check.log
	@if SCAN_IN_DB=$(FLOW_CORE)/bad_scan_in.odb $(OPENROAD_RUN) tests/scan_in/check_scan_in.tcl \
	  > $(FLOW_CORE)/scan_in_bad_check.log 2>&1; then echo "FAIL: the scan input proof passed a faulty partition"; exit 1; fi
	@grep -q '^SCAN_IN FAIL scan_in\[0\] reaches .*/D ' $(FLOW_CORE)/scan_in_bad_check.log
	@grep -q '^SCAN_IN FAIL .*/SCE comes from test_mode' $(FLOW_CORE)/scan_in_bad_check.log
	@echo "the scan input proof fails on tests/cases/scan_in_bad.tcl as it should"

.PHONY: signoff-early-core
signoff-early-core: $(FLOW_CORE)/3_place.odb
	signoff run signoff/chdec_core.toml --early $(FLOW_CORE)/3_place.odb --out build/signoff_early/chdec_core

# PARTITION TARGETS
.PHONY: flow-core-synth flow-core-floorplan flow-core-pdn flow-core-place flow-core-cts flow-core-grt flow-core-route flow-core-gds flow-core-ci
flow-core-synth: $(FLOW_CORE)/1_synth.v
flow-core-floorplan: $(FLOW_CORE)/2_floorplan.odb
flow-core-pdn: $(FLOW_CORE)/2_pdn.odb
flow-core-place: $(FLOW_CORE)/3_place.odb
flow-core-cts: $(FLOW_CORE)/4_cts.odb
flow-core-grt: $(FLOW_CORE)/5_global_route.odb
flow-core-route: $(FLOW_CORE)/5_route.odb
flow-core-gds: $(FLOW_CORE)/6_final.gds
flow-core-ci: $(FLOW_CORE)/3_place.check test-floorplan test-scan-in signoff-early-core

# PARTITION VIEWS FOR THE TOP
# LEF with every layer up to TopMetal1 blocked, and one Liberty model a corner, each written in a session of
# its own. They come from the routed database; CI, which stops at placement, takes them from the placed one
# with CORE_VIEW_STAGE=3_place, and the top's figures are then estimates.
CORE_VIEW_STAGE ?= 6_final
$(FLOW_CORE)/views.key: $(FLOW_CORE)/$(CORE_VIEW_STAGE).odb flow/chdec_core/abstract.tcl

# The slow session also writes the netlist that the top's gate-level runs simulate the partition by.
CORE_SLOW_VIEWS := $(FLOW_CORE)/chdec_core.lef $(FLOW_CORE)/chdec_core_slow.lib $(FLOW_CORE)/chdec_core_model.v
$(CORE_SLOW_VIEWS) &: export LEVEL = chdec_core
$(CORE_SLOW_VIEWS) &: export VIEW_DIR = $(FLOW_CORE)
$(CORE_SLOW_VIEWS) &: export VIEW_CORNER = slow
$(CORE_SLOW_VIEWS) &: export VIEW_DB = $(FLOW_CORE)/$(CORE_VIEW_STAGE).odb
$(CORE_SLOW_VIEWS) &: $(FLOW_CORE)/views.key
	$(call openroad_stage,flow/chdec_core/abstract.tcl,$(FLOW_CORE)/abstract_slow.log)

$(FLOW_CORE)/chdec_core_typical.lib: export LEVEL = chdec_core
$(FLOW_CORE)/chdec_core_typical.lib: export VIEW_DIR = $(FLOW_CORE)
$(FLOW_CORE)/chdec_core_typical.lib: export VIEW_CORNER = typical
$(FLOW_CORE)/chdec_core_typical.lib: export VIEW_DB = $(FLOW_CORE)/$(CORE_VIEW_STAGE).odb
$(FLOW_CORE)/chdec_core_typical.lib: $(FLOW_CORE)/views.key
	$(call openroad_stage,flow/chdec_core/abstract.tcl,$(FLOW_CORE)/abstract_typical.log)

$(FLOW_CORE)/chdec_core_fast.lib: export LEVEL = chdec_core
$(FLOW_CORE)/chdec_core_fast.lib: export VIEW_DIR = $(FLOW_CORE)
$(FLOW_CORE)/chdec_core_fast.lib: export VIEW_CORNER = fast
$(FLOW_CORE)/chdec_core_fast.lib: export VIEW_DB = $(FLOW_CORE)/$(CORE_VIEW_STAGE).odb
$(FLOW_CORE)/chdec_core_fast.lib: $(FLOW_CORE)/views.key
	$(call openroad_stage,flow/chdec_core/abstract.tcl,$(FLOW_CORE)/abstract_fast.log)

# TOP SYNTHESIS
# The partition is a black box here, read through its placed views.
CLUSTER_ORFS := $(FLOW_CLUSTER)/orfs/results/ihp-sg13g2/chdec_cluster/base
CORE_VIEWS := $(FLOW_CORE)/chdec_core.lef $(FLOW_CORE)/chdec_core_slow.lib $(FLOW_CORE)/chdec_core_typical.lib \
  $(FLOW_CORE)/chdec_core_fast.lib

$(FLOW_CLUSTER)/1_synth.key: $(wildcard rtl/*.sv) designs/chdec_core.json flow/chdec_cluster/config.mk $(CORE_VIEWS)

$(FLOW_CLUSTER)/1_synth.v $(FLOW_CLUSTER)/1_synth.odb &: $(FLOW_CLUSTER)/1_synth.key
	rm -rf $(FLOW_CLUSTER)/orfs
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/chdec_cluster/config.mk WORK_HOME=$(CURDIR)/$(FLOW_CLUSTER)/orfs synth \
	  > $(FLOW_CLUSTER)/1_synth.log 2>&1 || { tail -30 $(FLOW_CLUSTER)/1_synth.log; exit 1; }
	cp $(CLUSTER_ORFS)/1_2_yosys.v $(FLOW_CLUSTER)/1_synth.v
	cp $(CLUSTER_ORFS)/1_synth.odb $(FLOW_CLUSTER)/1_synth.odb

# TOP FLOORPLAN, SCAN FLOPS, GRID, PLACEMENT
$(FLOW_CLUSTER)/2_floorplan.key: flow/chdec_cluster/floorplan.tcl flow/libraries.tcl $(FLOW_CLUSTER)/1_synth.v

$(FLOW_CLUSTER)/2_floorplan.odb: $(FLOW_CLUSTER)/2_floorplan.key
	$(call openroad_stage,flow/chdec_cluster/floorplan.tcl,$(FLOW_CLUSTER)/2_floorplan.log)

$(FLOW_CLUSTER)/2_scan.key: flow/chdec_cluster/scan.tcl flow/libraries.tcl $(FLOW_CLUSTER)/2_floorplan.odb

$(FLOW_CLUSTER)/2_scan.odb: $(FLOW_CLUSTER)/2_scan.key
	$(call openroad_stage,flow/chdec_cluster/scan.tcl,$(FLOW_CLUSTER)/2_scan.log)

$(FLOW_CLUSTER)/2_pdn.key: flow/chdec_cluster/pdn.tcl flow/grid.tcl flow/libraries.tcl $(FLOW_CLUSTER)/2_scan.odb

$(FLOW_CLUSTER)/2_pdn.odb: $(FLOW_CLUSTER)/2_pdn.key
	$(call openroad_stage,flow/chdec_cluster/pdn.tcl,$(FLOW_CLUSTER)/2_pdn.log)

$(FLOW_CLUSTER)/3_place.key: flow/macro_diodes.tcl flow/chdec_cluster/place.tcl flow/chdec_cluster/scan_chains.tcl \
  flow/chdec_cluster/feedthrough.tcl flow/ties.tcl flow/regions.tcl flow/libraries.tcl \
  constraints/chdec_cluster.sdc $(FLOW_CLUSTER)/2_pdn.odb

$(FLOW_CLUSTER)/3_place.odb: $(FLOW_CLUSTER)/3_place.key
	$(call openroad_stage,flow/chdec_cluster/place.tcl,$(FLOW_CLUSTER)/3_place.log)

$(FLOW_CLUSTER)/3_place.check: $(FLOW_CLUSTER)/3_place.odb flow/check_place.tcl flow/libraries.tcl constraints/chdec_cluster.sdc \
  tests/cases/cluster_channel_bad.tcl
	CHECK_DB=$(FLOW_CLUSTER)/3_place.odb CHECK_SDC=constraints/chdec_cluster.sdc \
	  $(OPENROAD_RUN) flow/check_place.tcl > $@.log 2>&1 || { grep -v '^  ' $@.log | tail -40; exit 1; }
	@if grep '\[WARNING STA-' $@.log; then echo "FAIL: the SDC names objects that the placed design lacks"; exit 1; fi
	@grep '^CHECK PASS' $@.log
	$(OPENROAD_RUN) tests/cases/cluster_channel_bad.tcl > $(FLOW_CLUSTER)/bad_channel.log 2>&1
	@if CHECK_DB=$(FLOW_CLUSTER)/bad_channel.odb CHECK_SDC=constraints/chdec_cluster.sdc \
	  $(OPENROAD_RUN) flow/check_place.tcl > $(FLOW_CLUSTER)/bad_channel_check.log 2>&1; then \
	  echo "FAIL: the placement check passed a 40 um channel"; exit 1; fi
	@grep -q '^FAIL channel between u_core2 and u_core3' $(FLOW_CLUSTER)/bad_channel_check.log
	@echo "the placement check fails on tests/cases/cluster_channel_bad.tcl as it should"
	@cp $@.log $@

# TOP CLOCK TREE AND ROUTING
$(FLOW_CLUSTER)/4_cts.key: flow/chdec_cluster/cts.tcl flow/chdec_cluster/clock_trunk.tcl \
  flow/chdec_cluster/feedthrough.tcl flow/regions.tcl flow/libraries.tcl constraints/chdec_cluster.sdc $(FLOW_CLUSTER)/3_place.odb

$(FLOW_CLUSTER)/4_cts.odb: $(FLOW_CLUSTER)/4_cts.key
	$(call openroad_stage,flow/chdec_cluster/cts.tcl,$(FLOW_CLUSTER)/4_cts.log)

$(FLOW_CLUSTER)/5_global_route.key: flow/macro_diodes.tcl flow/chdec_cluster/global_route.tcl flow/regions.tcl flow/libraries.tcl constraints/chdec_cluster.sdc \
  $(FLOW_CLUSTER)/4_cts.odb

$(FLOW_CLUSTER)/5_global_route.odb: $(FLOW_CLUSTER)/5_global_route.key
	$(call openroad_stage,flow/chdec_cluster/global_route.tcl,$(FLOW_CLUSTER)/5_global_route.log)

$(FLOW_CLUSTER)/5_droute.key: flow/chdec_cluster/route.tcl flow/libraries.tcl constraints/chdec_cluster.sdc \
  $(FLOW_CLUSTER)/5_global_route.odb

$(FLOW_CLUSTER)/5_droute.odb: $(FLOW_CLUSTER)/5_droute.key
	$(call openroad_stage,flow/chdec_cluster/route.tcl,$(FLOW_CLUSTER)/5_droute.log)

$(FLOW_CLUSTER)/5_route.key: flow/chdec_cluster/antenna.tcl flow/libraries.tcl constraints/chdec_cluster.sdc \
  $(FLOW_CLUSTER)/5_droute.odb

$(FLOW_CLUSTER)/5_route.odb: $(FLOW_CLUSTER)/5_route.key
	$(call openroad_stage,flow/chdec_cluster/antenna.tcl,$(FLOW_CLUSTER)/5_route.log)

# TOP ECO
# The port paths' setup and hold and the capacitance and slew misses are repaired on the routed database with
# its own extracted parasitics, and only the touched nets are routed again.
$(FLOW_CLUSTER)/5_route.spef: export LEVEL = chdec_cluster
$(FLOW_CLUSTER)/5_route.spef: $(FLOW_CLUSTER)/5_route.odb flow/spef.tcl
	$(call openroad_stage,flow/spef.tcl,$(FLOW_CLUSTER)/5_spef.log)

$(FLOW_CLUSTER)/5_eco.key: flow/macro_diodes.tcl flow/eco.tcl flow/chdec_cluster/eco_settings.tcl flow/regions.tcl flow/libraries.tcl \
  constraints/chdec_cluster.sdc $(FLOW_CLUSTER)/5_route.odb $(FLOW_CLUSTER)/5_route.spef

$(FLOW_CLUSTER)/5_eco.odb: export LEVEL = chdec_cluster
$(FLOW_CLUSTER)/5_eco.odb: $(FLOW_CLUSTER)/5_eco.key
	$(call openroad_stage,flow/eco.tcl,$(FLOW_CLUSTER)/5_eco.log)

# TOP DATABASE AND GDS
# TOP ELECTRICAL REPAIR
$(FLOW_CLUSTER)/5_fix.key: flow/macro_diodes.tcl flow/electrical.tcl flow/spef.tcl flow/regions.tcl flow/libraries.tcl \
  flow/chdec_cluster/eco_settings.tcl constraints/chdec_cluster.sdc $(FLOW_CLUSTER)/5_eco.odb

$(FLOW_CLUSTER)/5_fix.odb: export LEVEL = chdec_cluster
$(FLOW_CLUSTER)/5_fix.odb: $(FLOW_CLUSTER)/5_fix.key
	$(call openroad_stage,flow/electrical.tcl,$(FLOW_CLUSTER)/5_fix.log)

# TOP CLOSING ECO
$(FLOW_CLUSTER)/5_close.key: flow/macro_diodes.tcl flow/chdec_cluster/close.tcl flow/chdec_cluster/eco_settings.tcl flow/regions.tcl \
  flow/libraries.tcl constraints/chdec_cluster.sdc $(FLOW_CLUSTER)/5_fix.odb

$(FLOW_CLUSTER)/5_close.odb: $(FLOW_CLUSTER)/5_close.key
	$(call openroad_stage,flow/chdec_cluster/close.tcl,$(FLOW_CLUSTER)/5_close.log)

$(FLOW_CLUSTER)/6_final.key: flow/chdec_cluster/final.tcl flow/libraries.tcl constraints/chdec_cluster.sdc \
  $(FLOW_CLUSTER)/5_close.odb

$(FLOW_CLUSTER)/6_final.odb $(FLOW_CLUSTER)/6_final.def $(FLOW_CLUSTER)/6_final.v &: $(FLOW_CLUSTER)/6_final.key
	$(call openroad_stage,flow/chdec_cluster/final.tcl,$(FLOW_CLUSTER)/6_final.log)

$(FLOW_CLUSTER)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(FLOW_CORE)/chdec_core.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach ram,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(ram).lef) $(FLOW_CORE)/chdec_core.lef \
	  --reference-dir $(FLOW_CLUSTER) --map-files $(wildcard $(PLATFORM_DIR)/*map) > $(FLOW_CLUSTER)/klayout_tech.log 2>&1

$(FLOW_CLUSTER)/6_final.gds: $(FLOW_CLUSTER)/6_final.def $(FLOW_CLUSTER)/klayout.lyt $(FLOW_CORE)/6_final.gds
	klayout -zz -rd design_name=chdec_cluster -rd in_def=$(FLOW_CLUSTER)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach ram,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(ram).gds) $(FLOW_CORE)/6_final.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_CLUSTER)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_CLUSTER)/6_gds.log 2>&1 || { tail -30 $(FLOW_CLUSTER)/6_gds.log; exit 1; }
	@if grep -i 'warning.*via\|error' $(FLOW_CLUSTER)/6_gds.log; then echo "FAIL: GDS stream-out warnings"; exit 1; fi

.PHONY: signoff-early-cluster
signoff-early-cluster: $(FLOW_CLUSTER)/1_synth.v $(CORE_VIEWS)
	signoff run signoff/chdec_cluster.toml --early $(FLOW_CLUSTER)/1_synth.v --out build/signoff_early/chdec_cluster

# TOP TARGETS
.PHONY: flow-cluster-synth flow-cluster-floorplan flow-cluster-pdn flow-cluster-place flow-cluster-cts \
  flow-cluster-grt flow-cluster-route flow-cluster-gds
flow-cluster-synth: $(FLOW_CLUSTER)/1_synth.v
flow-cluster-floorplan: $(FLOW_CLUSTER)/2_floorplan.odb
flow-cluster-pdn: $(FLOW_CLUSTER)/2_pdn.odb
flow-cluster-place: $(FLOW_CLUSTER)/3_place.check
flow-cluster-cts: $(FLOW_CLUSTER)/4_cts.odb
flow-cluster-grt: $(FLOW_CLUSTER)/5_global_route.odb
flow-cluster-route: $(FLOW_CLUSTER)/5_route.odb
flow-cluster-gds: $(FLOW_CLUSTER)/6_final.gds
