# Lockstep of the RTL against release 1.2 in poppy, included by checks/checks.mk

LOCKSTEP_RELEASE ?= d87b4e2
LOCKSTEP_PREFIX  := release12_
LOCKSTEP_SEEDS   ?= 1 2 3 4
LOCKSTEP_CYCLES  ?= 300000
LOCKSTEP_TIMEOUT ?= 600
LOCKSTEP_DIR     ?= $(GRADE_BUILD)/lockstep
LOCKSTEP_BENCH   := scripts/ports_lockstep_tb.sv
LOCKSTEP_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Period of one clock of the grade's design description: $(call lockstep_period,PORT)
lockstep_period = $(shell python3 -c 'import json, sys; \
  print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == sys.argv[2]))' \
  $(EAC_DESIGN) $(1) 2>/dev/null)
LOCKSTEP_CORE_PERIOD = $(call lockstep_period,core_clk)
LOCKSTEP_REG_PERIOD  = $(call lockstep_period,reg_clk)

# Release 1.2's RTL, every module and package renamed with the prefix, and its file list:
# $(call lockstep_release,FOLDER)
define lockstep_release
	@rm -rf $(1) && mkdir -p $(1)
	@git show $(LOCKSTEP_RELEASE):design.json > $(1)/design.json
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(1)/design.json > $(1)/files.txt
	@test -s $(1)/files.txt || { echo "lockstep: no files listed in $(LOCKSTEP_RELEASE):design.json"; exit 1; }
	@for file in $$(cat $(1)/files.txt); do \
	  mkdir -p $(1)/$$(dirname $$file) && git show $(LOCKSTEP_RELEASE):$$file > $(1)/$$file || exit 1; \
	done
	@names=$$(for file in $$(cat $(1)/files.txt); do sed -nE 's/^\s*(module|package)\s+(\w+).*/\2/p' $(1)/$$file; done \
	  | sort -u | paste -sd '|'); \
	  test -n "$$names" || { echo "lockstep: no module found in release $(LOCKSTEP_RELEASE)"; exit 1; }; \
	  for file in $$(cat $(1)/files.txt); do sed -E -i "s/\b($$names)\b/$(LOCKSTEP_PREFIX)\1/g" $(1)/$$file; done
	@sed 's|^|$(1)/|' $(1)/files.txt > $(1).f
	@echo "lockstep: release $(LOCKSTEP_RELEASE), $$(wc -l < $(1)/files.txt) files, modules prefixed $(LOCKSTEP_PREFIX)"
endef

# The current RTL of the grade, copied into FOLDER: $(call lockstep_current,FOLDER)
define lockstep_current
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  sys.exit(sys.argv[1] + " gives defines, and both copies would take them") if d.get("defines") else None; \
	  print("\n".join(d["files"]))' $(EAC_DESIGN) > $(LOCKSTEP_DIR)/current_files.txt
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $$(cat $(LOCKSTEP_DIR)/current_files.txt); do \
	  mkdir -p $(1)/$$(dirname $$file) && cp $$file $(1)/$$file || exit 1; \
	done
	@sed 's|^|$(1)/|' $(LOCKSTEP_DIR)/current_files.txt > $(1).f
endef

# One run: $(call lockstep_sim,CURRENT FILE LIST,SEED)
lockstep_sim = timeout $(LOCKSTEP_TIMEOUT) poppy sim -f $(1) -f $(LOCKSTEP_DIR)/release.f tb/sram/*.v $(LOCKSTEP_CELLS) $(LOCKSTEP_BENCH) \
  --top ports_lockstep_tb --seed $(2) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
  +seed=$(2) +core_period_ns=$(LOCKSTEP_CORE_PERIOD) +reg_period_ns=$(LOCKSTEP_REG_PERIOD) +cycles=$(LOCKSTEP_CYCLES)

define lockstep_inputs
	@mkdir -p $(LOCKSTEP_DIR)
	@test -n "$(LOCKSTEP_CORE_PERIOD)" -a -n "$(LOCKSTEP_REG_PERIOD)" \
	  || { echo "lockstep: no core_clk or reg_clk period in $(EAC_DESIGN)"; exit 1; }
	$(call lockstep_release,$(LOCKSTEP_DIR)/release)
endef

.PHONY: lockstep lockstep-fails

# A seed passes only with exit 0 and its verdict line
lockstep:
	$(lockstep_inputs)
	$(call lockstep_current,$(LOCKSTEP_DIR)/current)
	@echo "lockstep: $(EAC_DESIGN), core_clk $(LOCKSTEP_CORE_PERIOD) ns, reg_clk $(LOCKSTEP_REG_PERIOD) ns, $(LOCKSTEP_CYCLES) core cycles a seed"
	@failed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/seed_$$seed.log; \
	  $(call lockstep_sim,$(LOCKSTEP_DIR)/current.f,$$seed) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^lockstep +verdict ' $$log | tail -n 1 | sed -E 's/^lockstep +//'); \
	  if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^verdict pass'; then \
	    echo "seed $$seed: $$verdict"; \
	  else \
	    failed=1; \
	    echo "seed $$seed: FAIL, exit $$status, $${verdict:-no verdict line}, see $$log"; \
	    grep -E '^lockstep +first |^ERROR' $$log | head -n 5; \
	  fi; \
	done; \
	exit $$failed

# The data SRAMs' clock enable without its fill term must fail, naming the fault
LOCKSTEP_FAULT_PATTERN := u_way[0-3]\.u_data_ram_enable_misses_in_service [1-9][0-9]* <=0 FAIL

lockstep-fails:
	$(lockstep_inputs)
	$(call lockstep_current,$(LOCKSTEP_DIR)/late_enable)
	@patch -s -d $(LOCKSTEP_DIR)/late_enable -p1 < tests/cases/lockstep_late_enable.patch
	@seed=$(firstword $(LOCKSTEP_SEEDS)); log=$(LOCKSTEP_DIR)/late_enable.log; \
	  echo "case late_enable: expecting '$(LOCKSTEP_FAULT_PATTERN)'"; \
	  $(call lockstep_sim,$(LOCKSTEP_DIR)/late_enable.f,$$seed) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "case late_enable: exit $$status, expected 1, see $$log"; exit 1; fi; \
	  grep -E '^lockstep +(first|verdict) ' $$log; \
	  grep -E -- '$(LOCKSTEP_FAULT_PATTERN)' $$log \
	    || { echo "case late_enable: fault not reported, see $$log"; exit 1; }; \
	  echo "lockstep-fails: the late enable was rejected"
