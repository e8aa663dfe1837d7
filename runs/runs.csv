run,date,commit,stage,lanes,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
place-01,2026-12-23,a53c05d+,place,10,,,-1.11,-77.25,-0.357,565,,capture channel under soft blockage; seed 1; u_regs.step to lane term fails
place-02,2026-12-23,a53c05d+,place,10,136233,2571281,-0.24,-0.76,-0.48,871,,capture channel under soft blockage; seed 2
place-03,2026-12-23,a53c05d+,place,10,136178,2571101,-0.48,-4.05,-0.35,175,,capture channel under soft blockage; seed 3
place-04,2026-12-23,a53c05d+,place,10,136184,2571606,-0.045,-0.10,-0.34,465,,capture channel open; seed 1; kept
place-05,2026-12-23,a53c05d+,place,10,135930,2568990,-0.03,-0.07,-0.42,561,,capture channel open; seed 2
place-06,2026-12-23,a53c05d+,place,10,136251,2571678,-0.02,-0.02,-0.43,302,,capture channel open; seed 3
place-07,2026-12-23,a53c05d+,global place,10,,,,,,,,lane regions; HPWL 11.78 m against 6.01 m; detailed placement 9540 sites short; dropped
place-08,2026-12-23,a53c05d+,place,10,134083,2552081,0.00,0.00,-0.36,480,,repair_timing before detailed placement; channel blocked; not kept
place-09,2026-12-23,abcfb47,place,10,136304,2573001,-1.932,-4.87,-0.376,113,,flow as kept; clk -0.32 from u_regs.gain; apb_rst_n to apb_pready fails by constraint
cts-01,2026-12-23,abcfb47,cts,10,139737,2629064,-1.680,-3.25,0.100,,,clk +0.02; hold repaired at both corners; apb_rst_n to apb_pready fails by constraint
route-01,2026-12-23,abcfb47,route,10,139874,2637688,-1.664,-3.22,0.073,185,0,extracted; clk +0.12; no antenna; IR drop 1.85% at 0.47 W of default activity
synth-08,2026-12-23,abcfb47,synthesis,8,105300,1458715,,,,,,trial synthesis at 8 lanes; LANES set to 8
place-10,2026-12-23,4011fab,place,8,115563,2251252,-0.936,-1.30,-0.356,565,,reset bound stops at register reset pins; worst path TAP_INDEX to the tap read mux and back
cts-02,2026-12-23,4011fab,cts,8,117595,2288334,-0.020,-0.02,0.100,,,
route-02,2026-12-23,4011fab,route,8,117841,2285580,0.000,0.00,0.076,542,0,first full sign-off run on this layout (signoff-01); stopped in drc after 21 checks passed
place-11,2026-12-24,15d2149,place,8,115577,2274300,-0.094,-0.13,-0.422,573,,tap read registered per lane; GAIN and STEP copies beside their users
cts-03,2026-12-24,15d2149,cts,8,118353,2313235,-0.020,-0.02,0.100,,,
route-03,2026-12-24,15d2149,route,8,118601,2314397,0.000,0.00,0.064,442,0,RTL freeze; sign-off slack -0.242 ns at slow on 13 endpoints (signoff-02); stopped after the routing and macros checks passed
cts-04,2026-12-24,551e2f2,cts,8,118482,2317485,-0.015,-0.02,0.100,,,setup repair margin 0.3 ns
route-04,2026-12-24,551e2f2,route,8,119065,2320306,0.000,0.00,0.006,456,0,sign-off slack 36 of 36 in both modes and corners (signoff-03)
closure-01,2026-12-24,8f40602+,route,8,119065,2320306,0.000,0.00,0.006,456,0,outline frozen in the settings; final.def identical to route-04; figures from the old route report (router's own extraction at nominal capacitance)
closure-02,2026-12-24,8f40602+,eco,8,119579,2324047,0.000,0.00,0.102,456,0,extraction as sign-off's and ECO stage (hold aim 0.05 ns): 519 hold buffers; flow +0.114/+0.102 ns against sign-off +0.114/+0.101 (so-02)
closure-03,2026-12-24,8f40602+,eco,8,118237,2314696,0.000,0.00,0.088,452,0,setup margin 0.1 ns; SRAM clocks two tree levels up; lane hand-off registers at their adders; setup +0.028 ns at slow from capture SRAM read
closure-04,2026-12-24,8f40602+,eco,8,118518,2314554,0.000,0.00,0.053,414,0,SRAM read registers at their pins; hold margin 0.07 ns; the ECO stage found nothing below its aims; sign-off +0.307/+0.053 ns (so-04) and 119.7 mW (so-04p)
closure-05,2026-12-24,8f40602+,eco,8,118518,2314554,0.000,0.00,0.053,414,0,fresh folder: final.def identical to closure-04; 10.1 minutes from netlist to GDS and timing reports; an idle ECO now reuses the routed extraction
route-05,2026-12-24,80a405f,eco,8,118271,2317381,0.000,0.00,0.061,536,0,fresh clone with an empty build folder; lane sums as packed words; flow +0.339/+0.061 ns equal to sign-off; SIGNOFF OPEN on rtl only (signoff-05)
route-06,2026-12-24,b120ecc,eco,8,118547,2323452,0.000,0.00,0.100,385,0,per-pair clones and tap read registers in generate blocks; flow +0.309/+0.100 ns; SIGNOFF PASS (signoff-06); release 1.0.1
eco1-01,2026-12-24,4843bf4+,eco1,8,119417,2333566,0.000,0.00,0.100,,0,ECO 1 on route-06: 1034 patch cells; 593 removed; none moved; chains 821-822; flow +0.030/+0.100 ns after repair on extraction; equivalent to the patched RTL
eco1-02,2026-12-24,feeeed1+,eco1,8,119415,2333684,-0.092,-0.09,0.100,,0,whole chains traced through inverter pairs; one repair round at 0.0 ns margin; a new gate placed 230 um from its driver and load
eco1-03,2026-12-24,feeeed1+,eco1,8,119652,2335748,0.167,0.00,0.100,,0,20 centring passes before legalisation and repair margin 0.2 ns; 1698 cells added against the goal of 1551; dropped
eco1-04,2026-12-24,fe5d0a2,eco1,8,119423,2333745,0.058,0.00,0.100,,0,second repair round on extraction at 0.05 ns margin; 1469 added; 593 removed; chains 821-822; equivalent to the patched RTL; release 1.1 layout
route-07,2026-12-25,760946f,final,8,118286,2314542,0.032,0.00,0.070,319,,release 1.1's RTL with the clip counters in the sources; flow +0.032/+0.092 ns; power-01 120.4 mW
route-08,2026-12-25,fd83df2,final,8,110240,2241817,0.272,0.00,0.061,359,,registers that load once a sample behind their own gates; 96545 synthesised cells; starting utilisation 60.9%; power-02 92.3 mW; equivalent to the RTL
route-09,2026-12-25,f83526f,final,8,111082,2250261,0.251,0.00,0.094,,,root buffers of clk and apb_clk at their pins; views check 15 faults of 2.1 to 2.4 ps (958 on release 1.1's views)
spares-01,2026-12-25,851fbd9+,final,8,111990,2286335,0.072,0.00,0.093,371,0,spare groups with one tie-low each; ECO stage aimed at zero setup slack and left lane 0's tap read gate enable at +0.072 ns; apb_clk root buffer inserted by the clock stage
route-10,2026-12-25,06bdfb2,final,8,112479,2285087,0.303,0.00,0.089,,0,spare groups with a tie-low for every eight inputs; ECO stage aims at 0.25 ns setup: 792 cells added on extraction
eco2-01,2026-12-25,152aacb,eco,8,112479,2285087,0.303,0.00,0.089,,0,ECO 2 on route-10 in metal only: 11 spare cells connected, 0 cells added removed moved or resized; fill with the timed keep-out (1122 nets); grounded fill bound +0.185 ns; equivalent to ECO 2's RTL
grade-01,2026-12-25,72c4277+,place,8,111252,2260850,-1.012,-115.23,-0.291,834,,7.0 ns trial of the merged RTL: synthesis and placement; the 512-word memory reads and one frequency-loop product fail
grade-02,2026-12-25,72c4277+,final,8,115173,2309523,-0.645,-73.34,0.078,,,7.0 ns with constraints by grade: memory reads 0.56 to 0.65 ns short after routing; the ECO stage mends nothing
grade-03,2026-12-25,3527072,final,8,115082,2301095,0.268,0.00,0.081,,,two-cycle memory reads: every class meets after routing; placed -3.975 ns on the capture read enable behind size-1 buffers
grade-04,2026-12-25,3527072+,final,8,117358,2329004,0.267,0.00,0.091,632,,setup repair before detailed placement: placed +0.227 ns and every class met; shift +0.540 ns
grade-05,2026-12-25,3527072+,fill,8,117358,2329004,0.267,0.00,0.091,,,fill with no timed keep-out drawn as grounded metal: func +0.267 to +0.104 ns and shift +0.540 to +0.325 ns; largest loss 0.296 ns sets the guard at 0.35 ns
route-11,2026-12-26,b007927,final,8,117358,2329004,0.266,0.00,0.053,,0,release 3.0 in the release clone: signoff-143-01 at 7.0 ns and signoff-13 at 8.0 ns (setup +1.236 ns); final.def the same as the flow run of 1f9b96d in a working tree; views check passes (views-30)
route-12,2026-12-26,da977a7,final,8,113756,2308723,0.495,0.00,0.065,81,0,release 3.1 (bridge copy of the core reset never reset) in the release clone: signoff-143-02 at 7.0 ns and signoff-14 at 8.0 ns (setup +1.465 ns); the ECO stage found nothing to mend
