export BUILD ?= build
# a layout repeats exactly only at the thread count that made it
export NUM_CORES ?= 6

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLACE_SITE = asap7sc7p5t
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
VT = LVT SLVT
lib_files = $(foreach vt,$(VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
export LIB_FILES = $(call lib_files,SS)
export TYPICAL_LIB_FILES = $(call lib_files,TT)
export FAST_LIB_FILES = $(call lib_files,FF)

# cells
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export SLVT_CELLS = *_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
export CLOCK_GATE_PATTERN = ICGx*
export CLOCK_GATE_TEST_PIN = SE
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_SL
export FILL_CELLS = $(foreach vt,L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export CELL_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# scan
export SCAN_FLOP_MAP = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_PIN = SE
export SCAN_IN_PIN = SI
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out

include tools/tools.mk

SLICE_GOALS = synth-slice floorplan-slice place-slice timing-slice cts-slice route-slice final-slice equiv-synth-slice equiv-place-slice check-constraints-bad-slice
.PHONY: $(SLICE_GOALS) check-floorplan-slice check-floorplan-bad
$(SLICE_GOALS):
	$(MAKE) -f flow/lcu_slice/flow.mk $(patsubst %-slice,%,$@)

check-floorplan-slice: place-slice
	python3 scripts/check_floorplan.py --level slice --config flow/lcu_slice/config.mk \
	  --floorplan $(BUILD)/lcu_slice/results/2_1_floorplan.def $(BUILD)/lcu_slice/results/3_3_place.def

# the check must fail on a turned bank macro, a pin on the wrong edge, a pin on M7 and a cut chain
check-floorplan-bad: place-slice
	sed -f tests/cases/floorplan_bad.sed $(BUILD)/lcu_slice/results/3_3_place.def > $(BUILD)/lcu_slice/floorplan_bad.def
	! python3 scripts/check_floorplan.py --level slice --config flow/lcu_slice/config.mk \
	  --floorplan $(BUILD)/lcu_slice/results/2_1_floorplan.def $(BUILD)/lcu_slice/floorplan_bad.def

# the top's own goals are defined by its flow
.PHONY: synth-top floorplan-top place-top
-include flow/lcu/lcu.mk

# the I/O ECO on the top's routed database
include eco/eco.mk

# scan shift and reset checks of the netlists and the RTL
-include tests/checks.mk

# pictures for the README, from the routed databases
KIT_LEFS = $(TECH_LEF) $(SC_LEF)
.PHONY: images
images:
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/layout_image.py --def $(BUILD)/lcu_slice/results/6_final.def \
	  $(foreach lef,$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef,--lef $(lef)) --out doc/images/lcu_slice_routed.png
	$(PYTHON_EXE) scripts/layout_image.py --def $(BUILD)/lcu/results/6_final.def \
	  $(foreach lef,$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BUILD)/lcu/slice_views/lcu_slice.lef,--lef $(lef)) \
	  --out doc/images/lcu_routed.png

# synthesized cells by unit at both levels, from builds that keep every module; the top's build
# takes the views of the routed slice ($(BUILD)/lcu/slice_views)
UNIT_BUILD = $(BUILD)/units
.PHONY: unit-cells
unit-cells:
	$(MAKE) synth-slice BUILD=$(UNIT_BUILD) SYNTH_HIERARCHICAL=1
	# a copy of the routed slice's views, marked as made, so that neither the views of the top's build
	# nor a layout of the kept slice are made again
	mkdir -p $(UNIT_BUILD)/lcu && rm -rf $(UNIT_BUILD)/lcu/slice_views && cp -r $(BUILD)/lcu/slice_views $(UNIT_BUILD)/lcu/
	$(MAKE) synth-top BUILD=$(UNIT_BUILD) SYNTH_HIERARCHICAL=1 -o $(UNIT_BUILD)/lcu/slice_views/lcu_slice.lef
	@echo "source: $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl || echo ', with changes to rtl/')"
	python3 scripts/unit_cells.py --netlist $(UNIT_BUILD)/lcu_slice/results/1_synth.v --top lcu_slice --macros fakeram_256x64
	python3 scripts/unit_cells.py --netlist $(UNIT_BUILD)/lcu/results/1_synth.v --top lcu --macros fakeram7_64x256 lcu_slice

# the test command: the checks that every landing must pass
SIGNOFF_CORES ?= 8
# A whole run of the top reads the slices flat and needs the machine's memory to itself. Two of its
# jobs hold the timing audits of the two modes for over an hour. At eight jobs the top's run t54s
# took 1 h 40 min and the ECO's run e17s 1 h 39 min; the machine kept at least 16 GB free beside e17s
# and another layout run.
SIGNOFF_TOP_CORES ?= 8
.PHONY: ci ci-function ci-slice ci-top
ci: ci-function ci-slice ci-top

ci-function:
	python3 -m pytest -q model
	signoff run signoff/lcu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lcu
	signoff run signoff/lcu_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_lcu_slice

ci-slice:
	$(MAKE) place-slice
	$(MAKE) equiv-place-slice check-floorplan-slice check-floorplan-bad check-constraints-bad-slice
	signoff run signoff/lcu_slice.toml --early $(BUILD)/lcu_slice/results/3_3_place.def -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/ci_early_lcu_slice

ci-top:
	$(MAKE) synth-top PLACE_SLICE_DB=$(BUILD)/lcu_slice/results/3_3_place.odb
	signoff run signoff/lcu.toml --early $(BUILD)/lcu/results/1_synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_early_lcu

# flat timing across the levels, the plan's targets that sign-off does not measure, and the top's IR
# drop with the slices' currents spread
include flow/checks.mk
include flow/handoff.mk

# the whole sign-off: every level and the ECO rebuilt to GDS with their hand-off views, the command on
# the slice, the top and the ECO, and the project's own checks; every part runs, and the goal fails
# if any of them fails. The slice's run reads only the slice's build, so it runs beside the layout of
# the top. The own checks of the layouts read only the slice's and the top's builds, so they run
# beside the ECO's layout and the hand-off views. The top's and the ECO's runs follow, one at a time,
# and last the checks that read their reports (IR spread) or the ECO's build.
LAYOUT_CHECKS = scan-shift-slice scan-shift-slice-bad scan-shift-top scan-shift-top-bad xcheck xcheck-bad \
  xcheck-netlist xcheck-netlist-bad flat-timing flat-timing-bad check-targets check-targets-bad check-clocks-bad
OWN_CHECKS = $(LAYOUT_CHECKS) check-ir-spread check-ir-spread-bad
SIGNOFF_SLICE_CORES ?= 6
# the levels whose runs record their figures (--record) in place of comparing them, such as "lcu lcu_eco"
SIGNOFF_RECORD ?=
record_flag = $(if $(filter $(1),$(SIGNOFF_RECORD)),--record)
# make runs a recipe line that names $(MAKE) even under -n, and this recipe is one line, so the
# sub-makes are named through a variable of their own: make -n signoff then only prints it. The
# recipe's shell stops a subshell at its first failing command (-e), so each background part keeps
# its exit status in a variable before writing it to its status file.
SIGNOFF_MAKE = $(MAKE)
.PHONY: signoff own-checks
signoff:
	status=0; mkdir -p $(BUILD)/signoff; \
	$(SIGNOFF_MAKE) final-slice || status=1; \
	( result=0; signoff run signoff/lcu_slice.toml -j $(SIGNOFF_SLICE_CORES) $(call record_flag,lcu_slice) \
	  > $(BUILD)/signoff/lcu_slice.console 2>&1 || result=$$?; echo $$result > $(BUILD)/signoff/lcu_slice.status ) & \
	$(SIGNOFF_MAKE) -k final-top || status=1; \
	( result=0; $(SIGNOFF_MAKE) -k $(LAYOUT_CHECKS) > $(BUILD)/signoff/layout_checks.console 2>&1 || result=$$?; \
	  echo $$result > $(BUILD)/signoff/layout_checks.status ) & \
	$(SIGNOFF_MAKE) -k final-eco handoff || status=1; \
	wait; cat $(BUILD)/signoff/lcu_slice.console $(BUILD)/signoff/layout_checks.console; \
	[ "$$(cat $(BUILD)/signoff/lcu_slice.status)" = 0 ] || status=1; \
	[ "$$(cat $(BUILD)/signoff/layout_checks.status)" = 0 ] || status=1; \
	signoff run signoff/lcu.toml -j $(SIGNOFF_TOP_CORES) $(call record_flag,lcu) || status=1; \
	signoff run signoff/lcu_eco.toml -j $(SIGNOFF_TOP_CORES) $(call record_flag,lcu_eco) || status=1; \
	$(SIGNOFF_MAKE) -k check-ir-spread check-ir-spread-bad eco-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# bench runs that must fail on faulty copies of the RTL
.PHONY: bench-bad
bench-bad:
	tests/run_bench_bad.sh
