# Pozzallo-RTX fragment sender, levels rtx_base and rtx_final

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

LEVEL ?= rtx_base
CONFIG := signoff/$(LEVEL).toml
THREADS ?= 8

# DESIGN=designs/rtx_final.json selects the final's files and defines
DESIGN ?= design.json
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
RTL_DEFINES := $(shell python3 -c "import json; print(' '.join('-D' + name for name in json.load(open('$(DESIGN)')).get('defines', [])))")
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*P_512x*_c2_bm_bist.v) \
               $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*P_core_behavioral*.v)

.PHONY: help lint base-equivalence bench mutants coverage checks checks-faults check-pins check-pins-fault check-utilization-fault signoff signoff-level release ci

help:
	@echo "make lint       Verilator lint of the RTL (DESIGN=designs/rtx_final.json for the final)"
	@echo "make base-equivalence   rtx_base from these sources against commit $(REFERENCE) with the later RTL repairs (Yosys)"
	@echo "make bench      design rules and every bench run on the RTL (signoff)"
	@echo "make ci         what CI runs: lock, design, bench, mutants, flow to global placement, early checks"
	@echo "make place      synthesis, floorplan, grid and placement of $(LEVEL)"
	@echo "make gds        the flow to the routed GDS"
	@echo "make handoff    GDS, netlists, abstract, timing models, SPEF and SDC of the routed block"
	@echo "make checks     the project's own checks on the routed layout and netlist"
	@echo "make signoff    both levels to GDS, the project's own checks, then each full sign-off run with its record"
	@echo "make signoff-level LEVEL=...   the same for one level"
	@echo "make release    the sign-off run of each level with the release bars"
	@echo "make model      Murphi models of the retransmit protocol (needs rumur)"

# RTL

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTITOP -DFUNCTIONAL $(RTL_DEFINES) --top-module rtx_sender \
	  $(CELL_MODELS) $(SRAM_MODELS) $(RTL)

# rtx_base built from the shared sources against the last RTL before the pacing merge with the
# repairs made since, and the broken copy that must fail
REFERENCE ?= eaa46cd

base-equivalence:
	scripts/check_base_equivalence.sh $(REFERENCE)
	scripts/check_base_equivalence.sh $(REFERENCE) --fault

# SIGN-OFF GROUPS WHILE WORKING

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

# PROJECT CHECKS
# Scan flush through every chain and no unknown control output after reset, both on the routed
# netlist, and outline, utilization, pin sides and chain structure on the routed layout. Each has a
# case that must fail.
CHECK_STAGE ?= 6_final

checks: build/$(LEVEL)/$(CHECK_STAGE).v build/$(LEVEL)/$(CHECK_STAGE).odb
	NETLIST=build/$(LEVEL)/$(CHECK_STAGE).v scripts/check_scan_flush.sh
	NETLIST=build/$(LEVEL)/$(CHECK_STAGE).v scripts/check_reset_x.sh
	CHECK_ODB=build/$(LEVEL)/$(CHECK_STAGE).odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v ODB-0227

checks-faults: build/$(LEVEL)/$(CHECK_STAGE).v
	NETLIST=build/$(LEVEL)/$(CHECK_STAGE).v scripts/check_scan_flush.sh --fault
	NETLIST=build/$(LEVEL)/$(CHECK_STAGE).v scripts/check_reset_x.sh --fault

# PIN COMPARISON
# The final's routed layout against the base's: outline, and every pin's name, layer, edge, position
# and size. The bad input moves one pin of the final by one track.
PIN_REFERENCE = build/rtx_base/6_final.odb
PIN_CANDIDATE = build/rtx_final/6_final.odb

check-pins: $(PIN_REFERENCE) $(PIN_CANDIDATE)
	REFERENCE_ODB=$(PIN_REFERENCE) CANDIDATE_ODB=$(PIN_CANDIDATE) openroad -no_init -no_splash -exit scripts/compare_pins.tcl 2>&1 | grep -v ODB-0227

check-pins-fault: $(PIN_REFERENCE) $(PIN_CANDIDATE)
	@if MOVE_PIN='pkt_data[5]' REFERENCE_ODB=$(PIN_REFERENCE) CANDIDATE_ODB=$(PIN_CANDIDATE) \
	    openroad -no_init -no_splash -exit scripts/compare_pins.tcl > build/check_pins_fault.log 2>&1; then \
	  echo "compare_pins passed with pkt_data[5] moved by one track"; exit 1; \
	fi
	@grep '^FAIL pin pkt_data\[5\]' build/check_pins_fault.log || { echo "compare_pins failed without naming pkt_data[5]"; tail -5 build/check_pins_fault.log; exit 1; }

# Five points of core area added to the routed layout must fail the utilization ceiling.
check-utilization-fault: build/$(LEVEL)/$(CHECK_STAGE).odb
	@mkdir -p build/$(LEVEL)/floorplan_faults
	CHECK_SOURCE_ODB=$< CHECK_ODB=build/$(LEVEL)/floorplan_faults/utilization.odb MUTATION=utilization \
	  openroad -no_init -no_splash -exit tests/cases/floorplan/mutate.tcl > build/$(LEVEL)/floorplan_faults/utilization_mutate.log 2>&1
	@if CHECK_ODB=build/$(LEVEL)/floorplan_faults/utilization.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > build/$(LEVEL)/floorplan_faults/utilization.log 2>&1; then \
	  echo "check_floorplan passed with five points of utilization added"; exit 1; \
	fi
	@grep '^FAIL utilization' build/$(LEVEL)/floorplan_faults/utilization.log || { echo "check_floorplan failed without FAIL utilization"; tail -5 build/$(LEVEL)/floorplan_faults/utilization.log; exit 1; }

# SIGN-OFF AND RELEASE
# Both levels, the base first, since the final's pin comparison reads the base's routed layout. A
# level that ends open or failed does not stop the other's run, and make fails at the end.
signoff:
	status=0; \
	$(MAKE) signoff-level LEVEL=rtx_base || status=1; \
	$(MAKE) signoff-level LEVEL=rtx_final || status=1; \
	exit $$status

# The full run of one level needs the routed database and GDS that signoff/$(LEVEL).toml names.
signoff-level: checks checks-faults check-floorplan-fault check-utilization-fault build/$(LEVEL)/6_final.gds $(if $(filter rtx_final,$(LEVEL)),check-pins check-pins-fault)
	signoff run $(CONFIG) -j $(THREADS) --record --out build/signoff/$(LEVEL)

release:
	status=0; \
	signoff run signoff/rtx_base.toml --release -j $(THREADS) --out build/signoff/release_rtx_base || status=1; \
	signoff run signoff/rtx_final.toml --release -j $(THREADS) --out build/signoff/release_rtx_final || status=1; \
	exit $$status

-include flow/flow.mk

# Hand-off SDC of each mode
$(HANDOFF_DIR)/rtx_sender_%.sdc: $(BUILD_DIR)/6_final.odb constraints/rtx_%.sdc $(FUNC_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,flow/handoff_sdc.tcl,handoff_$*_sdc,HANDOFF_DIR=$(HANDOFF_DIR) MODE=$*)

handoff: $(HANDOFF_DIR)/rtx_sender_func.sdc $(HANDOFF_DIR)/rtx_sender_shift.sdc
-include model/model.mk

# CI
# The test command of the README. Each step runs even when an earlier one fails.
ci:
	THREADS=$(THREADS) scripts/ci.sh
