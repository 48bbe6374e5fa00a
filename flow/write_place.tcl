# Netlist and DEF of the placed design, for equivalence and the early checks
read_db $::env(FLOW_ODB)
write_verilog $::env(FLOW_NETLIST_OUT)
write_def $::env(FLOW_DEF_OUT)
