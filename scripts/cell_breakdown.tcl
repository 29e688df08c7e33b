# UNITS
# Registers, clock gates and macros carry their hierarchical name, so the first rule that
# matches gives their unit and part. Each rule must match at least one instance.
set rules {
  jfu_top {
    {^u_ingress\.}                                             ingress             {}
    {^g_hash\[\d\]\.u_hash\.}                                  {hash lanes}        {}
    {^u_minmax\.}                                              min/max             {}
    {^u_dispatch\.}                                            dispatch            {}
    {^u_control\.}                                             control             {}
    {^u_packer\.g_slot\[\d+\]\.}                               packer              slots
    {^u_packer\.}                                              packer              {returns and words}
    {^u_egress\.u_fifo_(low|high)\.}                           FIFO                SRAMs
    {^u_egress\.(stored|fifo_empty|write_pointer|read_pointer|read_pending)}
                                                               FIFO                pointers
    {^u_egress\.(older_|newer_|u_older_gate|u_newer_gate)}     FIFO                staging
    {^u_egress\.}                                              egress              {}
  }
  jfu_bank {
    {^sub_bank\[\d\]\.u_subbank\.(queue_entry|entry_valid|head|tail)}
                                                               sub-banks           queue
    {^sub_bank\[\d\]\.u_subbank\.(arrival_|u_arrival_gate)}    sub-banks           {input register}
    {^sub_bank\[\d\]\.u_subbank\.pending_tag}                 sub-banks           {issue tag}
    {^sub_bank\[\d\]\.u_subbank\.(pending_|u_pending_gate|u_sram)}
                                                               sub-banks           read-modify-write
    {^sub_bank\[\d\]\.u_subbank\.result_}                  sub-banks           {hit register}
    {^sub_bank\[\d\]\.u_subbank\.retired}                      sub-banks           {retire count}
    {^(port_|u_port_gate)}                                     {port registers}    {}
    {^rsp_}                                                    {result arbiter}    {result port}
    {^(clearing|clear_word)}                                   {clear engine}      {}
    {^crd_return}                                              {credit port}       {}
    {^(idle|reset_port_n|reset_core_n)\$}                      {idle and reset}    {}
  }
}

# Hardened blocks inside the level. Their pins are neither sinks nor sources, so the inverters
# and buffers at a partition port go with the unit that drives them.
set child_blocks {
  jfu_top {^u_bank\d$}
  jfu_bank {}
}

# Cells that the flow adds carry a name of their step and have no unit. Spare cells, their tie
# cells included, are counted by group before these rules. Logic from synthesis
# and from restructuring has a bare number and gets its unit from the registers it drives.
set flow_rules {
  {^(clkbuf_|clkload|clock_root|u_bank\d_clock_delay)}                 {clock tree}
  {^hold\d+$}                                                          {hold buffers}
  {^(load_slew|rebuffer|max_length|max_cap)\d+$}                       {repair buffers}
  {^(input|output)\d+$}                                                {port buffers}
}
set logic_name {^(_\d+_|remap\d+)$}
set spare_name {^spare_g(\d+)_}                ;# spare groups, a unit of their own at each level
set flop_master {^(SDF|DFF)}
set gate_master {^ICG}
set tie_master {^TIE}
set scan_pins {SI SE}

set faults {}
proc value {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : 0}
}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc finish {level} {
  if {[llength $::faults]} {
    puts "BREAKDOWN $level FAILED: [llength $::faults] faults"
    exit 1
  }
  puts "BREAKDOWN $level PASSED"
  exit 0
}

