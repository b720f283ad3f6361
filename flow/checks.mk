TIMER ?= sta
ESTIMATOR ?= openroad
FLAT_THREADS ?= 4

# inputs
FLAT_STAGE ?= 6_final
FLAT_DIR ?= $(BUILD)/flat
FLAT_TOP_DEF ?= $(LCU_RESULTS)/$(FLAT_STAGE).def
FLAT_SLICE_DEF ?= $(SLICE_RESULTS)/$(FLAT_STAGE).def
FLAT_SLICE_FLOORPLAN ?= $(SLICE_RESULTS)/2_1_floorplan.def
FLAT_SDC_DIR ?= flow/constraints
FLAT_SLICE_INSTANCES = u_slice_0 u_slice_1 u_slice_2 u_slice_3

# FLAT_PARASITICS = estimated times a placed layout from its own DEFs, with placement parasitics
FLAT_PARASITICS ?= extracted
ifeq ($(FLAT_PARASITICS),estimated)
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/estimate/lcu.v
FLAT_SLICE_NETLIST ?= $(FLAT_DIR)/estimate/lcu_slice.v
FLAT_TOP_SPEF_SS ?= $(FLAT_DIR)/estimate/lcu.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_DIR)/estimate/lcu.spef
FLAT_SLICE_SPEF_SS ?= $(FLAT_DIR)/estimate/lcu_slice.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_DIR)/estimate/lcu_slice.spef
else
# ASAP7 has one set of extraction rules, so a single SPEF of the stage serves both corners where no corner has
# its own
corner_spef = $(firstword $(wildcard $(1)/$(FLAT_STAGE)_$(2).spef) $(1)/$(FLAT_STAGE).spef)
FLAT_TOP_NETLIST ?= $(LCU_RESULTS)/$(FLAT_STAGE).v
FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/$(FLAT_STAGE).v
FLAT_TOP_SPEF_SS ?= $(call corner_spef,$(LCU_RESULTS),ss)
FLAT_TOP_SPEF_FF ?= $(call corner_spef,$(LCU_RESULTS),ff)
FLAT_SLICE_SPEF_SS ?= $(call corner_spef,$(SLICE_RESULTS),ss)
FLAT_SLICE_SPEF_FF ?= $(call corner_spef,$(SLICE_RESULTS),ff)
endif

# A placed layout has no clock tree. FLAT_CLOCKS = ideal times it with ideal clocks, and the clock targets stay
# unmeasured.
FLAT_CLOCKS ?= propagated

MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/$(STAGE_MACRO).lib
FLAT_LIBS_SS = $(LIB_FILES) $(MACRO_LIBS)
FLAT_LIBS_FF = $(FAST_LIB_FILES) $(MACRO_LIBS)
FLAT_SESSIONS = func_ss func_ff shift_ss shift_ff

.PHONY: flat-timing flat-timing-bad check-targets check-targets-bad check-clocks check-clocks-bad check-layout-targets

# placement parasitics
$(FLAT_DIR)/estimate/lcu_slice.spef: $(FLAT_SLICE_DEF) scripts/estimate_parasitics.tcl
	mkdir -p $(@D)
	THREADS=$(FLAT_THREADS) DEF_FILE=$< NETLIST_FILE=$(@D)/lcu_slice.v SPEF_FILE=$@ \
	  LEF_FILES="$(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef" LIB_FILES="$(FLAT_LIBS_SS)" \
	  $(ESTIMATOR) -no_init -exit scripts/estimate_parasitics.tcl > $(@D)/lcu_slice.log 2>&1

$(FLAT_DIR)/estimate/lcu.spef: $(FLAT_TOP_DEF) scripts/estimate_parasitics.tcl
	mkdir -p $(@D)
	THREADS=$(FLAT_THREADS) DEF_FILE=$< NETLIST_FILE=$(@D)/lcu.v SPEF_FILE=$@ \
	  LEF_FILES="$(TECH_LEF) $(SC_LEF) $(STAGE_MACRO_LEF) $(SLICE_VIEWS)/lcu_slice.lef" \
	  LIB_FILES="$(FLAT_LIBS_SS) $(SLICE_VIEWS)/lcu_slice_ss.lib" \
	  $(ESTIMATOR) -no_init -exit scripts/estimate_parasitics.tcl > $(@D)/lcu.log 2>&1

