# $(call simulate,top,log,files and options) compiles and runs a testbench in four states, where every
# register starts at x, and fails on $error, $fatal or a failed assertion
simulate = $(SIM) sim --top $(1) $(3) 2>&1 | tee $(2)

# a netlist runs with the cell models' specify blocks left out, so at zero delay
GATE_SIM_OPTIONS = -nospecify
