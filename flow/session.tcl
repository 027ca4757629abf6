# Session settings

set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set build_root [file dirname $build_dir]
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
