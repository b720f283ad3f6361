source $::env(LOAD_TCL)

# fill before routing, so that no decap lands beside a wire; decaps first
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
  {*}$::env(DRT_TOOL_ARGS)

write_db $::env(OUT_DB)
