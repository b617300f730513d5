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

# GRADES
# One layout, closed at the 128 MHz grade's period, is signed off at each grade's functional period.
# A grade names its sign-off configuration and its functional SDC.
GRADES = btx btx128
GRADE ?= btx
FUNC_SDC = flow/$(GRADE)_func.sdc
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: synth floorplan place cts route finish cts-trial timing check-floorplan test-check-floorplan clean

# SYNTHESIS
synth:
	$(ORFS) synth

# FLOORPLAN
# The outline is frozen. The macro script counts the synthesized netlist's macros, so it is written after synthesis.
floorplan:
	$(ORFS) synth
	$(PYTHON) flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --liberty $(STDCELL_LIB) \
	  --lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --out $(FLOORPLAN_DIR)
	$(ORFS) floorplan

# PLACEMENT
place: floorplan
	$(ORFS) place

# CLOCK TREE, ROUTING AND GDS
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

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

# PROJECT CHECKS
# Each check takes its database, netlist or GDS as a variable and fails when it cannot read it.
# For example: make clock-report CLOCK_ODB=build/flow/results/ihp-sg13g2/btx/base/4_cts.odb
.PHONY: test-bench-walk scan-shift four-state clock-report no-topmetal2 utilization stage-balance restart-fanout \
        test-scan-shift test-four-state test-clock-report test-no-topmetal2 test-utilization \
        test-stage-balance test-restart-fanout trunk-clones test-trunk-clones register-nets \
        test-power-breakdown

