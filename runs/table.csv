stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,run
bvh_partition global placement,-0.338,-168.8,-0.006,,,9841,partition-place-1
bvh_partition placement,-0.092,-50.41,-0.006,,,9922,partition-place-1
bvh_partition global placement,0.086,0,-0.006,1.0% tiles,,9737,partition-place-2
bvh_partition placement,0.089,0,-0.006,,,9808,partition-place-2
bvh_top global placement,-0.105,-0.500,0.006,,,8242,top-place-1
bvh_top placement,0.005,0,0.006,,,8358,top-place-1
