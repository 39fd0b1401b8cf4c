# Blackcap-RSP build and checks
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci xcheck scan-shift test-model lock bench-engine bench-top mutants-engine mutants-top model signoff

all: ci

# Checks of every landing
ci:
	bash scripts/ci.sh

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

# Own checks on the netlists
xcheck:
	bash scripts/run_xcheck.sh rsp_engine
	bash scripts/run_xcheck.sh rsp_top

scan-shift:
	bash scripts/run_scan_shift.sh rsp_engine 8
	bash scripts/run_scan_shift.sh rsp_top 80

# Protocol models, outside CI
model:
	bash scripts/run_models.sh

# Sign-off of both levels and the project's own scripts, in build/signoff/summary.txt. Every
# level is built first, the engine's ECO and views included, each stage only where its
# inputs changed (flow/rsp_engine/flow.mk).
signoff:
	$(MAKE) rsp_engine-build
	$(MAKE) rsp_top-build
	$(PYTHON) scripts/signoff/run_all.py --signoff $(SIGNOFF)

# Leakage ECO of both levels on the release's routed databases (flow/leakage_eco.tcl), then its
# sign-off and the project's scripts on the ECO's databases, in build/signoff/summary-leakage.txt
.PHONY: leakage signoff-leakage power-tt
leakage:
	$(MAKE) rsp_engine-build
	$(MAKE) rsp_top-build
	$(MAKE) rsp_top-leakage

signoff-leakage: leakage
	$(PYTHON) scripts/signoff/run_all.py --signoff $(SIGNOFF) --variant leakage

# Power and static IR drop at TT of the release and of the leakage ECO, beside sign-off's SS
# figures (make -j4 power-tt runs the four side by side)
POWER_TT_CONFIGS = rsp_engine rsp_top rsp_engine-leakage rsp_top-leakage
power-tt: $(addprefix power-tt-,$(POWER_TT_CONFIGS))

.PHONY: $(addprefix power-tt-,$(POWER_TT_CONFIGS))
$(addprefix power-tt-,$(POWER_TT_CONFIGS)): power-tt-%:
	$(SIGNOFF) run signoff/$*.toml -D power=TT --only power,ir --out build/signoff/power_tt/$*

-include flow/rsp_engine/flow.mk
-include flow/rsp_top/flow.mk
-include flow/acceptance.mk
-include flow/handoff.mk
