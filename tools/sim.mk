# Simulator command lines. The top Makefile includes this file and calls its test rule.

SIM_OUT  ?= $(GRADE_BUILD)/tb/sim
SIM_SEED ?= 1

# One run of the grade's bench: the file list, top and plusargs come from tb/run_bench.py.
# A run that asks for a random start state runs the design in two states from random values.
SIM_RUN   = poppy sim -f {files} {defines} --top {top} --seed $(SIM_SEED) --timescale 1ns/1ps --threads 4 {start} {plusargs}
SIM_START = --two-state=random:$(SIM_SEED) --two-state-module churn_eac

.PHONY: test
test:
	python3 tb/run_bench.py --design $(EAC_DESIGN) --out $(SIM_OUT) --jobs 1 --command '$(SIM_RUN)' --start '$(SIM_START)'
