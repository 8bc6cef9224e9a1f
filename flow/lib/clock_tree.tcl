# MACRO CLOCK PINS
# The tree builder puts SRAMs on a tree of their own, clocked well before the
# flops. Their clock pins are taken off before the tree and hung on the
# register tree after it. Partitions stay on, since their views give the
# tree their inner latency.
proc detach_macro_clocks {masters} {
  set detached {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" && ![is_clock_pin $iterm]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set gate [macro_clock_gate $net]
      if {$gate ne ""} {
        if {[$gate getName] in $gates} continue
        lappend gates [$gate getName]
        set clock_pin [$gate findITerm CLK]
        lappend detached [list [$gate getName] CLK [[$clock_pin getNet] getName]]
        $clock_pin disconnect
        continue
      }
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "CLOCK detached [llength $detached] macro clock pins"
  return $detached
}

# The clock gate that drives a macro's clock net alone, if there is one
proc macro_clock_gate {net} {
  set driver [leaf_driver $net]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} { return "" }
  return $inst
}

proc is_clock_pin {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {[llength $pin] == 1 && [get_property $pin is_clock]}]
}

# Each macro gets a buffer of its own, fed from the net above the leaf
# nearest to it, so that its pins arrive with the flops of that leaf. The walk
# down the tree stops at clock gates, so a pin stays on its own branch. A
# macro behind a clock gate of its own takes the gate there instead, resized
# to gate_cell and placed at the macro's clock pins.
proc attach_macro_clocks {detached cell {gate_cell ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set by_inst {}
  set buffers {}
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    dict lappend by_inst $inst_name [list $pin_name $net_name]
  }
  dict for {inst_name pins} $by_inst {
    set inst [$block findInst $inst_name]
    set iterms [lmap pin $pins { $inst findITerm [lindex $pin 0] }]
    set gated [string match ICG* [[$inst getMaster] getName]]
    set places $iterms
    if {$gated} {
      set places [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
      }]
    }
    set px 0
    set py 0
    foreach iterm $places {
      lassign [$iterm getAvgXY] ok x y
      set px [expr {$px + $x / [llength $places]}]
      set py [expr {$py + $y / [llength $places]}]
    }
    set best ""
    set best_distance 1e18
    foreach leaf [leaf_nets [$block findNet [lindex $pins 0 1]]] {
      set driver [leaf_driver $leaf]
      if {$driver eq ""} continue
      lassign [$driver getAvgXY] ok dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} { fail "no leaf below [lindex $pins 0 1] for $inst_name" }
    set feed [[[$best getInst] findITerm A] getNet]

    if {$gated} {
      if {$gate_cell ne ""} { $inst swapMaster [[ord::get_db] findMaster $gate_cell] }
      [$inst findITerm CLK] connect $feed
      $inst setLocation [expr {int($px)}] [expr {int($py)}]
      $inst setPlacementStatus PLACED
      puts [format "CLOCK %s: gate fed from %s" $inst_name [$feed getName]]
      lappend buffers $inst
      continue
    }

    regsub -all {[^A-Za-z0-9_]+} $inst_name _ name
    append name _clock
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    puts [format "CLOCK %s: %d pins on %s, fed from %s" $inst_name [llength $iterms] [$buffer getName] [$feed getName]]
    lappend buffers $buffer
  }
  return $buffers
}

# A macro buffer that arrives later than the flops' mean by more than the
# tolerance is fed from one level higher in the tree.
proc level_macro_clocks {buffers clock corner tolerance} {
  lassign [clock_sinks $clock] flops macros
  estimate_parasitics -placement
  set mean [lindex [latency_figures $flops $clock $corner] 1]
  foreach buffer $buffers {
    lassign [clock_cell_pins $buffer] input output
    set pins [lmap iterm [[[$buffer findITerm $output] getNet] getITerms] {
      if {[$iterm isInputSignal]} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] } else continue
    }]
    set figures [latency_figures $pins $clock $corner]
    if {[llength $figures] == 0} continue
    set first [expr {[lindex $figures 1] - $mean}]
    set late $first

    # A clock gate's own delay can take more than one level to make up.
    while {$late > $tolerance} {
      set feed [[$buffer findITerm $input] getNet]
      set driver [leaf_driver $feed]
      if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} break
      set higher [[[$driver getInst] findITerm A] getNet]
      [$buffer findITerm $input] disconnect
      [$buffer findITerm $input] connect $higher
      estimate_parasitics -placement
      set now [expr {[lindex [latency_figures $pins $clock $corner] 1] - $mean}]
      if {abs($now) > abs($late)} {
        [$buffer findITerm $input] disconnect
        [$buffer findITerm $input] connect $feed
        break
      }
      set late $now
    }
    if {$first <= $tolerance} continue
    puts [format "CLOCK %s: %.1f ps after the flops' mean, %.1f before leveling" [$buffer getName] $late $first]
  }
}

