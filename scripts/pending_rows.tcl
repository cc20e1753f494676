# A miss that signoff/pending lists, with its reason, is reported and not counted.
set listed_misses 0
proc listed {name} {
  if {[catch {open signoff/pending} channel]} {
    return 0
  }
  set found 0
  foreach line [split [read $channel] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq $name} {
      set found 1
    }
  }
  close $channel
  return $found
}
