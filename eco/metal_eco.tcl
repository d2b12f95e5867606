# ============================================================================
# metal_eco.tcl : spare-cell connections routed on the final database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL)_backend.tcl
set_thread_count $route_threads
load_corners start

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports_dir $results_dir/reports
file mkdir $reports_dir

proc fail {reason {figure -} {limit -}} {
  puts "CHECK metal_eco FAIL $figure $limit ($reason)"
  exit 1
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Drivers of a net, cell outputs and input ports, but the pins in skip
proc net_drivers {net {skip {}}} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $skip [pin_name $iterm]]} {
      lappend drivers [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# Lines are 'net NAME', 'cut INST PIN' and 'join INST PIN NET'. A pin that is
# on a net must be cut before it joins another, so that no line moves a pin
# silently. A net line creates a signal net, which a later join may name; the
# spares' outputs are open, so a spare that drives another pin needs one.
set changes_file $::env(ECO_CHANGES)
if {![file readable $changes_file]} {
  fail "no change list $changes_file"
}

set changes    {}
set errors     {}
set line_words {net 2 cut 3 join 4}
set cut        [dict create]
set joined     [dict create]
set created    [dict create]
set number     0
set stream     [open $changes_file]
foreach line [split [read $stream] "\n"] {
  incr number
  set fields [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $fields]} { continue }
  lassign $fields kind inst_name pin net_name

  if {![dict exists $line_words $kind] || [llength $fields] != [dict get $line_words $kind]} {
    lappend errors "line $number: not 'net NAME', 'cut INST PIN' or 'join INST PIN NET': [string trim $line]"
    continue
  }
  if {$kind eq "net"} {
    if {[$block findNet $inst_name] ne "NULL"} {
      lappend errors "line $number: net $inst_name exists already"
    } elseif {[dict exists $created $inst_name]} {
      lappend errors "line $number: net $inst_name is created twice"
    } else {
      dict set created $inst_name $number
      lappend changes [list net NULL NULL $inst_name $number]
    }
    continue
  }

  # The database keeps a bus bit's brackets escaped in instance names.
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    lappend errors "line $number: no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend errors "line $number: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
    continue
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    lappend errors "line $number: $inst_name/$pin is a supply pin"
    continue
  }
  set name [pin_name $iterm]
  set old_net [$iterm getNet]

  if {$kind eq "cut"} {
    if {$old_net eq "NULL"} {
      lappend errors "line $number: $name is on no net"
    } elseif {[dict exists $cut $name] || [dict exists $joined $name]} {
      lappend errors "line $number: $name is changed twice"
    } else {
      dict set cut $name $old_net
      lappend changes [list cut $iterm $old_net NULL $number]
    }
    continue
  }

  set net [$block findNet $net_name]
  if {$net eq "NULL" && [dict exists $created $net_name]} {
    set net $net_name
  }
  if {$net eq "NULL"} {
    lappend errors "line $number: no net $net_name"
  } elseif {$net eq $net_name} {
    if {[dict exists $joined $name]} {
      lappend errors "line $number: $name is joined twice"
    } elseif {$old_net ne "NULL" && ![dict exists $cut $name]} {
      lappend errors "line $number: $name is on [$old_net getName], cut it first"
    } else {
      dict set joined $name $net_name
      lappend changes [list join $iterm NULL [list new $net_name] $number]
    }
  } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    lappend errors "line $number: $net_name is a supply net"
  } elseif {[dict exists $joined $name]} {
    lappend errors "line $number: $name is joined twice"
  } elseif {$old_net ne "NULL" && ![dict exists $cut $name]} {
    lappend errors "line $number: $name is on [$old_net getName], cut it first"
  } elseif {[dict exists $cut $name] && [dict get $cut $name] eq $net} {
    lappend errors "line $number: $name is cut from $net_name and joined to it again"
  } elseif {[$iterm isOutputSignal] && [llength [net_drivers $net $cut]]} {
    lappend errors "line $number: $name would drive $net_name beside [lindex [net_drivers $net $cut] 0]"
  } else {
    dict set joined $name $net
    lappend changes [list join $iterm NULL $net $number]
  }
}
close $stream

