# ============================================================================
# eco_route_retry.tcl  The ECO's route retry after DRT-1231, on a stand-in
# ============================================================================

# Run after `make place`: openroad -no_init -exit tests/cases/eco_route_retry.tcl
# The router is replaced by a stand-in that prints the router's DRT-1231
# message for one SE pin and fails on its first call, then succeeds. The
# ECO's eco_route and its access_retries (both read from flow/eco.tcl) must clear that pin's net and
# route once more; a stand-in that keeps failing must stop it after
# access_retries routes again. It prints PASS or FAIL.

source flow/setup.tcl
read_db build/flow/3_place.odb
set block [ord::get_db_block]

# eco_route as flow/eco.tcl defines it
set channel [open flow/eco.tcl]
set text [read $channel]
close $channel
if {![regexp {(proc eco_route \{drc_report\} \{.*?\n\})\n} $text -> body]} {
  puts "FAIL eco_route_retry: no eco_route in flow/eco.tcl"
  exit 1
}
eval $body
if {![regexp {\nset access_retries\s+(\d+)} $text -> access_retries]} {
  puts "FAIL eco_route_retry: no access_retries in flow/eco.tcl"
  exit 1
}

set pin_name {g_port\[0\].u_port.read_data_reg\[32\]/SE}
if {[$block findITerm $pin_name] eq "NULL"} {
  puts "FAIL eco_route_retry: no pin $pin_name in the placed database"
  exit 1
}
set fail_calls 1
set calls 0
rename detailed_route router
proc detailed_route {args} {
  incr ::calls
  if {$::calls <= $::fail_calls} {
    utl::report "\[ERROR DRT-1231\] Pin $::pin_name does not have access point"
    error "DRT-1231"
  }
}

set problems {}
if {[catch {eco_route /dev/null} retries]} {
  lappend problems "one failure stopped the route: $retries"
} elseif {$retries != 1 || $calls != 2} {
  lappend problems "one failure gave $retries retries in $calls routes"
}
set fail_calls 100
set calls 0
if {![catch {eco_route /dev/null} message]} {
  lappend problems "a router that always fails was not stopped"
} elseif {$calls != $access_retries + 1} {
  lappend problems "a router that always fails ran $calls times"
}
if {[llength $problems]} {
  puts "FAIL eco_route_retry: [join $problems {; }]"
  exit 1
}
puts "PASS eco_route_retry: one DRT-1231 routed again once, a lasting one stopped after $access_retries retries"
