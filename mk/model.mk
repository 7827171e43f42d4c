# ============================================================================
# model.mk : test cases and schedule simulation from the model
# ============================================================================

PYTHON            ?= python3
MODEL_ENVIRONMENT  = OPENBLAS_NUM_THREADS=4 OMP_NUM_THREADS=4 PYTHONDONTWRITEBYTECODE=1

.PHONY: cases schedule-sim

cases:
	$(MODEL_ENVIRONMENT) $(PYTHON) model/gen_cases.py --output tests/cases

schedule-sim:
	$(MODEL_ENVIRONMENT) $(PYTHON) model/schedule_sim.py --cases tests/cases
