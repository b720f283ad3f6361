LCU_BUILD = $(BUILD)/lcu
LCU_RESULTS = $(LCU_BUILD)/results
LCU_REPORTS = $(LCU_BUILD)/reports
LCU_LOGS = $(LCU_BUILD)/logs
SLICE_RESULTS = $(BUILD)/lcu_slice/results
SLICE_VIEWS = $(LCU_BUILD)/slice_views
# views of the slice before its port-buffer step, on which the top is synthesized and placed
PLACE_VIEWS = $(LCU_BUILD)/slice_views_place

# design
LCU_VERILOG = rtl/lcu_pkg.sv $(filter-out rtl/lcu_pkg.sv,$(wildcard rtl/*.sv))
# The flow SDC holds scan_mode at its functional value and leaves scan_en free without paths of its
# own, so that layout times the paths of both modes and no others.
LCU_SDC = flow/constraints/lcu.sdc
LCU_CONSTRAINTS = $(filter-out flow/constraints/lcu_slice%,$(wildcard flow/constraints/lcu*.sdc))
SLICE_SDC = flow/constraints/lcu_slice.sdc
# The reset synchronizers' scan bypass stays a multiplexer of its own. Folded with the synchronizer's
# flops it becomes a term that passes the raw reset even with scan_mode at 0.
SYNTH_KEEP_MODULES = lcu_scan_mux
# The top's registers keep their enable multiplexers. Clock gates there took their clock a level
# ahead of their registers, so their enables missed setup by up to 259 ps, and the tree grew from 304
# to 1,318 buffers (run t11).
TOP_UNGATED_REGISTERS = *
STAGE_MACRO = fakeram7_64x256
STAGE_MACRO_LEF = $(PLATFORM_DIR)/lef/$(STAGE_MACRO).lef
BANK_MACRO = fakeram_256x64
# the reset synchronizers need the flop with asynchronous clear, which the slices do without
LCU_DONT_USE = $(filter-out DFFASRHQN*,$(DONT_USE_CELLS))

# floorplan
CORE_INSET = 2.16
COLUMN_STRIP = 11.88
MACRO_GAP = 3.0
# The array feed pins are packed in a band in the middle of the east edge, so half of the 1,024 feed
# nets run north or south in the margin beside it; 10 um gave about 360 vertical tracks there and
# global routing overflowed up to 15 times over. The read issue's split of read beats into shared
# passes added about 7,400 cells there, and at 30 um global routing left 1,548 tracks over in the
# margin beside the feed band (run t33); 36 um left 95 (run t34).
EAST_MARGIN = 36.0
ASPECT = 1.2
CHANNEL = 11.7
CHANNEL_LIMIT = 12.0
LEAST_BAND = 5.4
MACRO_PLACE_HALO = 2.16 1.08

# taps
TAP_DISTANCE = 25

# pins
FEED_PINS = arr_feed_*
FEED_MOVE = 80.0
# 1 keeps the east margin between the feed band and its moved place free of logic in global placement
FEED_WAY_FREE ?= 0
# handshake pins, whose inputs act on every slice row in the cycle they arrive, and the output keep
# that goes with them
MIDDLE_PINS = vec_in_tvalid vec_in_tready vec_in_tlast vec_out_tvalid vec_out_tready vec_out_tlast vec_out_tkeep* \
  arr_drain_valid

# placement
# registers that drive or take only their port, with the port they stand beside
PORT_REGISTERS = u_sequencer.u_read_issue.arr_feed_valid* arr_feed_valid \
  u_sequencer.u_read_issue.arr_feed_last* arr_feed_last
# registers between far logic and a far pin, with the pin and the share of the way they move toward it
BRIDGE_REGISTERS = u_sequencer.u_write_issue.drain_grant* arr_drain_credit 0.3
# registers that a handshake input changes in the cycle it arrives
HANDSHAKE_REGISTERS = $(addprefix u_sequencer.u_write_issue.,read_ptr* entry_valid* wp_go* issued* drain_taken* \
  ready_q* tlast_go*) \
  $(addprefix u_sequencer.u_transpose_issue.,phase* write_row* read_row* active* busy* release_delay* ct_write* \
  ct_read* ct_row* ct_go*) \
  $(addprefix u_sequencer.u_read_issue.,head_last* head_bytes* read_slot* queue_count* queue_free* drain_done*)
# the spot where they stand, west of the slices' west edge at the middle of the core (um)
HANDSHAKE_OFFSET = -20.0
# registers of the address generators, held in the west column beside the topmost slice, none by
# default: with u_wr_gen.*DFF* (run t55) the write issue moved into the middle channel, and global
# routing failed there
GENERATOR_REGISTERS ?=
# exchange selects in the middle channel under the slice pins they steer
EXCHANGE_REGISTERS = $(addprefix u_sequencer.u_write_issue.,xw_sel* xw_en*) u_sequencer.u_read_issue.xr_sel*
# the stretch at the west end of each channel kept free of cells (um)
CHANNEL_MOUTH = 40.0
# the same stretch for the channel between the two top slices (um), CHANNEL_MOUTH by default. The
# placer of run t54 drew the write address generator into that channel east of its mouth, and the
# mouth overflowed; at 130 (run t56) the generator stood west of the slices, but the middle channel's
# east mouth overflowed instead and the route kept 26 violations there
TOP_CHANNEL_MOUTH ?= $(CHANNEL_MOUTH)
# the stretch at the east end of each channel kept free of cells (um), 0 for none; 20 overflowed the
# east margin at global route (run p54)
EAST_MOUTH ?= 10
# 1 keeps the middle channel east of its mouth for the exchange during global placement
EXCHANGE_FENCE ?= 0
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
PLACE_DENSITY = 0.65

# scan
SCAN_CHAINS = 8
SCAN_EXCLUDE = u_core_reset_sync.* u_axi_reset_sync.* u_core_reset_in_axi.* u_axi_reset_in_core.*

# clock tree
# The staging macros hang three levels above the register leaves. One level, as deep as the top's
# registers, clocked them 264 ps after the slice's clock pin at FF on global routes, about 120 ps after
# the slice's own registers, whose write data then needed 1,010 hold chains, 5,000 buffers in the
# macro column, its worst crowding (run t16). Two levels up they stay at or after the slice
# registers' mean, which the slices' staging read budgets assume.
MIN_CLOCK_LAYER = M4
CLOCK_WIRE_LAYER = M5
MACRO_CLOCK_MASTERS = $(STAGE_MACRO)
MACRO_CLOCK_PIN = clk
MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
MACRO_CLOCK_LEVELS = 3
# a macro further than this (um) from its tree net gets its buffer beside the net's driver
MACRO_CLOCK_REACH = 40
# With buffers up to BUFx12 the way from the clock pin to the slices took seven levels and 290 ps at
# SS; the larger ones bring the slice clock pins to about 200 ps.
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
HOLD_MARGIN = 5
SETUP_MARGIN = 15
# axi_clk is timed against core_clk, whose top registers wait for the slices' insertion
BALANCED_CLOCKS = axi_clk core_clk
CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
CLOCK_BALANCE_TOLERANCE = 15
SETUP_CORNER = ss
# after the tree, each slice's clock pin gets up to this many delay buffers, so that the mean clock
# arrival of its registers meets that of the top's registers on global routes (flow/lcu/balance.tcl)
BALANCE_CLOCK = core_clk
BALANCE_BLOCK = lcu_slice
BALANCE_PIN = core_clk
BALANCE_MOST = 8
# sizes of the slices' delay chains, of which each slice takes the one that comes nearest the aim
CLOCK_DELAY_BUFFERS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L
BALANCE_AIM = 25 15
# a staging macro whose clock comes more than this (ps, SS, global routes) before the slices' bank
# macros gets delay buffers at its clock pin, one a round (flow/lcu/balance.tcl); the skew limit of
# 100 ps less 10 for the detailed route
MACRO_CLOCK_SKEW = 90
MACRO_CLOCK_ROUNDS = 4
# ports whose paths the flow SDC cuts, so that the endpoints that only they reach count as timed
STATIC_PORTS = scan_en

# routing
ROUTING_ADJUSTMENT = 0.10
ROUTED_SETUP_MARGIN = 2
ROUTED_HOLD_MARGIN = 2
# A scan net that the detailed route took round the middle channel (297 um of wire from a BUFx12f)
# reached 444 ps of slew, over the limit of 320 (run t23), so the routed setup repair starts with a
# repair of slew and load.
ROUTED_REPAIR_DESIGN = 1
# Hold buffers that setup pays for are taken out on the routed wires, in rounds, while the hold
# slack at FF allows (flow/stages/trim_hold.tcl). The hold chains of the descriptor register kept
# 88 ps of hold at FF on t43e and cost its paths about 120 ps of setup at SS.
TRIM_HOLD_ENDS = 2000
TRIM_HOLD_GUARD = 5
TRIM_HOLD_ROUNDS = 8
# The sign-off extraction reads a detoured wire up to 17% slower than the flow's (t48: 0.358 ns
# against 0.305), so the swap stage takes the drivers of inputs over 320 ps / 1.17.
SLEW_SWAP_LIMIT = 273
# the drivers that a net over that limit after the swap takes before it is routed again
SLEW_REROUTE_BUFFER = BUFx12f_ASAP7_75t_SL
SLEW_REROUTE_INVERTER = INVx11_ASAP7_75t_SL
# ports that the flow's SDC holds constant and whose nets the slew stages judge all the same, as
# sign-off does (t49: the scan_mode tree, 0.414 ns against 0.32 at SS)
SLEW_FREE_PORTS = scan_mode
# percent of the slew and load limits kept free when they are repaired after the routed setup repair
ROUTED_SLEW_MARGIN = 10
# 1 takes a layout with router faults on to GDS without the routed repairs
ALLOW_CONGESTION = 0
# each detailed route of the top stops after 40 minutes
DRT_SECONDS = 2400
