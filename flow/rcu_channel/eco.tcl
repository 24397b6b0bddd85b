# ECO on the routed partition
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/eco.tcl
