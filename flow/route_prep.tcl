# Chapala-MDP preparation for global route
# Buffers the nets that the tree step gave new loads, in a session of its own: the clock gates split by
# flow/tree.tcl share their enable and scan-enable nets, which placement's repair buffered before the split (route1
# left the scan enables of all 250 gates on one unbuffered net, 1.31 ns of slew). Clock nets are left alone.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
