# MEGHNA-MHD: coherent meteor-head echo detector

`mhd` is one flat hard block of an MST radar receiver in IHP SG13G2. It takes
beam-summed baseband samples from the down-converter, correlates each pulse
against Doppler-shifted copies of the transmitted binary-phase code in a bank
of seven complex multiply-accumulate lanes, integrates two pulses coherently,
detects echoes against a noise-scaled threshold and follows them as tracks,
which it reports on a 64-bit valid/ready port. It runs at 117.5 MHz with eight
SRAM macros and is configured over APB3.

![layout](doc/layout.png)

**Release 1.2 is current** (`runs/releases.rst` lists every release by the commit that made it;
the repository carries no release tags). It is a power recovery on the routed 1.1 layout with the same
function: clock tree cells one or two sizes smaller where slew, insertion and
hold allow, 561 hold cells that the paths no longer need taken out, and logic
with setup slack one size down, each change timed with sign-off's parasitics
inside the stage. `make eco2` runs it on the 1.1 database (run eco2-1), and
full-load standard-cell power falls from 26.939 to 25.463 mW (5.5%). The
figures below come from `make signoff` on a clean checkout of commit c65d085
(run signoff-5):
the 1.2 sign-off run eco2-c (`signoff run signoff/mhd_eco2.toml --record`,
SIGNOFF PASS), the own checks own-checks-eco2-2 and the release run release-4
(`--release`, SIGNOFF PASS with nothing open, `runs/release-4.rst`); the run
column names any other run. `runs/eco2-1.rst` sets 1.2 beside 1.1.

Release 1.1 is the functional ECO on the signed-off 1.0 layout: while four
maps wait for their sweep, a second pulse is held, so that no map is swept
with another pair's track parameters and every loss is counted
(`eco/mhd_eco1.patch`, `runs/eco1-1.rst`). Every release stays buildable:
`make signoff` builds 1.0 from `rtl/`, then 1.1 and 1.2 on it, exactly as
judged, and judges 1.2; `make signoff-1.0` and `make signoff-1.1` judge the
earlier releases by their own configurations. Their records are
`runs/signoff-3.rst`, `runs/release-2.rst`, `runs/signoff-4.rst` and
`runs/release-3.rst`.

