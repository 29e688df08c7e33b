# PARTITION CHAINS
# Each top chain enters two chains of one partition from its scan input and only then its
# first flop. A partition input must not share a net with functional logic, as a tail flop's
# QN would, because the partition timing model cannot tell the two loads apart. Partitions
# are taken west to east, in the order of the chain strips.
set block [ord::get_db_block]

proc bank_term {bank pin} {
  set inst [[ord::get_db_block] findInst $bank]
  if {$inst eq "NULL"} {
    flow_fail "no partition $bank"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "no pin $bank/$pin"
  }
  return $iterm
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bank [lindex $scan_banks [expr {$chain / 2}]]
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    flow_fail "$scan_in_port\[$chain\] does not drive exactly one flop"
  }
  set head [lindex [$net getITerms] 0]
  $head disconnect

  for {set part 0} {$part < 2} {incr part} {
    set index [expr {2 * ($chain % 2) + $part}]
    set input [bank_term $bank "$scan_in_port\[$index\]"]
    set output [bank_term $bank "$scan_out_port\[$index\]"]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    if {[$output getNet] ne "NULL"} {
      $output disconnect
    }
    set net [odb::dbNet_create $block "scan_chain${chain}_${bank}_$index"]
    $output connect $net
  }
  $head connect $net
}

# Ties that held the partition scan inputs now drive nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
  }
}
puts "FLOW scan_partition_chains [expr {2 * $scan_chains}]"
