# Pompano-RSZ implementation flow
LANES ?= 2
BUILD := build/pompano_rsz
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
RTL_FILES := $(shell cat flow/rtl_files.txt)
# Threads of the OpenROAD runs started here and of the repair passes' extractions. The stage
# scripts that source flow/common.tcl (tree, routing, repair passes), and the view and skew
# scripts, set the same 8 threads for themselves. The router's results depend on the count.
THREADS := 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS)

export LANES THREADS

.PHONY: synth floorplan channels FORCE

# Synthesis
# The lane count is kept in a file that changes only with LANES, so that a
# new count reruns synthesis.
synth: $(BUILD)/1_synth.v

$(BUILD)/objects/lanes: FORCE
	mkdir -p $(@D)
	echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(BUILD)/1_synth.v: flow/synth.tcl flow/rtl_files.txt $(RTL_FILES) $(BUILD)/objects/lanes
	mkdir -p $(LOGS) $(REPORTS)
	yosys -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null

# Floorplan, macros, pins and power grid
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/common.tcl
	$(OPENROAD) flow/floorplan.tcl -log $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_floorplan.odb flow/macros.py
	$(OPENROAD_PYTHON) flow/macros.py $< $@ > $(LOGS)/2_2_macros.log

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb flow/pins.py
	$(OPENROAD_PYTHON) flow/pins.py $< $@ > $(LOGS)/2_3_pins.log

$(BUILD)/2_floorplan.odb: $(BUILD)/2_3_pins.odb flow/pdn.tcl flow/common.tcl $(wildcard flow/scan_replace.tcl)
	$(OPENROAD) flow/pdn.tcl -log $(LOGS)/2_4_pdn.log

# Channel check: quick placement and global route, with pictures
channels: $(BUILD)/2_floorplan.odb flow/channels.tcl flow/common.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) flow/channels.tcl -log $(LOGS)/channels.log

-include flow/place.mk
-include flow/route.mk
-include tests/scan/scan.mk

# Four-state reset check, and its self-test on an undriven output
XPROP_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: xprop
xprop: tests/xprop/xprop_tb.sv $(RTL_FILES)
	mkdir -p build/xprop
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o build/xprop/check -s xprop_tb tests/xprop/xprop_tb.sv $(RTL_FILES) $(XPROP_MODELS) > build/xprop/build.log 2>&1
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DXPROP_SELFTEST -o build/xprop/selftest -s xprop_tb tests/xprop/xprop_tb.sv $(RTL_FILES) $(XPROP_MODELS) >> build/xprop/build.log 2>&1
	vvp -n build/xprop/check > build/xprop/check.log
	grep -qx "XPROP PASS" build/xprop/check.log
	vvp -n build/xprop/selftest > build/xprop/selftest.log
	grep -q "^XPROP FAIL" build/xprop/selftest.log
	@echo "xprop: passes, and fails on the self-test input"

# Stage counts of the BIST token delay, asserted in the lane units, and their
# self-test on a copy of the RTL whose normalizer count is one too high
STAGES := build/stages
STAGES_MODELS := tests/scan/sg13g2_slgcp_1.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
STAGES_BENCH := tb/rsz_tb_pkg.sv tb/rsz_tb_reset_window.sv tb/rsz_tb_axil_master.sv tb/rsz_tb_dma_sink.sv tb/pompano_rsz_tb.sv
STAGES_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module pompano_rsz_tb

.PHONY: stages
stages: $(RTL_FILES) $(STAGES_BENCH)
	rm -rf $(STAGES)
	mkdir -p $(STAGES)/rtl
	cp $(RTL_FILES) $(STAGES)/rtl/
	sed -i 's/NORMALIZE_STAGES = 4;/NORMALIZE_STAGES = 5;/' $(STAGES)/rtl/rsz_pkg.sv
	grep -q "NORMALIZE_STAGES = 5;" $(STAGES)/rtl/rsz_pkg.sv
	$(STAGES_VERILATOR) -Mdir $(STAGES)/check $(STAGES_MODELS) $(RTL_FILES) $(STAGES_BENCH) > $(STAGES)/build.log 2>&1
	$(STAGES_VERILATOR) -Mdir $(STAGES)/selftest $(STAGES_MODELS) $(addprefix $(STAGES)/rtl/,$(notdir $(RTL_FILES))) \
	  $(STAGES_BENCH) >> $(STAGES)/build.log 2>&1
	$(STAGES)/check/Vpompano_rsz_tb +test=narrow > $(STAGES)/check.log 2>&1
	! grep -q "Assertion failed" $(STAGES)/check.log
	grep -qx "BENCH PASS" $(STAGES)/check.log
	! $(STAGES)/selftest/Vpompano_rsz_tb +test=narrow > $(STAGES)/selftest.log 2>&1
	grep -m 1 "Assertion failed in .*u_normalize" $(STAGES)/selftest.log
	@echo "stages: passes, and fails with the normalizer's stage count one too high"

