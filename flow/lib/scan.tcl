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

# BLOCK SEGMENTS
# Block instances that carry chains of their own, found by their scan pins.
proc scan_blocks {index} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst findITerm "scan_in\[$index\]"] eq "NULL"} continue
    if {[$inst findITerm "scan_out\[$index\]"] eq "NULL"} continue
    lappend blocks $inst
  }
  return $blocks
}

proc block_chain_length {chain_dir master index} {
  set path [file join $chain_dir $master scan_chains.txt]
  if {![file exists $path]} { fail "no chain file $path for $master" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq "chain" && [lindex $line 1] == $index} { return [lindex $line 5] }
  }
  fail "$path has no chain $index"
}

proc pin_xy {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# The blocks sit in one row, so the chain visits them in row order. It starts
# from the row's end that lies nearer the last flop and the scan output port.
proc block_order {blocks index start_xy} {
  if {[llength $blocks] == 0} { return {} }
  set keyed {}
  foreach inst $blocks { lappend keyed [list [lindex [$inst getLocation] 0] $inst] }
  set row {}
  foreach item [lsort -integer -index 0 $keyed] { lappend row [lindex $item 1] }
  set out_xy [pin_xy [[ord::get_db_block] findBTerm "scan_out\[$index\]"]]
  set tried {}
  foreach order [list $row [lreverse $row]] {
    set length [expr {[distance $start_xy [pin_xy [[lindex $order 0] findITerm "scan_in\[$index\]"]]] +
      [distance [pin_xy [[lindex $order end] findITerm "scan_out\[$index\]"]] $out_xy]}]
    lappend tried [list $length $order]
  }
  set tried [lsort -integer -index 0 $tried]
  lassign [lindex $tried 0] best order
  puts [format "SCAN chain %d enters the row at %s: %.1f um to and from the row, %.1f um the other way" $index \
    [[lindex $order 0] getName] [ord::dbu_to_microns $best] [ord::dbu_to_microns [lindex $tried 1 0]]]
  return $order
}

proc unhook {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  $iterm disconnect
  remove_dead_cone $net
}

# A latch open while the clock is low holds the last flop's new value until
# the falling edge, so the next level's first flop keeps half a period of
# hold margin against any skew between the levels.
proc add_lockup {name clock_net data_net from_xy to_xy} {
  global scan_lockup_cell
  if {![info exists scan_lockup_cell]} { fail "scan_lockup_cell is not set" }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_lockup_cell]
  if {$master eq "NULL"} { fail "no cell $scan_lockup_cell" }
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  lassign $from_xy x0 y0
  lassign $to_xy x1 y1
  $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $latch setPlacementStatus PLACED

  # Repair would otherwise size the lockup up to a low-Vt latch to drive the
  # wire to the next level. The wire gets buffers instead.
  $latch setDoNotTouch 1
  return $out
}

proc stitch_scan_chains {domains band chain_file} {
  set block [ord::get_db_block]
  set chain_dir [file dirname [file dirname [file normalize $chain_file]]]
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
    set lines [lmap inst $order { $inst getName }]
    set length [llength $order]

    # Block segments, each behind a lockup latch
    set blocks [scan_blocks $index]
    set from_xy [pin_xy [[lindex $order end] findITerm QN]]
    set clock_net [port_net $root]
    foreach inst [block_order $blocks $index $from_xy] {
      set scan_in [$inst findITerm "scan_in\[$index\]"]
      set scan_out [$inst findITerm "scan_out\[$index\]"]
      set name "scan_lockup_${index}_[$inst getName]"
      set to_xy [pin_xy $scan_in]
      unhook $scan_in
      $scan_in connect [add_lockup $name $clock_net $previous $from_xy $to_xy]
      unhook $scan_out
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out_$index"]
      $scan_out connect $previous
      set master [[$inst getMaster] getName]
      set segment [block_chain_length $chain_dir $master $index]
      lappend lines "latch $name" "segment [$inst getName] $master $index $segment"
      incr length $segment
      set from_xy [pin_xy $scan_out]
      puts "SCAN chain $index: lockup $name, [$inst getName] with $segment flops"
    }
    drive_scan_out "scan_out\[$index\]" $previous

    puts $out "chain $index $root scan_in\[$index\] scan_out\[$index\] $length"
    foreach line $lines { puts $out $line }
    puts $out "end"
    puts "SCAN chain $index on $root: [llength $order] own flops, $length in all"
  }
  close $out

  set unchained 0
  dict for {name root} $domain_of {
    if {![dict exists $domains $root]} { puts "SCAN not chained, clock '$root': $name"; incr unchained }
  }
  if {$unchained > 0} { fail "$unchained scan flops on no listed clock" }
}
