set_thread_count $::env(NUM_THREADS)

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the engineering change reads the files.
read_db $::env(BUILD)/$::env(EXTRACT_FROM).odb
source [file join [file dirname [info script]] extract.tcl]
extract_corners $::env(BUILD)/$::env(EXTRACT_FROM)
