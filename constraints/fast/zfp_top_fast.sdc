# The top of release 1.5's speed grade: the top's constraints at 904.22 ps,
# with the stream ports' neighbour leads of this layout's own tree. The
# leads are generated from the tree (zfp_top_leads.sdc beside this file);
# no lead here is typed from a layout.
set fast_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $fast_dir zfp_top.sdc]]} { set fast_dir constraints/fast }
source [file join $fast_dir zfp_top.sdc]
set leads_sdc [file join $fast_dir zfp_top_leads.sdc]
if {![file exists $leads_sdc]} {
    error "no neighbour leads at $leads_sdc"
}
source $leads_sdc
foreach lead_check {SS TT FF} {
    if {![dict exists $neighbor_lead $lead_check]} { error "no neighbour lead at $lead_check in $leads_sdc" }
}

# NEIGHBOURS' CLOCK
# Inputs: the specification's 460 ps outside count from the neighbours'
# edge, and setup binds at SS, so the layout's sessions take the SS lead.
# Outputs change no earlier than the neighbours' edge, and hold binds at FF,
# so the layout's sessions take the FF lead. A sign-off, flat or report
# session takes its own corner's lead.
set input_lead [dict get $neighbor_lead [expr {$lead_corner eq "" ? "SS" : $lead_corner}]]
set_input_delay {*}$clk_ref -max [expr {460 + $input_lead}] $stream_inputs
set output_lead [dict get $neighbor_lead [expr {$lead_corner eq "" ? "FF" : $lead_corner}]]
set_output_delay {*}$clk_ref -min [expr {-$output_lead}] $stream_outputs
