# Report and verdict of a check. The caller sets check_name and sources this
# after flow/common.tcl. note writes a line to reports/<check_name>.rpt and to
# the log, fail notes a failure and counts it, and check_end closes the report
# with the verdict and exits with 1 on any failure.
set report [open $build/reports/${check_name}.rpt w]
set failures 0

proc note {line} {
  puts $::report $line
  puts $line
}

proc fail {line} {
  note "FAIL $line"
  incr ::failures
}

proc check_end {what} {
  if {$::failures} {
    note "$::check_name: $::failures $what"
    close $::report
    exit 1
  }
  note "$::check_name: pass"
  close $::report
}
