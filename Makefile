SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

PYTHON ?= python3
THREADS ?= 4
LEVELS := chdec_core chdec_cluster

.PHONY: all test signoff handoff model-test vectors bench mutants lock mbist-netlist

all: signoff

# MODEL
model-test:
	OPENBLAS_NUM_THREADS=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

vectors:
	OPENBLAS_NUM_THREADS=1 $(PYTHON) model/gen_vectors.py --out tb/vectors

# SIGN-OFF GROUPS
lock:
	signoff lock

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench --out build/signoff_bench/$$level; \
	done

mutants:
	signoff run signoff/chdec_cluster.toml -j 8 --only coverage,mutants --out build/signoff_mutants/chdec_cluster

# MBIST, ON RTL UNTIL MBIST_NETLIST NAMES THE FINAL NETLISTS
mbist-netlist:
	bash tests/mbist/run_mbist.sh $(MBIST_NETLIST)

include flow/flow.mk

# The top's configuration names the partition's netlist as its model, so its bench needs the partition's views.
bench mutants: $(FLOW_CORE)/chdec_core_model.v
include tests/checks.mk

# SIGN-OFF
# Both levels from a clean checkout to GDS, then the whole sign-off run of each and our own checks on what
# they leave. The partition's sign-off runs beside the top's flow, which reads only the partition's views.
# Every step after the partition's flow runs even when an earlier one fails, and the target fails at the
# end if any did. build/signoff/steps.csv records each step's start, end and status.
STEP := flow/step.sh
SIGNOFF_LEVEL_RUN = if $(STEP) signoff-$(1) build/signoff/$(1).log \
  signoff run signoff/$(1).toml -j $(THREADS) --record --out build/signoff/$(1); \
  then echo 0 > build/signoff/$(1).rc; else echo 1 > build/signoff/$(1).rc; fi

signoff:
	rm -f build/signoff/steps.csv
	$(STEP) flow-core build/signoff/flow-core.log \
	  $(MAKE) flow-core-gds $(FLOW_CORE)/chdec_core.lef $(FLOW_CORE)/chdec_core_typical.lib $(FLOW_CORE)/chdec_core_fast.lib
	status=0; \
	{ $(call SIGNOFF_LEVEL_RUN,chdec_core); } & core=$$!; \
	$(STEP) flow-cluster build/signoff/flow-cluster.log $(MAKE) flow-cluster-gds || status=1; \
	wait $$core; \
	$(call SIGNOFF_LEVEL_RUN,chdec_cluster); \
	for check in flat-timing test-reset-regions scan-shift density maps kit-drc antenna-strict; do \
	  $(STEP) $$check build/signoff/$$check.log $(MAKE) $$check || status=1; \
	done; \
	$(STEP) scan-in build/signoff/scan-in.log $(MAKE) test-scan-in SCAN_IN_DB=$(FLOW_CORE)/6_final.odb || status=1; \
	$(STEP) mbist-netlist build/signoff/mbist-netlist.log $(MAKE) mbist-netlist \
	  MBIST_NETLIST="build/signoff/chdec_cluster/layout/final.v build/signoff/chdec_core/layout/final.v" || status=1; \
	$(STEP) reset4 build/signoff/reset4.log $(MAKE) reset4 \
	  NETLIST="build/signoff/chdec_cluster/layout/final.v build/signoff/chdec_core/layout/final.v" || status=1; \
	for level in $(LEVELS); do [ "$$(cat build/signoff/$$level.rc)" = 0 ] || status=1; done; \
	exit $$status

# HAND-OFF
# GDS, netlists, abstracts, SPEF and SDC of each level, and the maps, listed in build/handoff/MANIFEST.csv. They
# come from the final databases and sign-off's runs in HANDOFF_BUILD; nothing is built, and a missing input
# fails the target.
HANDOFF_BUILD ?= build
HANDOFF_SIGNOFF ?= $(HANDOFF_BUILD)/signoff
HANDOFF_LEVELS ?= $(LEVELS)

handoff:
	$(PYTHON) flow/handoff/handoff.py --build $(HANDOFF_BUILD) --signoff $(HANDOFF_SIGNOFF) --levels $(HANDOFF_LEVELS)

# CI
# CI stops the partition at placement, so the top's early run reads the partition's placed views.
test: model-test test-pins test-maps test-kit-drc test-antenna-strict release-edge flow-core-ci
	$(MAKE) bench mutants signoff-early-cluster CORE_VIEW_STAGE=3_place