proc clock_cell_pins {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return {CLK GCLK} }
  return {A Y}
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_buffer_master {master} {
  return [regexp {^(BUF|CKBUF|HB)} [$master getName]]
}

proc leaf_nets {root} {
  set leaves {}
  set stack [list $root]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      if {[is_buffer_master [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend stack [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        set has_sink 1
      }
    }
    if {$has_sink} { lappend leaves $net }
  }
  return $leaves
}

# LATENCY
# Mean, earliest and latest arrival at the rising-edge register clock pins,
# each taken midway between early and late, and the same for the macro clock pins.
proc arrival_midway {pin clock corner} {
  set report [capture_report [list report_arrival -scene $corner -digits 3 $pin]]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc clock_sinks {clock} {
  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  foreach inst [get_cells -quiet *] {
    if {![[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {![get_property $pin is_clock]} continue
      if {[lsearch -exact $macros $pin] >= 0} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} continue
      if {[clock_of_pin $pin $clock]} { lappend macros $pin }
    }
  }
  return [list $flops $macros]
}

proc clock_of_pin {pin clock} {
  foreach corner [corner_names] {
    if {[arrival_midway $pin $clock $corner] ne ""} { return 1 }
  }
  return 0
}

proc corner_names {} {
  return [lmap scene [sta::scenes] { $scene name }]
}

proc latency_figures {pins clock corner} {
  set values {}
  foreach pin $pins {
    set value [arrival_midway $pin $clock $corner]
    if {$value ne ""} { lappend values $value }
  }
  if {[llength $values] == 0} { return {} }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc report_clock_figures {clocks file} {
  set out [open $file w]
  foreach clock $clocks {
    lassign [clock_sinks $clock] flops macros
    foreach corner [corner_names] {
      foreach {kind pins} [list flops $flops macros $macros] {
        set figures [latency_figures $pins $clock $corner]
        if {[llength $figures] == 0} continue
        lassign $figures count mean low high
        set line [format "TREE %-8s %-3s %-6s %5d pins  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" \
          $clock $corner $kind $count $mean $low $high [expr {$high - $low}]]
        puts $line
        puts $out $line
      }
    }
  }
  close $out
}

# ROOT DELAY
# Buffers go in at the clock port, one at a time, while another one brings
# the flops' mean arrival at the corner given nearer to the target. The last
# one then takes whichever of the cells given lands nearest.
proc pad_clock_root {clock target cells corner limit} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock]
  lassign [$bterm getFirstPinLocation] ok x y
  set x [ord::dbu_to_microns $x]
  set y [expr {[ord::dbu_to_microns $y] + 2.0}]
  lassign [clock_sinks $clock] flops macros
  set step 0.0
  set last ""
  for {set count 0} {$count < $limit} {incr count} {
    estimate_parasitics -placement
    set mean [lindex [latency_figures $flops $clock $corner] 1]
    if {$count > 0} { set step [expr {$mean - $previous}] }
    if {$mean + $step / 2 >= $target} break
    set previous $mean
    set last [insert_buffer -buffer_cell [lindex $cells 0] -net [[$bterm getNet] getName] -location [list $x $y] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay]
  }

  if {$last ne ""} {
    set inst [$block findInst [get_full_name $last]]
    set best [[$inst getMaster] getName]
    foreach cell $cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [lindex [latency_figures $flops $clock $corner] 1]
      if {abs($trial - $target) < abs($mean - $target)} {
        set best $cell
        set mean $trial
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  puts [format "CLOCK %s: %d delay buffers at the root, mean %.1f ps at %s" $clock $count $mean $corner]
  return $count
}

proc clock_names {} {
  return [lmap clock [all_clocks] { get_full_name $clock }]
}

proc report_hold_by_corner {file} {
  set out [open $file w]
  foreach corner [corner_names] {
    set line "HOLD $corner [string trim [capture_report [list report_check_types -min_delay -corner $corner -digits 1]]]"
    puts $line
    puts $out $line
  }
  close $out
}
