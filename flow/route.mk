# Clock trees, routing, fill and stream-out
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3
SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist

.PHONY: cts route eco eco2 final reports-final

# Clock trees and post-tree repair
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_1_tree.odb: $(BUILD)/3_place.odb flow/tree.tcl flow/common.tcl constraints/func.sdc
	$(OPENROAD) flow/tree.tcl -log $(LOGS)/4_1_tree.log

$(BUILD)/4_cts.odb: $(BUILD)/4_1_tree.odb flow/cts.tcl flow/fanout.tcl flow/clock_skew.tcl flow/common.tcl constraints/func.sdc
	$(OPENROAD) flow/cts.tcl -log $(LOGS)/4_cts.log

# Global and detailed route
route: $(BUILD)/5_2_route.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/grt.tcl flow/common.tcl
	$(OPENROAD) flow/grt.tcl -log $(LOGS)/5_1_grt.log

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/drt.tcl flow/common.tcl
	$(OPENROAD) flow/drt.tcl -log $(LOGS)/5_2_route.log

# Repair on the routed layout, extracted as at sign-off
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb flow/eco.tcl flow/eco_common.tcl flow/common.tcl constraints/func.sdc
	mkdir -p $(BUILD)/objects
	$(OPENROAD) flow/eco.tcl -log $(LOGS)/5_3_eco.log

# Second and last repair pass, on the misses that the extraction of the first
# shows. A pass that does not converge fails and writes no stage output
# (flow/eco_common.tcl).
eco2: $(BUILD)/5_4_eco.odb

$(BUILD)/5_4_eco.odb: $(BUILD)/5_3_eco.odb flow/eco2.tcl flow/eco_common.tcl flow/common.tcl constraints/func.sdc
	$(OPENROAD) flow/eco2.tcl -log $(LOGS)/5_4_eco.log

# Fill, final views and GDS
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/5_4_eco.odb flow/final.tcl flow/common.tcl
	$(OPENROAD) flow/final.tcl -log $(LOGS)/6_final.log

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --top pompano_rsz --output $@ \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(SRAM).lef \
	  --gds $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(SRAM).gds \
	  --allow-empty 'RM_IHPSG13_1P_BITKIT_' > $(LOGS)/6_gds.log

# Checks on the final layout
# Each check runs even when an earlier one fails, and the target fails if any did.
reports-final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	status=0; \
	CHECK_ODB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final_CORNER.spef \
	  $(OPENROAD) flow/check_clocks.tcl -log $(LOGS)/check_clocks.log || status=1; \
	CHECK_ODB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final_CORNER.spef \
	  $(OPENROAD) flow/check_sram_hold.tcl -log $(LOGS)/check_sram_hold.log || status=1; \
	CHECK_ODB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final_CORNER.spef \
	  $(OPENROAD) flow/check_scan_enable.tcl -log $(LOGS)/check_scan_enable.log || status=1; \
	$(OPENROAD_PYTHON) -exit flow/detour_nets.py $(BUILD)/6_final.odb $(REPORTS)/detour_nets.txt \
	  > $(LOGS)/detour_nets.log || status=1; \
	CHECK_ODB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/6_final_CORNER.spef DETOUR_FILE=$(REPORTS)/detour_nets.txt \
	  $(OPENROAD) flow/check_detours.tcl -log $(LOGS)/check_detours.log || status=1; \
	$(PYTHON_EXE) flow/check_gds_layers.py $(BUILD)/6_final.gds pompano_rsz \
	  > $(REPORTS)/check_gds_layers.rpt || status=1; \
	cat $(REPORTS)/check_gds_layers.rpt; \
	exit $$status

