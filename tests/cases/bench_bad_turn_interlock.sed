s/\.start_ok       (start_ok \&\& turn_open == 3'd0)/.start_ok       (start_ok)/
