# Placed design as DEF
read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
