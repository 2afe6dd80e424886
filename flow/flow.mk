# Layout flow from the synthesized netlist to detailed placement.
# The place-and-route commands (PNR, and OPENROAD for pictures) come from tools/tools.mk.

FLOW_PLATFORM ?= build/platform
FLOW_DIR      ?= build/flow
FLOW_NETLIST  ?= build/synth/churn_eac.v
FLOW_SDC      ?= constraints/func.sdc
FLOW_THREADS  ?= 4
export FLOW_PLATFORM FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_THREADS

FLOW_STAGES := floorplan scan_swap pdn global_place scan_stitch detail_place
FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/plan.tcl flow/scan.tcl
FLOW_CI_DIR := $(FLOW_DIR)/ci

.PHONY: flow flow-platform flow-picture ci-flow check-flow-fails check-floorplan check-floorplan-fails flow-clean flow-tools

flow: $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/reports/detail_place.png

flow-tools:
	@test -n "$(PNR)" || { echo "flow: PNR is not set (tools/tools.mk)"; exit 1; }

# Seven-layer platform
flow-platform: $(FLOW_PLATFORM)/platform.stamp

$(FLOW_PLATFORM)/platform.stamp: flow/platform.tcl flow/settings.tcl
	tclsh flow/platform.tcl $(FLOW_PLATFORM)
	touch $@

# Views that other steps name one by one come with the stamp
$(FLOW_PLATFORM)/asap7_tech_7lm.lef $(FLOW_PLATFORM)/setRC.tcl $(FLOW_PLATFORM)/make_tracks.tcl: $(FLOW_PLATFORM)/platform.stamp
	@test -e $@

$(FLOW_PLATFORM)/lef/%.lef $(FLOW_PLATFORM)/lib/%: $(FLOW_PLATFORM)/platform.stamp
	@test -e $@

# Stages: each reads the database that the one before it saved
define flow_stage
$(1)/$(2).odb: flow/$(2).tcl $(FLOW_COMMON) $(3) | flow-tools
	@mkdir -p $(1)/logs
	$(4) $(PNR) flow/$(2).tcl > $(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(1)/logs/$(2).log; echo "flow: $(2) failed, see $(1)/logs/$(2).log"; exit 1; }
	@grep -h '^FLOW-CHECK' $(1)/logs/$(2).log || true
endef

FLOW_INPUTS := $(FLOW_PLATFORM)/platform.stamp $(FLOW_NETLIST) $(FLOW_SDC)

$(eval $(call flow_stage,$(FLOW_DIR),floorplan,$(FLOW_INPUTS),))
$(eval $(call flow_stage,$(FLOW_DIR),scan_swap,$(FLOW_DIR)/floorplan.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),pdn,$(FLOW_DIR)/scan_swap.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),global_place,$(FLOW_DIR)/pdn.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),scan_stitch,$(FLOW_DIR)/global_place.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),detail_place,$(FLOW_DIR)/scan_stitch.odb,))

# CI: the same stages through stitching, in a folder of their own, where
# any check failure stops the run
CI_ENV := FLOW_DIR=$(FLOW_CI_DIR) FLOW_STRICT=1
$(eval $(call flow_stage,$(FLOW_CI_DIR),floorplan,$(FLOW_INPUTS),$(CI_ENV)))
$(eval $(call flow_stage,$(FLOW_CI_DIR),scan_swap,$(FLOW_CI_DIR)/floorplan.odb,$(CI_ENV)))
$(eval $(call flow_stage,$(FLOW_CI_DIR),pdn,$(FLOW_CI_DIR)/scan_swap.odb,$(CI_ENV)))
$(eval $(call flow_stage,$(FLOW_CI_DIR),global_place,$(FLOW_CI_DIR)/pdn.odb,$(CI_ENV)))
$(eval $(call flow_stage,$(FLOW_CI_DIR),scan_stitch,$(FLOW_CI_DIR)/global_place.odb,$(CI_ENV)))

ci-flow: $(FLOW_CI_DIR)/scan_stitch.odb
	tclsh scripts/check_floorplan.tcl -settings flow/settings.tcl -platform $(FLOW_PLATFORM) \
	  -floorplan $(FLOW_CI_DIR)/floorplan.def -placed $(FLOW_CI_DIR)/scan_stitch.def

