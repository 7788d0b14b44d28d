# WIDE-BUS STAGES
# The segmenter's output register, the beat bus stages and the LLR merge
# stages are held to boxes in the spine for global placement alone, where
# their buses are shortest. The boxes are removed before repair, so that
# repair buffers and legalisation use that room like any other.

# PINS OF EACH COLUMN
set partition_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_insts $inst
  }
}
set column_origins [lsort -integer -unique [lmap inst $partition_insts {lindex [$inst getLocation] 0}]]

proc pin_span {column ports} {
  global partition_insts column_origins
  set xs {}
  foreach inst $partition_insts {
    if {[lindex [$inst getLocation] 0] != [lindex $column_origins $column]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      regsub {\[.*} [[$iterm getMTerm] getName] "" port
      if {$port in $ports} {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
      }
    }
  }
  if {$xs eq {}} {
    error "column $column has no pin of $ports"
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

set beat_ports {beat_valid beat_info beat_data job_valid job_info block_valid block_data}
set llr_ports {llr_valid llr_ready llr_data llr_info}

# SPINE
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach inst $partition_insts {
  set box [$inst getBBox]
  if {[$box yMax] < $die_middle} {
    set spine_low [expr {max($spine_low, [$box yMax] + round($partition_halo_y * $dbu))}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin] - round($partition_halo_y * $dbu))}]
  }
}

# BOXES
# Members are the named cells of a stage; the logic between them follows
# its nets. A box holds its members at the stage density over the spine's
# height.
proc stage_members {pattern} {
  global block
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {$members eq {}} {
    error "no instance matches $pattern"
  }
  return $members
}

proc stage_width {members} {
  global spine_low spine_high stage_density
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {round($area / $stage_density / ($spine_high - $spine_low))}
}

set stage_regions {}
proc stage_box {name members left} {
  global block dbu spine_low spine_high stage_regions
  set right [expr {round($left) + [stage_width $members]}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left)}] $spine_low $right $spine_high
  foreach inst $members {
    $region addInst $inst
  }
  lappend stage_regions $region
  puts [format "%s: %d cells in x %.1f to %.1f um" $name [llength $members] \
    [expr {$left / $dbu}] [expr {double($right) / $dbu}]]
}

set columns [llength $column_origins]

# SEGMENTER OUTPUT REGISTER
# The beats come in at the west edge, so the register starts at the west
# end of column 0's beat pins and its bus runs east from there.
if {"segmenter" in $stage_boxes} {
  set members [stage_members {u_seg_core.out_*}]
  set left [lindex [pin_span 0 $beat_ports] 0]
  stage_box segmenter_output $members $left
  set previous [expr {$left + [stage_width $members] / 2.0}]
} else {
  set previous [lindex [pin_span 0 $beat_ports] 0]
}

# BEAT BUS STAGES
# A stage stands midway between the stage before it and the far end of the
# beat pins that it serves, which splits the bus into legs of equal length.
if {"bus" in $stage_boxes} {
  foreach inst [stage_members {g_bus\\\[*}] {
    regexp {g_bus\\\[(\d+)\\\]} [$inst getName] -> tap
    dict lappend bus_members $tap $inst
  }
  foreach tap [lsort -integer [dict keys $bus_members]] {
    set members [dict get $bus_members $tap]
    set last [expr {min(2 * $tap + 1, $columns - 1)}]
    set far [lindex [pin_span $last $beat_ports] 1]
    set centre [expr {($previous + $far) / 2.0}]
    stage_box bus_stage_$tap $members [expr {$centre - [stage_width $members] / 2.0}]
    set previous $centre
  }
}

# LLR MERGE STAGES
# Each stage stands over the middle of its column's LLR pins.
if {"merge" in $stage_boxes} {
  for {set column 0} {$column < $columns} {incr column} {
    set members [stage_members "g_merge\\\\\\\[$column\\\\\\\]*"]
    lassign [pin_span $column $llr_ports] west east
    stage_box merge_stage_$column $members [expr {($west + $east - [stage_width $members]) / 2.0}]
  }
}
