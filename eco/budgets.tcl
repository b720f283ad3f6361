source $::env(LOAD_TCL)

write_sdc $::env(OUT_SDC)