# Stage tables
# Report only: the SRAM-crossing nets and a picture of the units at placement,
# the clock trees' cells, the worst register-to-register paths at placement,
# at the tree and at global route, the offsets between the gated branches of
# each lane's accumulator and row buffer at the tree and at global route, and
# the worst clock-gate enable paths at global route.
.PHONY: stage-reports
stage-reports: $(BUILD)/3_place.odb $(BUILD)/4_cts.odb $(BUILD)/5_1_grt.odb flow/path_table.tcl flow/gate_offsets.tcl \
  flow/crossings.py flow/unit_map.py flow/cell_units.py flow/gate_enables.tcl flow/tree_cells.py
	$(OPENROAD_PYTHON) -exit flow/crossings.py $(BUILD)/3_place.odb $(REPORTS)/crossings_place.rpt \
	  > $(LOGS)/crossings_place.log
	$(OPENROAD_PYTHON) -exit flow/unit_map.py $(BUILD)/3_place.odb $(REPORTS)/units_place.png > $(LOGS)/units_place.log
	$(OPENROAD_PYTHON) -exit flow/tree_cells.py $(BUILD)/4_cts.odb $(REPORTS)/tree_cells.rpt > $(LOGS)/tree_cells.log
	CHECK_ODB=$(BUILD)/3_place.odb CHECK_PARASITICS=placement REPORT=$(REPORTS)/path_table_place.rpt \
	  $(OPENROAD) flow/path_table.tcl -log $(LOGS)/path_table_place.log
	CHECK_ODB=$(BUILD)/4_cts.odb CHECK_PARASITICS=placement BUILT=1 REPORT=$(REPORTS)/path_table_cts.rpt \
	  $(OPENROAD) flow/path_table.tcl -log $(LOGS)/path_table_cts.log
	CHECK_ODB=$(BUILD)/5_1_grt.odb CHECK_PARASITICS=global_routing BUILT=1 REPORT=$(REPORTS)/path_table_grt.rpt \
	  $(OPENROAD) flow/path_table.tcl -log $(LOGS)/path_table_grt.log
	CHECK_ODB=$(BUILD)/4_cts.odb CHECK_PARASITICS=placement REPORT=$(REPORTS)/gate_offsets_cts.rpt \
	  $(OPENROAD) flow/gate_offsets.tcl -log $(LOGS)/gate_offsets_cts.log
	CHECK_ODB=$(BUILD)/5_1_grt.odb CHECK_PARASITICS=global_routing REPORT=$(REPORTS)/gate_offsets_grt.rpt \
	  $(OPENROAD) flow/gate_offsets.tcl -log $(LOGS)/gate_offsets_grt.log
	CHECK_ODB=$(BUILD)/5_1_grt.odb CHECK_PARASITICS=global_routing REPORT=$(REPORTS)/gate_enables_grt.rpt \
	  $(OPENROAD) flow/gate_enables.tcl -log $(LOGS)/gate_enables_grt.log

# Parasitic fit
# The layer and wire RC of the estimates are fitted to the extraction of a
# routed build. flow/rc_layers.tcl is committed, so the build does not run this.
# The routed database is not a prerequisite, so that a fit never starts a
# rebuild of the stages before it.
RC_FIT_ODB ?= $(BUILD)/6_final.odb
RC_FIT_SPEF ?= $(BUILD)/6_final_CORNER.spef

.PHONY: rc-fit
rc-fit: flow/rc_fit.tcl flow/rc_fit.py
	mkdir -p $(BUILD)/objects
	RC_FIT_ODB=$(RC_FIT_ODB) RC_FIT_WIRES=$(BUILD)/objects/rc_wires.tsv $(OPENROAD) flow/rc_fit.tcl -log $(LOGS)/rc_fit.log
	$(PYTHON_EXE) flow/rc_fit.py $(BUILD)/objects/rc_wires.tsv $(subst CORNER,slow,$(RC_FIT_SPEF)) $(subst CORNER,fast,$(RC_FIT_SPEF)) \
	  flow/rc_layers.tcl --source "$(notdir $(RC_FIT_ODB)), $(notdir $(subst CORNER,slow,$(RC_FIT_SPEF))) and $(notdir $(subst CORNER,fast,$(RC_FIT_SPEF)))" > $(REPORTS)/rc_fit.rpt
	cat $(REPORTS)/rc_fit.rpt

$(BUILD)/3_2_gpl.odb $(BUILD)/3_place.odb $(BUILD)/4_1_tree.odb $(BUILD)/4_cts.odb $(BUILD)/5_1_grt.odb: flow/rc_layers.tcl
