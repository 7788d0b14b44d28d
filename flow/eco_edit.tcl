set out $::env(ECO_OUT)
file mkdir $out

read_db $::env(START_ODB)
set block [ord::get_db_block]

set problems {}
proc refuse {where message} {
  lappend ::problems "$where: $message"
}

# SPARE GROUPS
# A group's tie-low net is the net on its tielo cell's output; a tie-high
# net is made on the tiehi cell's output the first time an edit asks for one.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_(tielo|tiehi)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc nearest_group {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {group cells} $::groups {
    if {![dict exists $cells tielo]} {
      continue
    }
    lassign [[dict get $cells tielo] getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  return $best
}

proc tie_net {inst level} {
  set group [nearest_group $inst]
  if {$group eq ""} {
    return ""
  }
  set role [expr {$level eq "low" ? "tielo" : "tiehi"}]
  if {![dict exists $::groups $group $role]} {
    return ""
  }
  set iterm [output_iterm [dict get $::groups $group $role]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block spare_g${group}_hi]
    connect_pin $iterm $net
  }
  return $net
}

# CONNECTION BOOKKEEPING
# Every net whose pins change is routed again; its pins before the edits
# are kept to find the cells that the edits free.
set touched {}
set drivers {}
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}
proc touch {net} {
  if {$net eq "NULL" || $net eq ""} {
    return
  }
  set name [$net getName]
  if {[$net getSigType] eq "CLOCK"} {
    refuse "edit" "$name is a clock net; the stage routes no clock net again"
  }
  if {![dict exists $::touched $name]} {
    dict set ::touched $name $net
    if {[net_loads $net] > 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set ::drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
  }
}
# Spares and the cells and nets that the flow keeps are dont_touch in the
# database; an edit lifts that for its own connection and sets it again.
proc lifted {iterm net script} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set nets {}
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL" && $other ne "" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend nets $other
    }
  }
  uplevel 1 $script
  foreach other $nets {
    $other setDoNotTouch 1
  }
  $inst setDoNotTouch $kept
}
proc disconnect_pin {iterm} {
  lifted $iterm "" {$iterm disconnect}
}
proc connect_pin {iterm net} {
  touch [$iterm getNet]
  touch $net
  lifted $iterm $net {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  lappend ::log "[pin_name $iterm] -> [$net getName]"
  dict set ::edited_pins [pin_name $iterm] 1
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A net is named as such, or as @INST/PIN for the net on that pin when the
# line is applied, so that a list needs no names that synthesis made up.
proc net_named {word} {
  if {![string match @* $word]} {
    return [$::block findNet $word]
  }
  set slash [string last / $word]
  set inst [$::block findInst [string range $word 1 [expr {$slash - 1}]]]
  if {$slash < 2 || $inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# A clock pin is one that Liberty or LEF marks as such, or the clock input
# of a flop or clock gate.
proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return 1
  }
  return [expr {[$mterm getName] eq "CLK"}]
}

# EDIT LIST
# One edit a line: net NAME, connect INST/PIN NET, disconnect INST/PIN,
# tie INST/PIN low|high, and use SPARE FUNCTION for each spare it takes.
set log {}
set edited_pins {}
set functions {}
set tie_requests {}
foreach path $::env(EDITS) {
  set channel [open $path]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    set where "[file tail $path]:$number"
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    set verb [lindex $words 0]
    if {$verb eq "use"} {
      if {[llength $words] < 3} {
        refuse $where "use takes a spare and its function"
        continue
      }
      dict set functions [lindex $words 1] [lrange $words 2 end]
      continue
    }
    if {$verb eq "net"} {
      set name [lindex $words 1]
      if {[llength $words] != 2 || [$block findNet $name] ne "NULL"} {
        refuse $where "net $name exists already or is missing"
        continue
      }
      touch [odb::dbNet_create $block $name]
      lappend log "new net $name"
      continue
    }
    if {$verb ni {connect disconnect tie}} {
      refuse $where "unknown edit '$verb'"
      continue
    }
    set pin [lindex $words 1]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
      refuse $where "no instance for $pin"
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      refuse $where "no signal pin $pin"
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
      refuse $where "$pin is on a physical cell"
      continue
    }
    set old [$iterm getNet]
    switch $verb {
      connect {
        set net [net_named [lindex $words 2]]
        if {[llength $words] != 3 || $net eq "NULL"} {
          refuse $where "connect needs an existing or declared net"
          continue
        }
        if {[$net isSpecial]} {
          refuse $where "[$net getName] is a supply net"
          continue
        }
        if {[is_clock_pin $iterm] && $net ne $old} {
          refuse $where "$pin is a clock pin; the stage never moves a clock pin to another net"
          continue
        }
        connect_pin $iterm $net
      }
      disconnect {
        if {[is_clock_pin $iterm]} {
          refuse $where "$pin is a clock pin; the stage never moves a clock pin to another net"
          continue
        }
        if {$old ne "NULL"} {
          touch $old
          disconnect_pin $iterm
          lappend log "$pin disconnected from [$old getName]"
        }
        if {[$iterm isInputSignal]} {
          lappend tie_requests [list $iterm low $where]
        }
      }
      tie {
        set level [lindex $words 2]
        if {[llength $words] != 3 || $level ni {low high}} {
          refuse $where "tie takes low or high"
          continue
        }
        if {[is_clock_pin $iterm] || ![$iterm isInputSignal]} {
          refuse $where "$pin is not a data input"
          continue
        }
        lappend tie_requests [list $iterm $level $where]
      }
    }
  }
  close $channel
}

