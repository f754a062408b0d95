run,commit,netlist,outline_um,stage,wns_core_ps,wns_rx_ps,wns_hclk_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
s1,f45967c,first full RTL,,synthesis,-166,-179,-385,,,,,133639,18963,,no clock gating; crossings unconstrained
s2,c0ee225,first full RTL,,synthesis,-55,,,,,,,134385,18996,,crossings bounded; reset to m_axis_tvalid worst
s3,3c1706f,core apart,,synthesis,-25,,,,,,,104753,16638,,1954 clock gates over 22135 register bits
p1,3c1706f,s3,460 x 102.06,global placement,-140,,,-6937,,0.099,,104753,,70,before repair; release_lane to write_data
p2,3c1706f,s3,460 x 102.06,detailed placement,,,,,,,,,,77,failed DPL-0033: endcaps under the regfile gap blockages
p3,76f148f,s3,520 x 115.02,placement repair,33,121,461,0,,0.099,,,,60,chains cut by x; scan_out[3] at -168 before repair
s4,d014a44,lane buffer and fixes,,synthesis,-19,,,,,,,112589,18454,,hash slice 64; posted writes on
p4,d014a44,s4,520 x 115.02,detailed placement,-303,-27,692,-58710,,0.099,,,,63,before repair; writer word to words_left
p5,d014a44,s4,520 x 115.02,placement repair,30,124,571,0,,0.099,,128939,,63,ideal clocks; scan and clock gates in; SLVT 6.2%
s5,d1b074f,dual-issue writers,,synthesis,-2,,,,,,,120498,20105,,2234 clock gates over 25526 register bits
p6,20177fc,s5,520 x 115.02,placement repair,-205,101,508,-1329,,,,,,67,over the 65% bound; rejoin compare last_released to later_than_last
p7,20177fc,s5,545 x 122.04,placement repair,-191,49,550,,,,,137441,,60.5,same path; SLVT 0% with every repair step reading the cells left out
s6,3b56185,three head slots,,synthesis,-65,,,,,,,134974,22739,,third slot and record set; rejoin compare registered
p8,3b56185,s6,545 x 122.04,placement repair,-173,26,515,,,,,,,65.5,over the 65% bound; release loop from the registered leave
s7,a2076ec,late select,,synthesis,-81,-3,,,,,,141777,23417,,release terms computed both ways; backed out
p9,a2076ec,s7,570 x 127.44,placement repair,-316,98,592,,,,,,,61,worse: release_lane to the front_leaving copy; backed out
p10,d7496e3,s6,570 x 127.44,placement repair,-255,39,541,-2559,,,,152695,,59.9,release loop discard_lane to release_lane; SLVT 0%; floorplan check 59 of 59
p11,d975080,release loop copy,570 x 127.44,placement repair,-22,98,606,-42,,,,135607,,,own copy of the leave for the release rule; pairwise queue compares
r1,fc221e9,s6,570 x 127.44,detailed route,-183,,,,,13780,859,,,63.7,no skew bound first (618 ps); -max_skew 70 gave 62 ps; overflow M6 7546 M4 3756 M2 2353; extraction refused the faults
r2,fc221e9,s6,626.94 x 139.32,detailed route,-113,,,,,3598,1853,,,,53% outline; violations on M4 at the regfile pin edges; nets left open
r3,fc221e9,s6,626.94 x 139.32,detailed route,-27,,,,,1341,3062,,,,regfile gap 3 to 18 um; violations moved to the other side's regfiles
d1,fc221e9,r3,626.94 x 139.32,detailed route,,,,,,,3191,,,,spread off track: no gain
d2,fc221e9,r3,626.94 x 139.32,detailed route,,,,,,,3145,,,,vias kept in the M4 pins: no gain; marker repair left 3136
p12,493eb99,frozen RTL,626.94 x 139.32,placement repair,-9,70,333,-9,12,,,,,,frozen RTL; release loop closed
r4,493eb99,frozen RTL,626.94 x 139.32,final,-47,,,,,1379,3110,175666,29623,52.4,GRT repair slack; tree 59 ps skew; GDS streamed with the violations left (route and final hooks as committed in c3bc81b)
p13,d162c08,frozen RTL,623.538 x 138.78,placement repair,-87,58,581,-454,12,,,,,,53% outline of r4; the rejoin compare's 64-bit ripple misses
r5,d162c08,frozen RTL,623.538 x 138.78,final,-70,,,,,1196,2839,173221,29587,52.9,GRT repair slack; tree skew 63 ps; nets left open at regfile pins; GDS streamed
p14,d162c08,rejoin compare as byte tree,623.538 x 138.78,placement repair,-124,63,354,-1862,12,,,,,,release loop then misses; backed out
r5x,d162c08,frozen RTL,623.538 x 138.78,sign-off timing,-24,,,,6,,,173221,29587,52.9,extracted; func at SS for setup and SS TT FF for hold; 32 slew misses on the scan enable tree
p15,5768b59,frozen RTL,623.538 x 138.78,placement repair,-50,,,-428,,,,,,,controllers under the clock pins; SI paths timed in the flow; RVT and LVT repair stops on the release loop
r6,5768b59,frozen RTL,623.538 x 138.78,final,3,,,0,2,1463,0,,,53,regfile view copy: route closes with no violation; flow extraction; tree builder's latest sink 381 ps core and 392 ps rx (593 and 600 in r5)
r6b,fea5dc2,frozen RTL,623.538 x 138.78,final,11,,,0,11,1463,0,178222,29741,53.05,timing ECO on the routed design (one round); flow extraction; 4595 hold buffers for the 5 ps margin
c1,fea5dc2,r6b,623.538 x 138.78,clock tree,,,,,,,,,,,clock wires estimated as M5: tree unchanged; repair_clock_tree on the route: skew 157 to 143 ps by its count and hold -4 ps; not taken
c2,fea5dc2,r6b,623.538 x 138.78,clock tree,,,,,,,,,,,sink clusters of 30 within 40 um: latest sink 401 ps against 381; not taken
c3,fea5dc2,r6b,623.538 x 138.78,clock tree,,,,,,,,,,,BUFx8 to BUFx16f and a 80 ps slew aim: latest sink 361 ps against 381 with 74 ps at registers; not taken
p16,6ed9a41,frozen RTL,623.538 x 138.78,placement repair,-51,,,-537,,,,,,,repair price of area ten times the default: no gain; taken back
p17,59d3701,frozen RTL,623.538 x 138.78,placement repair,44,,,0,,,,165143,,,SLVT in the repair: 40445 cells resized; 8.6% SLVT
r7,59d3701,frozen RTL,623.538 x 138.78,final,23,,,0,10,1427,0,177748,29454,52.71,SLVT in repair; placement +29.9 ps; ECO one round; flow extraction; 11.23% SLVT
e1,5c11ada,r7,623.538 x 138.78,test-mode ECO,10,,,,-3.4,,0,,,,trial: shift and capture rounds on r7's routed design at a 5 ps hold margin; 8080 hold buffers; own timing; shift FF hold -3.4 ps left
e2,c640926,r7,623.538 x 138.78,test-mode ECO,11,72,397,0,0.15,,0,186890,30173.5,53.56,trial (make test-mode-eco): 10 ps hold margin; 9119 hold buffers; own timing meets every mode at SS and FF; not in the layout make builds
k1,dce2fd9,frozen RTL,623.538 x 138.78,clock trial,26,120,542,0,-147,,0,,,,trial (scratch flow copy; r7's placement): scan_clk's own route; own timing; shift insertion 584 and 620 ps; shift hold -147 ps at the hclk domain's held outputs
k2,dce2fd9,frozen RTL,623.538 x 138.78,clock trial,39,122,526,0,-126,,0,,,,trial (scratch; 4 threads): k1 with the select gates in SLVT; far test_mode pins and scan ports buffered; tree without BUFx4; func core insertion 400 ps
k3,6bf00b7,frozen RTL,623.538 x 138.78,clock trial,49,121,466,0,-127,,0,180720,30134.7,53.51,make clock-trial: k2 with the tree from BUFx12f to BUFx24; insertion 406 and 418 ps; skew 103 and 54 ps; own timing
k4,6bf00b7,frozen RTL,623.538 x 138.78,test-mode rounds,48,122,466,0,8.5,,0,188226,30720.4,54.20,make clock-trial: k3 then the shift and capture rounds (10 ps hold margin; 7506 hold buffers); own timing meets every mode at SS and FF
c4,6bf00b7,frozen RTL,623.538 x 138.78,clock tree,,,,,,,,,,,clock trial's tree step with sink clusters of 40 within 60 um (CTS_ARGS on the command line): 14 levels; core 445 ps and 109 ps of skew at the tree against 401 and 98 for k3; not taken
c5,6bf00b7,frozen RTL,623.538 x 138.78,clock tree,,,,,,,,,,,clock trial's tree step with 100 um between buffers: 14 levels; core 417 and 80 ps; rx 436 and 93 ps against 430 and 63 for k3; not taken
c6,6bf00b7,frozen RTL,623.538 x 138.78,clock tree,,,,,,,,,,,clock trial's tree step with a slew aim of 80 ps at the registers: core_clk 11 levels; 367.6 ps of insertion and 93.9 ps of skew (registers 308.8 to 367.6 ps; timer flops 274 to 278 ps); rx_clk 417.3 and 81.5 ps; 65 ps of slew at a register; a lead for the next pass
c7,6bf00b7,frozen RTL,623.538 x 138.78,clock tree,,,,,,,,,,,as c6 with a slew aim of 120 ps: core_clk 369.6 and 95.5 ps; rx_clk 422.8 and 86.0 ps; no gain over c6
k5,204bc7a,frozen RTL,623.538 x 138.78,test-mode rounds,16,120,408,0,7.45,,0,182839,30347.5,53.76,make clock-trial: k3 with a slew aim of 80 ps and the timer flops delayed (two and one BUFx4); insertion 384 and 409 ps; skew 80.2 and 69.4 ps; shift 546 and 572 ps; 4373 hold buffers; own timing meets every mode at SS and FF
k6,ea414a5,frozen RTL,623.538 x 138.78,test-mode rounds,27,105,418,-5.82,-2.04,,0,180165,30262.9,53.66,make clock-trial with the trees' upper nets on M6 and M7 (set_routing_layers -clock): insertion 372 and 413 ps; skew 65.3 and 67.8 ps; shift 535 and 579 ps; 8635 hold buffers; own timing meets every mode but shift at FF (mac inputs into lane fronts' in_data; -2.04 ps on 3 ends)
w2,dce2fd9,frozen RTL,623.538 x 138.78,sign-off,23,128,562,,-208,,0,177748,29454,52.71,whole sign-off on r7 with the constraints of 5c11ada (-j 12; 6 h 9 min): SIGNOFF FAIL; ir (VDD 10.83% at the data_high regfiles) and clocks (78.6 ps clock slew at TT; scan_en samplers) failed; slack and electrical open
a1,af7c433,clock selects as cells (359dc13),623.538 x 138.78,routed + timing rounds,,,,-2776.8,,,0,,,,test clock point and routes; tree BUFx12f-24 with 60 ps slew aim; M7 straps 5.4 um; own timing: shift setup -1388 ps at the scan_en samplers; 160 clock pins over 60 ps at TT; insertion 371.0 and 426.1 ps
a2,f8419e8,clock selects as cells (359dc13),623.538 x 138.78,routed + timing rounds,,,,0,,,0,,,,macro clock pins behind own buffers; scan_en route to the samplers; own timing met in every mode at SS and FF; insertion 356.3 and 412.9 ps; sign-off ir and electrical passed (partial run)
a3,0aaf078,lane front change (ded46d4),623.538 x 138.78,routed,,,,,,,0,,,,same flow on the new netlist; insertion 348.8 and 390.7 ps; skew 52.3 and 35.0 ps; final database lacks the timing rounds (overtaken by a pin script change)
e1,0aaf078,a3 placement,623.538 x 138.78,clock tree,,,,,,,,,,,slew aim 50 ps: core 333.1 (skew 39.4) and rx 403.3 (48.4) ps at the tree step; not taken
e2,0aaf078,a3 placement,623.538 x 138.78,clock tree,,,,,,,,,,,root BUFx24 and 70 um between tree cells: 405.1 and 472.0 ps; not taken
e3,0aaf078,a3 placement,623.538 x 138.78,clock tree,,,,,,,,,,,slew aim 40 ps: 354.7 and 396.0 ps; not taken
e5,6bc3b68,a3 placement,623.538 x 138.78,clock tree,,,,,,,,,,,scripted trunk with the builder finding its roots: 16 levels; 417.2 and 454.6 ps; not taken
e6,6bc3b68,a3 placement,623.538 x 138.78,clock tree,,,,,,,,,,,scripted trunk with tap and gated nets listed: gated branches unbalanced; core 165 to 504 ps; not taken
a4,86ddcae,lane front change (ded46d4),623.538 x 138.78,routed + timing rounds,,,,0,,,0,,,,own timing met in every mode at SS and FF; insertion 348.7 and 390.8 ps; skew 52.2 and 35.0 ps; shift round 5357 hold buffers; capture round none
a5,5bf2430,lane front change (ded46d4),623.538 x 138.78,routed + timing rounds,20.6,74.8,514.6,0,13.05,,0,184578,30536.0,53.99,scan port buffers kept; own timing met in every mode at SS and FF; insertion 364.0 and 392.5 ps; skew 69.3 and 37.3 ps; shift round 5285 and capture round 3499 hold buffers
a6,ea62ab4,lane front change (ded46d4),623.538 x 138.78,routed + timing rounds,25.5,73.9,511.4,0,13.14,,0,184135,30427.6,53.86,test_mode tree kept at x4; own timing met in every mode at SS and FF; insertion 353.4 and 392.6 ps; skew 58.8 and 36.6 ps; shift round 5300 and capture round 3534 hold buffers
sa5,ffb553f,a5,623.538 x 138.78,sign-off (partial),,,,,,,,,,,signoff --only clocks ir electrical slack on a5: slack and ir pass (open-item rows only); electrical 3 slew pins on one test_mode net (358.7 ps against 320); clocks audits not ended when the pass closed
sa6,4ac38a6,a6,623.538 x 138.78,sign-off (partial),37.9,,,,11.2,,,,,,signoff --only electrical slack ir on a6: all pass but for open-item rows with nothing under them; setup +37.9 ps and hold +11.2 ps worst; VDD drop 2.48% and VSS 2.23%
sa5c,ffb553f,a5,623.538 x 138.78,sign-off (partial),,,,,,,,,,,clocks check of the partial run on a5 (12211 s): trees and port skew pass; slew 64.3 ps at 1 of 41950 register clock pins at TT
a7,cb47cc3,lane front change (ded46d4),623.538 x 138.78,routed + timing rounds,,,,0,,,0,,,,working tree of cb47cc3 before the M6/M7 rule for clock nets into gates; ten leaf buffers moved beside their sinks; no register clock pin over 50 ps at TT (own reading); insertion 374.4 and 391.0 ps; skew 78.4 and 38.0 ps; shift round 4650 and capture round 3165 hold buffers
a8,cb47cc3,lane front change (ded46d4),623.538 x 138.78,routed + timing rounds,32.3,93.0,481.4,0,6.7,,0,180063,30048.2,53.41,a7 with the clock nets into clock gates on M6 and M7; own timing met in every mode at SS and FF (hold +6.7 ps in shift at FF); insertion 360.8 and 393.4 ps; skew 66.6 and 37.6 ps; shift round 4500 hold buffers and capture round none; no register clock pin over 50 ps at TT (own reading)
sa8,cb47cc3,a8,623.538 x 138.78,sign-off (partial),44.2,,,,3.3,,,,,,signoff --only electrical slack ir clocks on a8: all pass; setup +44.2 ps and hold +3.3 ps worst (shift at FF); clock slew at most 42.4 ps at TT; VDD drop 2.41% and VSS 2.22%
sa8l,cb47cc3,a8,623.538 x 138.78,sign-off (partial),,,,,,,0,180063,30048.2,53.41,signoff --only drc lvs routing placement grid parasitics corners power macros on a8: all pass; power 273.3 mW at TT on ipv4_line
w3,2d0808f,a8 (rebuilt),623.538 x 138.78,sign-off (whole),44.2,,,,3.3,,0,180063,30048.2,53.41,make signoff from a clean checkout and an empty build folder: layout and views equal to a8; SIGNOFF FAIL with gatesim failed (registers run in shift on the scanned netlist) and 28 checks passed; own clock measurement fails on insertion
t1,8757ac8 and uncommitted,repaired RTL in part,623.538 x 138.78,sign-off (partial),18.1,,,,9.6,,,,,,hash slice 72; status register; rejoin bound clear; admission count; signoff --only slack electrical: pass
t2,cdbcf1a,all seven repairs,623.538 x 138.78,sign-off (partial),11.3,,,,7.3,,,,,,make route at eight threads from an empty build folder (design area 45507 um2 at 54% in the router log); signoff --only slack electrical: pass; views of f15b9d2 built from it
w4,614b29e,all seven repairs (t2 rebuilt),623.538 x 138.78,sign-off (whole),11.3,,,,7.3,,0,179954,,53.98,make signoff SIGNOFF_THREADS=12 from a clean checkout and an empty build folder (114 min): views equal; SIGNOFF FAIL with 27 passed and rtl ERROR (the synthesis inside it was killed for memory while a test run shared the machine) and gatesim failed (registers run in shift on the scanned netlist); own clock measurement fails on insertion
w6,7881fce,all seven repairs (t2 rebuilt),623.538 x 138.78,sign-off (whole; stopped),,,,,,,0,,,,make signoff SIGNOFF_THREADS=12 from a clean checkout and an empty build folder; stopped after 25 checks (1 h) once its mutants check showed survivors 5 and 102 alive: 24 passed with views equal and rtl 6 of 6; gatesim open (registers run in shift on the scanned netlist); mutants 93.3% and 90.0% by the main testbench (survivors 5 9 99 102); the timing audits did not run
w7,1c001f5,all seven repairs (t2 rebuilt),623.538 x 138.78,sign-off (whole),11.3,,,,7.3,,0,179954,30530.8,53.98,make signoff SIGNOFF_THREADS=12 from a clean checkout and an empty build folder (2 h 51 min): views equal; SIGNOFF OPEN with 28 passed and gatesim open (registers run in shift on the scanned netlist); mutants 96.7% and 95.0% (survivors 9 99); own clock measurement fails on insertion
t3,uncommitted,queue rule (6881cfa with reserve_lane still on queue_state),623.538 x 138.78,route,13.9,,,0,13.2,,,,,53,make route at eight threads; setup and hold from the router's last round under func.sdc (design area 45093 um2)
t4,uncommitted,queue rule with the first pair written in the release cycle,623.538 x 138.78,route,-100.7,,,-9326.7,10.0,,,,,54,make route at eight threads; the release rule to release_lane (-99.8 ps) and the bank grant to the macro data pins (-84.2 ps) failed; the launch was dropped (runs/queue_rule.rst)
t5,6881cfa,queue rule,623.538 x 138.78,route,13.9,,,0,13.2,,,,,53,make route handoff at eight threads in a clean clone; views of 6f2e220 built from it
w8,e8d281e,queue rule (t5 rebuilt),623.538 x 138.78,sign-off (whole),16.0,,,,-1.7,,0,178629,30427.5,53.86,"make signoff SIGNOFF_THREADS=12 from a clean checkout and an empty build folder (3 h 1 min; a first attempt was killed for memory after 22 minutes while the Murphi models shared the machine): views equal; SIGNOFF FAIL with 26 passed, slack failed on hold in shift at FF (-1.7 ps, 3 lane input endpoints) and gatesim open (registers run in shift); mutants 96.7% and 95.0% (survivors 10 99); own clock measurement fails on insertion"
h1,uncommitted,queue rule,623.538 x 138.78,route,11.3,,,0,-4.7,,0,,,53,make route at eight threads; scan_clk buffered at its pin and at double spacing; rounds extract without -for_timing and still choose port references on no wires; hold own timing at FF in shift; shift insertion 480.4 and 523.6 ps (runs/layout_t6.rst)
h2,uncommitted,queue rule,623.538 x 138.78,route,7.7,,,0,,,0,,,53,as h1 with the scan_clk route 0.16 um wide on M6 and M7; shift insertion 482.4 and 530.9 ps; not taken
h3,uncommitted,queue rule,623.538 x 138.78,route,,,,,,,,,,,as h1 without the double spacing; shift insertion 498.6 and 555.6 ps; func rx 395.4 ps
h4,uncommitted,queue rule,623.538 x 138.78,route,11.3,,,0,10.5,,0,,,53,as h1 with extract_parasitics -for_timing ahead of the constraints in the rounds; setup from the router's last round; hold own timing at FF (shift worst); its DEF equals t6's
t6,fc1ae28,queue rule,623.538 x 138.78,route,11.3,,,0,10.5,,0,176358,30089.4,53.46,make route handoff at eight threads in a clean clone; DEF equal to h4's; views of c8f0626 built from it; shift insertion 480.4 and 523.6 ps (runs/layout_t6.rst)
w9,029ed2f,queue rule (t6 rebuilt),623.538 x 138.78,sign-off (whole),20.1,,,,8.4,,0,176358,30089.4,53.46,"make signoff SIGNOFF_THREADS=12 from a clean checkout and an empty build folder (3 h 17 min): views equal; SIGNOFF OPEN with 27 passed and gatesim open (registers run in shift); slack passes, hold +9.7 ps in shift at FF; mutants 96.7% and 95.0% (survivors 10 99); own clock measurement fails on insertion (shift 480.4 and 523.6 ps)"
