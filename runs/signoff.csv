name,figure,value
badajoz,bench_idle_end_ns,48221
badajoz,bench_idle_start_ns,18221
badajoz,bench_line_pair_cycles,960
badajoz,cell_area_um2,755237
badajoz,core_area_um2,1.00431e+07
badajoz,die_area_um2,1.00905e+07
badajoz,excepted_endpoints,544
badajoz,exceptions,20
badajoz,hold_slack_ns,-0.560841
badajoz,max_delays_ns,9.5
badajoz,period_ns,9.524
badajoz,power_mw,112.639
badajoz,setup_slack_ns,0.309534
badajoz,synth_cells,39633
badajoz,timed_endpoints,28671
badajoz,wire_length_um,4.46836e+06
sdi_link,bench_idle_end_ns,48221
sdi_link,bench_idle_start_ns,18221
sdi_link,bench_line_pair_cycles,960
sdi_link,cell_area_um2,184818
sdi_link,core_area_um2,663401
sdi_link,die_area_um2,674467
sdi_link,excepted_endpoints,270
sdi_link,exceptions,23
sdi_link,hold_slack_ns,0.038251
sdi_link,max_delays_ns,9.5
sdi_link,period_ns,9.524
sdi_link,power_mw,14.3019
sdi_link,setup_slack_ns,0.268307
sdi_link,synth_cells,8078
sdi_link,timed_endpoints,7624
sdi_link,wire_length_um,591185
