# churn_eac: RTL to placed layout, its checks, and the sign-off runs

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
-include model/model.mk
include checks/checks.mk

SIGNOFF_CONFIG := signoff/churn_eac.toml
SIGNOFF_OUT    := build/signoff
CI_CHECKS      ?= lock,design,bench

.PHONY: all ci ci-signoff ci-eq ci-early signoff-full clean

all: synth flow

# Continuous integration: bench and lock by sign-off, the flow through
# scan stitching with its own checks, equivalence of that netlist, the
# early sign-off run on the placed design, and the floorplan check on bad inputs
ci: ci-signoff ci-flow ci-eq ci-early check-floorplan-fails

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci

ci-eq: ci-flow
	$(MAKE) eq EQ_NETLIST=$(FLOW_CI_DIR)/scan_stitch.v

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_CI_DIR)/scan_stitch.def

clean:
	rm -rf build/*
