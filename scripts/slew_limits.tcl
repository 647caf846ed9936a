# transition of every pin of one level at one corner and mode, data pins and clock-network pins against limits of
# their own
# The timer applies a clock's -data_path transition limit to every pin of a propagated clock network as well, and
# a -clock_path limit to none, so a level whose clock tree keeps a looser limit than its data paths is judged here:
# every pin is reported with its transition, classed by whether it lies on a clock network, and held to the limit
# of its class.
# environment: SLEW_LIBERTY SLEW_NETLIST SLEW_DESIGN SLEW_SPEF SLEW_SDC SLEW_DATA_LIMIT SLEW_CLOCK_LIMIT (ps)
# SLEW_REPORTS; the figures go to SLEW_REPORTS/figures.txt and the run fails on any pin over its limit

foreach name {SLEW_LIBERTY SLEW_NETLIST SLEW_DESIGN SLEW_SPEF SLEW_SDC SLEW_DATA_LIMIT SLEW_CLOCK_LIMIT
              SLEW_REPORTS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "slew limits: $name is not set"
  }
}
set reports $::env(SLEW_REPORTS)
source scripts/annotation.tcl
file mkdir $reports
file delete -force $reports/figures.txt
foreach file [list {*}$::env(SLEW_LIBERTY) $::env(SLEW_NETLIST) $::env(SLEW_SPEF) $::env(SLEW_SDC)] {
  if {![file readable $file]} {
    error "slew limits: missing input $file"
  }
}

foreach library $::env(SLEW_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_DESIGN)
read_spef $::env(SLEW_SPEF)
set unannotated [unannotated_drivers $reports "slew limits"]
if {[llength $unannotated] > 0} {
  error "slew limits: [llength $unannotated] loaded nets without parasitics, such as [lrange $unannotated 0 4]"
}
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# a limit of almost nothing on the design and on every clock's data paths puts every pin in the report, with its
# transition, since the timer keeps the tightest limit that reaches a pin
set_max_transition 0.001 [current_design]
set_max_transition -data_path 0.001 [all_clocks]
report_check_types -max_slew -violators -max_count 10000000 > $reports/slew.txt

set file [open $reports/slew.txt]
set lines [split [read $file] \n]
close $file
# the report is in the time unit of the libraries, and the limits in ps
set units [expr {[sta::unit_scale time] / 1e-12}]
set counts {data 0 clock 0}
set over {data {} clock {}}
set worst {data {0 -} clock {0 -}}
set limits [dict create data $::env(SLEW_DATA_LIMIT) clock $::env(SLEW_CLOCK_LIMIT)]
set table 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew"} continue
  if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
    incr table
    continue
  }
  if {[regexp {^-+$} $line]} continue
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
    error "slew limits: unexpected line in the slew report: $line"
  }
  # by path rather than pattern, since instance names hold brackets; a port is found as its top-level pin
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    error "slew limits: the slew report names an unknown pin $name"
  }
  set class [expr {[sta::is_clock $pin] ? "clock" : "data"}]
  set slew [expr {$slew * $units}]
  dict incr counts $class
  if {$slew > [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slew $name]
  }
  if {$slew > [dict get $limits $class]} {
    dict lappend over $class [format "%s %.1f" $name $slew]
  }
}
if {$table != 1} {
  error "slew limits: the slew report has $table tables, not one"
}
if {[dict get $counts clock] == 0 || [dict get $counts data] == 0} {
  error "slew limits: the report holds [dict get $counts data] data pins and [dict get $counts clock] clock pins"
}

set figures [open $reports/figures.txt w]
set failed 0
foreach class {data clock} {
  lassign [dict get $worst $class] slew name
  set pins [dict get $over $class]
  set state [expr {[llength $pins] == 0 ? "pass" : "FAIL"}]
  if {$state ne "pass"} {
    set failed 1
  }
  set line [format "%s pins: %d, worst %.1f ps at %s, limit %s ps, %d over: %s" $class [dict get $counts $class] \
    $slew $name [dict get $limits $class] [llength $pins] $state]
  puts $figures $line
  puts "slew limits: $line"
  foreach pin [lrange $pins 0 9] {
    puts $figures "  over: $pin"
  }
}
close $figures
if {$failed} {
  error "slew limits: pins over their limit"
}
