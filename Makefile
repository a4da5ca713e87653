SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

PYTHON ?= python3
THREADS ?= 4
LEVELS := chdec_core chdec_cluster

.PHONY: all test signoff model-test vectors bench mutants lock mbist-netlist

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
include tests/checks.mk

# CI
test: model-test bench mutants flow-core-ci signoff-early-cluster