foreach error $errors {
  puts "metal_eco: $error"
}
if {[llength $errors]} {
  fail "[llength $errors] of the change list's lines can't be made, the first: [lindex $errors 0]"
}
if {![llength $changes]} {
  fail "no change in $changes_file"
}
puts "metal_eco: [dict size $created] nets to create, [dict size $cut] pins to cut and [dict size $joined]\
  to join, from [file tail $changes_file]"

# ----------------------------------------------------------------------------
# Layout before the edit
# ----------------------------------------------------------------------------

proc cell_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

set shape_iterator [odb::dbWireShapeItr]
set shape          [odb::dbShape]

proc via_of {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    set box [$::shape getBox]
    if {[$::shape isVia]} {
      set name [[via_of $::shape] getName]
    } else {
      set name [[$::shape getTechLayer] getName]
    }
    lappend shapes "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $shapes]
}

proc wire_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [wire_signature $net]
    }
  }
  return $signatures
}

# A hook may give the layout program's own check of the whole design's
# wiring as the proc wiring_faults. Its count may not grow in the ECO.
if {[info exists ::env(METAL_ECO_HOOK)]} {
  source $::env(METAL_ECO_HOOK)
}
set wiring_check [llength [info procs wiring_faults]]

set cells_before [cell_record]
set wires_before [wire_signatures]
if {$wiring_check} {
  set wiring_before [wiring_faults]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# The spares and their tie nets are dont_touch, which refuses any edit of
# their connections. The flag is lifted for the edit alone.
proc move_pin {iterm net} {
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    odb::dbITerm_disconnect $iterm
  }
  if {$net ne "NULL"} {
    odb::dbITerm_connect $iterm $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

global_route -start_incremental

# New nets first, then every join that names one takes the net itself
set resolved {}
foreach change $changes {
  lassign $change kind iterm old_net net number
  if {$kind eq "net"} {
    set net [odb::dbNet_create $block $net]
    $net setSigType SIGNAL
    puts "metal_eco: net [$net getName] created"
  } elseif {$kind eq "join" && [lindex $net 0] eq "new"} {
    set net [$block findNet [lindex $net 1]]
  }
  lappend resolved [list $kind $iterm $old_net $net $number]
}
set changes $resolved

set touched [dict create]
foreach change $changes {
  lassign $change kind iterm old_net net
  if {$kind eq "net"} {
    dict set touched [$net getName] $net
    continue
  }
  move_pin $iterm $net
  foreach each [list $old_net $net] {
    if {$each ne "NULL"} {
      dict set touched [$each getName] $each
    }
  }
  if {$kind eq "cut"} {
    puts "metal_eco: [pin_name $iterm] cut from [$old_net getName]"
  } else {
    puts "metal_eco: [pin_name $iterm] joined to [$net getName]"
  }
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Test only: METAL_ECO_TEST spoils the first join, so that the checks below
# must fail. drop takes its pin off the net before routing, unwire does so
# and puts it back after routing, with no wire to it, and move shifts its
# cell by one site. undriven takes the driver off the first new net.
set test_fault [expr {[info exists ::env(METAL_ECO_TEST)] ? $::env(METAL_ECO_TEST) : ""}]
if {$test_fault ni {"" drop unwire move undriven}} {
  fail "METAL_ECO_TEST is $test_fault, not drop, unwire, move or undriven"
}
if {$test_fault ne ""} {
  set found 0
  foreach change $changes {
    lassign $change kind test_pin old_net test_net
    if {$kind ne "join"} { continue }
    if {$test_fault ne "undriven" || ([dict exists $created [$test_net getName]] && [$test_pin isOutputSignal])} {
      set found 1
      break
    }
  }
  if {!$found} {
    fail "METAL_ECO_TEST $test_fault finds no join to spoil in the change list"
  }
  puts "metal_eco: test $test_fault on [pin_name $test_pin]"
}
if {$test_fault eq "undriven"} {
  move_pin $test_pin NULL
}
if {$test_fault in {drop unwire}} {
  move_pin $test_pin NULL
}
if {$test_fault eq "move"} {
  set test_inst [$test_pin getInst]
  set held   [$test_inst isDoNotTouch]
  set status [$test_inst getPlacementStatus]
  $test_inst setDoNotTouch 0
  $test_inst setPlacementStatus PLACED
  lassign [$test_inst getLocation] x y
  $test_inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
  $test_inst setPlacementStatus $status
  $test_inst setDoNotTouch $held
}

global_route -end_incremental -congestion_report_file $reports_dir/congestion_metal_eco.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

proc route_once {report} {
  set ::route_failed [catch {
    detailed_route -output_drc $report -or_seed $::route_seed -verbose 1
  } ::route_message]
}

# A detailed route on a routed database can stop on a pin without access
# (DRT-1231) of a net that the edit never touched. That net's wires are
# destroyed too and the route is run again.
set drc_report $reports_dir/drc_metal_eco.rpt
for {set attempt 1} {1} {incr attempt} {
  tee -variable route_output [list route_once $drc_report]
  if {!$route_failed} {
    break
  }
  set blocked {}
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access} $route_output] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend blocked [$iterm getNet]
    }
  }
  if {![llength $blocked] || $attempt == 3} {
    fail "detailed route stopped: $route_message"
  }
  global_route -start_incremental
  foreach net [lsort -unique $blocked] {
    puts "metal_eco: [$net getName] has a pin without access, routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
puts "metal_eco: [reroute_markers $drc_report] nets routed again for their markers"
if {$test_fault eq "unwire"} {
  move_pin $test_pin $test_net
}

# The marker report and the database may escape names differently, so both
# are compared without their backslashes.
set touched_names {}
foreach name [dict keys $touched] {
  lappend touched_names [string map {\\ {}} $name]
}
set markers [regexp -all -inline -line {^\s*srcs:.*$} [exec cat $drc_report]]
set touched_markers 0
foreach marker $markers {
  foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
    if {[string map {\\ {}} $name] in $touched_names} {
      incr touched_markers
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set cells_after [cell_record]
set cell_faults {}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend cell_faults "$name removed"
  } elseif {[dict get $cells_after $name] ne $record} {
    lappend cell_faults "$name changed from {$record} to {[dict get $cells_after $name]}"
  }
}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend cell_faults "$name added"
  }
}
foreach fault $cell_faults {
  puts "metal_eco: cell $fault"
}

