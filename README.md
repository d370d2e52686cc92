# MEGHNA-MHD: coherent meteor-head echo detector

`mhd` is one flat hard block of an MST radar receiver in IHP SG13G2. It takes
beam-summed baseband samples from the down-converter, correlates each pulse
against Doppler-shifted copies of the transmitted binary-phase code in a bank
of seven complex multiply-accumulate lanes, integrates two pulses coherently,
detects echoes against a noise-scaled threshold and follows them as tracks,
which it reports on a 64-bit valid/ready port. It runs at 117.5 MHz with eight
SRAM macros and is configured over APB3.

![layout](doc/layout.png)

**Release 1.1 is current** (`runs/releases.rst` lists every release with
its commit). It is a functional ECO on the signed-off 1.0 layout: while four
maps wait for their sweep, a second pulse is held, so that no map is swept
with another pair's track parameters and every loss is counted. `make eco1`
applies `eco/mhd_eco1.patch` to a copy of the locked RTL and copies the
changed cones into the 1.0 database (run eco1-2). The figures below come from
the 1.1 sign-off run eco1-c (`signoff run signoff/mhd_eco1.toml --record` on
that database, SIGNOFF PASS, 30 checks), the own checks own-checks-eco1-1 and
the release run release-3 (`--release`, SIGNOFF PASS with nothing open,
`runs/release-3.rst`), all on build inputs of commit 96eaa74; the run column names
any other run. Release 1.0 stays buildable: `make signoff` rebuilds its
database from `rtl/` exactly (the rebuilt ECO stage gave the same 135 cells
and +0.098 ns hold as route-10) and then builds and judges 1.1 on it. Its
records are `runs/signoff-3.rst` and `runs/release-2.rst`; `runs/eco1-1.rst`
compares the two releases.

RTL freeze was declared with the outline of run place-5: a core of 2,052.48 x
1,580.04 um and a die of 2,072.64 x 1,602.72 um (3,321,862 um2). Two later
RTL changes each have their reason in a review finding or a power report:
the track parameters that travel with each map, and the detection FIFO moved
to the integration clock (`runs/route-8.rst`).

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 8.51 ns | setup slack +1.381 ns (func), every mode and corner met | eco1-c |
| hold, slow and fast | 0 ns after 50 ps uncertainty | +0.087 ns (fast) | eco1-c |
| APB clock, asynchronous | 20 ns | met; crossings by their listed schemes | eco1-c |
| modes | func, shift at 25 MHz | both timed at slow, typical and fast (shift setup +27.27 ns) | eco1-c |
| full scan | every flop on a chain | 7,036 flops on 8 chains (993 x 6, 987, 91 on pclk), 128 bits through each; the ECO adds no flop | own-checks-eco1-1 |
| clock gating | root gates and fine-grained gates | 4 root gates and 1,203 inferred gates (1,207 in all), as 1.0 | route-10 |
| sample input delay | 3.4 ns | met | eco1-c |
| track port output delay | 4.3 ns | met | eco1-c |
| APB input and output delay | 9 ns | met | eco1-c |
| clock insertion delay, slow with derate | at most 2.7 ns | 2.151 ns mean at the port registers (sign-off); 2.279 ns latest at any register or SRAM clock pin (own report, final SPEF) | eco1-c, own-checks-eco1-1 |
| aspect ratio and starting utilization | 1.3:1 at 54% | 1.299:1; 54.1% placed (route-10), 55.5% final | route-10, eco1-c |
| routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, no supply above TopMetal1; 0 router violations | eco1-c |
| static IR drop, per rail | at most 3% | 0.037% worst rail, fed at the TopMetal1 block pins | eco1-c |
| idle standard-cell power | at most 15% of full load | 10.71% (2.886 of 26.939 mW) | own-checks-eco1-1 |
| partial-load standard-cell power | at most 60% of full load | 55.61% (14.980 of 26.939 mW) | own-checks-eco1-1 |
| pulse processing time | at most 23,500 cycles | 16,407 cycles | eco1-c (bench workload) |
| DRC | no marker | clean | eco1-c |
| LVS | clean | clean | eco1-c |
| size | planned 32,000 cells | 31,478 logic cells (33,081 with buffers and ties) at `LANES` = 7 | eco1-c |
| testbench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 99.1% lines, 97.9% branches; 28 of 30 and 19 of 20 | eco1-c |
| gate-level simulation | every run on both netlists from random starts | 24 of 24 items pass | eco1-c |
| ECO: frozen layout | pins, pin order, outline, placement of 1.0 | unchanged but 104 removed gates; 371 cells added, 0 moved, 937 nets rerouted | eco1-c |

Workload power at the typical corner is 33.95 mW in all, macros included
(eco1-c). The own power ratios use the final SPEF of the flow, extracted
with the same nominal rules as sign-off's, and activity from gate-level runs
without cell delays, so glitch power is left out. `runs/eco1-1.rst` sets
these figures beside release 1.0's.

## Known weaknesses

- The 1.1 sign-off mutant check lists three survivors (`runs/mutants-3.rst`).
  The integrator's saturation compare with bit 4 inverted is exactly
  equivalent (checked over every sum). The track unit's window copy loaded on
  every cycle is killed by the 1.0 bench, but under the 1.1 rule it is
  equivalent by an argument, not a proof. A disabled lane's coefficient
  register loading is caught by the operand isolation assertion of the
  project's own bench runs, which the sign-off bench may not contain.
- The whole `make signoff` (1.0 and then 1.1) was not run end to end from a
  clean checkout. A clean checkout built both final databases bit for bit as
  judged (run eco1-2), eco1-c judged 1.1 in full, and 1.0 was judged again
  only in its function group with the new bench (run func-b).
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
  stages) on 20,000 random cycles instead of a proof (eco1-c).
- The static drop is computed with the block fed at all of its TopMetal1
  pins. The chip's grid above adds its own drop, and the 3% limit has to be
  shared with it (`doc/integration.rst`).
- The kit has extraction rules at nominal only; sign-off scales capacitance
  by 1.12 and 0.88 for the slow and fast corners, and the three SPEF views
  hold the same nominal extraction.
- The SRAM clocks lead the mean arrival at the register leaves by 0.59 to
  1.05 ns at slow, without derate (route-10, `make sram-hold`). That is short
  of the planned 1.0 ns for every macro but `u_echo`, and 290 hold cells in
  front of SRAM pins pay for it (`doc/physical.rst`, section Clock tree).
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
| `make signoff` | release 1.0 from a clean checkout to GDS with the ECO stage, the sign-off command (`--record`) and the project's own checks; then the 1.1 ECO on that database, the sign-off command on `signoff/mhd_eco1.toml` and the own checks on the ECO's database |
| `make eco1` | the 1.1 functional ECO: the patched RTL copy, its synthesis, the cone copy into the 1.0 database in equivalence-checked rounds, timing repair and the final stage (flow variant `eco1`) |
| `make eco1-own`, `make eco1-views` | the own checks and the hand-off views of the ECO's database, in the build's `eco1` folder |
| `make views` | the hand-off views of the final database in `build/flow/views`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and one SDC per mode |
| `make views-check` | reads every view back with the router and KLayout, one line per view; fails on any view that can't be read |
| `make clock-report`, `make sram-hold` | clock insertion delay against 2.7 ns; SRAM clock lead and input hold at fast and slow |
| `make picture`, `make eco1-picture` | the layout picture, from the 1.0 or the ECO's final DEF (the picture above is the ECO's, eco1-2) |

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
