# MEGHNA-MHD: coherent meteor-head echo detector

`mhd` is one flat hard block of an MST radar receiver in IHP SG13G2. It takes
beam-summed baseband samples from the down-converter, correlates each pulse
against Doppler-shifted copies of the transmitted binary-phase code in a bank
of seven complex multiply-accumulate lanes, integrates two pulses coherently,
detects echoes against a noise-scaled threshold and follows them as tracks,
which it reports on a 64-bit valid/ready port. It runs at 117.5 MHz with eight
SRAM macros and is configured over APB3.

![layout](doc/layout.png)

**Release 1.3 is current** (`runs/releases.rst` lists every release by the commit that made it;
the repository carries no release tags). It is the 1.2 layout timed and signed off on the
kit's own standard-cell Liberty, revision 0.1.4, at slow, typical and fast, with a timing
ECO on the routed 1.2 database and the same function. On 0.1.4 the 1.2 layout missed hold
in both modes at every corner (-0.037 ns at fast, the worst ends behind scan inputs) and its latest
clock sink arrived at 2.750 ns against the 2.7 ns limit (run lib-1, `runs/lib-1.rst`). The
ECO upsizes 59 clock buffers and inverters in place, pads the short hold ends with 404
cells, one an end where one is enough, and adds 27 slew buffers; no cell of 1.2 is moved or removed, and full-load standard-cell
power rises from 25.463 to 25.540 mW. `make eco3` runs it on the 1.2 database (run eco3-1,
`runs/eco3-1.rst`). The figures below come from `make signoff` on a clean checkout of
commit 7e4bbde (run signoff-6): the 1.3 sign-off run eco3-c (`signoff run
signoff/mhd_eco3.toml --record`, SIGNOFF PASS) and the own checks own-checks-eco3-2, and
from the release run release-5 (`--release`, `runs/release-5.rst`); the run column names
any other run. Releases 1.0 to 1.2 were timed on the flow platform's copy of revision 0.1.3,
and their records keep those figures.

Release 1.2 is a power recovery on the routed 1.1 layout with the same
function: clock tree cells one or two sizes smaller where slew, insertion and
hold allow, 561 hold cells that the paths no longer need taken out, and logic
with setup slack one size down (run eco2-1, `runs/eco2-1.rst`); full-load
standard-cell power fell from 26.939 to 25.463 mW (5.5%). Its sign-off runs
are eco2-c inside signoff-5 and release-4.

Release 1.1 is the functional ECO on the signed-off 1.0 layout: while four
maps wait for their sweep, a second pulse is held, so that no map is swept
with another pair's track parameters and every loss is counted
(`eco/mhd_eco1.patch`, `runs/eco1-1.rst`). Every release stays buildable:
`make signoff` builds 1.0 from `rtl/`, then 1.1, 1.2 and 1.3 on it, exactly as
judged, and judges 1.3; `make signoff-1.0`, `make signoff-1.1` and `make
signoff-1.2` judge the earlier releases by their own configurations. Their
records are `runs/signoff-3.rst`, `runs/release-2.rst`, `runs/signoff-4.rst`,
`runs/release-3.rst`, `runs/signoff-5.rst` and `runs/release-4.rst`.

