set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(EXTRACT_DB)

# in a session of its own, since extraction drops the router's patches from
# the wires that it reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
