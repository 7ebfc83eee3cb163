# Pozzallo-RTX fragment sender, level rtx_base

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

LEVEL ?= rtx_base
CONFIG := signoff/$(LEVEL).toml
THREADS ?= 8

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*P_512x*_c2_bm_bist.v) \
               $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*P_core_behavioral*.v)

.PHONY: help lint bench mutants coverage ci

help:
	@echo "make lint       Verilator lint of the RTL"
	@echo "make bench      design rules and every bench run on the RTL (signoff)"
	@echo "make ci         what CI runs: lock, design, bench, mutants, flow to global placement, early checks"
	@echo "make place      synthesis, floorplan, grid and placement of $(LEVEL)"
	@echo "make model      Murphi models of the retransmit protocol (needs rumur)"

# RTL

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTITOP -DFUNCTIONAL --top-module rtx_sender \
	  $(CELL_MODELS) $(SRAM_MODELS) $(RTL)

# SIGN-OFF GROUPS WHILE WORKING

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

-include flow/flow.mk
-include model/model.mk

# CI
# The test command of the README. Each step runs even when an earlier one fails.
ci:
	THREADS=$(THREADS) scripts/ci.sh
