# Layout flow from the synthesized netlist to the routed layout and its ECO.
# The place-and-route commands (PNR, and OPENROAD for pictures) come from tools/tools.mk.

FLOW_PLATFORM ?= build/platform
# The grade's folders are set here and not taken from the environment,
# since a speed grade's make calls its base's with these exported
FLOW_DIR      := $(GRADE_BUILD)/flow
# The product's top module, from its design description, names its netlist
FLOW_TOP      := $(shell python3 -c 'import json; print(json.load(open("$(EAC_DESIGN)"))["top"])')
FLOW_NETLIST  := $(GRADE_BUILD)/synth/$(FLOW_TOP).v
FLOW_SDC      ?= constraints/func.sdc
FLOW_THREADS  ?= 4
# A stage that fails one of its own checks stops the flow. FLOW_STRICT=0
# only lists the failures, for exploration.
FLOW_STRICT   ?= 1
export FLOW_PLATFORM FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_THREADS FLOW_STRICT

FLOW_STAGES := floorplan scan_swap pdn global_place spares scan_stitch detail_place
# Every stage reads the platform and the constraints itself. They are listed
# for each stage, because a stage whose database comes out unchanged holds
# back the stages after it.
FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/plan.tcl flow/scan.tcl $(FLOW_PLATFORM)/platform.stamp \
  $(FLOW_SDC) constraints/common.sdc constraints/periods.tcl $(EAC_DESIGN) signoff/churn_eac_common.toml
FLOW_CI_DIR := $(FLOW_DIR)/ci

.PHONY: flow flow-platform flow-picture ci-flow check-flow-fails check-floorplan check-floorplan-fails flow-clean flow-tools
.PHONY: route flow-clocks eco gds check-backend-fails flow-spares-picture

flow: $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/reports/detail_place.png

flow-tools:
	@test -n "$(PNR)" || { echo "flow: PNR is not set (tools/tools.mk)"; exit 1; }

# Seven-layer platform
flow-platform: $(FLOW_PLATFORM)/platform.stamp

# The stamp lists the sums of the derived views and the targets of the
# links, so a platform derived again the same leaves the stages alone
#
# Two grades built side by side can both find the platform stale. The
# derivation therefore holds a lock beside the folder and looks at the stamp
# again once it has the lock, so the second make uses the first one's
# platform. The stamp is removed before the views are written, so that no
# make takes a half-written platform for a fresh one, and waits on the lock
# instead.
PLATFORM_LOCK := $(FLOW_PLATFORM).lock

$(FLOW_PLATFORM)/platform.stamp: $(call content,flow/platform.tcl flow/settings.tcl)
	@mkdir -p $(dir $(FLOW_PLATFORM))
	@exec 9> $(PLATFORM_LOCK) && flock 9 || { echo "platform: no lock on $(PLATFORM_LOCK)"; exit 1; }; \
	  if [ -e $@ ] && [ -z "$$(find $^ -newer $@)" ]; then echo "platform: $(FLOW_PLATFORM) derived meanwhile"; exit 0; fi; \
	  rm -f $@; \
	  echo "tclsh flow/platform.tcl $(FLOW_PLATFORM)"; \
	  tclsh flow/platform.tcl $(FLOW_PLATFORM) || exit 1; \
	  cd $(FLOW_PLATFORM) && { md5sum $$(find . -type f ! -name 'platform.stamp*' | sort) \
	    && find . -type l -printf '%p -> %l\n' | sort; } > platform.stamp.part && mv -f platform.stamp.part platform.stamp

# Views that other steps name one by one come with the stamp
$(FLOW_PLATFORM)/asap7_tech_7lm.lef $(FLOW_PLATFORM)/setRC.tcl $(FLOW_PLATFORM)/make_tracks.tcl: $(FLOW_PLATFORM)/platform.stamp
	@test -e $@

$(FLOW_PLATFORM)/lef/%.lef $(FLOW_PLATFORM)/lib/%: $(FLOW_PLATFORM)/platform.stamp
	@test -e $@

# Stages: each reads the database that the one before it saved
define flow_stage
$(1)/$(2).odb: $(call content,flow/$(2).tcl $(FLOW_COMMON) $(3)) | flow-tools
	@mkdir -p $(1)/logs
	$(4) $(PNR) flow/$(2).tcl > $(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(1)/logs/$(2).log; echo "flow: $(2) failed, see $(1)/logs/$(2).log"; exit 1; }
	@grep -h '^FLOW-CHECK' $(1)/logs/$(2).log || true
