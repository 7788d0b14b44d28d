read_db $::env(DB)
set block [ord::get_db_block]
set partition_master nias_engine

# CELL KINDS
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_partition {inst} {
  return [expr {[[$inst getMaster] getName] eq $::partition_master}]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK DOMAIN
# A register's domain is the port that its clock pin traces back to, through
# clock buffers and clock gates.
array set domain_of_net {}
proc clock_domain {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    return none
  }
  set net [$clock_pin getNet]
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    incr seen
    set name [$net getName]
    if {[info exists ::domain_of_net($name)]} {
      return $::domain_of_net($name)
    }
    foreach bterm [$net getBTerms] {
      set ::domain_of_net($name) [$bterm getName]
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set next NULL
    foreach pin {A CLK} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return none
}

# ENDS OF A BUFFER CHAIN
# The source is the first pin ahead of the chain that is no buffer's, the
# sinks are the pins behind it, each as "kind name".
proc chain_source {inst} {
  set net [[buffer_input $inst] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] ""]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName] ""]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list [end_kind $driver] [end_name $driver] $inst]
    }
    set net [[buffer_input $inst] getNet]
  }
}

proc chain_sinks {inst} {
  set sinks {}
  set pending [list [[buffer_output $inst] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName] ""]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend pending [[buffer_output $load] getNet]
      } else {
        lappend sinks [list [end_kind $iterm] [end_name $iterm] $load]
      }
    }
  }
  return $sinks
}

# The registers, ports and partition pins behind a logic source, through
# its whole fanin cone. A hold buffer placed after a gate otherwise counts
# as internal even where the gate passes a port's data.
proc chain_origins {source} {
  if {[lindex $source 0] ne "logic"} {
    return [list $source]
  }
  set origins {}
  set seen {}
  set pending [list [lindex $source 2]]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set net [$input getNet]
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend origins [list port [$bterm getName] ""]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set kind [end_kind $iterm]
        if {$kind eq "logic"} {
          lappend pending $driver
        } else {
          lappend origins [list $kind [end_name $iterm] $driver]
        }
      }
    }
  }
  return [lsort -unique $origins]
}

proc end_kind {iterm} {
  set inst [$iterm getInst]
  if {[is_partition $inst]} {
    return partition
  }
  if {[is_register $inst]} {
    return register
  }
  return logic
}

proc end_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_scan_end {end} {
  lassign $end kind name
  return [regexp {(/SI$|/SE$|scan_in|scan_out|scan_en)} $name]
}

# BUS NAME
# Indices and register suffixes go, so the bits of one bus count together;
# a partition pin counts by the pin's bus alone.
proc bus_name {end} {
  lassign $end kind name
  if {$kind eq "partition"} {
    set name "partition/[lindex [split $name /] end]"
  } elseif {$kind eq "port"} {
    set name "port/$name"
  } else {
    set name [lindex [split $name /] 0]
  }
  regsub -all {\\} $name {} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {_[0-9]+_$} $name {_N_} name
  return $name
}

# A chain counts by its partition pin, else its port, else a register.
proc chain_bus {ends} {
  foreach kind {partition port register} {
    foreach end $ends {
      if {[lindex $end 0] eq $kind} {
        return [bus_name $end]
      }
    }
  }
  return logic
}

