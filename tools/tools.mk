SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SYNTH ?= gatesyn
PNR ?= laypnr
EQCHECK ?= eqcheck
SIM ?= poppy

SYNTH_SCRIPT = tools/synth.tcl

# the tree builder spends skew on data paths unless a limit bounds it
export CTS_TOOL_ARGS ?= -max_skew 30

# the router stops after this many seconds, with the violations left reported
DRT_SECONDS ?= 3600
export DRT_TOOL_ARGS ?= -droute_time_limit $(DRT_SECONDS)

# the router's option that routes the nets named after it ahead of the rest
export ROUTE_FIRST_OPTION = -first_nets

# the router's message on a pin without an access point, with the pin's name as its group
export ROUTER_NO_ACCESS = No access point for (\S+)\.

# settings of the repair in an ECO round, where every cell but the ECO's own is held
export ECO_REPAIR_HOOK = tools/eco_repair.tcl

# extraction of a layout that the router left with shorts and opens, kept despite them
FAULTY_EXTRACT_ARGS = -allow_connection_faults
SIGNOFF_SDC_DIR ?= /opt/signoff
export SIGNOFF_SDC_DIR

# $(call synthesize,log)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(1)

# $(call layout,script,log)
# a constraint that names nothing is only a warning to the timer, so the step fails on it here
layout = $(PNR) -exit $(1) 2>&1 | tee $(2) && ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(2)

# $(call equivalence,folder,netlist,hints,ports removed,clocks,constants,reset) proves a netlist against the RTL
# eqcheck runs in the real folder with its inputs one folder below, because it refuses links and inputs beside it
# an x that the reference findings name may take any value, since the language leaves it open
# with two clocks the check of pulses on clocks and resets is off, since eqcheck gives no answer with it there
EQCHECK_WALL ?= 3600
comma := ,
define equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(ADDITIONAL_LIBS),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) \
  --findings $(1)/in/ref.found -o $(1)/in/ref.v $(VERILOG_FILES)
python3 tools/strip_ports.py $(2) $(1)/in/net.v $(4)
cp -r $(3) $(1)/in/hints
sed -e 's|@TOP@|$(DESIGN_NAME)|' -e "s|@LIBS@|$(subst $() ,$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))|" \
  -e "s|@CLOCKS@|$(subst $() ,$(comma) ,$(foreach clock,$(5),'$(clock)'))|" -e 's|@CONSTANTS@|$(6)|' \
  -e 's|@RESET@|$(7)|' -e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@CONTROL_RULE@|$(if $(word 2,$(5)),off,on)|' \
  -e "s|@GOLDEN_X@|$$(grep -q '^x ' $(1)/in/ref.found && echo dont_care || echo free)|" tools/eqcheck_job.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# settings of laypnr's own for the top's layout steps, read by the top's load script
export TOP_LAYOUT_HOOK = tools/layout_top.tcl

# settings of laypnr's own for the slice's routed setup repair
export SLICE_REPAIR_HOOK = tools/repair_slice.tcl
