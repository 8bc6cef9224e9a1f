# The frozen top's floorplan on the compact outline that the setup gives:
# the partitions' row under the north edge, the spine, pins, taps and grid.
source [file join [file dirname [file normalize [info script]]] .. zfp_top floorplan.tcl]

# PIN EDGE
# Every crossing wire turns down to the spine under the partitions' south
# edge, and the placer crowds the top's buffers into the rows right there:
# on the first compact layouts their wires then ran in M2 and M3 along that
# edge, and the lane-to-coordinator crossings lost up to 90 ps. Global
# placement leaves the rows just under the halo empty. The blockage is soft,
# because it lies over the taps, and the later repairs may still use it.
create_blockage -region [list $core_margin [expr {$y - $partition_halo - $pin_edge_band}] \
  [expr {$die_width - $core_margin}] [expr {$y - $partition_halo}]] -soft
