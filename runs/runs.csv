run,date,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cells,area um2,note
tile-1,2026-12-25,71e1e49-dirty,histogram_tile,synthesis,,,,,,16647,2520.1,first synthesis at SS; 4915 registers; estimate meets 941.176 ps with 13 ps to spare
tile-2,2026-12-25,71e1e49-dirty,histogram_tile,detailed placement,271.0,0.0,-9.8,,,17021,2928.0,ideal clocks; 740 taps besides; 58.7% of the core; 8 chains of 614 or 615; no SLVT
top-1,2026-12-25,71e1e49-dirty,rasterizer,detailed placement,-136.4,-2063.1,5.5,,,40278,5886,timing-driven global placement added 16240 buffers; broadcast merge misses; see runs/top-1.rst
top-2,2026-12-25,71e1e49-dirty,rasterizer,synthesis,,,,,,20336,47380.8,6839 registers; area includes the 16 SRAMs (44688 um2); estimate misses 941.176 ps by 11 ps at hist_tready
top-3,2026-12-25,71e1e49-dirty,rasterizer,detailed placement,98.9,0.0,23.2,,,30793,5097.7,ideal clocks; plain global placement then repair after the stitch; 13.7% SLVT; chains 2962 to 3072 and 1181; see runs/top-1.rst
top-4,2026-12-25,71e1e49-dirty,rasterizer,detailed placement,77.1,0.0,18.7,,,30382,5099.4,RTL of the broadcast and buffer revised (20331 cells from synthesis); worst path local read register to broadcast merge; 10.4% SLVT; chains 2962 to 3072 and 1181
tile-3,2026-12-25,71e1e49-dirty,histogram_tile,detailed placement,279.0,0.0,-9.8,,,17028,2937.6,scan_en freed from case analysis for repair so that it gets its buffer tree (123 buffers; 4 levels); same scripts run in plain OpenROAD too
top-5,2026-12-25,71e1e49-dirty,rasterizer,detailed placement,48.7,0.0,18.7,,,30525,5166.7,as tile-3 (scan_en tree 681 buffers); worst path SRAM read to MBIST fail flag; an estimate on the SRAM's typical view; 8.0% SLVT
tile-4,2026-12-25,50d06df-dirty,histogram_tile,GDS,140.0,0.0,9.8,0,0,17639,3075,first routed tile; tree 4 levels LVT from the southwest pin; quick sign-off fails port_buffers on 9 ports; see runs/tile-4.rst
tile-5,2026-12-25,50d06df-dirty,histogram_tile,GDS,161.6,0.0,12.1,0,0,17872,3065.3,buffer at every port; hold margin 15 ps; quick sign-off passes slack electrical clocks (155 ps mean arrival at SS and 9 ps skew); 0.7% SLVT
top-6,2026-12-25,50d06df-dirty,rasterizer,GDS,-160.7,-66271.4,5.4,0,,42078,,first own trunk: 9 LVT stages; tile pins at 390 to 405 ps; registers up to 687 ps; rst_n paths miss; see runs/top-6.rst
top-7,2026-12-25,50d06df-dirty,rasterizer,GDS,-40.9,-918.7,9.0,0,,41863,,4 SLVT trunk stages up to 200 um; taps for registers gates and SRAM gates; delay buffers; tile pin slew 112 ps at SS
top-8,2026-12-25,50d06df-dirty,rasterizer,GDS,42.9,0.0,3.9,0,,39322,,tile taps; reset input delays without tree latency; top hold margin 4 ps; 5136 hold buffers
top-9,2026-12-25,50d06df-dirty,rasterizer,GDS,53.9,0.0,7.6,0,,43436,,delay cells allowed for hold and late gates moved up: 9155 hold buffers; both taken back
top-10,2026-12-25,50d06df-dirty,rasterizer,GDS,-135.5,-4150.2,-3.6,0,,39964,,balance to the latest group with the tiles; repair_design on global routes added 4050 buffers on long wires
top-11,2026-12-25,50d06df-dirty,rasterizer,GDS,20.1,0.0,2.0,0,0,36074,5598.0,no repair_design on global routes; quick sign-off passes slack electrical clocks; insertion 480 ps and skew 85 ps at SS with the tiles; farthest tile pin 288 ps; 8.8% SLVT
signoff-tile,2026-12-25,75c54f9,histogram_tile,sign-off,161.6,0.0,12.1,0,0,17872,3065.3,SIGNOFF PASS; IR 0.287%; power 7.75 mW; mutants 29/30 and 20/20; see runs/signoff-1.rst
signoff-top,2026-12-25,75c54f9,rasterizer,sign-off,20.1,0.0,2.0,0,0,36074,,SIGNOFF FAIL: ir 3.41% (limit 2.0%), crossings (reset bypass), levels; flat insertion 493 ps and skew 92 ps; see runs/signoff-2.rst
top-12,2026-12-25,8014acc,rasterizer,GDS,8.5,0.0,7.8,0,0,38246,5742.2,M8 and M9 mesh of 2 um pairs at 6.25 um; IR 1.18% VDD and 1.22% VSS before the ECO; ECO stage adds 2717 hold buffers; see runs/top-12.rst
signoff-tile-2,2026-12-25,8014acc,histogram_tile,sign-off,161.6,0.0,12.1,0,0,17872,3065.3,SIGNOFF PASS on the RTL of 751d137; layout of signoff-tile unchanged; see runs/signoff-3.rst
signoff-top-2,2026-12-25,8014acc,rasterizer,sign-off,21.2,0.0,7.6,0,0,38246,5742.2,SIGNOFF PASS; IR 1.22%; power 89.9 mW; mutants 96.7% and 90%; flat insertion 517 ps and skew 92 ps at SS; RTL freeze at 751d137; see runs/signoff-3.rst
signoff-clean,2026-12-25,2f54bc6,both,sign-off,21.2,0.0,7.6,0,0,38246,5742.2,make signoff on a clean clone: same DEF at both levels; SIGNOFF PASS tile and top; self-test IR and own checks pass; 100 minutes; see runs/signoff-3.rst
top-13,2026-12-26,e231cf2,rasterizer,GDS,25.4,0.0,8.9,0,0,34970,5508.2,SRAM taps on the column nodes and a 90 ps lead; 3366 hold cells (6682 before); sign-off setup +37.8 and hold +8.6 ps; flat skew 122.0 ps at SS fails the 100 ps target; see runs/top-13.rst
top-14,2026-12-26,69694cd,rasterizer,GDS,17.8,0.0,8.8,0,0,34263,5486.2,M7 pairs at 9.432 um with a pair on every tile's middle; top IR 1.22% -> 0.80%; per instance 0.75% to 1.08%; see runs/top-14.rst
top-15,2026-12-26,69694cd-dirty,rasterizer,GDS,12.1,0.0,8.5,0,0,34222,5482.8,clock taps of a column 6 um apart and delay buffers 1.5 um apart; column node spots 4.15 -> 3.27 mV; self-test IR 0.98%; see runs/top-14.rst
tile-6,2026-12-26,3b18354-dirty,histogram_tile,GDS,161.6,0.0,12.3,0,0,17874,3065.1,2 sites of padding around clock cells; tile IR 1.81 -> 1.87 mV; taken back
top-16,2026-12-26,3b18354,rasterizer,GDS,12.3,0.0,7.0,0,0,40311,6037.5,lead 55 ps with SRAM taps on the band nodes on the new grid: 9279 hold buffers; see runs/top-13.rst
top-17,2026-12-26,619ceca,rasterizer,GDS,22.4,0.0,8.0,0,0,41116,5848.6,delay cells HB1-HB4xp67 free for hold repair: 9403 hold cells at less area
top-18,2026-12-26,a697e5e,rasterizer,GDS,37.1,0.0,5.2,0,0,38044,5732.2,SRAM taps on the column nodes with a 60 ps lead: 6084 hold cells; flat skew 114.0 ps fails; sign-off electrical fails on 95 scan enable pins (415 ps slew); IR 0.80%; self-test IR 0.92%
top-19,2026-12-26,a697e5e-dirty,rasterizer,GDS,69.8,0.0,4.6,0,0,36870,5663.6,ECO hold margin 3 ps: 4910 hold cells; sign-off hold +8.0 ps
top-21,2026-12-26,c45b003,rasterizer,GDS,18.6,0.0,7.4,0,0,40726,5826.2,lead 40 ps; ECO repairs slew with the test pins free; sign-off slack and electrical pass; flat skew 88.0 ps at SS; IR 0.80%; self-test IR 0.92%; see runs/top-13.rst
signoff-4-tile,2026-12-26,0529c85,histogram_tile,sign-off,161.6,0.0,12.1,0,0,17872,3065.3,make signoff on a clean clone: SIGNOFF PASS; layout equal to tile-5; see runs/signoff-4.rst
signoff-4-top,2026-12-26,0529c85,rasterizer,sign-off,2.2,0.0,7.2,0,0,40726,5826.2,make signoff on a clean clone: SIGNOFF PASS recorded; IR 0.80%; self-test IR 0.92%; power 93.9 mW; mutants 100% and 100%; flat skew 88.0 ps; 115 minutes; see runs/signoff-4.rst
release-tile,2026-12-26,0529c85,histogram_tile,release,161.6,0.0,12.1,0,0,17872,3065.3,signoff run --release: SIGNOFF PASS with lock and record; see runs/signoff-4.rst
release-top,2026-12-26,0529c85,rasterizer,release,2.2,0.0,7.2,0,0,40726,5826.2,signoff run --release: SIGNOFF PASS with lock and record (30 passed); see runs/signoff-4.rst
top-22,2026-12-26,dce9b94,rasterizer,GDS,42.2,0.0,8.9,0,0,43526,6113.7,tree balanced on global routes with a fine delay buffer: 9115 hold cells; sign-off slack +51.7 and +8.8 ps; see runs/top-22.rst
top-23,2026-12-26,ebbd385,rasterizer,GDS,33.8,0.0,3.1,0,0,37707,5637.1,hold repair only where an end misses the margin: 3297 hold cells; sign-off slack +52.6 and +0.8 ps; flat skew 79.1 ps at SS
top-24,2026-12-26,10ebf75,rasterizer,GDS,53.2,0.0,3.2,0,0,37175,5626.3,scan chains by clock group: 2352 hold cells; sign-off hold fails by 11.0 ps from scan_in[1] (port reference with one corner)
top-25,2026-12-26,10ebf75-dirty,rasterizer,GDS,79.8,0.0,-0.9,0,0,37136,5623.7,clock trim by threshold flavours after routing (slow corner): flow skew 73.5 -> 54.6 ps; 2313 hold cells
top-26,2026-12-26,10ebf75-dirty,rasterizer,GDS,53.5,0.0,2.2,0,0,37078,5620.2,clock trim on the fast corner with a 25 ps lead: flow skew 92.5 ps; 2255 hold cells; taken back
top-27,2026-12-26,10ebf75-dirty,rasterizer,GDS,5.2,0.0,3.2,0,0,34945,5459.9,SRAM lead 60 ps with the trim and a fast-corner hold pass: 119 hold cells; the pass took a port buffer down to a delay cell (setup +5.2 ps)
top-28,2026-12-26,10ebf75-dirty,rasterizer,GDS,37.4,0.0,3.2,0,0,34869,5493.7,delay cells for hold repair only and setup-critical cells kept in the fast pass: 191 hold cells; sign-off slack +39.9 and +0.2 ps; flat skew 83.1 ps
top-29,2026-12-26,b48a0a8,rasterizer,GDS,52.3,0.0,3.2,0,0,34716,5503.8,trim at the tree stage too: 174 hold cells; sign-off hold fails by 0.7 ps at a scan hop
top-30,2026-12-26,c903e0e,rasterizer,GDS,52.3,0.0,5.2,0,0,34756,5506.2,ECO hold margin 5 ps: 214 hold cells; sign-off run stopped with hold 0.0 ps in mbist; flow against sign-off hold over all endpoints measured
top-31,2026-12-26,2f86b63,rasterizer,GDS,52.3,0.0,7.9,0,0,34924,5515.9,ECO hold margin 8 ps: 382 hold cells; release 1.1 candidate; see runs/signoff-5.rst
signoff-5-tile,2026-12-26,2f86b63,histogram_tile,sign-off,161.6,0.0,12.1,0,0,17872,3065.3,make signoff on a clean clone: SIGNOFF PASS with lock; layout equal to tile-5; see runs/signoff-5.rst
signoff-5-top,2026-12-26,2f86b63,rasterizer,sign-off,54.5,0.0,3.5,0,0,34924,5515.9,make signoff on a clean clone: SIGNOFF PASS recorded; 382 hold cells; IR 0.80%; self-test IR 0.95%; power 94.1 mW; flat skew 80.5 ps; see runs/signoff-5.rst
release-1.1-tile,2026-12-26,2f86b63,histogram_tile,release,161.6,0.0,12.1,0,0,17872,3065.3,signoff run --release: SIGNOFF PASS with lock and record (28 passed)
release-1.1-top,2026-12-26,2f86b63,rasterizer,release,54.5,0.0,3.5,0,0,34924,5515.9,signoff run --release: SIGNOFF PASS with lock and record (30 passed)
eco1-1,2026-12-26,02f784a,rasterizer,ECO 1 stage,52.1,0.0,8.2,,0,35160,,first whole ECO stage on release 1.1's final database: 63 cells of the change and 173 of repair; config_count[0] moved one row by repair_design; flow's extraction; see runs/eco1.rst
eco1-2,2026-12-26,02f784a,rasterizer,ECO 1 stage,52.2,0.0,8.2,,0,35160,5532.9,release cells locked before repair: none moved or resized; 458 nets rerouted; byte-identical in a clean clone of 3781b14; see runs/eco1.rst
eco1-3,2026-12-26,02f784a,rasterizer,sign-off without function,,,,,,35160,,equiv rtl crossings pass; frozen fails on an exception for fillers that sign-off does not count; see runs/eco1.rst
eco1-4,2026-12-26,398d536,rasterizer,sign-off,43.5,0.0,7.5,0,0,35160,5532.9,every layout logic and timing check passes; design gatesim mutants power ir fail on a bench that reached inside the design in 17 runs; see runs/eco1.rst
eco1-5,2026-12-26,7be2699,rasterizer,sign-off,43.5,0.0,7.5,0,0,35160,5532.9,whole run with --record on the ECO layout after the bench moved to the ports: SIGNOFF PASS 30 checks; see runs/eco1.rst
signoff-6-tile,2026-12-26,7be2699,histogram_tile,sign-off,161.6,0.0,12.1,0,0,17872,3065.3,make signoff on a clean clone: SIGNOFF PASS with lock; layout equal to release 1.1; see runs/signoff-6.rst
signoff-6-eco1,2026-12-26,7be2699,rasterizer,sign-off,43.5,0.0,7.5,0,0,35160,5532.9,make signoff on a clean clone: ECO 1 SIGNOFF PASS recorded (30 checks); 236 cells added; IR 0.80%; self-test IR 0.95%; power 94.1 mW; flat skew 80.5 ps; see runs/signoff-6.rst
release-1.2-tile,2026-12-26,7be2699,histogram_tile,release,161.6,0.0,12.1,0,0,17872,3065.3,signoff run --release: SIGNOFF PASS with lock and record (28 passed)
release-1.2-eco1,2026-12-26,7be2699,rasterizer,release,43.5,0.0,7.5,0,0,35160,5532.9,signoff run --release on ECO 1's configuration: SIGNOFF PASS with lock and record (31 passed)
power-1,2026-12-27,working tree,rasterizer,sign-off slack and electrical,44.5,0.0,3.0,0,0,36028,5521.4,revision B RTL on release 1.2's flow; flow setup 45.2 and hold 8.1 ps; flow against sign-off endpoint slack measured; via resistances found equal; see runs/power-1.rst
power-1-tile,2026-12-27,working tree,histogram_tile,GDS,171.0,0.0,12.4,0,0,17099,3018.4,drain through a read multiplexer; outline 99.792 x 49.950 um re-derived at 58% and 1:2
power-2,2026-12-27,working tree,rasterizer,GDS,-44.4,-44.4,8.2,0,0,35713,5505.9,swap stage before the ECO: the ECO's slew repair buffered 11 long wires of weaker drivers; see runs/power-1.rst
power-3,2026-12-27,working tree,rasterizer,GDS,-25.5,-112.3,8.2,0,0,35716,,swap after the ECO; M7 straps from the tile pitch; the ECO's slew repair after its setup repair cost a spine path 78 ps
power-4,2026-12-27,working tree,rasterizer,GDS,33.1,0.0,8.2,0,0,35716,5509.3,the ECO repairs setup after slew; swap 5532 cells; the last hold pass took a swapped scan_out path from 50 to 33 ps
power-5,2026-12-27,59ae2af,rasterizer,GDS,48.0,0.0,10.1,0,0,36056,5529.8,the last hold pass keeps cells on paths under 60 ps in any mode; ECO hold margin 10 ps; SLVT 729 of 36056; rebuilt by signoff-7
power-5-signoff-tile,2026-12-27,59ae2af,histogram_tile,sign-off,62.9,0.0,11.9,0,0,17099,3018.4,make signoff on a clean clone: SIGNOFF FAIL on IR (VSS 0.43% against 0.4%) and a pending row's key; power 5.12 mW; see runs/power-1.rst
power-5-signoff-top,2026-12-27,59ae2af,rasterizer,sign-off partial,34.7,0.0,6.1,0,0,36056,5529.8,same run stopped after the top's timing and power checks; own cells' leakage 2.316 mW; see runs/power-1.rst
power-6,2026-12-27,working tree,rasterizer,GDS,32.9,0.0,10.1,0,0,35191,,tile M5 straps every 2.7 um: tile IR 0.27% and 0.24%; the ECO had read the worst hist_tready path at +50.4 ps
power-7,2026-12-27,98e4a88,rasterizer,GDS,46.7,0.0,10.1,0,0,35166,5537.4,constraints read after extraction in the ECO and final stages; SLVT 440 of 35166; rebuilt by signoff-7
signoff-7-tile,2026-12-27,98e4a88,histogram_tile,sign-off,54.6,0.0,11.9,0,0,17117,3020.1,make signoff on a clean clone: SIGNOFF OPEN with only the die-area goal at the re-derived outline; IR 0.27%; power 5.12 mW; see runs/signoff-7.rst
signoff-7-top,2026-12-27,98e4a88,rasterizer,sign-off,33.9,0.0,7.3,0,0,35166,5537.4,same run: SIGNOFF FAIL on IR (feed points of release 1.x's die); power 72.7 mW; leakage 2.29 mW; flat shift setup -9.7 ps on the reset into a tile; see runs/signoff-7.rst
power-8,2026-12-27,5f9dedf,rasterizer,GDS,46.7,0.0,10.1,0,0,35166,5537.4,the swap stage leaves the 23 cells driving the tiles' rst_n pins; feed points for the new die
power-9,2026-12-27,working tree,rasterizer,GDS,47.9,0.0,10.1,0,0,35875,,stages on routed wires take OpenROAD's extraction; sign-off (slack and electrical) +47.9 ps and +9.5 ps; flow and sign-off parasitics equal at every endpoint; see runs/power-1.rst
power-10,2026-12-27,working tree,rasterizer,GDS,26.5,0.0,5.2,0,0,35206,,setup margins 30 ps and ECO hold margin 5 ps; sign-off +28.8 ps and +5.2 ps; the top's own leakage 2.303 mW against power-8's 2.294
power-11,2026-12-27,working tree,rasterizer,GDS,40.8,0.0,5.2,0,0,35206,,setup margins 48 ps and ECO hold margin 5 ps; sign-off +47.9 ps and +5.2 ps; the top's own cells 11.80 mW with 2.320 mW of leakage
signoff-8a-tile,2026-12-27,1955ea2,histogram_tile,sign-off,54.6,0.0,11.9,0,0,17117,3020.1,make signoff on a clean clone: SIGNOFF OPEN with only the die-area goal; IR 0.27%; power 5.12 mW; see runs/signoff-8.rst
signoff-8a-top,2026-12-27,1955ea2,rasterizer,sign-off,33.9,0.0,7.3,0,0,35166,5537.4,same run: SIGNOFF OPEN with only the die-area goal and levels; power 72.7 mW; leakage 2.29 mW; IR 0.77%; own checks pass; 699 hold cells
signoff-8b-tile,2026-12-27,3dac875,histogram_tile,sign-off,54.6,0.0,11.9,0,0,17117,3020.1,make signoff on a clean clone after the extraction change: SIGNOFF OPEN with only the die-area goal; see runs/signoff-8.rst
signoff-8b-top,2026-12-27,3dac875,rasterizer,sign-off,47.9,0.0,5.2,0,0,35206,5477.3,same run: SIGNOFF OPEN with only the die-area goal and levels; power 72.8 mW; leakage 2.32 mW; IR 0.84%; 250 hold cells; the hold-cell path-cut self-test failed on its fault and was fixed
signoff-9-tile,2026-12-28,c242a5f,histogram_tile,sign-off,54.6,0.0,11.9,0,0,17117,3020.1,configuration of dc95240 in the working checkout: SIGNOFF OPEN with only the die-area and power goals; power 6.34 mW over the steady window; IR 0.30%; see runs/signoff-9.rst
signoff-9-top,2026-12-28,c242a5f,rasterizer,sign-off,33.2,0.0,5.2,0,0,35625,5545.6,same run: SIGNOFF OPEN with only the die-area and power goals and levels; power 84.4 mW over the steady window; IR 0.90%; self-test 138.8 mW 1.23%; 509 hold cells; mutants 28 of 30
