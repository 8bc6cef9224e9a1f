# Names with brackets are kept escaped in the database.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\[ [ \\] ]} $name]] }
  if {$inst eq "NULL"} { fail "no instance $name in the frozen layout" }
  return $inst
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc worst_through {nets kind} {
  set worst 1e9
  foreach path [find_timing_paths -through $nets -path_delay $kind -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc limit_violations {} {
  set text [capture_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}]
  return [llength [regexp -all -inline {VIOLATED} $text]]
}

proc hold_frozen {} {
  set ::open [dict create]
  foreach inst $::new_insts { dict set ::open [$inst getName] 1 }
  foreach name $::touched { dict set ::open $name 1 }
  set ::before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] 1
    if {![dict exists $::open [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::open [$net getName]]} { $net setDoNotTouch 1 }
  }
}

# Returns the cells that repair added. The new cells that remain and the
# added ones become the new cells, and the nets of the added ones count as
# touched.
proc release_frozen {} {
  set added {}
  set kept {}
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      lappend added $inst
      lappend kept $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend ::touched [[$iterm getNet] getName] }
      }
    } elseif {[dict exists $::open $name]} {
      lappend kept $inst
    }
  }
  foreach net [$::block getNets] { $net setDoNotTouch 0 }
  set ::new_insts $kept
  return $added
}

# A router that finds no access to a pin on a net it did not touch stops
# (DRT-1231). The wires of the nets it names are then taken off too, and the
# route runs once more.
proc named_nets {message} {
  set nets {}
  foreach word [regexp -all -inline {[^\s'",;()]+} $message] {
    set net [$::block findNet $word]
    if {$net ne "NULL"} {
      lappend nets $net
      continue
    }
    set slash [string last / $word]
    if {$slash < 0} continue
    set inst [$::block findInst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Returns the names of the nets whose wires a second attempt took off.
proc route_changed {options} {
  set again {}
  if {[catch {detailed_route {*}$options} message]} {
    set again [named_nets $message]
    if {[llength $again] == 0} { fail "detailed route: $message" }
    puts "ECO route stopped: $message"
    foreach net $again {
      puts "ECO wires taken off [$net getName]"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route {*}$options
  }
  return [lmap net $again { $net getName }]
}
