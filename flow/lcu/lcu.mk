include flow/lcu/config.mk

LCU_SETTINGS = STAGE_MACRO CORE_INSET COLUMN_STRIP MACRO_GAP EAST_MARGIN ASPECT CHANNEL CHANNEL_LIMIT LEAST_BAND \
  MACRO_PLACE_HALO TAP_DISTANCE FEED_PINS FEED_MOVE FEED_WAY_FREE MIDDLE_PINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY \
  SCAN_CHAINS SCAN_EXCLUDE PORT_REGISTERS BRIDGE_REGISTERS HANDSHAKE_REGISTERS MIN_CLOCK_LAYER CLOCK_WIRE_LAYER \
  MACRO_CLOCK_MASTERS MACRO_CLOCK_PIN MACRO_CLOCK_BUFFER MACRO_CLOCK_LEVELS MACRO_CLOCK_REACH CTS_ROOT_BUFFER CTS_BUFFERS HOLD_MARGIN \
  SETUP_MARGIN ROUTING_ADJUSTMENT ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN BALANCED_CLOCKS \
  CLOCK_DELAY_BUFFER CLOCK_DELAY_BUFFERS CLOCK_BALANCE_TOLERANCE SETUP_CORNER STATIC_PORTS ALLOW_CONGESTION \
  HANDSHAKE_OFFSET GENERATOR_REGISTERS EXCHANGE_REGISTERS CHANNEL_MOUTH TOP_CHANNEL_MOUTH EAST_MOUTH BALANCE_CLOCK BALANCE_BLOCK BALANCE_PIN BALANCE_MOST \
  ROUTED_REPAIR_DESIGN ROUTED_SLEW_MARGIN BALANCE_AIM EXCHANGE_FENCE TRIM_HOLD_ENDS TRIM_HOLD_GUARD TRIM_HOLD_ROUNDS \
  MACRO_CLOCK_SKEW MACRO_CLOCK_ROUNDS
LCU_ENV = DESIGN_NAME=lcu RESULTS_DIR=$(LCU_RESULTS) REPORTS_DIR=$(LCU_REPORTS) LOAD_TCL=flow/lcu/load.tcl \
  LAYOUT_HOOK=$(TOP_LAYOUT_HOOK) \
  SDC_FILE=$(LCU_SDC) SLICE_VIEWS=$(STAGE_VIEWS) DONT_USE_CELLS="$(LCU_DONT_USE)" \
  LIB_FILES="$(LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(STAGE_MACRO).lib $(STAGE_VIEWS)/lcu_slice_ss.lib" \
  $(foreach name,$(LCU_SETTINGS),$(name)="$($(name))")

LCU_SYNTH_ENV = DESIGN_NAME=lcu RESULTS_DIR=$(LCU_RESULTS) REPORTS_DIR=$(LCU_REPORTS) \
  LIB_FILES="$(LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(STAGE_MACRO).lib $(PLACE_VIEWS)/lcu_slice_ss.lib" \
  DONT_USE_CELLS="$(LCU_DONT_USE)" SYNTH_BLACKBOXES=lcu_slice SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
  UNGATED_REGISTERS="$(TOP_UNGATED_REGISTERS)" \
  VERILOG_FILES="$(LCU_VERILOG)" SDC_FILE=$(LCU_SDC)

# The slice's views for a stage. The top is synthesized and placed on the views of the slice before
# its port-buffer step (PLACE_VIEWS), which differ from the final ones only in the timing arcs of the
# inputs whose buffers that step resizes or adds (16 in run s19), and it takes the final views
# (SLICE_VIEWS) from its clock tree on. A top placed on the final views drew another placement, whose
# middle channel overflowed at global route (runs t28 to t30); placed as here, it routed (run t32).
STAGE_VIEWS = $(SLICE_VIEWS)

# $(call lcu_step,script,input,output[,more variables])
lcu_step = mkdir -p $(LCU_RESULTS) $(LCU_REPORTS) $(LCU_LOGS) && \
  $(LCU_ENV) $(4) IN_DB=$(2) OUT_DB=$(3) $(call layout,$(1),$(LCU_LOGS)/$(notdir $(basename $(3))).log)

