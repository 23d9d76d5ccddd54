# release scripts run on the ECO's thread count, so that a rerun gives the same database
set_thread_count $::env(THREADS)
source $::env(RELEASE_STEP)
