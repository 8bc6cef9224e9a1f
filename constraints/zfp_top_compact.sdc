# The compact top of release 1.4 takes the top's constraints unchanged except
# for the stream outputs' hold, whose lead over our own flops follows this
# layout's tree.
set top_sdc [file join [file dirname [file normalize [info script]]] zfp_top.sdc]
if {![file exists $top_sdc]} { set top_sdc constraints/zfp_top.sdc }
source $top_sdc

# NEIGHBOURS' CLOCK
# The neighbours clock their interface flops 590 ps after the edge at the
# clk pin at SS, and at the same fraction of our tree's latency at the
# faster corners. On this layout (run R28) our own flops' mean arrival is
# 409, 286 and 216 ps at SS, TT and FF, which puts their edge at 590, 412 and
# 312 ps. The top's output leads of 196, 145 and 120 ps suit the frozen
# top's tree, and ask our outputs for up to 15 ps more hold delay than the
# neighbours need. Each lead below adds 10 ps, as the top's do. The inputs
# keep the top's leads, which are tighter by 5 ps. A new tree needs new
# leads: the project's neighbour check measures the real margins.
set output_leads [dict create SS 191 TT 136 FF 105]
set output_lead [dict get $output_leads [expr {$lead_corner eq "" ? "FF" : $lead_corner}]]
set_output_delay {*}$clk_ref -min [expr {-$output_lead}] $stream_outputs
