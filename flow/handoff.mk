# Hand-off views of the post-ECO layout and their read-back, with the commands of tools/tools.mk

HANDOFF_DIR     ?= $(GRADE_BUILD)/handoff
HANDOFF_STAGE   := eco
HANDOFF_DB      := $(FLOW_DIR)/$(HANDOFF_STAGE).odb
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_LOGS     = $(FLOW_DIR)/logs
# The views take the name of the product's top module, from its design
# description, and each session checks that the layout holds that top
HANDOFF_TOP     := $(TOP)

# Two sessions at a time with two threads each, four cores in all
HANDOFF_JOBS    := 2
HANDOFF_THREADS := 2

HANDOFF_GDS      := $(HANDOFF_DIR)/$(HANDOFF_TOP).gds
HANDOFF_NETLISTS := $(HANDOFF_DIR)/$(HANDOFF_TOP)_lvs.v $(HANDOFF_DIR)/$(HANDOFF_TOP)_sim.v
HANDOFF_LEF      := $(HANDOFF_DIR)/$(HANDOFF_TOP).lef
HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(mode)_$(corner).sdc))
HANDOFF_PLATFORM := $(HANDOFF_DIR)/platform/platform.tcl $(HANDOFF_DIR)/platform/settings.tcl
HANDOFF_FILES    := $(HANDOFF_GDS) $(HANDOFF_NETLISTS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
  $(HANDOFF_SDCS) $(HANDOFF_PLATFORM)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.csv

HANDOFF_ENV = FLOW_VIEW_STAGE=$(HANDOFF_STAGE) FLOW_VIEW_DIR=$(HANDOFF_DIR) FLOW_VIEW_TOP=$(HANDOFF_TOP) \
  FLOW_THREADS=$(HANDOFF_THREADS)

# One session of the router: $(call handoff_session,SCRIPT,LOG NAME,TARGETS,ENVIRONMENT).
# A failed session leaves none of its targets behind, so that make never
# takes a half-written view for a current one.
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(4) $(HANDOFF_ENV) $(PNR) $(1) > $(HANDOFF_LOGS)/handoff_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/handoff_$(2).log; rm -f $(3); echo "handoff: $(2) failed, see $(HANDOFF_LOGS)/handoff_$(2).log"; exit 1; }
	@grep -h '^FLOW-CHECK' $(HANDOFF_LOGS)/handoff_$(2).log || true
endef

.PHONY: handoff handoff-views handoff-eco netlist lef lib spef

# The views are made by a make of their own, which looks at the ECO database
# only after any ECO of the calling make (make signoff runs one) has ended
handoff:
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views

# The manifest is written on every call, since the commit may have moved
handoff-views: $(HANDOFF_FILES) flow/handoff_manifest.tcl
	tclsh flow/handoff_manifest.tcl $(HANDOFF_MANIFEST) $(HANDOFF_DB) $(HANDOFF_TOP) $(HANDOFF_FILES)

netlist: $(HANDOFF_NETLISTS)
lef: $(HANDOFF_LEF)
lib: $(HANDOFF_LIBS)
spef: $(HANDOFF_SPEFS)

# The ECO database stands while it is newer than final.odb. make eco reruns
# the ECO every time, so it is called only when the database is missing or
# older than the routed layout, and a current layout is never routed again.
# A speed grade's ECO database is a file rule of flow/eco.mk instead.
ifeq ($(BASE_$(GRADE)),)
handoff_eco_stale := $(shell test $(HANDOFF_DB) -nt $(FLOW_DIR)/final.odb || echo stale)

$(HANDOFF_DB): $(if $(handoff_eco_stale),handoff-eco)
	$(MAKE) --no-print-directory eco
endif

handoff-eco:
	@echo "handoff: $(HANDOFF_DB) is missing or older than $(FLOW_DIR)/final.odb, so the ECO runs first"