# LAYOUT
set def $::env(BREAKDOWN_DEF)
foreach path [concat $::env(BREAKDOWN_LEFS) $def] {
  if {![file isfile $path]} {
    fault "no file $path"
  }
}
if {[llength $faults]} {
  finish unknown
}
foreach lef $::env(BREAKDOWN_LEFS) {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set level [$block getName]
if {![dict exists $rules $level]} {
  fault "$def holds $level, which has no unit rules"
  finish $level
}
set level_rules [dict get $rules $level]
set level_children [dict get $child_blocks $level]
set dbu [$block getDbUnitsPerMicron]
proc area_of {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# CLASSES
# Placed cells are counted as the target check counts them: every instance but fill, decap,
# taps and macros.
set logic {}
set count [dict create taps 0 fill 0 placed 0]
set macros {}
set matched {}
set spare_groups {}
set spare_cells [dict create flops 0 gates 0 logic 0]
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} {
    dict incr count fill
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master]} {
    dict incr count taps
    continue
  }
  if {$type ne "BLOCK"} {
    dict incr count placed
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
  if {[regexp $spare_name $name -> group]} {
    dict incr spare_groups spare_g$group
    dict incr spare_cells [expr {[regexp $flop_master $master] ? "flops" : "logic"}]
    set spare_area [expr {$spare_area + [area_of $inst]}]
    continue
  }
  if {[regexp $tie_master $master]} {
    dict incr count {tie cells}
    continue
  }
  set flow {}
  foreach {pattern category} $flow_rules {
    if {[regexp $pattern $name]} {
      set flow $category
      break
    }
  }
  if {$flow ne {}} {
    if {$flow ne "clock tree"} {
      set kind($inst) buffer
    }
    dict incr count $flow
    continue
  }
  if {[regexp $logic_name $name]} {
    set kind($inst) logic
    lappend logic $inst
    continue
  }
  if {$type eq "BLOCK" && $level_children ne {} && [regexp $level_children $name]} {
    dict incr macros $master
    dict incr matched $level_children
    continue
  }
  set part {}
  foreach {pattern unit subunit} $level_rules {
    if {[regexp $pattern $name]} {
      set part [list $unit $subunit]
      dict incr matched $pattern
      break
    }
  }
  if {$part eq {}} {
    fault "$level: instance $name ($master) matches no unit"
    continue
  }
  set kind($inst) unit
  set owner($inst) $part
  if {$type eq "BLOCK"} {
    dict incr macros $master
    continue
  }
  set class logic
  if {[regexp $flop_master $master]} {
    set class flops
  } elseif {[regexp $gate_master $master]} {
    set class gates
  }
  dict incr figure($part) $class
}
foreach {pattern unit subunit} $level_rules {
  if {![dict exists $matched $pattern]} {
    fault "$level: no instance of [string trim "$unit $subunit"] (rule $pattern)"
  }
}
if {$level_children ne {} && ![dict exists $matched $level_children]} {
  fault "$level: no hardened block matches $level_children"
}
if {[llength $faults]} {
  finish $level
}

# ATTRIBUTION
# A logic cell takes the mean share of its loads, where a register input counts wholly for
# its part and buffers pass their loads' share through. Scan pins are left out, since the
# chains cross units. Logic that reaches no register input takes the mean share of its
# drivers instead.
proc sinks {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] eq "INPUT"} {
        lappend loads [$load getInst] [[$load getMTerm] getName]
      }
    }
  }
  return $loads
}

proc sources {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] eq "OUTPUT"} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

proc mean {shares} {
  set total {}
  foreach share $shares {
    dict for {part weight} $share {
      dict set total $part [expr {[value $total $part] + $weight / double([llength $shares])}]
    }
  }
  return $total
}

proc backward {inst} {
  if {[info exists ::load_share($inst)]} {
    return $::load_share($inst)
  }
  set ::load_share($inst) {}
  set shares {}
  foreach {load pin} [sinks $inst] {
    if {![info exists ::kind($load)]} {
      continue
    }
    if {$::kind($load) eq "unit"} {
      if {$pin ni $::scan_pins} {
        lappend shares [dict create $::owner($load) 1.0]
      }
    } else {
      set share [backward $load]
      if {[dict size $share]} {
        lappend shares $share
      }
    }
  }
  set ::load_share($inst) [mean $shares]
  return $::load_share($inst)
}

