# Extraction at both corners and the timing summary of a routed stage

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# Max RC rules at the slow corner and min RC rules at the fast one
proc extract_corners {stage} {
  global rules_dir reports
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(LAYOUT_DIR)/${stage}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LAYOUT_DIR)/${stage}_$corner.spef
  }
}

proc report_stage {stage} {
  global reports
  set fh [open $reports/${stage}_timing.txt w]
  foreach corner {slow fast} {
    puts $fh [format "%s: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  close $fh
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports/${stage}_setup_endpoints.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports/${stage}_hold_endpoints.txt
  report_checks -path_delay max -fields {fanout cap slew input_pin} -digits 3 > $reports/${stage}_setup_path.txt
  puts [exec cat $reports/${stage}_timing.txt]
}
