# SPARE CELLS
# Every spare's name starts with this prefix, and every step that selects
# cells by master or by name leaves such cells alone.
set spare_prefix spare_

# One group: role and master
set spare_group_cells {
  ff0   SDFHx1_ASAP7_75t_R
  ff1   SDFHx1_ASAP7_75t_R
  icg   ICGx1_ASAP7_75t_L
  inv0  INVxp67_ASAP7_75t_R
  inv1  INVxp67_ASAP7_75t_R
  buf0  BUFx2_ASAP7_75t_R
  nand0 NAND2xp5_ASAP7_75t_R
  nand1 NAND2xp5_ASAP7_75t_R
  nor0  NOR2xp67_ASAP7_75t_R
  nor1  NOR2xp67_ASAP7_75t_R
  ao0   AO22x1_ASAP7_75t_R
  oa0   OA22x2_ASAP7_75t_R
  hb0   HB1xp67_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}

# A second clock's flops and gate, where that clock's registers are near
set spare_second_clock_cells {
  pff0  SDFHx1_ASAP7_75t_R
  pff1  SDFHx1_ASAP7_75t_R
  picg  ICGx1_ASAP7_75t_L
}
set spare_port_buffer BUFx2_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_L

proc spare_is {inst} {
  global spare_prefix
  string match ${spare_prefix}* [$inst getName]
}

proc spare_instances {block} {
  lmap inst [$block getInsts] {expr {[spare_is $inst] ? $inst : [continue]}}
}

# Spare flops and gates must be free while the tree builder hangs them on
# the tree; every other spare, and these too after the tree, are kept.
proc spare_is_clocked {inst} {
  regexp {^(SDFH|ICG)} [[$inst getMaster] getName]
}

proc spare_keep {block {clocked 1}} {
  set kept 0
  foreach inst [spare_instances $block] {
    if {$clocked || ![spare_is_clocked $inst]} {
      $inst setDoNotTouch 1
      incr kept
    } else {
      $inst setDoNotTouch 0
    }
  }
  puts "spares: $kept of [llength [spare_instances $block]] kept from repair"
}

proc spare_fix {block} {
  foreach inst [spare_instances $block] {
    $inst setPlacementStatus FIRM
  }
}
