# Kurnool-TGL placement checks

source flow/tgl/setup.tcl
read_views
read_db $::env(BUILD)/place.odb
set_parasitics
set failures 0

# Read the constraints, catching any object that they name and the design lacks
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|no valid objects|matches nothing} $messages]
puts "check sdc: $unmatched constraints match nothing"
if {$unmatched} {
  incr failures
}

# Count unconstrained endpoints
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $messages -> unconstrained
puts "check endpoints: $unconstrained unconstrained"
if {$unconstrained} {
  incr failures
}

# Check macros and standard cells for legal places
set macro_errors [check_macros]
if {$macro_errors} {
  incr failures
}
if {[catch {check_placement -verbose} message]} {
  puts "check placement: $message"
  incr failures
} else {
  puts "check placement: legal"
}

# Check that both supplies reach every instance
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check grid $net: $message"
    incr failures
  } else {
    puts "check grid $net: connected"
  }
}

if {$failures} {
  puts "CHECK FAILED: $failures checks"
  exit 1
}
puts "CHECK PASSED"
