#!/usr/bin/env bash
# ==========================================================================
# final_step_test.sh -- the final stage's route retry, on stand-ins
# ==========================================================================
#
# Runs final_step and final_route_or_keep (flow/final_route.tcl) with tclsh
# in place of openroad and stand-ins for the database and the router. The
# stand-in router stops with DRT-1231 on attempts below FAIL_UNTIL, each
# time at a new pin. Expected: a route that stops once or twice is run
# again in a new session with the nets found so far taken off, and routes;
# one that stops three times passes the step's input database on and
# writes why; a net of an earlier attempt that the database lacks fails
# the step in the same way; a later step of the stage takes the nets that
# an earlier step found off from its first attempt. Prints TEST PASS or
# TEST FAIL with each case.

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/bin" "$work/flow" "$work/build/reports"
cp "$root/flow/final_route.tcl" "$work/flow/"

cat > "$work/bin/openroad" <<'EOF'
#!/bin/sh
# Stand-in for openroad: the script is the last argument.
for script; do :; done
exec tclsh "$script"
EOF
chmod +x "$work/bin/openroad"

# The step: stand-ins for what final_route.tcl calls, then the route.
cat > "$work/flow/step.tcl" <<'EOF'
namespace eval utl { proc info {args} { puts "info: [lindex $args 2]" }; proc warn {args} { puts "warn: [lindex $args 2]" } }
namespace eval sta { proc redirect_string_begin {} {}; proc redirect_string_end {} { return $::router_text } }
namespace eval ord { proc get_db_block {} { return block } }
proc net_object {name} {
  proc $name {command args} "if {\$command eq {getName}} { return $name }; return NULL"
  return $name
}
proc block {command args} {
  switch $command {
    findNet  { set name [lindex $args 0]; if {$name eq $::env(MISSING_NET)} { return NULL }; lappend ::taken_off $name; return [net_object $name] }
    findInst { return instance }
  }
}
proc instance {command args} { return iterm }
proc iterm {command args} { return [net_object net_$::attempt] }
proc global_route {args} {}
proc global_connect {} {}
proc detailed_route {args} {
  if {$::attempt < $::env(FAIL_UNTIL)} {
    set ::router_text "\[ERROR DRT-1231\] Pin u_x.q\\\[$::attempt\\\]/SE does not have access point"
    error "DRT-1231"
  }
  set ::router_text ""
}
proc final_keep {odb spef to} { puts "kept: $odb as $to" }
source flow/final_route.tcl
set build build
set reports build/reports
set ::attempt $::env(FINAL_ROUTE_ATTEMPT)
set ::taken_off {}
final_route_or_keep {} test build/reports/test.rpt in.odb in.spef 7_test "the input is passed on"
puts "routed: attempt $::attempt, taken off: $::taken_off"
EOF

# One step, or with SECOND_STEP a second one that routes at its first
# attempt, as final.tcl runs them after emptying the stage's list.
cat > "$work/run.tcl" <<'EOF'
source flow/final_route.tcl
set build build
set ::env(THREADS) 1
file delete [final_access_file]
final_step flow/step.tcl test
if {[info exists ::env(SECOND_STEP)]} {
  set ::env(FAIL_UNTIL) 1
  puts "second step:"
  final_step flow/step.tcl test
}
if {[info exists ::env(FINAL_ROUTE_EXTRA)] || [file exists build/7_final_test_retry.txt]} {
  puts "left behind: environment or retry file"
}
EOF

status=0
check() {
  local name=$1 fail_until=$2 missing=$3 expected=$4
  rm -f "$work/build/reports/test.rpt"
  local output
  output=$(cd "$work" && env PATH="$work/bin:$PATH" FAIL_UNTIL=$fail_until MISSING_NET=$missing ${SECOND:+SECOND_STEP=1} tclsh run.tcl 2>&1)
  [ -f "$work/build/reports/test.rpt" ] && output="$output"$'\n'"report: $(cat "$work/build/reports/test.rpt")"
  if grep -qF -- "$expected" <<< "$output" && ! grep -q "left behind" <<< "$output"; then
    echo "PASS  $name: $expected"
  else
    echo "FAIL  $name: expected '$expected', got:"
    sed 's/^/      /' <<< "$output"
    status=1
  fi
}

check "clean route"         1 none  "routed: attempt 1, taken off: "
check "one stop"            2 none  "routed: attempt 2, taken off: net_1"
check "two stops"           3 none  "routed: attempt 3, taken off: net_1 net_2"
check "three stops"         4 none  "report: Routing failed, the input is passed on: DRT-1231"
check "net no longer there" 2 net_1 "report: Routing failed, the input is passed on: net net_1 of an earlier attempt was not found"
SECOND=1
check "next step"           2 none  "routed: attempt 1, taken off: net_1"

if [ $status -eq 0 ]; then echo "TEST PASS final_step"; else echo "TEST FAIL final_step"; fi
exit $status