# AXI4-Lite latency and channel checks, and their self-test on a copy of the register file
# without the read-address register, where the read word follows ARADDR one cycle after
# the handshake. Both builds run side by side, and at -O0 because they are used once.
REGFILE := build/regfile_latency
REGFILE_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module pompano_rsz_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: regfile-latency
regfile-latency: $(RTL_FILES) $(STAGES_BENCH)
	rm -rf $(REGFILE)
	mkdir -p $(REGFILE)/rtl
	cp $(RTL_FILES) $(REGFILE)/rtl/
	sed -i -e 's/^      read_address <= s_axil_araddr\[11:2\];$$//' \
	  -e 's/^  logic \[11:2\] read_address;$$/&\n  assign read_address = s_axil_araddr[11:2];/' $(REGFILE)/rtl/rsz_regfile.sv
	grep -q "^  assign read_address = s_axil_araddr\[11:2\];$$" $(REGFILE)/rtl/rsz_regfile.sv
	! grep -q "read_address <=" $(REGFILE)/rtl/rsz_regfile.sv
	$(REGFILE_VERILATOR) -Mdir $(REGFILE)/check $(STAGES_MODELS) $(RTL_FILES) $(STAGES_BENCH) \
	  > $(REGFILE)/check_build.log 2>&1 & check=$$!; \
	$(REGFILE_VERILATOR) -Mdir $(REGFILE)/selftest $(STAGES_MODELS) $(addprefix $(REGFILE)/rtl/,$(notdir $(RTL_FILES))) \
	  $(STAGES_BENCH) > $(REGFILE)/selftest_build.log 2>&1 & selftest=$$!; \
	wait $$check; check_status=$$?; wait $$selftest; selftest_status=$$?; \
	test $$check_status -eq 0 -a $$selftest_status -eq 0
	$(REGFILE)/check/Vpompano_rsz_tb +test=axil > $(REGFILE)/check.log 2>&1
	! grep -q "Assertion failed" $(REGFILE)/check.log
	grep -qx "BENCH PASS" $(REGFILE)/check.log
	$(REGFILE)/selftest/Vpompano_rsz_tb +test=axil > $(REGFILE)/selftest.log 2>&1 || true
	grep -qx "BENCH FAIL" $(REGFILE)/selftest.log || grep -q "Assertion failed" $(REGFILE)/selftest.log
	grep -m 1 "^ERROR\|Assertion failed" $(REGFILE)/selftest.log
	@echo "regfile-latency: passes, and fails with the read address taken a cycle after the handshake"

# Landing checks
SIGNOFF_CONFIG := signoff/pompano_rsz.toml
PLACED := $(BUILD)/3_3_scan.odb
CHECK_CASES := pins orientation keepout chain outline

.PHONY: test model-test function place-gate early floorplan-check
test: model-test xprop stages regfile-latency function place-gate early floorplan-check
	@echo "1 passed, 0 failed: landing checks"

model-test:
	python3 -m unittest discover -s model/tests
	python3 model/make_cases.py --check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 8

place-gate: $(PLACED)
	CHECK_ODB=$(PLACED) $(OPENROAD) flow/check_placed.tcl -log $(LOGS)/check_placed.log > /dev/null
	! CHECK_ODB=$(PLACED) CHECK_SDC=tests/cases/flow_checks/unmatched.sdc $(OPENROAD) flow/check_placed.tcl -log $(LOGS)/check_placed_selftest.log > /dev/null
	grep -q "FLW-0901" $(LOGS)/check_placed_selftest.log
	mkdir -p $(BUILD)/objects
	grep -v "s_axis_tready" constraints/func.sdc > $(BUILD)/objects/unconstrained_port.sdc
	test $$(grep -c "s_axis_tready" constraints/func.sdc) -eq 2
	! CHECK_ODB=$(PLACED) CHECK_SDC=$(BUILD)/objects/unconstrained_port.sdc $(OPENROAD) flow/check_placed.tcl -log $(LOGS)/check_placed_port.log > /dev/null
	grep -q "FLW-0902" $(LOGS)/check_placed_port.log
	grep -q "CHECK FAIL: s_axis_tready is unconstrained" $(LOGS)/check_placed_port.log
	@echo "place-gate: passes, and fails on a constraint that matches nothing and on an output port without a delay"

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out build/signoff/ci_early -j 8

