s/assign rst_out_n = scan_mode ? rst_in_n : second;/assign rst_out_n = second;/
