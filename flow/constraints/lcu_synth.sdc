source [file join [file dirname [info script]] lcu.sdc]

# The reset pins reach the logic through a redundant term of the synchronizers' bypass multiplexer, which
# scan_mode = 0 leaves open. Synthesis skips these paths, and layout times them as the functional mode does.
set_false_path -setup -from [get_ports {core_rst_n axi_rst_n}] -to [all_outputs]
set_false_path -setup -from [get_ports {core_rst_n axi_rst_n}] -to [all_registers -data_pins]