# ----------------------------------------------------------------------------
# Rerouted nets
# ----------------------------------------------------------------------------

# The router may also move neighbouring wires and clock trunks. Every net
# whose shapes differ is listed, against the nets of the change list.
set wires_after [wire_signatures]
set rerouted {}
dict for {name signature} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    lappend rerouted $name
  }
}
set changed 0
set neighbours 0
set clock_neighbours 0
set stream [open $reports_dir/metal_eco_nets.rpt w]
puts $stream [format "%-60s %-10s %s" net cause kind]
foreach name $rerouted {
  set net [$block findNet $name]
  set kind [string tolower [$net getSigType]]
  if {[dict exists $touched $name]} {
    set cause changed
    incr changed
  } else {
    set cause neighbour
    incr neighbours
    if {$kind eq "clock"} {
      incr clock_neighbours
    }
  }
  puts $stream [format "%-60s %-10s %s" $name $cause $kind]
}
close $stream
puts "metal_eco: [llength $rerouted] nets rerouted, $changed of them on the change list's pins,\
  $neighbours neighbours ($clock_neighbours clock nets)"

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

proc root {node} {
  while {$::parent($node) != $node} {
    set ::parent($node) $::parent($::parent($node))
    set node $::parent($node)
  }
  return $node
}

proc add_rect {layer rect node} {
  dict lappend ::rects [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
}

# Pieces of metal of a net. Each pin and each wire shape is a node, a via
# holds its two metal layers, and nodes whose shapes on one layer touch are
# joined. Returns the piece of each pin, and the count of wire shapes in
# each piece.
proc net_pieces {net} {
  array unset ::parent
  set ::rects [dict create]
  set pins {}
  set node 0

  foreach iterm [$net getITerms] {
    set ::parent($node) $node
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          set rect [$box getBox]
          $transform apply $rect
          add_rect [$box getTechLayer] $rect $node
        }
      }
    }
    lappend pins [pin_name $iterm] $node
    incr node
  }
  foreach bterm [$net getBTerms] {
    set ::parent($node) $node
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_rect [$box getTechLayer] [$box getBox] $node
      }
    }
    lappend pins [$bterm getName] $node
    incr node
  }

  set first_wire $node
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::shape_iterator begin $wire
    while {[$::shape_iterator next $::shape]} {
      set ::parent($node) $node
      set box [$::shape getBox]
      if {![$::shape isVia]} {
        add_rect [$::shape getTechLayer] $box $node
        incr node
        continue
      }
      # Via boxes are drawn about the via's origin.
      set via_boxes [[via_of $::shape] getBoxes]
      set x0 [tcl::mathfunc::min {*}[lmap b $via_boxes {$b xMin}]]
      set y0 [tcl::mathfunc::min {*}[lmap b $via_boxes {$b yMin}]]
      set dx [expr {[$box xMin] - $x0}]
      set dy [expr {[$box yMin] - $y0}]
      foreach via_box $via_boxes {
        if {[[$via_box getTechLayer] getType] eq "ROUTING"} {
          add_rect [$via_box getTechLayer] \
            [odb::Rect [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
                       [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]] $node
        }
      }
      incr node
    }
  }

  # A sweep along x on each layer joins the shapes that touch.
  dict for {layer rects} $::rects {
    set active {}
    foreach rect [lsort -integer -index 0 $rects] {
      lassign $rect x0 y0 x1 y1 id
      set still {}
      foreach other $active {
        lassign $other other_x0 other_y0 other_x1 other_y1 other_id
        if {$other_x1 < $x0} { continue }
        lappend still $other
        if {$other_y0 <= $y1 && $y0 <= $other_y1} {
          set ::parent([root $id]) [root $other_id]
        }
      }
      lappend still $rect
      set active $still
    }
  }

  set piece_of [dict create]
  foreach {name id} $pins {
    dict set piece_of $name [root $id]
  }
  set wire_count [dict create]
  for {set id $first_wire} {$id < $node} {incr id} {
    dict incr wire_count [root $id]
  }
  return [list $piece_of $wire_count]
}

