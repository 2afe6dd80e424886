# Own sign-off checks of churn_eac, for the targets that the sign-off command
# does not measure. Layout checks run in the router's Tcl ($(PNR) from
# tools/tools.mk), and the simulations in the simulator (tools/checks.mk).

include tools/checks.mk
include tools/lockstep.mk

# Inputs, from the final layout unless CHECK_STAGE names another stage
CHECK_STAGE     ?= final
CHECK_DEF       ?= $(FLOW_DIR)/$(CHECK_STAGE).def
CHECK_GDS       ?= $(FLOW_DIR)/$(CHECK_STAGE).gds
CHECK_NETLIST   ?= $(FLOW_DIR)/$(CHECK_STAGE).v
CHECK_CHAINS    ?= $(FLOW_DIR)/reports/scan_stitch.chains
CHECK_SPEF      ?=
CHECK_SDCS      ?= constraints/func.sdc constraints/shift.sdc constraints/common.sdc
CHECK_PLATFORM  ?= build/platform
CHECK_DIR       ?= $(GRADE_BUILD)/checks
CHECK_SEED      ?= 1
CHECK_PYTHON    ?= $(or $(PYTHON_EXE),python3)
KIT_LAYER_MAP   := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_RCX_RULES   := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Limits of the specification
SLVT_MAX_PCT         := 25
STRAP_MAX_PCT        := 20
SKEW_MAX_PCT         := 5
# Utilization of the core by the synthesized cells and SRAMs, as planned
PLAN_UTILIZATION_PCT_churn_eac_512 := 50.3
PLAN_UTILIZATION_PCT := $(or $(PLAN_UTILIZATION_PCT_$(GRADE)),61.9)
SPARE_REACH_UM       := 20
REGION_DENSITY_MAX   := $(shell sed -n 's/^set region_density_routed \([0-9.]*\)$$/\1/p' flow/settings.tcl)

OWN_CHECKS := slvt_share strap_tracks upper_metal utilization clock_tree_slow clock_tree_fast \
  scan_shift reset_x clock_path_slew spare_cells regions
CHECK_LAYOUT_ENV = CHECK_PLATFORM=$(CHECK_PLATFORM) CHECK_LAYOUT=$(1) \
  CHECK_SLVT_MAX_PCT=$(SLVT_MAX_PCT) CHECK_STRAP_MAX_PCT=$(STRAP_MAX_PCT) CHECK_SPARE_REACH_UM=$(SPARE_REACH_UM) \
  CHECK_PLAN_UTILIZATION_PCT=$(PLAN_UTILIZATION_PCT) CHECK_SKEW_MAX_PCT=$(SKEW_MAX_PCT) \
  CHECK_SDC=constraints/func.sdc CHECK_RCX_RULES=$(KIT_RCX_RULES)

# Check commands, each on its input
slvt_share_command = $(CHECK_LAYOUT_ENV) $(PNR) scripts/check_slvt_share.tcl
strap_tracks_command = $(CHECK_LAYOUT_ENV) $(PNR) scripts/check_strap_tracks.tcl
utilization_command = $(CHECK_LAYOUT_ENV) $(PNR) scripts/report_utilization.tcl
clock_tree_command = CHECK_CORNER=$(2) CHECK_WORK=$(3) CHECK_SPEF=$(or $(4),$(CHECK_SPEF)) \
  $(CHECK_LAYOUT_ENV) $(PNR) scripts/check_clock_tree.tcl
upper_metal_command = $(CHECK_PYTHON) scripts/check_upper_metal.py --gds $(1) --technology $(KIT_LAYER_MAP)
sim_netlist_command = tclsh scripts/sim_netlist.tcl -netlist $(1) -models $(KIT_CELL_MODELS) -srams tb/sram -out $(2)
scan_shift_command = $(call sim_netlist_command,$(1),$(2)) \
  && tclsh scripts/scan_chains.tcl $(CHECK_CHAINS) $(1) $(2)/lengths.f \
  && $(call check_sim,$(2)/models.f,scripts/scan_shift_tb.sv,scan_shift_tb,$(2)/lengths.f)
reset_x_command = $(call sim_netlist_command,$(1),$(2)) \
  && $(call check_sim,$(2)/models.f,scripts/reset_x_tb.sv,reset_x_tb)
