include = "signoff/lcu_slice.limits.toml"
design = "designs/lcu_slice.json"

[files]
synth = "build/lcu_slice/results/1_synth.v"
def = "build/lcu_slice/results/6_final.def"
gds = "build/lcu_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lcu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lcu_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[timing.port]]
name = "vec_in_*"
input_ns = [0, 0.49]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "vec_out_*"
output_ns = [0, 0.49]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "oq_pop"
input_ns = [0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "arr_drain_*"
input_ns = [0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "arr_feed_*"
output_ns = [0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "stage_rd*"
input_ns = [0.161, 0.28]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "stage_*"
output_ns = [-0.08, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "xw_out*"
output_ns = [0, 0.633]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "xr_out*"
output_ns = [0, 0.633]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "xw_in*"
input_ns = [0, 0.633]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "xr_in*"
input_ns = [0, 0.633]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "wp_go"
input_ns = [0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ct_go"
input_ns = [0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "wr_flush"
input_ns = [0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "half_wr"
input_ns = [0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
input_ns = [0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "wp_*"
input_ns = [0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rp_*"
input_ns = [0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ct_*"
input_ns = [0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "skew_*"
input_ns = [0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "slice_id*"
input_ns = [0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mc_return*"
output_ns = [0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_en"
input_ns = [0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_mode"
input_ns = [0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
input_ns = [0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
output_ns = [0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode switches only the reset synchronizers to their bypass, and those stand at the top; the slice keeps the port so that every level has the same scan interface"