# GDS of the ECO stage, held to the seven-layer stack by the own check
$(HANDOFF_GDS): $(FLOW_DIR)/$(HANDOFF_STAGE).gds $(call content,scripts/check_upper_metal.py)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	cp $(FLOW_DIR)/$(HANDOFF_STAGE).gds $@.part
	$(call upper_metal_command,$@.part) > $(HANDOFF_LOGS)/handoff_upper_metal.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/handoff_upper_metal.log; rm -f $@.part; exit 1; }
	@grep -h 'verdict' $(HANDOFF_LOGS)/handoff_upper_metal.log
	mv $@.part $@

$(HANDOFF_NETLISTS) &: $(call content,$(HANDOFF_DB) flow/handoff_netlist.tcl) | flow-tools
	$(call handoff_session,flow/handoff_netlist.tcl,netlist,$(HANDOFF_NETLISTS))

$(HANDOFF_LEF): $(call content,$(HANDOFF_DB) flow/abstract.tcl) | flow-tools
	$(call handoff_session,flow/abstract.tcl,abstract,$@)

# One session a corner writes its SPEF and Liberty model
$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef: $(call content,$(HANDOFF_DB) flow/views.tcl \
  $(FLOW_SDC) constraints/common.sdc constraints/periods.tcl $(EAC_DESIGN)) | flow-tools
	$(call handoff_session,flow/views.tcl,views_$*,$(HANDOFF_DIR)/$(HANDOFF_TOP)_$*.lib $(HANDOFF_DIR)/$(HANDOFF_TOP)_$*.spef,FLOW_VIEW_CORNER=$*)

# One session a mode and corner writes its constraints, on that corner's SPEF
define handoff_sdc_rule
$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1)_$(2).sdc: $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(2).spef $(call content,flow/handoff_sdc.tcl \
  constraints/$(1).sdc constraints/common.sdc constraints/periods.tcl $(EAC_DESIGN)) | flow-tools
	$$(call handoff_session,flow/handoff_sdc.tcl,sdc_$(1)_$(2),$$@,FLOW_VIEW_CORNER=$(2) FLOW_SDC_MODE=$(1))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# The technology set-up script, beside the settings that it sources
$(HANDOFF_DIR)/platform/%.tcl: $(call content,flow/%.tcl)
	@mkdir -p $(@D)
	cp flow/$*.tcl $@

# Read-back of the hand-off folder, once, as the chip's integrator reads it:
# the set-up script derives the stack anew, the model times under a
# one-instance top against the flat netlist with its SPEF, the LVS netlist
# links against the kit's LEFs, and the GDS opens in the layout viewer. The
# folder is read as it stands, so nothing here remakes a view.
READBACK_DIR      ?= $(GRADE_BUILD)/handoff_readback
READBACK_PLATFORM  = $(READBACK_DIR)/platform
READBACK_TIMING    = $(READBACK_DIR)/timing
READBACK_CASES     = $(READBACK_DIR)/cases
READBACK_ENV       = READBACK_HANDOFF=$(HANDOFF_DIR) READBACK_TOP=$(HANDOFF_TOP) READBACK_PLATFORM=$(READBACK_PLATFORM) \
  READBACK_THREADS=$(HANDOFF_THREADS)
KIT_LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

# The model may read no more than READBACK_OPTIMISTIC_PS better than the flat
# block at any port, and no more than READBACK_PESSIMISTIC_PS worse
READBACK_OPTIMISTIC_PS  := 5
READBACK_PESSIMISTIC_PS := 25
readback_compare = python3 scripts/handoff_compare.py --model $(1) --flat $(2) --sdc $(3) \
  --optimistic-ps $(READBACK_OPTIMISTIC_PS) --pessimistic-ps $(READBACK_PESSIMISTIC_PS)

READBACK_RESULTS := $(READBACK_DIR)/platform.txt $(READBACK_DIR)/gds.txt $(READBACK_DIR)/lvs_netlist.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(READBACK_DIR)/compare_$(corner).txt $(READBACK_DIR)/port_slack_$(corner).txt \
    $(READBACK_TIMING)/flat_shift_$(corner).txt) \
  $(READBACK_DIR)/constraints_ss.txt $(READBACK_DIR)/model_derates_ss.txt $(READBACK_DIR)/min_period.txt \
  $(READBACK_DIR)/pins.txt
