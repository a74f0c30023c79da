# Simulation with Poppy and Verilator: unit tests, the four-state reset check, included by the top Makefile

include tools/sim_comp.mk
include tools/sim_avg.mk
include tools/sim_diff.mk
include tools/sim_recur.mk
include tools/sim_ingress.mk
include tools/sim_sram.mk

AVG_BUILD = build/avg
DIFF_DIR = build/diff
RECUR_BUILD = build/recur
EDGE_BUILD = build/ingress

.PHONY: unit
unit: comp-unit regs-unit avg-unit unit-diff recur-unit recur-mutant ingress-unit egress-unit sram-unit avg-deep edge-deep
