include = "signoff/lcu.limits.toml"
design = "designs/lcu.json"
related_clocks = [["core_clk", "axi_clk"]]
# The timing audit searches the paths of each of the 4,473 ports on its own, about a second each on
# the flat top, before and after the exceptions: some two and a half hours, which the default time-out
# of one hour stops.
patience = 12

[files]
synth = "build/lcu/results/1_synth.v"
def = "build/lcu/results/6_final.def"
gds = "build/lcu/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lcu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "lcu_slice"
lef = "build/lcu/slice_views/lcu_slice.lef"
gds = "build/lcu_slice/results/6_final.gds"
lib = { slow = "build/lcu/slice_views/lcu_slice_ss.lib", typical = "build/lcu/slice_views/lcu_slice_tt.lib", fast = "build/lcu/slice_views/lcu_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.first", "u_axi_reset_sync.second"]
modes = ["func"]
reason = "the AXI reset is asserted asynchronously and released through its two-flop synchronizer on axi_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in mode shift scan_mode switches both synchronizers to their bypass, so that the reset pins reach the logic directly and stay controllable from the tester"

# every port not budgeted above: scan in both modes, and all ports in shift, where the budgets are the
# functional ones at a 10 ns clock; drivers and loads as the SDC sets them
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every register is a 32-bit word and AXI4-Lite accesses to it are word accesses, so the byte address bits are not decoded"

[[allow]]
what = "constant_output"
names = ["axil_rresp[0]", "axil_rresp[1]"]
reason = "every register read succeeds, so the read response is always OKAY"

[[allow]]
what = "constant_output"
names = ["vec_out_tkeep[0]"]
reason = "a beat always carries its first byte: TKEEP is all ones but on a last beat, which keeps at least one byte from byte 0"

# the bench's runs beyond the twelve that the bench check takes: write passes, pixel and read-side
# transposes, turns on opposite sides, the turn fields, late drain beats, short AXI resets, the rates
# of group transposes below GROUP 8 and of GROUP 8 drain transposes, reads from inside a block with
# and without bank masks, NHWC to and from 16-channel blocks, misaligned writes under bank masks,
# group transposes whose groups share blocks, group transposes whose rows fall or go in column order,
# contiguous input to a misaligned destination under any masks and from any start, and the cycles
# lost at hand-overs
[[extra_bench]]
top = "lcu_tb"
files = ["tb/lcu_tb_pkg.sv", "tb/lcu_tb.sv"]
plusargs = ["+test=write_passes", "+test=pixels", "+test=read_turn", "+test=turn_order", "+test=turn_fields",
  "+test=vectors +vectors=turn_vectors", "+test=drain_late", "+test=axi_short_reset", "+test=group_rates",
  "+test=drain_groups", "+test=partial_reads", "+test=masked_partial_reads", "+test=nhwc_blocks",
  "+test=masked_misaligned_writes", "+test=shared_block_groups", "+test=falling_group_rates",
  "+test=misaligned_any_masks", "+test=misaligned_rate_rows", "+test=handover_loss"]
