# Placement, scan chains and repair
PLACE_DENSITY ?= 0.55
PLACE_TIMING_DRIVEN ?= 1

.PHONY: place place-global place-report

place: $(BUILD)/3_place.odb

place-global: $(BUILD)/3_3_scan.odb

# Slice registers
$(BUILD)/3_1_slices.odb: $(BUILD)/2_floorplan.odb flow/slices.py
	$(OPENROAD_PYTHON) -exit flow/slices.py $< $@ $(REPORTS)/slice_targets.csv > $(LOGS)/3_1_slices.log

# Global placement
$(BUILD)/3_2_gpl.odb: $(BUILD)/3_1_slices.odb flow/place.tcl constraints/func.sdc
	DESIGN_DIR=$(BUILD) PLACE_DENSITY=$(PLACE_DENSITY) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) \
	  $(OPENROAD) flow/place.tcl -log $(LOGS)/3_2_gpl.log

# Scan chains
$(BUILD)/3_3_scan.odb: $(BUILD)/3_2_gpl.odb flow/scan_stitch.py
	$(OPENROAD_PYTHON) -exit flow/scan_stitch.py $< $@ $(REPORTS)/scan_chains.txt > $(LOGS)/3_3_scan.log

# Detailed placement and repair, writing 3_4_dpl.odb, 3_5_repair.odb and the place_*.rpt reports on the way
$(BUILD)/3_place.odb: $(BUILD)/3_3_scan.odb flow/repair.tcl flow/fanout.tcl constraints/func.sdc
	DESIGN_DIR=$(BUILD) $(OPENROAD) flow/repair.tcl -log $(LOGS)/3_4_repair.log

# Reports
place-report: $(BUILD)/3_place.odb
	$(OPENROAD_PYTHON) -exit flow/slice_report.py $< $(REPORTS)/slice_targets.csv $(REPORTS)/place_slices.rpt
	cat $(REPORTS)/place_timing.rpt
	head -3 $(REPORTS)/scan_chains.txt