# Every net of the change list, its pins all in one piece with wire
set net_faults [dict create]
dict for {name net} $touched {
  lassign [net_pieces $net] piece_of wire_count
  set faults {}
  if {[dict size $piece_of] > 1} {
    dict for {pin piece} $piece_of {
      if {![dict exists $wire_count $piece]} {
        lappend faults "no wire reaches $pin"
      }
    }
    set pieces [lsort -unique [dict values $piece_of]]
    if {[llength $pieces] > 1} {
      lappend faults "open, its pins in [llength $pieces] pieces"
    }
  }
  if {[llength [net_drivers $net]] > 1} {
    lappend faults "driven by [join [net_drivers $net] { and }]"
  }
  dict set net_faults $name [list $faults $piece_of]
}

# Every line of the change list, made and routed. A new net has one driver
# and a load.
proc new_net_fault {net} {
  set drivers 0
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    return "[$net getName] has $drivers drivers"
  }
  if {$loads == 0} {
    return "[$net getName] has no load"
  }
  return ""
}

set good 0
set line_faults {}
foreach change $changes {
  lassign $change kind iterm old_net net number
  if {$kind eq "net"} {
    set name [$net getName]
    set check_net $net
    set fault [new_net_fault $net]
  } elseif {$kind eq "cut"} {
    set name [pin_name $iterm]
    set check_net $old_net
    set fault ""
    if {[$iterm getNet] eq $old_net} {
      set fault "$name is still on [$old_net getName]"
    }
  } else {
    set name [pin_name $iterm]
    set now [$iterm getNet]
    set check_net $net
    set fault ""
    if {$now ne $net} {
      set fault "$name is on [expr {$now eq "NULL" ? "no net" : [$now getName]}], not on [$net getName]"
    } elseif {![dict exists [lindex [dict get $net_faults [$net getName]] 1] $name]} {
      set fault "$name is not among the pins of [$net getName]"
    }
  }
  set faults [lindex [dict get $net_faults [$check_net getName]] 0]
  if {$fault eq "" && [llength $faults]} {
    set fault "[$check_net getName]: [join $faults {; }]"
  }
  if {$fault eq ""} {
    incr good
    puts "metal_eco: line $number $kind $name made and routed"
  } else {
    lappend line_faults "line $number: $fault"
    puts "metal_eco: line $number $kind $fault"
  }
}

