name,figure,value
badajoz,bench_idle_end_ns,48221
badajoz,bench_idle_start_ns,18221
badajoz,bench_line_pair_cycles,960
badajoz,cell_area_um2,888791
badajoz,core_area_um2,1.00431e+07
badajoz,die_area_um2,1.00905e+07
badajoz,excepted_endpoints,592
badajoz,exceptions,20
badajoz,hold_slack_ns,-0.515937
badajoz,max_delays_ns,9.5
badajoz,period_ns,9.524
badajoz,power_mw,121.818
badajoz,setup_slack_ns,0.014493
badajoz,synth_cells,43044
badajoz,timed_endpoints,30858
badajoz,wire_length_um,5.2643e+06
sdi_link,bench_idle_end_ns,48221
sdi_link,bench_idle_start_ns,18221
sdi_link,bench_line_pair_cycles,960
sdi_link,cell_area_um2,196801
sdi_link,core_area_um2,663401
sdi_link,die_area_um2,674467
sdi_link,excepted_endpoints,274
sdi_link,exceptions,23
sdi_link,hold_slack_ns,0.032626
sdi_link,max_delays_ns,9.5
sdi_link,period_ns,9.524
sdi_link,power_mw,15.1878
sdi_link,setup_slack_ns,0.189656
sdi_link,synth_cells,8351
sdi_link,timed_endpoints,7634
sdi_link,wire_length_um,584610