# The strict floorplan stage on constraints with two faults must stop on both
FLOW_STRICT_CASE := $(FLOW_DIR)/cases/strict

check-flow-fails: $(FLOW_INPUTS) | flow-tools
	@mkdir -p $(FLOW_STRICT_CASE)
	@FLOW_DIR=$(FLOW_STRICT_CASE) FLOW_STRICT=1 FLOW_SDC=tests/cases/floorplan_sdc_faults.sdc \
	  $(PNR) flow/floorplan.tcl > $(FLOW_STRICT_CASE)/floorplan.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "strict case: exit $$status, expected 1"; exit 1; fi
	grep -F 'constraint query matches nothing: get_ports lookup_dta*' $(FLOW_STRICT_CASE)/floorplan.log
	grep -F 'unconstrained timing endpoints, first: send_valid' $(FLOW_STRICT_CASE)/floorplan.log
	@echo "check-flow-fails: strict stage stopped on both faults"

# Picture of the placed layout
flow-picture: $(FLOW_DIR)/reports/detail_place.png

$(FLOW_DIR)/reports/%.png: $(FLOW_DIR)/%.odb flow/image.tcl
	@test -n "$(OPENROAD)" || { echo "flow: OPENROAD is not set (tools/tools.mk)"; exit 1; }
	FLOW_IMAGE_STAGE=$* $(OPENROAD) flow/image.tcl \
	  > $(FLOW_DIR)/logs/image_$*.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/image_$*.log; exit 1; }
	@test -s $@ || { echo "flow: no picture written, see $(FLOW_DIR)/logs/image_$*.log"; exit 1; }

# Floorplan check on the flow's own results, and on inputs that must fail it
CHECK_FLOORPLAN := tclsh scripts/check_floorplan.tcl -platform $(FLOW_PLATFORM)

check-floorplan: $(FLOW_DIR)/detail_place.odb
	$(CHECK_FLOORPLAN) -settings flow/settings.tcl \
	  -floorplan $(FLOW_DIR)/floorplan.def -placed $(FLOW_DIR)/detail_place.def

FLOW_CASES := $(FLOW_DIR)/cases

# Each case must end with exit 1 and name its fault
define expect_floorplan_fail
	@echo "case $(1): expecting '$(2)'"
	@$(CHECK_FLOORPLAN) $(3) > $(FLOW_CASES)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "case $(1): exit $$status, expected 1"; exit 1; fi; \
	  grep -F -- '$(2)' $(FLOW_CASES)/$(1).log || { echo "case $(1): fault not reported"; tail -n 5 $(FLOW_CASES)/$(1).log; exit 1; }
endef

check-floorplan-fails: $(FLOW_DIR)/detail_place.odb
	@mkdir -p $(FLOW_CASES)
	tclsh tests/cases/floorplan_macro_orientation.tcl $(FLOW_DIR)/detail_place.def $(FLOW_CASES)/macro_orientation.def
	tclsh tests/cases/floorplan_pin_edge.tcl $(FLOW_DIR)/detail_place.def $(FLOW_CASES)/pin_edge.def
	$(call expect_floorplan_fail,macro_orientation,in orientation FN instead of R0,-settings flow/settings.tcl -floorplan $(FLOW_DIR)/floorplan.def -placed $(FLOW_CASES)/macro_orientation.def)
	$(call expect_floorplan_fail,pin_edge,off its west edge,-settings flow/settings.tcl -floorplan $(FLOW_DIR)/floorplan.def -placed $(FLOW_CASES)/pin_edge.def)
	$(call expect_floorplan_fail,signal_m8,reach beyond M1..M7,-settings tests/cases/floorplan_signal_m8.tcl -floorplan $(FLOW_DIR)/floorplan.def -placed $(FLOW_DIR)/detail_place.def)
	$(call expect_floorplan_fail,unstitched,scan chains intact,-settings flow/settings.tcl -floorplan $(FLOW_DIR)/floorplan.def -placed $(FLOW_DIR)/global_place.def)
	@echo "check-floorplan-fails: 4 bad inputs rejected"

flow-clean:
	rm -rf $(FLOW_DIR)
