#!/usr/bin/env python3
"""Write the clock reports of a small tree that meets the clock budget, at SS and FF, as the flat timing session
would, so that the clock check can be seen to pass on them and to fail on a damaged copy."""

import os
import sys

SCALES = {"ss": 1.0, "ff": 0.62}


def write(folder, scale):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "clocks.txt"), "w") as stream:
        stream.write("clocks propagated\n")
        stream.write("clock core_clk source core_clk direct_sinks 0\n")
        stream.write("clock axi_clk source axi_clk direct_sinks 0\n")
        stream.write("tree built\n")

    sinks = [
        ("core_clk", "u_sequencer.u_read_issue.arr_feed_last$_DFF_P_/CLK", "top", "flop", 498.0, 521.0),
        ("core_clk", "u_stage_ram_0.u_macro/clk", "top", "macro", 489.5, 512.5),
        ("core_clk", "u_desc_queue.read_index[0]$_DFFE_PP_/CLK", "top", "flop", 495.0, 518.0),
        ("axi_clk", "u_axil_regs.axil_rdata[13]$_DFFE_PP_/CLK", "top", "flop", 452.0, 474.0),
        ("axi_clk", "u_axil_regs.write_data[3]$_DFFE_PP_/CLK", "top", "flop", 455.0, 477.0),
    ]
    for index in range(4):
        slice_name = "u_slice_%d" % index
        shift = 2.0 * index
        sinks += [
            ("core_clk", slice_name + "/u_write_butterfly.data_out[250]$_DFF_P_/CLK", slice_name, "flop",
             500.0 + shift, 523.0 + shift),
            ("core_clk", slice_name + "/w3_pieces[250]$_DFF_P_/CLK", slice_name, "flop", 503.0 + shift, 526.0 + shift),
            ("core_clk", slice_name + "/g_bank[0].u_bank_ram.u_macro/clk", slice_name, "macro",
             491.0 + shift, 514.0 + shift),
        ]
    with open(os.path.join(folder, "clock_sinks.tsv"), "w") as stream:
        stream.write("clock\tpin\tlevel\tkind\tearly_ps\tlate_ps\n")
        for clock, pin, level, kind, early, late in sinks:
            stream.write("%s\t%s\t%s\t%s\t%.1f\t%.1f\n" % (clock, pin, level, kind, early * scale, late * scale))

    with open(os.path.join(folder, "slice_pins.tsv"), "w") as stream:
        stream.write("slice\tpin\tloads\tearly_ps\tlate_ps\n")
        for index in range(4):
            stream.write("u_slice_%d\tcore_clk\t1\t%.1f\t%.1f\n"
                         % (index, (238.0 + 3 * index) * scale, (250.0 + 3 * index) * scale))

    with open(os.path.join(folder, "port_registers.tsv"), "w") as stream:
        stream.write("side\tregister_clock_pin\n")
        stream.write("output\tu_sequencer.u_read_issue.arr_feed_last$_DFF_P_/CLK\n")
        stream.write("output\tu_axil_regs.axil_rdata[13]$_DFFE_PP_/CLK\n")
        for index in range(4):
            stream.write("input\tu_slice_%d/w3_pieces[250]$_DFF_P_/CLK\n" % index)


if __name__ == "__main__":
    for corner, scale in SCALES.items():
        write(os.path.join(sys.argv[1], corner), scale)
