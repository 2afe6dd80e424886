# Release 1.5 from git: netlist comparison and proof against its RTL, included by tools.mk

RELEASE15_COMMIT := 858d0db
RELEASE15_GRADES := churn_eac churn_eac_1ghz
RELEASE15_TOP    := churn_eac
RELEASE15_GRADE  := $(filter $(GRADE),$(RELEASE15_GRADES))
RELEASE15_TARGETS := netlist-release netlist-release-fails eq-release lockstep lockstep-fails

# The grade's design description has the same path at that commit
RELEASE15_DESIGN := $(EAC_DESIGN)

.PHONY: $(RELEASE15_TARGETS)

# Products that release 1.5 did not have
# The targets of tools/lockstep.mk and of this file are only defined for the two grades.
ifeq ($(RELEASE15_GRADE),)
$(RELEASE15_TARGETS):
	@echo "$@: $(GRADE) is not a product of release 1.5, which built only $(firstword $(RELEASE15_GRADES)) and $(lastword $(RELEASE15_GRADES)), so there is nothing to compare it with"
	@exit 1
else

# RTL files of a design description, one a line, refusing defines: $(call rtl_list,DESCRIPTION,LIST)
define rtl_list
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  sys.exit(sys.argv[1] + " gives defines, which the comparison with release 1.5 does not take") if d.get("defines") else None; \
	  print("\n".join(d["files"]))' $(1) > $(2)
	@test -s $(2) || { echo "release 1.5: no files listed in $(1)"; exit 1; }
endef

# Release 1.5's RTL, constraints, synthesis script and the grade's design description in FOLDER,
# with the RTL files listed in FOLDER/files.txt: $(call release15_files,FOLDER)
define release15_files
	@rm -rf $(1) $(1).tar && mkdir -p $(1)
	@git archive --format=tar -o $(1).tar $(RELEASE15_COMMIT) rtl constraints tools/synth.tcl $(RELEASE15_DESIGN) \
	  || { rm -f $(1).tar; echo "release 1.5: $(RELEASE15_COMMIT) or its files cannot be read from git (a clone with that commit is needed)"; exit 1; }
	@tar -x -f $(1).tar -C $(1) && rm $(1).tar
	$(call rtl_list,$(1)/$(RELEASE15_DESIGN),$(1)/files.txt)
endef

# Netlist comparison
# Release 1.5 is synthesized with its own script and constraints, run from the
# folder that holds them, on the libraries and derived LEFs of this build.
NETLIST_RELEASE_DIR ?= $(GRADE_BUILD)/netlist_release
NETLIST_CASE_PATCH  := tests/cases/netlist_one_gate.patch

release15_synth_words = out=../synth sdc=constraints/func.sdc design=$(RELEASE15_DESIGN) threads=$(THREADS) \
  "libs=$(strip $(SYNTH_LIBS))" "rtl=$$(cat files.txt)" "lefs=$(strip $(abspath $(SYNTH_LEFS)))" \
  rc=$(abspath $(SYNTH_RC)) defines=

# Release 1.5's netlist of the grade in FOLDER/synth/churn_eac.v: $(call release15_netlist,FOLDER)
define release15_netlist
	$(call release15_files,$(1)/release15)
	@rm -rf $(1)/synth && mkdir -p $(1)/synth
	@echo "netlist-release: synthesizing release 1.5 ($(RELEASE15_COMMIT), $(RELEASE15_DESIGN)) in $(1)"
	@cd $(1)/release15 && $(GATESYN) tools/synth.tcl $(release15_synth_words) > ../synth/synth.log 2>&1 \
	  || { tail -n 20 $(1)/synth/synth.log; echo "netlist-release: synthesis of release 1.5 failed"; exit 1; }
	@test -s $(1)/synth/$(RELEASE15_TOP).v || { echo "netlist-release: no netlist from release 1.5's synthesis"; exit 1; }
endef

# Exit 0 when NETLIST is REFERENCE byte for byte, 1 when they differ, 2 when one cannot be read:
# $(call netlist_compare,NETLIST,REFERENCE)
netlist_compare = for file in $(1) $(2); do \
    test -r $$file -a -s $$file || { echo "netlist-release: FAIL, $$file is missing or empty"; exit 2; }; \
  done; \
  cmp $(1) $(2) > /dev/null 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then \
    echo "netlist-release: pass, $(1) is byte for byte release 1.5's netlist ($$(wc -c < $(1)) bytes, sha256 $$(sha256sum < $(1) | cut -c 1-16))"; \
  elif [ $$status -eq 1 ]; then \
    echo "netlist-release: FAIL, $(1) differs from release 1.5's netlist $(2): $$(cmp $(1) $(2) 2>&1 | sed 's/^.*differ: //')"; \
    diff $(1) $(2) | head -n 8; \
    exit 1; \
  else \
    echo "netlist-release: FAIL, cmp could not read $(1) or $(2)"; exit 2; \
  fi