RTL freeze was declared with the outline of run place-5: a core of 2,052.48 x
1,580.04 um and a die of 2,072.64 x 1,602.72 um (3,321,862 um2). Two later
RTL changes each have their reason in a review finding or a power report:
the track parameters that travel with each map, and the detection FIFO moved
to the integration clock (`runs/route-8.rst`).

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, on the kit's Liberty 0.1.4 | 8.51 ns | setup slack +0.485 ns (func), every mode and corner met (bar +0.25 ns) | eco3-c |
| hold, slow, typical and fast | 0 ns after 50 ps uncertainty | +0.057 ns at fast (bar +0.05), +0.106 typical, +0.152 slow, func and shift alike | eco3-c |
| SRAM input hold | positive at fast and slow | +0.110 ns at fast, +0.321 ns at slow (`u_track`) | own-checks-eco3-1 |
| APB clock, asynchronous | 20 ns | met; crossings by their listed schemes | eco3-c |
| modes | func, shift at 25 MHz | both timed at slow, typical and fast (shift output setup +26.78 ns) | eco3-c |
| full scan | every flop on a chain | 7,036 flops on 8 chains (993 x 6, 987, 91 on pclk), 128 bits through each | own-checks-eco3-1 |
| clock gating | root gates and fine-grained gates | 4 root gates and 1,203 inferred gates (1,207 in all), as 1.0 | power-3; eco3-c proves every register's clock equal |
| sample input delay | 3.4 ns | met | eco3-c |
| track port output delay | 4.3 ns | met | eco3-c |
| APB input and output delay | 9 ns | met | eco3-c |
| clock insertion delay, slow with derate | at most 2.7 ns | 2.624 ns latest at any register or SRAM clock pin (own report on sign-off's parasitics and 0.1.4), 2.460 ns mean over the `core_clk` registers; `core_clk` at the port registers 2.242 ns mean at slow (sign-off) | own-checks-eco3-1, eco3-c |
| clock slew, port skew | 150 ps at typical; sign-off's port skew bar | 130.63 ps; port skew 0.138 ns | eco3-c |
| aspect ratio and starting utilization | 1.3:1 at 54% | 1.299:1; 54.1% placed (route-10), 55.1% final | route-10, eco3-c |
| routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, no supply above TopMetal1; 0 router violations | eco3-c |
| static IR drop, per rail | at most 3% | 0.035% worst rail, fed at the TopMetal1 block pins | eco3-c |
| idle standard-cell power | at most 15% of full load (rebuild margin 14.0%) | 10.00% (2.553 of 25.540 mW) | own-checks-eco3-1 |
| partial-load standard-cell power | at most 60% of full load (rebuild margin 59.0%) | 55.25% (14.112 of 25.540 mW) | own-checks-eco3-1 |
| pulse processing time | at most 23,500 cycles | 16,407 cycles | eco3-c (bench workload) |
| DRC | no marker | clean | eco3-c |
| LVS | clean | clean | eco3-c |
| size | planned 32,000 cells | 31,478 logic cells (33,081 with buffers and ties, before the 1.3 hold and slew cells) at `LANES` = 7 | eco2-c |
| testbench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 99.1% lines, 97.9% branches; 28 of 30 and 19 of 20 | eco3-c |
| gate-level simulation | every run on both netlists from random starts | 24 of 24 items pass | eco3-c |
| 1.3: full-load standard-cell power | at most 25.59 mW (the 1.2 target) | 25.540 mW (1.2: 25.463; +0.077 mW for the repair) | own-checks-eco3-1 |
| 1.3: workload power, typical on 0.1.4, macros included | goal at most 33.06 mW | 33.01 mW (1.2 on 0.1.4: 32.93) | eco3-c, lib-1-power |
| 1.3: frozen layout | pins, pin order, outline, logic and placement of 1.2 | unchanged but for 431 cells added, 59 resized, 0 removed, 0 moved, 1,028 nets rerouted (goals 600, 100, 0, 0, 1,500) | eco3-c |

The own power ratios use the final SPEF of the flow, extracted with the same
nominal rules as sign-off's, and activity from gate-level runs without cell
delays, so glitch power is left out. `runs/eco3-1.rst` sets 1.3's figures
beside 1.2's on both library revisions, `runs/eco2-1.rst` 1.2's beside 1.1's,
and `runs/eco1-1.rst` 1.1's beside 1.0's.

## Known weaknesses

- The sign-off mutant check lists three survivors, in 1.1, 1.2 and 1.3 alike
  (`runs/mutants-3.rst`). The integrator's saturation compare with bit 4
  inverted is exactly equivalent (checked over every sum). The track unit's
  window copy loaded on every cycle is killed by the 1.0 bench, but under the
  1.1 rule it is equivalent by an argument, not a proof. A disabled lane's
  coefficient register loading is caught by the operand isolation assertion
  of the project's own bench runs, which the sign-off bench may not contain.
- `make signoff` judges the current release only. 1.2 was last judged whole
  by signoff-5 (`make signoff` from a clean checkout of c65d085), and 1.0 and
  1.1 by signoff-4 (83b924b). `make signoff-1.0`, `make signoff-1.1` and
  `make signoff-1.2` were not run: their recipes are the earlier `make
  signoff` split out, and no other file that builds or judges those releases
  has changed since (the views' make include gained a setting that is empty
  for them). signoff-6 rebuilt the 1.2 final DEF equal, bit for bit, to the
  one that eco2-c judged.
- `make signoff` took 1 h 9 min at 6 threads with another sign-off run and a
  CI run beside it (signoff-6), most of it the sign-off command's DRC and
  gate-level simulation.
- Hold at fast is +0.057 ns against the +0.05 ns bar, 7 ps of margin; the
  stage aimed at 0.06 ns by its own timer, which read +0.060 ns. Setup at
  slow is +0.485 ns (1.0: +1.411, 1.1: +1.381, 1.2: +0.767 on 0.1.3): the 1.2
  power recovery spent slack on purpose, and 0.1.4's capacitance ranges took
  another 0.28 ns.
- The latest clock sink is at 2.624 ns, 76 ps under the 2.7 ns limit. The
  stage's first routing moved it from 2.622 to 2.682 ns, and the stage's
  repeat on the routed wires took it back; the cause was not traced to the
  sink (`doc/physical.rst`, section Library update of release 1.3).
- Skew over all core registers is 0.410 ns at slow (eco3-c), and no report
  shows how far each gated branch moved against the rest after 1.2 downsized
  and 1.3 upsized clock cells (design review rows 47 and 59); the hold checks
  at fast in both modes stand in for it.
- The 47 track port outputs whose hold cells were removed in 1.2 now see
  their flop's net: pin capacitance up to 18 fF against 1 to 2 fF, and about
  0.1 ns more clock to output (`doc/integration.rst`, section Release 1.2).
- The own power check keeps the clocks ideal, as in 1.0 and 1.1; the stage's
  power figure with propagated clocks reads 0.15 mW lower.
- Releases 1.0 to 1.2 were timed and signed off on the flow platform's copy
  of the standard-cell Liberty, revision 0.1.3; 1.3 on the kit's 0.1.4. On
  0.1.4 the 1.2 layout misses hold by 37 ps and insertion by 50 ps (lib-1).
  1.0 and 1.1 were never timed on 0.1.4. The own insertion figures of 1.0 to
  1.2 read the flow's SPEF, whose via resistances are ten times lower than
  the technology LEF's, and are about 0.15 ns low: 1.2's latest sink was at
  2.648 ns by sign-off's parasitics, not 2.494 ns (lib-1).
- The design repair's own crosstalk estimate flags 13 SRAM inputs of 1.3
  (1.2 had one). It compares the slew that switching neighbours could cause
  with the repair's own aim, which is 60% of the pin's limit (0.357 of
  0.595 ns), not with the limit itself. The worst, `u_coef1.u_macro/A_DIN[6]`
  at 0.468 ns, stays under the macros' 0.595 ns limit. No sign-off limit
  covers crosstalk, sign-off's slew check passes, and the 13 inputs were not
  repaired (`runs/eco3-1.rst`).
- The 1.3 hand-off views are made on 0.1.4 with sign-off's parasitics, so their
  clock arrivals are about 0.15 ns later than the 1.2 views' and the
  `core_clk` pin capacitance grew from 37 to 54 fF (views-cmp-1). A chip
  that times with 0.1.3 around them mixes two characterisations at the
  boundary; that mix was not timed (`doc/integration.rst`, section Release
  1.3). The read-back of the netlist with the views' SPEF and SDC gives hold
  +0.050 ns at fast, 7 ps below sign-off's; the 1.2 views read 8 ps below
  eco2-c in the same way, and the cause was not traced.
- The 1.1 ECO's timing stage (`eco/eco1.mk`) is redone by the dates of
  `flow/eco.tcl` and the functional stage, not by their content, and a
  change of its margins alone does not redo it. The 1.1 scripts are kept as
  released, so this stays; a clean build is not affected.
- The model times the track unit exactly, but it refuses two things rather
  than model them: a track-table read while the unit works (it delays one
  decision by a cycle that depends on the APB crossing) and a read of
  `STATUS.TRACK_BUSY` while the unit works. No run observes the cycle in which
  a map that ends with the unit idle is swept.
- `DROPS.PULSES` and `DROPS.DETECTIONS` are each seen to wrap (run `limits`),
  but the other 16-bit counters are not driven past 65,535.
- Design review rows 34 and 41 have no covering run: no run reads the track
  table while a sweep waits on a held port, and none resets the core while a
  pulse is held.
- The rtl check rests 518 of 23,468 compare points (the lanes' multiplier
  stages) on 20,000 random cycles instead of a proof (eco3-c).
- The static drop is computed with the block fed at all of its TopMetal1
  pins. The chip's grid above adds its own drop, and the 3% limit has to be
  shared with it (`doc/integration.rst`).
- The kit has extraction rules at nominal only; sign-off scales capacitance
  by 1.12 and 0.88 for the slow and fast corners. The three SPEF views of
  1.0 to 1.2 hold the flow's nominal extraction; those of 1.3 hold sign-off's,
  the nominal one with its capacitance scaled so, and no corner has its own
  extraction.
- The SRAM clocks lead the mean arrival at the register leaves by 0.78 to
  1.28 ns at slow and 0.32 to 0.55 ns at fast, without derate, on 0.1.4
  (own-checks-eco3-1, `make eco3-own`). One hold cell stays in front of an
  SRAM pin, and the worst SRAM input hold is +0.110 ns at fast (`u_track`;
  1.2 on 0.1.3: +0.180 ns).
- A held track port now costs pulses: while four maps wait, a second pulse is
  held, and the pulses after the next one are overruns. A held pulse's
  `PULSE_CYCLES` includes the wait.

## Building and testing

The test command is `make ci`. It runs the testbench, coverage and mutants on
the RTL, the flow through global placement with its checks and the
equivalence proof of the placed netlist, the early sign-off run on the placed
design, the 1.1 bench, lock and design of the 1.2 and 1.3 sign-off
configurations, and the checks that must fail on their known bad inputs (the
library master comparison among them). It ends with
a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make bench` | every testbench run on the RTL in the simulator, with the operand isolation assertions bound in |
| `make cases` | regenerates the test vectors from the reference model, the release-1.1 cases in `eco/cases` too |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one stage of the flow, redone when the content of its inputs changes |
| `make ci-flow` | synthesis to global placement, checks and equivalence |
| `make signoff` | from a clean checkout: release 1.0 to GDS with its ECO stage, the 1.1 ECO on it, the 1.2 power recovery on that and the 1.3 timing ECO on that; then the sign-off command on `signoff/mhd_eco3.toml` (`--record`) and every own check on the 1.3 database (`make eco3-own`) |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2` | an earlier release judged by its own configuration and own checks (`signoff/mhd.toml`, `signoff/mhd_eco1.toml`, `signoff/mhd_eco2.toml`) |
| `make eco3` | the 1.3 timing ECO on the 1.2 database, on the kit's Liberty 0.1.4, and the final stage (flow variant `eco3`) |
| `make eco3-own` | the own checks of the 1.3 database on 0.1.4 and sign-off's parasitics (`make eco3-parasitics`): SRAM lead and hold, clock insertion, scan shift, reset from X, power ratios, and the hand-off views with their read-back, in `build/own-eco3` and the build's `eco3` folder |
| `make lib-analysis`, `lib-analysis-signoff`, `lib-probe`, `lib-compare` | the library analysis of the 1.2 database on 0.1.4 (`runs/lib-1.rst`); `make lib-compare-fails` checks that the master comparison fails a netlist with an unknown master |
| `make eco3-views-compare` | the 1.3 Liberty models on 0.1.3 and 0.1.4, and the 1.2 ones, compared arc by arc (`make eco3-views-013` makes the 0.1.3 set) |
| `make eco3-power-split` | full-load power of the 1.3 database by cell class and unit |
| `make eco2` | the 1.2 power recovery stage on the 1.1 database and the final stage (flow variant `eco2`) |
| `make eco2-own` | the own checks of the 1.2 database: SRAM lead and hold, clock insertion, scan shift, reset from X, power ratios, and the hand-off views with their read-back, in `build/own-eco2` and the build's `eco2` folder |
| `make eco2-frozen` | writes the removed cells of the stage into the `[frozen]` exceptions of `signoff/mhd_eco2.toml` |
| `make power-split` | full-load power by cell class and unit and the slack through each cell (`POWER_SPLIT_BUILD=build/own-eco2` for 1.2) |
| `make eco1` | the 1.1 functional ECO: the patched RTL copy, its synthesis, the cone copy into the 1.0 database in equivalence-checked rounds, timing repair and the final stage (flow variant `eco1`) |
| `make eco1-own`, `make eco1-views` | the own checks and the hand-off views of the ECO's database, in the build's `eco1` folder |
| `make views` | the hand-off views of the final database in `build/flow/views`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and one SDC per mode |
| `make views-check` | reads every view back with the router and KLayout, one line per view; fails on any view that can't be read |
| `make clock-report`, `make sram-hold` | clock insertion delay against 2.7 ns; SRAM clock lead and input hold at fast and slow |
| `make picture`, `make eco1-picture`, `make eco2-picture`, `make eco3-picture` | the layout picture, from the 1.0, 1.1, 1.2 or 1.3 final DEF (the picture above is 1.3's, from the build of eco3-1) |

The project needs the sign-off command `signoff` (version 1.6d was used), the
OpenROAD flow scripts and the IHP SG13G2 kit. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each one runs
are listed in [tools/README.rst](tools/README.rst).

## Testbench runs

The testbench (`tb/mhd_tb.sv`) plays one generated case a run against the
reference model's expected reports and register values. Several scenes share
a run behind a core reset, since the sign-off command allows twelve runs.
Release 1.1's bench (`eco/design.json`) takes `stall` and `tracks` from
`eco/cases` and the rest from `tests/cases`. The last column
names the rows of `doc/design_review.rst` that a run covers.

| run | what it checks | review rows |
|---|---|---|
| `workload` | every lane, both passes, `CODE_LEN` 32, six pulses 23,500 cycles apart; pulse time against the deadline; the power window | throughput and power |
| `idle` | enabled with no samples, same window | power |
| `partial` | one pass, four pulses | power |
| `windows` | coefficient window written and read with every root gate closed; track-table reads in idle | 1 |
| `errors` | reset values, unmapped, read-only and out-of-range accesses, protected writes while enabled and while the last pulse drains | 14, 16 |
| `stall` | `t_ready` low across a pair and over four maps, then random; the FIFO full behind a held port and released at six points of a burst; in release 1.1 also the port held for 3, 4 and 5 further pairs and a sweep that frees a slot in the cycle a second pulse could start, at offsets -3 to +3 | 1, 18, 20, 24, 27, 30 to 33, 37, 38 |
| `resets` | both resets at minimum length from a random start, alone in mid-traffic, in every `pclk` cycle of a transfer, and an access right after each | 2, 9, 17 |
| `masks` | lane, pass and threshold fields changed between pairs; one pass; lane mask 0xFB | 3, 4, 8, 28 |
| `function` | straddling, strong and weak echoes, a track that ends, a blank pair, pairs at and past `PAIR_GAP`, short and overrun pulses, enable cleared mid-pulse, saturation | 4, 5, 14, 19, 20 |
| `codes` | `CODE_LEN` 8, 9 and 32; the FIFO filled by an echo in every bin at `CODE_LEN` 8 and 16, drops, detection counts and reports as the timed model gives them | 7, 35, 39 |
| `tracks` | 59 valid tracks, a strong echo over a pass with no detection lost, then a full table; a map that has begun when the map four later rewrites its parameter slot (in 1.1 that pulse is held) | 15, 20, 22, 25, 27, 36 |
| `limits` | track parameters changed while the last detections of a map arrive after the next pair's copy, including a map with detections only at gate 255; 130 pulses; totals near saturation; `DROPS.PULSES` and `DROPS.DETECTIONS` past their wrap | per-map track parameters, 40 |

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | the specification: ports, registers, number formats, pairing, detection, tracks, resets, operand isolation |
| [doc/plan.rst](doc/plan.rst) | the design plan: units, memories, schedule, clocks, power, scan |
| [doc/physical.rst](doc/physical.rst) | outline, bands, grid, clock tree and ECO stage, with their derivations |
| [doc/integration.rst](doc/integration.rst) | what the chip team needs: pins, supply, clocks, budgets, resets, scan, views |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the run that covers each |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks beside the sign-off command |
| [runs/](runs/) | the run table and a record of each run that decided something |