.PHONY: synth-top floorplan-top place-top abstract-slice

# the slice is a black box, timed by its own view
synth-top: $(LCU_RESULTS)/1_synth.v
$(LCU_RESULTS)/1_synth.v: $(LCU_VERILOG) $(LCU_CONSTRAINTS) $(SYNTH_SCRIPT) $(PLACE_VIEWS)/lcu_slice.lef
	mkdir -p $(LCU_RESULTS) $(LCU_REPORTS) $(LCU_LOGS)
	$(LCU_SYNTH_ENV) $(call synthesize,$(LCU_LOGS)/1_synth.log)

# the synthesized top against its RTL, with the slices and staging macros compared at their pins
.PHONY: equiv-synth-top
equiv-synth-top: private DESIGN_NAME = lcu
equiv-synth-top: private VERILOG_FILES = $(LCU_VERILOG)
equiv-synth-top: private ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(STAGE_MACRO).lib $(abspath $(SLICE_VIEWS))/lcu_slice_ss.lib
equiv-synth-top: private LIB_FILES += $(ADDITIONAL_LIBS)
equiv-synth-top: $(LCU_RESULTS)/1_synth.v $(SLICE_VIEWS)/lcu_slice.lef
	$(call equivalence,$(LCU_BUILD)/equiv/synth,$<,$(LCU_RESULTS)/1_synth_hints,,core_clk axi_clk,,core_rst_n: 0$(comma) axi_rst_n: 0)

floorplan-top: $(LCU_RESULTS)/2_6_scan_swap.odb

$(LCU_RESULTS)/2_1_floorplan.odb: $(LCU_RESULTS)/1_synth.v $(PLACE_VIEWS)/lcu_slice.lef $(LCU_CONSTRAINTS) flow/lcu/config.mk \
  flow/lcu/floorplan.tcl flow/lcu/load.tcl
	$(call lcu_step,flow/lcu/floorplan.tcl,,$@,IN_NETLIST=$<)

$(LCU_RESULTS)/2_2_macros.odb: $(LCU_RESULTS)/2_1_floorplan.odb flow/lcu/macros.tcl
	$(call lcu_step,flow/lcu/macros.tcl,$<,$@)

$(LCU_RESULTS)/2_3_taps.odb: $(LCU_RESULTS)/2_2_macros.odb flow/lcu/taps.tcl
	$(call lcu_step,flow/lcu/taps.tcl,$<,$@)

$(LCU_RESULTS)/2_4_pdn.odb: $(LCU_RESULTS)/2_3_taps.odb flow/lcu/pdn.tcl
	$(call lcu_step,flow/lcu/pdn.tcl,$<,$@)

$(LCU_RESULTS)/2_5_pins.odb: $(LCU_RESULTS)/2_4_pdn.odb flow/lcu/pins.tcl
	$(call lcu_step,flow/lcu/pins.tcl,$<,$@)

$(LCU_RESULTS)/2_6_scan_swap.odb: $(LCU_RESULTS)/2_5_pins.odb flow/scan/scan_swap.tcl
	$(call lcu_step,flow/scan/scan_swap.tcl,$<,$@)

place-top: $(LCU_RESULTS)/3_3_place.odb

$(LCU_RESULTS)/3_1_global_place.odb: $(LCU_RESULTS)/2_6_scan_swap.odb flow/lcu/global_place.tcl
	$(call lcu_step,flow/lcu/global_place.tcl,$<,$@)

# the top's own chains follow the slices' chains, so they start from the nets on the scan outputs
$(LCU_RESULTS)/3_2_scan_stitch.odb: $(LCU_RESULTS)/3_1_global_place.odb flow/scan/scan_stitch.tcl
	$(call lcu_step,flow/scan/scan_stitch.tcl,$<,$@,SCAN_IN_PORT=scan_out SCAN_OUT_BUFFER=$(PORT_BUFFER_CELL))

