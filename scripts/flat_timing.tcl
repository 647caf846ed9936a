set top vdfe_top
set partition vdfe_port
set clock dsp_clk

# inputs
foreach name {FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC
              FLAT_REPORTS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat timing: $name is not set"
  }
}
set reports $::env(FLAT_REPORTS)
source scripts/annotation.tcl
file mkdir $reports
file delete -force $reports/figures.txt $reports/figures.part
foreach file [list {*}$::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    error "flat timing: missing input $file"
  }
}
set figures [open $reports/figures.part w]

# libraries and netlists
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

set partitions {}
foreach instance [get_cells -filter "ref_name == $partition" *] {
  if {![get_property $instance is_hierarchical]} {
    error "flat timing: [get_full_name $instance] is linked as a black box, not from the partition's netlist"
  }
  lappend partitions [get_full_name $instance]
}
puts $figures "partitions [llength $partitions]"

# fill, decap and tap cells have no timing view; any other cell without one is a link fault
set unlinked {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $instance liberty_cell] ne ""} continue
  set cell [get_property $instance ref_name]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    lappend unlinked "[get_full_name $instance]:$cell"
  }
}
puts $figures "unlinked_cells [llength $unlinked] [lrange $unlinked 0 4]"

# parasitics, the partition's once for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# every net of a level that joins two or more pins must stand in that level's own file, because the timer counts a
# net that crosses a partition edge as annotated when either side has parasitics
proc spef_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} $text] {
    dict set names $index $name
  }
  set nets {}
  foreach {line net} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    dict set nets [regsub -all {\\(.)} $net {\1}] 1
  }
  return $nets
}

proc missing_nets {file nets prefix} {
  set described [spef_nets $file]
  set missing {}
  foreach net $nets {
    set name [string range [get_full_name $net] [string length $prefix] end]
    set pins [llength [get_pins -quiet -of_objects $net]]
    incr pins [llength [get_ports -quiet -of_objects $net]]
    if {$prefix ne "" && [get_pins -quiet $prefix$name] ne ""} {
      incr pins
    }
    if {$pins > 1 && ![dict exists $described $name]} {
      lappend missing $prefix$name
    }
  }
  return $missing
}

