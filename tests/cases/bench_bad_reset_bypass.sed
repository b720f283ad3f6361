s/\.scan_mode   (scan_mode),/.scan_mode   (1'b0),/