$(LCU_RESULTS)/3_3_place.odb: $(LCU_RESULTS)/3_2_scan_stitch.odb flow/lcu/place.tcl
	$(call lcu_step,flow/lcu/place.tcl,$<,$@)

# slice views, from the routed slice unless a run names another database, one session a corner so
# that each view holds only its own corner's delays
SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
PLACE_SLICE_DB ?= $(SLICE_RESULTS)/place_views/6_final.odb
abstract-slice: $(SLICE_VIEWS)/lcu_slice.lef $(PLACE_VIEWS)/lcu_slice.lef

# the slice's own flow decides whether its results are up to date
.PHONY: FORCE
$(SLICE_RESULTS)/%.odb: FORCE
	$(MAKE) -f flow/lcu_slice/flow.mk $@
$(SLICE_RESULTS)/%.gds: FORCE
	$(MAKE) -f flow/lcu_slice/flow.mk $@

# $(call slice_views,database,folder)
define slice_views
	mkdir -p $(2)
	VIEW_DB=$(1) VIEW_SDC=$(SLICE_SDC) VIEW_DIR=$(2) VIEW_CELL=lcu_slice CORNER=SS \
	  LIB_FILES="$(LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib" \
	  $(call layout,flow/lcu/abstract.tcl,$(2)/abstract_ss.log)
	VIEW_DB=$(1) VIEW_SDC=$(SLICE_SDC) VIEW_DIR=$(2) VIEW_CELL=lcu_slice CORNER=TT \
	  LIB_FILES="$(TYPICAL_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib" \
	  $(call layout,flow/lcu/abstract.tcl,$(2)/abstract_tt.log)
	VIEW_DB=$(1) VIEW_SDC=$(SLICE_SDC) VIEW_DIR=$(2) VIEW_CELL=lcu_slice CORNER=FF \
	  LIB_FILES="$(FAST_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib" \
	  $(call layout,flow/lcu/abstract.tcl,$(2)/abstract_ff.log)
endef

$(SLICE_VIEWS)/lcu_slice.lef: $(SLICE_DB) $(wildcard flow/constraints/lcu_slice*.sdc) flow/lcu/abstract.tcl
	$(call slice_views,$(SLICE_DB),$(SLICE_VIEWS))

$(PLACE_VIEWS)/lcu_slice.lef: $(PLACE_SLICE_DB) $(wildcard flow/constraints/lcu_slice*.sdc) flow/lcu/abstract.tcl
	$(call slice_views,$(PLACE_SLICE_DB),$(PLACE_VIEWS))

# stages up to placement on the views of the slice before its port-buffer step
$(addprefix $(LCU_RESULTS)/,2_1_floorplan.odb 2_2_macros.odb 2_3_taps.odb 2_4_pdn.odb 2_5_pins.odb 2_6_scan_swap.odb \
  3_1_global_place.odb 3_2_scan_stitch.odb 3_3_place.odb) \
  $(LCU_REPORTS)/3_3_place_timing_func.txt $(LCU_REPORTS)/3_3_place_timing_shift.txt \
  $(LCU_REPORTS)/3_4_route_check.txt: STAGE_VIEWS = $(PLACE_VIEWS)

# While global routing leaves overflow, the router's violations stop extraction, so the first pass
# goes from the detailed route to the final stage and extracts despite the faults.
ifeq ($(ALLOW_CONGESTION),1)
LCU_ROUTED = $(LCU_RESULTS)/5_2_route.odb
LCU_FINAL_ENV = EXTRACT_TOOL_ARGS="$(FAULTY_EXTRACT_ARGS)"
else
LCU_ROUTED = $(LCU_RESULTS)/5_7_slew_reroute.odb
endif
# from the clock tree on, hold is repaired at the fast corner as well
.PHONY: cts-top route-top final-top
LCU_FAST_LIBS = FAST_CORNER_LIBS="$(FAST_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(STAGE_MACRO).lib $(SLICE_VIEWS)/lcu_slice_ff.lib"
LCU_TREE = $(LCU_FAST_LIBS) CLOCK_TREE_BUILT=1
cts-top: $(LCU_RESULTS)/4_1_cts.odb
route-top: $(LCU_ROUTED)
final-top: $(LCU_RESULTS)/6_final.gds

