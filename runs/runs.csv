run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
tile_synth_bins7,dbe_tile,1_synth,,,,,,1794.1,15338,dbe_tile_synth.rst
tile_synth_bins6,dbe_tile,1_synth,,,,,,1389.5,11903,dbe_tile_synth.rst
tile_place,dbe_tile,7_dplace,0.0,0.0,20.1,0.0,,1875.9,15322,dbe_tile_place.rst
tile_place_trial_tree,dbe_tile,7_dplace with trial tree,-40.1,-462.8,-16.3,,,,,dbe_tile_place.rst
top_place,dbe_top,9_dplace,0.0,0.0,64.7,0.0,,1945.5,25512,dbe_top_place.rst
top_cts_stock_tree,dbe_top,11_cts stock tree,-496.4,,10.0,,,,,dbe_top_route.rst
top_cts_free_delay,dbe_top,12_groute free registers delayed,-221.2,-2294.4,2.1,0,,,,dbe_top_route.rst
top_route_first,dbe_top,12_groute balanced (detailed route killed),-238.1,-2064.4,9.2,0,,,,dbe_top_route.rst
top_route,dbe_top,13_droute second pass (running),-211.9,-1979.3,3.3,0,5764,,,dbe_top_route.rst
tile_route_a,dbe_tile,final (scan port nets without parasitics),95.0,0.0,-35.5,0,,1978.3,15712,dbe_tile_route.rst
tile_route_b,dbe_tile,final (drc V1.S.3),95.0,0.0,7.0,0,67,1978.3,15712,dbe_tile_route.rst
tile_route_c,dbe_tile,final (SIGNOFF PASS),92.3,0.0,8.3,0,0,1976.7,15692,dbe_tile_route.rst
tile_route_d,dbe_tile,final (hold below flat margin),63.0,0.0,5.6,0,,1979.0,15725,dbe_tile_route.rst
tile_signoff,dbe_tile,final (SIGNOFF PASS),71.1,0.0,11.9,0,0,2026.5,16377,dbe_tile_signoff.rst
top_route_diag,dbe_top,13_droute first pass of top_route (markers),,,,0,5764,,,dbe_top_route.rst
top_cts_pinbuf,dbe_top,11_cts tile pin buffers one stage a round (RSZ-0060),-134.1,-10978.9,-57.7,,,,,dbe_top_route.rst
top_cts_stages,dbe_top,11_cts four stages a round,-99.0,-5895.6,-5.9,,,,,dbe_top_route.rst
top_groute_stages,dbe_top,12_groute m_dose_tready to output data mux,-116.3,-13612.6,-20.9,0,,,,dbe_top_route.rst
top_b_cts,dbe_top,11_cts SRAM pin escape rows,-143.8,-37212.2,5.4,,,,,dbe_top_route.rst
top_b_groute,dbe_top,12_groute branches balanced again,-296.2,-24897.4,-12.8,0,,,,dbe_top_route.rst
top_b_droute,dbe_top,13_droute first pass (stopped),,,,0,6368,,,dbe_top_route.rst
top_c_cts,dbe_top,11_cts pin register at the west pins,-72.8,-2398.2,-29.7,,,,,dbe_top_route.rst
top_c_groute,dbe_top,12_groute (database lost to a script edit),-98.2,-10238.9,-24.1,0,,,,dbe_top_route.rst
top_d_cts,dbe_top,11_cts padded global placement,-103.8,-10747.3,-25.4,,,,,dbe_top_route.rst
top_d_groute,dbe_top,12_groute,-175.9,-23687.1,-23.8,0,,,,dbe_top_route.rst
top_d_droute,dbe_top,13_droute 8 iterations,,,,0,0,,,dbe_top_route.rst
top_final,dbe_top,final (extracted),-133.1,-21258.9,-33.9,0,0,66489,18396,dbe_top_route.rst
top_signoff,dbe_top,final (SIGNOFF FAIL),-137.2,,-33.9,0,0,2465.7,18396,dbe_top_signoff.rst
top_e_place,dbe_top,9_dplace at 54% (ideal clocks),-77.7,-106.3,61.1,0,,,,dbe_top_closure.rst
top_e_cts_a,dbe_top,11_cts H tree and tree builder below gates,-34.9,-38.4,-4.9,,,,,dbe_top_closure.rst
top_e_cts_b,dbe_top,11_cts legalized before balancing,-72.3,-92.4,-2.5,,,,,dbe_top_closure.rst
top_e_cts_c,dbe_top,11_cts own leaf level sorted along x,-72.9,-93.7,-3.2,,,,,dbe_top_closure.rst
top_e_cts_d,dbe_top,11_cts leaf clusters halved,-72.0,-92.0,-9.4,,,,,dbe_top_closure.rst
top_e_cts_e,dbe_top,11_cts leaf clusters within 30 um,-70.6,-89.0,-13.6,,,,,dbe_top_closure.rst
top_e_cts_f,dbe_top,11_cts leaf clusters within 60 um,-70.0,-87.7,-18.8,,,,,dbe_top_closure.rst
top_e_cts_g,dbe_top,11_cts leaves balanced after gates,-70.2,-88.1,2.2,,,,,dbe_top_closure.rst
top_e_groute,dbe_top,12_groute,-52.3,-706.1,-2.6,0,,,,dbe_top_closure.rst
tile_cts_f1,dbe_tile,8_cts branches by median quarters (gate clock slew 62.7 ps at TT; stopped in detailed route),10.7,0.0,15.0,,,,,dbe_tile_route.rst
tile_route_f,dbe_tile,final (SIGNOFF FAIL: grid and ir on 20 cells without supply),66.6,0.0,12.8,0,0,2007.5,16014,dbe_tile_route.rst
tile_signoff_f,dbe_tile,final (SIGNOFF PASS),66.6,0.0,12.8,0,0,2007.5,16014,dbe_tile_signoff.rst
top_e_eco,dbe_top,14_eco on the routed top (detailed route diverged; signal 11),-53.4,-791.3,-10.4,,,,,dbe_top_closure.rst
top_f_cts,dbe_top,11_cts on the rebuilt tile,-0.9,-0.9,9.7,,,,,dbe_top_closure.rst
top_f_groute,dbe_top,12_groute,19.8,0.0,9.8,0,,,,dbe_top_closure.rst
top_f_droute,dbe_top,13_droute 8 iterations,,,,0,0,,,dbe_top_closure.rst
top_f_final,dbe_top,final (extracted),-22.8,-52.4,-39.8,0,0,,,dbe_top_closure.rst
top_f_signoff,dbe_top,final (SIGNOFF FAIL),-23.9,,-40.1,0,0,2038.3,,dbe_top_closure.rst
top_g_cts,dbe_top,11_cts free registers behind stand-ins,-4.5,-12.8,-11.9,,,,,dbe_top_closure.rst
top_g_groute,dbe_top,12_groute,3.6,0.0,-12.9,0,,,,dbe_top_closure.rst
top_g_droute,dbe_top,13_droute,,,,0,0,,,dbe_top_closure.rst
top_g_final,dbe_top,final (extracted),-0.5,-0.5,-37.0,0,0,,,dbe_top_closure.rst
top_g_signoff,dbe_top,final (SIGNOFF FAIL on stale open items; hold and data slew open),2.1,,-37.8,0,0,2307.0,,dbe_top_signoff.rst
top_h_cts,dbe_top,11_cts hold margin 30 ps,-2.2,-4.3,-2.1,,,,,dbe_top_closure.rst
top_h_groute,dbe_top,12_groute hold margin 30 ps and slew margin 20%,7.2,0.0,-8.1,0,,,,dbe_top_closure.rst
top_h_droute,dbe_top,13_droute,,,,0,0,,,dbe_top_closure.rst
top_h_final,dbe_top,final (extracted),-1.2,-2.2,-21.8,0,0,,,dbe_top_closure.rst
top_h_signoff,dbe_top,final (SIGNOFF FAIL: setup 1.2 ps and hold and slew open),-2.3,,-17.8,0,0,2602.5,,dbe_top_signoff.rst
top_i_cts,dbe_top,11_cts scan-input pads 50/75 ps,-2.2,-4.3,11.4,,,,,dbe_top_closure.rst
top_i_groute,dbe_top,12_groute scan-input pads topped up,-3.4,-6.9,4.9,0,,,,dbe_top_closure.rst
top_i_eco,dbe_top,14_eco Vt swaps (extracted),11.5,0.0,-6.8,,0,,,dbe_top_closure.rst
tile_clean_a,dbe_tile,make signoff from an empty build (SIGNOFF PASS; identical to tile_signoff_f),66.6,,12.8,0,0,2007.5,,dbe_top_closure.rst
top_clean_a_final,dbe_top,final (make signoff from an empty build; flow timing),7.1,0.0,-15.7,0,0,,,dbe_top_closure.rst
top_clean_a_signoff,dbe_top,final (SIGNOFF FAIL: ECO dropped the router's patches; hold at one scan input),6.1,,-13.9,0,16730,2862.8,24391,dbe_top_signoff.rst
tile_clean_b,dbe_tile,make signoff in clean_a's build (SIGNOFF PASS),66.6,,12.8,0,0,2007.5,,dbe_top_closure.rst
top_clean_b_final,dbe_top,final (rebuilt from the tree; flow timing),-7.6,-20.5,-1.2,0,0,,,dbe_top_closure.rst
top_clean_b_signoff,dbe_top,final (SIGNOFF FAIL: setup 5.3 ps and hold 0.2 ps open),-5.3,,-0.2,0,0,2859.5,24353,dbe_top_signoff.rst
top_clean_c_eco,dbe_top,14_eco with clock-side swaps (flow timing),8.6,0.0,-12.1,,0,,,dbe_top_closure.rst
tile_clean_c,dbe_tile,release run of make signoff (SIGNOFF PASS with --release),66.6,,12.8,0,0,2007.5,16014,dbe_top_signoff.rst
top_clean_c_signoff,dbe_top,release run of make signoff (SIGNOFF PASS with --release),7.2,,2.2,0,0,2859.5,24353,dbe_top_signoff.rst
top_clean_b_pending,dbe_top,signoff --only slack and electrical on clean_b's layout with its pending rows (SIGNOFF PARTIAL: slack open),-5.3,,-0.2,,,,,dbe_top_closure.rst
top_k_eco,dbe_top,14_eco with clock-side swaps on a copy of clean_b's routed database (trial; flow timing),8.6,0.0,-12.1,,0,,,dbe_top_closure.rst
top_clean_c_views,dbe_top,clean_c's routed top retimed on tile views with checks tabled over input transition (signoff slack and electrical; SIGNOFF FAIL),-22.7,,2.2,,,,,dbe_top_closure.rst
top_l_cts,dbe_top,11_cts on tile views with setup at 320 ps input transition (trial; stopped),-23.7,-196.7,18.9,,,,,dbe_top_closure.rst
top_m_final,dbe_top,final on tabled tile views with the tile pin guards (trial; flow timing),-6.9,-16.4,2.9,0,0,,,dbe_top_closure.rst
top_m_signoff,dbe_top,signoff slack electrical and clocks on trial top_m (SIGNOFF FAIL: setup at m_dose_tready),-6.2,,2.9,,,,,dbe_top_closure.rst
top_m_flat,dbe_top,make check-flat on trial top_m (setup open at m_dose_tready; hold stall and skew met),-4.0,,2.6,,,,,dbe_top_closure.rst
top_m_eco2,dbe_top,14_eco with capture-register swaps and sign-off's port reference on a copy of top_m's routed database (trial; single-corner timing),4.9,0.0,2.9,,0,,,dbe_top_closure.rst
top_n_final,dbe_top,final with constraints read after the parasitics and capture-register swaps (trial; flow timing),2.4,0.0,5.3,0,0,,,dbe_top_closure.rst
top_n_flat,dbe_top,make check-flat on trial top_n (hold open at a scan path into tile 6; setup stall and skew met),8.4,,-3.8,,,,,dbe_top_closure.rst
tile_clean_d,dbe_tile,make signoff from an empty build in one go (SIGNOFF PASS with --release; identical to clean_c),66.6,,12.8,0,0,2007.5,16014,dbe_top_closure.rst
top_clean_d_final,dbe_top,final of make signoff from an empty build in one go (flow timing with the tile pin guards),6.3,0.0,5.0,0,0,,,dbe_top_closure.rst
top_clean_d_flat,dbe_top,make check-flat in make signoff (setup hold stall and skew met),8.0,,0.9,,,,,dbe_top_closure.rst
top_clean_d_signoff,dbe_top,make top-signoff --record after make signoff (SIGNOFF FAIL: slew on one line-store net),19.3,,5.0,0,0,2925.2,24904,dbe_top_signoff.rst
top_clean_e_groute,dbe_top,12_groute of make signoff with a 20 ps tile hold guard (stopped there so that clean_d could finish),-14.8,-74.5,8.5,,,,,dbe_top_closure.rst
top_o_groute,dbe_top,12_groute with slews repaired to 30% below the limit on run clean_d's tree (trial; flow timing),-30.8,-142.6,21.3,,,,,dbe_top_closure.rst
top_o_final,dbe_top,final of trial top_o (flow timing; no slew violation),2.1,0.0,6.0,0,0,,,dbe_top_closure.rst
top_o_signoff,dbe_top,signoff run --only parasitics corners slack clocks electrical on trial top_o (slew met; electrical failed only on the stale pending row),7.1,,4.2,,,,,dbe_top_closure.rst
top_o_flat,dbe_top,make check-flat on trial top_o (hold open at scan_in[84] into a window register; setup stall and skew met),3.5,,-0.5,,,,,dbe_top_closure.rst
top_q_final,dbe_top,final of a05e71c's top flow on run clean_d's tile (trial; flow timing with the guards),-1.1,-1.5,-4.0,0,0,,,dbe_top_closure.rst
top_q_record,dbe_top,signoff run --record on trial top_q (SIGNOFF PASS; layout byte-identical to run clean_f's),17.7,,8.8,0,0,3017.8,25696,dbe_top_signoff.rst
tile_clean_f,dbe_tile,make signoff from an empty build in one go (SIGNOFF PASS with --release; identical to clean_d),66.6,,12.8,0,0,2007.5,16014,dbe_top_closure.rst
top_clean_f_groute,dbe_top,12_groute of make signoff at a05e71c (flow timing with the guards),-31.8,-355.2,7.7,,,,,dbe_top_closure.rst
top_clean_f_final,dbe_top,final of make signoff at a05e71c (flow timing with the guards),-1.1,-1.5,-4.0,0,0,,,dbe_top_closure.rst
top_clean_f_flat,dbe_top,make check-flat in make signoff (setup hold stall and skew met),5.7,,1.9,,,,,dbe_top_closure.rst
top_clean_f_signoff,dbe_top,top sign-off with --release in make signoff (SIGNOFF FAIL: record only),17.7,,8.8,0,0,3017.8,25696,dbe_top_signoff.rst
top_clean_f_release,dbe_top,make top-signoff --release again in run clean_f's build after the record (SIGNOFF PASS; 30 checks),17.7,,8.8,0,0,3017.8,25696,dbe_top_signoff.rst
tile_clean_g,dbe_tile,make signoff at d0b50b9 from an empty build in one go (SIGNOFF PASS with --release; byte-identical to clean_f),66.6,,12.8,0,0,2007.5,16014,dbe_top_closure.rst
top_clean_g_final,dbe_top,final of make signoff at d0b50b9 (flow timing with the guards; byte-identical to clean_f),-1.1,-1.5,-4.0,0,0,,,dbe_top_closure.rst
top_clean_g_flat,dbe_top,make check-flat in make signoff at d0b50b9 (setup hold stall and skew met),5.7,,1.9,,,,,dbe_top_closure.rst
top_clean_g_signoff,dbe_top,top sign-off with --release in make signoff at d0b50b9 (SIGNOFF PASS; 30 checks),17.7,,8.8,0,0,3017.8,25696,dbe_top_signoff.rst
tile_clean_h,dbe_tile,make signoff at a29ae5b from an empty build in one go (SIGNOFF PASS with --release; byte-identical to clean_g),66.6,,12.8,0,0,2007.5,16014,dbe_top_closure.rst
top_clean_h_final,dbe_top,final of make signoff at a29ae5b (input guard from the constraints; byte-identical to clean_g),-1.1,-1.5,-4.0,0,0,,,dbe_top_closure.rst
top_clean_h_flat,dbe_top,make check-flat in make signoff at a29ae5b (setup hold stall and skew met),5.7,,1.9,,,,,dbe_top_closure.rst
top_clean_h_signoff,dbe_top,top sign-off with --release in make signoff at a29ae5b (SIGNOFF PASS; 30 checks),17.7,,8.8,0,0,3017.8,25696,dbe_top_signoff.rst
tile_clean_i,dbe_tile,make signoff at ef7536e from an empty build in one go (SIGNOFF PASS with --release; byte-identical to clean_h),66.6,,12.8,0,0,2007.5,16014,dbe_top_closure.rst
top_clean_i_final,dbe_top,final of make signoff at ef7536e (serial synthesis make; strict input guard; byte-identical to clean_h),-1.1,-1.5,-4.0,0,0,,,dbe_top_closure.rst
top_clean_i_flat,dbe_top,make check-flat in make signoff at ef7536e (setup hold stall and skew met),5.7,,1.9,,,,,dbe_top_closure.rst
top_clean_i_signoff,dbe_top,top sign-off with --release in make signoff at ef7536e (SIGNOFF PASS; 30 checks; mutants 29 of 30),17.7,,8.8,0,0,3017.8,25696,dbe_top_signoff.rst
top_base_j_cts,dbe_top,11_cts of the flow of 7f338c7 built here (ring chain's scan-input path not timed by the flow),-20.3,-205.7,-7.9,,,,,dbe_top_closure.rst
top_base_j_final,dbe_top,final of the flow of 7f338c7 built here (equal to clean_i's final figures),-1.1,-1.5,-4.0,0,0,,,dbe_top_closure.rst
tile_clean_j,dbe_tile,make signoff at 031114b from an empty build (SIGNOFF PASS with --release; tile RTL comments renumbered; database byte-identical to base_j's),66.6,,12.8,0,0,2007.5,16014,dbe_top_closure.rst
top_clean_j_cts,dbe_top,11_cts of make signoff at 031114b (ring chain's scan-input path timed and padded),-20.3,-205.7,-7.9,,,,,dbe_top_closure.rst
top_clean_j_final,dbe_top,final of make signoff at 031114b,-1.5,-1.5,-8.4,0,0,,,dbe_top_closure.rst
top_clean_j_flat,dbe_top,make check-flat in make signoff at 031114b (setup hold stall and skew met),6.7,,1.5,,,,,dbe_top_closure.rst
top_clean_j_signoff,dbe_top,top sign-off with --release in make signoff at 031114b (SIGNOFF FAIL; electrical: place8094/A 321.8 ps at SS),15.1,,3.1,0,0,3008.3,25617,dbe_top_signoff.rst
top_clean_k_final,dbe_top,final of make signoff at f0357b7 in clean_j's build (ECO sizes place8095 to BUFx6f and reroutes its nets),-2.4,-2.4,-7.9,0,0,,,dbe_top_closure.rst
top_clean_k_flat,dbe_top,make check-flat in make signoff at f0357b7 (setup hold stall and skew met),8.2,,1.4,,,,,dbe_top_closure.rst
top_clean_k_signoff,dbe_top,top sign-off with --release in make signoff at f0357b7 (SIGNOFF PASS; 30 checks; mutants 30 of 30),16.0,,1.4,0,0,3008.3,25617,dbe_top_signoff.rst
tile_clean_l,dbe_tile,make signoff at 418d407 from an empty build (SIGNOFF PASS with --release; 28 checks; figures equal to clean_k's),66.6,,12.8,0,0,2007.5,16014,dbe_top_signoff.rst
top_clean_l_final,dbe_top,final of make signoff at 418d407 from an empty build (ECO sizes place8095 to BUFx6f as in clean_k),-2.4,-2.4,-7.9,0,0,,,dbe_top_signoff.rst
top_clean_l_flat,dbe_top,make check-flat in make signoff at 418d407 (setup hold stall and skew met),8.2,,1.4,,,,,dbe_top_signoff.rst
top_clean_l_signoff,dbe_top,top sign-off with --release in make signoff at 418d407 from an empty build (SIGNOFF PASS; 30 checks; record 18 of 18; mutants 29 of 30),16.0,,1.4,0,0,3008.3,25617,dbe_top_signoff.rst
tile_clean_m,dbe_tile,make signoff at 72e1b48 in clean_l's build (stages kept; bench with held_ready; SIGNOFF PASS with --release; 28 checks),66.6,,12.8,0,0,2007.5,16014,dbe_top_signoff.rst
top_clean_m_signoff,dbe_top,top sign-off with --release in make signoff at 72e1b48 in clean_l's build (stages kept; SIGNOFF PASS; 30 checks; held_ready passes in gatesim; mutants 29 of 30),16.0,,1.4,0,0,3008.3,25617,dbe_top_signoff.rst
