run,date,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cells,area um2,note
tile-1,2026-12-25,71e1e49-dirty,histogram_tile,synthesis,,,,,,16647,2520.1,first synthesis at SS; 4915 registers; estimate meets 941.176 ps with 13 ps to spare
tile-2,2026-12-25,71e1e49-dirty,histogram_tile,detailed placement,271.0,0.0,-9.8,,,17021,2928.0,ideal clocks; 740 taps besides; 58.7% of the core; 8 chains of 614 or 615; no SLVT
top-1,2026-12-25,71e1e49-dirty,rasterizer,detailed placement,-136.4,-2063.1,5.5,,,40278,5886,timing-driven global placement added 16240 buffers; broadcast merge misses; see runs/top-1.rst
top-2,2026-12-25,71e1e49-dirty,rasterizer,synthesis,,,,,,20336,47380.8,6839 registers; area includes the 16 SRAMs (44688 um2); estimate misses 941.176 ps by 11 ps at hist_tready
top-3,2026-12-25,71e1e49-dirty,rasterizer,detailed placement,98.9,0.0,23.2,,,30793,5097.7,ideal clocks; plain global placement then repair after the stitch; 13.7% SLVT; chains 2962 to 3072 and 1181; see runs/top-1.rst
top-4,2026-12-25,71e1e49-dirty,rasterizer,detailed placement,77.1,0.0,18.7,,,30382,5099.4,RTL of the broadcast and buffer revised (20331 cells from synthesis); worst path local read register to broadcast merge; 10.4% SLVT; chains 2962 to 3072 and 1181
tile-3,2026-12-25,71e1e49-dirty,histogram_tile,detailed placement,279.0,0.0,-9.8,,,17028,2937.6,scan_en freed from case analysis for repair so that it gets its buffer tree (123 buffers; 4 levels); same scripts run in plain OpenROAD too
top-5,2026-12-25,71e1e49-dirty,rasterizer,detailed placement,48.7,0.0,18.7,,,30525,5166.7,as tile-3 (scan_en tree 681 buffers); worst path SRAM read to MBIST fail flag; an estimate on the SRAM's typical view; 8.0% SLVT
