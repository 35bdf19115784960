run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,record
r01,8e7bc89,tm_port,synthesis,,,,,,2431,r01_first_synthesis.rst
r01,8e7bc89,thermal_tm,synthesis,,,,,,32185,r01_first_synthesis.rst
r02,a31b8e0 (working tree),tm_port,placement,34.9,,,0,,2656,r02_first_placement.rst
r02,a31b8e0 (working tree),thermal_tm,placement,-265.7,,,0,,6421,r02_first_placement.rst
r03,db5f794,thermal_tm,placement,-37.4,,9.2,,,7160,r03_top_closure.rst
r04,d51a07d (working tree),tm_port,final,,0,,0,0,,r04_backend_port.rst
r05,d51a07d (working tree),thermal_tm,final,48.9,0,5.8,0,0,,r05_backend_top.rst
r06,0719a36,tm_port,final,50.6,0,2.7,0,0,5015,r06_final_rebuild.rst
r06,0719a36,thermal_tm,final,27.8,0,9.6,0,0,80747,r06_final_rebuild.rst
r07,73f3465,tm_port,signoff,50.6,0,2.7,0,0,5015,r07_signoff.rst
r07,73f3465,thermal_tm,signoff,20.6,0,10.2,25 edges (routed clean),0,89167,r07_signoff.rst
r08,e911c5c,tm_port,signoff,50.6,0,2.7,0,0,5015,r08_full_signoff.rst
r08,e911c5c,thermal_tm,signoff,20.6,0,10.2,25 edges (routed clean),0,89167,r08_full_signoff.rst
r09,d3c20c4,tm_port,signoff,43.8,0,5.7,0,0,5015,r09_gated_chains.rst
r09,bdf29d9,thermal_tm,signoff (FAIL: slew),44.1,0,9.8,,0,89167,r09_gated_chains.rst
r09,d3c20c4,thermal_tm,signoff,42.6,0,10.3,67 edges (routed clean),0,89167,r09_gated_chains.rst
r10-l1,4a2c291 (working tree),tm_port,final (FAIL: lane data buffered by hold repair),,,,0,,,r10_closure.rst
r10-l2,4a2c291 (working tree),tm_port,final (lane leaves on the pin's net),,,,0,,,r10_closure.rst
r10-l3,4a2c291 (working tree),tm_port,final (FAIL: shift hold at the lane pins),39.2,0,5.7,0,,,r10_closure.rst
r10-l4,4a2c291 (working tree),tm_port,final (one pin buffer for every lane flop),,,,0,,,r10_closure.rst
r10-l5,4a2c291 (working tree),tm_port,final (pin buffer in the root's place),33.2,0,5.6,0,,,r10_closure.rst
r10-u1,4a2c291 (working tree),tm_port,final (FAIL: 60.5% routed),40.2,0,4.6,0,,,r10_closure.rst
r10-u2,4a2c291 (working tree),tm_port,final (FAIL: shift hold -1.9 ps),46.0,0,-1.9,0,,,r10_closure.rst
r10-u3,4a2c291 (working tree),tm_port,final (FAIL: 60.1% routed),42.6,0,6.4,0,,,r10_closure.rst
r10-u4,4a2c291 (working tree),tm_port,final,32.4,0,5.7,0,,,r10_closure.rst
r10-g1,2f3b5e2 (working tree),thermal_tm,route (FAIL: overflow with a 30% band cap),29.4,0,10.5,1 edge (routed clean),0,,r10_closure.rst
r10-e1,4a2c291 (working tree),tm_port,eco (repair path with an 8 ps hold target),,,11.0,0,0,,r10_closure.rst
r10,1076721,tm_port,signoff,32.4,0,5.7,0,0,5015,r10_closure.rst
r10,1076721,thermal_tm,signoff,34.0,0,10.3,0,0,89167,r10_closure.rst
r11-s1,973deda (working tree),thermal_tm,final (rows one row above the south edge),28.4,0,9.9,0,,,r11_release.rst
r11-c0,973deda,tm_port,signoff (stopped in the top's sign-off),32.4,0,5.7,0,0,5015,r11_release.rst
r11,4d06c21,tm_port,signoff,32.4,0,5.7,0,0,5015,r11_release.rst
r11,4d06c21,thermal_tm,signoff,28.4,0,9.9,0,0,89087,r11_release.rst
r12,da45465,tm_port,signoff,32.4,0,5.7,0,0,5015,r12_release_check.rst
r12,da45465,thermal_tm,signoff,28.4,0,9.9,0,0,89087,r12_release_check.rst
r12-t1,4d06c21,thermal_tm,release (FAIL: timing audit timed out at patience 3 under load),,,,0,0,89087,r12_release_check.rst
r12-t2,4d06c21 (working tree),thermal_tm,release (patience 5; fails only on the three open items),,,,0,0,89087,r12_release_check.rst
r13,94b28a9,tm_port,lane bound on the layout of r11 (no layout change),,,,,,,r13_lane_bound.rst
r13-b,02d6e66,thermal_tm,testbench (design and bench only),,,,,,,r13_lane_bound.rst
r13-b,02d6e66,tm_port,testbench (design and bench only),,,,,,,r13_lane_bound.rst
r14,02d6e66,tm_port,signoff,32.4,0,5.7,0,0,5015,r14_release.rst
r14,02d6e66,thermal_tm,signoff,28.4,0,9.9,0,0,89087,r14_release.rst
r14-p,02d6e66,tm_port,release (SIGNOFF PASS),,,,0,0,5015,r14_release.rst
r14-t,02d6e66,thermal_tm,release (fails only on the three open items),,,,0,0,89087,r14_release.rst
r15,f41117b,tm_port,signoff (sign-off 1.6d; layout as r14),32.4,0,5.7,0,0,5015,r15_rebuild.rst
r15,f41117b,thermal_tm,signoff (sign-off 1.6d; layout as r14),28.4,0,9.9,0,0,89087,r15_rebuild.rst
r15-e,f41117b,thermal_tm,equivalence of mutant 3 (no answer at 1800 s and 9000 s),,,,,,,r15_rebuild.rst
r15-e,f41117b,tm_port,equivalence of top mutant 20 (no answer at 1800 s and 9000 s),,,,,,,r15_rebuild.rst
r16,f41117b,thermal_tm,hold buffers of the routed top measured (layout of r15),,,,,,,r16_hold_buffers.rst
r17-1,working tree,thermal_tm,eco (delay cells freed; hold cells 197.6 um2),19.2,0,9.5,0,0,,r17_hold_repair.rst
r17-2,working tree,thermal_tm,eco (1 with hold margins 5 and 3 ps; hold cells 197.8 um2),15.7,0,8.5,,,,r17_hold_repair.rst
r17-3,working tree,thermal_tm,eco (2 with all small sizes freed; hold cells 182.0 um2),28.1,0,6.6,0,0,,r17_hold_repair.rst
r17-4,working tree,thermal_tm,eco (3 with early leaves for capture registers; hold cells 172.9 um2; not kept),18.3,0,5.6,0,,,r17_hold_repair.rst
r17-5,working tree,thermal_tm,eco (3 with setup repair on global routes; hold cells 177.8 um2),41.5,0,7.9,0,0,,r17_hold_repair.rst
r18-a,7da80a6,tm_port,signoff (stopped: lock not found beside the checkout; partition passed),32.4,0,5.7,0,0,5015,r18_release.rst
r18,7da80a6,tm_port,signoff (layout as r14),32.4,0,5.7,0,0,5015,r18_release.rst
r18,7da80a6,thermal_tm,signoff (hold cells 177.8 um2),40.7,0,7.9,0,0,89087,r18_release.rst
r18-p,7da80a6,tm_port,release (SIGNOFF PASS),,,,0,0,5015,r18_release.rst
r18-t,7da80a6,thermal_tm,release (fails only on the three open items),,,,0,0,89087,r18_release.rst
r19-1,working tree,tm_port,final (12 low-threshold spares a group; routed utilization 59.8%; not kept),,,,,,5015,r19_spare_trials.rst
r19-2,working tree,tm_port,final (13 regular-threshold spares a group; utilization 60.1% fails; not kept),,,,,,5015,r19_spare_trials.rst
r19-4,working tree,tm_port,final (spare flop clocks tied; utilization 60.4% fails; not kept),,,,,,5015,r19_spare_trials.rst
r19-5,working tree,tm_port,final (small sizes from synthesis on; utilization 57.9%),35.6,0,9.3,,,5015,r19_spare_trials.rst
r19-5,working tree,thermal_tm,signoff of selected checks (lane outputs -6.4/-6.6 ps at SS; test_mode slew 0.57 ns),36.1,0,3.0,,,89087,r19_spare_trials.rst
r19-8,working tree,tm_port,final (spare flops on the finished trees; lane arcs -5.8/-6.0 ps alone),39.3,0,3.3,,,5015,r19_spare_trials.rst
r19-10,working tree,tm_port,final (tree one stage behind the pin buffer; shift hold -15.2 ps; not kept),49.5,0,-15.2,,,5015,r19_spare_trials.rst
r19-12,working tree,tm_port,final (BUFx16f pin buffer and test_mode tree; lane arcs -4.0/-4.2 ps alone),30.6,0,2.3,,,5015,r19_spare_trials.rst
r19-12,working tree,thermal_tm,final (MC capture input over delay cells),-6.4,-13.0,7.1,,,89087,r19_spare_trials.rst
r19-13,60315b7,thermal_tm,final (ECO steps 13 delay cells down),0.9,0,7.1,,,89087,r19_spare_trials.rst
r20,60315b7,tm_port,signoff (spares; routed utilization 57.9%),30.6,0,2.3,0,0,5015,r20_release.rst
r20,60315b7,thermal_tm,signoff (spares; hold cells 235.7 um2 miss 200.8),0.9,0,7.1,0,0,89087,r20_release.rst
r20-p,60315b7,tm_port,release (SIGNOFF PASS),,,,0,0,5015,r20_release.rst
r20-t,60315b7,thermal_tm,release (fails only on the three open items; a first attempt stopped for memory),,,,0,0,89087,r20_release.rst
r20-l1,00f3ab2,tm_port,lane-bound rerun on the r20 layouts (FAIL: view comparison stopped on a Tcl return; its contrast could not fail),,,,,,5015,r20_release.rst
r20-l2,b265f45,tm_port,lane-bound rerun on the r20 layouts (pass; contrast 1.280 ps),,,,,,5015,r20_release.rst
r21-0,2208cf2,thermal_tm,trial sign-off of the top alone (FAIL: lock on the own pending row; levels and power without a partition run),,,,1,0,89087,r21_release.rst
r21-a,f13ad43,thermal_tm,make signoff (FAIL: own check flat-timing; hold at FF -0.2 ps on two MC inputs),,,,1,0,89087,r21_release.rst
r21-b,2c98219,thermal_tm,make signoff (pass; hold cells 211.6 um2 over the 200.8 um2 target),,,,1,0,89087,r21_release.rst
r21-g,87ab4bc (working tree),thermal_tm,trial layout with M3's route adjustment at 0.2 (one edge still over; not kept),,,,1,,,r21_release.rst
r21-p,38e04ae,tm_port,release (SIGNOFF PASS),,,,0,0,5015,r21_release.rst
r21-t,38e04ae,thermal_tm,release (fails only on the three open items),,,,1,0,89087,r21_release.rst
r22-g0,7eb0c36 (working tree),thermal_tm,global-route probes on r21's tree-stage database (no timing for the router: 0 edges but 205.2 um2 of hold cells; M3 adjustment 0.30/0.35: 6/27 edges; padding or annealing near the edge: 1 edge; not kept),,,,1,,,r22_release.rst
r22-g1,7eb0c36 (working tree),thermal_tm,trial layout with unrestricted anneal after the tree (hold cells 219.3 um2; not kept),,,,0,0,89087,r22_release.rst
r22-g2,e1884e2 (working tree),thermal_tm,trial layout with the ECO's hold repair limited to endpoints below its margin at both levels (partition layout changed; not kept),29.6,0.0,5.6,0,0,89087,r22_release.rst
r22-a,e1884e2,thermal_tm,make signoff (pass; hold cells 207.1 um2 over the 200.8 um2 target),31.0,0.0,5.8,0,0,89087,r22_release.rst
r22-g3,e1884e2 (working tree),thermal_tm,trial layout with registers and clock cells held in the anneal (route stage 195.3 um2; ECO padding 284 cells; then that limit for the top: 196.3 um2; kept as a5730e6),31.0,0.0,5.4,0,0,89087,r22_release.rst
r22-p,a5730e6,tm_port,release (SIGNOFF PASS),,,,0,0,5015,r22_release.rst
r22-t,a5730e6,thermal_tm,release (fails only on the three open items),31.0,0.0,5.4,0,0,89087,r22_release.rst
r22-g4,e1884e2 (working tree),thermal_tm,probe: a fresh global route of attempt 4's placement after the route stage's repair (one M3 edge over at the same place; the flow counts the first route),,,,1,,,r22_release.rst
r22-h,d117543,thermal_tm,layout of both levels with the ECO's hold repair moved into a hook (GDS netlists and SPEF of r22 byte for byte at both levels),31.0,0.0,5.4,0,0,89087,r22_release.rst