RTL freeze was declared with the outline of run place-5: a core of 2,052.48 x
1,580.04 um and a die of 2,072.64 x 1,602.72 um (3,321,862 um2). Two later
RTL changes each have their reason in a review finding or a power report:
the track parameters that travel with each map, and the detection FIFO moved
to the integration clock (`runs/route-8.rst`).

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 8.51 ns | setup slack +0.767 ns (func), every mode and corner met | eco2-c |
| hold, slow and fast | 0 ns after 50 ps uncertainty | +0.067 ns (fast, func and shift) | eco2-c |
| APB clock, asynchronous | 20 ns | met; crossings by their listed schemes | eco2-c |
| modes | func, shift at 25 MHz | both timed at slow, typical and fast (shift output setup +26.83 ns) | eco2-c |
| full scan | every flop on a chain | 7,036 flops on 8 chains (993 x 6, 987, 91 on pclk), 128 bits through each | own-checks-eco2-2 |
| clock gating | root gates and fine-grained gates | 4 root gates and 1,203 inferred gates (1,207 in all), as 1.0 | power-2; eco2-c proves every register's clock equal |
| sample input delay | 3.4 ns | met | eco2-c |
| track port output delay | 4.3 ns | met (+2.986 ns at slow) | eco2-c |
| APB input and output delay | 9 ns | met | eco2-c |
| clock insertion delay, slow with derate | at most 2.7 ns | 2.302 ns mean at the port registers (sign-off); 2.494 ns latest at any register or SRAM clock pin (own report, final SPEF) | eco2-c, own-checks-eco2-2 |
| aspect ratio and starting utilization | 1.3:1 at 54% | 1.299:1; 54.1% placed (route-10), 54.9% final | route-10, eco2-c |
| routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, no supply above TopMetal1; 0 router violations | eco2-c |
| static IR drop, per rail | at most 3% | 0.035% worst rail, fed at the TopMetal1 block pins | eco2-c |
| idle standard-cell power | at most 15% of full load | 9.91% (2.524 of 25.463 mW) | own-checks-eco2-2 |
| partial-load standard-cell power | at most 60% of full load | 55.21% (14.059 of 25.463 mW) | own-checks-eco2-2 |
| pulse processing time | at most 23,500 cycles | 16,407 cycles | eco2-c (bench workload) |
| DRC | no marker | clean | eco2-c |
| LVS | clean | clean | eco2-c |
| size | planned 32,000 cells | 31,478 logic cells (33,081 with buffers and ties) at `LANES` = 7 | eco2-c |
| testbench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 99.1% lines, 97.9% branches; 28 of 30 and 19 of 20 | eco2-c |
| gate-level simulation | every run on both netlists from random starts | 24 of 24 items pass | eco2-c |
| 1.2: full-load standard-cell power | at most 25.59 mW (5% below 1.1's 26.939) | 25.463 mW (-5.48%) | own-checks-eco2-2 |
| 1.2: workload power, typical, macros included | goal at most 32.49 mW | 32.35 mW (1.1: 33.95) | eco2-c |
| 1.2: cell area | below 1.1's 854,894 um2 | 835,629 um2 | eco2-c |
| 1.2: hold cells | fewer than 1.1's 822 | 261 | power-2 |
| 1.2: frozen layout | pins, pin order, outline, logic and placement of 1.1 | unchanged but 561 listed hold cells removed; 14 cells added, 2,805 resized, 0 moved, 5,918 nets rerouted (goals 100, 700, 3,500, 0, 6,000) | eco2-c |

The own power ratios use the final SPEF of the flow, extracted with the same
nominal rules as sign-off's, and activity from gate-level runs without cell
delays, so glitch power is left out. `runs/eco2-1.rst` sets these figures
beside release 1.1's, and `runs/eco1-1.rst` 1.1's beside 1.0's.

## Known weaknesses

- The sign-off mutant check lists three survivors, in 1.1 and 1.2 alike
  (`runs/mutants-3.rst`). The integrator's saturation compare with bit 4
  inverted is exactly equivalent (checked over every sum). The track unit's
  window copy loaded on every cycle is killed by the 1.0 bench, but under the
  1.1 rule it is equivalent by an argument, not a proof. A disabled lane's
  coefficient register loading is caught by the operand isolation assertion
  of the project's own bench runs, which the sign-off bench may not contain.
- `make signoff` judges the current release only. The earlier releases were
  last judged whole by signoff-4, `make signoff` from a clean checkout of
  83b924b (`runs/signoff-4.rst`). `make signoff-1.0` and `make signoff-1.1`
  were not run: since 83b924b their recipes are that `make signoff` split in
  two, and besides that no file that builds or judges 1.0 or 1.1 has changed
  (the 1.2 make include adds only its own variables and targets), so
  signoff-4 stands in for them.
- `make signoff` took 2 h 1 min at 8 threads with another sign-off run beside
  it (signoff-5), most of it the sign-off command's DRC and gate-level
  simulation.
- Setup slack at slow fell from +1.381 to +0.767 ns and hold at fast from
  +0.087 to +0.067 ns: the power recovery spent slack down to its floors on
  purpose (`doc/physical.rst`, section Power recovery of release 1.2). The
  stage's own timer read setup 0.10 ns below sign-off and hold within 2 ps.
- Skew over all core registers is 0.495 ns at slow (eco2-c), and no report
  shows how far each gated branch moved against the rest after the clock
  cells were downsized (design review row 47); the hold checks at fast in
  both modes stand in for it.
- The 47 track port outputs whose hold cells were removed in 1.2 now see
  their flop's net: pin capacitance up to 18 fF against 1 to 2 fF, and about
  0.1 ns more clock to output (`doc/integration.rst`, section Release 1.2).
- The own power check keeps the clocks ideal, as in 1.0 and 1.1; the stage's
  power figure with propagated clocks reads 0.15 mW lower.
- The layout is timed with the platform's copy of the standard-cell Liberty
  (revision 0.1.3). The kit's own files (0.1.4) time the 1.1 layout 0.37 ns
  slower at slow and miss hold at fast by 10 ps on `scan_in[6]`
  (`runs/power-1.rst`); 1.2 was not timed with them.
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
  stages) on 20,000 random cycles instead of a proof (eco2-c).
