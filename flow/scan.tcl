source $::env(FLOW_DIR)/setup.tcl
read_db $::env(IN_DB)
read_constraints

source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
