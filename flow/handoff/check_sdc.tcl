source flow/lib.tcl

# LIBRARIES
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# DESIGN
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# FIGURES
proc worst {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "none" : [format %.2f $worst]}
}

set clock_ports [get_property [all_clocks] sources]
set data_inputs [delete_from_list [all_inputs] $clock_ports]
set figures [dict create \
  setup [worst max] \
  hold [worst min] \
  input_setup [worst max -from $data_inputs] \
  input_hold [worst min -from $data_inputs] \
  output_setup [worst max -to [all_outputs]] \
  output_hold [worst min -to [all_outputs]]]

set tag "$::env(CHECK_LEVEL) $::env(CHECK_MODE) $::env(CHECK_CORNER) $::env(CHECK_VARIANT)"
set file [open $::env(CHECK_WORK)/$::env(CHECK_VARIANT).txt w]
dict for {kind value} $figures {
  puts $file "$kind $value"
  puts "HANDOFF $tag $kind $value"
}
close $file

# COMPARISON
# The written file must time the routed level as the mode's own file does.
if {![info exists ::env(CHECK_REFERENCE)]} {
  exit 0
}
set file [open $::env(CHECK_REFERENCE)]
set reference [dict create {*}[read $file]]
close $file
set faults {}
set worst {0.0 none}
dict for {kind value} $figures {
  set expected [dict get $reference $kind]
  if {$value eq "none" || $expected eq "none"} {
    if {$value ne $expected} {
      lappend faults "$kind $value against $expected"
    }
    continue
  }
  set difference [expr {$value - $expected}]
  if {abs($difference) > abs([lindex $worst 0])} {
    set worst [list $difference $kind]
  }
  if {abs($difference) > $::env(CHECK_TOLERANCE)} {
    lappend faults "$kind $value against $expected ps"
  }
}
if {[llength $faults]} {
  puts "HANDOFF FAIL: $tag times the level otherwise than $::env(CHECK_SOURCE): [join $faults {; }]"
  exit 1
}
puts [format "HANDOFF %s equals %s within %.1f ps (worst %+.2f ps, %s)" $tag $::env(CHECK_SOURCE) \
  $::env(CHECK_TOLERANCE) {*}$worst]
