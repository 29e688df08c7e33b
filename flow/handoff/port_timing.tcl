# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(PORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}

# DESIGN
# The netlist side links the level with its partitions as netlists, each with its own
# extracted wires. The model side puts the level's timing view into a shell with the same
# ports.
set level $::env(PORT_LEVEL)
set side $::env(PORT_SIDE)
if {$side eq "netlist"} {
  foreach netlist $::env(PORT_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $level
  read_spef $::env(PORT_SPEF)
  if {$::env(PORT_PARTITION) ne ""} {
    set partitions [get_cells -filter "is_hierarchical == 1 && ref_name =~ $::env(PORT_PARTITION)*" *]
    if {![llength $partitions]} {
      puts "HANDOFF FAIL: no copy of $::env(PORT_PARTITION) linked into $level"
      exit 1
    }
    foreach partition $partitions {
      read_spef -path [get_full_name $partition] $::env(PORT_PARTITION_SPEF)
    }
  }
} else {
  set master [[ord::get_db] findMaster $level]
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    set width [expr {[dict exists $buses $name] ? max([lindex [dict get $buses $name] 1], $bit + 1) : $bit + 1}]
    dict set buses $name [list [string tolower [$mterm getIoType]] $width]
  }
  set shell $::env(PORT_WORK)/shell.v
  set file [open $shell w]
  puts $file "module shell ([join [dict keys $buses] {, }]);"
  dict for {name figures} $buses {
    lassign $figures direction width
    puts $file [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  }
  puts $file "  $level u_unit ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $shell
  link_design shell
}

# CONSTRAINTS
# The mode's own constraints as the views were written, without driving cells and with the
# scan enable free. The ports are timed against the clock edge at the clock pin, where the
# view's arcs are measured, and without uncertainty, so the figures are the bare arcs. The
# derates stay on both sides. The view's setup and hold arcs already carry them, and its arcs
# from clock to output are nominal and take the derate of the design that places it.
set ::clock_tree_built 0
rename ::set_driving_cell ::handoff_plain_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(PORT_SDC)
rename ::set_driving_cell {}
rename ::handoff_plain_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set data_inputs [delete_from_list [all_inputs] [get_property $clock sources]]
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock [all_outputs]

# FIGURES
# For an input, the setup and hold that the port must meet against the clock edge at the
# clock pin. For an output, its latest and earliest change after that edge. The worst path
# of each port counts, rise or fall.
proc worst_slack {port delay} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $direction $port -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set figures {}
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_full_name $port]
  set late [worst_slack $port max]
  set early [worst_slack $port min]
  if {[get_property $port direction] eq "input"} {
    set values [list setup [expr {$late eq "" ? "" : $period - $late}] hold [expr {$early eq "" ? "" : -$early}]]
  } else {
    set values [list output_late [expr {$late eq "" ? "" : $period - $late}] output_early $early]
  }
  foreach {kind value} $values {
    dict set figures "$name $kind" [expr {$value eq "" ? "none" : [format %.2f $value]}]
  }
}

set file [open $::env(PORT_WORK)/$side.txt w]
dict for {key value} $figures {
  puts $file "$key $value"
}
close $file
puts "HANDOFF $level $side [dict size $figures] figures in $::env(PORT_WORK)/$side.txt"

# COMPARISON
# The model side holds its figures to those of the netlists. A port that is timed on one side
# only is a fault as much as a figure that differs.
if {$side ne "model"} {
  exit 0
}
set reference {}
set file [open $::env(PORT_WORK)/netlist.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name kind value
  dict set reference "$name $kind" $value
}
close $file

set tolerance $::env(PORT_TOLERANCE)
set faults {}
set worst {}
set compared 0
foreach key [lsort -dictionary [dict keys [dict merge $reference $figures]]] {
  lassign $key name kind
  set netlist [expr {[dict exists $reference $key] ? [dict get $reference $key] : "missing"}]
  set model [expr {[dict exists $figures $key] ? [dict get $figures $key] : "missing"}]
  if {![string is double -strict $netlist] || ![string is double -strict $model]} {
    if {$netlist ne $model} {
      lappend faults "$name $kind: netlist $netlist, view $model"
    }
    continue
  }
  incr compared
  set difference [expr {$model - $netlist}]
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $name $netlist $model]
  }
  if {abs($difference) > $tolerance} {
    lappend faults [format "%s %s: netlist %.2f ps, view %.2f ps" $name $kind $netlist $model]
  }
}

set tag "$level $::env(PORT_CORNER)"
foreach kind {setup hold output_late output_early} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] difference name netlist model
    puts [format "HANDOFF %s %s worst difference %+.2f ps at %s (netlist %.2f, view %.2f)" \
      $tag $kind $difference $name $netlist $model]
  }
}
puts "HANDOFF $tag $compared figures compared, [llength $faults] beyond $tolerance ps or timed on one side only"
if {[llength $faults]} {
  puts "HANDOFF FAIL: $tag view differs from the netlists: [join [lrange $faults 0 9] {; }]"
  exit 1
}
