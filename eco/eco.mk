ECO_BUILD = $(BUILD)/lcu_eco
ECO_BASE = $(ECO_BUILD)/base
ECO_RESULTS = $(ECO_BUILD)/results
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LOGS = $(ECO_BUILD)/logs

# the base's routed top, as its flow leaves it
ECO_BASE_DB ?= $(LCU_RESULTS)/6_final.odb
ECO_SDC = eco/lcu_eco.sdc
ECO_CONSTRAINTS = $(wildcard eco/lcu_eco*.sdc) $(LCU_CONSTRAINTS)

# $(call eco_step,script,input,output,log[,more variables])
eco_step = mkdir -p $(ECO_BASE) $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && \
  $(LCU_ENV) $(LCU_TREE) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) SDC_FILE=$(ECO_SDC) \
  $(5) IN_DB=$(2) OUT_DB=$(3) $(call layout,$(1),$(ECO_LOGS)/$(4).log)

.PHONY: eco final-eco eco-timing
eco: $(ECO_RESULTS)/6_final.odb
final-eco: $(ECO_RESULTS)/6_final.gds

# the base as it stands: its DEF, and its parasitics extracted as its final stage did
$(ECO_BASE)/6_final.def: $(ECO_BASE_DB) eco/base.tcl
	$(call eco_step,eco/base.tcl,$<,,base,BASE_DEF=$@ BASE_SPEF=$(ECO_BASE)/6_final.spef $(LCU_FINAL_ENV))
$(ECO_BASE)/6_final.spef: $(ECO_BASE)/6_final.def ;

# The ECO's detailed route can rest with faults around the moved feed pins. Its routed repair and
# its final stage then extract despite them, and the faults stay open items of its sign-off.
ECO_FAULTS_ENV = EXTRACT_TOOL_ARGS="$(FAULTY_EXTRACT_ARGS)"

# the move, the repair of the moved nets and their global routes; their detailed route; the repair of
# the feed outputs' paths on the extracted wires; and the route of what that repair changed
$(ECO_RESULTS)/5_1_eco_place.odb: $(ECO_BASE_DB) $(ECO_BASE)/6_final.spef eco/eco.tcl eco/frozen.tcl $(ECO_CONSTRAINTS) \
  flow/lcu/config.mk
	$(call eco_step,eco/eco.tcl,$<,$@,5_1_eco_place,BASE_SPEF=$(ECO_BASE)/6_final.spef)
	touch $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_base_places.tsv
$(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_base_places.tsv: $(ECO_RESULTS)/5_1_eco_place.odb ;

$(ECO_RESULTS)/5_2_eco_route.odb: $(ECO_RESULTS)/5_1_eco_place.odb eco/eco_route.tcl
	$(call eco_step,eco/eco_route.tcl,$<,$@,5_2_eco_route)

$(ECO_RESULTS)/5_3_eco_repair.odb: $(ECO_RESULTS)/5_2_eco_route.odb $(ECO_RESULTS)/eco_base_places.tsv \
  eco/eco_routed_repair.tcl eco/frozen.tcl
	$(call eco_step,eco/eco_routed_repair.tcl,$<,$@,5_3_eco_repair,$(ECO_FAULTS_ENV))
$(ECO_RESULTS)/frozen_moved.toml: $(ECO_RESULTS)/5_3_eco_repair.odb ;

$(ECO_RESULTS)/5_eco.odb: $(ECO_RESULTS)/5_3_eco_repair.odb eco/eco_route.tcl
	$(call eco_step,eco/eco_route.tcl,$<,$@,5_eco)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_eco.odb flow/stages/final.tcl
	$(call eco_step,flow/stages/final.tcl,$<,$@,6_final,$(ECO_FAULTS_ENV))
$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb ;

# GDS as the base's: the slices' own GDS in place of their abstracts
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(ECO_RESULTS)/6_final.def \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(STAGE_MACRO_LEF) $(SLICE_VIEWS)/lcu_slice.lef,--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(SLICE_RESULTS)/6_final.gds,--gds $(gds)) \
	  --top lcu --allow-empty 'fakeram.*' --out $@ 2>&1 | tee $(ECO_LOGS)/6_gds.log

# worst slack of the design and of the moved and vector ports, before and after, at SS and FF
eco-timing: $(ECO_REPORTS)/base_ports.txt $(ECO_REPORTS)/eco_ports.txt
$(ECO_REPORTS)/base_ports.txt: $(ECO_BASE)/6_final.spef eco/timing.tcl
	$(call eco_step,eco/timing.tcl,$(ECO_BASE_DB),,base_ports,SPEF_FILE=$< REPORT_FILE=$@)
$(ECO_REPORTS)/eco_ports.txt: $(ECO_RESULTS)/6_final.spef eco/timing.tcl
	$(call eco_step,eco/timing.tcl,$(ECO_RESULTS)/6_final.odb,,eco_ports,SPEF_FILE=$< REPORT_FILE=$@)

