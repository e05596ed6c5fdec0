# bvh_partition constraints, scan shift mode (times in ps, loads in fF)

set bvh_mode shift
source [file join [file dirname [info script]] bvh_partition.func.sdc]
