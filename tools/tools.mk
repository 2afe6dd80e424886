# Team tools: commands, synthesis and equivalence

THREADS := 4

# Commands
GATESYN := gatesyn
EQCHECK := eqcheck
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
# openroad draws offscreen, since it stops without a display. Display
# controls such as layer visibility need its GUI mode.
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit

TOP := $(shell python3 -c 'import json; print(json.load(open("$(EAC_DESIGN)"))["top"])')
SYNTH_DIR := $(GRADE_BUILD)/synth
PLATFORM_DIR ?= $(or $(FLOW_PLATFORM),build/platform)

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EAC_DESIGN)"))["files"]))')
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/periods.tcl

# Slow-corner Liberty
# Macros come last, since the first library sets the units.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS ?= RVT LVT
SRAM_MASTERS := fakeram7_256x34 fakeram_256x64 fakeram7_256x32
vt_libs = $(foreach vt,$(1),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(KIT_LIB_DIR)/$(master).lib)
SYNTH_LIBS := $(call vt_libs,$(SYNTH_VTS),SS) $(SRAM_LIBS)

# Views from the derived platform, which the layout flow builds
vt_tag = $(patsubst %VT,%,$(1))
SYNTH_LEFS = $(PLATFORM_DIR)/asap7_tech_7lm.lef \
  $(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
SYNTH_RC = $(PLATFORM_DIR)/setRC.tcl

RTL_DEFINES = $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(EAC_DESIGN)")).get("defines") or {}).items()))')

synth_words = top=$(TOP) out=$(1) sdc=constraints/func.sdc design=$(EAC_DESIGN) threads=$(THREADS) \
  "libs=$(strip $(SYNTH_LIBS))" "rtl=$(strip $(or $(2),$(RTL_FILES)))" "lefs=$(strip $(SYNTH_LEFS))" rc=$(SYNTH_RC) \
  "defines=$(strip $(RTL_DEFINES))"

.PHONY: synth synth-count eq

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(call content,$(EAC_DESIGN) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl) | $(PLATFORM_DIR)/platform.stamp
	mkdir -p $(SYNTH_DIR)
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(GATESYN) tools/synth.tcl $(call synth_words,$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'SDC-002' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/reports/sdc_warnings.txt || true
	@test ! -s $(SYNTH_DIR)/reports/sdc_warnings.txt \
	  || { cat $(SYNTH_DIR)/reports/sdc_warnings.txt; rm -f $@; echo "synthesis: a constraint was not applied"; exit 1; }
	cat $(SYNTH_DIR)/reports/summary.txt

# Cell count at another pending-fill table size, in a folder of its own
synth-count: $(EAC_DESIGN) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl | $(PLATFORM_DIR)/platform.stamp
	$(if $(PENDING_ENTRIES),,$(error synth-count needs PENDING_ENTRIES=N))
	rm -rf $(SYNTH_DIR)/pending_$(PENDING_ENTRIES)
	mkdir -p $(SYNTH_DIR)/pending_$(PENDING_ENTRIES)
	$(GATESYN) tools/synth.tcl $(call synth_words,$(SYNTH_DIR)/pending_$(PENDING_ENTRIES)) \
	  parameter=PENDING_ENTRIES=$(PENDING_ENTRIES) stages=0 \
	  > $(SYNTH_DIR)/pending_$(PENDING_ENTRIES)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/pending_$(PENDING_ENTRIES)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/pending_$(PENDING_ENTRIES)/reports/summary.txt

# Equivalence
# eqcheck refuses a path through a symbolic link (build is one) and inputs in
# its own folder, so it runs in the real folder with its inputs one level down.
# The last of the layout's netlists after scan stitching that exists is
# proved, or the synthesized one before the layout has any.
FLOW_NETLISTS ?= $(FLOW_DIR)/scan_stitch.v $(FLOW_DIR)/detail_place.v
EQ_NETLIST ?= $(lastword $(SYNTH_DIR)/$(TOP).v $(wildcard $(FLOW_NETLISTS)))
EQ_WORK = $(or $(realpath $(GRADE_BUILD)),$(error $(GRADE_BUILD) is missing))/eq
EQ_LIBS := $(call vt_libs,RVT LVT SLVT,SS) $(SRAM_LIBS)

eq: $(SYNTH_DIR)/$(TOP).v $(EQ_NETLIST)
	rm -rf $(EQ_WORK)
	mkdir -p $(EQ_WORK)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) $(addprefix -D,$(RTL_DEFINES)) --findings $(EQ_WORK)/in/ref.findings -o $(EQ_WORK)/in/ref.v $(RTL_FILES)
	python3 tools/eq_prepare.py --work $(EQ_WORK) --netlist $(EQ_NETLIST) --stages $(SYNTH_DIR)/stages \
	  --top $(TOP) --clock core_clk --clock reg_clk --constant scan_en=0 --remove-port scan_out \
	  $(addprefix --lib ,$(EQ_LIBS)) --threads $(THREADS)
	@echo "proving $(EQ_NETLIST)"
	cd $(EQ_WORK) && $(EQCHECK) --config job.yaml

# Comparison and proof against release 1.5
include tools/release.mk

# The ECO's steps that use the place-and-route tool's own commands
ECO_HOOKS := tools/eco_hooks.tcl

# ECO patch on the spare cells' masters (patch_spares.v) or on every cell
# that the flow uses (patch_all.v); flow/eco.mk maps and applies it. The
# patch's files are named in eco.mk, which is read after this file, so the
# prerequisites are expanded a second time.
ECO_PATCH_LIBS := $(call vt_libs,LVT,SS) $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

.SECONDEXPANSION:
$(GRADE_BUILD)/eco/patch_%.v: $$(call content,$$(ECO_PATCH) $$(ECO_PATCH_SDC) tools/eco_patch.tcl flow/settings.tcl)
	mkdir -p $(@D)
	$(GATESYN) tools/eco_patch.tcl out=$@ patch=$(ECO_PATCH) top=$(ECO_PATCH_TOP) sdc=$(ECO_PATCH_SDC) cells=$* \
	  "libs=$(strip $(ECO_PATCH_LIBS))" > $(@D)/patch_$*.log 2>&1 || { tail -20 $(@D)/patch_$*.log; rm -f $@; exit 1; }
	grep -A14 '^=== ' $(@D)/patch_$*.log | grep ' cells$$\|_ASAP7_' > $(@D)/patch_$*.cells
