run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),note
001,rmx_lane_b,synthesis,-163,,,,,10442,"LVT and RVT only, by the synthesis estimate"
001,rmx_lane_b,synthesis,+2,,,,,10389,"LVT, RVT and SLVT, by the synthesis estimate; 8.0% SLVT"
002,rmx_lane_b,global placement,+35.3,0,+5.2,0,,11185,"outline 200.0 x 94.2 um"
002,rmx_lane_b,global placement,+10.7,0,-0.7,0,,11181,"outline 160.0 x 94.2 um"
003,oeta_rmx,global placement,-83.2,-8888,+20.1,0,,28482,"target density 0.42"
003,oeta_rmx,global placement,-41.3,-3280,-5.6,0,,28369,"target density 0.60"
004,oeta_rmx,global placement,-27.5,-468,-5.6,0,,28373,"core sized with scan flops, 292.7 x 146.3 um"
005,rmx_lane_b,global placement,+0.4,0,-5.9,,,10695,"24 programs a link; 22,230 cells at synthesis"
005,oeta_rmx,global placement,-31.9,-1322,-5.6,,,27824,"24 programs a link; 57.0% utilization flat"
006,rmx_lane_b,global placement,-4093.4,-64551,-5.9,,,,"chains stitched; 5 ns scan budgets in functional timing"
006,rmx_lane_b,global placement,-13.0,-23.9,-5.9,,,,"false path from scan_in; refused at 8 unconstrained SI endpoints"
006,rmx_lane_b,global placement,+2.6,0,+2.1,0,,10706,"five-cycle scan port paths, new synthesis"
006,oeta_rmx,global placement,-51.1,-7369,-5.6,0,,27837,"chains stitched; early sign-off passes but for the pending row"
007,rmx_lane_b,detailed route,+48.0,0,+13.4,0,0,10915,"first routed run; sign-off failed port buffers and TT clock slew"
007,rmx_lane_b,detailed route,+46.3,0,+14.5,0,0,10913,"SRAM clock buffers and port buffers; sign-off +52.4 ps setup, +14.4 ps hold"
008,oeta_rmx,detailed route,+63.0,0,+13.8,0,0,28152,"first routed run; finish failed the grid check (fillers on no supply)"
008,oeta_rmx,detailed route,+46.3,0,+11.3,0,0,28152,"supplies after the placed DEF, port and SRAM clock buffers; sign-off +50.0 ps setup, +12.1 ps hold"
009,rmx_lane_b,sign-off,+50.8,0,+6.5,0,0,4108,"whole sign-off (area: cells alone): fails ir 1.50%, mutants 83.3%, unread inputs, record; 35.9 mW"
010,oeta_rmx,sign-off,+51.8,0,+12.7,0,0,6275,"whole sign-off (area: top cells alone): fails grid and ir (no bumps), levels, record; structure and crossings then listed; 39.7 mW"
011,rmx_lane_b,detailed route,+32.7,0,+12.5,0,0,4071,"grid sized for drop (M5 at 1.8 um, straps over each SRAM); sign-off ir 0.30% VDD_B, 0.24% VSS"
012,oeta_rmx,detailed route,+44.3,0,+5.5,0,0,6276,"fixed outline 297.5 x 148.8 um, 54.3% flat; mesh under the bumps; sign-off ir VDD 1.43%, VDD_B 0.93%, VSS 1.21%"
013,rmx_lane_b,sign-off,+36.5,0,+11.7,0,0,4071,"whole sign-off with --record (area: cells alone): 27 passed; record failed on its now obsolete pending row; 35.9 mW; mutants 90%"
014,rmx_lane_b,sign-off,+36.5,0,+11.7,0,0,4071,"whole sign-off (area: cells alone): SIGNOFF PASS, 28 passed; mutants 90%, ir 0.30%, coverage 99.8% / 99.7%"
015,oeta_rmx,sign-off,+50.1,0,+7.7,0,0,6276,"whole sign-off with --record (area: top cells alone): SIGNOFF PASS, 29 passed; 75.6 mW with the partition; ir VDD 1.43%; mutants 96.7%"
016,oeta_rmx,detailed route,+39.0,0,+12.4,2,0,6180,"placement kept none of its timing buffers (both levels rebuilt): 42,585 cells, the partition +34.2/+10.1; not kept"
016,oeta_rmx,detailed route,+81.6,0,+9.3,,0,,"SRAMs one tree level earlier at both levels: the partition fell to +27.3; not kept"
016,oeta_rmx,detailed route,+47.7,0,+11.3,0,0,6258,"SRAMs one tree level earlier in the top alone: 43,660 cells, 1,149 hold buffers (63 at SRAM inputs); kept"
017,rmx_lane_b,sign-off,+36.5,0,+11.7,0,0,4071,"make signoff on a clean checkout of af50b92 with --record: SIGNOFF PASS, 26 passed (lock not applicable outside the working folder); layout equal to run 014; mutants 93.3%"
017,oeta_rmx,sign-off,+57.5,0,+13.2,0,0,6258,"the same run: SIGNOFF PASS, 28 passed, levels and goals included; 75.66 mW; ir VDD 1.42%; flat +30.9/+11.6; every project check passed"
019,rmx_lane_b,sign-off,+36.5,0,+11.7,0,0,4071,"release 1.0: make signoff --release on a clean checkout of 1565f4a: SIGNOFF PASS, 28 passed, lock and record included; layout equal to run 017"
019,oeta_rmx,sign-off,+57.5,0,+13.2,0,0,6258,"the same run: SIGNOFF PASS, 30 passed, lock, record, levels and goals included; every project check passed"
020,oeta_rmx,global route,,,,0,,,"the second global route of 1.0 repeated at 4 threads: 39 tracks after its first extra round, none at the end; M6 over lane A's banks 1 and 2"
021,rmx_lane_b,sign-off,+39.1,0,+11.7,0,0,4077,"release 1.1 ECO on 1.0's routed database: SIGNOFF PASS, 29 passed, frozen and goals included; 38 cells added, none moved, removed or resized; 91 nets rerouted"
021,oeta_rmx,sign-off,+57.5,0,+13.2,0,0,6266,"the same: SIGNOFF PASS, 30 passed, levels and goals included; 73 cells added, none moved, removed or resized; 131 nets rerouted; every project check passed on the ECO"
023,rmx_lane_b,sign-off,+39.1,0,+11.7,0,0,4077,"release 1.1: make signoff --release on a clean checkout of 9bd097b: rmx_lane_b_eco SIGNOFF PASS, 30 passed, lock, record and frozen included; layout equal to run 021; 1.0's partition again SIGNOFF PASS, 28 passed"
023,oeta_rmx,sign-off,+57.5,0,+13.2,0,0,6266,"the same run: oeta_rmx_eco SIGNOFF PASS, 31 passed, lock, record, frozen, levels and goals included; 1.0's top again SIGNOFF PASS, 30 passed; every project check passed on the ECO"
024,rmx_lane_b,power check,,,,,,4077,"release 1.1's layout, power alone: 35.91 mW; SRAM views 16.96, limits' SRAM figures 12.40, logic 6.55"
024,oeta_rmx,power check,,,,,,6266,"release 1.1's layout, power alone: 75.68 mW with the partition; top's SRAM views 16.94, logic 10.43"
025,oeta_rmx,placement,-35.5,-1503,,0,,,"lane A's placement by data flow, baseline of timing-driven placement alone: 9,509 placement buffers (7,818 in lane A)"
025,oeta_rmx,placement,-61.1,-2982,,0,,,"the CAM fenced west of its result SRAM: 9,939 placement buffers; not kept"
025,oeta_rmx,placement,-3200,,,6834,,,"the plan's order as fences: 11,684 placement buffers; not kept"
025,oeta_rmx,global route,+41.1,0,+5.4,,,6122,"scan chains in 5 um columns: hold buffers after the tree 1,079 to 789, scan wire 33,335 to 15,994 um (area after the tree); kept"
026,rmx_lane_b,clock tree,,,,,,,"SRAM gates as ICGx1 at the SRAM buffers' level: 385 ps edge at the macro clock pin, 1,791 hold buffers; ICGx4 one level higher 1,192; delay cells for hold 990; head gates split 855; kept"
026,rmx_lane_b,sign-off,+42.7,0,+9.1,0,0,4011,"first layouts with the clock gates: 18.63 mW; failed electrical (12 pins of the scan-enable net at 0.336 ns) and record"
026,oeta_rmx,sign-off,+40.5,0,+11.6,0,0,6094,"the same: 39.59 mW with the partition; failed frozen (601 pins moved), electrical (29 pins), levels and record"
026,rmx_lane_b,sign-off,+31.3,0,+10.9,0,0,4013,"top's pins from release 1.0's table, slew repair with a 10% margin at global route: electrical failed again (the net held constant)"
026,rmx_lane_b,sign-off,+31.3,0,+10.0,0,0,4014,"slew repair with scan_en and test_mode freed: SIGNOFF PASS with --record; flat timing +16.7 ps, under the 20 ps margin"
026,oeta_rmx,sign-off,+98.8,0,+12.0,0,0,6084,"the same: frozen and electrical passed; gatesim failed from random start 3 (an RTL assertion before reset); 39.64 mW"
026,rmx_lane_b,sign-off,+56.3,0,+8.7,0,0,4016,"partition's setup repaired to 30 ps at global route (74f3dc6): SIGNOFF PASS with --record, 28 passed; 18.64 mW; ir 0.21%; mutants 93.3%"
026,oeta_rmx,sign-off,+85.7,0,+10.9,0,0,6086,"the same, assertions after reset: SIGNOFF PASS with --record, 30 passed; 39.64 mW; ir VDD 0.84%; flat +44.7/+9.6; every project check passed"
027,rmx_lane_b,sign-off,+56.3,0,+8.7,0,0,4016,"release 1.2: make signoff --release on a clean checkout of 5132733: SIGNOFF PASS, 29 passed, lock, record and goals included; layout equal to run 026"
027,oeta_rmx,sign-off,+85.7,0,+10.9,0,0,6086,"the same run: SIGNOFF PASS, 31 passed, lock, record, frozen, levels and goals included; 39.64 mW; every project check passed"
028,rmx_lane_b,sign-off,+75.5,0,+14.5,0,0,4075,"release 1.3, first layouts with spares (21 groups) and chains stitched by gate: 28 passed, goals failed on cell area (4,075.3 against 4,074.3); 885 hold buffers against 1,365"
028,rmx_lane_b,sign-off,+71.9,0,+13.9,0,0,4040,"the partition's SRAM gates two levels up: SIGNOFF PASS, 28 passed; 539 hold buffers; 18.65 mW"
028,oeta_rmx,sign-off,+56.1,0,+10.4,0,0,6182,"top with 48 groups and its cells sized down above 35 ps: every check passed but record (figures moved); 39.66 mW; the spare check then failed on reach (32.0 um), so the fill was widened"
028,rmx_lane_b,sign-off,+61.9,0,+8.1,0,0,4069,"fill to 27 um from cells and 29 um from places near them, 28 groups (096341a): SIGNOFF PASS with --record, 28 passed; 18.76 mW; ir 0.15%; mutants 93.3%"
028,oeta_rmx,sign-off,+53.6,0,+12.5,0,0,6212,"53 groups (096341a): SIGNOFF PASS with --record, 30 passed, frozen, levels and goals included; 39.73 mW; ir VDD 0.87%; mutants 96.7%"
029,rmx_lane_b,sign-off,+61.9,0,+8.1,0,0,4069,"release 1.3: make signoff --release on a clean checkout of b4ce4f0: SIGNOFF PASS, 29 passed, lock, record and goals included; layout equal to run 028"
029,oeta_rmx,sign-off,+53.6,0,+12.5,0,0,6212,"the same run: SIGNOFF PASS, 31 passed, lock, record, frozen, levels and goals included; 39.73 mW; every project check passed"
030,rmx_lane_b,sign-off,+61.9,0,+8.1,0,0,4069,"release 1.4's ECO, changed nets routed as in the metal-only trial: SIGNOFF PASS rmx_lane_b_eco but for record; the router had rerouted 35 nets for 8 changed"
030,oeta_rmx,sign-off,+53.6,0,+12.5,0,0,6212,"ECO with lane A's indicator gated by the lane reset register: 28 passed; equiv and rtl failed on u_lane_a.u_ingest.error_1 and packet_bad"
030,rmx_lane_b,sign-off,+61.9,0,+8.1,0,0,4069,"ECO with every other wire held (04b7d02): SIGNOFF PASS with --record, 29 passed; 4 spares used, 8 nets rerouted; 18.76 mW"
030,oeta_rmx,sign-off,+53.6,0,+12.5,0,0,6212,"ECO with ingest's own reset term (04b7d02): SIGNOFF PASS with --record, 30 passed, frozen base layers, levels and goals included; 14 spares used, 34 nets rerouted; 39.73 mW"
031,rmx_lane_b,sign-off,+61.9,0,+8.1,0,0,4069,"release run of 198357b: SIGNOFF PASS rmx_lane_b (29 passed) and rmx_lane_b_eco (30 passed) under the release bars; layouts byte for byte as run 030"
031,oeta_rmx,sign-off,+53.6,0,+12.5,0,0,6212,"release run of 198357b: SIGNOFF PASS oeta_rmx (31 passed) and oeta_rmx_eco (31 passed, frozen base layers, levels and goals included); 474 and 497 project check lines passed, none failed; release 1.4"
032,rmx_lane_b,placement,-147.9,-23693,,,,3889,"release 1.4's RTL at 1.000 ns, ideal clocks (eb92e96): 470 failing endpoints, worst ingest header_base to info_pcr_value; lane select from the slot sample 268 endpoints at -147.2"
032,oeta_rmx,placement,-422.8,-5248,,,,5900,"release 1.4's RTL at 1.000 ns, ideal clocks (eb92e96): 162 failing endpoints, worst reset synchronizer to spare clock-gate enables (unbuffered reset fanout); lane A at most -29.6"
033,rmx_lane_b,placement,-17.5,-21.6,,,,3765,"RTL cuts at 2452543, ideal clocks: 6 endpoints under 20 ps, worst slot sample to the lane select; RTL frozen"
033,oeta_rmx,placement,-135.4,-3231,,,,5708,"RTL cuts at 2452543, ideal clocks: 43 endpoints under 20 ps, worst b_isolate to offer_key_b clamps (layout), RTL paths above -20"
034,rmx_lane_b,sign-off,+98.8,0,+6.8,0,0,4071,"release 1.5 layouts at 1.000 ns (e5611c9, clean clone, --record): SIGNOFF PASS 28 passed; 19.36 mW; SLVT 2.2%; 488 hold buffers"
034,oeta_rmx,sign-off,+50.6,0,+8.7,0,0,6120,"release 1.5 layouts at 1.000 ns (e5611c9, clean clone, --record): SIGNOFF PASS 30 passed, 504 project check lines passed; 41.47 mW; skew 46.1 ps; 204 input-port hold buffers against 70 (pending)"
035,rmx_lane_b,release,+98.8,0,+6.8,0,0,4071,"release run of 5fcd4ca (release 1.5): SIGNOFF PASS 29 passed under the release bars; layouts of run 034"
035,oeta_rmx,release,+50.6,0,+8.7,0,0,6120,"release run of 5fcd4ca (release 1.5): SIGNOFF PASS 31 passed under the release bars, 504 project check lines passed; input-port hold buffers 204 against 70 stay in signoff/pending"
036,rmx_lane_b,slack,+68.9,0,+13.2,0,,,"mended RTL, finishing hold repair (f177d78): --only slack,clocks,electrical,routing PASS; whole run not made"
036,oeta_rmx,slack,+80.4,0,+3.0,0,,,"mended RTL, finishing hold repair at 11 ps (f177d78): --only slack,electrical,routing PASS; hold under the 5 ps goal; whole run not made"
036,oeta_rmx,slack,+80.4,0,+6.6,0,,,"finishing hold margin 14 ps (8fda4ad): --only slack PASS; whole run not made"
037,rmx_lane_b,signoff,+68.9,0,+13.2,0,0,4017,"whole run with --record on the layouts of run 036 (cc9d21d): SIGNOFF PASS 28 passed; power 24.03 mW on the window, drop 0.30%"
037,oeta_rmx,signoff,+80.4,0,+6.6,0,0,6119,"whole run with --record on the layouts of run 036 (cc9d21d): SIGNOFF PASS 30 passed; power 52.38 mW on the window, drop 1.07%; 533 project check lines passed; input-port hold buffers 260 against 70 stay in signoff/pending"
