# SCAN ORDER AFTER THE TREE
# A scan link between flops on different leaves of the tree sees their skew, and most such
# links would need hold delay in shift. Within each chain the flops are therefore grouped by
# the clock net that reaches them. Groups follow the order in which the chain first meets
# them, and flops keep their order within a group. The last flop stays last, because it was
# chosen as one that may drive the scan output.
set block [ord::get_db_block]

# What a net reaches through buffers and inverters: scan inputs and output ports, each with
# the number of inversions on the way, modulo two.
proc link_ends {net} {
  set ends {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue link parity]
    foreach bterm [$link getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$link getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] $parity
      } elseif {[regexp {^INV} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {1 - $parity}]
      } elseif {[[$inst getMaster] isBlock] && [regexp "^$::scan_in_port\\\[(\\d+)\\\]\$" [[$iterm getMTerm] getName] -> index]} {
        # A partition passes the chain through its own chain of the same index.
        lappend queue [[$inst findITerm "$::scan_out_port\[$index\]"] getNet] $parity
      }
    }
  }
  return $ends
}

# The flops of a chain in shift order. Empty if a link inverts or forks, or the chain holds
# anything but flops and partition chains, and the chain is then left as it is.
proc chain_flops {chain} {
  set net [[$::block findBTerm "$::scan_in_port\[$chain\]"] getNet]
  set out "$::scan_out_port\[$chain\]"
  set flops {}
  while {[llength $flops] <= [llength [$::block getInsts]]} {
    set ends [link_ends $net]
    set next [lsearch -all -inline -index 0 $ends flop]
    if {$out in [lmap end [lsearch -all -inline -index 0 $ends port] {lindex $end 1}]} {
      if {[llength $next] || [list port $out 0] ni $ends} {
        return {}
      }
      return $flops
    }
    if {[llength $next] != 1 || [lindex $next 0 2]} {
      return {}
    }
    set flop [lindex $next 0 1]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

set regrouped 0
set dead {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [chain_flops $chain]
  if {![llength $flops]} {
    puts "FLOW scan_reorder chain $chain left as stitched"
    continue
  }
  set tail [lindex $flops end]
  set groups {}
  foreach flop [lrange $flops 0 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $groups] [list $tail]]

  # The first flop keeps its link, which at the top comes out of the partition chains.
  set net [[[lindex $flops 0] findITerm SI] getNet]
  set links 0
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $net} {
      lappend dead [[$si getNet] getName]
      $si disconnect
      $si connect $net
      incr links
    }
    set net [[$flop findITerm QN] getNet]
  }
  incr regrouped $links
  puts "FLOW scan_reorder chain $chain [llength $flops] flops in [dict size $groups] clock groups, $links links changed"
}

foreach name [lsort -unique $dead] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead $net
  }
}
