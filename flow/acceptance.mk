# Acceptance figures of the final top and engine databases

# The run's name as the records give it, for example ACCEPTANCE_RUN="rsp_top 10", and the
# commit that built it
ACCEPTANCE_RUN ?=
ACCEPTANCE_COMMIT ?= HEAD
# The databases of both levels: eco (the release), or leakage (the leakage ECO, with the
# engine's sign-off of that configuration)
ACCEPTANCE_DATABASE ?= eco
ACCEPTANCE_SIGNOFF = build/signoff/rsp_engine$(if $(filter leakage,$(ACCEPTANCE_DATABASE)),-leakage)
ACCEPTANCE_FLAT = build/acceptance/flat$(if $(filter leakage,$(ACCEPTANCE_DATABASE)),-leakage)
ENGINE_BUDGETS = build/acceptance/engine_budgets$(if $(filter leakage,$(ACCEPTANCE_DATABASE)),-leakage)

.PHONY: acceptance acceptance-budgets acceptance-run-name engine-budgets

acceptance-run-name:
	@test -n "$(ACCEPTANCE_RUN)" || { echo 'Give the run, for example ACCEPTANCE_RUN="rsp_top 10".'; exit 1; }

# The signed-off engine timed alone against its budget SDC, four sessions of one thread
engine-budgets:
	$(PYTHON) scripts/acceptance/engine_budgets.py --commit $(ACCEPTANCE_COMMIT) --out $(ENGINE_BUDGETS) \
	  --netlist $(ACCEPTANCE_SIGNOFF)/layout/final.v --parasitics $(ACCEPTANCE_SIGNOFF)/parasitics

# Record of tap arrivals, engine clock pins, boundary slack and the engine's slack against its
# budgets (runs/), then the committed port budgets against the same flat sessions
acceptance: acceptance-run-name engine-budgets
	$(PYTHON) scripts/acceptance/record.py --run "$(ACCEPTANCE_RUN)" --commit $(ACCEPTANCE_COMMIT) \
	  --flat $(ACCEPTANCE_FLAT) --engine-budgets $(ENGINE_BUDGETS) \
	  --top-results build/rsp_top/results/asap7/rsp_top/$(ACCEPTANCE_DATABASE) \
	  --engine-results build/rsp_engine/results/asap7/rsp_engine/$(ACCEPTANCE_DATABASE)
	$(PYTHON) scripts/signoff/port_budget_check.py $(ACCEPTANCE_FLAT)

# The engine's budget SDC and the specification's table, written again from the sessions of
# make acceptance
acceptance-budgets: acceptance-run-name
	$(PYTHON) scripts/acceptance/port_budgets.py $(ACCEPTANCE_FLAT) --run "$(ACCEPTANCE_RUN)" \
	  --commit $(ACCEPTANCE_COMMIT)
