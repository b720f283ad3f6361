source $::env(LOAD_TCL)

# The base is extracted here as its final stage extracted it, so that the ECO is timed against the
# same parasitics that it starts from.
set faults {}
if {[info exists ::env(EXTRACT_TOOL_ARGS)]} {
  set faults $::env(EXTRACT_TOOL_ARGS)
}
file mkdir [file dirname $::env(BASE_DEF)]
write_def $::env(BASE_DEF)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$faults
write_spef $::env(BASE_SPEF)