# No check measures clock-path slew, because the constraints set no
# set_max_transition -clock_path. This one fails if such a limit appears.
clock_path_slew_command = tclsh scripts/check_clock_path_slew.tcl $(1)
spare_cells_command = $(CHECK_LAYOUT_ENV) $(PNR) scripts/check_spares.tcl
regions_command = REGION_ROUTE=0 REGION_DENSITY_MAX=$(2) REGION_DEF=$(1) REGION_OUT=$(3) $(PNR) scripts/report_regions.tcl
# Copy of the layout with a spare fault: $(call spare_fault,FAULT,OUTPUT)
spare_fault = CHECK_PLATFORM=$(CHECK_PLATFORM) SPARE_FAULT=$(1) SPARE_FAULT_IN=$(CHECK_DEF) SPARE_FAULT_OUT=$(2) \
  $(PNR) tests/cases/spare_fault.tcl > $(2:.def=.log) 2>&1 && grep '^spare_fault' $(2:.def=.log) \
  || { tail -n 5 $(2:.def=.log); exit 1; }

# A check's log ends with its exit status, and its result lines are echoed
define run_check
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$(1).log
	@{ $(2); } > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; echo "exit $$status" >> $(CHECK_DIR)/$(1).log; \
	  grep -E '^\S+ +(\S+ +\S+ +\S+ +(pass|FAIL|info)|verdict .*|error: .*)$$' $(CHECK_DIR)/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "$(1): exit $$status, see $(CHECK_DIR)/$(1).log"; fi; \
	  if [ -z "$(CHECK_ALL)" ]; then exit $$status; fi
endef

.PHONY: own-checks own-checks-fail $(addprefix own-check-,$(OWN_CHECKS))

own-check-slvt_share:
	$(call run_check,slvt_share,$(call slvt_share_command,$(CHECK_DEF)))

own-check-strap_tracks:
	$(call run_check,strap_tracks,$(call strap_tracks_command,$(CHECK_DEF)))

own-check-upper_metal:
	$(call run_check,upper_metal,$(call upper_metal_command,$(CHECK_GDS)))

own-check-utilization:
	$(call run_check,utilization,$(call utilization_command,$(CHECK_DEF)))

own-check-clock_tree_slow:
	$(call run_check,clock_tree_slow,$(call clock_tree_command,$(CHECK_DEF),slow,$(CHECK_DIR)))

own-check-clock_tree_fast:
	$(call run_check,clock_tree_fast,$(call clock_tree_command,$(CHECK_DEF),fast,$(CHECK_DIR)))

own-check-scan_shift:
	$(call run_check,scan_shift,$(call scan_shift_command,$(CHECK_NETLIST),$(CHECK_DIR)/sim/scan_shift))

own-check-reset_x:
	$(call run_check,reset_x,$(call reset_x_command,$(CHECK_NETLIST),$(CHECK_DIR)/sim/reset_x))

own-check-clock_path_slew:
	$(call run_check,clock_path_slew,$(call clock_path_slew_command,$(CHECK_SDCS)))

own-check-spare_cells:
	$(call run_check,spare_cells,$(call spare_cells_command,$(CHECK_DEF)))

own-check-regions:
	$(call run_check,regions,$(call regions_command,$(CHECK_DEF),$(REGION_DENSITY_MAX),$(CHECK_DIR)/regions.txt))

# Every check runs, then the summary decides
own-checks: CHECK_ALL := 1
own-checks: $(addprefix own-check-,$(OWN_CHECKS))
	@tclsh scripts/check_summary.tcl $(CHECK_DIR)/summary.txt \
	  "$(CHECK_DEF), $(CHECK_GDS) and $(CHECK_NETLIST)" $(foreach name,$(OWN_CHECKS),$(CHECK_DIR)/$(name).log)

# Bad inputs are made from the good ones. Each must end with exit 1 and name its fault.
CHECK_CASES := $(CHECK_DIR)/cases

define expect_fail
	@echo "case $(1): expecting '$(2)'"
	@{ $(3); } > $(CHECK_CASES)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "case $(1): exit $$status, expected 1"; exit 1; fi; \
	  found=$$(grep -E -- '$(2)' $(CHECK_CASES)/$(1).log) \
	    || { echo "case $(1): fault not reported"; tail -n 5 $(CHECK_CASES)/$(1).log; exit 1; }; \
	  echo "$$found" | tee -a $(CHECK_CASES)/summary.txt
