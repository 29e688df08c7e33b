# PARTITION INSERTION DELAY
# The mean register arrival inside the partition at a corner, from its own clock report
# (reports/clock.txt of the partition run that the views were written from), or "".
proc bank_insertion {corner} {
  if {![info exists ::env(BANK_CLOCK_REPORT)] || ![file isfile $::env(BANK_CLOCK_REPORT)]} {
    return ""
  }
  set channel [open $::env(BANK_CLOCK_REPORT)]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$corner registers \\d+ insertion min \\S+ mean (\\S+)" $text -> mean]} {
    return ""
  }
  return $mean
}

# The arrival that a partition's registers see at a corner, less the top register mean.
proc bank_offset {bank corner mean} {
  set insertion [bank_insertion $corner]
  set time [clock_arrival [get_pins $bank/$::macro_clock_pin] $corner]
  if {$insertion eq "" || $time eq ""} {
    return ""
  }
  expr {$time + $insertion - $mean}
}
