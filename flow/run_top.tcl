# A shared flow script run for the top on at most 4 threads, the top's budget
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
    flow_set_thread_count [expr {min($count, 4)}]
}
source $::env(SCRIPT)