$(FLAT_DIR)/estimate/lcu.v: $(FLAT_DIR)/estimate/lcu.spef ;
$(FLAT_DIR)/estimate/lcu_slice.v: $(FLAT_DIR)/estimate/lcu_slice.spef ;

# flat timing, a session for each mode and corner: setup at SS, hold at FF
# A session that stops or misses leaves no 'result: pass' in its summary, which flat-timing then reports.
# $(call flat_session,mode,corner,check,report folder,sdc folder[,slice spef[,top netlist]])
flat_session = mkdir -p $(4) && \
  THREADS=$(FLAT_THREADS) MODE=$(1) CORNER=$(2) CHECK=$(3) REPORT_DIR=$(4) SDC_FILE=$(5)/lcu_$(1).sdc \
  CLOCKS=$(FLAT_CLOCKS) PARASITICS=$(FLAT_PARASITICS) TOP_DESIGN=lcu SLICE_INSTANCES="$(FLAT_SLICE_INSTANCES)" \
  SLICE_CLOCK_PINS=core_clk TYPICAL_MACROS=$(BANK_MACRO) \
  TOP_NETLIST=$(or $(7),$(FLAT_TOP_NETLIST)) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) SLICE_SPEF=$(or $(6),$(FLAT_SLICE_SPEF_$(2))) LIB_FILES="$(FLAT_LIBS_$(2))" \
  $(TIMER) -no_init -exit scripts/flat_timing.tcl > $(4)/session.log 2>&1

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) scripts/flat_timing.tcl $(wildcard $(FLAT_SDC_DIR)/lcu*.sdc)

$(FLAT_DIR)/func_ss/summary.txt $(FLAT_DIR)/shift_ss/summary.txt: $(FLAT_DIR)/%_ss/summary.txt: $(FLAT_INPUTS)
	$(call flat_session,$*,SS,setup,$(@D),$(FLAT_SDC_DIR)) || true

$(FLAT_DIR)/func_ff/summary.txt $(FLAT_DIR)/shift_ff/summary.txt: $(FLAT_DIR)/%_ff/summary.txt: $(FLAT_INPUTS)
	$(call flat_session,$*,FF,hold,$(@D),$(FLAT_SDC_DIR)) || true

flat_summaries = $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt)
flat-timing: $(flat_summaries)
	python3 scripts/flat_summary.py $(flat_summaries) | tee $(FLAT_DIR)/flat_timing.txt

# the session must stop on a missing slice SPEF, and miss on a clock of 500 ps, a constraint that names nothing
# and a tie cell on an output port
flat-timing-bad: $(FLAT_INPUTS)
	rm -rf $(FLAT_DIR)/bad && mkdir -p $(FLAT_DIR)/bad/sdc
	$(call flat_session,func,SS,setup,$(FLAT_DIR)/bad/no_spef,$(FLAT_SDC_DIR),$(FLAT_DIR)/bad/none.spef) || true
	cp $(FLAT_SDC_DIR)/lcu*.sdc $(FLAT_DIR)/bad/sdc/
	sed -i -e '/create_clock -name core_clk/ s/-period 833 -waveform {0 416.5}/-period 500 -waveform {0 250}/' \
	  $(FLAT_DIR)/bad/sdc/lcu_func.sdc
	cat tests/cases/unmatched_constraint.sdc >> $(FLAT_DIR)/bad/sdc/lcu_func.sdc
	sed -e '$$ s/^endmodule/ TIEHIx1_ASAP7_75t_L second_driver (.H(scan_out[0]));\nendmodule/' $(FLAT_TOP_NETLIST) \
	  > $(FLAT_DIR)/bad/lcu.v
	$(call flat_session,func,SS,setup,$(FLAT_DIR)/bad/period,$(FLAT_DIR)/bad/sdc,,$(FLAT_DIR)/bad/lcu.v) || true
	grep -q "SLICE_SPEF .* cannot be read" $(FLAT_DIR)/bad/no_spef/summary.txt
	grep -q "constraint names nothing" $(FLAT_DIR)/bad/period/summary.txt
	grep -q "miss: setup WNS -" $(FLAT_DIR)/bad/period/summary.txt
	grep -q "miss: 1 ports with a second driver, such as scan_out\[0\]" $(FLAT_DIR)/bad/period/summary.txt
	! python3 scripts/flat_summary.py $(FLAT_DIR)/bad/no_spef/summary.txt
	! python3 scripts/flat_summary.py $(FLAT_DIR)/bad/period/summary.txt
	@echo "flat timing failed on each bad input, as it must"