# HOLD BUFFERS
# Every hold buffer counts once, in the class of the worst end it reaches:
# scan shift paths first, then partition interfaces, ports, clock domain
# crossings and paths between the top's own registers.
array set hold_class {}
array set hold_pair {}
array set hold_port {}
array set hold_internal {}
set hold_total 0
set slew_total 0
set setup_total 0
array set setup_bus {}
array set slew_bus {}
array set slew_class {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} {
    incr hold_total
    set origins [chain_origins [chain_source $inst]]
    set sinks [chain_sinks $inst]
    set class internal
    set scan 0
    set partition 0
    set port 0
    set domains {}
    foreach origin $origins {
      if {[is_scan_end $origin]} {
        set scan 1
      }
      switch [lindex $origin 0] {
        partition { set partition 1 }
        port { set port 1 }
        register { lappend domains [clock_domain [lindex $origin 2]] }
      }
    }
    set source_domains [lsort -unique $domains]
    foreach sink $sinks {
      if {[is_scan_end $sink]} {
        set scan 1
      }
      switch [lindex $sink 0] {
        partition { set partition 1 }
        port { set port 1 }
        register { lappend domains [clock_domain [lindex $sink 2]] }
      }
    }
    if {$scan} {
      set class scan
    } elseif {$partition} {
      set class partition
    } elseif {$port} {
      set class port
    } elseif {[llength $source_domains] > 0 && [llength [lsort -unique $domains]] > 1} {
      set class crossing
    }
    incr hold_class($class)
    if {$class eq "port"} {
      foreach end [lsort -unique [lmap end [concat $origins $sinks] {
        expr {[lindex $end 0] eq "port" ? [bus_name $end] : [continue]}
      }]] {
        incr hold_port($end)
      }
    }
    if {$class eq "internal"} {
      foreach bus [lsort -unique [lmap sink $sinks {expr {[lindex $sink 0] eq "register" ? [bus_name $sink] : [continue]}}]] {
        incr hold_internal($bus)
      }
    }
    set pair "[lsort -unique [lmap origin $origins {lindex $origin 0}]] -> [lsort -unique [lmap sink $sinks {lindex $sink 0}]]"
    incr hold_pair($class,$pair)
  } elseif {[string match rebuffer* $name] && [is_buffer $inst]} {
    incr setup_total
    set source [chain_source $inst]
    set ends [concat [list $source] [chain_sinks $inst]]
    set bus [chain_bus $ends]
    incr setup_bus($bus)
  } elseif {[string match load_slew* $name]} {
    incr slew_total
    set source [chain_source $inst]
    set sinks [chain_sinks $inst]
    set ends [concat [list $source] $sinks]
    set bus [chain_bus $ends]
    incr slew_bus($bus)
    set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
    set class [expr {"partition" in $kinds ? "partition" : ("port" in $kinds ? "port" : "top")}]
    incr slew_class($class)
  }
}

# CELLS BY ORIGIN
# Repair, the tree and the port buffers name their cells by a prefix of
# their own; every other standard cell comes from synthesis or the scan swap.
set origins {
  hold* hold load_slew* slew rebuffer* setup split* setup clone* setup remap* setup
  clkbuf* clock input* port output* port wire* length max_length* length
}
array set origin_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  set origin synthesis
  foreach {pattern name} $origins {
    if {[string match $pattern [$inst getName]]} {
      set origin $name
      break
    }
  }
  incr origin_count($origin)
}

# REPORT
puts "standard cells by origin"
set cells 0
foreach origin {synthesis setup hold slew length clock port} {
  set count [expr {[info exists origin_count($origin)] ? $origin_count($origin) : 0}]
  incr cells $count
  puts [format "  %-10s %6d" $origin $count]
}
puts [format "  %-10s %6d" all $cells]
puts "hold buffers $hold_total"
foreach class {scan partition port crossing internal} {
  puts [format "  %-10s %6d" $class [expr {[info exists hold_class($class)] ? $hold_class($class) : 0}]]
}
puts "hold buffers by source and sink"
foreach key [lsort [array names hold_pair]] {
  puts [format "  %-60s %6d" $key $hold_pair($key)]
}
puts "hold buffers on port paths by port"
foreach pair [lsort -integer -decreasing -index 1 [lmap port [array names hold_port] {list $port $hold_port($port)}]] {
  puts [format "  %-50s %6d" {*}$pair]
}
puts "internal hold buffers by register bus of their ends"
foreach pair [lrange [lsort -integer -decreasing -index 1 [lmap bus [array names hold_internal] {list $bus $hold_internal($bus)}]] 0 19] {
  puts [format "  %-50s %6d" {*}$pair]
}
puts "setup buffers $setup_total"
foreach pair [lrange [lsort -integer -decreasing -index 1 [lmap bus [array names setup_bus] {list $bus $setup_bus($bus)}]] 0 19] {
  puts [format "  %-50s %6d" {*}$pair]
}
puts "slew buffers $slew_total"
foreach class {partition port top} {
  puts [format "  %-10s %6d" $class [expr {[info exists slew_class($class)] ? $slew_class($class) : 0}]]
}
puts "slew buffers by bus"
foreach pair [lsort -integer -decreasing -index 1 [lmap bus [array names slew_bus] {list $bus $slew_bus($bus)}]] {
  puts [format "  %-50s %6d" {*}$pair]
}
