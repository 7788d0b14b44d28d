read_db $::env(ROUTED)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_lef $::env(ABSTRACT)
set master [[ord::get_db] findMaster $::env(MASTER)]
set result [open $::env(RESULT) w]
set failed 0

proc fail {message} {
  global result failed
  puts $result "FAIL abstract $message"
  incr failed
}

# a box as {layer x1 y1 x2 y2}, moved by an offset
proc box_key {box layer dx dy} {
  list $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
}

if {$master eq "NULL"} {
  fail "no macro $::env(MASTER) in $::env(ABSTRACT)"
  close $result
  exit
}

# OUTLINE
set die [$block getDieArea]
set dx [expr {-[$die xMin]}]
set dy [expr {-[$die yMin]}]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "outline [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy] (database units)"
}

# PINS
# Every port of the routed database with the same direction, use and
# shapes, and no other pin. A supply pin also holds each strap of its net on
# the supply pin layers, where the chip's grid lands.
set supply_layers $::env(SUPPLY_PIN_LAYERS)
set database_pins {}
set straps 0
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_key $box [[$box getTechLayer] getName] $dx $dy]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} {
          continue
        }
        lappend shapes [box_key $box [[$box getTechLayer] getName] $dx $dy]
        incr straps
      }
    }
    set shapes [lsort -unique $shapes]
  }
  dict set database_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
if {$straps == 0} {
  fail "no supply strap on $supply_layers in the layout"
}
set abstract_pins {}
set pin_boxes {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set key [box_key $box [[$box getTechLayer] getName] 0 0]
      lappend shapes $key
      lappend pin_boxes $key
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set shapes [lsort -unique $shapes]
  }
  dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set compared_pins 0
dict for {name entry} $database_pins {
  if {![dict exists $abstract_pins $name]} {
    fail "pin $name: missing"
    continue
  }
  incr compared_pins
  lassign $entry direction use shapes
  lassign [dict get $abstract_pins $name] abstract_direction abstract_use abstract_shapes
  if {$direction ne $abstract_direction || $use ne $abstract_use} {
    fail "pin $name: $abstract_direction $abstract_use in the abstract, $direction $use in the layout"
  }
  if {$shapes ne $abstract_shapes} {
    fail "pin $name: [llength $abstract_shapes] shapes in the abstract differ from the layout's [llength $shapes]"
  }
}
dict for {name entry} $abstract_pins {
  if {![dict exists $database_pins $name]} {
    fail "pin $name: not in the layout"
  }
}

# OBSTRUCTIONS
# Each routed shape, the blocks' own geometry included, lies under an
# obstruction or a pin of its layer, judged at its four corners; and no
# obstruction covers a supply pin.
set bucket [expr {5 * $dbu}]
array set cover {}
proc add_cover {key} {
  global cover bucket
  lassign $key layer x1 y1 x2 y2
  for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
    for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
      lappend cover($layer,$i,$j) [lrange $key 1 end]
    }
  }
}
proc covered {layer x y} {
  global cover bucket
  set name $layer,[expr {$x / $bucket}],[expr {$y / $bucket}]
  if {![info exists cover($name)]} {
    return 0
  }
  foreach rect $cover($name) {
    lassign $rect x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}
set obstruction_count 0
set obstruction_layers {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set key [box_key $box [$layer getName] 0 0]
  add_cover $key
  incr obstruction_count
  dict incr obstruction_layers [$layer getName]
  lassign $key layer_name x1 y1 x2 y2
  dict for {name entry} $abstract_pins {
    if {[lindex $entry 1] ni {POWER GROUND}} {
      continue
    }
    foreach shape [lindex $entry 2] {
      lassign $shape pin_layer px1 py1 px2 py2
      if {$pin_layer eq $layer_name && $x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
        fail "an obstruction on $layer_name covers the $name pin"
        break
      }
    }
  }
}
foreach key $pin_boxes {
  add_cover $key
}

set shapes 0
set uncovered {}
proc judge {layer x1 y1 x2 y2} {
  global shapes uncovered
  incr shapes
  foreach {x y} [list $x1 $y1 $x1 $y2 $x2 $y1 $x2 $y2] {
    if {![covered $layer $x $y]} {
      dict incr uncovered $layer
      return
    }
  }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        judge [[$shape getTechLayer] getName] [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
          [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        judge {*}[box_key $box [[$box getTechLayer] getName] $dx $dy]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {![$inst_master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set boxes [$inst_master getObstructions]
  foreach mterm [$inst_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set rect [$box getBox]
    $transform apply $rect
    judge [$layer getName] [expr {[$rect xMin] + $dx}] [expr {[$rect yMin] + $dy}] \
      [expr {[$rect xMax] + $dx}] [expr {[$rect yMax] + $dy}]
  }
}
dict for {layer count} $uncovered {
  fail "$count shapes on $layer lie outside its obstructions and pins"
}

set verdict [expr {$failed == 0 ? "PASS" : "FAIL"}]
puts $result "$verdict abstract [file tail $::env(ABSTRACT)]: $compared_pins pins, $straps supply straps on $supply_layers,\
  $shapes routed and block shapes under $obstruction_count obstructions on [llength [dict keys $obstruction_layers]] layers"
close $result
