# DESIGN
# Release 1.4's compact top: the top's netlist and settings, release 1.3's
# low-power partitions, and a smaller outline derived in the specification's
# section "Floorplan". The stage scripts read this file under the name
# zfp_top_compact and then work on the design zfp_top, so the top's clock
# settings serve here unchanged.
source [file join [file dirname [file normalize [info script]]] .. zfp_top setup.tcl]
set design zfp_top

# The partitions come in as release 1.3's routed views, one Liberty file a
# corner, from the folders that the make include names.
foreach name {LANE_VIEWS COORD_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set: the compact top needs the partitions' views" }
}
set macro_lefs [list $::env(LANE_VIEWS)/zfp_lane.lef $::env(COORD_VIEWS)/zfp_coord.lef]
set macro_libs {}
foreach view {SS TT FF} {
  dict set macro_libs $view [list $::env(LANE_VIEWS)/zfp_lane_$view.lib $::env(COORD_VIEWS)/zfp_coord_$view.lib]
}

# FLOORPLAN
# Row of 336.096 um of partitions with 4.32 um channels and edges, over a
# spine of 72 rows sized from the wires at its worst cut.
set die_width 362.016
set die_height 116.640
set channel_width 4.32
set edge_width 4.32
set spine_height 19.440
set max_routing_layer M7
set pin_edge_band 2.16

# SCAN
# Three bands over the spine, an odd count, so that the top's own flops end
# their part of each chain at the east end, where the partitions' segments
# take it back west to the scan outputs. With the frozen top's 5.4 um bands
# the spine holds four, and the chain crossed the die twice.
set scan_band 6.48
