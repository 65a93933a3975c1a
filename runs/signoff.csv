name,figure,value
sibuyan_scb,bench_buffer_clocks_per_shift,1
sibuyan_scb,bench_cycles,3866
sibuyan_scb,bench_idle_end_ns,26002
sibuyan_scb,bench_idle_start_ns,6002
sibuyan_scb,bench_stream_clocks_per_shift,7
sibuyan_scb,cell_area_um2,443175
sibuyan_scb,core_area_um2,4.46451e+06
sibuyan_scb,die_area_um2,4.55762e+06
sibuyan_scb,excepted_endpoints,5228
sibuyan_scb,exceptions,10
sibuyan_scb,hold_slack_ns,0.03056
sibuyan_scb,max_delays_ns,12.5
sibuyan_scb,period_ns,12.5
sibuyan_scb,power_mw,104.227
sibuyan_scb,setup_slack_ns,2.00542
sibuyan_scb,synth_cells,24812
sibuyan_scb,timed_endpoints,45377
sibuyan_scb,wire_length_um,3.24774e+06
sibuyan_scb_credit,bench_buffer_clocks_per_shift,1
sibuyan_scb_credit,bench_cycles,3856
sibuyan_scb_credit,bench_idle_end_ns,25962
sibuyan_scb_credit,bench_idle_start_ns,5962
sibuyan_scb_credit,bench_stream_clocks_per_shift,7
sibuyan_scb_credit,cell_area_um2,442636
sibuyan_scb_credit,core_area_um2,4.46838e+06
sibuyan_scb_credit,die_area_um2,4.56152e+06
sibuyan_scb_credit,excepted_endpoints,5242
sibuyan_scb_credit,exceptions,10
sibuyan_scb_credit,hold_slack_ns,0.049257
sibuyan_scb_credit,max_delays_ns,12.5
sibuyan_scb_credit,period_ns,12.5
sibuyan_scb_credit,power_mw,105.316
sibuyan_scb_credit,setup_slack_ns,2.00848
sibuyan_scb_credit,synth_cells,24709
sibuyan_scb_credit,timed_endpoints,45113
sibuyan_scb_credit,wire_length_um,3.22662e+06
sibuyan_scb_fail_seen,bench_buffer_clocks_per_shift,1
sibuyan_scb_fail_seen,bench_cycles,3856
sibuyan_scb_fail_seen,bench_idle_end_ns,25962
sibuyan_scb_fail_seen,bench_idle_start_ns,5962
sibuyan_scb_fail_seen,bench_stream_clocks_per_shift,7
sibuyan_scb_fail_seen,cell_area_um2,442636
sibuyan_scb_fail_seen,core_area_um2,4.46838e+06
sibuyan_scb_fail_seen,die_area_um2,4.56152e+06
sibuyan_scb_fail_seen,excepted_endpoints,5244
sibuyan_scb_fail_seen,exceptions,10
sibuyan_scb_fail_seen,hold_slack_ns,0.048654
sibuyan_scb_fail_seen,max_delays_ns,12.5
sibuyan_scb_fail_seen,period_ns,12.5
sibuyan_scb_fail_seen,power_mw,105.334
sibuyan_scb_fail_seen,setup_slack_ns,1.89002
sibuyan_scb_fail_seen,synth_cells,24665
sibuyan_scb_fail_seen,timed_endpoints,45117
sibuyan_scb_fail_seen,wire_length_um,3.23013e+06
sibuyan_scb_notice,bench_buffer_clocks_per_shift,1
sibuyan_scb_notice,bench_cycles,3856
sibuyan_scb_notice,bench_idle_end_ns,25962
sibuyan_scb_notice,bench_idle_start_ns,5962
sibuyan_scb_notice,bench_stream_clocks_per_shift,7
sibuyan_scb_notice,cell_area_um2,442636
sibuyan_scb_notice,core_area_um2,4.46838e+06
sibuyan_scb_notice,die_area_um2,4.56152e+06
sibuyan_scb_notice,excepted_endpoints,5242
sibuyan_scb_notice,exceptions,10
sibuyan_scb_notice,hold_slack_ns,0.049295
sibuyan_scb_notice,max_delays_ns,12.5
sibuyan_scb_notice,period_ns,12.5
sibuyan_scb_notice,power_mw,105.319
sibuyan_scb_notice,setup_slack_ns,2.01007
sibuyan_scb_notice,synth_cells,24613
sibuyan_scb_notice,timed_endpoints,45113
sibuyan_scb_notice,wire_length_um,3.22761e+06
sibuyan_scb_notice_flop,bench_buffer_clocks_per_shift,1
sibuyan_scb_notice_flop,bench_cycles,3856
sibuyan_scb_notice_flop,bench_idle_end_ns,25962
sibuyan_scb_notice_flop,bench_idle_start_ns,5962
sibuyan_scb_notice_flop,bench_stream_clocks_per_shift,7
sibuyan_scb_notice_flop,cell_area_um2,442636
sibuyan_scb_notice_flop,core_area_um2,4.46838e+06
sibuyan_scb_notice_flop,die_area_um2,4.56152e+06
sibuyan_scb_notice_flop,excepted_endpoints,5244
sibuyan_scb_notice_flop,exceptions,10
sibuyan_scb_notice_flop,hold_slack_ns,0.046389
sibuyan_scb_notice_flop,max_delays_ns,12.5
sibuyan_scb_notice_flop,period_ns,12.5
sibuyan_scb_notice_flop,power_mw,105.332
sibuyan_scb_notice_flop,setup_slack_ns,2.0134
sibuyan_scb_notice_flop,synth_cells,24539
sibuyan_scb_notice_flop,timed_endpoints,45117
sibuyan_scb_notice_flop,wire_length_um,3.22779e+06
sibuyan_scb_trial,bench_buffer_clocks_per_shift,1
sibuyan_scb_trial,bench_cycles,3856
sibuyan_scb_trial,bench_idle_end_ns,25962
sibuyan_scb_trial,bench_idle_start_ns,5962
sibuyan_scb_trial,bench_stream_clocks_per_shift,7
sibuyan_scb_trial,cell_area_um2,442636
sibuyan_scb_trial,core_area_um2,4.46838e+06
sibuyan_scb_trial,die_area_um2,4.56152e+06
sibuyan_scb_trial,excepted_endpoints,5244
sibuyan_scb_trial,exceptions,10
sibuyan_scb_trial,hold_slack_ns,0.07055
sibuyan_scb_trial,max_delays_ns,12.5
sibuyan_scb_trial,period_ns,12.5
sibuyan_scb_trial,power_mw,105.336
sibuyan_scb_trial,setup_slack_ns,2.01025
sibuyan_scb_trial,synth_cells,24822
sibuyan_scb_trial,timed_endpoints,45117
sibuyan_scb_trial,wire_length_um,3.22985e+06
