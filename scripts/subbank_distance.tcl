set subs 8
set partitions 4
set bank_cell jfu_bank
set request_ports {req_*}
set result_ports {rsp_*}
set sram_inputs {addr_in* wd_in* we_in ce_in}
set sram_outputs {rd_out*}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc stop {} {
  set text "SUBBANK DISTANCE FAILED: [llength $::faults] faults"
  puts $text
  if {[info exists ::report]} {
    puts $::report [join $::faults \n]
    puts $::report $text
    close $::report
  }
  exit 1
}

# Each level goes into a database of its own, so that the partition's cells and the top's
# abstract of the same partition do not meet.
proc load_level {lefs def} {
  foreach file [concat $lefs [list $def]] {
    if {![file exists $file]} {
      fault "no file $file"
      return NULL
    }
  }
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    fault "$def could not be read"
    return NULL
  }
  return [$chip getBlock]
}

# Center of the connected signal pins that match the patterns, in um, and their count. Takes
# the pins of an instance or, with no instance, the block's own ports.
proc pin_center {block inst patterns {directions {INPUT OUTPUT INOUT}}} {
  set dbu [$block getDbUnitsPerMicron]
  set terms [expr {$inst eq "" ? [$block getBTerms] : [$inst getITerms]}]
  set count 0
  set x 0.0
  set y 0.0
  foreach term $terms {
    if {$inst eq ""} {
      set name [$term getName]
    } else {
      set name [[$term getMTerm] getName]
    }
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK}
        || [$term getIoType] ni $directions} {
      continue
    }
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    set box [$term getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] $count
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc point {center} {
  format "%.2f, %.2f" [lindex $center 0] [lindex $center 1]
}

set lefs [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)]
set report [open $::env(DISTANCE_REPORT) w]
proc put {text} {
  puts $text
  puts $::report $text
}

# PARTITION
set bank [load_level $lefs $::env(DISTANCE_BANK_DEF)]
if {$bank eq "NULL"} {
  stop
}
set request [pin_center $bank "" $request_ports]
set result [pin_center $bank "" $result_ports]
if {![llength $request]} {
  fault "the partition has no request ports ($request_ports)"
}
if {![llength $result]} {
  fault "the partition has no result ports ($result_ports)"
}

# The SRAM of sub-bank N is the macro under sub_bank[N].
set srams {}
foreach inst [$bank getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^sub_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> sub]} {
    fault "macro [$inst getName] belongs to no sub-bank"
    continue
  }
  if {$sub >= $subs} {
    fault "macro [$inst getName] is beyond sub-bank [expr {$subs - 1}]"
    continue
  }
  if {[dict exists $srams $sub]} {
    fault "sub-bank $sub has a second SRAM [$inst getName]"
    continue
  }
  dict set srams $sub $inst
}
for {set sub 0} {$sub < $subs} {incr sub} {
  if {![dict exists $srams $sub]} {
    fault "no SRAM for sub-bank $sub"
  }
}
if {[llength $faults]} {
  stop
}

put "Sub-bank distances, Manhattan between pin-group centers at the placed pins (um)"
put "partition $::env(DISTANCE_BANK_DEF), drawn as u_bank0 (R0)"
put "request ports at [point $request], result ports at [point $result]"
put ""
put [format "%-8s %-7s %-17s %-17s %-17s %8s %8s %8s" sub-bank orient origin inputs outputs \
  "to SRAM" "to ports" path]
set dbu [$bank getDbUnitsPerMicron]
set inside {}
foreach sub [lsort -integer [dict keys $srams]] {
  set inst [dict get $srams $sub]
  set inputs [pin_center $bank $inst $sram_inputs]
  set outputs [pin_center $bank $inst $sram_outputs]
  if {![llength $inputs] || ![llength $outputs]} {
    fault "the SRAM of sub-bank $sub has no connected address, data or read pins"
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  set to_sram [manhattan $request $inputs]
  set to_ports [manhattan $outputs $result]
  dict set inside $sub [expr {$to_sram + $to_ports}]
  put [format "%-8d %-7s %-17s %-17s %-17s %8.2f %8.2f %8.2f" $sub [$inst getOrient] \
    [format "%.3f, %.3f" [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}]] \
    [point $inputs] [point $outputs] $to_sram $to_ports [dict get $inside $sub]]
}

# TOP
set top [load_level [concat $lefs $::env(DISTANCE_BANK_LEF)] $::env(DISTANCE_TOP_DEF)]
if {$top eq "NULL"} {
  stop
}
set east [pin_center $top "" {out_*} OUTPUT]
if {![llength $east]} {
  fault "the top has no out_* output pins"
  stop
}
put ""
put "top $::env(DISTANCE_TOP_DEF), [lindex $east 2] out_* output pins centered at [point $east]"
put ""
put [format "%-9s %-7s %-17s %8s" partition orient "result ports" "to east"]
set to_east {}
for {set partition 0} {$partition < $partitions} {incr partition} {
  set name u_bank$partition
  set inst [$top findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $bank_cell} {
    fault "no partition $name in the top"
    continue
  }
  set ports [pin_center $top $inst $result_ports]
  if {![llength $ports]} {
    fault "$name has no connected result ports"
    continue
  }
  dict set to_east $partition [manhattan $ports $east]
  put [format "%-9s %-7s %-17s %8.2f" $name [$inst getOrient] [point $ports] \
    [dict get $to_east $partition]]
}
if {[llength $faults]} {
  stop
}

# NEAREST AND FARTHEST
# The whole distance is the partition path of the sub-bank and the wire from the copy to the
# east pins.
put ""
put [format "%-9s %s" partition [join [lmap sub [dict keys $inside] {format "%7d" $sub}] " "]]
set choices {}
dict for {partition east_leg} $to_east {
  set totals {}
  dict for {sub path} $inside {
    dict set totals $sub [expr {$path + $east_leg}]
  }
  set row [lmap {sub total} $totals {format "%7.2f" $total}]
  put [format "%-9s %s" u_bank$partition [join $row " "]]
  set order [lsort -real -stride 2 -index 1 $totals]
  set text "DISTANCE u_bank%d nearest sub-bank %d %.2f um, farthest sub-bank %d %.2f um"
  lappend choices [format $text $partition {*}[lrange $order 0 1] {*}[lrange $order end-1 end]]
}
put ""
foreach line $choices {
  put $line
}
put "SUBBANK DISTANCE PASSED"
close $report
