# Test entry points; the simulator's command lines come from tools/sim.mk

.PHONY: test model-test

test:
	bash tests/run_checks.sh

model-test:
	mkdir -p build/checks/model
	SIM_FILES=tests/model/files.f; SIM_TOP=ric_model_test; SIM_ARGS=+grid_misses; $(SIM_RTL) > build/checks/model/run.log 2>&1 || { tail -20 build/checks/model/run.log; exit 1; }
	tail -3 build/checks/model/run.log
