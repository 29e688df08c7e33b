source flow/load.tcl

# SCAN FLOPS
# Each plain flop becomes its scan twin of the same drive and threshold, under its own
# name. The twin takes over D, CLK and QN, and SE goes to the scan enable. SI stays open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet $scan_enable]
if {$enable eq "NULL"} {
  flow_fail "no net $scan_enable"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {plain scan} $scan_cells {
    if {![regexp "^${plain}_(ASAP7_75t_.*)\$" $master -> suffix]} {
      continue
    }
    set twin [$db findMaster ${scan}_$suffix]
    if {$twin eq "NULL"} {
      flow_fail "no scan twin for $master"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
}

# Any flop left without a scan pin would break a chain.
set plain_left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SE] eq "NULL"} {
    incr plain_left
  }
}
puts "FLOW scan_swapped $swapped"
if {$plain_left} {
  flow_fail "$plain_left flops have no scan twin"
}

save_stage $::env(FLOW_STAGE)
