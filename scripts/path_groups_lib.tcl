# PATH GROUPS, SHARED
# report_path_groups FILE TITLE COUNT: the worst setup paths of the loaded design, one per
# endpoint, grouped by the unit that launches and the unit that captures them. A unit is an
# instance path with its bit and array indices folded (sub_bank[*].u_subbank), a port, or a
# macro or partition pin. For each group: worst slack, paths, logic depth, the share of the
# path delay in wires, and the cell types on the worst path. Used by scripts/path_groups.tcl
# (one level, a saved stage) and scripts/flat_timing.tcl (both levels).

# A register or pin name to its unit: the instance path without the register, indices folded.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  set inst [get_full_name [get_property $pin instance]]
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match jfu_bank* $master] || [string match fakeram* $master]} {
    regsub -all {\[[0-9]+\]} $inst {[*]} inst
    regsub {u_bank[0-9]+} $inst {u_bank*} inst
    regsub {_u_bank[0-9]+$} $master {} master
    return "$inst ($master)"
  }
  # Flat names keep the hierarchy with dots: drop the register's own name.
  regsub {\$.*$} $inst {} inst
  set parts [split $inst .]
  if {[llength $parts] > 1} {
    set parts [lrange $parts 0 end-1]
  }
  set unit [join $parts .]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  regsub {u_bank[0-9]+} $unit {u_bank*} unit
  if {$unit eq ""} {
    set unit "(top)"
  }
  return $unit
}

proc report_path_groups {file title count} {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  set groups [dict create]
  set unnamed 0
  foreach path $paths {
    set slack [get_property $path slack]
    set points [get_property $path points]
    if {[llength $points] < 2} {
      incr unnamed
      continue
    }
    if {[catch {get_property [lindex $points 0] pin} start] || [catch {get_property [lindex $points end] pin} end]} {
      incr unnamed
      continue
    }
    set key "[unit_of $start] -> [unit_of $end]"
    if {[dict exists $groups $key]} {
      dict with groups $key {incr paths_in}
      continue
    }
    # Depth and wire share of the worst path of the group, from its points: an arc into an
    # output pin is a cell, an arc into an input pin a wire.
    set depth 0
    set wire 0.0
    set cell 0.0
    set cells {}
    set previous ""
    foreach point $points {
      # A point that the timer can't name a pin for (seen in flat timing) is passed over.
      if {[catch {get_property $point pin} pin]} {
        continue
      }
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set step [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output"} {
          incr depth
          set cell [expr {$cell + $step}]
          if {![get_property $pin is_port]} {
            set ref [get_property [get_property $pin instance] ref_name]
            regsub {_ASAP7_75t_} $ref {_} ref
            dict incr cells $ref
          }
        } else {
          set wire [expr {$wire + $step}]
        }
      }
      set previous $arrival
    }
    set total [expr {$cell + $wire}]
    set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
    set types [lmap {ref n} [lsort -stride 2 -index 1 -integer -decreasing $cells] {expr {"$ref x$n"}}]
    dict set groups $key [dict create slack $slack paths_in 1 depth $depth share $share \
      start [get_full_name $start] end [get_full_name $end] types [join [lrange $types 0 5] ", "]]
  }

  set out [open $file w]
  puts $out "# Setup path groups of $title, period [get_property [get_clocks clk] period] ps"
  puts $out "# [llength $paths] endpoints read; $unnamed left out, since the timer named no pin at their start or end"
  puts $out "# rank | slack ps | paths | depth | wire % | start unit -> end unit | worst start | worst end | cells on worst path"
  set rank 0
  foreach key [dict keys $groups] {
    incr rank
    dict with groups $key {
      puts $out [format "%2d | %7.1f | %5d | %2d | %4.1f | %s | %s | %s | %s" $rank $slack \
        $paths_in $depth $share $key $start $end $types]
    }
    if {$rank >= 40} {
      break
    }
  }
  close $out
  return "[dict size $groups] groups from [llength $paths] endpoints, $unnamed left out without a named start or end"
}
