run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
01-trial-synthesis,4e8d135,synthesis,,,,,,81487,1060830,PIXEL_CYCLES 4 5 6 within 1%; 4 chosen
02-floorplan-placement,e4d71b9,placement,-0.096,-0.895,,0,,90353,1203069,density 0.70; read registers held at SRAM pins; overflow from a global route before the tree
03-clock-trees,c323052,cts,0.19,0,0.10,,,83205,1132692,clk tree over the strip; 4 delay cells at the s_axil_aclk root; hold cells 732 (1 on the crossings) against 1264 (574) without them
04-routing,c323052,route,0.47,0,,0,0,84006,1138647,router's derating on Metal2/4/5; 0 overflow on the first route and 1 edge over the derated capacity after repair; 82 nets given diodes
05-first-signoff,c323052,signoff,0.392,0,0.070,0,0,83999,1138647,whole run: timing layout LVS power 78.5 mW and drop 0.47% pass; bench regs run and the reset bypass from synthesis fail; DRC extra sets 0 and 4 stopped after two hours
01b-trial-synthesis-freeze,0cc2efa,synthesis,,,,,,72772,963949,frozen RTL; PIXEL_CYCLES 4 5 6 within 1%
06-signoff-pass,e2b8763,signoff,0.309,0,0.022,0,0,83737,1131030,SIGNOFF PASS; 78.5 mW; drop 0.46%; extra DRC rule sets not run
07-layout-review,6dffe0c,signoff-timing,0.233,0,0.072,0,,,,"LEF via resistances in the estimates and setup/hold repair on extracted wires after routing; hold +0.022 -> +0.072 (--only slack,electrical)"
08-release-1.0,df9d972,signoff,0.233,0,0.072,0,0,83910,1136408,SIGNOFF PASS from a clean checkout; 78.6 mW; drop 0.45%; views within 10 ps of the block (24 ps on the run-06 views)
09-release-1.1,5747df5,signoff,0.356,0,0.089,0,0,75016,1064309,82 group clock gates; 61.9 mW against at most 65; RTL frozen at 47630b6; proved equal to release 1.0 with the gates as enables
10-release-1.2-eco,b484568,signoff,0.353,0,0.090,0,0,75188,1067138,functional ECO on release 1.1 for CTRL.UNIFORMITY_MIN; 230 cells added and 58 removed; none moved; 503 nets rerouted; 62.0 mW
13-release-2.2-power,4956cca,signoff,0.058,0,0.108,0,0,86564,1175049,power plan: 343 bits behind clock gates and reworked selects; 79.16 mW against a 74.0 mW goal (open); SIGNOFF OPEN with the power goal alone; lock and record passed
14-release-2.2-grade-limits,6051156,signoff,0.058,0,0.108,0,0,86564,1175049,release 2.2's layout at the 150 MHz grade's limits: SIGNOFF PASS psoct_engine_150 (30 passed) in make signoff and --release; psoct_engine_150_lp OPEN with its 74 mW goal alone
15-release-3.0-compact,b27d42f,signoff,0.071,0,0.104,0,0,85656,1162579,"compact derivative 3,843.84 x 960.12 um (79.9% of the grade's die): SIGNOFF PASS psoct_engine_150_compact (30 passed) in make signoff and --release; 78.23 mW; 3.369 m of wire; release 2.2's layout SIGNOFF PASS psoct_engine_150 in the same run"
16-release-4.0-deep,9bafb6c,signoff,0.072,0,0.095,1,0,87707,1198502,"deep-range derivative 4,821.12 x 1,213.38 um (2,048-bin lines; five 1024x64 SRAMs on a two-cycle read): SIGNOFF PASS psoct_engine_150_deep (30 passed) in make signoff; 85.36 mW against 85.5; 3.624 m of wire; one Metal2 gcell edge over derated capacity at global route; release 2.2 and compact layouts with the figures and pictures of run 15"
17-release-4.1-line-start,53ecba4,signoff,0.075,0,0.105,1,0,85423,1169470,"release 4.1: line start takes CTRL in the cycle after the port takes its start bin (start tags in the skid buffer); 0.15 ns of clock-pin skew in the inter-clock constraints; three layouts rebuilt: SIGNOFF PASS psoct_engine_150, _compact and _deep with --release after the record rows were renewed; 78.40 / 78.11 / 83.80 mW"