if {$wiring_check} {
  set wiring_after [wiring_faults]
  puts "metal_eco: whole-design wiring faults: $wiring_before before, $wiring_after after"
}

set total [llength $changes]
if {[llength $line_faults]} {
  fail [lindex $line_faults 0] $good $total
}
if {[llength $cell_faults]} {
  fail "[llength $cell_faults] cells moved, added, removed or changed, the first: [lindex $cell_faults 0]" $good $total
}
if {$touched_markers} {
  fail "$touched_markers router markers on the changed nets, see [file tail $drc_report]" $good $total
}
if {$wiring_check && $wiring_after > $wiring_before} {
  fail "the whole design's wiring faults grew from $wiring_before to $wiring_after" $good $total
}
puts "CHECK metal_eco PASS $good $total ([dict size $created] nets created, [dict size $touched] nets changed and routed whole,\
  [llength $rerouted] nets rerouted, no cell changed)"

# ----------------------------------------------------------------------------
# ECO database, DEF and netlist
# ----------------------------------------------------------------------------

save_stage 6_final

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results_dir/6_final.v

# ----------------------------------------------------------------------------
# Extraction and corner timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner [dict keys $corners] {
  write_spef $results_dir/6_final_$corner.spef
}
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results_dir/6_final_$corner.spef
}
read_constraints_again

foreach corner [dict keys $corners] {
  puts "---- setup at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -corner $corner -digits 1 -fields {fanout cap slew}
  puts "---- hold at $corner"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -corner $corner -digits 1
}

# Register pins that the change list joined are new timing ends.
foreach change $changes {
  lassign $change kind iterm old_net net
  if {$kind eq "join" && [[[$iterm getInst] getMaster] isSequential]} {
    foreach corner [dict keys $corners] {
      puts "---- [pin_name $iterm] at $corner"
      report_checks -to [get_pins [pin_name $iterm]] -path_delay min_max -corner $corner -digits 1
    }
  }
}
# Worst setup at the slow corner and hold at the fast one through every net
# of the change list and every neighbour that the router moved
set timed [dict keys $touched]
foreach name $rerouted {
  if {$name ni $timed} {
    lappend timed $name
  }
}
set slack_file [open $reports_dir/metal_eco_slack.rpt w]
puts $slack_file [format "%-40s %-10s %12s %12s" net cause setup_slow_ps hold_fast_ps]
foreach name $timed {
  set row [list $name [expr {[dict exists $touched $name] ? "changed" : "neighbour"}]]
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -through [get_nets -quiet [string map {\\ {}} $name]] \
                 -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths]} {
      lappend row [format %.1f [get_property [lindex $paths 0] slack]]
    } else {
      lappend row "no path"
    }
    if {[llength $paths] && $delay eq "max"} {
      puts "---- setup through $name at $corner"
      report_checks -through [get_nets [string map {\\ {}} $name]] -path_delay max -corner $corner -digits 1
    }
    if {[llength $paths] && $delay eq "min"} {
      puts "---- hold through $name at $corner"
      report_checks -through [get_nets [string map {\\ {}} $name]] -path_delay min -corner $corner -digits 1
    }
  }
  puts $slack_file [format "%-40s %-10s %12s %12s" {*}$row]
  puts "metal_eco: slack through [format "%-40s %-10s setup %10s hold %10s" {*}$row]"
}
close $slack_file

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

stage_summary 6_final_metal_eco \
  setup_wns_ff_ps [format %.1f [worst_slack -max -corner fast]] \
  nets_changed    [dict size $touched] \
  nets_rerouted   [llength $rerouted] \
  router_drc      [llength $markers]
