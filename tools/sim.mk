# Simulator command lines. The top Makefile includes this file and calls its test rule.

SIM_OUT  ?= $(GRADE_BUILD)/tb/sim
SIM_SEED ?= 1

# One run of the grade's bench: the file list, top and plusargs come from tb/run_bench.py.
# A run that asks for a random start state runs the design in two states from random values.
SIM_RUN   = poppy sim -f {files} {defines} --top {top} --seed $(SIM_SEED) --timescale 1ns/1ps --threads 4 {start} {plusargs}
SIM_START = --two-state=random:$(SIM_SEED) --two-state-module churn_eac

.PHONY: test
test:
	python3 tb/run_bench.py --design $(EAC_DESIGN) --out $(SIM_OUT) --jobs 1 --command '$(SIM_RUN)' --start '$(SIM_START)'

# The SRAM models' write check on a bad input: a copy of the grade's RTL whose flush sweep writes the tag
# arrays of ways out of service. The named run must fail with the check's message.
SRAM_FAULT_PATCH   := tests/cases/way_write_out_of_service.patch
SRAM_FAULT_RUN     := test=flush,then=way_flush
SRAM_FAULT_DIR     ?= $(GRADE_BUILD)/tb/sram_fault
SRAM_FAULT_MESSAGE := ERROR: SRAM write check: .*u_way[0-3]\.u_tag_ram.* while way [0-3] is out of service

.PHONY: sram-check-fails
sram-check-fails:
	@rm -rf $(SRAM_FAULT_DIR) && mkdir -p $(SRAM_FAULT_DIR)/rtl
	@python3 -c 'import json, os, shutil, sys; \
	  design = json.load(open(sys.argv[1])); folder = sys.argv[2]; \
	  [shutil.copy(path, os.path.join(folder, "rtl")) for path in design["files"]]; \
	  design["files"] = [os.path.join(folder, "rtl", os.path.basename(path)) for path in design["files"]]; \
	  json.dump(design, open(os.path.join(folder, "design.json"), "w"), indent=2)' $(EAC_DESIGN) $(SRAM_FAULT_DIR)
	@patch -s -p1 -d $(SRAM_FAULT_DIR) < $(SRAM_FAULT_PATCH) || { echo "sram-check-fails: $(SRAM_FAULT_PATCH) does not apply"; exit 1; }
	@echo "case way_write_out_of_service: $(EAC_DESIGN) with $(SRAM_FAULT_PATCH), run $(SRAM_FAULT_RUN)"
	@python3 tb/run_bench.py --design $(SRAM_FAULT_DIR)/design.json --out $(SRAM_FAULT_DIR)/sim --jobs 1 \
	  --only '$(SRAM_FAULT_RUN)' --command '$(SIM_RUN)' --start '$(SIM_START)' > $(SRAM_FAULT_DIR)/run.log 2>&1; status=$$?; \
	  cat $(SRAM_FAULT_DIR)/run.log; \
	  if [ $$status -ne 1 ]; then echo "sram-check-fails: exit $$status, expected 1"; exit 1; fi; \
	  grep -h -m 3 -E '$(SRAM_FAULT_MESSAGE)' $(SRAM_FAULT_DIR)/sim/run.*.log \
	    || { echo "sram-check-fails: the run failed without the write check's message"; exit 1; }; \
	  echo "sram-check-fails: the write into a way out of service was rejected"

# Register checks (tb/eac_register_checks.sv): the acknowledge time of every register access and the
# PARITY_WAYS window of the interface specification. They stand in the bench's top, so every run holds them,
# in sign-off's bench as here. register-checks is the simulator's run of every run of the grade, and each
# case of register-checks-fails patches a copy of the grade's RTL, which some run must reject with the
# expected line. $(call register_design,FOLDER) writes FOLDER/design.json with the RTL of FOLDER/rtl.
REGISTER_DIR ?= $(GRADE_BUILD)/tb/register_checks
define register_design
	@python3 -c 'import json, os, sys; \
	  design = json.load(open(sys.argv[1])); folder = sys.argv[2]; \
	  rtl = os.path.join(folder, "rtl"); \
	  design["files"] = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]; \
	  json.dump(design, open(os.path.join(folder, "design.json"), "w"), indent=2)' $(EAC_DESIGN) $(1)
endef

.PHONY: register-checks register-checks-fails parity-window-fails
register-checks: test

# A case with REGISTER_RUNS_<case> runs only those runs
REGISTER_CASES := mutant_104 parity_ways_late_log parity_ways_late_log_16
REGISTER_PATCH_mutant_104 := tests/cases/mutant_104.patch
REGISTER_FAULT_mutant_104 := ERROR at .*: register (read|write) of 0x[0-9a-f]+ started at reg_clk edge [0-9]+: csr_ack high at edge [0-9]+, [0-9]+ cycles; expected at edge
REGISTER_PATCH_parity_ways_late_log := tests/cases/parity_ways_late_log.patch
REGISTER_FAULT_parity_ways_late_log := ERROR at .*: PARITY_WAYS read from .* has bit [0-3] low, but a lookup accepted at
REGISTER_PATCH_parity_ways_late_log_16 := tests/cases/parity_ways_late_log_16.patch
REGISTER_RUNS_parity_ways_late_log_16 := test=random,seed=12,then=parity_window
REGISTER_FAULT_parity_ways_late_log_16 := ERROR at .*: PARITY_WAYS read (from .* has bit [0-3] low, but a lookup accepted at|that started .* after a lookup failed parity)

define register_case
	@rm -rf $(REGISTER_DIR)/$(1) && mkdir -p $(REGISTER_DIR)/$(1)/rtl
	@python3 -c 'import json, shutil, sys; [shutil.copy(path, sys.argv[2]) for path in json.load(open(sys.argv[1]))["files"]]' \
	  $(EAC_DESIGN) $(REGISTER_DIR)/$(1)/rtl
	@patch -s -p1 -d $(REGISTER_DIR)/$(1) < $(REGISTER_PATCH_$(1)) || { echo "case $(1): $(REGISTER_PATCH_$(1)) does not apply"; exit 1; }
	$(call register_design,$(REGISTER_DIR)/$(1))
	@echo "case $(1): expecting '$(REGISTER_FAULT_$(1))'"
	@python3 tb/run_bench.py --design $(REGISTER_DIR)/$(1)/design.json --out $(REGISTER_DIR)/$(1)/sim --jobs 1 \
	  $(if $(REGISTER_RUNS_$(1)),--only '$(REGISTER_RUNS_$(1))') \
	  --command '$(SIM_RUN)' --start '$(SIM_START)' > $(REGISTER_DIR)/$(1)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(REGISTER_DIR)/$(1)/run.log; \
	  if [ $$status -ne 1 ]; then echo "case $(1): exit $$status, expected 1"; exit 1; fi; \
	  grep -h -m 2 -E '$(REGISTER_FAULT_$(1))' $(REGISTER_DIR)/$(1)/sim/run.*.log \
	    || { echo "case $(1): the runs failed without the check's line"; exit 1; }; \
	  echo "case $(1): rejected"

endef

register-checks-fails:
	@mkdir -p $(REGISTER_DIR)
	$(foreach case,$(REGISTER_CASES),$(call register_case,$(case)))
	@echo "register-checks-fails: every case was rejected ($(REGISTER_CASES))"

# The parity window case alone, on a log 16 cycles late
parity-window-fails:
	@mkdir -p $(REGISTER_DIR)
	$(call register_case,parity_ways_late_log_16)
