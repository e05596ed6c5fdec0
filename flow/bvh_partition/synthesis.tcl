# bvh_partition synthesis settings

set design bvh_partition
set synth_period 1250

# Units keep their own hierarchy, so cells keep their unit's name
set synth_keep_modules {
    leaf_loader climb_arbiter climb_exchange climb_union node_emitter ring_port
}