# target checks
# The clock targets come from the functional sessions, at SS and FF.
check-clocks: $(FLAT_DIR)/func_ss/summary.txt $(FLAT_DIR)/func_ff/summary.txt
	python3 scripts/check_clocks.py $(FLAT_DIR)/func_ss $(FLAT_DIR)/func_ff

# the arrivals of a small tree that meets the budget, then the same with a late slice register and a late slice pin
check-clocks-bad:
	rm -rf $(FLAT_DIR)/clocks_good $(FLAT_DIR)/clocks_bad
	python3 tests/cases/clock_arrivals.py $(FLAT_DIR)/clocks_good
	python3 scripts/check_clocks.py $(FLAT_DIR)/clocks_good/ss $(FLAT_DIR)/clocks_good/ff
	cp -r $(FLAT_DIR)/clocks_good $(FLAT_DIR)/clocks_bad
	sed -i -f tests/cases/clock_arrivals_bad.sed $(FLAT_DIR)/clocks_bad/ss/*.tsv
	! python3 scripts/check_clocks.py $(FLAT_DIR)/clocks_bad/ss $(FLAT_DIR)/clocks_bad/ff | tee $(FLAT_DIR)/clocks_bad/report.txt
	grep -q "^MISS  ss: core_clk insertion 640.0" $(FLAT_DIR)/clocks_bad/report.txt
	grep -q "^MISS  ss: slice clock pins within 49.0" $(FLAT_DIR)/clocks_bad/report.txt

check-layout-targets: $(FLAT_TOP_DEF) $(FLAT_SLICE_DEF) $(FLAT_SLICE_FLOORPLAN)
	status=0; \
	python3 scripts/check_floorplan.py --level slice --config flow/lcu_slice/config.mk \
	  --floorplan $(FLAT_SLICE_FLOORPLAN) $(FLAT_SLICE_DEF) || status=1; \
	python3 scripts/check_floorplan.py --level top --config flow/lcu/config.mk --lef $(SLICE_VIEWS)/lcu_slice.lef \
	  $(FLAT_TOP_DEF) || status=1; \
	python3 scripts/check_targets.py --slice $(FLAT_SLICE_DEF) --top $(FLAT_TOP_DEF) \
	  --lef $(SLICE_VIEWS)/lcu_slice.lef --feed-pins '$(FEED_PINS)' || status=1; \
	exit $$status

check-targets:
	status=0; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-layout-targets || status=1; \
	exit $$status

# the check must miss on an SLVT slice, a slice moved south, an array drain pin and a blockage in the feed reserve
check-targets-bad: $(FLAT_TOP_DEF) $(FLAT_SLICE_DEF)
	rm -rf $(FLAT_DIR)/targets_bad && mkdir -p $(FLAT_DIR)/targets_bad
	sed -f tests/cases/targets_bad_top.sed $(FLAT_TOP_DEF) | awk -f tests/cases/targets_bad_top.awk > $(FLAT_DIR)/targets_bad/lcu.def
	sed -f tests/cases/targets_bad_slice.sed $(FLAT_SLICE_DEF) > $(FLAT_DIR)/targets_bad/lcu_slice.def
	! python3 scripts/check_targets.py --slice $(FLAT_DIR)/targets_bad/lcu_slice.def --top $(FLAT_DIR)/targets_bad/lcu.def \
	  --lef $(SLICE_VIEWS)/lcu_slice.lef --feed-pins '$(FEED_PINS)' | tee $(FLAT_DIR)/targets_bad/report.txt
	grep -q "^MISS  SLVT share of lcu_slice" $(FLAT_DIR)/targets_bad/report.txt
	grep -q "^MISS  channel between u_slice_0 and u_slice_1" $(FLAT_DIR)/targets_bad/report.txt
	grep -q "^MISS  channel between u_slice_1 and u_slice_2" $(FLAT_DIR)/targets_bad/report.txt
	grep -q "^MISS  no other pin in the reserve .* such as arr_drain_data\[0\]" $(FLAT_DIR)/targets_bad/report.txt
	grep -q "^MISS  no blockage in the reserve" $(FLAT_DIR)/targets_bad/report.txt

# IR drop of the top with each slice's current spread over its own straps
IR_DIR ?= $(BUILD)/ir_spread
IR_BAD_DIR ?= $(BUILD)/ir_spread_bad
IR_THREADS ?= 4
# nominal supply of the typical libraries
IR_SUPPLY ?= 0.7
IR_TOP_DB ?= $(LCU_RESULTS)/6_final.odb
IR_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
IR_TOP_REPORT ?= $(BUILD)/signoff/lcu/report.json
IR_SLICE_REPORT ?= $(BUILD)/signoff/lcu_slice/report.json

.PHONY: check-ir-spread check-ir-spread-bad

# $(call ir_feeds,folder) spreads the slice's power over the points where its M5 straps feed its M6 straps
ir_feeds = mkdir -p $(1) && \
  slice_mw=$$(python3 scripts/report_figure.py $(IR_SLICE_REPORT) power_mw) && \
  slice_macro_mw=$$(python3 scripts/report_figure.py $(IR_SLICE_REPORT) macro_power_mw) && \
  THREADS=$(IR_THREADS) LIB_FILES="$(TYPICAL_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib" \
  SLICE_DB=$(IR_SLICE_DB) SDC_FILE=flow/constraints/lcu_slice_func.sdc SPEF_FILE=$(SLICE_RESULTS)/6_final.spef \
  SLICE_POWER_MW=$$slice_mw SLICE_MACRO_POWER_MW=$$slice_macro_mw OUT_FILE=$(1)/slice_feeds.tsv \
  $(call layout,scripts/ir_slice_power.tcl,$(1)/slice_power.log)

# $(call ir_top,folder[,grid edit]) solves the top's grid with the slices' currents lumped and spread
ir_top = mkdir -p $(1) && slice_mw=$$(python3 scripts/report_figure.py $(IR_SLICE_REPORT) power_mw) && \
  top_mw=$$(python3 scripts/report_figure.py $(IR_TOP_REPORT) power_mw) && \
  top_macro_mw=$$(python3 scripts/report_figure.py $(IR_TOP_REPORT) macro_power_mw) && \
  THREADS=$(IR_THREADS) LIB_FILES="$(TYPICAL_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(STAGE_MACRO).lib \
  $(SLICE_VIEWS)/lcu_slice_tt.lib" TOP_DB=$(IR_TOP_DB) SDC_FILE=flow/constraints/lcu_func.sdc \
  SPEF_FILE=$(LCU_RESULTS)/6_final.spef SUPPLY=$(IR_SUPPLY) SLICE_POWER_MW=$$slice_mw TOP_POWER_MW=$$top_mw \
  TOP_MACRO_POWER_MW=$$top_macro_mw FEEDS_FILE=$(1)/slice_feeds.tsv OUT_DIR=$(1) GRID_EDIT=$(2) \
  $(call layout,scripts/ir_spread.tcl,$(1)/top.log)

ir_summary = python3 scripts/ir_summary.py $(1) --supply $(IR_SUPPLY) --limits signoff/lcu.limits.toml \
  --slice-report $(IR_SLICE_REPORT)

check-ir-spread:
	rm -rf $(IR_DIR)
	$(call ir_feeds,$(IR_DIR))
	$(call ir_top,$(IR_DIR))
	$(call ir_summary,$(IR_DIR)) | tee $(IR_DIR)/summary.txt

# the check must miss on the top's grid with the M7 straps off the middle of u_slice_1
check-ir-spread-bad:
	rm -rf $(IR_BAD_DIR)
	$(call ir_feeds,$(IR_BAD_DIR))
	$(call ir_top,$(IR_BAD_DIR),tests/cases/ir_bad_grid.tcl)
	grep -q "^bad grid: [1-9][0-9]* M7 straps and vias taken off u_slice_1" $(IR_BAD_DIR)/top.log
	! $(call ir_summary,$(IR_BAD_DIR)) | tee $(IR_BAD_DIR)/summary.txt
	grep -q "^MISS  VDD" $(IR_BAD_DIR)/summary.txt
	grep -q "^MISS  VSS" $(IR_BAD_DIR)/summary.txt