set missing [missing_nets $::env(FLAT_TOP_SPEF) [get_nets *] ""]
set copy [lindex $partitions 0]
lappend missing {*}[missing_nets $::env(FLAT_PARTITION_SPEF) [get_nets $copy/*] $copy/]
puts $figures "nets_missing_from_spef [llength $missing] [lrange $missing 0 4]"

set unannotated [unannotated_drivers $reports "flat timing"]
puts $figures "unannotated_nets [llength $unannotated] [lrange $unannotated 0 4]"

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the partition's constraints give the SRAMs' typical-only view twice the cells' derate; the top's name no SRAM
set srams [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_256x64}]
if {[llength $srams] != 2} {
  error "flat timing: the SRAMs' Liberty was not read"
}
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# slack over all paths
proc worst_path {kind args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc put_path {figures name path note} {
  if {$path eq ""} {
    puts $figures "$name none $note"
    return
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $figures [format "%s %.1f %s %s -> %s" $name [get_property $path slack] $note $start $end]
}

foreach {kind name} {max setup min hold} {
  put_path $figures ${name}_slack [worst_path $kind] all
}

# boundary paths, into each partition's input registers and out of its output registers
set boundary {}
foreach instance $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[get_property $pin name] ne $clock} {
      lappend inputs $pin
    }
  }
  dict set boundary $instance [list $inputs $outputs]
}
foreach {kind name} {max setup min hold} {
  foreach {side index} {into 0 out_of 1} {
    set worst ""
    set where ""
    dict for {instance pins} $boundary {
      set path [worst_path $kind -through [lindex $pins $index]]
      if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
        set worst $path
        set where $instance
      }
    }
    put_path $figures ${name}_${side}_partitions $worst $where
  }
}

# the datapath enable reaches each partition's root clock gate, which is clocked about I ahead of the registers
set worst ""
set where ""
foreach instance $partitions {
  set path [worst_path max -through [get_pins $instance/dp_clk_en]]
  if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
    set worst $path
    set where $instance
  }
}
put_path $figures setup_dp_clk_en $worst $where

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports/paths.txt
if {$where ne ""} {
  report_checks -path_delay max -through [get_pins $where/dp_clk_en] -fields {slew cap fanout} -digits 1 >> $reports/paths.txt
}
foreach {kind name} {max setup min hold} {
  dict for {instance pins} $boundary {
    report_checks -path_delay $kind -through [lindex $pins 0] -format end >> $reports/paths.txt
    report_checks -path_delay $kind -through [lindex $pins 1] -format end >> $reports/paths.txt
  }
}

# clock arrivals
# a pin's arrival is taken midway between its early and late arrival, so the on-chip variation derate, which the
# slack already carries, does not widen the skew
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set falling [all_registers -fall_clock $clock -clock_pins -edge_triggered]
if {[llength $falling]} {
  error "flat timing: [llength $falling] registers take the falling edge of $clock, which these figures leave out"
}
set unclocked [expr {[llength [all_registers -clock_pins]] - [llength [all_registers -clock [all_clocks] -clock_pins]]}]
puts $figures "unclocked_registers $unclocked"

# the timer counts the SRAMs among the registers, so their clock pins are kept apart
set sram_arrivals {}
foreach instance [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set pin [get_pins [get_full_name $instance]/clk]
  set time [arrival $pin]
  if {$time eq ""} {
    error "flat timing: no clock arrival at [get_full_name $pin]"
  }
  dict set sram_arrivals [get_full_name $pin] $time
}

puts $figures "sram_clock_pins [dict size $sram_arrivals]"

set arrivals {}
foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {[dict exists $sram_arrivals $name]} continue
  set time [arrival $pin]
  if {$time eq ""} {
    error "flat timing: no clock arrival at $name"
  }
  dict set arrivals $name $time
}

# registers behind a clock gate, found by walking each gate's tree down to its sinks
proc gated_sinks {pin} {
  set sinks {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      lappend sinks [get_full_name $load]
      continue
    }
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend sinks {*}[gated_sinks $output]
      }
    }
  }
  return $sinks
}

set gated {}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  foreach output [get_pins -of_objects $gate -filter "direction == output"] {
    foreach sink [gated_sinks $output] {
      dict set gated $sink 1
    }
  }
}

proc spread {figures name times} {
  set sorted [lsort -real -stride 2 -index 1 $times]
  lassign [lrange $sorted 0 1] first_pin first
  lassign [lrange $sorted end-1 end] last_pin last
  puts $figures [format "skew%s %.1f %d pins, %s at %.1f, %s at %.1f" $name [expr {$last - $first}] \
    [dict size $times] $first_pin $first $last_pin $last]
  puts $figures [format "insertion%s %.1f %s" $name $last $last_pin]
}

set free [dict filter $arrivals script {pin time} { expr {![dict exists $gated $pin]} }]
spread $figures "" $arrivals
spread $figures _with_srams [dict merge $arrivals $sram_arrivals]
spread $figures _free_running $free
puts $figures "gated_registers [dict size [dict filter $arrivals script {pin time} { dict exists $gated $pin }]] of [dict size $arrivals]"

# register-group budget
# the clock pin of a partition has no timing node, so T is taken at the first cells inside that its clock net reaches
proc top_register {pin arrivals} {
  expr {[dict exists $arrivals $pin] && [string first / [string range $pin 0 [string last / $pin]-1]] < 0}
}

set exchange [open $reports/exchange.txt w]
foreach instance $partitions {
  set loads [get_pins -quiet -of_objects [get_nets $instance/$clock] -filter "direction == input"]
  if {![llength $loads]} {
    error "flat timing: the clock net of $instance reaches no cell"
  }
  set pin_arrival ""
  foreach load $loads {
    set time [arrival $load]
    if {$time eq ""} {
      error "flat timing: no clock arrival at [get_full_name $load]"
    }
    if {$pin_arrival eq "" || $time > $pin_arrival} {
      set pin_arrival $time
    }
  }
  set own [dict filter $arrivals key $instance/*]
  if {![dict size $own]} {
    error "flat timing: $instance has no register on $clock"
  }
  # T + I is the arrival at the partition's latest register
  set latest [tcl::mathfunc::max {*}[dict values $own]]
  puts $figures [format "partition_clock:%s %.1f" $instance $pin_arrival]
  puts $figures [format "partition_insertion:%s %.1f %d registers" $instance [expr {$latest - $pin_arrival}] \
    [dict size $own]]

  # top registers that launch into the partition or capture from it
  lassign [dict get $boundary $instance] inputs outputs
  set partners {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set name [get_full_name $start]
    if {[top_register $name $arrivals]} {
      dict set partners $name 1
    }
  }
  foreach end [get_fanout -from $outputs -flat -endpoints_only] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
      set name [get_full_name $pin]
      if {[top_register $name $arrivals]} {
        dict set partners $name 1
      }
    }
  }
  if {![dict size $partners]} {
    error "flat timing: no top register exchanges data with $instance"
  }
  set worst ""
  foreach name [lsort [dict keys $partners]] {
    set offset [expr {abs([dict get $arrivals $name] - $latest)}]
    puts $exchange [format "%s %.1f %+.1f %s" $instance [dict get $arrivals $name] \
      [expr {[dict get $arrivals $name] - $latest}] $name]
    if {$worst eq "" || $offset > $worst} {
      set worst $offset
      set worst_pin $name
    }
  }
  puts $figures [format "partition_window:%s %.1f %d registers, furthest %s at %.1f" $instance $worst \
    [dict size $partners] $worst_pin [dict get $arrivals $worst_pin]]
}

close $exchange

puts $figures end
close $figures
file rename -force $reports/figures.part $reports/figures.txt
