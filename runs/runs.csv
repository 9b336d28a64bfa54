stage,level,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
synth,dedup_engine,-11,,,,,30177,89866,72ce570,first synthesis of the full RTL; estimate with wires
place,sha256_core,17.6,0.0,26.8,,,1269,8521,00b6459,core alone at SS with ideal clocks and scan flops; LVT only; 514 port buffers included
place,dedup_engine,11.0,0.0,8.9,,,33418,102959,42fbd27,SS with ideal clocks and scan flops; LVT only; area with SRAMs
cts,dedup_engine,17.7,0.0,15.0,,,34219,114279,42fbd27,SS setup and FF hold; SRAM clocks on own buffers; SLVT 11.8%
grt,dedup_engine,-6.1,-7.6,3.7,274,,34453,116483,42fbd27,global route estimate; overflow 131 of it on M6; SLVT 12.1%
route,dedup_engine,22.4,0.0,12.9,,0,34495,116996,42fbd27,extracted wires after routed repair; boundary loop slack 128.4; SLVT 12.0%
synth,dedup_top,2,,,,,7900,51029,42fbd27,estimate with wires; second routed engine views at SS; 14844 registers; area without engines
place,dedup_top,-24.8,-47.9,40.1,,,9874,67622,42fbd27,SS with ideal clocks and scan flops; 34 late port nets on M6-M7; hold at SS only; area without engines
cts,dedup_top,-59.4,-6340.3,6.7,,,10170,69162,42fbd27,SS setup and FF hold; skew bound 30 ps; 330 more port nets on M6-M7; reset sync to s_axis_tready worst
grt,dedup_top,-75.6,,7.9,0,,,,42fbd27,global route estimate; 8 gcell edges over the 10% reserve and none over capacity
route,dedup_top,-69.0,-3631.0,10.1,0,0,,,42fbd27,extracted wires after repair rounds; test inputs free; s_axis_tvalid to distributor input enables
final,dedup_top,-69.0,-3593.8,10.1,0,0,10938,78063,42fbd27,extracted functional mode; 826829 fillers; GDS merged with the engine GDS
final,dedup_top,-2.4,-6.8,5.3,0,0,10934,78302,42fbd27,same flow on the first routed engine views without the port nets after the tree (run A)
signoff,dedup_top,-90.5,-7499,9.9,,0,10689,,42fbd27,run C; placement grid macros routing pass; electrical fails port_buffers on m_axis_tready and s_axis_tvalid
synth,dedup_engine,-13,,,,,30158,89209,863aff6,clean checkout rebuild; estimate with wires
route,dedup_engine,9.1,0.0,9.1,,0,34345,114113,863aff6,clean checkout rebuild; extracted; boundary loop slack 137.9; SLVT 13.3%
place,dedup_top,34.4,0.0,,,,,,863aff6,clean checkout; port reset synchronizers and unconditional ingress registers
cts,dedup_top,0.0,0.0,6.0,,,,,863aff6,clean checkout
final,dedup_top,5.0,0.0,10.0,0,0,,,863aff6,clean checkout; extracted functional mode
final,dedup_top,0.5,0.0,10.0,0,0,213528,,97ead8d,core reset bound of two periods; die area with engines
flat,dedup_top,-68.9,-681.5,-95.5,,,,,97ead8d,four engine netlists with their parasitics; setup SS hold FF
final,dedup_engine,0.6,0.0,13.4,0,0,34467,115863,8abb275,flow's extracted report; engine_id budget of 100 ps; SLVT 12.8%
signoff,dedup_engine,4.4,,13.0,,0,50629,89191,08da060,whole sign-off PASS; IR 0.38% VDD 0.69% VSS
final,dedup_top,13.7,0.0,10.0,0,0,213497,,f90043c,setup repaired to 10 ps; shift mode holds the resets released
signoff-slack,dedup_top,2.1,,9.7,,,,,f90043c,signoff --only slack; 36 of 36 items
flat,dedup_top,0.6,0.0,10.0,,,,,f90043c,engines' SPEF read under their instances; one corner a session; boundary skew 4.4 ps
signoff,dedup_top,2.1,,9.7,,56,239160,51088,f90043c,whole sign-off FAIL with configuration of 7cc1988; drc M4.S.2 56 markers; ir open (tool)
final,dedup_engine,0.6,,13.4,0,0,,,32be1a3,53 macro-grid vias beside SRAM pins removed; m4_tip_gaps 0 (was 53)
signoff-drc,dedup_engine,,,,,0,,,32be1a3,signoff --only drc --seed 1; 107 of 532 windows; pass
signoff-drc,dedup_engine,,,,,0,,,32be1a3,signoff --only drc --seed 2; 107 of 532 windows; pass
final,dedup_top,-13.9,,7.7,0,0,,,32be1a3,setup margin 30 ps at global and detailed routes; hold repair broke hub paths; dropped
final,dedup_top,15.6,,9.9,0,0,,,32be1a3,setup margin 10 ps at global routes and 30 ps after detailed routing
signoff-slack,dedup_top,5.8,,9.7,,,,,32be1a3,"signoff --only slack,electrical on the row above"
final,dedup_top,18.1,,9.9,0,0,,,7ccc405,routed repair closes every end below the margin
signoff-slack,dedup_top,6.4,,9.7,,,,,7ccc405,"signoff --only slack,electrical on the row above"
final,dedup_top,12.0,,6.3,0,0,,,63b4bb4,M8/M9 straps 1.92 um at 6.4 um pair pitch; bump pads
signoff-pir,dedup_top,15.7,,7.3,,,,,63b4bb4,"signoff --only power,ir,slack,electrical; engines drew no power since the engine's run was of the older GDS"
ir-own,dedup_top,,,,,,,,63b4bb4,make ir-top with each engine at 216.046 mW: top 1.71% VDD 1.79% VSS; lumped mode 10.7% and 9.3%
flat,dedup_top,0.6,0.0,7.5,,,,,63b4bb4,boundary out +12.5/+42.4 in +72.1/+61.8; boundary skew 2.6 ps
signoff,dedup_engine,4.4,,13.0,,0,50629,89191,63b4bb4,whole sign-off PASS from a clean checkout (make signoff); 28 min at -j 10
signoff,dedup_top,15.7,,7.3,,0,239160,51088,63b4bb4,whole sign-off OPEN from a clean checkout: 27 passed; ir open (tool) 10.23% VDD 8.81% VSS; own ir-top 1.715%/1.787%
signoff,dedup_engine,4.4,,13.0,,0,50629,89191,63b4bb4,whole sign-off PASS again with the timing bench of 81f236e; 28 passed; mutants 29/30 and 18/20
signoff,dedup_top,15.7,,7.3,,0,239160,51088,63b4bb4,whole run with the timing bench: 28 passed; ir failed with its tool row out of pending (10.234% VDD); OPEN with the row
eco,dedup_engine_eco,-43.6,-392.0,13.1,,0,34795,92090,22ddace,first ECO patch on the frozen final database; 1686 cells added 204 removed; loop +55.0; sign-off -32.9 ps (runs/eco.rst)
eco,dedup_engine_eco,-58.6,,7.1,,0,,92944,9cc68d9,ECO patch with engine_id in the ring domain and registered mask2 groups; routed clean
eco,dedup_engine_eco,,,,,1555,,93109,3b9fe7b,ECO patch with the node number from the ring copy and sum-flag copies; detailed route stopped at iteration 27
eco,dedup_engine_eco,,,,,787,,93109,3b9fe7b,as above with useful skew on the match registers (27 clock buffers); stopped at iteration 27
eco,dedup_engine_eco,-43.6,-392.0,13.1,,0,34795,92090,214e580,first patch again; kept database
eco-trial,dedup_engine_eco,-38.6,-85.8,11.8,,,,,214e580,VT swap alone on the first patch's database (trial script); match paths meet but match2[6]; engine_id paths stay
eco,dedup_engine_eco,0.6,0.0,13.4,,0,,92623,1ce0ee6,patch with the node number and ID from a ring-domain engine_id; VT swap of 33 cells as the stage's last step; loop +40.9; SLVT 13.4%
signoff-slack,dedup_engine_eco,4.4,,12.7,,,,,1ce0ee6,"signoff --only slack,electrical on the row above"
flat,dedup_top_eco,0.6,0.0,7.5,,,,,1ce0ee6,make flat-timing-eco with the ECO engines; boundary skew 2.3 ps
signoff-slack,dedup_top_eco,11.6,,7.3,,,,,1ce0ee6,"signoff --only slack,electrical on the top with the ECO engines' views"
release,dedup_engine,4.4,,13.0,,0,50629,89191,33fc9ca,signoff --release from a clean checkout (make signoff): SIGNOFF PASS 29 passed
release,dedup_top,15.7,,7.3,,0,239160,51088,33fc9ca,signoff --release: SIGNOFF FAIL 29 passed; ir failed (tool row 10.234% VDD); own ir-top 1.715%/1.787%
release,dedup_engine_eco,4.4,,12.7,,0,50629,92623,33fc9ca,signoff --release: SIGNOFF PASS 30 passed; frozen ports pins outline kept
release,dedup_top_eco,11.6,,7.3,,0,239160,51088,33fc9ca,signoff --release: SIGNOFF FAIL 29 passed; frozen error and ir failed (tool rows); own ir-top-eco 1.735%/1.815%
route,dedup_engine,1.2,0.0,10.4,,0,34788,118512,e68f6f4,spares in: 77 groups (1463 cells) placed by least cell area a bin; SLVT 12.3%; cells with fill and taps left out
route,dedup_top,-60.4,-1353.2,5.4,,0,,,20bcc65,spares at k-means centres: hub sreq_tag paths from the engines' sreq_ready missed; not kept
route,dedup_top,2.4,0.0,5.6,,0,,,78dad28,spares in the emptiest bins and the VT swap: 145 router violations left in the spine's crossing strip after 44 minutes; not kept
route,dedup_top,24.1,0.0,7.3,,0,213754,71146,99d5903,"spares by cell area plus RUDY wire estimate (61 groups, 1159 cells); VT swap of 72 cells in ps margins; routes clean in 7 minutes"
eco,dedup_engine_eco,4.3,0.0,12.1,,0,35094,120968,99d5903,ECO on the frozen engine with spares; flow extraction only; routed repair to 5 ps; VT swap of 150 cells; loop +46.2; every spare kept
flat,dedup_top,1.2,0.0,7.3,,,,,99d5903,make flat-timing with spares; worst setup inside the engines; boundary skew 11.2 ps
flat,dedup_top_eco,4.3,0.0,7.3,,,,,99d5903,make flat-timing-eco with spares; boundary skew 11.7 ps
signoff,dedup_engine,8.8,,8.1,,0,50629,89191,99d5903,signoff run --record (whole run): SIGNOFF PASS 28 passed
signoff,dedup_engine_eco,13.8,,11.3,,0,50629,92623,99d5903,signoff run --record (whole run): SIGNOFF FAIL 28 passed; clocks failed (slew 64.4 ps at TT on 7 pins of new config-link flops); listed in pending
signoff-record,dedup_top,17.2,,6.9,,,,,99d5903,signoff --only size slack power routing exceptions bench --record: the six pass
signoff-record,dedup_top_eco,17.2,,6.9,,,,,99d5903,the same six: five pass; power failed for want of the ECO engine's killed run
eco,dedup_engine_eco,10.0,0.0,12.1,,0,35107,121086,7e1e256,new flops take a leaf within 15 um or one of 18 new leaves balanced with 6 BUFx2; clock slew at TT 54.3 ps (flow); VT swap of 157 cells; loop +56.0
signoff-record,dedup_engine_eco,16.8,,11.3,,,,,7e1e256,signoff --only size slack power routing exceptions bench clocks --record: clocks items all pass (slew 52.0 ps at TT); verdict FAIL only on the stale pending row; row removed
signoff-record,dedup_top_eco,17.2,,6.9,,,,,7e1e256,signoff --only size slack power routing exceptions bench --record: the six pass; power 53.5 mW without the engines' (their report read FAIL); 923.289 mW kept in signoff.csv
release,dedup_engine,8.8,,8.1,,0,50629,89191,6b07a3e,release 1.1 make signoff --release: SIGNOFF PASS 28 passed (lock N/A in the run; alone PASS); IR 0.49%/0.43%
release,dedup_top,17.2,,6.9,,0,239164,51283,6b07a3e,release 1.1: SIGNOFF FAIL 28 passed; gatesim (power-up assertion under random init seed 2; bench fixed in 36203a6) and ir (tool row) failed; own IR 1.718%/1.789%
release,dedup_engine_eco,16.8,,11.3,,0,50629,92623,6b07a3e,release 1.1: SIGNOFF PASS 30 passed; frozen ports pins pin order outline unchanged; clock slew 52.0 ps at TT; ECO DEF d9cb139b identical to the project build
release,dedup_top_eco,17.2,,6.9,,0,239164,51283,6b07a3e,release 1.1: SIGNOFF FAIL 28 passed; gatesim as frozen top; frozen (error) and ir (tool rows); own IR 1.740%/1.817%; 927.0 mW
flat,dedup_top,1.2,0.0,7.3,,,,,6b07a3e,release 1.1 make flat-timing; boundary skew 11.2 ps
flat,dedup_top_eco,10.0,0.0,7.3,,,,,6b07a3e,release 1.1 make flat-timing-eco; boundary skew 11.7 ps
gatesim,dedup_top,,,,,,,,36203a6,signoff --only gatesim with the power-up bench fix on the release netlists: 24 of 24 pass at the top and at the ECO top; RTL bench 16 of 16 at both
mutants,dedup_top,,,,,,,,36203a6,signoff --only bench coverage mutants with the power-up bench fix: pass; survivors 23 94 101 as in the release run
ci,dedup_top,,,,,,,,eb2d154,.ci/run with empty HOME on a fresh clone and empty build: pass in 1077 s (runs/ci_times_eb2d154.txt)
release,dedup_engine,8.8,,8.1,,0,50629,89191,67bfdff,release 1.1 second release run make signoff --release: SIGNOFF PASS 29 passed (lock passed in the run); IR 0.49%/0.43%
release,dedup_top,17.2,,6.9,,0,239164,51283,67bfdff,release 1.1 second run: SIGNOFF FAIL 29 passed; failed only ir (tool row); gatesim 24 of 24 with the power-up bench fix; own IR 1.718%/1.789%
release,dedup_engine_eco,16.8,,11.3,,0,50629,92623,67bfdff,release 1.1 second run: SIGNOFF PASS 30 passed; frozen 4 of 4; clock slew 52.0 ps at TT; ECO DEF d9cb139b as before
release,dedup_top_eco,17.2,,6.9,,0,239164,51283,67bfdff,release 1.1 second run: SIGNOFF FAIL 29 passed; failed only frozen (error) and ir (tool rows); own IR 1.740%/1.817%; 927.0 mW
flat,dedup_top,1.2,0.0,7.3,,,,,67bfdff,release 1.1 second run make flat-timing; boundary skew 11.2 ps
flat,dedup_top_eco,10.0,0.0,7.3,,,,,67bfdff,release 1.1 second run make flat-timing-eco; boundary skew 11.7 ps
handoff,dedup_top,24.1,,7.3,,,,,67bfdff,make handoff on the second release build: 38 files a set; every SDC read alone within 1 ps (engine +1.19/+10.43; ECO engine +10.05/+12.07)
drc,dedup_top,,,,,0,,,67bfdff,"signoff --only drc --seed 5 -j 8 on the second release build: pass 2146 s, 500 windows (291 over engines), no judged marker; four top draws read 48.2% of windows, 42.2% over engines"
ci,dedup_top,,,,,,,,3b3a10a,.ci/run with empty HOME on a fresh clone and empty build: pass in 1105 s
metal,dedup_engine_metal,10.1,0.0,12.1,,0,35107,,7dc4a14,"make metal on the 1.1 ECO database: 26 spare cells in five groups, 54 nets routed again, no cell added, removed, moved or resized; gating nets +26.1 to +51.3 ps at SS with sign-off parasitics; DEF 90908f4e"
signoff,dedup_engine_metal,16.8,,11.3,,0,50629,91632,7dc4a14,"project build: SIGNOFF PASS 29 passed (whole run with --record); frozen base_layers 0 changes, 58 nets rerouted; clock slew 52.0 ps at TT; spread ratio 0.512"
signoff,dedup_top_metal,17.2,,6.9,,0,239164,51283,f9c1016,"project build: SIGNOFF OPEN 29 passed; open only frozen (error) and ir (tool rows, 10.345%); own IR 1.740%/1.817%; 927.0 mW"
flat,dedup_top_metal,10.1,0.0,7.3,,,,,7dc4a14,project build make flat-timing-metal; boundary skew 11.7 ps
drc,dedup_engine_metal,,,,,0,,,7dc4a14,"default draw and seeds 9, 10, 11 on the project build: all pass with no judged marker; 269 of 532 windows (50.6%), 36 of 225 over SRAMs; 56.9% of the changed nets' 1258 um read"
ci,dedup_engine_metal,,,,,,,,3db5809,.ci/run with empty HOME on a fresh clone and empty build: pass in 1709 s with the metal lanes
drc,dedup_engine_metal,,,,,0,,,7dc4a14,"seeds 12, 13, 14 side by side on the project build: all pass with no judged marker; with the default draw and seeds 9 to 11, 336 of 532 windows (63.2%), 59 of 225 over SRAMs; 73.7% of the changed nets' length read"
vt,dedup_block,,,,,,,545118,5028823,"make check-vt, mended check (logic cells only, engine x4): SLVT 10.8% of the whole block; engine 12.3% of 118494, top 0.6% of 71142; old count read 3.9%"
vt,dedup_block_eco,,,,,,,555486,5028823,"make check-vt-eco: SLVT 11.6% of the whole block; ECO engine 13.2% of 121086; old count read 4.0%"
vt,dedup_block_metal,,,,,,,555486,5028823,"make check-vt-metal: SLVT 11.6% of the whole block, as with the ECO engine (no cell changed)"
signoff,dedup_engine,8.8,,,,0,,,a71967a,"whole run on a new build of the 1.1 layout (signoff 1.6d, -j 10, 44 min): SIGNOFF PASS 29 passed, as in the release run of 1.1"
signoff,dedup_top,,,,,,,,a71967a,"--only ir with the engine's whole run beside it: 10.273% VDD, 8.8474% VSS, as in the whole runs of 1.1; row dedup_top:ir stays open"
