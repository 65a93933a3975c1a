# Procedures of the layout scripts that take options of the router's own

# Hold repair
# Without -hold_missed_only the repair also pads ends that already meet the
# margin: at global route, 31 failing ends drew 1,294 hold buffers.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Estimates on the global routes from the kit's extraction rules
# The router forecasts extraction from one rules file for every corner, so
# each rules file's forecast is written for its own corner, corrected by the
# fit that ESTIMATE_FIT names (none when it is empty) and read back. One file alone gave the fast
# corner the max rules' capacitance. Nets that a repair changes later get
# the plain forecast of the rules last read until the next estimate.
proc estimate_global_routes {{rules both} {prefix ""}} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  set scratch [file join $::env(LAYOUT_DIR) estimate_[pid]]
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL"} { lappend names [$net getName] }
  }
  report_wire_length -net $names -global_route -verbose -file ${scratch}_lengths.txt

  set corners [dict create max slow min fast]
  set files {}
  foreach rule_set [expr {$rules eq "both" ? {max min} : [list $rules]}] {
    set corner [dict get $corners $rule_set]
    set_extraction_rules_file $rules_dir/rules.openrcx.sky130A.$rule_set.calibre
    estimate_parasitics -global_routing -spef_file ${scratch}_$rule_set.spef
    if {$::env(ESTIMATE_FIT) ne ""} {
      puts [exec python3 scripts/correct_estimate.py $::env(ESTIMATE_FIT) $corner ${scratch}_lengths.txt \
        ${scratch}_${rule_set}_$corner.spef ${scratch}_$corner.spef]
    } else {
      file rename -force ${scratch}_${rule_set}_$corner.spef ${scratch}_$corner.spef
    }
    dict set files $corner ${scratch}_$corner.spef
  }
  if {$rules eq "both"} {
    read_spef -corner slow [dict get $files slow]
    read_spef -corner fast [dict get $files fast]
  } else {
    read_spef [dict values $files]
  }
  if {$prefix ne ""} {
    file rename -force ${scratch}_slow.spef ${prefix}_slow.spef
    file rename -force ${scratch}_fast.spef ${prefix}_fast.spef
  }
  file delete {*}[glob -nocomplain ${scratch}_*]
}

# Limit repair that buffers the nets of ports under case analysis too
proc repair_port_nets {} {
  repair_design -case_ports
}

# Power and area recovery
# The repair's finishing round took the slack 1 ps under the margin in runs
# 43 and 44, and the repair then took back every change that it had made.
# The first round alone keeps its changes; where even that is taken back,
# the whole repair runs again.
proc recover_power {margin} {
  set before [placed_cell_area]
  repair_timing -recover_power 100 -setup_margin $margin -max_passes 1
  if {[placed_cell_area] == $before} {
    repair_timing -recover_power 100 -setup_margin $margin
  }
}

proc placed_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  return $area
}
