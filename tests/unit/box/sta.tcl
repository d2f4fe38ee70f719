# =====================================================================
# sta.tcl
# Register-to-register timing of one box unit at SS
# =====================================================================

set top $::env(TOP)
set build $::env(OUTPUT)

foreach library [lsort [glob $build/lib/*.lib]] {
  read_liberty $library
}

read_verilog $build/${top}.v
link_design ${top}_timing

# Clock at the stage budget
# The budget leaves the rest of the 1 ns period to clock uncertainty, skew
# and the wires of the placed partition.
create_clock -name clk -period $::env(STAGE_BUDGET) [get_ports clk]
set_load 0.002 [all_outputs]

# Threshold voltage recovery
# Synthesis maps to the fastest library only. Each of its cells then moves to
# the next slower library, in order of falling slack, where the worst slack
# through the cell stays at least the guard, and moves back otherwise.
set guard 10
set threshold_voltages $::env(VT_SUFFIXES)

proc worst_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach fast [lrange $threshold_voltages 0 end-1] slow [lrange $threshold_voltages 1 end] {
  set candidates {}
  foreach cell [get_cells *] {
    if {[regexp "^(.*)_ASAP7_75t_${fast}\$" [get_property $cell ref_name] -> base]} {
      lappend candidates [list [worst_slack $cell] [get_full_name $cell] $base]
    }
  }
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name base
    if {$slack < $guard} {
      break
    }
    set cell [get_cells $name]
    replace_cell $cell ${base}_ASAP7_75t_${slow}
    if {[worst_slack $cell] < $guard} {
      replace_cell $cell ${base}_ASAP7_75t_${fast}
    }
  }
}

# Cells by threshold voltage
set counts [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts "cells $total: RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL]"

# Stages by register name
# A register named with a trailing stage number belongs to that stage, one
# driving an output port to the output stage. The wrapper's own input
# registers sit outside the instance and are not reported.
set stages [dict create]
foreach register [get_cells -filter "ref_name =~ DFF*"] {
  set name [get_full_name $register]
  if {![regexp "^u_${top}\\.(\[a-z_0-9\]+)" $name -> base]} {
    continue
  }
  if {![regexp {([0-9]+)$} $base -> stage]} {
    set stage output
  }
  dict lappend stages $stage [get_pins $name/D]
}

foreach stage [lsort [dict keys $stages]] {
  set endpoints [dict get $stages $stage]
  puts "===== stage $stage: [llength $endpoints] registers"
  report_checks -path_delay max -to $endpoints -format full -digits 1 -fields {fanout}
}

report_wns
report_tns
exit
