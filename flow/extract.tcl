# Extraction drops the router's patches from the database it reads, so it runs in a session of its own that writes
# only the SPEF.
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)
read_db $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
