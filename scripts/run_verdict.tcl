#!/usr/bin/env tclsh
# usage: run_verdict.tcl LOG WORD
if {[llength $argv] != 2} {
  puts stderr "usage: run_verdict.tcl LOG WORD"
  exit 2
}
lassign $argv log word

if {![file readable $log]} {
  puts "$word FAIL: no log $log"
  exit 1
}
set handle [open $log]
set lines [split [string trimright [read $handle]] "\n"]
close $handle

# VERDICT LINES
set status ""
set passed 0
set failures {}
foreach line $lines {
  if {[regexp {^(simulator|timer) exit (\d+)$} $line -> tool code]} {
    set status $code
  } elseif {[regexp "^$word PASS" $line]} {
    incr passed
  } elseif {[regexp "$word (FAIL|unknown|mismatch)" $line]} {
    lappend failures $line
  } elseif {[regexp -nocase {\m(error|fatal)\M} $line]} {
    lappend failures $line
  }
}

if {$status eq ""} { lappend failures "the run did not finish" }
if {$status ne "" && $status != 0} { lappend failures "the run ended with status $status" }
if {$passed != 1} { lappend failures "$passed pass lines where exactly one is expected" }

if {[llength $failures] > 0} {
  foreach line [lrange $failures 0 19] { puts "  $line" }
  puts "$word FAIL: [llength $failures] problems in $log"
  exit 1
}
puts "$word PASS: $log"
