run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,standard cell area (um2)
r01_partition_grid,pdn (failed),,,,not run,not run,
r02_top_partition_supply,pdn (failed),,,,not run,not run,
r03_repair_supplies,place (check failed),,,,not run,not run,
r04_sdi_link_place,place,0.532,0.00,-0.294,not run,not run,153364
r05_badajoz_place,place,0.009,0.00,-0.294,not run,not run,689543
r06_early_constraints,synth (early failed),,,,not run,not run,
r07_outline_from_synthesis,place (sdi_link),0.522,0.00,-0.295,not run,not run,153576
r07_outline_from_synthesis,place (badajoz),0.021,0.00,-0.289,0,not run,670120
r08_sdi_link_cts_grt,global route (sdi_link),0.456,0.00,0.005,0,not run,171073
r09_ring_reset_timing,place (sdi_link),0.489,0.00,-0.270,not run,not run,157202
r10_scan_stitching,place (sdi_link),0.305,0.00,-0.270,not run,not run,157202
r11_sdi_link_to_gds,sign-off run 1 (sdi_link),-0.053,-0.095,0.005,0,0,175953
r11_sdi_link_to_gds,sign-off run 3 (sdi_link),0.288,0.00,0.021,0,0,184610
r11_sdi_link_to_gds,sign-off run 5 (sdi_link),0.288,0.00,0.021,0,0,184646
r13_badajoz_global_route,global route 1 (badajoz),-4.283,,-1.474,0,not run,
r13_badajoz_global_route,global route 2 (badajoz),,,,10 tiles,not run,
r14_badajoz_repair,clock tree (badajoz),0.056,0.00,-0.899,not run,not run,
r14_badajoz_repair,global route 1 (badajoz),,,,3,not run,
r14_badajoz_repair,global route 2 (badajoz),-1.312,-41.59,-1.886,0,not run,
r14_badajoz_repair,repair (badajoz),-0.360,-2.36,0.051,0,not run,779965
r15_badajoz_route,detailed route 1 (badajoz),,,,0,4568 after 7 passes (stopped),779965
r15_badajoz_route,detailed route 2 (badajoz),,,,0,2225 after 12 passes; 4363 in the antenna round,779965
r16_badajoz_first_signoff,sign-off (badajoz; bounded route of r15),-2.457,-169.3,-0.565,0,2412 in the routing check,781620
r17_badajoz_routed,global route (badajoz; every other TopMetal1 track),,,,0,not run,
r17_badajoz_routed,repair (badajoz; every other TopMetal1 track),-0.634,-113.19,-0.031,0,not run,
r17_badajoz_routed,repair (badajoz; TopMetal1 at half),-0.121,-0.12,-0.030,0,not run,
r17_badajoz_routed,final (badajoz; flow extraction),-1.277,-15.86,-0.333,0,0,
r17_badajoz_routed,sign-off (badajoz; commit b1ea71a),-2.018,-72.02,-0.565,0,0,
r17_badajoz_routed,eco (badajoz; flow extraction),-0.461,-1.81,0.041,0,0,
r17_badajoz_routed,sign-off of the checks the eco stage changes (badajoz),-1.126,-23.18,-0.565,0,0,783933
r18_both_levels_rebuilt,sign-off (sdi_link),0.179,0.00,0.027,0,0,187843
r18_both_levels_rebuilt,final (badajoz run A; flow extraction),-0.305,-0.57,0.044,0,0,
r18_both_levels_rebuilt,sign-off of the checks the eco stage changes (badajoz run A),-1.009,-10.07,-0.585,0,0,
r18_both_levels_rebuilt,final (badajoz run B; flow extraction),0.122,0.00,0.070,0,0,
r18_both_levels_rebuilt,sign-off (badajoz run B; commit 11dbbae),-0.554,-3.67,-0.574,0,0,745657
r18_both_levels_rebuilt,final (badajoz run C; flow extraction; not kept),-1.312,-28.41,-0.018,0,0,
r19_top_last_repair,final (badajoz run E; flow extraction),0.657,0.00,0.017,0,0,
r19_top_last_repair,sign-off (badajoz run E; commit 969c263; stopped in drc),0.435,0.00,-0.574,0,not run,
r19_top_last_repair,final (badajoz run F; flow extraction),0.658,0.00,0.017,0,0,
r19_top_last_repair,sign-off (badajoz run F; commit 0d4f4a1; stopped in drc),0.435,0.00,-0.574,0,not run,
r19_top_last_repair,final (badajoz run G; flow extraction),0.657,0.00,0.017,0,0,
r19_top_last_repair,sign-off (badajoz run G; commit 6f7f3a3),+0.436,0.00,-0.574,0,0,749351
r20_cell_views,flat timing (badajoz run G; platform cell views),0.436,0.00,0.002,0,not run,
r22_rebuild_held_start,sign-off (sdi_link run I; commit 6b91f99),0.268,0.00,0.038,0,0,184818
r22_rebuild_held_start,final (badajoz run I; flow extraction),0.483,0.00,0.045,0,0,
r22_rebuild_held_start,sign-off without drc (badajoz run I; commit eb56d59),0.339,0.00,-0.561,0,not run,
r22_rebuild_held_start,flat timing (badajoz run I),0.339,0.00,0.038,0,not run,
r23_partition_power,final (sdi_link run G rebuilt from commit 6f7f3a3; flow extraction),0.225,0.00,0.033,0,0,187843
r25_break_fields_rebuild,route (badajoz run J; stopped twice in repair_antennas),,,,0,not run,
r25_break_fields_rebuild,final (badajoz run J; flow extraction),0.700,0.00,0.045,0,0,
r25_break_fields_rebuild,sign-off without drc (badajoz run J; commit 0f9e053),0.298,0.00,-0.561,0,not run,754894
r25_break_fields_rebuild,flat timing (badajoz run J),0.249,0.00,0.036,0,not run,
r26_antenna_stage_release,antenna stage on run J's eco database (flow extraction),0.296,0.00,0.033,0,0,
r26_antenna_stage_release,sign-off (badajoz run K; release 1.0 from commit 84e9889),0.296,0.00,-0.561,0,0,754926
r26_antenna_stage_release,sign-off (sdi_link run K; identical to run I),0.268,0.00,0.038,0,0,184818
r26_antenna_stage_release,flat timing (badajoz run K),0.246,0.00,0.033,0,not run,
r27_sram_pin_antennas,antenna stage with SRAM input pins (badajoz run L; flow extraction),0.295,0.00,0.033,0,0,
r27_sram_pin_antennas,sign-off (badajoz run L; work tree at 84e9889 with the new stage),0.295,0.00,-0.561,0,0,754992
r29_release_1_1,antenna stage (badajoz run M; flow extraction; three buffer nets left unrouted),0.298,0.00,0.016,0,0,
r29_release_1_1,sign-off stopped (badajoz run M; routing and parasitics fail on three open nets),0.298,0.00,-0.561,0,not run,
r30_release_1_1,antenna stage (badajoz run N; flow extraction),0.310,0.00,0.011,0,0,
r30_release_1_1,sign-off (badajoz run N; release 1.1 from commit 260c36b),0.310,0.00,-0.561,0,0,755237
r30_release_1_1,sign-off (sdi_link run N; identical to run I),0.268,0.00,0.038,0,0,184818
r30_release_1_1,flat timing (badajoz run N),0.260,0.00,0.011,0,not run,
r31_release_1_1_rebuild,sign-off (badajoz run O; release 1.1 rebuilt from commit 10b0275; identical to run N),0.310,0.00,-0.561,0,0,755237
r31_release_1_1_rebuild,sign-off (sdi_link run O; identical to run I),0.268,0.00,0.038,0,0,184818
r31_release_1_1_rebuild,flat timing (badajoz run O),0.260,0.00,0.011,0,not run,
r32_release_1_2_floorplan,sign-off (sdi_link rebuilt with transition limits; without --record),0.288,0.00,0.032,0,0,186618
r32_release_1_2_floorplan,placement (badajoz release 1.2 floorplan; ideal clocks; floorplan check passes),-0.077,-1.43,not run,not run,not run,749171
r32_release_1_2_floorplan,global route (badajoz; stopped at extra iteration 20 with overflow; trial route with 3 iterations left 30304),,,,30304,not run,
r32_release_1_2_floorplan,global route (badajoz; slot registers and realignment in the north band; trial route with 3 iterations),,,,206464,not run,
r32_release_1_2_floorplan,placement (badajoz with the read side's head register; floorplan check passes),-0.070,-1.44,not run,not run,not run,750084
r32_release_1_2_floorplan,global route (badajoz with the head register; trial route with 3 iterations),,,,4282,not run,
r32_release_1_2_floorplan,global route (badajoz with the head register and the release band at 0.35; trial route with 3 iterations),,,,3491,not run,
r32_release_1_2_floorplan,global route (badajoz trial: far-side buffers of every upper-row crossing moved out; not kept),,,,3103,not run,
r32_release_1_2_floorplan,global route (badajoz trial: far-side buffers of the nets coming down moved out; not kept),,,,3348,not run,
r33_upper_row_crossings,global route (badajoz trial A: committed release 1.2 floorplan; 3 iterations),,,,3477,not run,
r33_upper_row_crossings,global route (badajoz trial B: upper-row gaps 66.67 um and TopMetal1 tracks at 3.28 um; 3 iterations),,,,1631,not run,
r33_upper_row_crossings,global route (badajoz trial B2: B and SRAM Metal5 stripes every 30 um; 3 iterations),,,,445,not run,
r33_upper_row_crossings,global route (badajoz trial B3: B2 and the upper row 30.24 um lower; 3 iterations),,,,19,not run,
r33_upper_row_crossings,global route (badajoz B3; flow's stage; stopped in antenna repair by ODB-0373 on a closed crossing net),,,,0,not run,
r34_release_1_2_preview,placement (badajoz; committed flow at eight threads; floorplan check passes),-0.065,,not run,not run,not run,
r34_release_1_2_preview,global route (badajoz; committed flow at eight threads; after the repair stage),0.051,,0.052,0,not run,
r34_release_1_2_preview,detailed route (badajoz working build at seven threads; routed parasitics before the eco repair),-0.446,,-0.077,0,0,
r34_release_1_2_preview,eco (badajoz working build; routes after the first repair; 28 pins over 1.0 ns; fanout 10 at one buffer),0.188,,-0.045,not run,0,
r34_release_1_2_preview,eco (badajoz working build; stage's final routes; 7 pins up to 1.17 ns over 1.0 ns),0.210,,0.011,not run,0,
r34_release_1_2_preview,antenna (badajoz working build; stopped: no free site for a diode at u_link3/scan_in[0]),,,,not run,not run,
r35_records_and_resets,signoff (sdi_link run R; commit b8cbe17; OPEN: mutants),0.185,,0.028,0,0,195369
r35_records_and_resets,global route (badajoz run R; after the repair stage),0.121,,0.050,0,not run,
r35_records_and_resets,eco (badajoz run R; routed parasitics before the repair),-0.852,,-0.068,not run,0,
r35_records_and_resets,eco (badajoz run R; stage's final routes; 5.14 m of wire),0.261,,0.021,not run,0,
r35_records_and_resets,antenna (badajoz run R; stopped: no free site for a diode at u_link2/link_rst_n),,,,not run,not run,
r35_records_and_resets,signoff (sdi_link run S; commit 9f54651; OPEN: mutants; stopped before the top's antenna stage),0.224,,0.050,0,0,196743
r35_records_and_resets,signoff (sdi_link run T; commit 1a1679b; FAIL: electrical; four pins at 1.016 ns over 1.0 ns),,,,0,0,
r35_records_and_resets,signoff (sdi_link run U; commit 3df2d73; OPEN: mutants),0.190,,0.046,0,0,196801
r35_records_and_resets,antenna (badajoz; stage of commit 1a1679b on run R's eco database; 0 pins over or within 10%),,,,not run,0,
r35_records_and_resets,global route (badajoz run U; after the repair stage),0.050,,0.051,0,not run,
r35_records_and_resets,route (badajoz run U; detailed route),,,,not run,0,
r35_records_and_resets,eco (badajoz run U; estimate on the new routes),0.113,,0.012,not run,0,
r35_records_and_resets,antenna (badajoz run U; 8 drivers strengthened; 169 fixes; 0 pins over or within 10%),0.243,,0.043,not run,0,
r35_records_and_resets,signoff (badajoz run U; commit 3df2d73; OPEN: slack and electrical tool rows and levels),0.243,,0.043,0,0,859354
r36_clock_eco,clock_eco (sdi_link run V; on run U's route.odb; 2 clock pins moved; 3 nets routed again),0.241,,0.036,not run,0,
r36_clock_eco,signoff (sdi_link run V; commit f3d29b1; OPEN: mutants),0.190,,0.031,0,0,196800
r36_clock_eco,signoff (badajoz run V first clock ECO; commit f3d29b1; 10 cells taken out; FAIL: clocks; two clock pins at 168.65 ps over 150 ps at the typical corner),0.248,,,0,0,859370
r36_clock_eco,clock_eco (badajoz run V; commit 594b631; on run U's antenna.odb; 8 cells taken out; 10 added; 2 resized; 25 nets routed again),0.638,,0.046,not run,0,
r36_clock_eco,signoff (badajoz run V; commit 594b631; OPEN: slack and electrical tool rows and levels),0.247,,0.043,0,0,859400
r36_clock_eco,eco (badajoz run W; clean build of commit 594b631; bands stage made 374 copies against run U's 373; stopped in the antenna stage),0.144,,0.023,not run,0,
r37_late_status_clean_build,eco (badajoz run Y; clean clone of commit 5cc1e64),0.065,,0.013,0,0,
r37_late_status_clean_build,signoff (sdi_link run Y; commit 135bf04; OPEN: mutants),,,0.033,0,0,
r37_late_status_clean_build,signoff (badajoz run Y; commit 135bf04; FAIL: rtl registers and macros; antenna on cclk at a clock ECO delay cell; two pins at 1.036 ns of slew),0.014,,0.009,0,0,888791
r38_rtl_check_route_fix,eco (badajoz run Z; clean clone of commit e2b5a37),0.123,,0.062,0,0,
r38_rtl_check_route_fix,antenna (badajoz run Z; stopped with EST-0104 in its second transition round),,,,,,
r38_rtl_check_route_fix,antenna (badajoz run Z again at commit eaa9ee0; stopped with DPL-0033: one of 173 diodes off the rows),,,,,,
r40_diode_sites_clean_build,signoff (sdi_link run AC; commit 915464e; OPEN: mutants),,,0.033,0,0,
r40_diode_sites_clean_build,eco (badajoz run AC; clean clone of commit 915464e),0.123,,0.062,0,0,
r40_diode_sites_clean_build,route_fix (badajoz run AC; stopped with EST-0104 after the clock ECO),,,,,,
r40_diode_sites_clean_build,signoff (badajoz run AC from route_fix at commit b9161dd; FAIL: setup -0.018 ns at u_lb_write.wr_data[191]),-0.018,,,0,0,
r40_diode_sites_clean_build,signoff (badajoz run AC from route_fix at commit a33943e; OPEN: hold in shift mode and port buffers (tool) and levels),0.062,,,0,0,883510
r41_main_one_build,signoff (sdi_link run AD; commit a33943e; OPEN: mutants),0.190,,0.033,0,0,196801
r41_main_one_build,eco (badajoz run AD; clean clone of commit a33943e),0.123,,0.062,0,0,
r41_main_one_build,route_fix (badajoz run AD; 5 drivers strengthened; 4 diodes; 1 cell sized up for setup),0.06,,0.03,,,
r41_main_one_build,signoff (badajoz run AD; commit a33943e; OPEN: hold in shift mode and port buffers (tool) and levels),0.062,,0.029,0,0,883506
