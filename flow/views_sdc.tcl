# Constraints of one mode as the timer reads them on the final layout
# The port delays refer to the register nearest the mean clock arrival, which
# is found at the slow corner on the extracted wires.
source $::env(ROOT)/flow/platform.tcl
set_thread_count $::env(VIEW_THREADS)
read_db $::env(RESULT_DIR)/6_final.odb
read_slow_liberty
read_spef $::env(VIEW_SPEF)

set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $::env(VIEW_OUT)
