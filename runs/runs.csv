run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,util_pct,commit,note
adm-1,2026-12-21,sou_admission,groute,45.4,0.0,8.5,0,,438.1,57.4,606f7ea,"first global route of the admission, from the clock-stage DEF"
adm-1,2026-12-21,sou_admission,route,,,,,317,438.1,57.4,606f7ea,"317 markers at the pin edge of one mirrored register file; the stage report read no parasitics, so its timing is left out"
adm-2,2026-12-21,sou_admission,synth,18.9064,0.0000,,,,295.1,,1f2ba8d,
adm-2,2026-12-21,sou_admission,floorplan,-3453.3,-884042.1,-8.1,,,342.6,53.9,1f2ba8d,
adm-2,2026-12-21,sou_admission,place,45.0,0.0,-6.9,,,364.4,54.7,1f2ba8d,
adm-2,2026-12-21,sou_admission,clock,42.5,0.0,5.1,,,419.5,56.7,1f2ba8d,
adm-2,2026-12-21,sou_admission,groute,46.5,0.0,8.4,0,,438.4,57.4,1f2ba8d,
adm-2,2026-12-21,sou_admission,route,49.2,0.0,8.0,,0,446.6,57.7,1f2ba8d,
adm-2,2026-12-21,sou_admission,final,49.2,0.0,8.0,,0,446.6,57.7,1f2ba8d,M5 and V4 blockage over the register-file pin edges; routed clean; signoff electrical fails on 9 unbuffered ports
slc-1,2026-12-21,sou_slice,synth,-18.2452,-141.5340,,,,3521.0,,1f2ba8d,
slc-1,2026-12-21,sou_slice,floorplan,70.2,0.0,-8.1,,,3828.1,53.5,1f2ba8d,
slc-1,2026-12-21,sou_slice,place,52.5,0.0,-10.7,,,4053.2,55.7,1f2ba8d,
slc-1,2026-12-21,sou_slice,clock,29.4,0.0,7.5,,,4224.4,57.3,1f2ba8d,
slc-1,2026-12-21,sou_slice,groute,17.1,0.0,8.8,0,,4271.9,57.8,1f2ba8d,
slc-1,2026-12-21,sou_slice,route,20.3,0.0,10.3,,0,4307.7,58.1,1f2ba8d,first route of the slice; clean at global and detailed route
adm-3,2026-12-21,sou_admission,place,73.6,0.0,18.8,,,392.6,55.7,e77c6a6,
adm-3,2026-12-21,sou_admission,clock,33.2,0.0,5.7,,,436.5,57.3,e77c6a6,
adm-3,2026-12-21,sou_admission,groute,41.2,0.0,8.4,0,,449.3,57.8,e77c6a6,
adm-3,2026-12-21,sou_admission,route,47.1,0.0,8.6,,0,457.8,58.1,e77c6a6,
adm-3,2026-12-21,sou_admission,final,47.1,0.0,8.6,,0,457.8,58.1,e77c6a6,"buffer_ports after the scan stitch; signoff layout groups pass (setup 61 ps, hold 7.5 ps)"
slc-2,2026-12-21,sou_slice,place,38.5,0.0,13.0,,,4055.6,55.6,6b45f68,
slc-2,2026-12-21,sou_slice,clock,8.2,0.0,5.8,,,4268.7,57.7,6b45f68,
slc-2,2026-12-21,sou_slice,groute,11.7,0.0,8.8,0,,4361.1,58.5,6b45f68,
slc-2,2026-12-21,sou_slice,route,7.3,0.0,8.6,,0,4361.6,58.5,6b45f68,
slc-2,2026-12-21,sou_slice,final,7.3,0.0,8.6,,0,4361.6,58.5,6b45f68,"RTL of commit 332609a; buffer_ports after the scan stitch; signoff layout groups pass (setup 17.9 ps, hold 8.0 ps)"
top-1,2026-12-21,sou_top,synth,-109.8,-1059.8,,,,,,e77c6a6,top synthesized against the routed partition views (slow corner)
top-1,2026-12-21,sou_top,place,-329.1,-329.1,39.5,,,1089.0,78.9,e77c6a6,clk chains striped west to east: one scan link ran from the merge strip to the bridge region across the die (SI slew 891 ps)
top-2,2026-12-21,sou_top,place,93.0,0.0,40.2,,,1081.4,78.9,e77c6a6,clk chains follow the bridge and merge regions
top-2,2026-12-21,sou_top,clock,49.1,0.0,8.8,,,1034.6,78.8,e77c6a6,partition insertion delays balanced against the top registers by the tree builder
top-2,2026-12-21,sou_top,groute,-891.3,-113656.6,-229.8,13373,,2063.4,80.5,e77c6a6,"overflow 874 before repair, all in the 2.16 um west channel; repair buffered 12,642 nets against crosstalk over the partitions and overflowed the channels; stopped"
top-3,2026-12-21,sou_top,place,101.9,0.0,40.3,,,849.9,75.6,c10e1f4,"west channel 8.64 um, central channel 11.88 um, die margin 4.32 um, no crosstalk buffering over partitions"
top-3,2026-12-21,sou_top,clock,77.6,0.0,8.9,,,879.1,75.7,c10e1f4,
top-3,2026-12-21,sou_top,groute,74.1,0.0,9.3,1,,893.4,75.7,c10e1f4,one gcell edge over by one track where the central channel turns into the merge strip; stopped
top-4,2026-12-21,sou_top,synth,-167.1102,-5408.8016,,,,651.1,,f0db8cb,
top-4,2026-12-21,sou_top,floorplan,-8.2,-8.2,14.1,,,754.9,75.4,f0db8cb,
top-4,2026-12-21,sou_top,place,97.0,0.0,41.5,,,843.6,75.5,f0db8cb,
top-4,2026-12-21,sou_top,clock,45.6,0.0,5.9,,,879.7,75.6,f0db8cb,
top-4,2026-12-21,sou_top,groute,55.0,0.0,8.3,0,,902.5,75.6,f0db8cb,
top-4,2026-12-21,sou_top,route,54.9,0.0,10.4,,0,905.3,75.6,f0db8cb,
top-4,2026-12-21,sou_top,final,54.9,0.0,10.4,,0,905.3,75.6,f0db8cb,east channel 4.32 um; routed clean and streamed with the partitions' GDS
adm-4,2026-12-21,sou_admission,synth,-16.8365,-33.6730,,,,295.2,,c98b47b,
adm-4,2026-12-21,sou_admission,floorplan,-3453.3,-884042.1,-8.1,,,342.7,53.9,c98b47b,
adm-4,2026-12-21,sou_admission,place,32.4,0.0,17.6,,,388.6,55.6,c98b47b,
adm-4,2026-12-21,sou_admission,clock,53.1,0.0,5.1,,,439.4,57.4,c98b47b,
adm-4,2026-12-21,sou_admission,groute,47.1,0.0,8.1,0,,446.9,57.7,c98b47b,
adm-4,2026-12-21,sou_admission,route,52.1,0.0,8.4,,0,456.7,58.0,c98b47b,
adm-4,2026-12-21,sou_admission,final,52.1,0.0,8.4,,0,456.7,58.0,c98b47b,rebuilt from synthesis on the reset synchronizer change (RTL 1ff8b39); views for the top-4 run
slc-3,2026-12-21,sou_slice,synth,-29.3322,-110.7022,,,,3516.5,,c98b47b,
slc-3,2026-12-21,sou_slice,floorplan,73.8,0.0,-8.1,,,3823.9,53.5,c98b47b,
slc-3,2026-12-21,sou_slice,place,34.9,0.0,15.9,,,4027.9,55.5,c98b47b,
slc-3,2026-12-21,sou_slice,clock,3.1,0.0,5.8,,,4213.6,57.2,c98b47b,
slc-3,2026-12-21,sou_slice,groute,12.6,0.0,8.9,0,,4301.7,58.1,c98b47b,
slc-3,2026-12-21,sou_slice,route,14.1,0.0,10.7,,0,4337.9,58.4,c98b47b,
slc-3,2026-12-21,sou_slice,final,14.1,0.0,10.7,,0,4337.9,58.4,c98b47b,rebuilt from synthesis on the reset synchronizer change (RTL 1ff8b39); views for the top-4 run
adm-5,2026-12-21,sou_admission,final,52.1,0.0,8.4,,0,456.7,58.0,829db78,placement blockages removed before fill; lvs wells pass
slc-4,2026-12-21,sou_slice,final,14.1,0.0,10.7,,0,4337.9,58.4,829db78,placement blockages removed before fill
top-5,2026-12-21,sou_top,synth,-167.1102,-5408.8016,,,,651.1,,829db78,
top-5,2026-12-21,sou_top,floorplan,-8.2,-8.2,14.1,,,754.9,75.4,829db78,
top-5,2026-12-21,sou_top,place,97.0,0.0,41.5,,,843.6,75.5,829db78,
top-5,2026-12-21,sou_top,clock,45.6,0.0,5.9,,,879.7,75.6,829db78,
top-5,2026-12-21,sou_top,groute,55.0,0.0,8.3,0,,902.5,75.6,829db78,
top-5,2026-12-21,sou_top,route,54.9,0.0,10.4,,0,905.3,75.6,829db78,
top-5,2026-12-21,sou_top,final,54.9,0.0,10.4,,0,905.3,75.6,829db78,rebuilt on the refilled partitions' views; same figures as top-4
flat-1,2026-12-21,sou_top,flat,26.6,0.0,9.7,,,,,9c29394,"flat timing of top-5 with slc-4 and adm-5, both modes at SS and FF; partitions on sign-off extraction, top on the flow's; pass"
so-adm,2026-12-21,sou_admission,signoff,84.4,0.0,7.1,,0,452.4,57.9,6c41314,whole sign-off run: SIGNOFF PASS
so-slc,2026-12-21,sou_slice,signoff,26.8,0.0,9.6,,0,4337.9,58.4,0bf93db,whole sign-off run: SIGNOFF PASS
so-top,2026-12-21,sou_top,signoff,51.8,0.0,9.7,,0,913.9,75.6,b0687e2,whole sign-off run: SIGNOFF OPEN (power and ir stopped by the command)
flat-2,2026-12-21,sou_top,flat,26.6,0.0,9.7,,,,,b0687e2,flat timing of the signed-off layouts of every level on sign-off's extraction; both modes pass at SS and FF
top-grid,2026-12-21,sou_top,floorplan,,,,,,,,9833057,"drop probe on the floorplan with sign-off's resistances: 4.29% VSS at M7 10.8 um, M8/M9 21.6 um; 3.30% with M7 at 5.4; 2.30% with M8 at 10.8; 1.71% with M9 at 10.8 and 2.0 um straps"
clean-1,2026-12-21,sou_slice,signoff,19.3,0.0,9.5,0,0,4338.4,58.5,4c5114f,"first clean make signoff: SIGNOFF PASS, figures recorded"
clean-1,2026-12-21,sou_admission,signoff,87.5,0.0,8.6,0,0,453.1,57.9,4c5114f,"first clean make signoff: SIGNOFF PASS, figures recorded"
clean-1,2026-12-21,sou_top,signoff,49.1,0.0,6.8,0,0,906.1,75.6,4c5114f,"first clean make signoff: SIGNOFF FAIL on a shift bound that matched no path and a pending row with nothing under it; drop 1.704%"
release-1.0,2026-12-21,sou_slice,groute,11.2,0.0,8.5,0,,4302.3,58.1,37424bc,"clean release run, flow figures"
release-1.0,2026-12-21,sou_admission,groute,76.4,0.0,8.3,0,,453.1,57.9,37424bc,"clean release run, flow figures"
release-1.0,2026-12-21,sou_top,groute,45.1,0.0,9.9,0,,906.1,75.6,37424bc,"clean release run, flow figures"
release-1.0,2026-12-21,sou_slice,signoff,19.3,0.0,9.5,0,0,4338.4,58.5,37424bc,"make signoff SIGNOFF_FLAGS=--release from a fresh clone: SIGNOFF PASS"
release-1.0,2026-12-21,sou_admission,signoff,87.5,0.0,8.6,0,0,453.1,57.9,37424bc,"make signoff SIGNOFF_FLAGS=--release from a fresh clone: SIGNOFF PASS"
release-1.0,2026-12-21,sou_top,signoff,49.1,0.0,6.8,0,0,906.1,75.6,37424bc,"make signoff SIGNOFF_FLAGS=--release from a fresh clone: SIGNOFF PASS; drop 1.351% VDD, 1.704% VSS"
release-1.0,2026-12-21,sou_top,flat,19.3,0.0,6.8,,,,,37424bc,"flat timing of every level on sign-off's extraction, both modes at SS and FF: pass"
base-1.1,2026-12-21,sou_slice,signoff,27.5,0.0,9.0,0,0,4443.7,59.5,8d53115,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of the spare-cell base: SIGNOFF PASS"
base-1.1,2026-12-21,sou_admission,signoff,23.9,0.0,7.5,0,0,459.2,58.1,8d53115,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of the spare-cell base: SIGNOFF PASS; worst setup is shift mode's rst_n to in_ready at SS (first written as the func figure, +66.5)"
base-1.1,2026-12-21,sou_top,signoff,39.0,0.0,4.3,0,0,951.0,75.6,8d53115,"make signoff SIGNOFF_FLAGS=--record from a fresh clone of the spare-cell base: SIGNOFF PASS; drop 1.356% VDD, 1.711% VSS"
base-1.1,2026-12-21,sou_top,flat,27.4,0.0,4.2,,,,,8d53115,"flat timing of every level on sign-off's extraction, both modes at SS and FF: pass"
base-1.1,2026-12-21,sou_top,skew,,,,,,,,4d3a1f1,"clock skew between partitions 95.8 ps at SS and 66.4 ps at FF against 100 ps, on the layouts of the base run; 108.6 ps at SS and a fail before the shared-path credit at 8d53115"
eco-1.1,2026-12-21,sou_top,signoff,41.4,0.0,4.3,0,0,951.0,75.6,4d3a1f1,"signoff run signoff/sou_top-eco.toml --record on the metal ECO of the base run: SIGNOFF PASS; frozen 0 cells added, removed, moved or resized, 10 nets rerouted, masks M1 to M5 and V1 to V4 changed"
release-1.1,2026-12-21,sou_slice,signoff,27.5,0.0,9.0,0,0,4443.7,59.5,f40a53a,"make signoff SIGNOFF_FLAGS=--release from a fresh clone: SIGNOFF PASS; base DEF digest as the base record's"
release-1.1,2026-12-21,sou_admission,signoff,23.9,0.0,7.5,0,0,459.2,58.1,f40a53a,"make signoff SIGNOFF_FLAGS=--release from a fresh clone: SIGNOFF PASS; base DEF digest as the base record's; worst setup is shift mode's rst_n to in_ready at SS (first written as the func figure, +66.5)"
release-1.1,2026-12-21,sou_top,signoff,39.0,0.0,4.3,0,0,951.0,75.6,f40a53a,"make signoff SIGNOFF_FLAGS=--release from a fresh clone: SIGNOFF PASS for the base top; base DEF digest as the base record's"
release-1.1,2026-12-21,sou_top,eco,41.4,0.0,4.3,0,0,951.0,75.6,f40a53a,"sou_top-eco at --release: SIGNOFF PASS; 0 cells added, removed, moved or resized, 10 nets rerouted; hand-off read-back of the ECO top 2.4 ps off sign-off at SS"
release-1.1,2026-12-21,sou_top,flat,27.4,0.0,4.2,,,,,f40a53a,"flat timing on the base and on the ECO layout, both modes at SS and FF: pass; skew 95.8 ps SS, 66.4 ps FF"
compact-1,2026-12-21,sou_slice-compact,groute,14.5,0.0,8.1,0,,4412.8,59.2,f14a4aa,"compact slice 139.536 x 76.14 um, starting 53.5%; placed +46.4 ps"
compact-1,2026-12-21,sou_admission-compact,eco,5.4,0.0,8.3,0,0,,,f14a4aa,"admission strip 18.576 x 159.30 um starting 54.2%; shift setup -80.1 ps (rst_n to in_ready) repaired by the ECO stage with 133 cells"
compact-1,2026-12-21,sou_top-compact,groute,13.6,0.0,5.6,0,,984.9,89.4,f14a4aa,"die 345.6 x 172.8 um; placed +75.5 ps; routed +22.6 ps and +6.4 ps; flat skew 173.3 ps at SS, over the 100 ps budget"
compact-2,2026-12-21,sou_admission-compact,eco,40.1,0.0,8.8,0,0,491.0,58.8,165d69d,"handshake pins beside rst_n, logic sized at 52.25%: 18.576 x 161.46 um, starting 53.5%; shift setup +100.4 ps"
compact-2,2026-12-21,sou_top-compact,groute,27.1,0.0,5.3,0,,983.1,89.4,165d69d,"tree bounded to 40 ps: flat skew 98.0 ps at SS"
compact-3,2026-12-21,sou_top-compact,eco,41.2,0.0,6.9,0,0,986.3,89.4,165d69d,"a buffer before each partition's clock pin: flat skew 92.5 ps at SS, 54.8 ps at FF; global route +29.7 ps, no overflow"
release-1.2,2026-12-22,sou_slice-compact,signoff,30.3,0.0,3.9,0,0,4413.7,59.2,6543201,"make signoff SIGNOFF_FLAGS=--release from a fresh clone: SIGNOFF PASS; die 10,624 um2; DEF digest as the recorded run's"
release-1.2,2026-12-22,sou_admission-compact,signoff,60.0,0.0,7.8,0,0,491.0,58.8,6543201,"SIGNOFF PASS at --release; die 2,999 um2; shift setup +102.1 ps (rst_n to in_ready)"
release-1.2,2026-12-22,sou_top-compact,signoff,48.4,0.0,6.6,0,0,986.3,89.4,6543201,"SIGNOFF PASS at --release; die 345.6 x 172.8 um, 59,720 um2; drop 1.645% VDD, 1.866% VSS"
release-1.2,2026-12-22,sou_top-compact,flat,30.2,0.0,6.6,,,,,6543201,"flat timing of the compact variant, both modes at SS and FF: pass; crossings +163.7 ps and +36.3 ps; skew 97.4 ps SS, 59.2 ps FF"
release-1.2,2026-12-22,sou_top,signoff,41.4,0.0,4.3,0,0,951.0,75.6,6543201,"release 1.1 rebuilt in the same run: all four configurations SIGNOFF PASS at --release, DEF digests as release 1.1's record"
ci-1.2,2026-12-22,all,ci,,,,,,,,2152553,".ci/run in a fresh clone with an empty HOME: 33 passed, 0 failed, 576 s"
speed-1,2026-12-22,sou_slice-speed,route,27.7,0.0,10.9,0,0,,59.3,fcebccf,"first layout at 0.909 ns: SLVT 17.8% of 34,028 cells, hold buffers RVT; ECO stage found no failing endpoint"
speed-1,2026-12-22,sou_admission-speed,route,35.6,0.0,7.9,0,0,,58.8,fcebccf,"first layout at 0.909 ns: SLVT 5.7% of 3,390 cells"
speed-1,2026-12-22,sou_slice-speed,signoff,40.5,0.0,10.3,0,0,4431.7,59.3,fcebccf,"SIGNOFF PASS (--record); shift setup +368.1 ps; drop 0.873% VDD, 0.916% VSS; power 50.45 mW at TT"
speed-1,2026-12-22,sou_admission-speed,signoff,54.6,0.0,7.4,0,0,491.5,58.8,fcebccf,"SIGNOFF PASS (--record); shift setup +116.1 ps (rst_n to in_ready); drop 0.359% VDD, 0.287% VSS; power 32.66 mW at TT"
ci-1.3a,2026-12-22,all,ci,,,,,,,,697609d,".ci/run in a fresh clone with an empty HOME: 44 passed, 0 failed, 658 s (speed grade place, early, floorplan check and targets steps added)"
speed-top-1,2026-12-22,sou_top-speed,groute,35.2,0.0,10.3,0,,971.4,89.4,c3751d0,"first top of the grade on release 1.2's top flow: tree split below its root, flat skew at SS 88.0 ps on the flow's extraction (budget 90); SLVT 5.2% of 5,988 cells"
speed-top-1,2026-12-22,sou_top-speed,route,42.1,0.0,10.4,0,0,971.4,89.4,c3751d0,"ECO stage found no failing endpoint; sign-off drop at 236.4 mW 1.801% VDD, 2.043% VSS (fails 2%)"
speed-top-2,2026-12-22,sou_top-speed,groute,23.4,0.0,7.9,0,,978.7,89.4,03a92fd,"shared clock trunk and M8/M9 every 8.64 um: flat skew at SS 80.4 ps on the flow's extraction; SLVT 4.2% of 6,378 cells, 564 hold buffers (303 before)"
speed-top-2,2026-12-22,sou_top-speed,route,36.8,0.0,6.7,0,0,978.7,89.4,03a92fd,"ECO stage found no failing endpoint"
speed-top-2,2026-12-22,sou_top-speed,signoff,44.0,0.0,7.2,0,,978.7,89.4,03a92fd,"--only slack and --only power,ir (not a whole run): cpl_ready to u_fifo.rd_ptr_q[4] +44.0 ps, shift +598 ps; drop 1.753% VDD, 1.733% VSS at 236.4 mW; skew at SS 81.5 ps and FF 60.0 ps on sign-off's extraction"
speed-top-2,2026-12-22,sou_top-speed,signoff,44.0,0.0,7.2,0,0,978.7,89.4,af08159,"whole run, SIGNOFF PASS (--record): shift setup +598.0 ps; drop 1.753% VDD, 1.733% VSS; power 236.38 mW at TT with the partitions' own runs"
speed-top-2,2026-12-22,sou_top-speed,flat,40.4,0.0,5.8,,,,,af08159,"make flat-timing-speed on sign-off's extraction of all three levels, both modes at SS and FF: pass; crossings +119.3 ps and +50.2 ps; worst hold cpl_ready to u_merge.credit_q[0]; make clock-skew-speed 81.5 ps SS, 60.0 ps FF against 90"
ci-1.3,2026-12-22,all,ci,,,,,,,,27a7cbc,".ci/run in a fresh clone of the release commit with an empty HOME: 44 passed, 0 failed, 728 s (beside the release run)"
rel-1.3,2026-12-22,all,signoff,,,,,,,,27a7cbc,"make signoff SIGNOFF_FLAGS=--release in a fresh clone, empty build: 45 passed, 0 failed, 12838 s of steps; ten SIGNOFF PASS; DEF digests as recorded; make handoff 1466 s and handoff-eco 1082 s PASS 51 files; handoff-compact and handoff-speed not run"
rel-1.3-b,2026-12-22,all,signoff,,,,,,,,27a7cbc,"second release run, fresh clone on a new machine, empty build: make signoff SIGNOFF_FLAGS=--release 45 passed, 0 failed, 7275 s; ten SIGNOFF PASS; DEF digests as recorded; make handoff 574 s, handoff-compact 581 s, handoff-eco 607 s, handoff-speed 614 s, each PASS 51 files"
lp-slice-1,2026-12-23,sou_slice-lp,place,40.5,0.0,17.6,,,4168.7,56.8,bab0c83,"release 1.4's slice from the patched copy in release 1.2's outline (core width fixed); starting utilization 53.6%; gates 588.8 ps enable setup with ideal clocks"
lp-slice-1,2026-12-23,sou_slice-lp,clock,7.6,0.0,7.2,,,4369.9,58.7,bab0c83,"the gates' clock pins sit about 90 ps before their macros' pins, with a buffer on each gated net"
lp-slice-1,2026-12-23,sou_slice-lp,groute,12.3,0.0,8.5,0,,4454.1,59.6,bab0c83,""
lp-slice-1,2026-12-23,sou_slice-lp,route,5.4,0.0,9.7,,0,4491.1,59.9,bab0c83,"final and ECO stage on the flow's extraction; no endpoint fails, eco.def is final.def"
lp-adm-1,2026-12-23,sou_admission-lp,place,61.3,0.0,17.1,,,416.9,56.1,bab0c83,"release 1.4's admission from the patched copy in release 1.2's outline (core height fixed)"
lp-adm-1,2026-12-23,sou_admission-lp,clock,29.0,0.0,5.2,,,486.0,58.6,bab0c83,""
lp-adm-1,2026-12-23,sou_admission-lp,groute,21.2,0.0,8.1,0,,498.5,59.0,bab0c83,""
lp-adm-1,2026-12-23,sou_admission-lp,route,35.8,0.0,8.2,,0,498.5,59.0,bab0c83,"final and ECO stage on the flow's extraction; no endpoint fails"
lp-top-trunk,2026-12-23,sou_top-lp,route,52.7,0.0,6.7,0,0,973.4,89.4,bab0c83,"trial, not kept: the speed grade's trunk in LVT; make clock-skew-lp 85.4 ps at SS on the flow's extraction"
lp-top-1,2026-12-23,sou_top-lp,route,79.8,0.0,7.0,0,0,985.3,89.4,bab0c83,"release 1.2's top tree; make clock-skew-lp 86.1 ps at SS on the flow's extraction"
lp-slice-1,2026-12-23,sou_slice-lp,signoff,19.3,0.0,9.5,0,0,4491.1,59.9,039dc76,"whole run, SIGNOFF PASS (--record): shift setup +425.5 ps; 23.738 mW at TT over the traffic window (goal 27); drop 0.344/0.361%; faults write and read clock stopped caught"
lp-adm-1,2026-12-23,sou_admission-lp,signoff,58.3,0.0,7.4,0,0,498.5,59.0,039dc76,"whole run, SIGNOFF PASS (--record): shift setup +119.8 ps; 19.552 mW over the window (goal 22); drop 0.219/0.269%"
lp-top-1,2026-12-23,sou_top-lp,signoff,75.2,0.0,6.7,0,0,985.3,89.4,039dc76,"whole run, SIGNOFF PASS (--record): shift setup +678.3 ps; 116.62 mW over the window (goal 133) with the partitions' own runs; drop 0.847/0.962%"
lp-top-1,2026-12-23,sou_top-lp,flat,19.0,0.0,6.7,,,,,039dc76,"make flat-timing-lp on sign-off's extraction, both modes at SS and FF: pass; crossings +161.5 and +40.8 ps; make clock-skew-lp 87.4 ps SS, 59.3 ps FF; make port-clocks-lp 20 runs pass"
ci-1.4,2026-12-23,all,ci,,,,,,,,06dc2c7,".ci/run in a fresh clone of the release commit with an empty HOME: 59 passed, 0 failed, 713 s, beside the release run (039dc76, the same code: 59 passed, 696 s)"
rel-1.4,2026-12-23,all,signoff,,,,,,,,06dc2c7,"make signoff SIGNOFF_FLAGS=--release in a fresh clone, empty build: 60 steps passed, 9989 s (its summary counted 51); thirteen SIGNOFF PASS; DEF digests as recorded; make handoff 688 s, handoff-compact 700 s, handoff-lp 685 s, handoff-eco 704 s, handoff-speed 730 s, each PASS 51 files"
s8-slice-1,2026-12-23,sou_slice-slots8,synth,-186.7,-19311.5,,,,8166.2,,450c9b7,"eight slots from the third patch: 48,328 cells, 5,471 registers, area with macros; ideal clocks and wires by fan-out"
s8-slice-1,2026-12-23,sou_slice-slots8,place,41.5,0.0,18.9,,,7035.8,57.6,e8e7853,"core 174.96 x 92.88 um, starting utilization 53.4%; worst on the progress stage, stage 8 reductions +62.5 ps"
s8-slice-1,2026-12-23,sou_slice-slots8,groute,4.5,0.0,9.3,0,,7445.6,60.1,e8e7853,"stage 8 reductions lead the register paths: r9_full[4] +5.3 ps from the forwarded q_slot_first, behind a 44 ps hold buffer"
s8-slice-1,2026-12-23,sou_slice-slots8,route,6.1,0.0,8.1,,0,7446.3,60.1,e8e7853,"ECO stage +11.4 ps on the flow's extraction"
s8-slice-1,2026-12-23,sou_slice-slots8,signoff,20.1,0.0,7.5,0,0,7446.3,60.1,e8e7853,"whole run, not recorded: every check passes but record; shift setup +557.2 ps; 31.37 mW at TT over the traffic window (goal 39); drop 0.346/0.362%; mutants 26 of 30"
s8-slice-2,2026-12-23,sou_slice-slots8,signoff,,,,,,,,e8e7853,"trial: the slice's tree bounded to 15 ps of skew; ECO stage +17.3 ps, but the register spread stayed at 32 ps and the routed top's skew read 108.4 ps at SS on the flow's extraction, so the bound was not kept"
s8-adm-1,2026-12-23,sou_admission-slots8,place,46.3,0.0,17.2,,,416.5,55.9,e8e7853,"release 1.4's netlist in a strip of release 1.2's width, height from its cells: 18.576 x 162.0 um, 53.4%"
s8-adm-1,2026-12-23,sou_admission-slots8,groute,20.5,0.0,8.1,0,,496.9,58.8,e8e7853,""
s8-adm-1,2026-12-23,sou_admission-slots8,signoff,55.4,0.0,7.5,0,0,497.0,58.8,e8e7853,"whole run, not recorded: every check passes but record; shift setup +154.3 ps; 19.64 mW (goal 22); drop 0.232/0.225%"
s8-top-1,2026-12-23,sou_top-slots8,place,-123.3,-1156.6,40.4,,,934.5,85.2,e8e7853,"419.04 x 209.52 um; ideal clocks against the admission view's insertion delay on the ingress ports"
s8-top-1,2026-12-23,sou_top-slots8,clock,8.1,0.0,5.1,,,1020.5,85.3,e8e7853,"make clock-skew-slots8-cts: 101.2 ps at SS before routing, the admission late against u_slice1"
s8-top-1,2026-12-23,sou_top-slots8,groute,25.7,0.0,5.5,0,,1069.8,85.3,e8e7853,""
s8-top-1,2026-12-23,sou_top-slots8,signoff,30.5,0.0,4.3,0,0,1069.8,85.3,e8e7853,"whole run, not recorded: fails levels on the partitions' unrecorded verdicts; shift setup +641.6 ps; 147.5 mW (goal 181); drop 0.967/0.772%; 30.5 GB at its peak, 1,432 s"
s8-top-1,2026-12-23,sou_top-slots8,flat,20.1,0.0,4.3,,,,,e8e7853,"make flat-timing-slots8 on sign-off's extraction: pass; crossings +132.8 and +56.7 ps; make clock-skew-slots8 99.2 ps SS, 58.1 ps FF; port clocks 22 runs pass; scan 37 chains, 23,950 flops"
par-1,2026-12-23,all,layout,,,,,,,,e8e7853,"make signoff's side-by-side steps (ba9ef0e's scheme) on the 13 layouts of releases 1.1 to 1.4, three at a time, in a fresh clone of e8e7853: every DEF digest as recorded, 404 s against 813 s serially"
ci-1.5a,2026-12-23,all,ci,,,,,,,,ba9ef0e,".ci/run in a fresh clone with an empty HOME: 74 passed, 0 failed, 1,327 s of steps (22 min in all); the derivative's bench with mutants (825 s) started after release 1.1's (640 s)"
ci-1.5b,2026-12-23,all,ci,,,,,,,,632bd06,"the two benches with mutants first, five steps at a time: 74 passed, 1,644 s; make started the derivative's bench only after a pass through the whole list, about 790 s in"
ci-1.5c,2026-12-23,all,ci,,,,,,,,732fd24,"the derivative's copy made before the other steps: 74 passed, 0 failed, 921 s of steps, 925 s in all (release 1.1's top with mutants 634 s, the derivative's 920 s)"
ci-1.5d,2026-12-23,all,ci,,,,,,,,cbb15ff,".ci/run in a fresh clone with an empty HOME at the first pass's last commit: 74 passed, 0 failed, 976 s of steps, 979 s in all"
s8-slice-3,2026-12-23,sou_slice-slots8,signoff,20.1,0.0,7.5,0,0,7446.3,60.1,da3234c,"whole run again on the bench's final state and the pending rows: SIGNOFF OPEN (record pending), every figure as s8-slice-1; mutants 26 of 30; 1,091 s beside the admission, 9.0 GB in its largest process"
s8-adm-2,2026-12-23,sou_admission-slots8,signoff,55.4,0.0,7.5,0,0,497.0,58.8,da3234c,"whole run again: SIGNOFF OPEN (record pending), every figure as s8-adm-1; mutants 29 of 30; 557 s, 2.3 GB"
s8-top-2,2026-12-23,sou_top-slots8,signoff,30.5,0.0,4.3,0,0,1069.8,85.3,da3234c,"whole run again: SIGNOFF OPEN (levels and record pending), every figure as s8-top-1; mutants 29 of 30; 1,432 s, 30.5 GB in its largest process"
s8-adm-3,2026-12-23,sou_admission-slots8,signoff,58.3,0.0,7.4,0,0,498.5,59.0,0139836,"closure, release 1.4's strip placed again (DEF f1271da2): SIGNOFF PASS (--record); shift +119.8 ps; 19.62 mW; drop 0.220/0.269%; die 2,999.3 um2 of 3,000; 345 s, 2.3 GB"
s8-slice-4,2026-12-23,sou_slice-slots8,signoff,20.1,0.0,7.5,0,0,7446.3,60.1,0139836,"closure, the first pass's layout (DEF 788f2824): SIGNOFF PASS (--record); shift +557.2 ps; 31.37 mW; drop 0.346/0.362%; die 16,540.7 um2 of 16,550; 1,292 s, 9.5 GB"
s8-top-3,2026-12-23,sou_top-slots8,signoff,44.1,0.0,6.2,0,0,1011.9,85.2,0139836,"closure, LVT buffers before the slices' clock pins only (DEF 9bf5db88): SIGNOFF PASS (--record); shift +682.9 ps; 147.30 mW; drop 0.967/0.772%; die 87,797.3 um2 of 87,800; survivor proofs killed for memory at -j 8; 1,395 s, 30.5 GB"
s8-top-4,2026-12-23,sou_top-slots8,flat,20.1,0.0,6.3,,,,,0139836,"make flat-timing-slots8: pass; crossings +133.7 and +62.4 ps; make clock-skew-slots8 98.9 ps all pairs, 90.9 ps with paths at SS, 56.6 ps FF; before routing 96.0 and 94.4 ps"
