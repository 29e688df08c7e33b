# SCAN CHAINS
# The scan flops are cut into vertical strips of equal count, one chain each. A chain climbs
# the west half of its strip and comes down the east half, so both its ends lie by the
# pin edge. The scan twins have QN only, so every stage inverts.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  flow_fail "$count scan flops for $scan_chains chains"
}
set flops [lsort -integer -index 1 $flops]

proc chain_order {strip} {
  set xs [lsort -integer [lmap flop $strip {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $strip {
    if {[lindex $flop 1] < $middle} {
      lappend up $flop
    } else {
      lappend down $flop
    }
  }
  concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set lengths {}
set tied_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set order [chain_order [lrange $flops $first $last]]
  lappend lengths [llength $order]

  # A port register cannot end a chain, because its QN net already carries a port.
  for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
    set net [[[lindex $order $tail 0] findITerm QN] getNet]
    if {$net eq "NULL" || [$net getBTerms] eq {}} {
      break
    }
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  # Head: the scan input port drives the first SI.
  set net [port_net "$scan_in_port\[$chain\]"]
  [[lindex $order 0 0] findITerm SI] connect $net

  # Body: each QN drives the next SI.
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set qn [[lindex $from 0] findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[[lindex $from 0] getName]"]
      $qn connect $net
    }
    [[lindex $to 0] findITerm SI] connect $net
  }

  # Tail: the scan output port leaves its tie and takes the last QN.
  set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$bterm eq "NULL"} {
    flow_fail "no port $scan_out_port\[$chain\]"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    lappend tied_nets $old
  }
  set qn [[lindex $order end 0] findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${chain}_tail"]
    $qn connect $net
  }
  if {[$net getBTerms] ne {}} {
    flow_fail "chain $chain ends on [$net getName], which already drives a port"
  }
  $bterm connect $net
}

# DEAD TIES
# The ties and buffers that held the scan outputs low now drive nothing.
foreach old $tied_nets {
  remove_dead $old
}
puts "FLOW scan_chains [join $lengths /]"
