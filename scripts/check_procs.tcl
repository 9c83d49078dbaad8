# A check stops with exit status 2 when it cannot read what it needs. No row
# of signoff/pending covers that.
proc cannot {check message} {
  puts "ERROR: $check: $message"
  exit 2
}

# Misses of one item: each is printed, and the item fails unless
# signoff/pending lists its key (a key without a colon). Returns 1 on a
# failure. Output is flushed at once, because the timer has crashed late in
# a run and taken its buffered lines with it.
proc judge {key misses} {
  flush stdout
  if {[llength $misses] == 0} {
    puts "PASS $key"
    flush stdout
    return 0
  }
  set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
  set listed 0
  if {[file readable $pending]} {
    set file [open $pending]
    set listed [regexp -line "^[string map {. \\.} $key](\\s|\$)" [read $file]]
    close $file
  }
  if {$listed} {
    puts "OPEN $key: [join $misses {; }] (listed in $pending)"
    flush stdout
    return 0
  }
  puts "FAIL $key: [join $misses {; }]"
  flush stdout
  return 1
}
