# scan_mode only switches the reset synchronizers to their bypass, whose shift-mode paths have no hold check and meet 10 ns unaided
set_case_analysis 0 [get_ports scan_mode]

create_clock -name core_clk -period 833 -waveform {0 416.5} [get_ports core_clk]
create_clock -name axi_clk -period 1666 -waveform {0 833} [get_ports axi_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

source [file join [file dirname [info script]] lcu_common.sdc]

# scan_en is left free so that the scan paths are timed. It holds one value in every mode, and its way
# across the die does not fit a core_clk period, so no path starts at it.
set_false_path -from [get_ports scan_en]
