include tools/tools.mk
include flow/lcu_slice/config.mk

export RESULTS_DIR = $(BUILD)/lcu_slice/results
export REPORTS_DIR = $(BUILD)/lcu_slice/reports
export LOG_DIR = $(BUILD)/lcu_slice/logs
export LOAD_TCL = flow/lcu_slice/load.tcl
export LIB_FILES += $(ADDITIONAL_LIBS)

CONSTRAINTS = $(wildcard flow/constraints/lcu_slice*.sdc)

.PHONY: synth floorplan place timing cts route final
synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_6_scan_swap.odb
place: $(RESULTS_DIR)/3_3_place.odb
timing: $(REPORTS_DIR)/3_3_place_timing.txt
cts: $(RESULTS_DIR)/4_1_cts.odb
route: $(RESULTS_DIR)/5_4_repair_hold.odb
final: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/1_synth.v: $(VERILOG_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT)
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(call synthesize,$(LOG_DIR)/1_synth.log)

$(RESULTS_DIR)/2_1_floorplan.odb: $(RESULTS_DIR)/1_synth.v flow/lcu_slice/floorplan.tcl
	IN_NETLIST=$< OUT_DB=$@ $(call layout,flow/lcu_slice/floorplan.tcl,$(LOG_DIR)/2_1_floorplan.log)

$(RESULTS_DIR)/2_2_macros.odb: $(RESULTS_DIR)/2_1_floorplan.odb flow/lcu_slice/macros.tcl
	IN_DB=$< OUT_DB=$@ $(call layout,flow/lcu_slice/macros.tcl,$(LOG_DIR)/2_2_macros.log)

$(RESULTS_DIR)/2_3_pins.odb: $(RESULTS_DIR)/2_2_macros.odb flow/lcu_slice/pins.tcl
	IN_DB=$< OUT_DB=$@ $(call layout,flow/lcu_slice/pins.tcl,$(LOG_DIR)/2_3_pins.log)

$(RESULTS_DIR)/2_4_tapcell.odb: $(RESULTS_DIR)/2_3_pins.odb flow/lcu_slice/tapcell.tcl
	IN_DB=$< OUT_DB=$@ $(call layout,flow/lcu_slice/tapcell.tcl,$(LOG_DIR)/2_4_tapcell.log)

$(RESULTS_DIR)/2_5_pdn.odb: $(RESULTS_DIR)/2_4_tapcell.odb flow/lcu_slice/pdn.tcl
	IN_DB=$< OUT_DB=$@ $(call layout,flow/lcu_slice/pdn.tcl,$(LOG_DIR)/2_5_pdn.log)

$(RESULTS_DIR)/2_6_scan_swap.odb: $(RESULTS_DIR)/2_5_pdn.odb flow/scan/scan_swap.tcl
	IN_DB=$< OUT_DB=$@ $(call layout,flow/scan/scan_swap.tcl,$(LOG_DIR)/2_6_scan_swap.log)

$(RESULTS_DIR)/3_1_global_place.odb: $(RESULTS_DIR)/2_6_scan_swap.odb flow/lcu_slice/global_place.tcl flow/stages/checks.tcl
	IN_DB=$< OUT_DB=$@ $(call layout,flow/lcu_slice/global_place.tcl,$(LOG_DIR)/3_1_global_place.log)

$(RESULTS_DIR)/3_2_scan_stitch.odb: $(RESULTS_DIR)/3_1_global_place.odb flow/scan/scan_stitch.tcl
	IN_DB=$< OUT_DB=$@ $(call layout,flow/scan/scan_stitch.tcl,$(LOG_DIR)/3_2_scan_stitch.log)

$(RESULTS_DIR)/3_3_place.odb: $(RESULTS_DIR)/3_2_scan_stitch.odb flow/lcu_slice/place.tcl
	IN_DB=$< OUT_DB=$@ $(call layout,flow/lcu_slice/place.tcl,$(LOG_DIR)/3_3_place.log)

# from the clock tree on, hold is repaired at the fast corner as well
TREE_ENV = FAST_CORNER_LIBS="$(FAST_LIB_FILES) $(ADDITIONAL_LIBS)" CLOCK_TREE_BUILT=1

$(RESULTS_DIR)/4_1_cts.odb: $(RESULTS_DIR)/3_3_place.odb flow/stages/cts.tcl
	FAST_CORNER_LIBS="$(FAST_LIB_FILES) $(ADDITIONAL_LIBS)" IN_DB=$< OUT_DB=$@ \
	  $(call layout,flow/stages/cts.tcl,$(LOG_DIR)/4_1_cts.log)

$(RESULTS_DIR)/5_1_global_route.odb: $(RESULTS_DIR)/4_1_cts.odb flow/stages/global_route.tcl
	$(TREE_ENV) IN_DB=$< OUT_DB=$@ $(call layout,flow/stages/global_route.tcl,$(LOG_DIR)/5_1_global_route.log)

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_1_global_route.odb flow/stages/detail_route.tcl
	$(TREE_ENV) IN_DB=$< OUT_DB=$@ $(call layout,flow/stages/detail_route.tcl,$(LOG_DIR)/5_2_route.log)

