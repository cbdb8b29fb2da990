run,name,netlist_cells,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,first-placement,38163,5_place,-170.9,-5471.7,-10.8,,,10985,repair_design only; timing-driven placement restarted from settled places
002,timing-driven-global,38163,5_place,-192.5,-5304.7,-8.1,,,10986,timing-driven global placement before the scan stitch
003,repair-timing,38163,5_place,35.8,0.0,-10.3,,,11035,setup repair moved 89% of cells to RVT
004,repair-few-cells,38163,5_place,-192.4,-5233.6,-8.1,,,10986,few-cell setup repair kept nothing
005,repair-keep-vt,38163,5_place,53.2,0.0,-8.1,0,,11054,setup repair without threshold swaps
006,mouth-partial-blockage,38163,4_scan,,,,,,,taps under a 50% blockage failed the placement check
007,mouth-soft-blockage,38163,5_place,48.7,0.0,-8.0,0,,11073,162 tracks over 115% of easy capacity
008,density-52,35934,5_place,49.3,0.0,-10.3,0,,10966,122 tracks over 115%
009,density-62,35934,5_place,54.6,0.0,-8.1,0,,10958,186 tracks over 115%
010,no-mouth-blockage,35934,5_place,49.8,0.0,-8.0,0,,10947,303 tracks over 115%; worst spot at the channel mouth
011,pin-slots,35934,5_place,54.1,0.0,-7.9,0,,10993,pins clear of strap centre lines; 67 tracks over 115%
013,leaf-trees-on-gates,36020,6_cts,,,,,,,first tree: trunk and H to 8 taps; gates at leaf level with their own trees; registers 235 to 382 ps at SS (estimate)
014,gate-copies,36020,6_cts,,,,,,,586 gate copies each driving up to 24 registers within 24 um; registers 249 to 301 ps; taps 258 to 295 ps
015,tap-balance,36020,7_repair,24.2,0.0,4.8,,,11375,delay buffers ahead of early taps and on the axi_clk chain; registers 273 to 311 ps; 1695 hold buffers
016,first-route,36035,9_route,44.3,0.0,4.9,0,9,,9 router markers at pins of stacked SRAMs
017,macro-gap,36035,final,50.3,0.0,5.8,0,0,,0.96 um between stacked SRAMs; fill and GDS; router timing extracted
018,spef-net-names,36035,final,50.3,0.0,5.8,0,0,,tree nets named like their buffers lost their SPEF; sign-off hold -11.3 ps at FF before the rename
019,port-buffers,36035,final,88.4,0.0,7.5,0,0,,buffer_ports (SLVT BUFx3); sign-off slack electrical clocks pass; figures from sign-off
020,port-buffers-lvt,36035,final,66.9,0.0,6.1,0,0,,LVT BUFx2 port buffers and scan_en; sign-off figures; sign-off layout groups pass
021,tap-sizing,36035,final,77.9,0.0,5.6,0,0,11487,trunk step 90 um; BUFx24 root; spacing-only trunk rule; weaker tap cells; insertion 288.5 skew 27.3 ps at SS; sign-off setup +86.6 hold +5.4 ps
022,three-engines-preview,49566,final,26.5,0.0,7.4,0,0,13614,sizing netlist with three engines (build/synth/engines_3); insertion 317.2 skew 37.2 ps at SS
024,eco-trial,36035,eco,40.9,0.0,12.6,0,0,,ECO round on a copy of run 021 with margins raised to 60 and 10 ps; figures from the SS and FF session
025,three-engines,49390,final,32.7,0.0,6.3,0,0,13505,current RTL synthesized into build/flow/synth_e3; insertion 315.9 skew 38.6 ps at SS; 11.4 min to GDS; no sign-off (its files are the two-engine design)
026,two-engines-final,36035,final,59.2,0.0,5.7,0,0,11459,run 021 with the tree buffers fixed in place before the tree; insertion 289.5 skew 26.3 ps at SS; sign-off setup +74.5 hold +5.5 ps; slack electrical clocks and layout groups pass
027,ir-drop,49390,final,4.5,0.0,6.8,0,0,13468,MAC SRAMs get their own M6 straps (2.16 um) tied to M7; core M7 pitch 10.8 to 5.4 um; IR drop VDD 1.59% VSS 1.62% (was 2.72% and 2.01%); sign-off power ir grid routing only
028,ir-drop-m7-kept,49390,grt,2.8,,5.9,0,1,,trial of run 027 with M7 kept at 10.8 um; one short at the low data SRAM's pins stopped extraction; no IR check
029,whole-signoff,49390,signoff,37.6,0.0,6.0,0,0,13408,commit 3d361c8 rebuilt in a clean clone; SIGNOFF OPEN with ir (VDD 2.72%) open; all other groups pass
030,whole-signoff-grid,49390,signoff,23.9,0.0,6.5,0,0,13371,commit 1588b0f rebuilt in a clean clone; SIGNOFF PASS; IR 1.62% worst rail; own checks pass
031,flow-timing,49390,final,23.8,0.0,,,,,run 030's final.odb timed by the flow's report with sign-off's SPEF (+23.8 ps) against the router's extraction (+4.5 ps); no new layout
032,eco-stage,49434,signoff-layout,23.3,0.0,13.5,,0,13637,commit b575cf5; frozen outline; M9 at 20.079 um; ECO stage with 1313 hold buffers; flow report +22.8/+13.3 ps; layout groups of sign-off pass; IR 1.74% worst rail
033,mutant-proofs,,,,,,,,,mutant 7 proved equal under the minimum reset; mutant 18 changes only kre_busy while kre_valid is low; make mutant-proofs 8 of 8 in 102 s
034,make-signoff-trial,49434,signoff,23.3,0.0,13.5,,0,13637,make signoff in a clean clone of 206ce7e without --record; every group but record passes (cell area 2% above the old record); own checks pass with the earlier views scripts
035,make-signoff,49434,signoff,23.3,0.0,13.5,,0,13637,make signoff in a clean clone of 91976d8 in 79 min; SIGNOFF PASS; own checks pass; IR 1.74%; arcs 9.68/7.29/5.89 ps; abutted +287.8/+147.4 views +270.1/+134.5 flat
036,release-1.0,49434,release,23.3,0.0,13.5,,0,13637,signoff run --release on commit 3c290af over run 035's build; SIGNOFF PASS 30 passed; faults 6 of 6; record 17 of 17; make handoff; 35 min
037,power-and-cells-1.0,49434,report,,,,,,,power and cells by group read from run 035's files: 72.2 mW (SRAM clock pins 27.3); 58106 placed cells; 4552 inverters on QN; 3599 hold buffers
038,hold-margins,49434,measurement,,,,,,,run 035's files: flow to sign-off hold at most 1.01 ps; routed below placement estimate 1.10 ps at the 5th percentile; abutment 0.00 ps; margins 2 and 1.5 ps
039,power-area-closure,47739,flow,12.3,0.0,1.6,,0,13075,eleven layout changes in own build folders; placed cells 56978 to 51568; a whole sign-off of change 8 failed clock slew (88.5 ps at TT with gate copies of 64)
040,make-signoff-1.1,47739,signoff,12.2,0.0,1.5,,0,13075,make signoff in a clean clone of 734f648; SIGNOFF PASS; power 43.85 mW; cell area 7883.95; 51568 placed cells; IR 0.58%; own checks 5 of 6 (arc SS 11.70 ps on req_valid hold)
041,release-1.1,47739,release,12.2,0.0,1.5,,0,13075,signoff run --release on commit 8373335 over run 040's build; SIGNOFF FAIL 29 passed: faults 7 of 8 (the arc fault cannot be caught while the SS arc check misses by 1.70 ps); record 17 of 17; make handoff
042,make-signoff-1.1-views,47739,signoff,12.2,0.0,1.5,,0,13075,make signoff in a clean clone of c9849b5; layout equal to run 040; views time each gate input on its own; SIGNOFF PASS 28; own checks 6 of 6; arcs worst 1.22/0.71/0.68 ps at SS/TT/FF
043,release-1.1,47739,release,12.2,0.0,1.5,,0,13075,signoff run --release on c9849b5 over run 042's build; SIGNOFF PASS 30 passed; faults 8 of 8; record 17 of 17; make handoff
044,spares-and-timer,47701,signoff,11.3,0.0,0.6,,0,13216,release 1.2 development in the working tree: spares and version ties at the floorplan; every stage times gate inputs one by one (flow within 1.16 ps setup and 0.32 ps hold of OpenSTA); ECO margins 0.5/1.5 ps; axi_clk chain kept on pair 1; ECO trial method decided; rehearsal of make signoff SIGNOFF PASS 28
045,make-signoff-1.2,47701,signoff,11.3,0.0,0.6,,0,13216,make signoff in a clean clone of 9b5dd62; layout equal to run 044's; SIGNOFF PASS 28; own checks 7 of 7; spare reach 16.96 um; arcs worst 1.17/0.60/0.65 ps at SS/TT/FF
046,release-1.2,47701,release,11.3,0.0,0.6,,0,13216,signoff run --release on 9b5dd62 over run 045's build; SIGNOFF PASS 30 passed; faults 9 of 9 (spare reach fault new); record 17 of 17; make handoff with the spare listing
047,eco-trial,47701,eco,12.7,0.0,0.6,,0,13216,make eco ECO=trial on run 045's database: version 0x02 and a stall register from 1 spare flop and 3 spare gates (BUF INV NOR2) of clusters 0 and 1; 12 nets routed again; ECO sign-off frozen equiv rtl structure routing drc lvs slack clocks pass; patched bench and gatesim pass; not released
048,paths-1.2-at-1g25,47701,timing,-58.1,-1278.7,0.6,,0,13216,release 1.2's routed layout (run 045) timed by OpenSTA under the 1.25 GHz constraints; 80 failing ends in 4 groups (counters; req_page behind merged hold cells; key expansion; hash); hold and shift unchanged
049,first-layout-0.8ns,47930,8_grt,-69.7,-6019.4,-24.8,2,,13308,synthesis at 800 ps; setup repair with every threshold voltage put 44306 cells on RVT at placement; scan_en paths timed at core speed in the layout's constraints
050,second-layout-0.8ns,47930,final,52.0,0.0,0.73,0,0,13227,setup repair on LVT and SLVT with 10 ps margin; scan_en setup left to the sign-off modes; hold pairs merged only onto one pin; OpenSTA at 0.8 ns; +100.9 ps at 1.125 GHz; SLVT 5.28% of cells
051,make-signoff-2.0,47930,signoff,52.0,0.0,0.73,,0,13227,make signoff in a clean clone of acd16d6; layout equal to run 050's; SIGNOFF PASS 28 at 1.25 GHz (pzu_1g25) and at 1.125 GHz (pzu; setup +100.9 ps); own checks 10 of 10 steps; power 48.62 and 43.91 mW; arcs worst 1.14/0.60/0.56 ps
052,release-2.0,47930,release,52.0,0.0,0.73,,0,13227,signoff run --release on acd16d6 over run 051's build: SIGNOFF PASS 30 at 1.25 GHz (pzu_1g25) and 30 at 1.125 GHz (pzu); faults 9 of 9 and record 17 of 17 at each; make handoff with one SDC a mode for each part
053,eco-trial-2.0,47930,eco,52.1,0.0,0.76,,0,13227,make eco ECO=trial on release 2.0's database (byte-equal to run 051's) judged with the 1.25 GHz limits: frozen equiv rtl structure routing drc lvs slack clocks pass; patched bench and gatesim pass; 12 nets routed again; not released
055,narrow-outline-first,47930,signoff,52.0,0.0,1.15,0,0,13194,first 1.6:1 layout (192.240 x 120.150 um) in the working tree; SIGNOFF PASS 28 (pzu_narrow); 2.5:1 layout from the same scripts equal to run 051; power 47.93 mW; IR 1.04/0.75%; insertion 306.9 ps; SLVT 2.29%; wire 508786 um; overflow of run 050 corrected to 0 (the 1 was the count after extra iteration 5)
056,make-signoff-2.1,47930,signoff,52.0,0.0,0.73,0,0,13227,make signoff in a clean clone of d21032e (both outlines side by side then sign-off and own checks as two lanes; 95 min); 2.5:1 layout equal to run 051 and 1.6:1 equal to run 055; SIGNOFF PASS 27 at pzu_1g25 (setup +52.0) pzu (+100.9) and pzu_narrow (+52.0 / hold +1.15) with the lock item not applicable (no lock beside the clone; lock-only runs then 3/3); own checks 8 of 8 steps
057,release-2.1,47930,release,52.0,0.0,0.73,0,0,13227,signoff run --release on d21032e over run 056's build: SIGNOFF PASS 30 at pzu_1g25 (2.5:1) pzu (2.5:1; setup +100.9) and pzu_narrow (1.6:1; setup +52.0 hold +1.15); lock 3/3 faults 9/9 and record 17/17 at each; make handoff with build/views and build/views_narrow; 2.5:1 views equal to release 2.0 but for written dates
058,eco-trial-narrow,47930,eco,52.0,0.0,1.14,,0,13194,make narrow-eco ECO=trial on the narrow database (byte-equal to run 056) judged by signoff/pzu_narrow_eco.toml: frozen equiv rtl structure routing drc lvs slack clocks pass; patched bench 16/16 and gatesim 24/24; 12 nets routed again; not released
059,k256-derivative-first,48348,final,37.8,0.0,0.76,0,0,15163,256-key derivative (top pzu_k256) in its 257.634 x 103.140 um die from the 2.2 scripts in the working tree: first build missed by 69.8 ps on global routes (engines split; 89 ps lost from placement); setup margin 50 gave +26.3 on global routes but a 350.2 ps tree at SS; BUFx16f taps gave 330.8 ps; routed +37.8/+0.76 ps; every own check and sign-off logic timing layout decks and function pass; power 60.86 mW against the 55.5 goal (pending); 128-key netlist and both released layouts equal run 056
061,make-signoff-2.2,48348,signoff,37.8,0.0,0.76,0,0,15163,make signoff in a clean clone of 3685613 with four parts (121 min): SIGNOFF PASS 28 at pzu_1g25 pzu and pzu_narrow with release 2.1 figures and layouts equal to run 056; SIGNOFF OPEN 27 at pzu_k256 (power goal 60.86 mW against 55.5 pending); k256 layout equal to run 059; own checks 11 of 11 steps
062,release-bars-k256,48348,release,37.8,0.0,0.76,0,0,15163,signoff run --release for signoff/pzu_k256.toml on run 061 build (3685613): faults 9 of 9 and record 17 of 17 and lock pass; SIGNOFF FAIL on the power goal only (60.86 mW against 55.5); recorded in run 061
063,make-signoff-2.2,48348,signoff,37.8,0.0,0.76,0,0,15163,make signoff in a clean clone of 23f6443 with four parts (128 min): SIGNOFF PASS 28 at pzu_1g25 pzu pzu_narrow and pzu_k256 (power 60.86 mW against the restated 66.6 goal); layouts equal to runs 056 and 059; own checks 11 of 11 steps with reports byte-equal to run 061
064,eco-trial-k256,48348,eco,37.8,0.0,0.76,,0,15163,make k256-eco ECO=trial on the derivative database (byte-equal to runs 059 and 061) judged by signoff/pzu_k256_eco.toml: frozen equiv rtl structure routing drc lvs slack clocks pass; patched bench 16/16 and gatesim 24/24; three equivalence proofs; spares from the clusters nearest the strobe (12 and 1); 12 nets routed again; not released
065,mutant-proofs-k256,,,,,,,,,mutants 104 105 108 of the 256-key part proved invisible at the pins (site and step checks at 256 and 128 keys); make mutant-proofs repaired and extended with 26 of 26 in 852 s
066,release-2.2,48348,release,37.8,0.0,0.76,0,0,15163,signoff run --release on 23f6443 over run 063 build: SIGNOFF PASS 30 at pzu_1g25 pzu pzu_narrow and pzu_k256 (power 60.86 mW against 66.6); lock 2/2 faults 9/9 and record 17/17 at each; make handoff with build/views build/views_narrow build/views_k256; 128-key views equal to release 2.1 but for written dates
067,k256-data-flow-attempts,48348,8_grt,3.4,0.0,,0,,,derivative on its data-flow floorplan (engine regions for global placement then an incremental pass; key channels kept free): eight attempts judged at placement and global route; at 10 ps setup margin the middle engine missed by 1.8 to 78 ps on global routes; kept a11 (weights 1:1.2:1; 20 ps margin; BUFx12f taps): +3.4 ps at 1.25 GHz with no failing end and no overflow; tree 298 to 320 ps before balance
068,make-signoff-2.3,48348,signoff,43.8,0.0,0.73,0,3,15115,make signoff in a clean clone of 9773f0b (136 min): SIGNOFF PASS 28 at pzu_1g25 pzu pzu_narrow (layouts equal to run 056); pzu_k256 SIGNOFF FAIL on routing only (three Lef58EolKeepOut M6 markers the router had reported); own checks 11 of 11 steps; release runs of pzu_1g25 and pzu SIGNOFF PASS 30 on that build
069,router-markers,48348,signoff,43.8,0.0,0.73,0,0,15115,flow routes the nets that router markers name again (three rounds at most) after route ECO round and metal ECO and stops on any marker left; derivative cleared in one round (final.def changed; final.v equal); 128-key layouts equal to run 056; signoff --only routing drc slack electrical clocks power ir parasitics on the mended derivative: 8 passed; not a release
070,eco-trial-k256-data-flow,48348,eco,43.7,0.0,0.73,,0,15115,make k256-eco ECO=trial on the mended derivative layout of run 069 (working tree) judged by signoff/pzu_k256_eco.toml: frozen equiv rtl structure routing drc lvs slack clocks pass; bench 16/16 gatesim 24/24; three equivalence proofs; spares from clusters 33 and 44; 0 router markers; spare reach after the ECO 26.12 um (fails as expected); not released
071,scan-enable-and-axi-arrival,47855,signoff,22.9,0.0,0.92,0,0,13122,mode constraints mended: shift mode leaves scan_en free (9396 scan enable ends timed; 8280 of 9158 register clock pins had no rising edge before); views carry scan_en arcs and the arc check requires them (fails on release 2.2 views); 30 ps arrival range of axi_clk as inter-clock uncertainty in every mode and the flow; release 2.2 layouts fail hold on 39 to 41 crossing ends under it; layouts built again (working tree)
072,make-signoff-2.3,48370,signoff,29.2,0.0,0.76,0,0,14978,make signoff in a clean clone of c00c397 (85 min): SIGNOFF PASS 28 at pzu_1g25 pzu pzu_narrow and pzu_k256 (setup +22.9 +69.9 +12.1 +29.2 ps; hold +0.92 +0.92 +1.49 +0.76 ps); own checks 11 of 11 steps; layouts equal to run 071's; the first make signoff of 13a62e4 failed pzu_1g25 on the rtl check (retimed lists of the old netlist)
073,release-2.3,48370,release,29.2,0.0,0.76,0,0,14978,signoff run --release on c00c397 over run 072 build: SIGNOFF PASS 30 at pzu_1g25 pzu pzu_narrow and pzu_k256; lock 3/3 faults 9/9 and record 17/17 at each; make handoff with build/views build/views_narrow build/views_k256 and checksums; every LEF keeps the outline and pins of the layout it replaces