endef

FLOW_INPUTS := $(FLOW_PLATFORM)/platform.stamp $(FLOW_NETLIST) $(FLOW_SDC) constraints/periods.tcl $(EAC_DESIGN)

$(eval $(call flow_stage,$(FLOW_DIR),floorplan,$(FLOW_INPUTS),))
$(eval $(call flow_stage,$(FLOW_DIR),scan_swap,$(FLOW_DIR)/floorplan.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),pdn,$(FLOW_DIR)/scan_swap.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),global_place,$(FLOW_DIR)/pdn.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),spares,$(FLOW_DIR)/global_place.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),scan_stitch,$(FLOW_DIR)/spares.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),detail_place,$(FLOW_DIR)/scan_stitch.odb,))

# Clock tree to the routed layout
$(eval $(call flow_stage,$(FLOW_DIR),cts,$(FLOW_DIR)/detail_place.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),global_route,$(FLOW_DIR)/cts.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),detail_route,$(FLOW_DIR)/global_route.odb,))
$(eval $(call flow_stage,$(FLOW_DIR),final,$(FLOW_DIR)/detail_route.odb,))

# Routed layout with its picture and the clock checks. A speed grade
# takes its layout from its base by a functional ECO (flow/eco.mk).
ifeq ($(BASE_$(GRADE)),)
route: $(FLOW_DIR)/final.odb $(FLOW_DIR)/reports/final.png flow-clocks
endif

# Clock checks at each corner in both modes. All of them run before a failure stops make.
FLOW_CLOCK_STAGE ?= final
FLOW_CLOCK_CORNERS := SS FF TT
FLOW_MODES := constraints/func.sdc constraints/shift.sdc

flow-clocks: $(FLOW_DIR)/$(FLOW_CLOCK_STAGE).odb | flow-tools
	@status=0; for sdc in $(FLOW_MODES); do for corner in $(FLOW_CLOCK_CORNERS); do \
	  log=$(FLOW_DIR)/logs/clock_$(FLOW_CLOCK_STAGE)_$$(basename $$sdc .sdc)_$$corner.log; \
	  FLOW_CLOCK_STAGE=$(FLOW_CLOCK_STAGE) FLOW_CLOCK_CORNER=$$corner FLOW_SDC=$$sdc \
	    $(PNR) flow/clock_report.tcl > $$log 2>&1 || { status=1; echo "clocks: $$sdc $$corner failed, see $$log"; }; \
	  grep -h '^FLOW-CHECK' $$log || true; \
	done; done; exit $$status

# Timing ECO on the routed layout of a base. It always starts again from
# final.odb, and takes sign-off's parasitics from FLOW_ECO_SPEF_SS and
# FLOW_ECO_SPEF_FF when both are set.
ifeq ($(BASE_$(GRADE)),)
eco: $(FLOW_DIR)/final.odb | flow-tools
	@mkdir -p $(FLOW_DIR)/logs
	$(PNR) flow/eco.tcl > $(FLOW_DIR)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/eco.log; echo "flow: eco failed, see $(FLOW_DIR)/logs/eco.log"; exit 1; }
	@grep -h '^FLOW-CHECK\|^eco:' $(FLOW_DIR)/logs/eco.log || true
	$(MAKE) --no-print-directory $(FLOW_DIR)/eco.gds
else
include flow/eco.mk
endif

# GDS: the routed DEF with the cell layouts. The kit has no layout for the
# SRAMs, so their cells stay empty.
KLAYOUT ?= klayout
GDS_ALLOW_EMPTY := fakeram.*

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/%.gds: $(call content,$(FLOW_DIR)/%.odb flow/gds_merge.py)
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_path=$(FLOW_DIR)/$*.def -rd out=$@ \
	  -rd platform=$(FLOW_PLATFORM) -rd top=$(FLOW_TOP) -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
	  > $(FLOW_DIR)/logs/gds_$*.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/gds_$*.log; exit 1; }
	@grep -h '^gds_merge' $(FLOW_DIR)/logs/gds_$*.log

# The back end's own checks, each on an input that must fail it: the placed
# design, which has no tree and no port buffers, the final layout against an
# SLVT limit it cannot meet, a router report with one violation, an
# allowance of reserved inputs that leaves one bit out, SRAM clock gates
# against a distance they cannot meet, SRAM clock pins against a skew share
# of 0.1%, one SRAM clock net under a heavy load, and feed pins too long to
# lie on their M7 straps
BACKEND_CASES := $(FLOW_DIR)/cases/backend
COMMA := ,