floorplan-check: $(PLACED)
	$(OPENROAD_PYTHON) -exit flow/check_floorplan.py $(PLACED) $(REPORTS)/synth_area.txt > $(LOGS)/check_floorplan.log
	for damage in $(CHECK_CASES); do \
	  if $(OPENROAD_PYTHON) -exit flow/check_floorplan.py $(PLACED) $(REPORTS)/synth_area.txt --break $$damage > $(LOGS)/check_floorplan_$$damage.log 2>&1; then \
	    echo "floorplan check missed the damaged $$damage"; exit 1; \
	  fi; \
	  grep -q "^FAIL" $(LOGS)/check_floorplan_$$damage.log || { echo "floorplan check crashed on $$damage"; exit 1; }; \
	done
	@echo "floorplan-check: passes, and fails on every damaged copy"

# Hand-off views: GDS, LEF, Liberty at both corners with their derate commands, netlist, SPEF and SDC
# They are written from the routed build as it stands and never remake it, because
# any newer flow script would otherwise rerun the whole flow first.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func scan_shift

.PHONY: views views-check views-update views-notes
views:
	test -f $(BUILD)/6_final.odb -a -f $(BUILD)/6_final.gds -a -f $(BUILD)/6_final_slow.spef -a -f $(BUILD)/6_final_fast.spef
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl -log $(LOGS)/views_$$corner.log > /dev/null || exit 1; \
	  $(PYTHON_EXE) flow/views_arcs.py --nominal $(BUILD)/objects/views_nominal_$$corner.lib \
	    --register $(BUILD)/objects/views_register_$$corner.lib --reset $(BUILD)/objects/views_reset_$$corner.lib \
	    --ports $(BUILD)/objects/views_gated_$$corner.txt --output $(BUILD)/objects/views_arcs_$$corner.lib || exit 1; \
	  $(PYTHON_EXE) flow/views_derate.py --nominal $(BUILD)/objects/views_arcs_$$corner.lib \
	    --slacks $(BUILD)/objects/views_derate_$$corner.txt --output $(VIEWS)/pompano_rsz_$$corner.lib || exit 1; \
	done
	cp constraints/model_derate.sdc $(VIEWS)/pompano_rsz_derate.sdc
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl -log $(LOGS)/views_$$mode.log > /dev/null || exit 1; \
	done
	$(OPENROAD_PYTHON) -exit flow/views_lef.py $(BUILD)/6_final.odb $(BUILD)/objects/views_abstract.lef $(VIEWS)/pompano_rsz.lef > $(LOGS)/views_lef.log
	tail -1 $(LOGS)/views_lef.log

# Committed copies of the LEF and the Liberty models, which sign-off compares with a fresh build
views-update: views
	cp $(VIEWS)/pompano_rsz.lef $(VIEWS)/pompano_rsz_slow.lib $(VIEWS)/pompano_rsz_fast.lib views/

# Skew allowed between the two clock pins, from the worst slack of the paths between the
# clocks on the routed layout, each corner in a session of its own
.PHONY: clock-pin-skew
clock-pin-skew:
	for corner in $(VIEW_CORNERS); do \
	  SKEW_CORNER=$$corner $(OPENROAD) flow/clock_pin_skew.tcl -log $(LOGS)/clock_pin_skew_$$corner.log > /dev/null || exit 1; \
	done
	cat $(REPORTS)/clock_pin_skew_slow.rpt $(REPORTS)/clock_pin_skew_fast.rpt

# Figures for the integration notes, after views-check
views-notes:
	$(PYTHON_EXE) flow/views_notes.py --build $(BUILD) --output $(REPORTS)/integration_figures.rpt

