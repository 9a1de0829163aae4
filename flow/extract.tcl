# Chapala-MDP parasitic extraction in a session of its own
# Reads EXTRACT_DB, extracts with the platform's rules (RCX_RULES) and writes EXTRACT_SPEF. flow/eco.tcl runs it
# as a child process: extraction orders the wires of the database it runs on, and a detailed route in the same
# session then met some three million violations.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
