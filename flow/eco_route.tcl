source $::env(SETTINGS)
set out $::env(ECO_OUT)

# A scratch session from the DEF: the released database cannot be read
# this way, since turning its nets special crashes the layout tool.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]]] {
  read_lef $lef
}
read_def $out/patched.def
set block [ord::get_db_block]

set touched {}
set channel [open $out/touched_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set touched $name 1
}
close $channel

# HELD NETS
# Every other routed net becomes special, its shapes special wires, so the
# router neither rips it up nor moves it. Each held net's shapes are summed
# before and after routing to show that none changed.
proc shape_sum {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes "[$via getName] [$box getViaXY]"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

set held {}
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  dict set held [$net getName] [shape_sum $net]
}
puts "held nets: [dict size $held] with $held_shapes shapes; touched nets: [dict size $touched]"

# ROUTING OF THE TOUCHED NETS
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1

set channel [open $out/eco_route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "router violations after routing: $router_violations"

set moved {}
dict for {name shapes} $held {
  if {[shape_sum [$block findNet $name]] ne $shapes} {
    lappend moved $name
  }
}
set channel [open $out/held_nets.txt w]
puts $channel "held [dict size $held] changed [llength $moved]"
foreach name $moved {
  puts $channel $name
}
close $channel
puts "held nets changed by routing: [llength $moved]"

set unrouted {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "touched nets left unrouted: $unrouted"
}

write_def $out/routed_scratch.def
