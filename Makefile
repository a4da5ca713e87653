SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

PYTHON ?= python3
THREADS ?= 4
LEVELS := chdec_core chdec_cluster

.PHONY: all test signoff model-test vectors bench early lock

all: signoff

# MODEL
model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) model/gen_vectors.py --out tb/vectors

# SIGN-OFF GROUPS
lock:
	signoff lock

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench --out build/signoff_bench/$$level; \
	done

early:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --early $(EARLY_$$level) --out build/signoff_early/$$level; \
	done

# CI
test: model-test bench
