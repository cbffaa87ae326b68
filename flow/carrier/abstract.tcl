# Abstract LEF of the routed partition
read_db $::env(CARRIER_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