proc forward {inst} {
  if {[info exists ::driver_share($inst)]} {
    return $::driver_share($inst)
  }
  set ::driver_share($inst) {}
  set shares {}
  foreach driver [sources $inst] {
    if {![info exists ::kind($driver)]} {
      continue
    }
    if {$::kind($driver) eq "unit"} {
      lappend shares [dict create $::owner($driver) 1.0]
    } else {
      set share [backward $driver]
      if {![dict size $share]} {
        set share [forward $driver]
      }
      if {[dict size $share]} {
        lappend shares $share
      }
    }
  }
  set ::driver_share($inst) [mean $shares]
  return $::driver_share($inst)
}

set shared 0
foreach inst $logic {
  set share [backward $inst]
  if {![dict size $share]} {
    set share [forward $inst]
  }
  if {![dict size $share]} {
    fault "$level: logic cell [$inst getName] ([[$inst getMaster] getName]) reaches no unit"
    continue
  }
  set best {}
  set most -1.0
  foreach part [lsort [dict keys $share]] {
    if {[dict get $share $part] > $most} {
      set best $part
      set most [dict get $share $part]
    }
  }
  if {$most < 0.999} {
    incr shared
  }
  dict incr figure($best) logic
}

# REPORT
proc row {unit part flops gates logic} {
  puts [format "  %-16s %-20s %6d %6d %7d %7d" $unit $part $flops $gates $logic [expr {$flops + $gates + $logic}]]
}
puts "BREAKDOWN $level from $def"
puts [format "  %-16s %-20s %6s %6s %7s %7s" unit part flops gates logic cells]
set units {}
foreach {pattern unit subunit} $level_rules {
  if {$unit ni $units} {
    lappend units $unit
  }
}
set unit_cells 0
set all [dict create flops 0 gates 0 logic 0]
foreach unit $units {
  set sum [dict create flops 0 gates 0 logic 0]
  set parts {}
  foreach {pattern name subunit} $level_rules {
    if {$name eq $unit && $subunit ni $parts} {
      lappend parts $subunit
    }
  }
  foreach subunit $parts {
    set part [list $unit $subunit]
    if {![info exists figure($part)]} {
      continue
    }
    foreach class {flops gates logic} {
      dict incr sum $class [value $figure($part) $class]
    }
    if {[llength $parts] > 1} {
      row $unit $subunit {*}[lmap class {flops gates logic} {value $figure($part) $class}]
    }
  }
  set cells [expr {[dict get $sum flops] + [dict get $sum gates] + [dict get $sum logic]}]
  if {$cells == 0} {
    continue
  }
  row $unit [expr {[llength $parts] > 1 ? "(all)" : ""}] {*}[dict values $sum]
  foreach class {flops gates logic} {
    dict incr all $class [dict get $sum $class]
  }
  incr unit_cells $cells
}
row units {} {*}[dict values $all]
set spare_count [expr {[dict get $spare_cells flops] + [dict get $spare_cells logic]}]
row {spare cells} "[dict size $spare_groups] groups" {*}[dict values $spare_cells]
set flow_cells $spare_count
foreach category {{clock tree} {hold buffers} {repair buffers} {port buffers} {tie cells}} {
  set cells [value $count $category]
  puts [format "  %-37s %28d" $category $cells]
  incr flow_cells $cells
}
set placed [expr {$unit_cells + $flow_cells}]
puts [format "  %-37s %28d" "placed cells" $placed]
if {$placed != [dict get $count placed]} {
  fault "$level: the rows add up to $placed cells, but the level has [dict get $count placed]"
}
puts "  not counted: [dict get $count taps] taps, [dict get $count fill] fill and decap cells,\
  macros [join [lmap {master number} $macros {format "%s %d" $master $number}] {, }]"
puts [format "  spare cells %.2f um2 of %.2f um2 placed cells (%.2f%%), %.2f%% of the others" $spare_area $cell_area \
  [expr {100.0 * $spare_area / $cell_area}] [expr {100.0 * $spare_area / ($cell_area - $spare_area)}]]
puts "  [llength $logic] logic cells attributed, $shared of them shared between parts\
  and given to the part with the largest share"
puts "BREAKDOWN $level cells $placed"
finish $level