endef

own-checks-fail:
	@rm -rf $(CHECK_CASES)
	@mkdir -p $(CHECK_CASES)
	tclsh tests/cases/def_fault.tcl $(CHECK_DEF) $(CHECK_CASES)/slvt.def slvt
	tclsh tests/cases/def_fault.tcl $(CHECK_DEF) $(CHECK_CASES)/strap_width.def strap_width
	tclsh tests/cases/def_fault.tcl $(CHECK_DEF) $(CHECK_CASES)/unplaced.def unplaced
	@$(call clock_tree_command,$(CHECK_DEF),slow,$(CHECK_CASES)) > $(CHECK_CASES)/clock_tree_extraction.log 2>&1; \
	  test -s $(CHECK_CASES)/clock_tree_slow.spef || { echo "no SPEF for the clock tree case, which needs a routed layout and no CHECK_SPEF"; exit 1; }
	tclsh tests/cases/spef_fault.tcl $(CHECK_CASES)/clock_tree_slow.spef $(CHECK_CASES)/leaf_detour.spef
	$(CHECK_PYTHON) tests/cases/gds_fault.py --gds $(CHECK_GDS) --technology $(KIT_LAYER_MAP) --out $(CHECK_CASES)/upper_metal.gds
	tclsh tests/cases/netlist_fault.tcl $(CHECK_NETLIST) $(CHECK_CASES)/scan_swap.v scan_swap 0 8
	tclsh tests/cases/netlist_fault.tcl $(CHECK_NETLIST) $(CHECK_CASES)/reset_cut.v reset_cut lookup_ready
	@$(call spare_fault,group,$(CHECK_CASES)/spare_group.def)
	@$(call spare_fault,tie_wire,$(CHECK_CASES)/spare_tie_wire.def)
	$(call expect_fail,slvt_share,slvt_share_pct +[0-9.]+ +<=$(SLVT_MAX_PCT) +FAIL,$(call slvt_share_command,$(CHECK_CASES)/slvt.def))
	$(call expect_fail,strap_tracks,M6_track_share_pct +[0-9.]+ +<=$(STRAP_MAX_PCT) +FAIL,$(call strap_tracks_command,$(CHECK_CASES)/strap_width.def))
	$(call expect_fail,utilization,error: [0-9]+ instances are not placed,$(call utilization_command,$(CHECK_CASES)/unplaced.def))
	$(call expect_fail,clock_tree,core_clk_slow_setup_skew_ps +[0-9.]+ +<=[0-9.]+ +FAIL,$(call clock_tree_command,$(CHECK_DEF),slow,$(CHECK_CASES),$(CHECK_CASES)/leaf_detour.spef))
	$(call expect_fail,upper_metal,M8_shapes +1 +<=0 +FAIL,$(call upper_metal_command,$(CHECK_CASES)/upper_metal.gds))
	$(call expect_fail,scan_shift,chain8_mismatched_bits [0-9]+ <=0 FAIL,$(call scan_shift_command,$(CHECK_CASES)/scan_swap.v,$(CHECK_CASES)/scan_shift))
	$(call expect_fail,reset_x,lookup_ready_unknown_samples [0-9]+ <=0 FAIL,$(call reset_x_command,$(CHECK_CASES)/reset_cut.v,$(CHECK_CASES)/reset_x))
	$(call expect_fail,clock_path_slew,clock_path_slew_clock_path_limits +1 +<=0 +FAIL,$(call clock_path_slew_command,tests/cases/clock_path_slew.sdc))
	$(call expect_fail,spare_group,cells_beyond_reach +[1-9][0-9]* +<=0 +FAIL,$(call spare_cells_command,$(CHECK_CASES)/spare_group.def))
	$(call expect_fail,spare_tie_wire,spare_pins_under_tie_wiring +[1-9][0-9]* +<=0 +FAIL,$(call spare_cells_command,$(CHECK_CASES)/spare_tie_wire.def))
	$(call expect_fail,regions,density_max_pct +[0-9.]+ +<=50 +FAIL,$(call regions_command,$(CHECK_DEF),50,$(CHECK_CASES)/regions.txt))
	@echo "own-checks-fail: 11 bad inputs rejected, see $(CHECK_CASES)/summary.txt"
