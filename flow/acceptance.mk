# Acceptance figures of the final top and engine databases

# The run's name as the records give it, for example ACCEPTANCE_RUN="rsp_top 10", and the
# commit that built it
ACCEPTANCE_RUN ?=
ACCEPTANCE_COMMIT ?= HEAD
ACCEPTANCE_FLAT = build/acceptance/flat
ENGINE_BUDGETS = build/acceptance/engine_budgets

.PHONY: acceptance acceptance-budgets acceptance-run-name engine-budgets

acceptance-run-name:
	@test -n "$(ACCEPTANCE_RUN)" || { echo 'Give the run, for example ACCEPTANCE_RUN="rsp_top 10".'; exit 1; }

# The signed-off engine timed alone against its budget SDC, four sessions of one thread
engine-budgets:
	$(PYTHON) scripts/acceptance/engine_budgets.py --commit $(ACCEPTANCE_COMMIT) --out $(ENGINE_BUDGETS)

# Record of tap arrivals, engine clock pins, boundary slack and the engine's slack against its
# budgets (runs/), then the committed port budgets against the same flat sessions
acceptance: acceptance-run-name engine-budgets
	$(PYTHON) scripts/acceptance/record.py --run "$(ACCEPTANCE_RUN)" --commit $(ACCEPTANCE_COMMIT) \
	  --flat $(ACCEPTANCE_FLAT) --engine-budgets $(ENGINE_BUDGETS)
	$(PYTHON) scripts/signoff/port_budget_check.py $(ACCEPTANCE_FLAT)

# The engine's budget SDC and the specification's table, written again from the sessions of
# make acceptance
acceptance-budgets: acceptance-run-name
	$(PYTHON) scripts/acceptance/port_budgets.py $(ACCEPTANCE_FLAT) --run "$(ACCEPTANCE_RUN)" \
	  --commit $(ACCEPTANCE_COMMIT)
