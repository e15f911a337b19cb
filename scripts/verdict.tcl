# One PASS or FAIL line per check, and the count of failures for the exit code

set failures 0

proc verdict {passed name detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}
