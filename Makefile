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
# A grade that takes a functional ECO adds its base to GRADES and names it
# in BASE_<grade>, and flow/eco.mk then builds the base and the ECO on it.
GRADES := churn_eac churn_eac_1ghz churn_eac_512
GRADE ?= churn_eac
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
DESIGN_churn_eac      := design.json
DESIGN_churn_eac_1ghz := designs/churn_eac_1ghz.json
DESIGN_churn_eac_512  := designs/churn_eac_512.json
export EAC_DESIGN := $(DESIGN_$(GRADE))
export FLOW_GRADE := $(GRADE)
GRADE_BUILD := build/$(GRADE)

include flow/content.mk
include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
-include model/model.mk
include checks/checks.mk
include flow/handoff.mk

SIGNOFF_CONFIG := signoff/$(GRADE).toml
SIGNOFF_OUT    := build/signoff

.PHONY: all ci ci-signoff ci-eq ci-early signoff signoff-base mask-changes clean

all: synth flow

# Continuous integration: the three products' chains side by side, each in
# its own build folder with its share of the threads (THREADS in
# tools/tools.mk). The platform is derived once before they start. Each chain
# has its bench and lock by sign-off, the flow through scan stitching with
# the floorplan and region checks, equivalence of that netlist and the early
# sign-off run on the placed design. Mutants and coverage are drawn on
# churn_eac and churn_eac_512, whose bank logic the grades leave out; the
# register checks' bad inputs and the floorplan check's bad inputs run with
# them.
CI_PRODUCTS := churn_eac churn_eac_1ghz churn_eac_512
CI_CHECKS_churn_eac      := lock,design,bench,mutants,coverage
CI_CHECKS_churn_eac_1ghz := lock,design,bench
CI_CHECKS_churn_eac_512  := lock,design,bench,mutants,coverage
CI_EXTRA_churn_eac       := register-checks-fails check-floorplan-fails
CI_EXTRA_churn_eac_512   := check-floorplan-fails
CI_CHECKS ?= $(CI_CHECKS_$(GRADE))

.PHONY: ci-chain $(addprefix ci-product-,$(CI_PRODUCTS))

ci: flow-platform
	$(MAKE) --no-print-directory -j$(words $(CI_PRODUCTS)) --output-sync=recurse $(addprefix ci-product-,$(CI_PRODUCTS))

$(addprefix ci-product-,$(CI_PRODUCTS)): ci-product-%:
	@start=$$(date +%s); $(MAKE) --no-print-directory GRADE=$* ci-chain; status=$$?; \
	  echo "ci: $* ended with status $$status after $$(( $$(date +%s) - start )) s"; exit $$status

ci-chain: ci-signoff register-checks ci-flow ci-eq ci-early $(CI_EXTRA_$(GRADE))

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_$(GRADE)

ci-eq: ci-flow
	$(MAKE) eq EQ_NETLIST=$(FLOW_CI_DIR)/scan_stitch.v

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_CI_DIR)/scan_stitch.def

# Full sign-off from a clean checkout: every stage to the routed layout and
# its timing ECO, the hand-off folder, the own checks and their bad inputs,
# the register checks, then the sign-off command. Every part runs before a
# failure is reported. A grade with a base signs off the base first. The
# comparisons with release 1.5 (make netlist-release, lockstep, eq-release)
# no longer run here: since release 1.7 the miss tracker admits lookups at
# the rates of the interface specification, so the grades' netlists and
# their lookup_ready differ from release 1.5 by design.
SIGNOFF_STAGE := eco
SIGNOFF_BUILD := synth route eco handoff

signoff: $(if $(BASE_$(GRADE)),signoff-base)
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD)
	status=0; \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=$(SIGNOFF_STAGE) || status=1; \
	$(MAKE) --no-print-directory own-checks-fail CHECK_STAGE=$(SIGNOFF_STAGE) || status=1; \
	$(MAKE) --no-print-directory register-checks || status=1; \
	$(MAKE) --no-print-directory register-checks-fails || status=1; \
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