$(LCU_RESULTS)/4_1_cts.odb: $(LCU_RESULTS)/3_3_place.odb $(SLICE_VIEWS)/lcu_slice.lef flow/stages/cts.tcl
	$(call lcu_step,flow/stages/cts.tcl,$<,$@,$(LCU_FAST_LIBS))

# the slices' clock pins delayed to balance their registers against the top's on global routes
$(LCU_RESULTS)/4_2_balance.odb: $(LCU_RESULTS)/4_1_cts.odb flow/lcu/balance.tcl
	$(call lcu_step,flow/lcu/balance.tcl,$<,$@,$(LCU_TREE))

$(LCU_RESULTS)/5_1_global_route.odb: $(LCU_RESULTS)/4_2_balance.odb flow/stages/global_route.tcl
	$(call lcu_step,flow/stages/global_route.tcl,$<,$@,$(LCU_TREE))

# The router can leave two nets on one M7 track across a whole slice, which its later iterations
# do not undo (run t35: 14 nets on 7 tracks over u_slice_2, 1,338 violations after five iterations).
# The first route stops after TOP_ROUTE_ITERATIONS, and the nets that it leaves in violation are
# taken out and routed again, ahead of the rest.
TOP_ROUTE_ITERATIONS = 6
export ROUTE_FIX_ROUNDS = 6
$(LCU_RESULTS)/5_2_route.odb: $(LCU_RESULTS)/5_1_global_route.odb flow/stages/detail_route.tcl flow/stages/route_fix.tcl
	$(call lcu_step,flow/stages/detail_route.tcl,$<,$(LCU_RESULTS)/5_2_route_first.odb,$(LCU_TREE) \
	  DRT_TOOL_ARGS="$(DRT_TOOL_ARGS) -droute_end_iter $(TOP_ROUTE_ITERATIONS)")
	$(call lcu_step,flow/stages/route_fix.tcl,$(LCU_RESULTS)/5_2_route_first.odb,$@,$(LCU_TREE) \
	  ROUTE_DRC=$(LCU_REPORTS)/5_2_route_drc.rpt ROUTE_FIX_ROUNDS=$(ROUTE_FIX_ROUNDS))

$(LCU_RESULTS)/5_3_repair_setup.odb: $(LCU_RESULTS)/5_2_route.odb flow/stages/repair.tcl
	$(call lcu_step,flow/stages/repair.tcl,$<,$@,CLOCK_TREE_BUILT=1 REPAIR=setup)

$(LCU_RESULTS)/5_4_repair_hold.odb: $(LCU_RESULTS)/5_3_repair_setup.odb flow/stages/repair.tcl flow/stages/trim_hold.tcl
	$(call lcu_step,flow/stages/repair.tcl,$<,$@,$(LCU_TREE) REPAIR=hold)

# The route of the nets that the hold stage's trim joined can detour: in run t48 six pins ended
# over the slew limit (up to 0.543 ns against 0.32). Slew and load are repaired once more on the
# extracted wires of that route.
$(LCU_RESULTS)/5_5_repair_slew.odb: $(LCU_RESULTS)/5_4_repair_hold.odb flow/stages/repair.tcl
	$(call lcu_step,flow/stages/repair.tcl,$<,$@,$(LCU_TREE) REPAIR=slew)

$(LCU_RESULTS)/5_6_slew_swap.odb: $(LCU_RESULTS)/5_5_repair_slew.odb flow/stages/slew_swap.tcl
	$(call lcu_step,flow/stages/slew_swap.tcl,$<,$@,$(LCU_TREE) SLEW_SWAP_LIMIT=$(SLEW_SWAP_LIMIT) SLEW_FREE_PORTS="$(SLEW_FREE_PORTS)")

