# design
export DESIGN_NAME = lcu_slice
export VERILOG_FILES = rtl/lcu_pkg.sv rtl/lcu_slice.sv rtl/lcu_bank_map.sv rtl/lcu_butterfly.sv \
  rtl/lcu_merge.sv rtl/lcu_merge_lane.sv rtl/lcu_corner_turn.sv rtl/lcu_out_queue.sv rtl/lcu_bank_ram.sv
export SDC_FILE = flow/constraints/lcu_slice.sdc
export BANK_MACRO = fakeram_256x64
export STAGE_MACRO = fakeram7_64x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib
export STAGE_MACRO_LEF = $(PLATFORM_DIR)/lef/$(STAGE_MACRO).lef
# The output queue's read pointer takes oq_pop, whose budget leaves 208 ps in the slice, as its enable.
# A clock gate would add its setup and its earlier clock to that path, so the pointer keeps its multiplexer.
export UNGATED_REGISTERS = u_out_queue.read_slot*
# output queue entries in the rows of their pins, from the west edge and a slot apart (um)
export QUEUE_OFFSET = 4.0
export QUEUE_PITCH = 2.4

# floorplan
export CORE_UTILIZATION = 47
export CORE_HEIGHT = 88.56
export CORE_MARGIN = 0.54
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_CHANNEL = 16
export MACRO_EAST_SPACE = 24

# pins
export PIN_PITCH_TRACKS = 2
export VECTOR_M4_TRACKS = 3
export CONTROL_PIN_START = 2

# taps
export TAP_DISTANCE = 25

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62

# scan
export SCAN_CHAINS = 8
export SCAN_EXCLUDE =

# clock tree
export MIN_CLOCK_LAYER = M4
export CLOCK_WIRE_LAYER = M5
export MACRO_CLOCK_MASTERS = $(BANK_MACRO)
export MACRO_CLOCK_PIN = clk
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
export MACRO_CLOCK_LEVELS = 1
# a macro further than this (um) from its tree net gets its buffer beside the net's driver
export MACRO_CLOCK_REACH = 40
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export HOLD_MARGIN = 5
# routing and extraction cost the vector output paths about 15 ps after the tree
export SETUP_MARGIN = 15

# routing
export ROUTING_ADJUSTMENT = 0.10
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 2
# hold buffers that setup pays for on the routed slice: up to this many ends that miss setup are
# looked at, and a buffer goes where its end keeps this much hold above the margin (ps)
export TRIM_HOLD_ENDS = 1000
export TRIM_HOLD_GUARD = 3
# The port-buffer step (flow/stages/port_buffers.tcl) closes the slice's setup and buffers wr_flush
# (runs s17 and s19). It changes the timing arcs of a few exchange inputs, and a top placed on those
# views drew another placement that did not route (runs t28 to t30), so the top is placed on the views
# of the slice before this step and takes the final views from its clock tree on (flow/lcu/lcu.mk,
# run t32). PORT_BUFFER_STEP = 0 leaves the step out.
PORT_BUFFER_STEP ?= 1
ifeq ($(PORT_BUFFER_STEP),1)
# port buffers on input paths with an end under PORT_BUFFER_SELECT (ps) take the first of these sizes
# that brings them to the routed setup margin (15 buffers in run s19)
export PORT_BUFFER_SIZES = BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f
export PORT_BUFFER_SELECT ?= 5
# logic on an input's net goes behind this buffer (a BUFx4 took 79 ps at SS before an AND2 of wr_flush)
export PORT_LOGIC_BUFFER = BUFx3_ASAP7_75t_SL
endif
