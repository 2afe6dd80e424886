# Functional ECO of a speed grade on its base layout (doc/plan.rst, "The ECO").
# The base is built by make in its own folder. The patch is synthesized, the
# connection list that eco-map wrote and committed is applied, and only the
# touched nets are routed, with every other wire held.

ECO_BASE      := $(BASE_$(GRADE))
ECO_BASE_DIR  := build/$(ECO_BASE)/flow
ECO_NAME      := way_disable
ECO_PATCH     := eco/$(ECO_NAME)/patch.sv
ECO_PATCH_TOP := eac_eco_way_disable
ECO_PATCH_SDC := eco/$(ECO_NAME)/patch.sdc
ECO_ANCHORS   := eco/$(ECO_NAME)/anchors.txt
ECO_LIST      := eco/$(ECO_NAME)/$(GRADE).connections.tcl
# The metal-only mapping onto spares missed timing (runs/eco_1_2.rst), so the
# release places new cells, with no base cell moved: ECO_CELLS=spares maps
# onto the spares alone.
ECO_CELLS     ?= all
ECO_TOP_LAYER ?= M7
ECO_ENV = FLOW_BASE_DIR=$(ECO_BASE_DIR) FLOW_ECO_ANCHORS=$(ECO_ANCHORS) FLOW_ECO_CONNECTIONS=$(ECO_LIST) \
  FLOW_ECO_TOP_LAYER=$(ECO_TOP_LAYER)
ECO_LEF := $(FLOW_PLATFORM)/asap7_tech_7lm.lef

.PHONY: eco-base eco-map

# The base, to its timing ECO and GDS
eco-base:
	$(MAKE) --no-print-directory GRADE=$(ECO_BASE) synth route eco

route: eco-base

# Connection list, written from the base and committed. Run it again only
# when the base or the patch changes.
eco-map: $(GRADE_BUILD)/eco/patch.v | flow-tools
	@test -s $(ECO_BASE_DIR)/eco.odb || { echo "eco-map: no base layout $(ECO_BASE_DIR)/eco.odb, run make eco-base"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs
	$(ECO_ENV) FLOW_ECO_DUMP=$(FLOW_DIR)/eco_dump.txt $(PNR) flow/eco_dump.tcl > $(FLOW_DIR)/logs/eco_dump.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/eco_dump.log; exit 1; }
	python3 flow/eco_map.py $(if $(filter all,$(ECO_CELLS)),--new-cells) --patch $(GRADE_BUILD)/eco/patch.v \
	  --dump $(FLOW_DIR)/eco_dump.txt --source $(ECO_PATCH) --grade $(GRADE) --out $(ECO_LIST)

# Connections applied to the base
$(FLOW_DIR)/eco_function.def: $(call content,flow/eco_function.tcl flow/eco_common.tcl $(FLOW_COMMON) $(ECO_LIST) $(ECO_BASE_DIR)/eco.odb) | flow-tools
	@mkdir -p $(FLOW_DIR)/logs
	$(ECO_ENV) $(PNR) flow/eco_function.tcl > $(FLOW_DIR)/logs/eco_function.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/eco_function.log; echo "flow: eco_function failed"; exit 1; }
	@grep -h '^FLOW-CHECK\|^eco_function:' $(FLOW_DIR)/logs/eco_function.log

