FLOW_HOME ?= /opt/orfs/flow
LEVEL ?= rtx_base
BUILD_DIR ?= build/$(LEVEL)
NUM_CORES = 8
OPENROAD_EXE ?= openroad
YOSYS_EXE ?= yosys

include flow/config.mk
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

export LEVEL BUILD_DIR NUM_CORES PLATFORM_DIR

ifeq ($(strip $(RTL_FILES)),)
  $(error RTL_FILES names no file)
endif

OPENROAD = $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(NUM_CORES)
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD_DIR)/orfs NUM_CORES=$(NUM_CORES)
ORFS_OUT = $(PLATFORM)/$(DESIGN_NICKNAME)/base

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: synth floorplan pdn place cts grt route eco gds handoff netlist-place netlist-final ci-place check-floorplan check-floorplan-fault openroad FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/reports/4_place_func.txt $(BUILD_DIR)/reports/4_place_shift.txt $(BUILD_DIR)/4_place.png
cts: $(BUILD_DIR)/5_cts.odb
grt: $(BUILD_DIR)/6_1_grt.odb $(BUILD_DIR)/6_1_congestion.png
eco: $(BUILD_DIR)/6_final.odb
route: $(BUILD_DIR)/reports/6_final_func.txt $(BUILD_DIR)/reports/6_final_shift.txt $(BUILD_DIR)/6_final.png
gds: $(BUILD_DIR)/6_final.gds

# STAGE RULES
# Each stage keeps the hash of its inputs' content and reruns only when that hash changes, so a
# fresh checkout (new file dates) over an old build folder redoes nothing. The tools' versions and
# the kit's files count as inputs too.
TOOLS := $(shell $(OPENROAD_EXE) -version 2>/dev/null) $(shell $(YOSYS_EXE) -V 2>/dev/null)
KIT_FILES = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
FLOW_FILES = flow/flow.mk flow/config.mk flow/common.tcl flow/settings.tcl flow/rc.tcl flow/repair.tcl
FUNC_SDC = constraints/rtx_func.sdc constraints/rtx_scan_chains.tcl
MODE_SDC = $(FUNC_SDC) constraints/rtx_shift.sdc