# SCAN ORDER OF USED SPARE FLOPS
# Spare flops end each chain, one after another. A used spare flop is
# moved to the head of its chain's spare tail, behind the last design
# flop: the equivalence proof cannot decide a used flop whose scan input
# comes from an unused spare, which it sets aside. Its old neighbours are
# joined, and it feeds the tail's old first spare. Only scan nets change.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    set source [net_driver $net]
    if {$source eq "" || [[$source getMaster] isSequential]} {
      return $source
    }
    set net [[$source getFirstInput] getNet]
  }
  return ""
}
proc is_spare_flop {inst} {
  expr {$inst ne "" && [regexp {^spare_g[0-9]+_p?ff[0-9]+$} [$inst getName]]}
}

# The last design flop's output may also feed logic, and the used flop's
# output does, so each new scan wire starts at a free spare buffer of the
# group beside its source, which keeps the long wire off those nets. An
# edit must leave that buffer free; within one group, where the second
# wire is a short one, the buffer serves the first wire only.
proc scan_buffered {net near used name} {
  set group [regsub {_p?ff[0-9]+$} [$near getName] {}]
  set buffer [$::block findInst ${group}_buf0]
  if {$buffer eq "NULL"} {
    lappend ::scan_buffers "$name: no buffer in $group, unbuffered"
    return $net
  }
  if {[dict exists $::functions ${group}_buf0]} {
    set function [dict get $::functions ${group}_buf0]
    if {[lrange $function 0 2] ne [list scan buffer of]} {
      refuse "scan" "${group}_buf0 is taken by the edit list ([join $function]), but the scan move of $used needs it"
    } else {
      lappend ::scan_buffers "$name: ${group}_buf0 already buffers [lindex $function end], unbuffered within $group"
    }
    return $net
  }
  set input [[$buffer findITerm A] getNet]
  set output [output_iterm $buffer]
  if {$input eq "NULL" || ![string match spare_g*_lo [$input getName]] || [$output getNet] ne "NULL"} {
    refuse "scan" "${group}_buf0 is not free, but the scan move of $used needs it"
    return $net
  }
  set buffered [odb::dbNet_create $::block $name]
  lappend ::log "new net $name"
  connect_pin [$buffer findITerm A] $net
  connect_pin $output $buffered
  dict set ::functions ${group}_buf0 [list scan buffer of $used]
  lappend ::scan_buffers "$name: ${group}_buf0"
  return $buffered
}

set restitched {}
set moves {}
set scan_buffers {}
foreach name [dict keys $functions] {
  set used [$block findInst $name]
  if {$used eq "NULL" || ![is_spare_flop $used]} {
    continue
  }
  set head $used
  set source [scan_source $head]
  while {[is_spare_flop $source]} {
    set head $source
    set source [scan_source $head]
  }
  if {$source eq "" || $head eq $used} {
    continue
  }
  set used_in [[$used findITerm SI] getNet]
  set used_out [[$used findITerm QN] getNet]
  set head_in [[$head findITerm SI] getNet]
  set next {}
  foreach iterm [$used_out getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $edited_pins [pin_name $iterm]]} {
      lappend next $iterm
    }
  }
  if {[llength $next] == 0 || [llength [$used_out getBTerms]] > 0} {
    refuse "scan" "$name: no scan load to join to its predecessor"
    continue
  }
  foreach iterm $next {
    connect_pin $iterm $used_in
    dict set restitched [[$iterm getInst] getName] 1
  }
  connect_pin [$used findITerm SI] [scan_buffered $head_in $head $name ${name}_scan_in]
  connect_pin [$head findITerm SI] [scan_buffered $used_out $used $name ${name}_scan_next]
  dict set restitched [$head getName] 1
  lappend moves [list $name [$head getName]]
  lappend log "scan: $name moves ahead of [$head getName], behind [$source getName]"
  foreach entry $scan_buffers {
    lappend log "scan buffer of $entry"
  }
  set scan_buffers {}
}

