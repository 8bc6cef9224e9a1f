# CHECKS OF THE CHANGE
# Every name must resolve before anything is edited, so that a wrong file
# leaves no partial change behind.
set spare_kinds {nand2 nor2 inv_a inv_b buf aoi21 oai21 xor2 ao22 flop}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {\\[ [ \\] ]} $name]] }
  return $net
}

proc change_pin {record list} {
  if {[llength $record] != 3} { fail "$list: '$record' is not {cell pin net}" }
  lassign $record name pin -
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\[ [ \\] ]} $name]] }
  if {$inst eq "NULL"} { fail "$list: no cell $name in the start database" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "$list: $name ([[$inst getMaster] getName]) has no pin $pin" }
  if {[$iterm getSigType] in {POWER GROUND}} { fail "$list: $name/$pin is a supply pin" }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set new_names [dict create]
foreach name $metal_new_nets {
  if {[find_net $name] ne "NULL"} { fail "metal_new_nets: $name exists in the start database" }
  if {[dict exists $new_names $name]} { fail "metal_new_nets: $name is listed twice" }
  dict set new_names $name 0
}

set moves {}
set seen [dict create]
foreach list {metal_spare_pins metal_moved_loads} {
  foreach record [set $list] {
    set iterm [change_pin $record $list]
    set name [[$iterm getInst] getName]
    set target [lindex $record 2]
    if {[dict exists $seen [pin_name $iterm]]} { fail "$list: [pin_name $iterm] is changed twice" }
    dict set seen [pin_name $iterm] 1
    if {$list eq "metal_spare_pins"} {
      if {![regexp {^spare_(\d+)_(\w+)$} $name -> group kind] || $kind ni $spare_kinds} {
        fail "metal_spare_pins: [pin_name $iterm] is not a spare's pin"
      }
    } else {
      if {[regexp {^spare_\d+_} $name]} { fail "metal_moved_loads: [pin_name $iterm] belongs to a spare; list it in metal_spare_pins" }
      if {[$iterm getIoType] ne "INPUT"} { fail "metal_moved_loads: [pin_name $iterm] is not an input" }
    }
    if {[dict exists $new_names $target]} {
      dict incr new_names $target
    } else {
      set net [find_net $target]
      if {$net eq "NULL"} { fail "$list: no net $target in the start database, and it is not in metal_new_nets" }
      if {[$net getSigType] in {POWER GROUND}} { fail "$list: $target is a supply net" }
      set target [$net getName]
    }
    lappend moves [list $iterm $target]
  }
}
dict for {name uses} $new_names {
  if {$uses == 0} { fail "metal_new_nets: nothing joins $name" }
}

# SCAN CHAINS
# A spare flop that takes a function goes into the chain after the flop
# named with it. The chain file is read now, so that a wrong name stops the
# stage before the edit.
proc plain_name {name} { return [string map {\\[ [ \\] ]} $name] }

set chain_lines {}
set chain_inserts {}
if {[llength $metal_chain_inserts] > 0} {
  if {![info exists ::env(METAL_CHAINS)] || ![file exists $::env(METAL_CHAINS)]} {
    fail "metal_chain_inserts needs the start's chain file as METAL_CHAINS"
  }
  set handle [open $::env(METAL_CHAINS)]
  set chain_lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  foreach record $metal_chain_inserts {
    if {[llength $record] != 2} { fail "metal_chain_inserts: '$record' is not {spare flop}" }
    lassign $record spare after
    if {![regexp {^spare_\d+_flop$} $spare]} { fail "metal_chain_inserts: $spare is not a spare flop" }
    set found [lsearch -exact [lmap line $chain_lines {plain_name $line}] [plain_name $after]]
    if {$found < 0} { fail "metal_chain_inserts: $after is on no chain in $::env(METAL_CHAINS)" }
    lappend chain_inserts [list $spare $after]
  }
}

# NETLIST EDIT
# The spares and their tie nets are dont-touch, which odb also holds against
# reconnection, so each touched cell and net is released for the edit and
# held again after it.
dict for {name -} $new_names { odb::dbNet_create $block $name }
set held {}
foreach move $moves {
  lassign $move iterm target
  foreach object [list [$iterm getInst] [$iterm getNet] [$block findNet $target]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

set changed_nets {}
set moved_pins {}
set touched_cells {}
foreach move $moves {
  lassign $move iterm target
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "(open)" : [$old getName]}]
  if {$old_name eq $target} { fail "[pin_name $iterm] is on $target already" }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend changed_nets $old_name
  }
  $iterm connect [$block findNet $target]
  lappend changed_nets $target
  lappend moved_pins [list [pin_name $iterm] $old_name $target]
  lappend touched_cells [[$iterm getInst] getName]
}
set changed_nets [lsort -unique $changed_nets]
set touched_cells [lsort -unique $touched_cells]
foreach object $held { $object setDoNotTouch 1 }

# CONNECTIVITY
# Each changed net needs exactly one driver once it has a load.
proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} { lappend drivers [pin_name $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers [$bterm getName] }
  }
  return $drivers
}

set emptied {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend emptied $name
    continue
  }
  set drivers [drivers_of $net]
  if {[llength $drivers] > 1} { fail "net $name would have [llength $drivers] drivers: [join $drivers {, }]" }
  if {[llength $drivers] == 1} continue
  foreach iterm [$net getITerms] {
    if {[regexp {^spare_\d+_} [[$iterm getInst] getName]]} { fail "spare input [pin_name $iterm] would float on $name, which has no driver" }
  }
  if {[loads $net] > 0} { fail "net $name would have [loads $net] loads and no driver" }
}
foreach name $emptied {
  odb::dbNet_destroy [$block findNet $name]
  set changed_nets [lsearch -all -inline -not -exact $changed_nets $name]
}
puts "METAL [llength $moved_pins] pins moved, [llength $changed_nets] nets changed, [llength $touched_cells] cells touched"

# Each inserted flop must take its scan input from the flop before it, feed
# the scan input of the flop after it and have its scan enable driven.
proc pin_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [plain_name $name]] }
  if {$inst eq "NULL"} { fail "no cell $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [[$iterm getNet] getName]
}

foreach record $chain_inserts {
  lassign $record spare after
  set position [lsearch -exact [lmap line $chain_lines {plain_name $line}] [plain_name $after]]
  set next [lindex $chain_lines [expr {$position + 1}]]
  if {$next eq "" || $next eq "end" || [string match "chain *" $next]} { fail "$after ends its chain; splice after a flop with one behind it" }
  if {[pin_net $spare SI] eq "" || [pin_net $spare SI] ne [pin_net $after QN]} { fail "$spare/SI is not on $after/QN" }
  if {[pin_net $next SI] ne [pin_net $spare QN]} { fail "$next/SI is not on $spare/QN" }
  if {[pin_net $spare SE] eq ""} { fail "$spare/SE is open" }
  set chain_lines [linsert $chain_lines [expr {$position + 1}] $spare]
  for {set header $position} {![string match "chain *" [lindex $chain_lines $header]]} {incr header -1} {}
  set words [split [lindex $chain_lines $header]]
  lset chain_lines $header [join [lreplace $words end end [expr {[lindex $words end] + 1}]]]
  puts "METAL $spare spliced into [lrange $words 0 1] after $after"
}
