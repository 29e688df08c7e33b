source flow/lib.tcl

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}

# DESIGN
read_db $::env(SDC_INPUT)
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

# REFERENCE PINS
# The port budgets count from the mean clock arrival at the registers, which the mode's file
# finds in the session. Here it is resolved once on the routed database to the register clock
# pin that the mode's file itself picks. In a mode that holds the clock gates open by their
# test enable (SDC_REFERENCE=ungated), the pin is the one nearest the mean at SS and FF among
# the registers that the clock reaches through buffers and inverters alone. Timers disagree on
# whether such a gate passes the clock, and a pin behind one would leave every port untimed.
proc ungated {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return 1
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return 0
}

set resolved {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ::clock_port $name                        ;# read by clock_arrival
  set means [lmap corner {slow fast} {mean_clock_arrival $name $corner}]
  set candidates [all_registers -edge_triggered -clock_pins]
  if {$::env(SDC_REFERENCE) eq "mean"} {
    set words [at_mean_arrival $name]
    set candidates [lindex $words [lsearch -exact $words -reference_pin]+1]
  }
  set best {}
  foreach pin $candidates {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    if {$::env(SDC_REFERENCE) eq "ungated" && ![ungated $pin]} {
      continue
    }
    set arrivals [lmap corner {slow fast} {clock_arrival $pin $corner}]
    if {"" in $arrivals} {
      continue
    }
    set offsets [lmap arrival $arrivals mean $means {expr {$arrival - $mean}}]
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    if {![llength $best] || $worst < [lindex $best 0]} {
      set best [list $worst [get_full_name $pin] $offsets]
    }
  }
  if {![llength $best]} {
    puts "HANDOFF FAIL: no reference register found for clock $name"
    exit 1
  }
  lassign $best worst pin_name offsets
  puts [format "HANDOFF reference %s %s offset_ps %+.2f at SS %+.2f at FF" $name $pin_name {*}$offsets]
  dict set resolved $name "-clock $name -reference_pin \[get_pins {$pin_name}\]"
}

# SELF-CONTAINED FILE
# Project files that the mode sources are taken in where they stand, other sourced files are
# dropped, and every call that asked the session for the mean arrival is replaced by its
# resolved words. Anything still asking the session is a fault.
proc inline {file resolved} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set text {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> path]} {
      if {$path eq "sdc/jfu_clock.sdc"} {
        # The period file reads design.json: the written file takes its values instead.
        # It is read in an interpreter of its own, apart from the session's variables.
        set period_interp [interp create]
        $period_interp eval [list source $path]
        lappend text "# from $path, resolved" "set period [$period_interp eval {set period}]" \
          "set partition_outside [$period_interp eval {set partition_outside}]"
        interp delete $period_interp
      } elseif {$path eq "sdc/jfu_port_reference.sdc"} {
        # Its procs ask the session for the mean arrival; the resolved words stand in for them.
        lappend text "# from $path, resolved"
      } elseif {[file pathtype $path] eq "relative"} {
        lappend text "# from $path" {*}[inline $path $resolved]
      }
      continue
    }
    while {[regexp {\[port_references\s+(\S+)\]} $line call clock]} {
      if {![dict exists $resolved $clock]} {
        puts "HANDOFF FAIL: $file asks for the port references of $clock, which has no tree"
        exit 1
      }
      set words "\[list [dict get $resolved $clock]\]"
      set line [string map [list $call "\[list $words $words\]"] $line]
    }
    while {[regexp {\[at_mean_arrival\s+(\S+)\]} $line call clock]} {
      if {![dict exists $resolved $clock]} {
        puts "HANDOFF FAIL: $file asks for the mean arrival of $clock, which has no tree"
        exit 1
      }
      set line [string map [list $call "\[list [dict get $resolved $clock]\]"] $line]
    }
    lappend text $line
  }
  return $text
}

set text [inline $::env(SDC_SOURCE) $resolved]
foreach word {at_mean_arrival mean_clock_arrival port_references clock_tree_built design.json} {
  if {[string match *$word* [join $text \n]]} {
    puts "HANDOFF FAIL: the written file still uses $word"
    exit 1
  }
}

set channel [open $::env(SDC_OUT) w]
puts $channel "# Generated by make handoff (flow/handoff/sdc.tcl) from $::env(SDC_SOURCE) and the files it"
puts $channel "# sources, with the port budgets resolved on the routed database."
puts $channel [string trimright [join $text \n]]
puts $channel ""
puts $channel "# CLOCK TREE"
puts $channel "# The file goes with the routed database, whose tree is built."
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "HANDOFF wrote $::env(SDC_OUT)"