# Read-back of the views
# Each check is then run once on a bad input and must fail: an abstract without
# one pin, the other corner's timing, the other corner's model, the model as
# write_timing_model wrote it, and the model timed without the derate commands.
VIEW_TIMING = $(OPENROAD) flow/views_timing.tcl
MODEL_DERATE := $(VIEWS)/pompano_rsz_derate.sdc
views-check:
	$(PYTHON_EXE) flow/check_gds_layers.py $(VIEWS)/pompano_rsz.gds pompano_rsz > $(REPORTS)/views_gds_layers.rpt
	$(PYTHON_EXE) flow/views_check.py --lef $(VIEWS)/pompano_rsz.lef --gds $(VIEWS)/pompano_rsz.gds \
	  --netlist $(VIEWS)/pompano_rsz.v --top pompano_rsz > $(REPORTS)/views_check.rpt
	$(PYTHON_EXE) flow/views_compare.py wrapper $(VIEWS)/pompano_rsz.v $(BUILD)/objects/views_wrapper.v
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS)/pompano_rsz_$$mode.sdc VIEW_REPORT=$(REPORTS)/views_$${mode}_$$corner.rpt \
	      $(VIEW_TIMING) -log $(LOGS)/views_$${mode}_$$corner.log > /dev/null || exit 1; \
	  done; \
	  VIEW_PORTS=1 VIEW_CORNER=$$corner VIEW_SDC=$(BUILD)/objects/views_model_$$corner.sdc \
	    VIEW_REPORT=$(REPORTS)/views_ports_block_$$corner.rpt $(VIEW_TIMING) -log $(LOGS)/views_ports_block_$$corner.log > /dev/null || exit 1; \
	  VIEW_PORTS=1 VIEW_CORNER=$$corner VIEW_SDC=$(BUILD)/objects/views_model_$$corner.sdc \
	    VIEW_MODEL=$(VIEWS)/pompano_rsz_$$corner.lib VIEW_DERATE=$(MODEL_DERATE) VIEW_WRAPPER=$(BUILD)/objects/views_wrapper.v \
	    VIEW_REPORT=$(REPORTS)/views_ports_model_$$corner.rpt $(VIEW_TIMING) -log $(LOGS)/views_ports_model_$$corner.log > /dev/null || exit 1; \
	  $(PYTHON_EXE) flow/views_compare.py model --liberty $(VIEWS)/pompano_rsz_$$corner.lib --derate $(MODEL_DERATE) \
	    --block $(REPORTS)/views_ports_block_$$corner.rpt --model $(REPORTS)/views_ports_model_$$corner.rpt \
	    > $(REPORTS)/views_model_$$corner.rpt || { cat $(REPORTS)/views_model_$$corner.rpt; exit 1; }; \
	done
	$(PYTHON_EXE) flow/views_compare.py slack --flow $(REPORTS)/final_timing.rpt \
	  slow=$(REPORTS)/views_func_slow.rpt fast=$(REPORTS)/views_func_fast.rpt > $(REPORTS)/views_slack.rpt
	cat $(REPORTS)/views_check.rpt $(REPORTS)/views_slack.rpt $(REPORTS)/views_model_slow.rpt $(REPORTS)/views_model_fast.rpt
	@echo "views-check: passes; self-tests follow"
	sed '/^  PIN scan_in\[0\]$$/,/^  END scan_in\[0\]$$/d' $(VIEWS)/pompano_rsz.lef > $(BUILD)/objects/views_broken.lef
	! $(PYTHON_EXE) flow/views_check.py --lef $(BUILD)/objects/views_broken.lef --gds $(VIEWS)/pompano_rsz.gds \
	  --netlist $(VIEWS)/pompano_rsz.v --top pompano_rsz > $(LOGS)/views_check_selftest.log
	grep "^FAIL" $(LOGS)/views_check_selftest.log
	! VIEW_LEF=$(BUILD)/objects/views_broken.lef VIEW_CORNER=slow VIEW_SDC=$(BUILD)/objects/views_model_slow.sdc \
	  VIEW_MODEL=$(VIEWS)/pompano_rsz_slow.lib VIEW_DERATE=$(MODEL_DERATE) VIEW_WRAPPER=$(BUILD)/objects/views_wrapper.v \
	  VIEW_REPORT=$(BUILD)/objects/views_broken.rpt $(VIEW_TIMING) -log $(LOGS)/views_lef_selftest.log > /dev/null
	grep "^abstract" $(LOGS)/views_lef_selftest.log
	! $(PYTHON_EXE) flow/views_compare.py slack --flow $(REPORTS)/final_timing.rpt \
	  slow=$(REPORTS)/views_func_fast.rpt fast=$(REPORTS)/views_func_slow.rpt > $(LOGS)/views_slack_selftest.log
	grep FAIL $(LOGS)/views_slack_selftest.log
	! $(PYTHON_EXE) flow/views_compare.py model --liberty $(VIEWS)/pompano_rsz_fast.lib --derate $(MODEL_DERATE) \
	  --block $(REPORTS)/views_ports_block_slow.rpt --model $(REPORTS)/views_ports_model_fast.rpt > $(LOGS)/views_model_selftest.log
	tail -1 $(LOGS)/views_model_selftest.log
	VIEW_PORTS=1 VIEW_CORNER=slow VIEW_SDC=$(BUILD)/objects/views_model_slow.sdc \
	  VIEW_MODEL=$(BUILD)/objects/views_nominal_slow.lib VIEW_DERATE=$(MODEL_DERATE) VIEW_WRAPPER=$(BUILD)/objects/views_wrapper.v \
	  VIEW_REPORT=$(BUILD)/objects/views_nominal_slow.rpt $(VIEW_TIMING) -log $(LOGS)/views_nominal_selftest.log > /dev/null
	! $(PYTHON_EXE) flow/views_compare.py model --liberty $(BUILD)/objects/views_nominal_slow.lib --derate $(MODEL_DERATE) \
	  --block $(REPORTS)/views_ports_block_slow.rpt --model $(BUILD)/objects/views_nominal_slow.rpt > $(LOGS)/views_nominal_compare.log
	tail -1 $(LOGS)/views_nominal_compare.log
	VIEW_PORTS=1 VIEW_CORNER=slow VIEW_SDC=$(BUILD)/objects/views_model_slow.sdc \
	  VIEW_MODEL=$(VIEWS)/pompano_rsz_slow.lib VIEW_DERATE=/dev/null VIEW_WRAPPER=$(BUILD)/objects/views_wrapper.v \
	  VIEW_REPORT=$(BUILD)/objects/views_without_derate_slow.rpt $(VIEW_TIMING) -log $(LOGS)/views_without_derate_selftest.log > /dev/null
	! $(PYTHON_EXE) flow/views_compare.py model --liberty $(VIEWS)/pompano_rsz_slow.lib --derate $(MODEL_DERATE) \
	  --block $(REPORTS)/views_ports_block_slow.rpt --model $(BUILD)/objects/views_without_derate_slow.rpt > $(LOGS)/views_without_derate_compare.log
	tail -1 $(LOGS)/views_without_derate_compare.log
	! $(PYTHON_EXE) flow/views_arcs.py --nominal $(BUILD)/objects/views_register_slow.lib \
	  --register $(BUILD)/objects/views_nominal_slow.lib --reset $(BUILD)/objects/views_reset_slow.lib \
	  --ports $(BUILD)/objects/views_gated_slow.txt --output $(BUILD)/objects/views_arcs_broken.lib > $(LOGS)/views_arcs_selftest.log
	grep -m 1 "^FAIL" $(LOGS)/views_arcs_selftest.log
	@echo "views-check: fails on a missing pin, on swapped corners, on the other corner's model, on the model without its derate step, on the model without the derate commands, and the arcs step on a first model that is not the latest"

# Layout picture of the routed block
.PHONY: picture
picture: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl -log $(LOGS)/picture.log

# Whole sign-off: every stage from a clean build, the sign-off command, and the project's own checks
.PHONY: signoff
signoff: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --record > $(LOGS)/signoff.log 2>&1 || status=1; \
	tail -80 $(LOGS)/signoff.log; \
	$(MAKE) reports-final || status=1; \
	$(MAKE) stage-reports || status=1; \
	$(OPENROAD_PYTHON) -exit flow/slice_report.py $(BUILD)/6_final.odb $(REPORTS)/slice_targets.csv $(REPORTS)/final_slices.rpt || status=1; \
	$(MAKE) xprop || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) views-notes || status=1; \
	$(MAKE) picture || status=1; \
	exit $$status