# Cases that run a stage, or that would write over a report of the grade,
# run in folders of their own on copies of the databases. The copies keep
# their dates, so the final layout's extraction is read and not redone.
BACKEND_GATES := $(BACKEND_CASES)/detail_place
BACKEND_FINAL := $(BACKEND_CASES)/final
BACKEND_GRID  := $(BACKEND_CASES)/pdn

define expect_backend_fail
	@echo "case $(1): expecting '$(2)'"
	@$(3) $(PNR) flow/$(4) > $(BACKEND_CASES)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "case $(1): exit $$status, expected 1"; exit 1; fi; \
	  grep -F -- '$(2)' $(BACKEND_CASES)/$(1).log || { echo "case $(1): fault not reported"; exit 1; }
endef

check-backend-fails: $(FLOW_DIR)/scan_swap.odb $(FLOW_DIR)/scan_stitch.odb $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/final.odb | flow-tools
	@mkdir -p $(BACKEND_CASES)
	@printf 'violation type: Short\n\tsrcs: net:a net:b\n' > $(BACKEND_CASES)/one_violation.drc
	@rm -rf $(BACKEND_GATES) $(BACKEND_FINAL) $(BACKEND_GRID)
	@mkdir -p $(BACKEND_GATES) $(BACKEND_FINAL)/parasitics $(BACKEND_GRID)
	@cp -p $(FLOW_DIR)/scan_swap.odb $(BACKEND_GRID)/
	@cp -p $(FLOW_DIR)/scan_stitch.odb $(BACKEND_GATES)/
	@cp -p $(FLOW_DIR)/final.odb $(BACKEND_FINAL)/
	@if [ -e $(FLOW_DIR)/parasitics/final.spef ]; then cp -p $(FLOW_DIR)/parasitics/final.spef $(BACKEND_FINAL)/parasitics/; fi
	$(call expect_backend_fail,clocks,: port register ,FLOW_CLOCK_STAGE=detail_place FLOW_CLOCK_CORNER=TT,clock_report.tcl)
	$(call expect_backend_fail,ports,ports without a buffer,FLOW_CHECK_STAGE=detail_place,check_stage.tcl)
	$(call expect_backend_fail,slvt,of the cells$(COMMA) over 0.01%,FLOW_CHECK_STAGE=final FLOW_SLVT_SHARE_MAX=0.0001,check_stage.tcl)
	$(call expect_backend_fail,router,1 router violations,FLOW_CHECK_STAGE=final FLOW_CHECK_DRC=$(BACKEND_CASES)/one_violation.drc,check_stage.tcl)
	$(call expect_backend_fail,reserved,1 unconstrained timing endpoints$(COMMA) first: {inval_data[47]},FLOW_CHECK_STAGE=final FLOW_UNREAD_INPUTS_CONFIG=tests/cases/unread_inputs_short.toml,check_stage.tcl)
	$(call expect_backend_fail,sram_gates,um from its SRAM pin$(COMMA) over 0.50,FLOW_DIR=$(BACKEND_GATES) FLOW_SRAM_GATE_DISTANCE_MAX=0.5,detail_place.tcl)
	$(call expect_backend_fail,sram_skew,: SRAM clock pin ,FLOW_DIR=$(BACKEND_FINAL) FLOW_CLOCK_STAGE=final FLOW_CLOCK_CORNER=TT FLOW_SRAM_SKEW_SHARE=0.001,clock_report.tcl)
	$(call expect_backend_fail,sram_slew,u_way0.u_tag_ram.u_macro/clk$(COMMA) over 60.0,FLOW_DIR=$(BACKEND_FINAL) FLOW_CLOCK_STAGE=final FLOW_CLOCK_CORNER=TT FLOW_SDC=tests/cases/sram_clock_load.sdc,clock_report.tcl)
	$(call expect_backend_fail,feed_pins,has feed pins on 0 of its,FLOW_DIR=$(BACKEND_GRID) FLOW_FEED_PIN_LENGTH=200,pdn.tcl)
	@echo "check-backend-fails: 9 bad inputs rejected"