CHECK_THREADS ?= 4
CHECKS_HOME ?= build/checks
OPENROAD_CHECK = openroad -exit -no_init -threads $(CHECK_THREADS)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
LIB_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
KIT_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIBS = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach name,$(SRAM_NAMES),$(KIT_SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
FAST_LIBS = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach name,$(SRAM_NAMES),$(KIT_SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
TYP_LIBS = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach name,$(SRAM_NAMES),$(KIT_SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
SRAM_MODELS = $(foreach name,$(SRAM_NAMES),$(KIT_SRAM_DIR)/verilog/$(name).v) \
              $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CLOCK_GATE_MODEL = scripts/models/sg13g2_slgcp_1.v
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TEST_HOME = $(CHECKS_HOME)/test

# SCAN SHIFT
# SCAN_NETLIST, when given, is simulated in place of a netlist written from SCAN_ODB.
SCAN_ODB ?= $(RESULTS)/6_final.odb
SCAN_NETLIST ?=
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--odb $(SCAN_ODB)) \
	  --liberty $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --sram-models $(SRAM_MODELS) \
	  --clock-gate $(CLOCK_GATE_MODEL) --testbench scripts/scan_shift_tb.sv \
	  --work $(CHECKS_HOME)/scan_shift --threads $(CHECK_THREADS)

test-scan-shift:
	$(PYTHON) tests/scan_shift_test.py --odb $(SCAN_ODB) --work $(TEST_HOME)/scan_shift

# FOUR-STATE RESET
DESIGN ?= design.json
four-state:
	$(PYTHON) scripts/four_state.py --design $(DESIGN) --cell-liberty $(TYP_LIBS) --sram-models $(SRAM_MODELS) \
	  --clock-gate $(CLOCK_GATE_MODEL) --testbench scripts/four_state_tb.sv --work $(CHECKS_HOME)/four_state

test-four-state:
	$(PYTHON) tests/four_state_test.py --design $(DESIGN) --work $(TEST_HOME)/four_state

# CLOCK INSERTION AND SKEW
# One session for each corner and mode. SPEF files are optional, and without them the wires are
# estimated from placement.
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
clock-report:
	mkdir -p $(CHECKS_HOME)/clock_report
	status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef="$(CLOCK_SPEF_SLOW)"; \
	  else libs="$(FAST_LIBS)"; spef="$(CLOCK_SPEF_FAST)"; fi; \
	  for mode in func shift; do \
	    log=$(CHECKS_HOME)/clock_report/$$corner.$$mode.log; \
	    if [ $$mode = func ]; then sdc=$(FUNC_SDC); else sdc=flow/btx_shift.sdc; fi; \
	    CLOCK_ODB=$(CLOCK_ODB) CLOCK_SDC=$$sdc CLOCK_LIBS="$$libs" CLOCK_SPEF="$$spef" \
	      CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_REPORT=$(CHECKS_HOME)/clock_report/$$corner.$$mode.txt \
	      $(OPENROAD_CHECK) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(clock |clk_|DAC |Error)' $$log || tail -5 $$log; \
	  done; \
	done; \
	exit $$status

test-clock-report:
	mkdir -p $(TEST_HOME)
	GOOD_ODB=$(CLOCK_ODB) BAD_ODB=$(TEST_HOME)/dac_early_tap.odb $(OPENROAD_CHECK) tests/cases/dac_early_tap.tcl
	if $(MAKE) --no-print-directory clock-report CLOCK_ODB=$(TEST_HOME)/dac_early_tap.odb \
	    CHECKS_HOME=$(TEST_HOME) > $(TEST_HOME)/clock_report.log 2>&1; then \
	  echo "test-clock-report: FAIL, an early-tapped DAC register passed"; exit 1; fi
	grep -q '^DAC registers.* over 0.3' $(TEST_HOME)/clock_report.log
	echo "test-clock-report: PASS, the early-tapped DAC register failed the check"

# TOPMETAL2
GDS ?= $(RESULTS)/6_final.gds
no-topmetal2:
	$(KLAYOUT_PYTHON) scripts/no_topmetal2.py --gds $(GDS) --layer-map $(LAYER_MAP)

test-no-topmetal2:
	$(KLAYOUT_PYTHON) tests/no_topmetal2_test.py --layer-map $(LAYER_MAP) --work $(TEST_HOME)/no_topmetal2

# UNIT PICTURE
# Placed cells coloured by unit, with the macros and without fill, for the README.
PICTURE_ODB ?= $(RESULTS)/6_final.odb
PICTURE ?= $(CHECKS_HOME)/units.png
.PHONY: unit-picture
unit-picture:
	mkdir -p $(CHECKS_HOME)
	UNIT_ODB=$(PICTURE_ODB) UNIT_BOXES=$(CHECKS_HOME)/unit_boxes.txt $(OPENROAD_CHECK) scripts/unit_boxes.tcl
	$(KLAYOUT_PYTHON) scripts/unit_picture.py $(CHECKS_HOME)/unit_boxes.txt $(PICTURE)

# UTILIZATION
# The target applies to the floorplan, which ORFS writes as 2_*.odb. Later stages only print.
UTIL_ODB ?= $(RESULTS)/6_final.odb
UTIL_STAGE ?= $(if $(filter 2_%,$(notdir $(UTIL_ODB))),floorplan,later)
utilization:
	UTIL_ODB=$(UTIL_ODB) UTIL_STAGE=$(UTIL_STAGE) $(OPENROAD_CHECK) scripts/utilization.tcl

UTIL_TEST_ODB ?= $(RESULTS)/2_floorplan.odb
test-utilization:
	mkdir -p $(TEST_HOME)
	GOOD_ODB=$(UTIL_TEST_ODB) BAD_ODB=$(TEST_HOME)/2_floorplan_without_nand2.odb $(OPENROAD_CHECK) tests/cases/utilization_drop_cells.tcl
	if $(MAKE) --no-print-directory utilization UTIL_ODB=$(TEST_HOME)/2_floorplan_without_nand2.odb \
	    > $(TEST_HOME)/utilization.log 2>&1; then \
	  echo "test-utilization: FAIL, a floorplan off its target passed"; exit 1; fi
	grep -q 'points from 54.0%' $(TEST_HOME)/utilization.log
	echo "test-utilization: PASS, the floorplan off its target failed the check"

# POWER BREAKDOWN
# Sign-off's workload power of one grade by kind and unit, the clock tree, the clock gates' duties
# and the idle fraction. The session reads the sign-off folder's own layout, parasitics, activity
# and macro views, and fails unless it gives sign-off's figures.
# For example: make power-breakdown GRADE=btx128 POWER_SIGNOFF=/path/to/signoff/btx128
POWER_SIGNOFF ?= build/signoff/$(GRADE)
POWER_HOME = $(CHECKS_HOME)/power_breakdown/$(GRADE)
.PHONY: power-breakdown
power-breakdown: CHECK_THREADS = 2
power-breakdown:
	rm -rf $(POWER_HOME)
	mkdir -p $(POWER_HOME)
	POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_LIBERTY=$(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib POWER_WORK=$(POWER_HOME) \
	  $(OPENROAD_CHECK) scripts/power_breakdown.tcl > $(POWER_HOME)/session.log 2>&1 \
	  || { tail -n 5 $(POWER_HOME)/session.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --work $(POWER_HOME) \
	  --liberty $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --wire-rc flow/set_rc.tcl \
	  --workload-cases tests/cases/workload_desc.hex

# The bad input: the same sign-off folder with its power_mw raised by 0.02 mW, which the session's
# sum no longer matches.
test-power-breakdown:
	rm -rf $(TEST_HOME)/power_signoff
	mkdir -p $(TEST_HOME)/power_signoff
	for entry in $(abspath $(POWER_SIGNOFF))/*; do ln -s $$entry $(TEST_HOME)/power_signoff/; done
	rm $(TEST_HOME)/power_signoff/report.json
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r["checks"]["power"]["figures"]["power_mw"]["value"] += 0.02; json.dump(r, open(sys.argv[2], "w"))' \
	  $(POWER_SIGNOFF)/report.json $(TEST_HOME)/power_signoff/report.json
	if $(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(TEST_HOME)/power_signoff CHECKS_HOME=$(TEST_HOME) \
	    > $(TEST_HOME)/power_breakdown.log 2>&1; then \
	  echo "test-power-breakdown: FAIL, a power_mw 0.02 mW off the instances passed"; exit 1; fi
	grep -q 'power breakdown: FAIL' $(TEST_HOME)/power_breakdown.log
	echo "test-power-breakdown: PASS, the altered power_mw failed the check"

# STAGE BALANCE
# Ideal clocks before the tree (2_* and 3_* databases), propagated after it.
BALANCE_ODB ?= $(RESULTS)/6_final.odb
BALANCE_SPEF ?=
BALANCE_SDC ?= $(FUNC_SDC)
BALANCE_LIBS ?= $(SLOW_LIBS)
BALANCE_TREE ?= $(if $(filter 2_% 3_%,$(notdir $(BALANCE_ODB))),0,1)
stage-balance:
	mkdir -p $(CHECKS_HOME)/stage_balance
	echo 'set ::clock_tree_built $(BALANCE_TREE); source scripts/stage_balance.tcl' > $(CHECKS_HOME)/stage_balance/run.tcl
	SIGNOFF_MODE=func BALANCE_ODB=$(BALANCE_ODB) BALANCE_SDC=$(BALANCE_SDC) BALANCE_LIBS="$(BALANCE_LIBS)" \
	  BALANCE_SPEF=$(BALANCE_SPEF) BALANCE_REPORT=$(CHECKS_HOME)/stage_balance/report.txt \
	  $(OPENROAD_CHECK) $(CHECKS_HOME)/stage_balance/run.tcl

test-stage-balance:
	mkdir -p $(TEST_HOME)/stage_balance
	yosys -q -l $(TEST_HOME)/stage_balance/synth.log -p "read_verilog -sv tests/cases/stage_balance/unbalanced.sv; \
	  synth -flatten -top unbalanced; autoname; dfflibmap -liberty $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  abc -liberty $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib; opt_clean; \
	  write_verilog -noattr $(TEST_HOME)/stage_balance/unbalanced.v"
	NETLIST=$(TEST_HOME)/stage_balance/unbalanced.v ODB=$(TEST_HOME)/stage_balance/unbalanced.odb \
	  $(OPENROAD_CHECK) tests/cases/stage_balance/place.tcl > $(TEST_HOME)/stage_balance/place.log 2>&1
	if $(MAKE) --no-print-directory stage-balance BALANCE_ODB=$(TEST_HOME)/stage_balance/unbalanced.odb \
	    BALANCE_SDC=tests/cases/stage_balance/unbalanced.sdc BALANCE_LIBS=$(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    BALANCE_TREE=0 CHECKS_HOME=$(TEST_HOME) > $(TEST_HOME)/stage_balance.log 2>&1; then \
	  echo "test-stage-balance: FAIL, two unbalanced stages passed"; exit 1; fi
	grep -q '^alpha_stage1 .* over' $(TEST_HOME)/stage_balance.log || grep -q '^beta_stage1 .* over' $(TEST_HOME)/stage_balance.log
	echo "test-stage-balance: PASS, the unbalanced stages failed the check"

# RESTART FANOUT
# Every register of the restart path: the restart copies and the registers in their data pins' fan-in.
FANOUT_ODB ?= $(RESULTS)/6_final.odb
restart-fanout:
	mkdir -p $(CHECKS_HOME)/restart_fanout
	FANOUT_ODB=$(FANOUT_ODB) FANOUT_REPORT=$(CHECKS_HOME)/restart_fanout/report.txt \
	  $(OPENROAD_CHECK) scripts/restart_fanout.tcl

test-restart-fanout:
	mkdir -p $(TEST_HOME)
	GOOD_ODB=$(FANOUT_ODB) BAD_ODB=$(TEST_HOME)/restart_overload.odb $(OPENROAD_CHECK) tests/cases/restart_overload.tcl
	if $(MAKE) --no-print-directory restart-fanout FANOUT_ODB=$(TEST_HOME)/restart_overload.odb \
	    CHECKS_HOME=$(TEST_HOME) > $(TEST_HOME)/restart_fanout.log 2>&1; then \
	  echo "test-restart-fanout: FAIL, an overloaded restart copy passed"; exit 1; fi
	grep -q 'restart_copy_q.* copy .* over$$' $(TEST_HOME)/restart_fanout.log
	GOOD_ODB=$(FANOUT_ODB) BAD_ODB=$(TEST_HOME)/load_overload.odb $(OPENROAD_CHECK) tests/cases/load_overload.tcl
	if $(MAKE) --no-print-directory restart-fanout FANOUT_ODB=$(TEST_HOME)/load_overload.odb \
	    CHECKS_HOME=$(TEST_HOME)/load > $(TEST_HOME)/load_overload.log 2>&1; then \
	  echo "test-restart-fanout: FAIL, an overloaded copy of the load register passed"; exit 1; fi
	grep -q 'tref_load_q.* fan-in .* over$$' $(TEST_HOME)/load_overload.log
	echo "test-restart-fanout: PASS, the overloaded restart copy and the overloaded load register copy failed the check"

# INPUT PATHS
# Every signal input drives one buffer beside its pin. The paths from the inputs, setup at the slow
# corner and hold at the fast one, in each mode and one session each, at the grade's period. Without
# SPEF files the wires are estimated from placement, which is no sign-off figure.
# For example: make input-paths GRADE=btx128 INPUT_ODB=/path/to/6_final.odb INPUT_SPEF_SLOW= INPUT_SPEF_FAST=
INPUT_ODB ?= $(RESULTS)/6_final.odb
INPUT_SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/$(SLOW_CORNER).spef
INPUT_SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/$(FAST_CORNER).spef
INPUT_FUNC_SDC ?= $(FUNC_SDC)
INPUT_MODES ?= func shift
INPUT_CORNERS ?= slow fast
INPUT_TIMEOUT ?= 1800
.PHONY: input-paths test-input-paths
input-paths:
	rm -rf $(CHECKS_HOME)/input_paths
	mkdir -p $(CHECKS_HOME)/input_paths
	status=0; sessions=; \
	for mode in $(INPUT_MODES); do \
	  if [ $$mode = func ]; then sdc=$(INPUT_FUNC_SDC); else sdc=flow/btx_shift.sdc; fi; \
	  for corner in $(INPUT_CORNERS); do \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef="$(INPUT_SPEF_SLOW)"; \
	    else libs="$(FAST_LIBS)"; spef="$(INPUT_SPEF_FAST)"; fi; \
	    log=$(CHECKS_HOME)/input_paths/$$mode.$$corner.log; \
	    INPUT_ODB=$(INPUT_ODB) INPUT_SDC=$$sdc INPUT_LIBS="$$libs" INPUT_SPEF="$$spef" \
	      INPUT_MODE=$$mode INPUT_CORNER=$$corner INPUT_WORK=$(CHECKS_HOME)/input_paths \
	      timeout $(INPUT_TIMEOUT) $(OPENROAD_CHECK) scripts/input_paths.tcl > $$log 2>&1 || status=1; \
	    grep '^input paths: ' $$log || tail -n 5 $$log; \
	    sessions="$$sessions $$mode.$$corner"; \
	  done; \
	done; \
	$(PYTHON) scripts/input_paths.py --work $(CHECKS_HOME)/input_paths --sessions $$sessions \
	  | tee $(CHECKS_HOME)/input_paths/summary.txt || status=1; \
	exit $$status

# The bad inputs, made from the routed design: a pin buffer moved 100 um from its pin, a pin buffer
# taken out, the sign-off SPEF without the buffered nets, and a copy of the functional constraints in
# which the time reference arrives 8.0 ns after the clock, not 3.0 ns.
test-input-paths:
	rm -rf $(TEST_HOME)/input_paths_cases
	mkdir -p $(TEST_HOME)/input_paths_cases
	GOOD_ODB=$(INPUT_ODB) MOVED_ODB=$(TEST_HOME)/input_paths_cases/moved.odb \
	  BYPASSED_ODB=$(TEST_HOME)/input_paths_cases/bypassed.odb $(OPENROAD_CHECK) tests/cases/pin_buffer_faults.tcl
	if $(MAKE) --no-print-directory input-paths INPUT_ODB=$(TEST_HOME)/input_paths_cases/moved.odb INPUT_MODES=func \
	    INPUT_CORNERS=slow CHECKS_HOME=$(TEST_HOME) > $(TEST_HOME)/input_paths.moved.log 2>&1; then \
	  echo "test-input-paths: FAIL, a pin buffer 100 um from its pin passed"; exit 1; fi
	grep -q '^input paths: FAIL, 1 inputs .* (first tref_time\[0\] buffer .* um from the pin)$$' $(TEST_HOME)/input_paths.moved.log
	if $(MAKE) --no-print-directory input-paths INPUT_ODB=$(TEST_HOME)/input_paths_cases/bypassed.odb INPUT_MODES=func \
	    INPUT_CORNERS=slow CHECKS_HOME=$(TEST_HOME) > $(TEST_HOME)/input_paths.bypassed.log 2>&1; then \
	  echo "test-input-paths: FAIL, an input without its pin buffer passed"; exit 1; fi
	grep -q '^input paths: FAIL, 1 inputs .* (first ahb_hwdata\[0\] drives [0-9]* loads' $(TEST_HOME)/input_paths.bypassed.log
	$(PYTHON) tests/cases/spef_drop_buffered.py $(INPUT_SPEF_SLOW) $(TEST_HOME)/input_paths_cases/unbuffered.spef
	if $(MAKE) --no-print-directory input-paths INPUT_SPEF_SLOW=$(TEST_HOME)/input_paths_cases/unbuffered.spef INPUT_MODES=func \
	    INPUT_CORNERS=slow CHECKS_HOME=$(TEST_HOME) > $(TEST_HOME)/input_paths.unbuffered_spef.log 2>&1; then \
	  echo "test-input-paths: FAIL, a SPEF without the buffered nets passed"; exit 1; fi
	grep -q '^input-paths: FAIL, func slow: .* does not fit .* drivers on the buffered nets have no parasitics' \
	  $(TEST_HOME)/input_paths.unbuffered_spef.log
	sed -E 's/-max 3\.0 \$$tref_inputs$$/-max 8.0 $$tref_inputs/' flow/btx_common.sdc > $(TEST_HOME)/input_paths_cases/btx_common.sdc
	sed 's|^source flow/btx_common.sdc$$|source $(TEST_HOME)/input_paths_cases/btx_common.sdc|' $(FUNC_SDC) \
	  > $(TEST_HOME)/input_paths_cases/late_tref_func.sdc
	grep -q -- '-max 8.0 $$tref_inputs$$' $(TEST_HOME)/input_paths_cases/btx_common.sdc
	grep -q '^source $(TEST_HOME)/input_paths_cases/btx_common.sdc$$' $(TEST_HOME)/input_paths_cases/late_tref_func.sdc
	if $(MAKE) --no-print-directory input-paths INPUT_FUNC_SDC=$(TEST_HOME)/input_paths_cases/late_tref_func.sdc INPUT_MODES=func \
	    INPUT_CORNERS=slow CHECKS_HOME=$(TEST_HOME) > $(TEST_HOME)/input_paths.late_tref.log 2>&1; then \
	  echo "test-input-paths: FAIL, a time reference 8.0 ns late passed"; exit 1; fi
	grep -q '^func   slow   setup  tref_time  .* -[0-9.]*  .*VIOLATED$$' $(TEST_HOME)/input_paths.late_tref.log
	grep -q '^input-paths: FAIL, func slow: tref_[a-z]* setup slack -' $(TEST_HOME)/input_paths.late_tref.log
	echo "test-input-paths: PASS, the moved and the missing pin buffer, the SPEF without the buffered nets and the late time reference each failed the check"

# HAND-OFF VIEWS
# Built from the routed database and sign-off's extracted parasitics, into one folder, with logs
# and the raw abstract in its work folder. Each written SDC and each corner's Liberty views come
# from an OpenROAD session of their own.
# For example, release 3.0's: make handoff HANDOFF_RESULTS=/path/to/results/ihp-sg13g2/btx/base HANDOFF_SIGNOFF=/path/to/signoff/btx
.PHONY: handoff check-handoff test-check-handoff pin-table

# The views are of the routed database with the parasitics of its 115.2 MHz sign-off.
HANDOFF_DIR ?= build/handoff
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_SIGNOFF ?= build/signoff/btx
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SPEF_SLOW ?= $(HANDOFF_SIGNOFF)/parasitics/slow_1p08V_125C.spef
HANDOFF_SPEF_FAST ?= $(HANDOFF_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
HANDOFF_WORK = $(HANDOFF_DIR)/work
# Each grade's functional view and the shift view that both grades share, named after the project's
# SDC files. The Liberty views carry no period and serve both grades.
SDC_VIEWS = btx_func btx128_func btx_shift
TECH_LEF = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef
SC_LEF = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef
SLOW_CORNER = slow_1p08V_125C
FAST_CORNER = fast_1p32V_m40C
handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_GDS) --top btx --out $(HANDOFF_DIR)/btx.gds
	cp $(HANDOFF_SPEF_SLOW) $(HANDOFF_DIR)/btx_$(SLOW_CORNER).spef
	cp $(HANDOFF_SPEF_FAST) $(HANDOFF_DIR)/btx_$(FAST_CORNER).spef
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(OPENROAD_CHECK) scripts/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/layout.log; exit 1; }
	$(PYTHON) scripts/handoff_lef.py --abstract $(HANDOFF_WORK)/btx_abstract.lef --tech-lef $(TECH_LEF) --out $(HANDOFF_DIR)/btx.lef
	for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  if [ $$corner = $(SLOW_CORNER) ]; then libs="$(SLOW_LIBS)"; spef=$(HANDOFF_SPEF_SLOW); \
	  else libs="$(FAST_LIBS)"; spef=$(HANDOFF_SPEF_FAST); fi; \
	  for view in $(SDC_VIEWS); do \
	    log=$(HANDOFF_WORK)/sdc_$${view}_$$corner.log; \
	    HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODE=$${view##*_} HANDOFF_MODE_SDC=flow/$$view.sdc HANDOFF_CORNER=$$corner \
	      HANDOFF_LIBS="$$libs" HANDOFF_SPEF=$$spef HANDOFF_SDC=$(HANDOFF_DIR)/$${view}_$$corner.sdc \
	      $(OPENROAD_CHECK) scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	    tail -n 1 $$log; \
	  done; \
	done
	for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	  if [ $$corner = $(SLOW_CORNER) ]; then libs="$(SLOW_LIBS)"; spef=$(HANDOFF_SPEF_SLOW); \
	  else libs="$(FAST_LIBS)"; spef=$(HANDOFF_SPEF_FAST); fi; \
	  log=$(HANDOFF_WORK)/liberty_$$corner.log; \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS="$$libs" HANDOFF_SPEF=$$spef HANDOFF_CORNER=$$corner \
	    HANDOFF_CLOCK_SDC=$(HANDOFF_DIR)/btx_func_$$corner.sdc HANDOFF_LIBERTY=$(HANDOFF_DIR)/btx_$$corner \
	    $(OPENROAD_CHECK) scripts/handoff_liberty.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	  tail -n 2 $$log; \
	done

# HAND-OFF CHECK
# The LEF against the database's pins, the Liberty views against a full timing run of the
# routed block at each corner, the input pin loads of the slow views, and the written SDCs
# against the project's own mode files.
HANDOFF_TOLERANCE_NS ?= 0.010
# The LEF keeps release 1.1's outline and pins: the die frozen at RTL freeze and the committed pin table.
DIE_UM = 1802.10 1441.68
PIN_TABLE_COMMITTED ?= doc/pin_table.rst
PIN_LOAD_SLOW ?= $(HANDOFF_DIR)/btx_$(SLOW_CORNER)_max.lib $(HANDOFF_DIR)/btx_$(SLOW_CORNER)_min.lib
PIN_LOAD_FAST ?= $(HANDOFF_DIR)/btx_$(FAST_CORNER)_max.lib $(HANDOFF_DIR)/btx_$(FAST_CORNER)_min.lib
STA_CHECK = sta -exit -no_init -threads $(CHECK_THREADS)
check-handoff:
	mkdir -p $(CHECKS_HOME)/handoff
	status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; name=$(SLOW_CORNER); shapes=$(CHECKS_HOME)/handoff/pin_shapes.tsv; \
	  else libs="$(FAST_LIBS)"; name=$(FAST_CORNER); shapes=; fi; \
	  spef=$(HANDOFF_DIR)/btx_$$name.spef; \
	  CHECK_CLOCK_SDC=$(HANDOFF_DIR)/btx_func_$$name.sdc CHECK_ODB=$(HANDOFF_ODB) CHECK_LIBS="$$libs" CHECK_SPEF=$$spef \
	    CHECK_PIN_SHAPES=$$shapes CHECK_REPORT=$(CHECKS_HOME)/handoff/$$corner.block.tsv \
	    $(OPENROAD_CHECK) scripts/check_handoff_ports.tcl > $(CHECKS_HOME)/handoff/$$corner.block.log 2>&1 || status=1; \
	  CHECK_CLOCK_SDC=$(HANDOFF_DIR)/btx_func_$$name.sdc CHECK_LIBERTY_MAX=$(HANDOFF_DIR)/btx_$${name}_max.lib \
	    CHECK_LIBERTY_MIN=$(HANDOFF_DIR)/btx_$${name}_min.lib CHECK_NETLIST=$(HANDOFF_DIR)/btx.v \
	    CHECK_WORK=$(CHECKS_HOME)/handoff CHECK_REPORT=$(CHECKS_HOME)/handoff/$$corner.view.tsv \
	    $(STA_CHECK) scripts/check_handoff_ports.tcl > $(CHECKS_HOME)/handoff/$$corner.view.log 2>&1 || status=1; \
	  tail -q -n 1 $(CHECKS_HOME)/handoff/$$corner.block.log $(CHECKS_HOME)/handoff/$$corner.view.log; \
	  for view in $(SDC_VIEWS); do \
	    for source in project written; do \
	      if [ $$source = project ]; then sdc=flow/$$view.sdc; chosen=$${view##*_}; \
	      else sdc=$(HANDOFF_DIR)/$${view}_$$name.sdc; chosen=; fi; \
	      log=$(CHECKS_HOME)/handoff/$$view.$$corner.$$source.log; \
	      CHECK_ODB=$(HANDOFF_ODB) CHECK_LIBS="$$libs" CHECK_SPEF=$$spef CHECK_MODE=$$chosen CHECK_SDC=$$sdc \
	        CHECK_REPORT=$(CHECKS_HOME)/handoff/$$view.$$corner.$$source.tsv \
	        $(OPENROAD_CHECK) scripts/check_handoff_sdc.tcl > $$log 2>&1 || status=1; \
	      tail -n 1 $$log; \
	    done; \
	  done; \
	done; \
	$(PYTHON) scripts/check_handoff.py --views $(HANDOFF_DIR) --work $(CHECKS_HOME)/handoff \
	  --tolerance-ns $(HANDOFF_TOLERANCE_NS) --load slow $(PIN_LOAD_SLOW) --load fast $(PIN_LOAD_FAST) \
	  --pin-table $(PIN_TABLE_COMMITTED) --outline $(DIE_UM) \
	  | tee $(CHECKS_HOME)/handoff/report.txt || status=1; \
	exit $$status

# PIN TABLE
# The pin table of the integration notes, from the hand-off LEF with the input loads of the slow
# and the fast view. For example: make pin-table RUN=r11
PIN_TABLE_LIBERTY ?= $(HANDOFF_DIR)/btx_$(SLOW_CORNER)_max.lib
PIN_TABLE_LIBERTY_FAST ?= $(HANDOFF_DIR)/btx_$(FAST_CORNER)_max.lib
PIN_TABLE ?= doc/pin_table.rst
pin-table:
	$(if $(RUN),,$(error RUN must name the run whose views are read))
	$(PYTHON) scripts/pin_table.py --lef $(HANDOFF_DIR)/btx.lef --liberty $(PIN_TABLE_LIBERTY) \
	  --liberty-fast $(PIN_TABLE_LIBERTY_FAST) --run $(RUN) \
	  --out $(PIN_TABLE)

# The bad views: a LEF of the wrong size, the slow corner's Liberty given as the fast one, a shift
# SDC whose fabric clock has lost its port, a copy of the slow views in which sym_valid loads
# 0.5 pF, and, read with the good views, a committed pin table with tref_load moved. The heavy
# copy is read for pin loads alone, so that the slow view's timing stays as built.
test-check-handoff:
	rm -rf $(TEST_HOME)/handoff_views
	mkdir -p $(TEST_HOME)/handoff_views
	cp $(HANDOFF_DIR)/btx.lef $(HANDOFF_DIR)/btx.v $(HANDOFF_DIR)/btx_*.lib $(HANDOFF_DIR)/btx_*.sdc $(TEST_HOME)/handoff_views
	ln -s $(abspath $(HANDOFF_DIR))/btx_$(SLOW_CORNER).spef $(abspath $(HANDOFF_DIR))/btx_$(FAST_CORNER).spef $(TEST_HOME)/handoff_views
	sed -i -E 's/^  SIZE ([0-9.]+) BY/  SIZE 1\1 BY/' $(TEST_HOME)/handoff_views/btx.lef
	cp $(HANDOFF_DIR)/btx_$(SLOW_CORNER)_max.lib $(TEST_HOME)/handoff_views/btx_$(FAST_CORNER)_max.lib
	cp $(HANDOFF_DIR)/btx_$(SLOW_CORNER)_min.lib $(TEST_HOME)/handoff_views/btx_$(FAST_CORNER)_min.lib
	sed -i -E 's/^(create_clock -name clk_fabric -period [0-9.]+) .*/\1/' $(TEST_HOME)/handoff_views/btx_shift_$(SLOW_CORNER).sdc
	mkdir -p $(TEST_HOME)/handoff_views/heavy_pin
	for bound in max min; do \
	  sed -E '/^ *pin \("sym_valid"\)/,/^ *capacitance :/ s/^( *capacitance :) [0-9.eE+-]+;/\1 0.50000;/' \
	    $(HANDOFF_DIR)/btx_$(SLOW_CORNER)_$$bound.lib > $(TEST_HOME)/handoff_views/heavy_pin/btx_$(SLOW_CORNER)_$$bound.lib; \
	done
	sed -E 's/^(``tref_load`` +input +Metal3 +west +)[0-9]+\.[0-9]+/\1999.99/' $(PIN_TABLE_COMMITTED) > $(TEST_HOME)/handoff_views/pin_table.rst
	grep -q '^``tref_load`` .* 999.99 ' $(TEST_HOME)/handoff_views/pin_table.rst
	if $(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(TEST_HOME)/handoff_views CHECKS_HOME=$(TEST_HOME) \
	    PIN_LOAD_SLOW="$(TEST_HOME)/handoff_views/heavy_pin/btx_$(SLOW_CORNER)_max.lib $(TEST_HOME)/handoff_views/heavy_pin/btx_$(SLOW_CORNER)_min.lib" \
	    > $(TEST_HOME)/check_handoff.log 2>&1; then \
	  echo "test-check-handoff: FAIL, the bad views passed"; exit 1; fi
	grep -q '^  miss: LEF: size' $(TEST_HOME)/check_handoff.log
	grep -q '^  miss: LEF: size .* against the frozen outline 1802.1 x 1441.68$$' $(TEST_HOME)/check_handoff.log
	if $(PYTHON) scripts/check_handoff.py --views $(HANDOFF_DIR) --work $(TEST_HOME)/handoff --load slow $(PIN_LOAD_SLOW) \
	    --load fast $(PIN_LOAD_FAST) --pin-table $(TEST_HOME)/handoff_views/pin_table.rst --outline $(DIE_UM) \
	    > $(TEST_HOME)/check_handoff.pin_table.log 2>&1; then \
	  echo "test-check-handoff: FAIL, the moved pin in the table passed"; exit 1; fi
	grep -q "^  miss: pin table: \`\`tref_load\`\` centre along the edge (um) '999.99' to '620.25'$$" $(TEST_HOME)/check_handoff.pin_table.log
	grep -q '^  miss: Liberty fast:' $(TEST_HOME)/check_handoff.log
	grep -q '^  miss: SDC btx_shift slow: [0-9]* unconstrained endpoints written against' $(TEST_HOME)/check_handoff.log
	grep -q '^  miss: pin load slow: sym_valid 0.5000 pF over 0.020 pF$$' $(TEST_HOME)/check_handoff.log
	echo "test-check-handoff: PASS, the bad LEF, Liberty, SDC, pin load and pin table each failed the check"

# TRUNK CLONES
# The flow's own guard after the tree (flow/trunk_clones.tcl), on any database with a tree.
CLONE_ODB ?= $(RESULTS)/4_cts.odb
trunk-clones:
	mkdir -p $(CHECKS_HOME)/trunk_clones
	echo 'read_db $(CLONE_ODB); source flow/trunk_clones.tcl' > $(CHECKS_HOME)/trunk_clones/run.tcl
	$(OPENROAD_CHECK) $(CHECKS_HOME)/trunk_clones/run.tcl

test-trunk-clones:
	mkdir -p $(TEST_HOME)
	GOOD_ODB=$(CLONE_ODB) BAD_ODB=$(TEST_HOME)/trunk_clone.odb $(OPENROAD_CHECK) tests/cases/trunk_clone.tcl
	if $(MAKE) --no-print-directory trunk-clones CLONE_ODB=$(TEST_HOME)/trunk_clone.odb \
	    CHECKS_HOME=$(TEST_HOME) > $(TEST_HOME)/trunk_clones.log 2>&1; then \
	  echo "test-trunk-clones: FAIL, a cloned trunk repeater passed"; exit 1; fi
	grep -q 'cloned a trunk repeater' $(TEST_HOME)/trunk_clones.log
	echo "test-trunk-clones: PASS, the cloned trunk repeater failed the guard"

# REGISTER NETS
# A report, not a check: the registers of a unit farthest from the logic that they meet.
# For example: make register-nets NETS_ODB=build/flow/results/ihp-sg13g2/btx/base/3_place.odb
NETS_ODB ?= $(RESULTS)/3_place.odb
NETS_PATTERN ?= u_shaper/*
NETS_COUNT ?= 30
register-nets:
	mkdir -p $(CHECKS_HOME)/register_nets
	NETS_ODB=$(NETS_ODB) NETS_PATTERN='$(NETS_PATTERN)' NETS_COUNT=$(NETS_COUNT) \
	  NETS_REPORT=$(CHECKS_HOME)/register_nets/report.txt $(OPENROAD_CHECK) scripts/register_nets.tcl

# PATH EXCERPTS
# A report for run records, not a check: in each mode, the worst setup path of each path group at
# the slow corner and the worst hold path at the fast corner, copied from sign-off's reports.
EXCERPTS ?= $(CHECKS_HOME)/path_excerpts.txt
.PHONY: path-excerpts
path-excerpts:
	$(PYTHON) scripts/path_excerpts.py --signoff-out $(SIGNOFF_OUT) --slow-corner $(SLOW_CORNER) \
	  --fast-corner $(FAST_CORNER) --out $(EXCERPTS)

# SEED ZERO PROOF
# The descriptor queue's seed zero flag against a zero seed sum, for every operand, from the RTL as
# written. The bad input drops the carry into the lowest bit.
.PHONY: proof-seed-zero test-proof-seed-zero
SEED_ZERO_RTL ?= rtl/btx_desc_queue.sv
proof-seed-zero:
	$(PYTHON) scripts/prove_seed_zero.py --rtl $(SEED_ZERO_RTL) --work $(CHECKS_HOME)/seed_zero

test-proof-seed-zero:
	mkdir -p $(TEST_HOME)/seed_zero
	sed 's/^\(  assign seed_carry = {rate\[30:0\] | work_hi_q\[30:0\], \)work_lo_q\[15\]};$$/\11'"'"'b0};/' \
	  rtl/btx_desc_queue.sv > $(TEST_HOME)/seed_zero/btx_desc_queue.sv
	grep -q "^  assign seed_carry = .*, 1'b0};$$" $(TEST_HOME)/seed_zero/btx_desc_queue.sv
	if $(PYTHON) scripts/prove_seed_zero.py --rtl $(TEST_HOME)/seed_zero/btx_desc_queue.sv --work $(TEST_HOME)/seed_zero/work \
	    > $(TEST_HOME)/seed_zero.log 2>&1; then \
	  echo "test-proof-seed-zero: FAIL, a zero test without the carry in was proved"; exit 1; fi
	grep -q '^seed zero proof: FAIL, a counterexample is in ' $(TEST_HOME)/seed_zero.log
	echo "test-proof-seed-zero: PASS, the zero test without the carry in failed the proof"

# TESTBENCH PHASE WALK
# The bench's own phase-walk assertion (+walk) fails a run whose bus transfers miss a bin of the
# sample period. The good input is the bus run as the design file gives it, at 7.8125 ns; the bad
# input is a fabric clock of exactly 20 ns against a sample clock of 10 ns, which has one alignment.
BENCH_WALK_HOME = $(TEST_HOME)/bench_walk
BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_BUS_RUN = $(shell $(PYTHON) -c "import json; print([a for a in json.load(open('design.json'))['bench']['plusargs'] if a.startswith('+test=bus ')][0])")
test-bench-walk: bench-source
	rm -rf $(BENCH_WALK_HOME)
	mkdir -p $(BENCH_WALK_HOME)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module btx_tb -o bench \
	  --Mdir $(BENCH_WALK_HOME)/obj -j $(CHECK_THREADS) $(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(BENCH_RTL) $(BENCH_TB) \
	  > $(BENCH_WALK_HOME)/build.log 2>&1
	$(BENCH_WALK_HOME)/obj/bench $(BENCH_BUS_RUN) +period_ns=7.8125 > $(BENCH_WALK_HOME)/good.log 2>&1
	grep -q '^phase walk: .*bus transfers in 32 and' $(BENCH_WALK_HOME)/good.log
	grep -qx 'BENCH PASS' $(BENCH_WALK_HOME)/good.log
	! grep -q 'BENCH FAIL' $(BENCH_WALK_HOME)/good.log
	$(BENCH_WALK_HOME)/obj/bench +test=bus +walk +period_ns=10.0 > $(BENCH_WALK_HOME)/bad.log 2>&1
	grep -q '^BENCH FAIL: phase walk: bus transfers fell in only 1 of 32 bins' $(BENCH_WALK_HOME)/bad.log
	grep -qx 'BENCH FAIL' $(BENCH_WALK_HOME)/bad.log
	echo "test-bench-walk: PASS, the bus run walks all 32 bins at 7.8125 ns and the phase walk fails on one alignment"

clean:
	rm -rf $(WORK_HOME)

# BENCH SOURCES
# The testbench files are locked, so the tests added since release 3.0 are patches in tests/bench/,
# applied in name order to a copy under build/bench/tb that design.json names. Files whose content
# did not change keep their dates, so later steps rerun only on a real change.
BENCH_HOME ?= build/bench
BENCH_PATCHES = $(sort $(wildcard tests/bench/*.patch))
.PHONY: bench-source
bench-source:
	rm -rf $(BENCH_HOME)/tb.new
	mkdir -p $(BENCH_HOME)
	cp -r tb $(BENCH_HOME)/tb.new
	for patch in $(BENCH_PATCHES); do \
	  patch -p2 --quiet --no-backup-if-mismatch -d $(BENCH_HOME)/tb.new < $$patch || exit 1; \
	done
	mkdir -p $(BENCH_HOME)/tb
	rsync -rc --delete $(BENCH_HOME)/tb.new/ $(BENCH_HOME)/tb/
	rm -rf $(BENCH_HOME)/tb.new
	echo "bench-source: $(words $(BENCH_PATCHES)) patches applied in $(BENCH_HOME)/tb"

# CASE DATA
# The model's test, then its generator into a scratch folder. Every case file that it writes must
# equal the committed one, and every committed case file must be written.
CASES_HOME ?= build/cases
CASES_COMMITTED ?= tests/cases
.PHONY: cases test-cases
cases:
	rm -rf $(CASES_HOME)
	mkdir -p $(CASES_HOME)
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --out $(CASES_HOME) > $(CASES_HOME)/generator.log
	status=0; \
	for file in $(CASES_HOME)/*.hex; do \
	  name=$${file##*/}; \
	  if [ ! -f $(CASES_COMMITTED)/$$name ]; then echo "cases: $$name is not in $(CASES_COMMITTED)"; status=1; \
	  elif ! cmp -s $$file $(CASES_COMMITTED)/$$name; then echo "cases: $$name differs from $(CASES_COMMITTED)"; status=1; fi; \
	done; \
	for file in $(CASES_COMMITTED)/*.hex; do \
	  [ -f $(CASES_HOME)/$${file##*/} ] || { echo "cases: $$file is not written by the generator"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "cases: the $$(ls $(CASES_HOME)/*.hex | wc -l) case files equal $(CASES_COMMITTED)"; \
	exit $$status

# The bad input is a copy of the committed case files with one sample changed.
test-cases:
	rm -rf $(TEST_HOME)/cases
	mkdir -p $(TEST_HOME)/cases
	cp tests/cases/*.hex $(TEST_HOME)/cases/
	sed -i '3y/0123456789abcdef/123456789abcdef0/' $(TEST_HOME)/cases/invert_params_sample.hex
	! cmp -s tests/cases/invert_params_sample.hex $(TEST_HOME)/cases/invert_params_sample.hex
	if $(MAKE) --no-print-directory cases CASES_COMMITTED=$(TEST_HOME)/cases CASES_HOME=$(TEST_HOME)/cases_written \
	    > $(TEST_HOME)/cases.log 2>&1; then \
	  echo "test-cases: FAIL, a changed case file passed"; exit 1; fi
	grep -qx 'cases: invert_params_sample.hex differs from $(TEST_HOME)/cases' $(TEST_HOME)/cases.log
	echo "test-cases: PASS, the changed case file failed the comparison"


# SIGN-OFF
# Builds the layout from the sources and signs off both grades side by side, then runs the project's
# own checks on the routed database, those that depend on the period once for each grade, with
# sign-off's extracted parasitics. Every step runs even if one fails. With RELEASE=1 the sign-off
# runs also hold the release bars, so nothing may be open. With RECORD=1 they renew
# runs/signoff.csv instead, which sign-off does only without the release bars.
SIGNOFF_OUT ?= build/signoff/$(GRADE)
SIGNOFF_JOBS = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))
RELEASED_GRADES ?= btx btx128
.PHONY: signoff
signoff: finish bench-source
	mkdir -p build/signoff
	status=0; pids=; \
	for grade in $(GRADES); do \
	  bars=; if [ -n "$(RELEASE)" ] && [[ " $(RELEASED_GRADES) " == *" $$grade "* ]]; then bars=--release; fi; \
	  if [ -n "$(RECORD)" ]; then bars=--record; fi; \
	  signoff run signoff/$$grade.toml $$bars -j $(SIGNOFF_JOBS) > build/signoff/$$grade.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do echo "== sign-off $$grade"; tail -n 3 build/signoff/$$grade.log; done; \
	for grade in $(GRADES); do \
	  spef=build/signoff/$$grade/parasitics; \
	  grade_make="$(MAKE) --no-print-directory GRADE=$$grade CHECKS_HOME=$(CHECKS_HOME)/$$grade"; \
	  $$grade_make path-excerpts || status=1; \
	  $$grade_make input-paths || status=1; \
	  $$grade_make clock-report CLOCK_SPEF_SLOW=$$spef/$(SLOW_CORNER).spef CLOCK_SPEF_FAST=$$spef/$(FAST_CORNER).spef || status=1; \
	  $$grade_make stage-balance BALANCE_SPEF=$$spef/$(SLOW_CORNER).spef || status=1; \
	  $$grade_make power-breakdown POWER_SIGNOFF=build/signoff/$$grade || status=1; \
	done; \
	for check in proof-seed-zero scan-shift four-state no-topmetal2 utilization restart-fanout unit-picture handoff check-handoff; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# RELEASE
# The release bars on the design that make signoff built, for each released grade, in folders of
# their own so that the sign-off runs' reports stay.
.PHONY: release
release: bench-source
	status=0; \
	for grade in $(RELEASED_GRADES); do \
	  signoff run signoff/$$grade.toml --release --out build/signoff/release-$$grade -j $(NUM_CORES) || status=1; \
	done; \
	exit $$status


# LANDING CHECKS
.PHONY: ci test
ci:
	bash scripts/ci.sh

test: ci