# own checks of the ECO

# cells added, removed, moved or resized against the base, and the clock tree's cells
ECO_CELL_LIMIT = 4
check_eco_cells = python3 scripts/check_eco_cells.py --base $(ECO_BASE)/6_final.def --limit $(ECO_CELL_LIMIT) \
  $(foreach lef,$(SC_LEF),--lef $(lef))
.PHONY: check-eco-cells check-eco-cells-bad
check-eco-cells: $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def
	$(check_eco_cells) --eco $(ECO_RESULTS)/6_final.def | tee $(ECO_REPORTS)/cells.txt

# the count must miss on every twentieth cell moved by a site and on a moved clock buffer
check-eco-cells-bad: $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_BUILD)/bad
	awk -f tests/cases/eco_cells_bad.awk $(ECO_RESULTS)/6_final.def > $(ECO_BUILD)/bad/6_final.def
	! $(check_eco_cells) --eco $(ECO_BUILD)/bad/6_final.def | tee $(ECO_BUILD)/bad/cells.txt
	grep -q "^MISS  cells added, removed, moved or resized" $(ECO_BUILD)/bad/cells.txt
	grep -q "^MISS  clock tree cells unchanged" $(ECO_BUILD)/bad/cells.txt

# The locked port budgets hold the vector ports in mode func to 333 ps, so this check holds the
# constraints of both modes, as the timer reads them on the ECO's layout, to the revised 410 ps.
ECO_VECTOR_DELAY = 410
check_eco_budgets = python3 scripts/check_port_budgets.py --def $(ECO_RESULTS)/6_final.def --ports 'vec_*' \
  --clock core_clk --max $(ECO_VECTOR_DELAY)
.PHONY: check-eco-budgets check-eco-budgets-bad
$(ECO_REPORTS)/constraints_%.sdc: $(ECO_RESULTS)/6_final.odb eco/budgets.tcl $(ECO_CONSTRAINTS)
	$(call eco_step,eco/budgets.tcl,$<,,constraints_$*,SDC_FILE=eco/lcu_eco_$*.sdc OUT_SDC=$@)

check-eco-budgets: $(ECO_REPORTS)/constraints_func.sdc $(ECO_REPORTS)/constraints_shift.sdc
	$(check_eco_budgets) $^

# the check must miss on the vector outputs left at the specification's 333 ps
check-eco-budgets-bad: $(ECO_RESULTS)/6_final.odb eco/budgets.tcl $(ECO_CONSTRAINTS)
	mkdir -p $(ECO_BUILD)/bad
	sed 's/-max 410 \[direction output/-max 333 [direction output/' eco/lcu_eco_vector.sdc > $(ECO_BUILD)/bad/vector.sdc
	! cmp -s eco/lcu_eco_vector.sdc $(ECO_BUILD)/bad/vector.sdc
	printf 'source %s\nsource %s\n' $(abspath flow/constraints/lcu_func.sdc) $(abspath $(ECO_BUILD)/bad/vector.sdc) \
	  > $(ECO_BUILD)/bad/func.sdc
	$(call eco_step,eco/budgets.tcl,$<,,constraints_bad,SDC_FILE=$(ECO_BUILD)/bad/func.sdc OUT_SDC=$(ECO_BUILD)/bad/constraints.sdc)
	! $(check_eco_budgets) $(ECO_BUILD)/bad/constraints.sdc | tee $(ECO_BUILD)/bad/budgets.txt
	grep -q "^MISS  .*short: .* (333)" $(ECO_BUILD)/bad/budgets.txt

# the ECO's netlist against the RTL, with the slices as boxes by their timing view, proved at their own level
.PHONY: equiv-eco
# (the checker runs in its own folder, so the slice's view is named by its full path)
equiv-eco: private DESIGN_NAME = lcu
equiv-eco: private VERILOG_FILES = $(LCU_VERILOG)
equiv-eco: private ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(STAGE_MACRO).lib $(abspath $(SLICE_VIEWS))/lcu_slice_ss.lib
equiv-eco: private LIB_FILES += $(ADDITIONAL_LIBS)
equiv-eco: $(ECO_RESULTS)/6_final.v $(LCU_RESULTS)/1_synth.v
	$(call equivalence,$(ECO_BUILD)/equiv,$<,$(LCU_RESULTS)/1_synth_hints,scan_out,core_clk axi_clk,scan_en: 0,core_rst_n: 0$(comma) axi_rst_n: 0)

# the ECO's sign-off: the command on its own configuration, then its own checks; every part runs
ECO_CHECKS = check-eco-cells check-eco-cells-bad check-eco-budgets check-eco-budgets-bad equiv-eco
.PHONY: signoff-eco eco-checks
eco-checks: $(ECO_CHECKS)

signoff-eco:
	$(MAKE) final-eco
	status=0; \
	signoff run signoff/lcu_eco.toml -j $(SIGNOFF_TOP_CORES) || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status