# CI: the same stages through stitching, in a folder of their own, where
# any check failure stops the run
CI_ENV := FLOW_DIR=$(FLOW_CI_DIR) FLOW_STRICT=1
$(eval $(call flow_stage,$(FLOW_CI_DIR),floorplan,$(FLOW_INPUTS),$(CI_ENV)))
$(eval $(call flow_stage,$(FLOW_CI_DIR),scan_swap,$(FLOW_CI_DIR)/floorplan.odb,$(CI_ENV)))
$(eval $(call flow_stage,$(FLOW_CI_DIR),pdn,$(FLOW_CI_DIR)/scan_swap.odb,$(CI_ENV)))
$(eval $(call flow_stage,$(FLOW_CI_DIR),global_place,$(FLOW_CI_DIR)/pdn.odb,$(CI_ENV)))
$(eval $(call flow_stage,$(FLOW_CI_DIR),spares,$(FLOW_CI_DIR)/global_place.odb,$(CI_ENV)))
$(eval $(call flow_stage,$(FLOW_CI_DIR),scan_stitch,$(FLOW_CI_DIR)/spares.odb,$(CI_ENV)))

ci-flow: $(FLOW_CI_DIR)/scan_stitch.odb
	tclsh scripts/check_floorplan.tcl -settings flow/settings.tcl -platform $(FLOW_PLATFORM) \
	  -floorplan $(FLOW_CI_DIR)/floorplan.def -placed $(FLOW_CI_DIR)/scan_stitch.def
	$(call region_check,$(FLOW_CI_DIR)/scan_stitch.def,$(REGION_DENSITY_PLACED),$(FLOW_CI_DIR)/reports/regions.txt)

# Standard-cell density of each floorplan region against the settings'
# limits: $(call region_check,DEF,LIMIT,REPORT)
setting_value = $(shell sed -n 's/^set $(1) \([0-9.]*\)$$/\1/p' flow/settings.tcl)
REGION_DENSITY_PLACED := $(call setting_value,region_density_placed)
REGION_DENSITY_ROUTED := $(call setting_value,region_density_routed)
region_check = REGION_ROUTE=0 REGION_DENSITY_MAX=$(2) REGION_DEF=$(1) REGION_OUT=$(3) \
  $(PNR) scripts/report_regions.tcl > $(3).log 2>&1 || { tail -n 12 $(3).log; exit 1; }; tail -n 2 $(3)

.PHONY: check-regions
check-regions: $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/final.odb
	$(call region_check,$(FLOW_DIR)/detail_place.def,$(REGION_DENSITY_PLACED),$(FLOW_DIR)/reports/regions_placed.txt)
	$(call region_check,$(FLOW_DIR)/final.def,$(REGION_DENSITY_ROUTED),$(FLOW_DIR)/reports/regions_routed.txt)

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

$(FLOW_DIR)/reports/%.png: $(call content,$(FLOW_DIR)/%.odb flow/image.tcl)
	@test -n "$(OPENROAD)" || { echo "flow: OPENROAD is not set (tools/tools.mk)"; exit 1; }
	FLOW_IMAGE_STAGE=$* $(OPENROAD) flow/image.tcl \
	  > $(FLOW_DIR)/logs/image_$*.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/image_$*.log; exit 1; }
	@test -s $@ || { echo "flow: no picture written, see $(FLOW_DIR)/logs/image_$*.log"; exit 1; }

# Picture of the spare groups, anchored and covering ones apart
flow-spares-picture: $(FLOW_DIR)/reports/spares_groups.png

$(FLOW_DIR)/reports/spares_groups.png: $(call content,$(FLOW_DIR)/spares.odb flow/spares_image.tcl)
	@test -n "$(OPENROAD_GUI)" || { echo "flow: OPENROAD_GUI is not set (tools/tools.mk)"; exit 1; }
	FLOW_IMAGE_STAGE=spares FLOW_IMAGE_OUT=$@ $(OPENROAD_GUI) flow/spares_image.tcl \
	  > $(FLOW_DIR)/logs/image_spares_groups.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/image_spares_groups.log; exit 1; }
	@test -s $@ || { echo "flow: no picture written, see $(FLOW_DIR)/logs/image_spares_groups.log"; exit 1; }

# Floorplan check on the flow's own results, and on inputs that must fail it

# The planned outline and pin table, as the settings give them for the product
flow_setting = $(shell echo 'source flow/settings.tcl; puts $$$(1)' | FLOW_GRADE=$(GRADE) tclsh)
CORE_ROWS  := $(call flow_setting,core_rows)
CORE_SITES := $(call flow_setting,core_sites)
FLOW_PIN_TABLE := $(call flow_setting,pin_table)
CHECK_FLOORPLAN := tclsh scripts/check_floorplan.tcl -platform $(FLOW_PLATFORM)