# Touched nets routed with every other net held as special wiring
$(FLOW_DIR)/eco_spliced.def: $(call content,$(FLOW_DIR)/eco_function.def flow/eco_route.py flow/eco_route.tcl) | flow-tools
	python3 flow/eco_route.py hold --def $(FLOW_DIR)/eco_function.def --touched $(FLOW_DIR)/eco_touched.txt \
	  --lef $(ECO_LEF) --out $(FLOW_DIR)/eco_held.def > $(FLOW_DIR)/logs/eco_hold.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/eco_hold.log; exit 1; }
	$(ECO_ENV) FLOW_ECO_ROUTE_MODE=route FLOW_ECO_ROUTE_IN=$(FLOW_DIR)/eco_held.def FLOW_ECO_ROUTE_OUT=$(FLOW_DIR)/eco_routed.def \
	  $(PNR) flow/eco_route.tcl > $(FLOW_DIR)/logs/eco_route.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/eco_route.log; echo "flow: eco_route failed"; exit 1; }
	python3 flow/eco_route.py splice --def $(FLOW_DIR)/eco_function.def --touched $(FLOW_DIR)/eco_touched.txt \
	  --lef $(ECO_LEF) --routed $(FLOW_DIR)/eco_routed.def --out $@ > $(FLOW_DIR)/logs/eco_splice.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/eco_splice.log; exit 1; }
	@grep -h '^eco_route' $(FLOW_DIR)/logs/eco_hold.log $(FLOW_DIR)/logs/eco_route.log $(FLOW_DIR)/logs/eco_splice.log

# Hold repair of the routed result with new delay cells, and the route of
# what that changed. With nothing to repair the layout passes unchanged.
$(FLOW_DIR)/eco_fix.def: $(call content,$(FLOW_DIR)/eco_spliced.def flow/eco_fix.tcl flow/eco_common.tcl) | flow-tools
	FLOW_ECO_ROUTE_IN=$(FLOW_DIR)/eco_spliced.def $(PNR) flow/eco_fix.tcl > $(FLOW_DIR)/logs/eco_fix.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/eco_fix.log; echo "flow: eco_fix failed"; exit 1; }
	@grep -h '^FLOW-CHECK\|^eco_fix:' $(FLOW_DIR)/logs/eco_fix.log

$(FLOW_DIR)/eco_fixed.def: $(call content,$(FLOW_DIR)/eco_fix.def flow/eco_route.py flow/eco_route.tcl) | flow-tools
	if ! grep -q . $(FLOW_DIR)/eco_fix_touched.txt; then cp $(FLOW_DIR)/eco_spliced.def $@; exit 0; fi; \
	python3 flow/eco_route.py hold --def $(FLOW_DIR)/eco_fix.def --touched $(FLOW_DIR)/eco_fix_touched.txt \
	  --lef $(ECO_LEF) --out $(FLOW_DIR)/eco_fix_held.def > $(FLOW_DIR)/logs/eco_fix_hold.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/eco_fix_hold.log; exit 1; }; \
	$(ECO_ENV) FLOW_ECO_ROUTE_MODE=route FLOW_ECO_ROUTE_IN=$(FLOW_DIR)/eco_fix_held.def FLOW_ECO_ROUTE_OUT=$(FLOW_DIR)/eco_fix_routed.def \
	  $(PNR) flow/eco_route.tcl > $(FLOW_DIR)/logs/eco_fix_route.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/eco_fix_route.log; echo "flow: eco_fix route failed"; exit 1; }; \
	python3 flow/eco_route.py splice --def $(FLOW_DIR)/eco_fix.def --touched $(FLOW_DIR)/eco_fix_touched.txt \
	  --lef $(ECO_LEF) --routed $(FLOW_DIR)/eco_fix_routed.def --out $@ > $(FLOW_DIR)/logs/eco_fix_splice.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/eco_fix_splice.log; exit 1; }

# Rule check, timing and the stage's checks on the routed result
$(FLOW_DIR)/eco.odb: $(call content,$(FLOW_DIR)/eco_fixed.def flow/eco_final.tcl) | flow-tools
	FLOW_ECO_ROUTE_IN=$(FLOW_DIR)/eco_fixed.def $(PNR) flow/eco_final.tcl > $(FLOW_DIR)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/eco.log; echo "flow: eco failed, see $(FLOW_DIR)/logs/eco.log"; exit 1; }
	@grep -h '^FLOW-CHECK' $(FLOW_DIR)/logs/eco.log

# The base first, then the ECO's stages and the clock checks of its layout
eco: eco-base
	$(MAKE) --no-print-directory $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.gds
	$(MAKE) --no-print-directory flow-clocks FLOW_CLOCK_STAGE=eco