netlist-release: $(SYNTH_DIR)/$(TOP).v | $(PLATFORM_DIR)/platform.stamp
	$(call release15_netlist,$(NETLIST_RELEASE_DIR))
	@$(call netlist_compare,$(SYNTH_DIR)/$(TOP).v,$(NETLIST_RELEASE_DIR)/synth/$(RELEASE15_TOP).v)

# A copy of the grade's RTL with one gate changed, synthesized as the grade is,
# must be reported as different
netlist-release-fails: | $(PLATFORM_DIR)/platform.stamp
	$(call release15_netlist,$(NETLIST_RELEASE_DIR)/fails)
	@rm -rf $(NETLIST_RELEASE_DIR)/fails/case && mkdir -p $(NETLIST_RELEASE_DIR)/fails/case/synth
	@for file in $(RTL_FILES); do mkdir -p $(NETLIST_RELEASE_DIR)/fails/case/$$(dirname $$file) \
	  && cp $$file $(NETLIST_RELEASE_DIR)/fails/case/$$file || exit 1; done
	@patch -s -f -p1 --fuzz=0 --no-backup-if-mismatch -d $(NETLIST_RELEASE_DIR)/fails/case < $(NETLIST_CASE_PATCH) \
	  || { echo "case one_gate: $(NETLIST_CASE_PATCH) does not apply"; exit 1; }
	@echo "case one_gate: $(EAC_DESIGN) with $(NETLIST_CASE_PATCH), expecting 'netlist-release: FAIL, .* differs from release 1.5's netlist'"
	@$(GATESYN) tools/synth.tcl $(call synth_words,$(NETLIST_RELEASE_DIR)/fails/case/synth,$(addprefix $(NETLIST_RELEASE_DIR)/fails/case/,$(RTL_FILES))) \
	  > $(NETLIST_RELEASE_DIR)/fails/case/synth/synth.log 2>&1 \
	  || { tail -n 20 $(NETLIST_RELEASE_DIR)/fails/case/synth/synth.log; echo "case one_gate: synthesis failed"; exit 1; }
	@( $(call netlist_compare,$(NETLIST_RELEASE_DIR)/fails/case/synth/$(TOP).v,$(NETLIST_RELEASE_DIR)/fails/synth/$(RELEASE15_TOP).v) ) \
	  > $(NETLIST_RELEASE_DIR)/fails/case.log 2>&1; status=$$?; \
	  cat $(NETLIST_RELEASE_DIR)/fails/case.log; \
	  if [ $$status -ne 1 ]; then echo "case one_gate: exit $$status, expected 1"; exit 1; fi; \
	  grep -q "^netlist-release: FAIL, .* differs from release 1.5's netlist" $(NETLIST_RELEASE_DIR)/fails/case.log \
	    || { echo "case one_gate: difference not reported"; exit 1; }; \
	  echo "netlist-release-fails: the changed gate was rejected"

# Equivalence with release 1.5
# The grade's synthesized netlist is proved against a reference written from
# release 1.5's RTL. A second reference, written from the grade's RTL, is
# compared with it as text for the record.
EQ_RELEASE_WORK ?= $(or $(realpath $(GRADE_BUILD)),$(error $(GRADE_BUILD) is missing))/eq_release
EQ_RELEASE_WALL ?= 1800

eq-release: $(SYNTH_DIR)/$(TOP).v | $(PLATFORM_DIR)/platform.stamp
	rm -rf $(EQ_RELEASE_WORK)
	mkdir -p $(EQ_RELEASE_WORK)/in $(EQ_RELEASE_WORK)/current
	$(call release15_files,$(EQ_RELEASE_WORK)/release15)
	cd $(EQ_RELEASE_WORK)/release15 && $(GATESYN) ref --top $(RELEASE15_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings ../in/ref.findings -o ../in/ref.v $$(cat files.txt)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) $(addprefix -D,$(RTL_DEFINES)) -o $(EQ_RELEASE_WORK)/current/ref.v $(RTL_FILES)
	@cmp -s $(EQ_RELEASE_WORK)/current/ref.v $(EQ_RELEASE_WORK)/in/ref.v \
	  && echo "eq-release: the grade's reference is the same text as release 1.5's" \
	  || echo "eq-release: the grade's reference differs from release 1.5's as text"
	python3 tools/eq_prepare.py --work $(EQ_RELEASE_WORK) --netlist $(SYNTH_DIR)/$(TOP).v \
	  --stages $(SYNTH_DIR)/stages --top $(TOP) --clock core_clk --clock reg_clk --constant scan_en=0 \
	  --remove-port scan_out $(addprefix --lib ,$(EQ_LIBS)) --threads $(THREADS) --wall $(EQ_RELEASE_WALL)
	@echo "proving $(SYNTH_DIR)/$(TOP).v against release 1.5's RTL ($(RELEASE15_COMMIT), $(RELEASE15_DESIGN))"
	cd $(EQ_RELEASE_WORK) && $(EQCHECK) --config job.yaml

endif
