# bvh_top synthesis settings

set design bvh_top
set synth_period 1250

# Units keep their own hierarchy, so that the floorplan finds each unit's
# cells by instance name
set synth_keep_modules {
    bvh_reset bvh_registers bvh_input bvh_deal bvh_ring_stop bvh_merge bvh_output
}
