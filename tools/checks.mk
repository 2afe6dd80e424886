# Simulator command line of the own checks, included by checks/checks.mk

# One run in four states from X, without the cells' specify blocks:
# $(call check_sim,FILE LIST,TESTBENCH,TOP,ARGUMENT FILE)
check_sim = poppy sim -f $(1) $(2) --top $(3) $(if $(4),-f $(4)) \
  --seed $(CHECK_SEED) --timescale 1ps/1ps --threads $(THREADS) -nospecify
