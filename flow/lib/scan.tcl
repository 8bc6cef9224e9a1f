# FLOP SWAP
proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin [scan_twin $name]
    if {$twin eq ""} {
      if {[string match DFF* $name]} { lappend kept [$inst getName] }
      continue
    }
    set nets {}
    foreach term {D CLK QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    dict for {term net} $nets {
      if {$net ne "NULL"} { [$new findITerm $term] connect $net }
    }
    incr swapped
  }
  puts "SCAN swapped $swapped flops, left [llength $kept] without a scan twin"
  foreach name $kept { puts "SCAN no twin: $name" }
  return $swapped
}

# CLOCK DOMAINS
# Follow the clock pin back through buffers, inverters and clock gates to a port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# A synchronizer's first stage is the meta register of a zfp_sync wrapper, or
# any flop whose data comes straight from a flop of another domain.
proc first_sync_stages {domain_of} {
  set first {}
  dict for {name root} $domain_of {
    if {[regexp {(^|\.)meta(\\?\[[0-9]+\\?\])?\$} $name]} {
      lappend first $name
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set source [[$iterm getInst] getName]
      if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $root} { lappend first $name }
    }
  }
  return $first
}

# STITCHING
proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $item 2] }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Let the last flop drive the scan output port in place of the constant that the RTL ties it to.
# The RTL ties each scan output low, and synthesis may put buffers between the
# tie cell and the port. Once the port moves to the chain's end, that whole
# cone drives nothing and is removed, so no net keeps the port's name twice.
proc remove_dead_cone {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0} return
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} return
    set input "NULL"
    set pin [$inst findITerm A]
    if {$pin ne "NULL"} { set input [$pin getNet] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc drive_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_cone $old
  }
  $bterm connect $net
}

proc stitch_scan_chains {domains band chain_file} {
  set block [ord::get_db_block]
  set domain_of {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { dict set domain_of [$inst getName] [clock_root [$inst findITerm CLK]] }
  }
  set first_stages [first_sync_stages $domain_of]
  set enable [port_net scan_en]
  set out [open $chain_file w]
  dict for {root index} $domains {
    set members {}
    dict for {name member_root} $domain_of {
      if {$member_root eq $root} { lappend members [$block findInst $name] }
    }
    if {[llength $members] == 0} { fail "no scan flop on clock $root" }
    set order [serpentine_order $members $band]

    # The chain must not end on a synchronizer's first stage: move the nearest plain flop to the end.
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      if {[[lindex $order $tail] getName] ni $first_stages} break
    }
    if {$tail < 0} { fail "chain $index holds only synchronizer stages" }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_scan_out "scan_out\[$index\]" $previous

    puts $out "chain $index $root scan_in\[$index\] scan_out\[$index\] [llength $order]"
    foreach inst $order { puts $out [$inst getName] }
    puts $out "end"
    puts "SCAN chain $index on $root: [llength $order] flops"
  }
  close $out

  set unchained 0
  dict for {name root} $domain_of {
    if {![dict exists $domains $root]} { puts "SCAN not chained, clock '$root': $name"; incr unchained }
  }
  if {$unchained > 0} { fail "$unchained scan flops on no listed clock" }
}
