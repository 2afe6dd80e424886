# churn_eac: RTL to placed layout, its checks, and the sign-off runs

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Installed kit and flow
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
-include model/model.mk
include checks/checks.mk
include flow/handoff.mk

SIGNOFF_CONFIG := signoff/churn_eac.toml
SIGNOFF_OUT    := build/signoff
CI_CHECKS      ?= lock,design,bench,mutants,coverage

.PHONY: all ci ci-signoff ci-eq ci-early signoff clean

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

# Full sign-off from a clean checkout: every stage to the routed layout and
# its ECO, the hand-off folder, the own checks and their bad inputs, then the
# sign-off command. Every part runs before a failure is reported.
SIGNOFF_STAGE := eco

signoff: synth route eco handoff
	status=0; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=$(SIGNOFF_STAGE) || status=1; \
	$(MAKE) --no-print-directory own-checks-fail CHECK_STAGE=$(SIGNOFF_STAGE) || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

clean:
	rm -rf build/*
