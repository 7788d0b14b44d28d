set optimistic_limit $::env(OPTIMISTIC_PS)
set pessimistic_limit $::env(PESSIMISTIC_PS)

# MODEL IN A WRAPPER
# Only the model's Liberty: the wrapper's ports take the budgets that the
# block's own ports had.
read_liberty $::env(MODEL_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)
read_sdc $::env(BUDGETS)

# PORTS LEFT OUT
# A clock port's slack in flat timing is that of the registers behind it,
# which a model doesn't hold. A port bounded by a maximum delay that ignores
# clock latency (the asynchronous resets) is timed against a latency that
# the model's arcs already contain.
set channel [open $::env(BUDGETS)]
set budgets [string map [list "\\\n" " "] [read $channel]]
close $channel
set left_out {}
foreach line [split $budgets "\n"] {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> name]} {
    dict set left_out $name "clock port"
  } elseif {[regexp {^set_max_delay -ignore_clock_latency\s+-from (.*)$} $line -> from]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      dict set left_out $name "maximum delay without clock latency"
    }
  }
}

# PORT SLACKS AGAINST FLAT TIMING
# Beyond the limits, a model that is optimistic fails at once; one that is
# pessimistic fails past the credit for the clock path that a launching
# register shares with the budget's reference register, which a model
# can't give.
proc unconstrained {slack} {
  expr {![string is double -strict $slack] || abs($slack) > 1e20}
}

set reference [open $::env(REFERENCE)]
set result [open $::env(RESULT) w]
set compared 0
set failed 0
set worst 0.0
foreach line [split [read $reference] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name direction flat_setup flat_hold
  if {[dict exists $left_out $name]} {
    puts $result "NOTE model port $name left out: [dict get $left_out $name]"
    continue
  }
  if {[unconstrained $flat_setup] && [unconstrained $flat_hold]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts $result "FAIL model port $name: missing from the model"
    incr failed
    continue
  }
  foreach check {setup hold} property {slack_max slack_min} flat [list $flat_setup $flat_hold] {
    set model [get_property $port $property]
    set flat_open [unconstrained $flat]
    set model_open [unconstrained $model]
    if {$flat_open && $model_open} {
      continue
    }
    incr compared
    if {$flat_open != $model_open} {
      puts $result "FAIL model $check $name: flat $flat, model $model"
      incr failed
      continue
    }
    set difference [expr {$model - $flat}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    if {$difference > $optimistic_limit || $difference < -$pessimistic_limit} {
      puts $result [format "FAIL model %s %s: flat %.1f ps, model %.1f ps" $check $name $flat $model]
      incr failed
    }
  }
}
close $reference
if {$compared == 0} {
  puts $result "FAIL model: no port slack compared"
  incr failed
}
set verdict [expr {$failed == 0 ? "PASS" : "FAIL"}]
puts $result [format "%s model %s: %d port slacks compared, %d beyond %+.1f or %+.1f ps, largest difference %+.1f ps" \
  $verdict [file tail $::env(MODEL_LIB)] $compared $failed $optimistic_limit -$pessimistic_limit $worst]
close $result
