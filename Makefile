# Blackcap-RSP build and checks
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci test-model lock bench-engine bench-top mutants-engine mutants-top model signoff

all: ci

# Reference model
test-model:
	$(PYTHON) -m pytest -q tests

# Sign-off groups used while working
lock:
	$(SIGNOFF) lock

bench-engine:
	$(SIGNOFF) run signoff/rsp_engine.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/rsp_top.toml --only lock,design,bench

# Protocol models, outside CI
model:
	bash scripts/run_models.sh

-include flow/rsp_engine/flow.mk
-include flow/rsp_top/flow.mk
