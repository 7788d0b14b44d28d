read_db $::env(IN)
set block [ord::get_db_block]

# SPARE CLOCK GATES OFF THE CLOCK
# Each spare clock gate's clock pin is left open, so the tree builder sees
# neither the gate nor the spare flops behind it.
set taken 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    incr taken
  }
}
if {$taken == 0} {
  error "spare gates off: no spare clock gate in [$block getName]"
}
puts "spare clock gates taken off the clock: $taken"
write_db $::env(OUT)
