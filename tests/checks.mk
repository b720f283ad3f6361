include tools/sim.mk

SLICE_NETLIST ?= $(BUILD)/lcu_slice/results/6_final.v
TOP_NETLIST ?= $(BUILD)/lcu/results/6_final.v
CHECK_BUILD = $(BUILD)/checks

# the top's placed netlist, which its flow keeps only as a database
TOP_DB ?= $(BUILD)/lcu/results/3_3_place.odb
TOP_PLACE_NETLIST ?= $(BUILD)/lcu/results/3_3_place.v
.PHONY: netlist-top
netlist-top:
	mkdir -p $(dir $(TOP_PLACE_NETLIST)) $(CHECK_BUILD)
	IN_DB=$(TOP_DB) OUT_NETLIST=$(TOP_PLACE_NETLIST) $(call layout,flow/lcu/netlist.tcl,$(CHECK_BUILD)/netlist_top.log)

# cell models
# The kit models only its RVT cells. The netlists use LVT and SLVT cells of the same functions, so each
# threshold gets a copy of the models under its own cell names.
STDCELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
STDCELL_MODELS = $(addprefix $(STDCELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(STDCELL_MODEL_DIR)/empty.v
CELL_MODELS = $(CHECK_BUILD)/cells/asap7_L.v $(CHECK_BUILD)/cells/asap7_SL.v
$(CHECK_BUILD)/cells/asap7_%.v: $(STDCELL_MODELS)
	mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

GATE_FILES = tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv $(CELL_MODELS) $(GATE_SIM_OPTIONS)
RTL_FILES = rtl/lcu_pkg.sv -y rtl -y tb/models +libext+.sv

# scan chain trace
# Repair may swap a scan flop to another threshold voltage, so each mapped scan flop counts in all three.
SCAN_FLOPS = $(foreach pair,$(SCAN_FLOP_MAP),$(foreach vt,L R SL,$(patsubst %_L,%_$(vt),$(lastword $(subst :, ,$(pair))))))
scan_trace = python3 scripts/scan_chains.py --flops "$(SCAN_FLOPS)" --scan-in-pin $(SCAN_IN_PIN) \
  --scan-in-port $(SCAN_IN_PORT) --scan-out-port $(SCAN_OUT_PORT)
# a top chain passes one chain of each slice and a stripe of the top's own flops, each within one flop
# of the others of its kind
SLICE_SPREAD = 1
TOP_SPREAD = 5

# $(call scan_shift,folder,testbench,netlists,top module,spread)
define scan_shift
mkdir -p $(1)
$(scan_trace) --top $(4) --spread $(5) --table $(1)/chains.tsv --plusargs $(1)/chains.f $(3) | tee $(1)/chains.log
$(call simulate,$(2),$(1)/shift.log,tb/scan/$(2).sv tb/scan/scan_shift_check.sv $(3) $(GATE_FILES) -f $(1)/chains.f)
grep -q 'scan shift: PASS' $(1)/shift.log
endef

# $(call scan_shift_bad,folder,testbench,good netlists,bad netlists,top module,spread)
# The bad copy must fail the trace, and it must fail the shift against the good copy's chains.
define scan_shift_bad
mkdir -p $(1)
$(scan_trace) --top $(5) --spread $(6) --table $(1)/chains.tsv --plusargs $(1)/chains.f $(3) > $(1)/chains.log
if $(scan_trace) --top $(5) --spread $(6) --table $(1)/bad.tsv --plusargs $(1)/bad.f $(4) > $(1)/bad_chains.log 2>&1; then \
  echo "the trace passed a bad netlist"; exit 1; fi
grep 'scan chains: error' $(1)/bad_chains.log
if $(call simulate,$(2),$(1)/shift.log,tb/scan/$(2).sv tb/scan/scan_shift_check.sv $(4) $(GATE_FILES) -f $(1)/chains.f); then \
  echo "the shift passed a bad netlist"; exit 1; fi
grep -q 'scan shift: FAIL' $(1)/shift.log
endef

.PHONY: scan-shift-slice scan-shift-top scan-shift-slice-bad scan-shift-top-bad
scan-shift-slice: $(SLICE_NETLIST) $(CELL_MODELS)
	$(call scan_shift,$(CHECK_BUILD)/scan_slice,lcu_slice_scan_tb,$(SLICE_NETLIST),lcu_slice,$(SLICE_SPREAD))

scan-shift-top: $(TOP_NETLIST) $(SLICE_NETLIST) $(CELL_MODELS)
	$(call scan_shift,$(CHECK_BUILD)/scan_top,lcu_scan_tb,$(TOP_NETLIST) $(SLICE_NETLIST),lcu,$(TOP_SPREAD))

# a chain cut at its first flop's scan input, and a clock gate whose test enable is tied low
SLICE_BAD = $(CHECK_BUILD)/scan_slice_bad
scan-shift-slice-bad: $(SLICE_NETLIST) $(CELL_MODELS)
	mkdir -p $(SLICE_BAD)
	awk -v cell=SDFH -v pin=$(SCAN_IN_PIN) -v value="1'b0" -f tests/cases/tie_pin.awk $(SLICE_NETLIST) > $(SLICE_BAD)/cut.v
	$(call scan_shift_bad,$(SLICE_BAD)/cut,lcu_slice_scan_tb,$(SLICE_NETLIST),$(SLICE_BAD)/cut.v,lcu_slice,$(SLICE_SPREAD))
	awk -v cell=ICGx -v pin=$(CLOCK_GATE_TEST_PIN) -v value="1'b0" -f tests/cases/tie_pin.awk $(SLICE_NETLIST) \
	  > $(SLICE_BAD)/gate.v
	mkdir -p $(SLICE_BAD)/gate
	if $(call simulate,lcu_slice_scan_tb,$(SLICE_BAD)/gate/shift.log,tb/scan/lcu_slice_scan_tb.sv \
	  tb/scan/scan_shift_check.sv $(SLICE_BAD)/gate.v $(GATE_FILES) -f $(SLICE_BAD)/cut/chains.f); then \
	  echo "the shift passed a clock gate without its test enable"; exit 1; fi
	grep -q 'scan shift: FAIL' $(SLICE_BAD)/gate/shift.log

# two scan flops of the top with their scan inputs swapped
TOP_BAD = $(CHECK_BUILD)/scan_top_bad
scan-shift-top-bad: $(TOP_NETLIST) $(SLICE_NETLIST) $(CELL_MODELS)
	mkdir -p $(TOP_BAD)
	awk -v middle=5000 -f tests/cases/scan_swap_inputs.awk $(TOP_NETLIST) $(TOP_NETLIST) > $(TOP_BAD)/swap.v
	$(call scan_shift_bad,$(TOP_BAD),lcu_scan_tb,$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_BAD)/swap.v $(SLICE_NETLIST),lcu,$(TOP_SPREAD))

# control outputs from reset on, with every register starting at x
.PHONY: xcheck xcheck-bad xcheck-netlist xcheck-netlist-bad
xcheck:
	mkdir -p $(CHECK_BUILD)/xcheck
	$(call simulate,lcu_xcheck_tb,$(CHECK_BUILD)/xcheck/rtl.log,tb/xcheck/lcu_xcheck_tb.sv $(RTL_FILES))
	grep -q 'xcheck: PASS' $(CHECK_BUILD)/xcheck/rtl.log

xcheck-netlist: $(TOP_NETLIST) $(SLICE_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECK_BUILD)/xcheck
	$(call simulate,lcu_xcheck_tb,$(CHECK_BUILD)/xcheck/netlist.log,tb/xcheck/lcu_xcheck_tb.sv \
	  $(TOP_NETLIST) $(SLICE_NETLIST) $(GATE_FILES))
	grep -q 'xcheck: PASS' $(CHECK_BUILD)/xcheck/netlist.log

# the AXI slave's aw_held register without its reset must leave axil_awready unknown
XCHECK_BAD = $(CHECK_BUILD)/xcheck_bad
xcheck-bad:
	rm -rf $(XCHECK_BAD)/rtl && mkdir -p $(XCHECK_BAD)/rtl
	cp rtl/*.sv $(XCHECK_BAD)/rtl
	sed -f tests/cases/xcheck_bad.sed rtl/lcu_axil_regs.sv > $(XCHECK_BAD)/rtl/lcu_axil_regs.sv
	! cmp -s rtl/lcu_axil_regs.sv $(XCHECK_BAD)/rtl/lcu_axil_regs.sv
	if $(call simulate,lcu_xcheck_tb,$(XCHECK_BAD)/rtl.log,tb/xcheck/lcu_xcheck_tb.sv \
	  $(XCHECK_BAD)/rtl/lcu_pkg.sv -y $(XCHECK_BAD)/rtl -y tb/models +libext+.sv); then \
	  echo "the check passed a register without reset"; exit 1; fi
	grep -E 'xcheck: axil_awready: [1-9]' $(XCHECK_BAD)/rtl.log

xcheck-netlist-bad: $(TOP_NETLIST) $(SLICE_NETLIST) $(CELL_MODELS)
	mkdir -p $(XCHECK_BAD)
	awk -v name=u_axil_regs.aw_held -f tests/cases/unreset_register.awk $(TOP_NETLIST) > $(XCHECK_BAD)/lcu.v
	if $(call simulate,lcu_xcheck_tb,$(XCHECK_BAD)/netlist.log,tb/xcheck/lcu_xcheck_tb.sv \
	  $(XCHECK_BAD)/lcu.v $(SLICE_NETLIST) $(GATE_FILES)); then \
	  echo "the check passed a register without reset"; exit 1; fi
	grep -E 'xcheck: axil_awready: [1-9]' $(XCHECK_BAD)/netlist.log
