NUM_CORES ?= 8
WORK_HOME ?= build/flow
FLOW_VARIANT ?= base
PLATFORM = ihp-sg13g2
PYTHON ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/$(PLATFORM)/btx/$(FLOW_VARIANT)
FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
STDCELL_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: synth floorplan place cts-trial timing check-floorplan test-check-floorplan clean

# SYNTHESIS
synth:
	$(ORFS) synth

# FLOORPLAN
# The outline and macro script follow the synthesized netlist, so they are written after synthesis.
floorplan:
	$(ORFS) synth
	$(PYTHON) flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --liberty $(STDCELL_LIB) \
	  --lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --out $(FLOORPLAN_DIR)
	$(ORFS) floorplan

# PLACEMENT
place: floorplan
	$(ORFS) place

# CLOCK TREE TRIAL
cts-trial: place
	mkdir -p $(WORK_HOME)/cts_trial/$(FLOW_VARIANT)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_trial.tcl) \
	  2>&1 | tee $(WORK_HOME)/cts_trial/$(FLOW_VARIANT)/cts_trial.log

# TIMING AT A STAGE
# For example: make timing STAGE=3_3_place_gp
STAGE ?= 3_place
timing:
	mkdir -p $(WORK_HOME)/timing/$(FLOW_VARIANT)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) BTX_STAGE=$(STAGE) BTX_STAGE_SDC=3_place \
	  2>&1 | tee $(WORK_HOME)/timing/$(FLOW_VARIANT)/$(STAGE).log

# CHECKS
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --placed $(RESULTS)/3_place.odb --floorplan $(RESULTS)/2_1_floorplan.odb \
	  --config flow/config.mk

test-check-floorplan:
	$(PYTHON) tests/check_floorplan_test.py $(RESULTS)

clean:
	rm -rf $(WORK_HOME)

# LANDING CHECKS
.PHONY: ci test
ci:
	bash scripts/ci.sh

test: ci