READBACK_PORT_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(READBACK_TIMING)/model_$(corner).csv $(READBACK_TIMING)/flat_func_$(corner).csv)

.PHONY: handoff-readback handoff-readback-views handoff-readback-fails handoff-pin-fails handoff-pin-table

# Every read-back runs before a failure is reported
handoff-readback:
	@test -s $(HANDOFF_MANIFEST) || { echo "handoff-readback: no $(HANDOFF_MANIFEST), run make handoff first"; exit 1; }
	rm -rf $(READBACK_DIR)
	@mkdir -p $(READBACK_TIMING)
	@status=0; $(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) handoff-readback-views || status=1; \
	  grep -H 'verdict\|worst_\|sram_pins\|^port_slack\|^min_period\|^FAIL' $(READBACK_RESULTS) $(READBACK_TIMING)/*.txt 2>/dev/null; \
	  exit $$status

# The port timing is kept for the bad-input case
handoff-readback-views: $(READBACK_RESULTS) $(READBACK_PORT_TIMING)

# The set-up script of the hand-off must derive the same stack as the one
# in FLOW_PLATFORM, which is compared as it stands and never remade here
$(READBACK_PLATFORM)/platform.stamp:
	tclsh $(HANDOFF_DIR)/platform/platform.tcl $(READBACK_PLATFORM) > $(READBACK_DIR)/platform.log 2>&1 \
	  || { cat $(READBACK_DIR)/platform.log; exit 1; }
	touch $@

$(READBACK_DIR)/platform.txt: $(READBACK_PLATFORM)/platform.stamp
	@status=0; for name in asap7_tech_7lm.lef setRC.tcl make_tracks.tcl asap7.lyp; do \
	  if cmp -s $(FLOW_PLATFORM)/$$name $(READBACK_PLATFORM)/$$name; then echo "$$name same as the flow's"; \
	  else echo "FAIL $$name differs from $(FLOW_PLATFORM)/$$name"; status=1; fi; \
	done > $@.part; echo "verdict $$([ $$status = 0 ] && echo pass || echo FAIL) platform" >> $@.part; \
	  cat $@.part; mv $@.part $@; exit $$status

$(READBACK_DIR)/gds.txt: scripts/handoff_gds.py
	$(CHECK_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_GDS) --lef $(HANDOFF_LEF) --top $(HANDOFF_TOP) \
	  --layers $(KIT_LAYER_PROPERTIES) > $@.part 2>&1; status=$$?; grep -v ' layer ' $@.part; mv $@.part $@; exit $$status

$(READBACK_DIR)/lvs_netlist.txt: $(READBACK_PLATFORM)/platform.stamp scripts/handoff_lvs_netlist.tcl
	$(READBACK_ENV) READBACK_SUMMARY=$@ $(OPENROAD) scripts/handoff_lvs_netlist.tcl > $(READBACK_DIR)/lvs_netlist.log 2>&1 \
	  || { tail -n 5 $(READBACK_DIR)/lvs_netlist.log; exit 1; }

# The model under its top, with the boundary of the functional constraints
$(READBACK_TIMING)/model_%.csv: $(READBACK_PLATFORM)/platform.stamp scripts/handoff_timing.tcl
	$(READBACK_ENV) READBACK_SIDE=model READBACK_CORNER=$* READBACK_SUMMARY=$(READBACK_TIMING)/model_$*.txt READBACK_PORTS_CSV=$@ \
	  $(OPENROAD) scripts/handoff_timing.tcl > $(READBACK_TIMING)/model_$*.log 2>&1 \
	  || { tail -n 5 $(READBACK_TIMING)/model_$*.log; rm -f $@; exit 1; }

# The model without the chip's derates, to show what they are worth
$(READBACK_TIMING)/model_underated_ss.csv: $(READBACK_PLATFORM)/platform.stamp scripts/handoff_timing.tcl
	$(READBACK_ENV) READBACK_SIDE=model READBACK_CORNER=ss READBACK_MODEL_DERATES=0 \
	  READBACK_SUMMARY=$(READBACK_TIMING)/model_underated_ss.txt READBACK_PORTS_CSV=$@ \
	  $(OPENROAD) scripts/handoff_timing.tcl > $(READBACK_TIMING)/model_underated_ss.log 2>&1 \
	  || { tail -n 5 $(READBACK_TIMING)/model_underated_ss.log; rm -f $@; exit 1; }

# The flat block, each mode on its own constraints
$(READBACK_TIMING)/flat_func_%.csv: $(READBACK_PLATFORM)/platform.stamp scripts/handoff_timing.tcl
	$(READBACK_ENV) READBACK_SIDE=flat READBACK_CORNER=$* READBACK_SUMMARY=$(READBACK_TIMING)/flat_func_$*.txt READBACK_PORTS_CSV=$@ \
	  $(OPENROAD) scripts/handoff_timing.tcl > $(READBACK_TIMING)/flat_func_$*.log 2>&1 \
	  || { tail -n 5 $(READBACK_TIMING)/flat_func_$*.log; rm -f $@; exit 1; }

$(READBACK_TIMING)/flat_shift_%.txt: $(READBACK_PLATFORM)/platform.stamp scripts/handoff_timing.tcl
	$(READBACK_ENV) READBACK_SIDE=flat READBACK_CORNER=$* READBACK_SDC=$(HANDOFF_DIR)/$(HANDOFF_TOP)_shift_$*.sdc READBACK_SUMMARY=$@ \
	  $(OPENROAD) scripts/handoff_timing.tcl > $(READBACK_TIMING)/flat_shift_$*.log 2>&1 \
	  || { tail -n 5 $(READBACK_TIMING)/flat_shift_$*.log; rm -f $@; exit 1; }

# The committed constraints, as the sign-off timer reads them, beside the
# hand-off's plain figures
$(READBACK_TIMING)/flat_committed_ss.csv: $(READBACK_PLATFORM)/platform.stamp scripts/handoff_timing.tcl
	$(READBACK_ENV) READBACK_SIDE=flat READBACK_CORNER=ss READBACK_SDC=$(FLOW_SDC) \
	  READBACK_SUMMARY=$(READBACK_TIMING)/flat_committed_ss.txt READBACK_PORTS_CSV=$@ \
	  $(OPENROAD) scripts/handoff_timing.tcl > $(READBACK_TIMING)/flat_committed_ss.log 2>&1 \
	  || { tail -n 5 $(READBACK_TIMING)/flat_committed_ss.log; rm -f $@; exit 1; }

$(READBACK_DIR)/constraints_ss.txt: $(READBACK_TIMING)/flat_committed_ss.csv $(READBACK_TIMING)/flat_func_ss.csv \
  scripts/handoff_compare.py
	python3 scripts/handoff_compare.py --model $< --flat $(READBACK_TIMING)/flat_func_ss.csv \
	  --sdc $(HANDOFF_DIR)/$(HANDOFF_TOP)_func_ss.sdc --names committed,hand-off --report-only > $@.part \
	  && tail -n 1 $@.part && mv $@.part $@

$(READBACK_DIR)/model_derates_ss.txt: $(READBACK_TIMING)/model_underated_ss.csv $(READBACK_TIMING)/flat_func_ss.csv \
  scripts/handoff_compare.py
	python3 scripts/handoff_compare.py --model $< --flat $(READBACK_TIMING)/flat_func_ss.csv \
	  --sdc $(HANDOFF_DIR)/$(HANDOFF_TOP)_func_ss.sdc --names underated,block --report-only > $@.part \
	  && tail -n 1 $@.part && mv $@.part $@

$(READBACK_DIR)/compare_%.txt: $(READBACK_TIMING)/model_%.csv $(READBACK_TIMING)/flat_func_%.csv scripts/handoff_compare.py
	$(call readback_compare,$<,$(READBACK_TIMING)/flat_func_$*.csv,$(HANDOFF_DIR)/$(HANDOFF_TOP)_func_$*.sdc) > $@.part; \
	  status=$$?; tail -n 3 $@.part; mv $@.part $@; exit $$status

# Every port path must meet setup and hold in both readings, whatever the
# comparison of the two allows
$(READBACK_DIR)/port_slack_%.txt: $(READBACK_TIMING)/flat_func_%.csv $(READBACK_TIMING)/model_%.csv scripts/handoff_port_slack.py
	python3 scripts/handoff_port_slack.py --corner $* --reading "hand-off files" $< \
	  --reading model $(READBACK_TIMING)/model_$*.csv > $@.part; status=$$?; cat $@.part; mv $@.part $@; exit $$status

# Signal pins against the product's pin table, supply pins against the feed
# rule, and the outline against the settings' rows and sites and the die
# area goal of the sign-off configuration. The two grades share one outline
# and release 1.4's pin table, so each is also held to the other's LEF, which
# is read as it stands and never made here: a grade whose partner has no
# hand-off yet fails. churn_eac_512 has an outline and a table of its own,
# whose positions must also agree within half an M4 and M5 track.
PIN_TABLE_churn_eac      := checks/pins_release_1_4.csv
PIN_TABLE_churn_eac_1ghz := checks/pins_release_1_4.csv
PIN_TABLE_churn_eac_512  := checks/pins_churn_eac_512.csv
OTHER_GRADE_churn_eac      := churn_eac_1ghz
OTHER_GRADE_churn_eac_1ghz := churn_eac
PIN_TABLE          = $(PIN_TABLE_$(GRADE))
OTHER_GRADE        = $(OTHER_GRADE_$(GRADE))
READBACK_OTHER_LEF = $(if $(OTHER_GRADE),build/$(OTHER_GRADE)/handoff/$(HANDOFF_TOP).lef)
PIN_POSITION_TOLERANCE_UM := 0.024
readback_pins = python3 scripts/handoff_pin_check.py --lef $(1) --table $(PIN_TABLE) --settings flow/settings.tcl \
  --grade $(GRADE) --config $(or $(3),signoff/$(GRADE).toml) --position-tolerance-um $(PIN_POSITION_TOLERANCE_UM) \
  $(if $(2),--other-lef $(2) --other-name $(OTHER_GRADE))

$(READBACK_DIR)/pins.txt: $(PIN_TABLE) scripts/handoff_pin_check.py flow/settings.tcl
	@test -n "$(PIN_TABLE)" || { echo "handoff-readback: $(GRADE) has no pin table"; exit 1; }
	@mkdir -p $(@D)
	$(call readback_pins,$(HANDOFF_LEF),$(READBACK_OTHER_LEF)) > $@.part; status=$$?; cat $@.part; mv $@.part $@; exit $$status

# The table is taken once from release 1.4's LEF, which is not in the
# repository, so the LEF is named on the command line:
# make handoff-pin-table PIN_TABLE_LEF=.../churn_eac/handoff/churn_eac.lef
PIN_TABLE_RELEASE := 1.4
PIN_TABLE_COMMIT  := 548733d
PIN_TABLE_FILE    := checks/pins_release_1_4.csv

handoff-pin-table:
	@test -n "$(PIN_TABLE_LEF)" || { echo "handoff-pin-table: name release $(PIN_TABLE_RELEASE)'s LEF in PIN_TABLE_LEF"; exit 1; }
	python3 scripts/handoff_pin_table.py --lef $(PIN_TABLE_LEF) --release $(PIN_TABLE_RELEASE) \
	  --commit $(PIN_TABLE_COMMIT) --out $(PIN_TABLE_FILE)

# The chip checks each clock against the model's minimum period, so no
# corner's model may ask for more than the grade's periods
$(READBACK_DIR)/min_period.txt: $(EAC_DESIGN) scripts/handoff_min_period.py
	@mkdir -p $(@D)
	python3 scripts/handoff_min_period.py --design $(EAC_DESIGN) $(HANDOFF_LIBS) > $@.part; \
	  status=$$?; cat $@.part; mv $@.part $@; exit $$status

# The comparison must fail on a model whose late clock-to-output arc of
# send_valid reads 20 ps fast, the period check on an SS model whose core_clk
# minimum period is raised by a whole period, and the port check on an SS
# SDC whose lookup_ready output delay leaves -10 ps of setup slack
handoff-readback-fails:
	@test -s $(READBACK_TIMING)/flat_func_ss.csv && test -s $(READBACK_TIMING)/model_ss.csv \
	  || { echo "handoff-readback-fails: run make handoff-readback first"; exit 1; }
	@rm -rf $(READBACK_CASES)
	@mkdir -p $(READBACK_CASES)
	python3 scripts/handoff_bad_liberty.py --liberty $(HANDOFF_DIR)/$(HANDOFF_TOP)_ss.lib --pin send_valid \
	  --timing-type rising_edge --arc late --shift-ps -20 --out $(READBACK_CASES)/send_valid_fast.lib
	$(READBACK_ENV) READBACK_SIDE=model READBACK_CORNER=ss READBACK_LIBERTY=$(READBACK_CASES)/send_valid_fast.lib \
	  READBACK_SUMMARY=$(READBACK_CASES)/model_ss.txt READBACK_PORTS_CSV=$(READBACK_CASES)/model_ss.csv \
	  $(OPENROAD) scripts/handoff_timing.tcl > $(READBACK_CASES)/model_ss.log 2>&1 \
	  || { tail -n 5 $(READBACK_CASES)/model_ss.log; exit 1; }
	@$(call readback_compare,$(READBACK_CASES)/model_ss.csv,$(READBACK_TIMING)/flat_func_ss.csv,$(HANDOFF_DIR)/$(HANDOFF_TOP)_func_ss.sdc) \
	  > $(READBACK_CASES)/compare_ss.txt; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "case send_valid_fast: exit $$status, expected 1"; exit 1; fi; \
	  grep -E '^FAIL send_valid setup: model \+[0-9.]+ ps optimistic' $(READBACK_CASES)/compare_ss.txt \
	    || { echo "case send_valid_fast: fault not reported"; tail -n 5 $(READBACK_CASES)/compare_ss.txt; exit 1; }

	period=$$(python3 scripts/handoff_min_period.py --design $(EAC_DESIGN) --print-period core_clk) || { echo "$$period"; exit 1; }; \
	  python3 scripts/handoff_bad_liberty.py --liberty $(HANDOFF_DIR)/$(HANDOFF_TOP)_ss.lib --pin core_clk \
	    --timing-type minimum_period --arc late --shift-ps $$period --out $(READBACK_CASES)/core_clk_slow_ss.lib
	@python3 scripts/handoff_min_period.py --design $(EAC_DESIGN) $(READBACK_CASES)/core_clk_slow_ss.lib \
	  > $(READBACK_CASES)/min_period.txt; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "case core_clk_slow: exit $$status, expected 1"; exit 1; fi; \
	  grep -E '^FAIL core_clk_slow_ss core_clk: minimum period [0-9.]+ ps is above the period' $(READBACK_CASES)/min_period.txt \
	    || { echo "case core_clk_slow: fault not reported"; cat $(READBACK_CASES)/min_period.txt; exit 1; }

	@mkdir -p $(READBACK_CASES)/lookup_ready
	python3 scripts/handoff_bad_sdc.py --sdc $(HANDOFF_DIR)/$(HANDOFF_TOP)_func_ss.sdc --ports $(READBACK_TIMING)/model_ss.csv \
	  --port lookup_ready --slack-ps -10 --out $(READBACK_CASES)/lookup_ready/$(HANDOFF_TOP)_func_ss.sdc
	$(READBACK_ENV) READBACK_SIDE=model READBACK_CORNER=ss READBACK_SDC=$(READBACK_CASES)/lookup_ready/$(HANDOFF_TOP)_func_ss.sdc \
	  READBACK_SUMMARY=$(READBACK_CASES)/lookup_ready/model_ss.txt READBACK_PORTS_CSV=$(READBACK_CASES)/lookup_ready/model_ss.csv \
	  $(OPENROAD) scripts/handoff_timing.tcl > $(READBACK_CASES)/lookup_ready/model_ss.log 2>&1 \
	  || { tail -n 5 $(READBACK_CASES)/lookup_ready/model_ss.log; exit 1; }
	@python3 scripts/handoff_port_slack.py --corner ss --reading model $(READBACK_CASES)/lookup_ready/model_ss.csv \
	  > $(READBACK_CASES)/lookup_ready/port_slack_ss.txt; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "case lookup_ready_late: exit $$status, expected 1"; exit 1; fi; \
	  grep -E '^FAIL SS model lookup_ready setup slack -[0-9.]+ ps' $(READBACK_CASES)/lookup_ready/port_slack_ss.txt \
	    || { echo "case lookup_ready_late: fault not reported"; cat $(READBACK_CASES)/lookup_ready/port_slack_ss.txt; exit 1; }
	@$(MAKE) --no-print-directory handoff-pin-fails
	@echo "handoff-readback-fails: the altered model, the slow model, the late SDC and the bad LEFs and goal were rejected"

# The pin check must fail on the LEF with core_clk and reg_clk swapped, on
# the LEF without the VSS feed pin nearest the middle, on the LEF one row
# taller, on a die area goal under the outline's area, and for a grade on
# the other grade's LEF one row taller
READBACK_PIN_CASES = $(READBACK_CASES)/pins
ROW_HEIGHT_UM := 0.27

define pin_case
	@$(call readback_pins,$(2),$(3),$(5)) > $(READBACK_PIN_CASES)/$(1).txt; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "case $(1): exit $$status, expected 1"; exit 1; fi; \
	  grep -E '$(4)' $(READBACK_PIN_CASES)/$(1).txt \
	    || { echo "case $(1): fault not reported"; cat $(READBACK_PIN_CASES)/$(1).txt; exit 1; }
endef

handoff-pin-fails:
	@rm -rf $(READBACK_PIN_CASES)
	@mkdir -p $(READBACK_PIN_CASES)
	python3 tests/cases/lef_fault.py --lef $(HANDOFF_LEF) --swap core_clk reg_clk --out $(READBACK_PIN_CASES)/clocks_swapped.lef
	$(call pin_case,clocks_swapped,$(READBACK_PIN_CASES)/clocks_swapped.lef,$(READBACK_OTHER_LEF),^FAIL pin core_clk: north edge place [0-9]+$(COMMA) table north edge place [0-9]+)
	python3 tests/cases/lef_fault.py --lef $(HANDOFF_LEF) --remove-feed VSS --out $(READBACK_PIN_CASES)/feed_removed.lef
	$(call pin_case,feed_removed,$(READBACK_PIN_CASES)/feed_removed.lef,$(READBACK_OTHER_LEF),^FAIL VSS: no feed pin on the M7 strap at x [0-9.]+ um in the row at y [0-9.]+ um)
	python3 tests/cases/lef_fault.py --lef $(HANDOFF_LEF) --grow 0 $(ROW_HEIGHT_UM) --out $(READBACK_PIN_CASES)/taller.lef
	$(call pin_case,taller,$(READBACK_PIN_CASES)/taller.lef,$(READBACK_OTHER_LEF),^FAIL outline: SIZE [0-9.]+ BY [0-9.]+ here$(COMMA) [0-9]+ rows by [0-9]+ sites give SIZE)
	$(call pin_case,area_goal,$(HANDOFF_LEF),$(READBACK_OTHER_LEF),^FAIL outline: die area [0-9.]+ um2$(COMMA) over the goal of [0-9.]+ um2 in tests/cases/die_area_goal.toml,tests/cases/die_area_goal.toml)
ifneq ($(OTHER_GRADE),)
	python3 tests/cases/lef_fault.py --lef $(READBACK_OTHER_LEF) --grow 0 $(ROW_HEIGHT_UM) --out $(READBACK_PIN_CASES)/other_taller.lef
	$(call pin_case,other_taller,$(HANDOFF_LEF),$(READBACK_PIN_CASES)/other_taller.lef,^FAIL outline: SIZE [0-9.]+ BY [0-9.]+ in $(OTHER_GRADE)$(COMMA) SIZE [0-9.]+ BY [0-9.]+ here)
endif
