# MACRO ROW
# Macros are found by their master. Names that match the estimate pattern
# are the estimate banks and go to the west end, beside the estimator;
# the LLR banks go to the east end, beside the combiner and drain.
set estimate_banks {}
set llr_banks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    error "unexpected macro [$inst getName] of [[$inst getMaster] getName]"
  }
  if {[string match $estimate_bank_pattern [$inst getName]]} {
    lappend estimate_banks $inst
  } else {
    lappend llr_banks $inst
  }
}
if {[llength $estimate_banks] != 2 || [llength $llr_banks] != 4} {
  error "[llength $estimate_banks] macros match $estimate_bank_pattern and [llength $llr_banks] do not; the row needs 2 estimate and 4 LLR banks"
}

# The kit macro has its pins on its west edge: R0 faces west, MY east.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set macro_y [expr {double([$core yMax]) / $dbu - $macro_height}]
proc place_pair {west east x y} {
  global macro_width macro_channel
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_width + $macro_channel}] $y] -orientation R0 -exact
}
set pair_width [expr {2 * $macro_width + $macro_channel}]
place_pair {*}$estimate_banks $core_left $macro_y
place_pair {*}[lrange $llr_banks 2 3] [expr {$core_right - $pair_width}] $macro_y
place_pair {*}[lrange $llr_banks 0 1] [expr {$core_right - 2 * $pair_width}] $macro_y
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