$(LCU_RESULTS)/5_7_slew_reroute.odb: $(LCU_RESULTS)/5_6_slew_swap.odb flow/stages/slew_reroute.tcl
	$(call lcu_step,flow/stages/slew_reroute.tcl,$<,$@,$(LCU_TREE) SLEW_SWAP_LIMIT=$(SLEW_SWAP_LIMIT) SLEW_FREE_PORTS="$(SLEW_FREE_PORTS)" \
	  SLEW_REROUTE_BUFFER=$(SLEW_REROUTE_BUFFER) SLEW_REROUTE_INVERTER=$(SLEW_REROUTE_INVERTER))

$(LCU_RESULTS)/6_final.odb: $(LCU_ROUTED) flow/stages/final.tcl
	$(call lcu_step,flow/stages/final.tcl,$<,$@,$(LCU_TREE) $(LCU_FINAL_ENV))

# GDS: the slices' own GDS in place of their abstracts; the staging macros have none in the kit
$(LCU_RESULTS)/6_final.gds: $(LCU_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(LCU_RESULTS)/6_final.def \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(STAGE_MACRO_LEF) $(SLICE_VIEWS)/lcu_slice.lef,--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(SLICE_RESULTS)/6_final.gds,--gds $(gds)) \
	  --top lcu --allow-empty 'fakeram.*' --out $@ 2>&1 | tee $(LCU_LOGS)/6_gds.log

# global route of the placed top alone, to judge a floorplan before the clock tree
.PHONY: route-check-top
route-check-top: $(LCU_REPORTS)/3_4_route_check.txt
$(LCU_REPORTS)/3_4_route_check.txt: $(LCU_RESULTS)/3_3_place.odb flow/lcu/route_check.tcl
	$(LCU_ENV) IN_DB=$< $(call layout,flow/lcu/route_check.tcl,$(LCU_LOGS)/3_4_route_check.log)

.PHONY: check-floorplan-top
check-floorplan-top: $(LCU_RESULTS)/3_3_place.odb
	python3 scripts/check_floorplan.py --level top --config flow/lcu/config.mk --lef $(SLICE_VIEWS)/lcu_slice.lef \
	  $(LCU_RESULTS)/3_3_place.def

# placed timing in each mode, a session each
.PHONY: timing-top
timing-top: $(LCU_REPORTS)/3_3_place_timing_func.txt $(LCU_REPORTS)/3_3_place_timing_shift.txt
$(LCU_REPORTS)/3_3_place_timing_%.txt: $(LCU_RESULTS)/3_3_place.odb flow/lcu/timing.tcl flow/constraints/lcu_%.sdc
	$(LCU_ENV) IN_DB=$< MODE=$* SDC_FILE=flow/constraints/lcu_$*.sdc \
	  $(call layout,flow/lcu/timing.tcl,$(LCU_LOGS)/3_3_place_timing_$*.log)

# the stages from the scan stitch on, at the thread count that made them
TOP_LATE_CORES ?= 6
$(LCU_RESULTS)/3_2_scan_stitch.odb $(LCU_RESULTS)/3_3_place.odb $(LCU_RESULTS)/4_1_cts.odb \
  $(LCU_RESULTS)/4_2_balance.odb $(LCU_RESULTS)/5_1_global_route.odb $(LCU_RESULTS)/5_2_route.odb \
  $(LCU_RESULTS)/5_3_repair_setup.odb $(LCU_RESULTS)/5_4_repair_hold.odb $(LCU_RESULTS)/5_5_repair_slew.odb \
  $(LCU_RESULTS)/5_6_slew_swap.odb $(LCU_RESULTS)/5_7_slew_reroute.odb $(LCU_RESULTS)/6_final.odb: \
  NUM_CORES = $(TOP_LATE_CORES)

# The probe of threshold voltages on the routed top (flow/lcu/vt_probe.tcl); it writes nothing back.
.PHONY: vt-probe-top
vt-probe-top: $(LCU_RESULTS)/6_final.odb
	$(LCU_ENV) $(LCU_TREE) IN_DB=$< $(call layout,flow/lcu/vt_probe.tcl,$(LCU_LOGS)/vt_probe.log)
