# repair what can be reached, even where other ends stay missed
set_opt_config -close_reachable 1
