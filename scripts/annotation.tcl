# drivers whose loaded net the timer left without parasitics
# a driver counts only where its net has a load, since repair leaves a few dangling outputs. A line of the report
# that names no driver, or a missing section, stops the run, so that a changed report cannot read as clean.
proc unannotated_drivers {reports label} {
  report_parasitic_annotation -report_unannotated > $reports/annotation.txt
  set file [open $reports/annotation.txt]
  set lines [split [read $file] \n]
  close $file
  set sections 0
  set unannotated {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr sections
      continue
    }
    if {[llength $line] != 1} {
      error "$label: unexpected line in the annotation report: $line"
    }
    set driver [get_pins -quiet $line]
    if {$driver eq ""} {
      set driver [get_ports -quiet $line]
    }
    if {$driver eq ""} {
      error "$label: annotation report names an unknown pin $line"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $line
    }
  }
  if {$sections != 2} {
    error "$label: the annotation report has $sections of its two sections"
  }
  return $unannotated
}