- The static drop is computed with the block fed at all of its TopMetal1
  pins. The chip's grid above adds its own drop, and the 3% limit has to be
  shared with it (`doc/integration.rst`).
- The kit has extraction rules at nominal only; sign-off scales capacitance
  by 1.12 and 0.88 for the slow and fast corners, and the three SPEF views
  hold the same nominal extraction.
- The SRAM clocks lead the mean arrival at the register leaves by 0.74 to
  1.21 ns at slow and 0.30 to 0.51 ns at fast, without derate
  (own-checks-eco2-2, `make eco2-own`). In 1.2 one hold cell stays in front of
  an SRAM pin, and the worst SRAM input hold is +0.180 ns at fast.
- A held track port now costs pulses: while four maps wait, a second pulse is
  held, and the pulses after the next one are overruns. A held pulse's
  `PULSE_CYCLES` includes the wait.

## Building and testing

The test command is `make ci`. It runs the testbench, coverage and mutants on
the RTL, the flow through global placement with its checks and the
equivalence proof of the placed netlist, the early sign-off run on the placed
design, and the checks that must fail on their known bad inputs. It ends with
a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make bench` | every testbench run on the RTL in the simulator, with the operand isolation assertions bound in |
| `make cases` | regenerates the test vectors from the reference model, the release-1.1 cases in `eco/cases` too |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one stage of the flow, redone when the content of its inputs changes |
| `make ci-flow` | synthesis to global placement, checks and equivalence |
| `make signoff` | from a clean checkout: release 1.0 to GDS with its ECO stage, the 1.1 ECO on it and the 1.2 power recovery on that; then the sign-off command on `signoff/mhd_eco2.toml` (`--record`) and every own check on the 1.2 database (`make eco2-own`) |
| `make signoff-1.0`, `make signoff-1.1` | an earlier release judged by its own configuration and own checks (`signoff/mhd.toml`, `signoff/mhd_eco1.toml`) |
| `make eco2` | the 1.2 power recovery stage on the 1.1 database and the final stage (flow variant `eco2`) |
| `make eco2-own` | the own checks of the 1.2 database: SRAM lead and hold, clock insertion, scan shift, reset from X, power ratios, and the hand-off views with their read-back, in `build/own-eco2` and the build's `eco2` folder |
| `make eco2-frozen` | writes the removed cells of the stage into the `[frozen]` exceptions of `signoff/mhd_eco2.toml` |
| `make power-split` | full-load power by cell class and unit and the slack through each cell (`POWER_SPLIT_BUILD=build/own-eco2` for 1.2) |
| `make eco1` | the 1.1 functional ECO: the patched RTL copy, its synthesis, the cone copy into the 1.0 database in equivalence-checked rounds, timing repair and the final stage (flow variant `eco1`) |
| `make eco1-own`, `make eco1-views` | the own checks and the hand-off views of the ECO's database, in the build's `eco1` folder |
| `make views` | the hand-off views of the final database in `build/flow/views`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and one SDC per mode |
| `make views-check` | reads every view back with the router and KLayout, one line per view; fails on any view that can't be read |
| `make clock-report`, `make sram-hold` | clock insertion delay against 2.7 ns; SRAM clock lead and input hold at fast and slow |
| `make picture`, `make eco1-picture`, `make eco2-picture` | the layout picture, from the 1.0, 1.1 or 1.2 final DEF (the picture above is 1.2's, from the build of signoff-5) |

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
