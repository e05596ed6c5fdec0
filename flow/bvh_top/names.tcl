# bvh_top routed database with plain names for repair's clones (environment: CONFIG)

source $::env(CONFIG)
source [file join [file dirname [info script]] ../common/load.tcl]

load_stage 5_route

# Gate clones
# Repair copied two merge-buffer clock gates under names that begin with
# clone_ and keep the module path. The timer then looks for a module that
# does not exist, and the final SPEF left 133 of their pins unannotated.
# They become plain names.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clone_* $name] && [string first / $name] >= 0} {
        $inst rename [string map {/ _} $name]
        incr renamed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clonenet_* $name] && [string first / $name] >= 0} {
        $net rename [string map {/ _} $name]
        incr renamed
    }
}
puts "names: $renamed clone names made plain"
save_stage 5_3_names