# The chain file of the change follows the same moves.
set chains {}
set channel [open $::env(CHAINS)]
foreach line [split [string trimright [read $channel] "\n"] "\n"] {
  lappend chains $line
}
close $channel
foreach move $moves {
  lassign $move name head
  set keys [lmap line $chains {string map {\\ ""} [string trim $line]}]
  set from [lsearch -exact $keys $name]
  set to [lsearch -exact $keys $head]
  if {$from < 0 || $to < 0} {
    refuse "scan" "$name or $head is missing from $::env(CHAINS)"
    continue
  }
  set line [lindex $chains $from]
  set chains [lreplace $chains $from $from]
  set chains [linsert $chains [expr {$to < $from ? $to : $to - 1}] $line]
}
set channel [open $out/scan_chains.txt w]
puts $channel [join $chains "\n"]
close $channel

# FREED CELLS
# A cell that drove loads on a touched net and drives none after the edits
# is freed: its inputs are tied low, never left floating, and its output
# is left open, as a spare's is. A register is never freed, since its name
# pairs it with the RTL.
set freed {}
dict for {name inst} $drivers {
  if {[regexp {^spare_g[0-9]+_tie(lo|hi)$} $name]} {
    continue
  }
  set still_used 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [net_loads [$output getNet]] > 0} {
      set still_used 1
    }
  }
  if {$still_used} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    refuse "result" "register $name is left without loads; a clone takes part of its loads only"
    continue
  }
  lappend freed $name
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_pin $iterm]} {
      lappend tie_requests [list $iterm low "freed $name"]
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend log "[pin_name $iterm] disconnected from [[$iterm getNet] getName]"
      disconnect_pin $iterm
    }
  }
}

# TIES
foreach request $tie_requests {
  lassign $request iterm level where
  set net [tie_net [$iterm getInst] $level]
  if {$net eq ""} {
    refuse $where "no spare group with a tie $level cell for [pin_name $iterm]"
    continue
  }
  if {[$iterm getNet] ne $net} {
    connect_pin $iterm $net
  }
}

# CHECKS OF THE RESULT
# Every input of an edited cell is connected, every touched net with loads
# has one driver, and every spare that an edit uses has a stated function.
set edited_insts {}
foreach entry $log {
  if {[regexp {^(\S+)/\S+ } $entry -> name]} {
    dict set edited_insts $name 1
  }
}
foreach name [dict keys $edited_insts] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      refuse "result" "[pin_name $iterm] is left floating"
    }
  }
  if {[string match spare_* $name] && ![dict exists $functions $name] && ![dict exists $restitched $name]
      && ![regexp {^spare_g[0-9]+_tie(lo|hi)$} $name]} {
    refuse "result" "spare $name is edited but has no 'use' line"
  }
}
set removed_nets {}
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    refuse "result" "net $name has $drivers drivers"
  } elseif {$drivers == 0 && [net_loads $net] > 0} {
    refuse "result" "net $name has loads and no driver"
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend removed_nets $name
  }
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "ECO refused: $problem"
  }
  error "the edit list was refused ([llength $problems] problems)"
}

# TOUCHED WIRES
# Only the touched nets lose their wires and guides; fill and every other
# net stay as released.
set channel [open $out/removed_nets.txt w]
puts -nonewline $channel [join $removed_nets "\n"]
close $channel
set channel [open $out/touched_nets.txt w]
dict for {name net} $touched {
  if {$name in $removed_nets} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  puts $channel $name
}
close $channel

set channel [open $out/edits_applied.txt w]
puts $channel "# spares and their functions"
dict for {spare function} $functions {
  puts $channel "$spare: [join $function]"
}
puts $channel "# connections"
foreach entry $log {
  puts $channel $entry
}
puts $channel "# freed cells, inputs tied low"
foreach name $freed {
  puts $channel $name
}
puts $channel "# nets removed"
foreach name $removed_nets {
  puts $channel $name
}
close $channel
puts "edits: [llength $log] connections, [dict size $touched] touched nets, [llength $freed] freed cells"

write_def $out/patched.def