$(RESULTS_DIR)/5_3_repair_setup.odb: $(RESULTS_DIR)/5_2_route.odb flow/stages/repair.tcl $(SLICE_REPAIR_HOOK)
	CLOCK_TREE_BUILT=1 REPAIR=setup REPAIR_HOOK=$(SLICE_REPAIR_HOOK) IN_DB=$< OUT_DB=$@ \
	  $(call layout,flow/stages/repair.tcl,$(LOG_DIR)/5_3_repair_setup.log)

$(RESULTS_DIR)/5_4_repair_hold.odb: $(RESULTS_DIR)/5_3_repair_setup.odb flow/stages/repair.tcl flow/stages/trim_hold.tcl \
  flow/stages/port_buffers.tcl
	$(TREE_ENV) REPAIR=hold IN_DB=$< OUT_DB=$@ $(call layout,flow/stages/repair.tcl,$(LOG_DIR)/5_4_repair_hold.log)

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/5_4_repair_hold.odb flow/stages/final.tcl
	$(TREE_ENV) IN_DB=$< OUT_DB=$@ $(call layout,flow/stages/final.tcl,$(LOG_DIR)/6_final.log)

# The slice before the port-buffer step, routed and extracted: the routed hold repair and final stage
# again on the same setup-repaired layout, with the step's settings taken away. The top is placed on
# the views of this database (flow/lcu/lcu.mk).
PLACE_VIEWS_DIR = $(RESULTS_DIR)/place_views
$(PLACE_VIEWS_DIR)/5_4_repair_hold.odb: $(RESULTS_DIR)/5_3_repair_setup.odb flow/stages/repair.tcl flow/stages/trim_hold.tcl
	mkdir -p $(PLACE_VIEWS_DIR)
	env -u PORT_BUFFER_SIZES -u PORT_BUFFER_SELECT -u PORT_LOGIC_BUFFER $(TREE_ENV) REPAIR=hold \
	  REPORTS_DIR=$(PLACE_VIEWS_DIR) IN_DB=$< OUT_DB=$@ \
	  $(call layout,flow/stages/repair.tcl,$(LOG_DIR)/5_4_repair_hold_place_views.log)

$(PLACE_VIEWS_DIR)/6_final.odb: $(PLACE_VIEWS_DIR)/5_4_repair_hold.odb flow/stages/final.tcl
	$(TREE_ENV) REPORTS_DIR=$(PLACE_VIEWS_DIR) IN_DB=$< OUT_DB=$@ \
	  $(call layout,flow/stages/final.tcl,$(LOG_DIR)/6_final_place_views.log)

$(REPORTS_DIR)/3_3_place_timing.txt: $(RESULTS_DIR)/3_3_place.odb flow/lcu_slice/timing.tcl
	IN_DB=$< $(call layout,flow/lcu_slice/timing.tcl,$(LOG_DIR)/3_3_place_timing.log)

$(RESULTS_DIR)/3_3_place.v: $(RESULTS_DIR)/3_3_place.odb ;

.PHONY: equiv-synth equiv-place
equiv-synth: $(RESULTS_DIR)/1_synth.v
	$(call equivalence,$(BUILD)/lcu_slice/equiv/synth,$<,$(RESULTS_DIR)/1_synth_hints,,core_clk,,core_rst_n: 0)

equiv-place: $(RESULTS_DIR)/3_3_place.v
	$(call equivalence,$(BUILD)/lcu_slice/equiv/place,$<,$(RESULTS_DIR)/1_synth_hints,scan_out,core_clk,scan_en: 0,core_rst_n: 0)

# a layout step must stop on a constraint that names nothing
.PHONY: check-constraints-bad
check-constraints-bad: $(RESULTS_DIR)/3_3_place.odb
	printf 'source %s\nsource %s\n' $(abspath $(SDC_FILE)) $(abspath tests/cases/unmatched_constraint.sdc) > $(BUILD)/lcu_slice/unmatched.sdc
	mkdir -p $(BUILD)/lcu_slice/unmatched
	if SDC_FILE=$(BUILD)/lcu_slice/unmatched.sdc REPORTS_DIR=$(BUILD)/lcu_slice/unmatched IN_DB=$< $(call layout,flow/lcu_slice/timing.tcl,$(LOG_DIR)/unmatched.log); then \
	  echo "the unmatched constraint was not caught"; exit 1; fi

# GDS: the routed DEF with the cells' layouts; the bank macros have none in the kit
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(RESULTS_DIR)/6_final.def \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --top $(DESIGN_NAME) --allow-empty 'fakeram.*' --out $@ 2>&1 | tee $(LOG_DIR)/6_gds.log