define input_hash
	@mkdir -p $(dir $@) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@{ sha256sum $(1) $(KIT_FILES) $(FLOW_FILES); echo '$(TOOLS)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

define run_stage
	@start=$$(date +%s); \
	$(3) $(OPENROAD) $(1) > $(BUILD_DIR)/logs/$(2).log 2>&1 || { grep -v ODB-0227 $(BUILD_DIR)/logs/$(2).log | tail -40; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/logs/times.txt
endef

# SYNTHESIS
$(BUILD_DIR)/hash/synth: FORCE
	$(call input_hash,$(RTL_FILES) $(DESIGN_FILE) $(FUNC_SDC))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/hash/synth
	rm -rf $(BUILD_DIR)/orfs
	@start=$$(date +%s); \
	$(ORFS) synth > $(BUILD_DIR)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD_DIR)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/logs/times.txt
	cp $(BUILD_DIR)/orfs/reports/$(ORFS_OUT)/synth_stat.txt $(BUILD_DIR)/reports/1_synth_stat.txt
	cp $(BUILD_DIR)/orfs/results/$(ORFS_OUT)/1_2_yosys.v $@

# FLOORPLAN
$(BUILD_DIR)/hash/floorplan: FORCE | $(BUILD_DIR)/1_synth.v
	$(call input_hash,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/pins.csv $(FUNC_SDC))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/hash/floorplan
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

# POWER GRID
$(BUILD_DIR)/hash/pdn: FORCE | $(BUILD_DIR)/2_floorplan.odb
	$(call input_hash,$(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/hash/pdn
	$(call run_stage,flow/pdn.tcl,3_pdn)

# PLACEMENT
$(BUILD_DIR)/hash/global_place: FORCE | $(BUILD_DIR)/3_pdn.odb
	$(call input_hash,$(BUILD_DIR)/3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/clock_port.tcl $(FUNC_SDC))

$(BUILD_DIR)/4_1_global_place.odb: $(BUILD_DIR)/hash/global_place
	$(call run_stage,flow/global_place.tcl,4_1_global_place)

$(BUILD_DIR)/hash/place: FORCE | $(BUILD_DIR)/4_1_global_place.odb
	$(call input_hash,$(BUILD_DIR)/4_1_global_place.odb flow/place.tcl $(FUNC_SDC))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/hash/place
	$(call run_stage,flow/place.tcl,4_place)

# PLACEMENT REPORTS
$(BUILD_DIR)/hash/report_%: FORCE | $(BUILD_DIR)/4_place.odb
	$(call input_hash,$(BUILD_DIR)/4_place.odb flow/report.tcl $(MODE_SDC))

$(BUILD_DIR)/reports/4_place_%.txt: $(BUILD_DIR)/hash/report_%
	$(call run_stage,flow/report.tcl,4_place_report_$*,STAGE=4_place MODE=$*)

$(BUILD_DIR)/hash/picture: FORCE | $(BUILD_DIR)/4_place.odb
	$(call input_hash,$(BUILD_DIR)/4_place.odb flow/picture.py)

$(BUILD_DIR)/4_place.png: $(BUILD_DIR)/hash/picture
	echo 'read_db $(BUILD_DIR)/4_place.odb; write_def $(BUILD_DIR)/4_place.def' | $(OPENROAD_EXE) -no_init -no_splash -exit > /dev/null
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/4_place.def $@
	rm $(BUILD_DIR)/4_place.def

# CLOCK TREE
$(BUILD_DIR)/hash/cts: FORCE | $(BUILD_DIR)/4_place.odb
	$(call input_hash,$(BUILD_DIR)/4_place.odb flow/cts.tcl flow/clock_balance.tcl $(FUNC_SDC))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/hash/cts
	$(call run_stage,flow/cts.tcl,5_cts)

# GLOBAL ROUTE
$(BUILD_DIR)/hash/global_route: FORCE | $(BUILD_DIR)/5_cts.odb
	$(call input_hash,$(BUILD_DIR)/5_cts.odb flow/global_route.tcl $(FUNC_SDC))

$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/hash/global_route
	$(call run_stage,flow/global_route.tcl,6_1_grt)

# The congestion map needs the global router's grid, so the picture is drawn in a session of its own.
$(BUILD_DIR)/hash/congestion: FORCE | $(BUILD_DIR)/6_1_grt.odb
	$(call input_hash,$(BUILD_DIR)/6_1_grt.odb flow/congestion.tcl)

$(BUILD_DIR)/6_1_congestion.png: $(BUILD_DIR)/hash/congestion
	$(call run_stage,-gui flow/congestion.tcl,6_1_congestion,QT_QPA_PLATFORM=offscreen)

# DETAILED ROUTE
$(BUILD_DIR)/hash/route: FORCE | $(BUILD_DIR)/6_1_grt.odb
	$(call input_hash,$(BUILD_DIR)/6_1_grt.odb flow/route.tcl)

$(BUILD_DIR)/6_2_route.odb: $(BUILD_DIR)/hash/route
	$(call run_stage,flow/route.tcl,6_2_route)

# ECO
# Rounds of repair on the routed block's extracted parasitics, each routing only the nets that it
# touched, until a round's check is clean or the last round has run. Each check and each repair runs
# in a session of its own. The clock moves of a round gain from the sizing of the rounds before: from
# the last database of three rounds without them, three rounds with them took the base from -0.617 to
# -0.538, -0.341 and -0.106 ns, so the stage allows six.
ECO_ROUNDS = 6
eco_session = start=$$(date +%s); \
	  ECO_ROUND=$$round $(OPENROAD) $(1) > $(BUILD_DIR)/logs/$(2).log 2>&1 || { grep -v ODB-0227 $(BUILD_DIR)/logs/$(2).log | tail -40; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/logs/times.txt

$(BUILD_DIR)/hash/eco: FORCE | $(BUILD_DIR)/6_2_route.odb
	$(call input_hash,$(BUILD_DIR)/6_2_route.odb flow/eco.tcl flow/eco_check.tcl flow/eco_common.tcl flow/clock_balance.tcl $(FUNC_SDC))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/hash/eco
	rm -rf $(BUILD_DIR)/eco $(BUILD_DIR)/reports/6_3_eco.txt
	mkdir -p $(BUILD_DIR)/eco
	cp $(BUILD_DIR)/6_2_route.odb $(BUILD_DIR)/eco/round_0.odb
	@for round in $$(seq 0 $(ECO_ROUNDS)); do \
	  $(call eco_session,flow/eco_check.tcl,6_3_eco_check_$$round); \
	  if [ -f $(BUILD_DIR)/eco/round_$$round.clean ] || [ $$round -eq $(ECO_ROUNDS) ]; then \
	    cp $(BUILD_DIR)/eco/round_$$round.odb $@; break; \
	  fi; \
	  $(call eco_session,flow/eco.tcl,6_3_eco_$$round); \
	done
	cat $(BUILD_DIR)/reports/6_3_eco.txt
	echo 'read_db $@; write_def $(BUILD_DIR)/6_final.def' | $(OPENROAD_EXE) -no_init -no_splash -exit > $(BUILD_DIR)/logs/6_final_def.log 2>&1

$(BUILD_DIR)/hash/final_report_%: FORCE | $(BUILD_DIR)/6_final.odb
	$(call input_hash,$(BUILD_DIR)/6_final.odb flow/report.tcl $(MODE_SDC))

$(BUILD_DIR)/reports/6_final_%.txt: $(BUILD_DIR)/hash/final_report_%
	$(call run_stage,flow/report.tcl,6_final_report_$*,STAGE=6_final MODE=$*)

$(BUILD_DIR)/hash/final_picture: FORCE | $(BUILD_DIR)/6_final.odb
	$(call input_hash,$(BUILD_DIR)/6_final.def flow/picture.py)

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/hash/final_picture
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/6_final.def $@

# GDS
# KLayout streams the routed DEF and merges the cells' and SRAMs' own layouts.
$(BUILD_DIR)/hash/gds: FORCE | $(BUILD_DIR)/6_final.odb
	$(call input_hash,$(BUILD_DIR)/6_final.def flow/stream.py $(GDS_FILES))

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/hash/gds
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/stream.py $(BUILD_DIR)/6_final.def $@ $(DESIGN_NAME) > $(BUILD_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_final_gds.log; exit 1; }; \
	echo "6_final_gds $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/logs/times.txt

# CI THROUGH GLOBAL PLACEMENT
# Fails, in either mode, on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or an unconnected supply.
ci-place: $(BUILD_DIR)/4_1_global_place.odb
	$(call run_stage,flow/ci_checks.tcl,ci_place_func,STAGE=4_1_global_place MODE=func)
	$(call run_stage,flow/ci_checks.tcl,ci_place_shift,STAGE=4_1_global_place MODE=shift)

# FLOORPLAN AND SCAN TARGETS
check-floorplan: SHELL = /bin/bash
check-floorplan: $(BUILD_DIR)/4_place.odb
	CHECK_ODB=$(BUILD_DIR)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v ODB-0227 | tee $(BUILD_DIR)/reports/check_floorplan.txt; \
	test $${PIPESTATUS[0]} -eq 0

# The check must fail on each bad input, and for the reason that the input carries.
FAULT_DIR = $(BUILD_DIR)/floorplan_faults
FAULT_MUTATIONS = macro_orientation:macros/orientation pin_side:pins scan_chain:scan/chain
check-floorplan-fault: SHELL = /bin/bash
check-floorplan-fault: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(FAULT_DIR)
	@check() { \
	  if CHECK_ODB=$$1 CHECK_SETTINGS=$$2 $(OPENROAD) scripts/check_floorplan.tcl > $(FAULT_DIR)/$$3.log 2>&1; then \
	    echo "check_floorplan passed on $$3"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$4" $(FAULT_DIR)/$$3.log || { echo "check_floorplan failed on $$3 without FAIL $$4"; tail -5 $(FAULT_DIR)/$$3.log; exit 1; }; \
	  echo "check_floorplan fails on $$3 as it should: $$(grep -m1 "^FAIL $$4" $(FAULT_DIR)/$$3.log)"; \
	}; \
	check $(BUILD_DIR)/4_place.odb tests/cases/floorplan/wrong_layer_settings.tcl wrong_layer_settings settings/signal_layers; \
	for mutation in $(FAULT_MUTATIONS); do \
	  name=$${mutation%%:*}; \
	  CHECK_SOURCE_ODB=$(BUILD_DIR)/4_place.odb CHECK_ODB=$(FAULT_DIR)/$$name.odb MUTATION=$$name \
	    $(OPENROAD) tests/cases/floorplan/mutate.tcl > $(FAULT_DIR)/$${name}_mutate.log 2>&1 || exit 1; \
	  check $(FAULT_DIR)/$$name.odb flow/settings.tcl $$name $${mutation#*:}; \
	done

# SESSION
# An OpenROAD session with the flow's settings: make -f flow/flow.mk openroad SCRIPT=file.tcl
openroad:
	$(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) $(if $(SCRIPT),-exit $(SCRIPT))

# HAND-OFF VIEWS
# GDS, netlist, abstract, a timing model for each corner, SPEF and SDC of the routed block.
HANDOFF_DIR = $(BUILD_DIR)/handoff
FILL_CELL_NAMES = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

$(BUILD_DIR)/hash/handoff: FORCE | $(BUILD_DIR)/6_final.odb
	$(call input_hash,$(BUILD_DIR)/6_final.def flow/handoff.tcl flow/rc.tcl $(FUNC_SDC))

$(HANDOFF_DIR)/rtx_sender_fast.lib: $(BUILD_DIR)/hash/handoff $(BUILD_DIR)/reports/6_final_func.txt $(BUILD_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,flow/handoff.tcl,handoff_slow,HANDOFF_DIR=$(HANDOFF_DIR) CORNER=slow)
	$(call run_stage,flow/handoff.tcl,handoff_typ,HANDOFF_DIR=$(HANDOFF_DIR) CORNER=typ)
	$(call run_stage,flow/handoff.tcl,handoff_fast,HANDOFF_DIR=$(HANDOFF_DIR) CORNER=fast)
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/rtx_sender.gds
	cp $(BUILD_DIR)/6_final.spef $(HANDOFF_DIR)/rtx_sender_typ.spef
	cp $(BUILD_DIR)/6_final_slow.spef $(HANDOFF_DIR)/rtx_sender_slow.spef
	cp $(BUILD_DIR)/6_final_fast.spef $(HANDOFF_DIR)/rtx_sender_fast.spef

handoff: $(HANDOFF_DIR)/rtx_sender_fast.lib

# NETLISTS
# The placed and the routed netlist, without fill, for the project's gate-level simulations.
$(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb
	echo 'read_db $<; write_verilog -remove_cells {$(FILL_CELL_NAMES)} $@' | $(OPENROAD_EXE) -no_init -no_splash -exit > $(BUILD_DIR)/logs/$*_netlist.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/$*_netlist.log; exit 1; }

netlist-place: $(BUILD_DIR)/4_place.v
netlist-final: $(BUILD_DIR)/6_final.v