check-floorplan: $(FLOW_DIR)/detail_place.odb
	$(CHECK_FLOORPLAN) -settings flow/settings.tcl \
	  -floorplan $(FLOW_DIR)/floorplan.def -placed $(FLOW_DIR)/detail_place.def
ifneq ($(FLOW_PIN_TABLE),)
	FLOW_GRADE=$(GRADE) tclsh scripts/pin_table.tcl $(FLOW_DIR)/pins.csv
	cmp $(FLOW_DIR)/pins.csv $(FLOW_PIN_TABLE) || { echo "check-floorplan: $(FLOW_PIN_TABLE) differs from a fresh one, run make pin-table"; exit 1; }
endif

# The product's pin table, written again from the pin plan and the outline
.PHONY: pin-table
pin-table: $(FLOW_PLATFORM)/platform.stamp
	$(if $(FLOW_PIN_TABLE),,$(error $(GRADE) places its pins by the pin plan and has no pin table))
	FLOW_GRADE=$(GRADE) tclsh scripts/pin_table.tcl $(FLOW_PIN_TABLE)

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
	tclsh tests/cases/floorplan_short_core.tcl $(FLOW_DIR)/floorplan.def $(FLOW_CASES)/short_core.def
	tclsh tests/cases/floorplan_aspect.tcl $(FLOW_DIR)/floorplan.def $(FLOW_CASES)/aspect.def
	@echo "case region_density: the placed design against a limit of 50%"
	@REGION_ROUTE=0 REGION_DENSITY_MAX=50 REGION_DEF=$(FLOW_DIR)/detail_place.def REGION_OUT=$(FLOW_CASES)/region_density.txt \
	  $(PNR) scripts/report_regions.tcl > $(FLOW_CASES)/region_density.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "case region_density: exit $$status, expected 1"; exit 1; fi; \
	  grep -E '^regions density_max_pct [0-9.]+ <=50 FAIL' $(FLOW_CASES)/region_density.txt \
	    || { echo "case region_density: fault not reported"; exit 1; }
	$(call expect_floorplan_fail,macro_orientation,in orientation FN instead of R0,-settings flow/settings.tcl -floorplan $(FLOW_DIR)/floorplan.def -placed $(FLOW_CASES)/macro_orientation.def)
	$(call expect_floorplan_fail,pin_edge,off its west edge,-settings flow/settings.tcl -floorplan $(FLOW_DIR)/floorplan.def -placed $(FLOW_CASES)/pin_edge.def)
	$(call expect_floorplan_fail,signal_m8,reach beyond M1..M7,-settings tests/cases/floorplan_signal_m8.tcl -floorplan $(FLOW_DIR)/floorplan.def -placed $(FLOW_DIR)/detail_place.def)
	$(call expect_floorplan_fail,unstitched,scan chains intact,-settings flow/settings.tcl -floorplan $(FLOW_DIR)/floorplan.def -placed $(FLOW_DIR)/global_place.def)
	$(call expect_floorplan_fail,short_core,rows of $(CORE_SITES) sites$(COMMA) planned $(CORE_ROWS) rows,-settings flow/settings.tcl -floorplan $(FLOW_CASES)/short_core.def -placed $(FLOW_DIR)/detail_place.def)
	$(call expect_floorplan_fail,aspect,:1$(COMMA) outside 1.35:1..1.45:1,-settings flow/settings.tcl -floorplan $(FLOW_CASES)/aspect.def -placed $(FLOW_DIR)/detail_place.def)
	@echo "check-floorplan-fails: 7 bad inputs rejected"

flow-clean:
	rm -rf $(FLOW_DIR)

# Hold delay cells of the ECO layout by endpoint class (runs/hold_repair.rst)
.PHONY: hold-classes
hold-classes: | flow-tools
	@test -s $(FLOW_DIR)/eco.odb || { echo "hold-classes: no $(FLOW_DIR)/eco.odb, run make eco first"; exit 1; }
	$(PNR) flow/hold_classes.tcl > $(FLOW_DIR)/logs/hold_classes.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/hold_classes.log; exit 1; }
	@sed -n '1,12p' $(FLOW_DIR)/reports/hold_classes_eco.rpt
