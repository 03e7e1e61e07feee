# Stage reports

# Write the timing and limit reports of a stage and print its figures
# Setup is reported at SS, and hold at both corners.
proc stage_reports {stage} {
  set reports $::env(FLOW_BUILD)/reports
  report_checks -path_delay max -group_path_count 10 -corner SS -format full_clock_expanded \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -corner FF -format full_clock_expanded \
    > $reports/${stage}_hold.rpt
  report_checks -path_delay min -group_path_count 10 -corner SS > $reports/${stage}_hold_ss.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
  report_wns
  report_tns
  report_tns -min
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
}
