run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth-lanes8,2026-12-22,before 351473e (RTL 1e7d1df without clock gating),synth,,,,,,777030,48608,first synthesis of the full RTL; estimate met 8.51 ns with 0.32 ns spare; 45340 logic cells without buffers and ties
synth-lanes7,2026-12-22,before 351473e (RTL 1e7d1df without clock gating),synth,,,,,,,46014,same RTL with LANES=7; 42866 logic cells
synth-lanes6,2026-12-22,before 351473e (RTL 1e7d1df without clock gating),synth,,,,,,,43855,same RTL with LANES=6; 40705 logic cells
place-1,2026-12-22,before 351473e (RTL 1e7d1df without clock gating),place,-0.911,-8.987,-0.658,0.0992,,953890,,first placement; no timing-driven placement and no repair after it; 19 failing endpoints (16 in u_track_unit)
place-2,2026-12-22,before 351473e (RTL 1e7d1df without clock gating),place,0.503,0.0,0.059,0.0998,,931700,,timing-driven global placement and setup repair after placement; repair sized some flops to sg13g2_sdfrbp_2
place-3,2026-12-22,before 351473e (RTL 1e7d1df without clock gating),place,0.544,0.0,0.111,0.0997,,909370,53625,flops kept at sg13g2_sdfrbp_1 in repair; CI checks; floorplan check and equivalence pass
cts-1,2026-12-22,before 351473e (RTL 1e7d1df without clock gating),cts,0.422,0.0,0.155,,,,,tree from the flow with fan-out 8 leaves; 318 hold buffers; insertion 2.39 ns mean at slow; SRAM clocks not yet early
place-4,2026-12-22,before 351473e (RTL 1e7d1df without clock gating),place,0.539,0.0,0.111,0.0997,,909221,53579,scan_en gets only its own four-level tree (1325 placement buffers taken off it); make ci-flow passes
place-5,2026-12-22,between 351473e and 3f72ef1 (RTL 4bdc352),place,0.696,0.0,0.098,,,804792,32863,LANES 7 with 1185 inferred clock gates (all 1185 sg13g2_slgcp_1 placed); outline still from the netlist (2002.56 x 1542.24); equivalence failed until the reference took LANES 7
place-6,2026-12-22,between 351473e and 3f72ef1 (RTL 4bdc352),place,1.137,0.0,0.004,0.0994,,801442,,outline frozen at 2052.48 x 1580.04 from place-5; root gates fixed at the spine centre; Metal5 core straps; utilization 0.538; CI and floorplan checks pass
cts-2,2026-12-22,between 351473e and 3f72ef1 (RTL 4bdc352),cts,,,,,,,,SRAM clocks off the tree and tapped after it; stock repeater spacing and no skew bound; insertion max 3.226 ns over the 2.7 ns limit; root gates at 0.87 to 1.48 ns
cts-3,2026-12-22,between 351473e and 3f72ef1 (RTL 4bdc352),cts,,,,,,,,repeaters 300 um apart; skew bound 0.3 ns; sg13g2_buf_16 behind each root gate; insertion max 2.223 ns; SRAM lead -0.23 to 0.76 ns
cts-4,2026-12-22,between 351473e and 3f72ef1 (RTL 4bdc352),cts,1.551,0.0,0.265,,,,,root gates moved to the trunk end with delay behind them; one tap buffer a gate; insertion 2.367 mean 2.526 max; SRAM lead 0.70 to 1.18 ns; 216 hold buffers
route-1,2026-12-22,between 351473e and 3f72ef1 (RTL 4bdc352),route,,,,0,0,,,one four-cut stack per Metal5 strap piece; routed clean in 8 s; the flow's static drop 17.3% on VDD at the rails under the straps
route-2,2026-12-22,between 351473e and 3f72ef1 (RTL 4bdc352),route,,,,0,10058,,,2 um Metal5 straps with single cuts every 7.56 um; drop 0.43%; 10058 minimum-cut violations on Via4 after antenna repair
route-3,2026-12-22,between 351473e and 3f72ef1 (RTL 4bdc352),route,,,,0,0,840434,,1.2 um Metal5 straps with split cuts; 0 violations; 2944891 um of wire; static drop 0.48% VDD and 0.61% VSS at slow; GDS written
route-4,2026-12-23,between 351473e and 3f72ef1 (RTL 4bdc352),route,1.658,0.0,0.283,0,0,,,rebuilt from placement with a buffer on every scan_in port (sign-off electrical had failed on scan_in[7]); 2922590 um of wire; insertion 2.411 mean 2.537 max; SRAM lead 0.79 to 1.10 ns; 228 + 156 hold buffers
route-5,2026-12-23,between 351473e and 3f72ef1 (RTL 4bdc352),route,1.708,0.0,0.244,0,0,,,scan_in buffers made dont-touch (repair had removed two); SRAM chain stages up to 700 um; insertion 2.277 mean 2.467 max; SRAM lead 0.77 to 1.16 ns; 210 + 114 hold buffers; 2925975 um of wire; the database of the full sign-off run
route-6,2026-12-23,"3f72ef1 without flow/cut_rows.tcl (RTL 4bdc352, bench 6de692c)",route,1.704,0.0,0.248,0,0,,,SRAM clock taps told apart by net (u_track had landed on the free clock in route-5 and sign-off equivalence failed); insertion 2.297 mean 2.466 max; SRAM lead 0.79 to 1.10 ns; 222 + 125 hold buffers; 2928766 um of wire; the database of the full sign-off run
signoff-1,2026-12-23,"3f72ef1 without flow/cut_rows.tcl (RTL 4bdc352, bench 6de692c)",signoff,1.829,0.0,0.051,0,260,840641,,full sign-off run on route-6 with extracted parasitics: SIGNOFF FAIL on drc alone (NW.b1 x 260 along the far edge of u_track); 28 checks pass; power 34.45 mW; drop 0.04%
route-7,2026-12-23,3f72ef1 (RTL 4bdc352),route,1.732,0.0,0.240,0,0,,,rows cut 4 um clear of the macros (NW.b1 of signoff-1); insertion 2.047 mean 2.186 max; SRAM lead 0.66 to 1.07 ns; 204 + 106 hold buffers; 2935695 um of wire; judged by sign-off drc alone
own-checks-1,2026-12-23,"3f72ef1 without flow/cut_rows.tcl (RTL 4bdc352, bench 6de692c)",signoff,,,,,,,,own checks on route-6: scan shift 8 chains 6936 flops pass; reset from X pass; idle/full 14.98%; partial/full 57.75%
route-8,2026-12-23,8db9815,route,1.553,0.0,0.100,0,0,809631,33102,FIFO write side and map-parameter slots on the integration clock; ECO stage found hold +0.039 at fast and added 149 cells (hold +0.100 after); insertion 2.160 mean 2.308 max at slow with the final SPEF; idle/full 10.76% and partial/full 55.63% (2.898 / 14.980 / 26.927 mW); area is placed cells before the tree
mutants-2,2026-12-23,8db9815,signoff,,,,,,,,"signoff --only lock,design,bench,coverage,mutants: 28 of 30 and 19 of 20 caught; survivors 22 and 27 argued equivalent, 103 seen by the isolation assertion (runs/mutants-2.rst)"
route-9,2026-12-23,78904c1,route,1.553,0.0,0.100,0,0,852813,33102,"make signoff on a clean checkout with an empty build folder (1:15:27 wall at 8 threads, synthesis to the own checks); identical to route-8: ECO hold +0.039 to +0.100 at fast with 149 cells added; insertion 2.160 mean 2.308 max at slow; area is the final cell area"
signoff-2,2026-12-23,78904c1,signoff,1.479,0.0,0.088,0,0,852813,,"whole sign-off run of make signoff --record on route-9: SIGNOFF PASS, 28 checks pass; DRC clean on 862 rules; IR 0.033% VDD 0.037% VSS; power 33.94 mW; shift setup +28.67; mutants 28/30 19/20; coverage 99.1% 97.8% (runs/signoff-2.rst)"
own-checks-2,2026-12-23,78904c1,signoff,,,,,,,,"own checks of make signoff on route-9: scan shift 8 chains 7036 flops pass; reset from X pass; idle/full 10.76% partial/full 55.63% (2.898 / 14.980 / 26.927 mW); clock report 2.308 ns latest; views built and read back"
release-1,2026-12-23,2af71a8 (inputs of 78904c1),signoff,1.479,0.0,0.088,0,0,852813,,"signoff --release on the build of route-9: SIGNOFF PASS, 30 checks, lock and record pass, nothing open (runs/release-1.rst)"
route-10,2026-12-23,b392853,route,1.583,0.0,0.098,0,0,852640,33102,"make signoff on a clean checkout with an empty build folder (1:24:44 wall at 8 threads); the clock-tap script removes the leaf buffer that moving a root gate left without a load; ECO hold +0.039 to +0.098 at fast with 135 cells added; insertion 2.124 mean 2.267 max at slow"
signoff-3,2026-12-23,b392853,signoff,1.411,0.0,0.083,0,0,852640,,"whole sign-off run of make signoff --record on route-10: SIGNOFF PASS, 28 checks; DRC clean on 862 rules; IR 0.033% VDD 0.037% VSS; power 33.91 mW; shift setup +28.68 (runs/signoff-3.rst)"
own-checks-3,2026-12-23,b392853,signoff,,,,,,,,"own checks of make signoff on route-10: scan shift 8 chains 7036 flops pass; reset from X pass; idle/full 10.70% partial/full 55.60% (2.880 / 14.958 / 26.901 mW); clock report 2.267 ns latest; views built and read back"
release-2,2026-12-23,b392853,signoff,1.411,0.0,0.083,0,0,852640,,"signoff --release on the build of route-10: SIGNOFF PASS, 30 checks, lock and record pass, nothing open (runs/release-2.rst); the release of v1.0"
eco1-a,2026-12-23,7b463f1,signoff,-0.020,-0.020,,0,,,,"first sign-off run of the 1.1 ECO on route-10 (stopped after its logic, timing and layout checks): setup -0.020 ns at slow on the backlog subtract into u_seq.ready[0] (+0.336 ns at the ECO stage's nominal extraction); frozen could not read the start database (runs/eco1-1.rst)"
eco1-2,2026-12-23,777083f,route,1.582,0.0,0.098,0,0,,,"make eco1 on route-10 with the carry-free backlog compare: 2 equivalence rounds (16 then 32 registers), 356 cells copied, 104 removed, 15 fan-out buffers; 0 router violations; a clean checkout of 56e315e rebuilt the same 1.0 and ECO DEFs bit for bit in 4 min (clean3)"
eco1-frozen,2026-12-23,777083f,signoff,,,,,,,,"signoff --only frozen,goals on eco1-2 from the 1.0 final DEF: frozen 5 of 5; 371 cells added, 104 removed, 0 resized, 0 moved, 937 nets rerouted (target 800 set before the run, missed)"
own-checks-eco1-1,2026-12-23,777083f,signoff,,,,,,,,"make eco1-own on eco1-2: scan shift 8 chains 7036 flops pass (no flop added); reset from X pass; idle/full 10.71% partial/full 55.61% (2.886 / 14.980 / 26.939 mW); insertion 2.137 mean 2.279 ns latest; SRAM lead 0.588 to 1.049 ns at slow; views built and read back (netlist + slow SPEF: setup 1.569 hold 0.295; fast hold 0.097)"
func-b,2026-12-23,ab05538,signoff,,,,,,,,"signoff --only lock,design,bench,gatesim,coverage,mutants on route-10 with the twelve merged runs (1.0 RTL): all pass; 99.1% lines 97.9% branches; mutants 29/30 and 19/20, the window copy mutant 22 now caught by tracks (runs/mutants-3.rst)"
eco1-c,2026-12-23,96eaa74,signoff,1.381,0.0,0.087,0,0,854894,43670,"whole sign-off run of signoff/mhd_eco1.toml --record on eco1-2: SIGNOFF PASS, 30 checks; frozen 5/5 (371 added, 104 removed, 0 moved, 937 nets rerouted); IR 0.037%; power 33.95 mW; shift setup +27.27; mutants 28/30 and 19/20 (runs/eco1-1.rst)"
release-3,2026-12-23,a28017c (build inputs of 96eaa74),signoff,1.381,0.0,0.087,0,0,854894,,"signoff run signoff/mhd_eco1.toml --release on eco1-2: SIGNOFF PASS, 31 checks, lock, frozen, goals and record pass, nothing open (runs/release-3.rst); the release of 1.1"
power-1,2026-12-23,83b924b (scripts of the next commit),analysis,1.417,0.0,0.092,,,,43662,"make power-split on the own checks' copy of the 1.1 database (eco1-2) with the workload window's activity: standard cells 26.939 mW, clock tree 6.772, gates 1.816, flops 12.903, hold cells 0.062, repair buffers 1.510, logic 3.875; lanes 62.3%; 386 of 822 hold cells above 0.2 ns hold slack at fast (runs/power-1.rst)"
eco2-1,2026-12-23,da03efa,eco,0.663,0.0,0.065,0,0,,,"make eco2 on the 1.1 database (eco1-2), stage timer with sign-off's parasitic scaling: 1619 of 1776 clock cells smaller, 561 hold cells removed, 1186 logic cells one size down, 14 buffers added by slew repair, 0 start cells moved, 4870 nets rewired; stage power 26.788 to 25.212 mW (runs/eco2-1.rst)"
eco2-a,2026-12-23,da03efa,signoff,0.767,0.0,0.067,,,,,"signoff --only frozen,equiv,slack,clocks,electrical on eco2-1: equiv, slack, clocks, electrical pass (clock slew 125.75 ps, core_clk port registers 2.302 ns); frozen failed only because the except list was read before make eco2-frozen wrote it"
eco2-frozen,2026-12-23,da03efa,signoff,,,,,,,,"signoff --only frozen on eco2-1 after make eco2-frozen: 6 of 6 pass; 14 added, 561 removed (listed), 2805 resized, 0 moved, 5918 nets rerouted"
own-checks-eco2-1,2026-12-23,da03efa,signoff,,,,,,,,"make eco2-own on eco2-1: scan 8 chains pass; reset from X pass; idle/full 9.91% partial/full 55.21% (2.524 / 14.059 / 25.463 mW); insertion 2.293 mean 2.494 ns latest; SRAM lead 0.740 to 1.205 ns slow; views built and read back"
signoff-5,2026-12-23,c65d085,signoff,0.767,0.0,0.067,0,0,835629,43123,"make signoff THREADS=8 from a clean checkout: 1.0, 1.1 and 1.2 built in 4 min, eco2-c SIGNOFF PASS, own-checks-eco2-2 pass; 2 h 1 min in all, exit 0 (runs/signoff-5.rst)"
eco2-c,2026-12-23,c65d085,signoff,0.767,0.0,0.067,0,0,835629,43123,"whole sign-off run of signoff/mhd_eco2.toml --record on the 1.2 database (inside signoff-5): SIGNOFF PASS, 30 checks; frozen 6/6 (14 added, 561 removed, 2805 resized, 0 moved, 5918 nets rerouted); goals 8/8, power 32.354 mW (goal 32.49); IR 0.035%; clock slew 125.75 ps; DRC 0, LVS clean"
own-checks-eco2-2,2026-12-23,c65d085,signoff,,,,,,,,"make eco2-own inside signoff-5: scan 8 chains 7036 flops pass; reset from X pass; idle/full 9.91% partial/full 55.21% (2.524 / 14.059 / 25.463 mW); insertion 2.293 mean 2.494 ns latest; SRAM lead 0.740 to 1.205 ns slow, 0.301 to 0.511 fast, input hold +0.180 ns fast; views built and read back"
power-2,2026-12-23,c65d085,analysis,0.691,0.0,0.059,,,,43115,"make power-split on own-checks-eco2-2's database: 25.463 mW; clock tree 5.363, gates 1.811, flops 12.899, hold cells 0.043 (261), repair 1.475, logic 3.872 (runs/eco2-1.rst); slacks from the profile with the platform libraries"
release-4,2026-12-23,e04e8aa (build inputs of c65d085),signoff,0.767,0.0,0.067,0,0,835629,,"signoff run signoff/mhd_eco2.toml --release on the working checkout's make eco2 build (1.2 final DEF identical to eco2-c's): SIGNOFF PASS, 31 checks, lock, frozen, goals and record pass, nothing open (runs/release-4.rst); the release of 1.2"
signoff-4,2026-12-23,83b924b,signoff,1.381,0.0,0.087,0,0,854894,,"make signoff THREADS=6 from a clean checkout of 83b924b (release 1.1), end to end for the first time: 1.0 SIGNOFF PASS 29 checks (setup 1.411, hold 0.083, 33.91 mW) and own checks pass; 1.1 SIGNOFF PASS 30 checks (every figure as eco1-c) and eco1-own pass; 4 h 0 min, exit 0; both DEFs as judged (runs/signoff-4.rst)"
lib-1,2026-12-24,7a7a571,analysis,0.488,0.0,-0.037,,,835629,43115,"library analysis of the 1.2 database on the kit's Liberty 0.1.4 (runs/lib-1.rst): every master present with the same pins and functions; tables equal within 14.7 ps; input capacitance now ranges (-10.6% to +8.4% of pin load at slow); sign-off timing group on signoff/mhd_eco3.toml -D stage=eco2 fails hold only (-0.037 ns at fast, 15 ends, scan_in); own insertion on sign-off's parasitics 2.648 ns on 0.1.3 and 2.750 ns on 0.1.4"
lib-1-power,2026-12-24,7a7a571,analysis,,,,,,,,"signoff run signoff/mhd_eco3.toml -D stage=eco2 --only power: workload power of 1.2 at typical on 0.1.4 32.931 mW (eco2-c on 0.1.3: 32.354)"
eco3-try0,2026-12-24,before 075fe13 (uncommitted stage scripts),eco,,,,,,,,"trial of the 1.3 stage: the resizer's hold repair with every buffer allowed put in 1970 cells; cells it upsized in place overlapped their neighbours; dropped"
eco3-try1,2026-12-24,before 075fe13 (uncommitted stage scripts),eco,0.483,0.0,0.095,,,,,"trial: the resizer's hold repair with delay cells only at 0.08 ns margin, 1261 cells; sign-off timing group setup 0.483 hold 0.095; own full load 25.654 mW, over the 25.59 mW target"
eco3-try2,2026-12-24,before 075fe13 (uncommitted stage scripts),eco,,,0.006,,,,,"trial: one hold cell an end (356 cells); stage timer after routing hold +0.006 ns, latest clock 2.682 ns"
eco3-try3,2026-12-24,before 075fe13 (uncommitted stage scripts),eco,,,0.057,,,,,"trial: clock and hold repeated on the routed wires; stage hold +0.060, sign-off timing group hold +0.0572; latest clock 2.683 ns, the clock step blocked after routing by its slew bound"
eco3-1,2026-12-24,075fe13,eco,0.367,0.0,0.060,,,,,"make eco3 THREADS=8 on the 1.2 database (3 min in all): 59 clock cells one size up, 404 hold cells and 27 slew buffers added, 0 removed, 0 moved, 892 nets rewired; stage timer on 0.1.4 with sign-off's parasitics: setup 0.367 slow, hold 0.060 fast, latest clock 2.750 to 2.624 ns; final DEF md5 beb7d7ef69f5bdf03f7b4f32d08e3431 (runs/eco3-1.rst)"
eco3-a,2026-12-24,075fe13,signoff,,,,,,,,"signoff --only frozen,goals,power,ir,routing,electrical on eco3-1: all pass (workload power 33.011 mW) but goals, 6 of 8 items, which could not read the figures of the groups left out"
own-checks-eco3-1,2026-12-24,075fe13 (views at 7e4bbde),signoff,,,,,,,,"make eco3-own on eco3-1: scan 8 chains 7036 flops pass; reset from X pass; idle/full 10.00% partial/full 55.25% (2.553 / 14.112 / 25.540 mW); insertion 2.624 ns latest 2.460 mean on 0.1.4 and sign-off's parasitics; SRAM lead 0.780 to 1.277 slow 0.321 to 0.545 fast, input hold +0.110 fast +0.321 slow; views made again with sign-off's parasitics at 7e4bbde and read back (netlist: setup 0.367 slow, hold 0.050 fast)"
power-3,2026-12-24,668e363,analysis,,,,,,,,"make eco3-power-split on own-checks-eco3-1's database: 25.540 mW; clock tree 5.405, gates 1.811, flops 12.899, hold cells 0.078 (665), repair 1.476, logic 3.872"
views-cmp-1,2026-12-24,475ca5a,analysis,,,,,,,,"make eco3-views-compare: 1.3 models 0.1.3 to 0.1.4 at fast: clock to output +0.049 ns mean, input hold +0.029 (at most +0.071, scan_in[0]); 1.2 to 1.3 models at slow: clock to output +0.192 mean, core_clk pin 37.2 to 54.0 fF"
ci-eco3,2026-12-24,668e363,ci,,,,,,,,".ci/run on a clean clone with an empty HOME and CI_THREADS=4, lock beside it: 10 passed, 0 failed (eco3_design and lib_compare_bad_input among them), 14 min 8 s with two sign-off runs beside it"
eco3-b,2026-12-24,7e4bbde,signoff,0.485,0.0,0.057,0,0,840631,43554,"whole sign-off run of signoff/mhd_eco3.toml --record on the working checkout's eco3-1 build: SIGNOFF PASS, 30 checks, 57 min; its 16 rows of runs/signoff.csv committed at af99f9a"
signoff-6,2026-12-24,7e4bbde,signoff,0.485,0.0,0.057,0,0,840631,43554,"make signoff THREADS=6 from a clean checkout: 1.0 to 1.3 built in 4 min 18 s (1.2 DEF as eco2-c judged it, 1.3 DEF as eco3-1), eco3-c SIGNOFF PASS, own-checks-eco3-2 pass; 1 h 9 min in all, exit 0 (runs/signoff-6.rst)"
eco3-c,2026-12-24,7e4bbde,signoff,0.485,0.0,0.057,0,0,840631,43554,"whole sign-off run of signoff/mhd_eco3.toml --record on the 1.3 database, on Liberty 0.1.4 (inside signoff-6): SIGNOFF PASS, 30 checks; setup 0.485 slow, hold 0.057 fast (0.106 typ, 0.152 slow); frozen 5/5 (431 added, 0 removed, 59 resized, 0 moved, 1028 nets rerouted); goals 8/8, power 33.011 mW (goal 33.06); clock slew 130.63 ps; port skew 0.138 ns; IR 0.035%; DRC 0, LVS clean; rows equal to eco3-b's"
own-checks-eco3-2,2026-12-24,7e4bbde,signoff,,,,,,,,"make eco3-own inside signoff-6 (8 min): every figure as own-checks-eco3-1: scan 8 chains pass; reset from X pass; 10.00% and 55.25% (2.553 / 14.112 / 25.540 mW); insertion 2.624 latest; SRAM input hold +0.110 fast; views with sign-off's parasitics built and read back"
release-5,2026-12-24,af99f9a (build inputs of 7e4bbde),signoff,0.485,0.0,0.057,0,0,840631,,"signoff run signoff/mhd_eco3.toml --release on the working checkout's make eco3 build (1.3 final DEF identical to eco3-c's): SIGNOFF PASS, 31 checks, lock, frozen, goals and record pass, nothing open, 32 min (runs/release-5.rst); the release of 1.3 on Liberty 0.1.4"
grade-1,2026-12-24,8388b50 (scripts of 6ed88e6),analysis,-0.453,-8.134,0.147,,,840631,43554,"1.3 timed at 7.69 ns on 0.1.4 at slow with sign-off's parasitics (make g130-analysis): 40 ends fail, all register to register (rotation -0.453, track unit -0.416, u_regs to track -0.335, detector -0.234, lanes -0.109), each captured 0.32 to 0.51 ns before it is launched and behind weak drivers; the 7.69 ns synthesis meets by its estimate with 0.18 ns, placed with ideal clocks +0.320 (SRAM reads) (runs/grade-1.rst)"
synth-g130,2026-12-24,8388b50,synth,,,,,,,33190,"make g130-synth: the 1.1 RTL at 7.69 ns with the release script, 31733 logic cells without 1447 buffers and 2 ties, 7036 flops, 1207 clock gates; estimate met with 0.18 ns; a trial at high effort kept 0.009 ns and was not used"
g130-1,2026-12-24,8388b50,flow,0.758,0.0,0.080,0,0,,,"make g130 THREADS=8, first build: routed on sign-off's parasitics setup +0.751 hold +0.007 at fast; ECO stage 9 cells; pclk pin driven by two sg13g2_buf_16 (62.9 fF) (runs/g130-1.rst)"
g130-t1,2026-12-24,8388b50,signoff,0.758,0.0,0.080,,,,,"signoff run signoff/mhd_g130.toml --only timing,frozen,clocks,electrical on g130-1: 9 pass; setup 0.758 slow, hold 0.0798 fast, 18 exceptions over 330 endpoints"
g130-p1,2026-12-24,8388b50,signoff,,,,,,,,"signoff run signoff/mhd_g130.toml --only power,ir on g130-1: workload power 38.569 mW at 7.69 ns, IR pass"
g130-early-1,2026-12-24,8388b50,signoff,,,,,,,,"signoff run signoff/mhd_g130.toml --early on g130-1's placed DEF: PARTIAL, 4 passed, placement not applicable"
own-checks-g130-1,2026-12-24,a3f0ab3,signoff,,,,,,,,"make g130-own-scripts and the clock, SRAM and view targets on g130-1: scan 8 chains pass; reset from X pass; full 30.178 mW, idle 10.21%, partial 55.37%; insertion 2.479 ns; SRAM input hold +0.253 fast; abstract equal to 1.3's; pclk pin 62.9 fF against 4.6"
g130-2,2026-12-24,56f0a2c,flow,0.636,0.0,0.080,0,0,,,"make g130-final THREADS=8 from the tree on, with a sg13g2_buf_2 behind the pclk pin: stage timer on sign-off's parasitics setup +0.636 slow, hold -0.003 to +0.080 fast after 11 cells; latest clock 2.470 ns (runs/g130-1.rst)"
own-checks-g130-2,2026-12-24,56f0a2c,signoff,,,,,,,,"make g130-own on g130-2: scan 8 chains 7036 flops pass; reset from X pass; full 30.153 mW, idle 3.090 mW 10.25%, partial 16.699 mW 55.38%; insertion 2.470 latest; SRAM lead 0.37 to 0.47 fast, input hold +0.245 fast +0.779 slow; branches within -0.10 and +0.15 ns of the mean at slow"
views-g130-1,2026-12-24,56f0a2c,analysis,,,,,,,,"make g130-views-compare on g130-2: views built and read back; abstract equal to 1.3's for a drop-in (69 pins with other antenna figures); model minimum period 7.054 ns at slow (1.3: 8.143); core_clk pin 43.0 fF (54.0), pclk 4.7 fF (4.6)"
power-g130-1,2026-12-24,b065b56,analysis,,,,,,,,"make g130-power-split on own-checks-g130-2's database: 30.153 mW; clock tree 7.399, gates 2.062, flops 14.580, hold cells 0.098 (889), repair 1.677, logic 4.336"
g130-a,2026-12-24,56f0a2c,signoff,0.658,0.0,0.080,0,0,852739,42492,"whole sign-off run of signoff/mhd_g130.toml --record on g130-2, working checkout: SIGNOFF PASS, 30 checks, 44 min 54 s; setup 0.658 slow 1.858 typ 2.319 fast, hold 0.0795 fast 0.158 typ 0.249 slow in both modes; power 38.546 mW (goal 39.4); clock slew 61.71 ps; skew 0.255; port skew 0.155; IR 0.043%; DRC 0, LVS clean; rows committed at 6502bdc"
mtbf-1,2026-12-24,d1e168f,analysis,,,,,,,,"flow/mtbf/metastability.py (make mtbf), ngspice on the kit's sg13g2_sdfrbp_1: tau 114.25 ps T0 18.05 ps at slow, 62.98 and 9.01 ps at typical, rising D the worse edge; fits r2 over 0.9999, half-step repeat within 0.9% (runs/mtbf-1.rst)"
ci-g130-1,2026-12-24,b065b56,ci,,,,,,,,".ci/run on a clean clone with an empty HOME and CI_THREADS=4, lock beside it: 16 passed, 0 failed (g130_design, g130_constraints and its bad input, g130_flow, g130_early, compare_lef_bad_input among them), 10 min 4 s with a sign-off run beside it"
branches-1,2026-12-24,6ed88e6,analysis,,,,,,,,"make eco3-clock-branches on the 1.3 database with sign-off's parasitics: branch means against the mean of 6945 core_clk registers at slow free -0.037 bank -0.069 integ +0.038 track +0.061 coef +0.002, port registers +0.064 to +0.116; all registers -0.28 to +0.14 ns of the mean at slow (doc/physical.rst, section 130 MHz grade)"
release-6,2026-12-24,6502bdc (build inputs of 56f0a2c),signoff,0.658,0.0,0.080,0,0,852739,,"signoff run signoff/mhd_g130.toml --release on the working checkout's build of g130-2 (the DEF and GDS that g130-a judged): SIGNOFF PASS, 31 checks, lock, frozen, goals and record pass, nothing open, 48 min with signoff-7 beside it (runs/release-6.rst); the release of 1.4, the 130 MHz grade"
ci-g130-2,2026-12-24,3c0a4d9,ci,,,,,,,,".ci/run on a clean clone with an empty HOME and CI_THREADS=4, lock beside it: 16 passed, 0 failed, 9 min 9 s with signoff-7 beside it"
signoff-7,2026-12-24,33d95c8,signoff,0.658,0.0,0.080,0,0,852739,42492,"make signoff THREADS=6 from a clean checkout: 1.0 to 1.3 built in 6 min 48 s (1.1, 1.2 and 1.3 final DEFs equal to signoff-6's), the grade in 2 min 40 s (final DEF equal to g130-2's); eco3-d and g130-c SIGNOFF PASS, own-checks-eco3-3 and own-checks-g130-3 pass; 1 h 51 min 27 s in all, exit 0 (runs/signoff-7.rst)"
eco3-d,2026-12-24,33d95c8,signoff,0.485,0.0,0.057,0,0,840631,43554,"whole sign-off run of signoff/mhd_eco3.toml --record on the rebuilt 1.3 database inside signoff-7: SIGNOFF PASS, 30 checks, 51 min 55 s; every figure equal to eco3-c's but the RTL simulation's time; no change to the mhd-eco3 rows"
own-checks-eco3-3,2026-12-24,33d95c8,signoff,,,,,,,,"make eco3-own inside signoff-7: every figure as own-checks-eco3-2 (scan, reset from X, 10.00% and 55.25%, insertion 2.624, SRAM input hold +0.110 fast, views read back)"
g130-c,2026-12-24,33d95c8,signoff,0.658,0.0,0.080,0,0,852739,42492,"whole sign-off run of signoff/mhd_g130.toml --record on the grade's clean-checkout build inside signoff-7: SIGNOFF PASS, 30 checks, 35 min 31 s; every figure equal to g130-a's but the RTL simulation's time; no change to the mhd-g130 rows"
own-checks-g130-3,2026-12-24,33d95c8,signoff,,,,,,,,"make g130-own inside signoff-7 (6 min): every figure as own-checks-g130-2: scan 8 chains pass; reset from X pass; full 30.153 mW, idle 10.25%, partial 55.38%; insertion 2.470; SRAM input hold +0.245 fast; views read back (hold +0.080 fast); abstract equal to 1.3's"
ci-g130-3,2026-12-24,125e399,ci,,,,,,,,".ci/run on a clean clone with an empty HOME and CI_THREADS=4, lock beside it, machine otherwise idle: 16 passed, 0 failed, 7 min 47 s; later commits change only documents and run records"
power-g130-2,2026-12-24,029b3b8,signoff,,,,,,,,"make check-power-ratios with OWN_STAGES at the grade's results and OWN_BUILD=build/own-g130, OWN_POWER_SUFFIX=_130 (the power runs timed for 7.69 ns: 26008-cycle period, 65-cycle samples), on g130-2's database (17b68af60167): full 27.552 mW, idle 3.090 mW 11.21%, partial 15.395 mW 55.88%, window 400.003 us, PULSE_CYCLES 16407; the 1.1 cycle counts again 30.153 mW, 10.25%, 55.38% (runs/power-g130-2.rst)"
bench-15-1,2026-12-24,b757432,bench,,,,,,,,"signoff run signoff/mhd_eco3.toml --only lock,design,bench,coverage,mutants -j 6 with the reset and counter scenes: every check passes; bench 20.9 s; lines 99.1%, branches 97.9%; mutants 28 of 30 and 19 of 20; 4 min 4 s"
bench-15-2,2026-12-24,1103c0f,bench,,,,,,,,"signoff run signoff/mhd.toml --only lock,design,bench,coverage,mutants (1.0 RTL) with the reads scene: windows run fails its report_at check (t_valid one cycle late), so bench, coverage and mutants are open on signoff/pending rows"
bench-15-3,2026-12-24,1103c0f,bench,,,,,,,,"signoff run signoff/mhd_eco3.toml --only lock,design,bench: 15 of 16 items, windows open, 13.8 s"
bench-15-4,2026-12-24,1103c0f,bench,,,,,,,,"signoff run signoff/mhd_g130.toml --only lock,design,bench (7.69 ns): 15 of 16 items, windows open, 13.6 s"
ci-15-1,2026-12-24,66c5f87,ci,,,,,,,,".ci/run on a clean clone with an empty HOME and CI_THREADS=4, lock beside it: 18 passed, 0 failed, 6 min 24 s; the bench step ends OPEN (windows miss, coverage and mutants on signoff/pending rows); later commits change only documents and run records"
ci-15-2,2026-12-24,eeb66dd,ci,,,,,,,,".ci/run on a clean clone with an empty HOME and CI_THREADS=4, lock beside it, with the mutant 22 and 27 scripts merged: 18 passed, 0 failed, 7 min 12 s; the bench step ends OPEN on the signoff/pending rows; later commits change documents, run records, a comment and the project's own pending rows"
gs-15-eco3,2026-12-24,b46500b,gatesim,,,,,,,,"signoff run signoff/mhd_eco3.toml --only gatesim -j 6 on signoff-7's databases with the extended bench: stopped unfinished at 84 of 96 runs, 76 passed, the 8 windows runs fail as on the RTL"
gs-15-g130,2026-12-24,b46500b,gatesim,,,,,,,,"signoff run signoff/mhd_g130.toml --only gatesim -j 6: stopped unfinished at 84 of 96 runs, 76 passed, the 8 windows runs fail as on the RTL"
so-mut-1,2026-12-24,52ce1ba with the isolation assertions as a local [[extra_bench]],signoff,,,,,,,,"signoff/mhd_eco3.toml --only lock,design,bench,mutants: lock, design and bench pass; mutants ERROR, the extra bench does not build on the flat mutated netlist ('g_lane' not found), configuration left unchanged (runs/mutants-4.rst)"
eq22,2026-12-24,93ed8b0,equiv,,,,,,,,"equivalence tool on mutant 22: the track unit alone differs at track_valid[1] in frame 18 (inputs free), the whole design ends with no answer after 17 min 33 s (runs/mutants-4.rst)"
m22,2026-12-24,dd341c7,formal,,,,,,,,"make mutant22-proof: base case passes, induction times out at 600 s (depth 2), 900 s (depth 4), 1500 s (depth 12) and 900 s with PDR, so the target fails; mutant22-proof-fails finds the wrong copy at step 7 in 9 s (runs/mutants-4.rst)"
m27,2026-12-24,93ed8b0,formal,,,,,,,,"make mutant27-check: 0 of 131072 sums differ with bit 4 inverted; mutant27-check-fails: 65536 differ with bit 15 (runs/mutants-4.rst)"
so-r0-2,2026-12-24,df7b7a7,bench,,,,,,,,"signoff/mhd.toml --only lock,design,bench -j 4 with reset_traffic steps 5 to 7: 15 of 16 bench items, windows open, 14 s (runs/bench-16.rst)"
so-r1-2,2026-12-24,df7b7a7,bench,,,,,,,,"signoff/mhd_eco3.toml --only lock,design,bench -j 4 with reset_traffic steps 5 to 7: 15 of 16 bench items, windows open, 14 s"
so-r2-2,2026-12-24,df7b7a7,bench,,,,,,,,"signoff/mhd_g130.toml --only lock,design,bench -j 4 with reset_traffic steps 5 to 7: 15 of 16 bench items, windows open, 15 s"
resets-fails-2,2026-12-24,df7b7a7,bench,,,,,,,,"make resets-fails: the true resets run passes and each of the 8 wrong expectations fails"
seeds-r-1,2026-12-24,df7b7a7,bench,,,,,,,,"resets run with +seed 50 to 69 in both releases at 8.51 and 7.69 ns: 80 of 80 pass"
so-c0-5,2026-12-24,5d100b2,bench,,,,,,,,"signoff/mhd.toml --only lock,design,bench -j 4 with the spacing and drops_burst scenes: windows and codes open (DROPS one count low at 8.51 ns)"
so-c1-5,2026-12-24,5d100b2,bench,,,,,,,,"signoff/mhd_eco3.toml --only lock,design,bench -j 4 with the spacing and drops_burst scenes: windows and codes open"
so-c2-5,2026-12-24,5d100b2,bench,,,,,,,,"signoff/mhd_g130.toml --only lock,design,bench -j 4 with the spacing and drops_burst scenes: windows open, codes passes at 7.69 ns"
so16-mhd,2026-12-24,5806fe2,bench,,,,,,,,"signoff/mhd.toml --only lock,design,bench -j 3 after the merge: 14 of 16 bench items, windows and codes open, 15 s"
so16-eco3,2026-12-24,5806fe2,bench,,,,,,,,"signoff/mhd_eco3.toml --only lock,design,bench -j 3 after the merge: 14 of 16 bench items, windows and codes open, 16 s"
so16-g130,2026-12-24,5806fe2,bench,,,,,,,,"signoff/mhd_g130.toml --only lock,design,bench -j 3 after the merge: 15 of 16 bench items, windows open, 16 s"
rst-seeds-1,2026-12-24,5806fe2,bench,,,,,,,,"resets run with the simulator's seeds 1 to 30: 21 of 30 pass on the bench, 30 of 30 with a forced falling edge on both synchronized resets (a probe outside the repository); review row 100"
diag-16,2026-12-24,5806fe2 scratch copy,bench,,,,,,,,"signoff/mhd_eco3.toml --only lock,design,bench,coverage,mutants -j 4 with the windows report_at cycle and the six DROPS ranges moved to the RTL's values and their pending rows taken out, not committed: all pass; lines 99.29%, branches 98.09%; mutants 28 of 30 and 19 of 20 (survivors 22, 27, 103)"
rel15a,2026-12-24,1ce3bb2,signoff,,,,,,,,"make signoff THREADS=6 SIGNOFF_ARGS='--release --record' on a clean clone: final DEFs of 1.1, 1.2, 1.3 and the grade equal to signoff-7's; both sign-off runs stopped at once (--release and --record cannot be combined), own checks ran; judged nothing (runs/release-7.rst)"
eco3-r15,2026-12-24,5806fe2,signoff,0.485,0.0,0.057,0,0,840631,43554,"signoff run signoff/mhd_eco3.toml --release inside release-7: SIGNOFF FAIL, 27 passed; failed only on signoff/pending rows: bench 14 of 16 (windows, codes), gatesim 20 of 24 (the same two runs on both netlists), coverage and mutants refuse a failing bench; figures equal eco3-d's; 37 min 52 s"
own-checks-eco3-4,2026-12-24,5806fe2,signoff,,,,,,,,"make eco3-own inside release-7 (8 min 43 s): every figure as own-checks-eco3-3 (power 25.540 mW, idle 10.00%, partial 55.25%, insertion 2.624 ns, SRAM input hold +0.110 fast, scan and reset from X pass, views read back)"
g130-r15,2026-12-24,5806fe2,signoff,0.658,0.0,0.080,0,0,852739,42492,"signoff run signoff/mhd_g130.toml --release inside release-7: SIGNOFF FAIL, 27 passed; failed only on signoff/pending rows: bench 15 of 16 (windows), gatesim 22 of 24 (windows on both netlists), coverage and mutants refuse a failing bench; codes passes at 7.69 ns on the RTL and both netlists; figures equal g130-c's; 36 min 54 s"
own-checks-g130-4,2026-12-24,5806fe2,signoff,,,,,,,,"make g130-own inside release-7 (7 min 52 s): every figure as power-g130-2 and own-checks-g130-3 (27.552 mW, idle 11.21%, partial 55.88% time-defined; insertion 2.470 ns; SRAM input hold +0.245 fast; scan and reset from X pass; views read back, abstract equal to 1.3's)"
release-7,2026-12-24,5806fe2,signoff,,,,,,,,"make signoff THREADS=6 SIGNOFF_ARGS=--release on a clean clone: 1 h 37 min 36 s, exit 2 from the two sign-off FAIL verdicts; final DEFs 1.1 b065880d, 1.2 bbb19cd5, 1.3 beb7d7ef, grade 228b1d32 (signoff-7's); runs eco3-r15, own-checks-eco3-4, g130-r15, own-checks-g130-4 (runs/release-7.rst)"
ci-16a,2026-12-24,803a400,ci,,,,,,,,".ci/run on a clean clone with an empty HOME and CI_THREADS=4, lock beside it, with the release-7 build beside it: 23 passed, 0 failed, 8 min 27 s"
ci-16b,2026-12-24,69f3307,ci,,,,,,,,".ci/run on a clean clone with an empty HOME and CI_THREADS=4, lock beside it, machine otherwise idle: 25 passed, 0 failed, 7 min 17 s; the later commit adds only this row"
so16-pend,2026-12-24,852fa09,bench,,,,,,,,"signoff/mhd_eco3.toml --only lock,design,bench -j 4 with the three new own rows in signoff/pending: 14 of 16 bench items, windows and codes open, 17 s"
ci-16c,2026-12-24,2a44fc3,ci,,,,,,,,".ci/run on a clean clone with an empty HOME and CI_THREADS=4, lock beside it, machine otherwise idle: 25 passed, 0 failed, 7 min 55 s; the later commit adds only this row"
cause-1,2026-12-24,a498e29,bench,,,,,,,,"a one-off probe bound into the bench on the 1.1 RTL, sweep_start and drops_burst at 8.51 ns: t_valid from 6837 against 6836 (track clock gate's registered enable and the ended-map count), DROPS read one count low (event register) (runs/cause-1.rst)"
cause-2,2026-12-24,a498e29,bench,,,,,,,,"the same probe on the 1.1 RTL with the second functional patch, and all twelve runs of the 1.1 bench at 8.51 and 7.69 ns: every run passes, t_valid from 6836 (runs/cause-1.rst)"
cause-3,2026-12-24,a498e29,bench,,,,,,,,"the second functional patch without its no-free-track half, codes and drops_burst at 8.51 and 7.69 ns: every run passes, so no release-1.5 run reads DROPS right after a no-free-track drop (runs/cause-1.rst)"
cause-4,2026-12-24,9f7b046,bench,,,,,,,,"the 1.1 RTL with eco/mhd_eco4.patch (after review rows 102 and 112), all twelve runs of the 1.1 bench at 8.51 and 7.69 ns plus sweep_start and drops_burst at both: every run passes (runs/cause-1.rst)"
b17-1,2026-12-24,a498e29,bench,,,,,,,,"the sign-off bench's 12 runs at 8.51 and 7.69 ns on a copy of the 1.1 RTL with the second functional patch (release 1.6, rows 98 and 99), two at a time: 24 of 24 pass (runs/bench-17.rst)"
b17-2,2026-12-24,a9e14be,bench,,,,,,,,"the same 24 runs with the placed writes and reset steps of rows 84, 87, 91 and 95 on the 1.6 copy: 24 of 24 pass"
b17-3,2026-12-24,a9e14be,bench,,,,,,,,"the same 24 runs on the 1.1 RTL: 21 of 24; windows at both periods and codes at 8.51 ns fail on rows 98 and 99 as before, the new scenes pass"
b17-4,2026-12-24,a9e14be,bench,,,,,,,,"masks and release 1.1 resets on the 1.6 copy with +seed 11 to 30 at 8.51 and 7.69 ns: 80 of 80 pass"
b17-5,2026-12-24,a9e14be,bench,,,,,,,,"copies of resets_fails with the step 10 CTRL write placed at 602 and 603 on the 1.6 copy: at 602 the start in cycle 602 began a pulse, at 603 it was ignored (8.51 ns, and 7.69 ns with seeds 11 to 13), so the RTL judges a start against ENABLE one cycle after the port; the committed bad input places the write four cycles late"
b17-6,2026-12-24,a9e14be,bench,,,,,,,,"make shadow-fails and make resets-fails on the 1.6 bench: both pass (both misplaced THRESH writes fail DETECT_COUNT; all ten wrong expectations fail)"
b17-7,2026-12-24,c1f91ca,bench,,,,,,,,"signoff run signoff/mhd_eco3.toml -j 2 --only lock,design,bench: SIGNOFF PARTIAL, bench 14 of 16 (windows and codes open on their pending rows, same errors as so16-eco3), bench check 26 s at two threads"
b18-1,2026-12-24,74fe652,bench,,,,,,,,"the twelve sign-off runs on the 1.1 RTL with release 1.6's functional patch (a copy outside the repository) at 8.51 and 7.69 ns, with the drops_next and drops_table scenes in codes: 24 of 24 pass"
b18-2,2026-12-24,74fe652,bench,,,,,,,,"the same on the 1.1 RTL: 20 of 24 pass; windows (t_valid in 6883 against 6882) and codes (DROPS one count low right after a drop) fail at both periods"
b18-3,2026-12-24,74fe652,bench,,,,,,,,"make drops-late-fails: drops_next and drops_table each fail a DROPS range on the 1.1 RTL at 8.51 and 7.69 ns, as they must"
b18-4,2026-12-24,74fe652,bench,,,,,,,,"make drops-next on the 1.0 RTL: fails while the DROPS miss stands, one read low in each case at each period"
b18-5,2026-12-24,74fe652 with the pending rows of bench-18,bench,,,,,,,,"signoff/mhd_g130.toml --only lock,design,bench -j 2: PARTIAL, 14 of 16 bench items, windows and codes open, 27 s"
b18-6,2026-12-24,74fe652,bench,,,,,,,,"drops_next and drops_table alone with +seed 1 to 7 and 9 to 13 on the 1.1 and the patched RTL at 8.51 and 7.69 ns: 1.1 fails 48 of 48, patched passes 48 of 48"
b18-7,2026-12-24,74fe652 with the pending rows of bench-18,bench,,,,,,,,"signoff/mhd_eco3.toml --only lock,design,bench -j 2: PARTIAL, 14 of 16 bench items, windows and codes open, 26 s"
b19-1,2026-12-24,06009c3,bench,,,,,,,,"the twelve sign-off runs at 8.51 and 7.69 ns on the 1.1 RTL with the release 1.6 patch, with the sweep-start and double-drop scenes: 24 of 24 pass (runs/bench-19.rst)"
b19-2,2026-12-24,06009c3,bench,,,,,,,,"the same on the 1.1 RTL: 21 of 24 pass, windows fails at both clocks (sweep start) and codes at 8.51 ns (drops_burst) (runs/bench-19.rst)"
b19-3,2026-12-24,06009c3,bench,,,,,,,,"each new scene alone at both clocks: 14 of 14 pass on 1.6; sweep_last_slot, sweep_reads, reset_at_end and drops_double fail on 1.1 (runs/bench-19.rst)"
b19-4,2026-12-24,06009c3,bench,,,,,,,,"make sweep-fails on the 1.0, 1.1 and 1.6 RTL: passes on all three (runs/bench-19.rst)"
eco4-1,2026-12-24,working checkout before 3b57d18,eco,-0.838,,0.060,,,,,"release 1.6 ECO on the 1.3 database, synthesis as 1.1: equal after 4 rounds, setup missed on the drop count's ripple carry (stage timer) (runs/eco4-1.rst)"
so-eco4-t1,2026-12-24,working checkout before 3b57d18,signoff,-0.719,-5.208,,,,,,"slack,clocks,electrical on eco4-1: 12 ends miss, u_track_unit.match[41] to detection_drop_count[14] (runs/eco4-1.rst)"
eco4-2,2026-12-24,8862f39 (working checkout),eco,0.084,,0.060,,,,,"with constraints/eco4_synth.sdc: equal after 4 rounds, 804 cells added, 153 removed, 5 resized, 0 moved (stage timer) (runs/eco4-1.rst)"
so-eco4-t2,2026-12-24,8862f39 (working checkout),signoff,0.166,,0.058,,,,,"slack,clocks,electrical on eco4-2 pass; worst end clockgate$_428 enable from u_track_unit.match[1]; clock slew 136.93 ps (runs/eco4-1.rst)"
g130eco1-1,2026-12-24,working checkout before 3b57d18,eco,-1.358,,0.080,,,,,"release 1.6 of the grade, synthesis as the grade: equal after 4 rounds, setup missed on the drop count (stage timer) (runs/g130eco1-1.rst)"
g130eco1-2,2026-12-24,10a5a78 (working checkout),eco,-0.018,,0.080,,,,,"with constraints/eco4_synth.sdc: equal after 4 rounds, 764 cells added, 140 removed (stage timer) (runs/g130eco1-1.rst)"
so-g130eco1-t2,2026-12-24,10a5a78 (working checkout),signoff,0.059,,0.080,,,,,"slack,clocks,electrical on g130eco1-2 pass; worst end clockgate$_298 enable from u_track_unit.match[1] (runs/g130eco1-1.rst)"
own-checks-eco4-1,2026-12-24,934831e,own,,,,,,,,"make eco4-frozen eco4-own: SRAM hold +0.110 ns fast, insertion 2.621 ns, scan 7030 flops on 8 chains, reset from X, full load 25.542 mW, idle 9.99%, partial 55.25%, pulse 16407 cycles, abstract equal to 1.3's (runs/eco4-1.rst)"
own-checks-g130eco1-1,2026-12-24,934831e,own,,,,,,,,"make g130eco1-frozen g130eco1-own: SRAM hold +0.245 ns fast, insertion 2.471 ns, scan 7030 flops, reset from X, full load 27.551 mW, idle 11.20%, partial 55.87%, abstract equal to the grade's (runs/g130eco1-1.rst)"
so-eco4-t3,2026-12-24,934831e,signoff,,,,,,846510,44205,"frozen,placement,routing,antenna,power,ir,goals on eco4-2: all pass but goals (cells_added 804 over 600, nets_rerouted 2074 over 1500); workload 33.013 mW, IR 0.035% (runs/eco4-1.rst)"
so-g130eco1-t3,2026-12-24,934831e,signoff,,,,,,858210,43116,"the same groups on g130eco1-2: all pass but goals (cells_added 764 over 600, nets_rerouted 1928 over 1500); workload 38.546 mW, IR 0.043% (runs/g130eco1-1.rst)"
eco4-3,2026-12-24,2e4e851 with one more constraint file,synth,,,,,,1611129,35828,"synthesis of the patched copy with set_max_delay 5.5 to u_track_unit.engine_state D (and from match): 935 clock gates for 5247 bits against 1202 for 6577, engine_state left ungated, so the rounds cannot take it; not kept, layout not rebuilt (runs/eco4-1.rst)"
tvalid-g130eco1,2026-12-24,36d1105,sta,,,,,,,,"flat timing of the grade and g130eco1 views at slow to t_valid: clock pin 2.383 / 2.381 ns, arrival 3.222 / 3.538 ns; the t_valid register gains a copied nor4 load 330 um away (0.036 to 0.088 pF) (runs/g130eco1-1.rst)"
bench16-int-1,2026-12-24,dee3f3d,bench,,,,,,,,"the twelve sign-off runs at 8.51 and 7.69 ns on the 1.6 copy of the RTL after the three bench branches were merged and the cases regenerated unchanged: 24 of 24 pass"
bench16-int-2,2026-12-24,dee3f3d,bench,,,,,,,,"the same on the 1.1 RTL: 20 of 24; windows fails at both periods (t_valid 6883 against 6882) and codes at both (DROPS one count low), the two misses of releases 1.0 to 1.5"
ci-17a,2026-12-24,ff60ed2,ci,,,,,,,,".ci/run on a clean clone with an empty HOME and CI_THREADS=4, lock beside it, with layout runs beside it: 32 passed, 0 failed, 15 min 22 s; its eco4_bench step gives lines 99.28%, branches 98.07%, mutants 28 of 30 and 19 of 20 on the 1.6 RTL"
release-8,2026-12-24,0959d83,signoff,,,,,,,,"make signoff THREADS=4 SIGNOFF_ARGS='--release -j 5' on a clean clone: 1 h 48 min 29 s, exit 2; final DEFs 1.1 b065880d, 1.2 bbb19cd5, 1.3 beb7d7ef, grade 228b1d32 (signoff-7's), 1.6 3fd3d688, 1.6 grade 0639b6ce; runs eco4-r16, g130eco1-r16, own-checks-eco4-2, own-checks-g130eco1-2 (runs/release-8.rst)"
eco4-r16,2026-12-24,0959d83,signoff,0.166,,0.058,,0,846510,44205,"signoff/mhd_eco4.toml --release -j 5 in release-8: 30 checks pass, record fails for want of a recorded row; workload 33.013 mW, IR 0.035%, 804 cells added, 153 removed, 0 moved"
g130eco1-r16,2026-12-24,0959d83,signoff,0.059,,0.080,,0,858210,43116,"signoff/mhd_g130_eco1.toml --release -j 5 in release-8: 30 checks pass, record fails for want of a recorded row; workload 38.546 mW, IR 0.043%, 764 cells added, 140 removed, 0 moved"
own-checks-eco4-2,2026-12-24,0959d83,own,,,,,,,,"make eco4-own in release-8: SRAM hold +0.110 ns fast, insertion 2.621 ns, scan 7030 flops on 8 chains, reset from X, full load 25.542 mW, idle 9.99%, partial 55.25%, abstract equal to 1.3's"
own-checks-g130eco1-2,2026-12-24,0959d83,own,,,,,,,,"make g130eco1-own in release-8: SRAM hold +0.245 ns fast, insertion 2.471 ns, scan 7030 flops on 8 chains, reset from X, full load 27.551 mW, idle 11.20%, partial 55.87%, abstract equal to the grade's"
rec-eco4,2026-12-24,0959d83,signoff,0.166,,0.058,,,846507,,"signoff/mhd_eco4.toml --record -j 7 --only lock,design,size,structure,bench,placement,routing,slack,constrained,exceptions,power on the release-8 build: 11 groups pass, 16 main figures written to runs/signoff.csv"
rec-g130eco1,2026-12-24,0959d83,signoff,0.059,,0.080,,,858206,,"signoff/mhd_g130_eco1.toml --record with the same groups on the release-8 build: 11 groups pass, 16 main figures written to runs/signoff.csv"
ci-17b,2026-12-24,d71d650,ci,,,,,,,,".ci/run on a clean clone with an empty HOME and CI_THREADS=3, lock beside it, with two sign-off runs beside it: 32 passed, 0 failed, 18 min 60 s"
eco4-r16b,2026-12-25,0959d83 with the rows of d71d650,signoff,0.166,,0.058,,0,846507,44205,"signoff/mhd_eco4.toml --release -j 6 on the release-8 build with the recorded rows: SIGNOFF PASS, 31 passed (runs/release-8.rst)"
g130eco1-r16b,2026-12-25,0959d83 with the rows of d71d650,signoff,0.059,,0.080,,0,858206,43116,"signoff/mhd_g130_eco1.toml --release -j 6 on the release-8 build with the recorded rows: SIGNOFF PASS, 31 passed (runs/release-8.rst)"
