# Netlist of a layout database, for gate-level simulation
read_db $::env(FLOW_DB)
write_verilog $::env(FLOW_NETLIST_OUT)
