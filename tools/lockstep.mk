# Lockstep of the grade's RTL against release 1.5 in poppy, included by checks/checks.mk.
# Release 1.5's files and the grade guard come from tools/release.mk.

ifneq ($(RELEASE15_GRADE),)

LOCKSTEP_PREFIX  := release15_
LOCKSTEP_SEEDS   ?= 1 2 3 4
LOCKSTEP_CYCLES  ?= 300000
LOCKSTEP_TIMEOUT ?= 600
LOCKSTEP_DIR     ?= $(GRADE_BUILD)/lockstep
LOCKSTEP_BENCH   := scripts/ports_lockstep_tb.sv
LOCKSTEP_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LOCKSTEP_SRAMS    = $(sort $(wildcard tb/sram/*.sv)) $(sort $(wildcard tb/sram/*.v))

# Period of one clock of the grade's design description: $(call lockstep_period,PORT)
lockstep_period = $(shell python3 -c 'import json, sys; \
  print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == sys.argv[2]))' \
  $(EAC_DESIGN) $(1) 2>/dev/null)
LOCKSTEP_CORE_PERIOD = $(call lockstep_period,core_clk)
LOCKSTEP_REG_PERIOD  = $(call lockstep_period,reg_clk)

# Release 1.5 with every module and package renamed with the prefix: $(call lockstep_reference,FOLDER)
define lockstep_reference
	$(call release15_files,$(1))
	@names=$$(for file in $$(cat $(1)/files.txt); do sed -nE 's/^\s*(module|package)\s+(\w+).*/\2/p' $(1)/$$file; done \
	  | sort -u | paste -sd '|'); \
	  test -n "$$names" || { echo "lockstep: no module found in release 1.5's files"; exit 1; }; \
	  for file in $$(cat $(1)/files.txt); do sed -E -i "s/\b($$names)\b/$(LOCKSTEP_PREFIX)\1/g" $(1)/$$file || exit 1; done
	@sed 's|^|$(1)/|' $(1)/files.txt > $(1).f
	@echo "lockstep: reference release 1.5 ($(RELEASE15_COMMIT), $(RELEASE15_DESIGN)), $$(wc -l < $(1)/files.txt) files, modules prefixed $(LOCKSTEP_PREFIX)"
endef

# The grade's own RTL, copied into FOLDER: $(call lockstep_current,FOLDER)
define lockstep_current
	$(call rtl_list,$(EAC_DESIGN),$(LOCKSTEP_DIR)/current_files.txt)
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $$(cat $(LOCKSTEP_DIR)/current_files.txt); do \
	  mkdir -p $(1)/$$(dirname $$file) && cp $$file $(1)/$$file || exit 1; \
	done
	@sed 's|^|$(1)/|' $(LOCKSTEP_DIR)/current_files.txt > $(1).f
endef

# One run: $(call lockstep_sim,CURRENT FILE LIST,SEED)
lockstep_sim = timeout $(LOCKSTEP_TIMEOUT) poppy sim -f $(1) -f $(LOCKSTEP_DIR)/reference.f $(LOCKSTEP_SRAMS) $(LOCKSTEP_CELLS) $(LOCKSTEP_BENCH) \
  --top ports_lockstep_tb --seed $(2) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
  +seed=$(2) +core_period_ns=$(LOCKSTEP_CORE_PERIOD) +reg_period_ns=$(LOCKSTEP_REG_PERIOD) +cycles=$(LOCKSTEP_CYCLES)

define lockstep_inputs
	@mkdir -p $(LOCKSTEP_DIR)
	@test -n "$(LOCKSTEP_CORE_PERIOD)" -a -n "$(LOCKSTEP_REG_PERIOD)" \
	  || { echo "lockstep: no core_clk or reg_clk period in $(EAC_DESIGN)"; exit 1; }
	$(call lockstep_reference,$(LOCKSTEP_DIR)/reference)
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
	    grep -E '^lockstep +(id_reads|config_reads|parity_ways_reads|parity_ways_reads_set|parity_ways_writes|flush_writes|seed_writes|way_disable_writes) [0-9]+ - info' $$log \
	      | sed -E 's/^lockstep +//; s/ - info$$//' | paste -sd ',' | sed 's/,/, /g; s/^/  /'; \
	  else \
	    failed=1; \
	    echo "seed $$seed: FAIL, exit $$status, $${verdict:-no verdict line}, see $$log"; \
	    grep -E '^lockstep +first |^ERROR|FAIL$$' $$log | head -n 5; \
	  fi; \
	done; \
	exit $$failed

# Each case patches a copy of the grade's RTL and must end with exit 1 and its own failure line.
# The patches name rtl/..., so they apply in the folder that holds the copy's rtl/.
LOCKSTEP_CASES := late_enable old_id flush_clears_log parity_ways_alias derivative_id derivative_sets

# The data SRAMs' clock enable without its fill term
LOCKSTEP_PATCH_late_enable := tests/cases/lockstep_late_enable.patch
LOCKSTEP_FAULT_late_enable := u_way[0-3]\.u_data_ram_enable_misses_in_service [1-9][0-9]* <=0 FAIL

# ID left at release 1.3's value
LOCKSTEP_PATCH_old_id := tests/cases/lockstep_old_id.patch
LOCKSTEP_FAULT_old_id := first difference at reg cycle [0-9]+ .*, csr_rdata of a read of 0x0000: current 'h0eac0001, release 1.5 'h0eac0002

# PARITY_WAYS cleared at the start of every flush (CONTROL, SEED and WAY_DISABLE writes)
LOCKSTEP_PATCH_flush_clears_log := tests/cases/lockstep_flush_clears_log.patch
LOCKSTEP_FAULT_flush_clears_log := first difference at reg cycle [0-9]+ .*, csr_rdata of a read of 0x001c: current 'h00000000, release 1.5 'h0000000[1-9a-f]

# PARITY_WAYS decoded on the address's low byte, so it also shows in reads of PARITY_ERRORS (0x011C)
LOCKSTEP_PATCH_parity_ways_alias := tests/cases/lockstep_parity_ways_alias.patch
LOCKSTEP_FAULT_parity_ways_alias := first difference at reg cycle [0-9]+ .*, csr_rdata of a read of 0x011c:

# ID of the 512-set derivative
LOCKSTEP_PATCH_derivative_id := tests/cases/lockstep_derivative_id.patch
LOCKSTEP_FAULT_derivative_id := first difference at reg cycle [0-9]+ .*, csr_rdata of a read of 0x0000: current 'h0eac0102, release 1.5 'h0eac0002

# CONFIG with the derivative's set-bit field (SET_BITS 1 in bits 11:8)
LOCKSTEP_PATCH_derivative_sets := tests/cases/lockstep_derivative_sets.patch
LOCKSTEP_FAULT_derivative_sets := first difference at reg cycle [0-9]+ .*, csr_rdata of a read of 0x0014: current 'h00000130, release 1.5 'h00000030

# One case: $(call lockstep_case,NAME)
define lockstep_case
	$(call lockstep_current,$(LOCKSTEP_DIR)/$(1))
	@root=$$(dirname $$(dirname $$(head -n 1 $(LOCKSTEP_DIR)/current_files.txt))); \
	  patch -s -f -d $(LOCKSTEP_DIR)/$(1)/$$root -p1 < $(LOCKSTEP_PATCH_$(1)) \
	  || { echo "case $(1): $(LOCKSTEP_PATCH_$(1)) does not apply"; exit 1; }
	@seed=$(firstword $(LOCKSTEP_SEEDS)); log=$(LOCKSTEP_DIR)/$(1).log; \
	  echo "case $(1): expecting '$(LOCKSTEP_FAULT_$(1))'"; \
	  $(call lockstep_sim,$(LOCKSTEP_DIR)/$(1).f,$$seed) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "case $(1): exit $$status, expected 1, see $$log"; exit 1; fi; \
	  grep -E '^lockstep +(first|verdict) ' $$log; \
	  grep -q -E -- "$(LOCKSTEP_FAULT_$(1))" $$log \
	    || { echo "case $(1): fault not reported, see $$log"; exit 1; }; \
	  echo "case $(1): rejected"

endef

lockstep-fails:
	$(lockstep_inputs)
	$(foreach case,$(LOCKSTEP_CASES),$(call lockstep_case,$(case)))
	@echo "lockstep-fails: every case was rejected ($(LOCKSTEP_CASES))"

endif
