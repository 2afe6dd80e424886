# churn_eac: RTL to placed layout, its checks, and the sign-off runs

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Installed kit and flow
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# Speed grade: churn_eac closes core_clk at 850 MHz, churn_eac_1ghz at
# 1.0 GHz. Each grade has its own design description, which gives the
# clock periods to every constraint, its own build folder and its own
# sign-off configuration. make GRADE=churn_eac_1ghz builds the faster one.
# Release 1.4 adds the parity way log to release 1.3 by a metal-only ECO.
# Each grade's base is release 1.3 as it stands in rtl/ and tb/, and the
# grade itself is the ECO layout of the patched copy (flow/eco.mk).
GRADES := churn_eac churn_eac_1ghz churn_eac_base churn_eac_1ghz_base
GRADE ?= churn_eac
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
DESIGN_churn_eac           := design.json
DESIGN_churn_eac_1ghz      := designs/churn_eac_1ghz.json
DESIGN_churn_eac_base      := designs/churn_eac_base.json
DESIGN_churn_eac_1ghz_base := designs/churn_eac_1ghz_base.json
BASE_churn_eac      := churn_eac_base
BASE_churn_eac_1ghz := churn_eac_1ghz_base
export EAC_DESIGN := $(DESIGN_$(GRADE))
export FLOW_GRADE := $(GRADE)
GRADE_BUILD := build/$(GRADE)

include flow/content.mk
include eco/source.mk
include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
-include model/model.mk
include checks/checks.mk
include flow/handoff.mk

SIGNOFF_CONFIG := signoff/$(GRADE).toml
SIGNOFF_OUT    := build/signoff
CI_CHECKS      ?= lock,design,bench,mutants,coverage

.PHONY: all ci ci-signoff ci-eq ci-early ci-early-synth signoff signoff-base mask-changes clean

all: synth flow

# Continuous integration. The products (the ECO grades) get the lock and
# the bench of the patched RTL, the 850 MHz one with mutants and coverage,
# and the early sign-off run on their synthesized netlists. The bases, which
# are the layouts that the flow builds, get the flow through scan stitching
# with its own checks, equivalence of that netlist, the early sign-off run on
# the placed design, and the 850 MHz base the floorplan check on bad inputs.
ci: ci-signoff ci-early-synth
	$(MAKE) --no-print-directory GRADE=churn_eac_base ci-flow ci-eq ci-early check-floorplan-fails
	$(MAKE) --no-print-directory GRADE=churn_eac_1ghz CI_CHECKS=lock,design,bench ci-signoff ci-early-synth
	$(MAKE) --no-print-directory GRADE=churn_eac_1ghz_base ci-flow ci-eq ci-early

ci-signoff: $(if $(BASE_$(GRADE)),eco-source)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_$(GRADE)

ci-eq: ci-flow
	$(MAKE) eq EQ_NETLIST=$(FLOW_CI_DIR)/scan_stitch.v

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_CI_DIR)/scan_stitch.def

ci-early-synth: synth
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/$(TOP).v

# Full sign-off from a clean checkout: every stage to the routed layout and
# its ECO, the own checks and their bad inputs, then the sign-off command.
# Every part runs before a failure is reported. A product first signs off
# its base, then builds its hand-off folder and runs the lockstep of the
# patched RTL against release 1.3's. SIGNOFF_BASE=0 leaves out the base's
# run, for a base already signed off on the same inputs.
SIGNOFF_STAGE := eco
SIGNOFF_BASE  ?= 1
SIGNOFF_BUILD := synth route eco $(if $(BASE_$(GRADE)),handoff)

signoff: $(if $(BASE_$(GRADE)),$(if $(filter 1,$(SIGNOFF_BASE)),signoff-base))
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD)
	status=0; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=$(SIGNOFF_STAGE) || status=1; \
	$(MAKE) --no-print-directory own-checks-fail CHECK_STAGE=$(SIGNOFF_STAGE) || status=1; \
	if [ -n "$(BASE_$(GRADE))" ]; then \
	  $(MAKE) --no-print-directory lockstep || status=1; \
	  $(MAKE) --no-print-directory lockstep-fails || status=1; \
	fi; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff-base:
	$(MAKE) --no-print-directory GRADE=$(BASE_$(GRADE)) signoff

# The masks that an ECO changed: every GDS layer of the product against its
# base's, flattened and compared by XOR. A report for the release, which
# sign-off's frozen check judges for the layers that must not change.
mask-changes: $(FLOW_DIR)/eco.gds
	$(if $(BASE_$(GRADE)),,$(error mask-changes compares a product with its base, and $(GRADE) has none))
	@mkdir -p $(GRADE_BUILD)/checks
	$(or $(PYTHON_EXE),python3) scripts/mask_changes.py --gds $(FLOW_DIR)/eco.gds --base build/$(BASE_$(GRADE))/flow/eco.gds \
	  --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(GRADE_BUILD)/checks/mask_changes.txt
	@grep -v ' same$$' $(GRADE_BUILD)/checks/mask_changes.txt

clean:
	rm -rf $(GRADE_BUILD)
