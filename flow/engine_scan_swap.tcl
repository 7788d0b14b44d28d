# SCAN SWAP
# Each plain flop becomes the scan flop of the same drive and Vt, under
# its own name; D, CLK and QN keep their nets and SE joins scan enable.
# Scan inputs stay open until the chains are stitched after placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept left plain"

# The new flops need their supply pins joined to the grid.
global_connect
