# MEGHNA-MHD: coherent meteor-head echo detector

`mhd` is one flat hard block of an MST radar receiver in IHP SG13G2. It takes
beam-summed baseband samples from the down-converter, correlates each pulse
against Doppler-shifted copies of the transmitted binary-phase code in a bank
of seven complex multiply-accumulate lanes, integrates two pulses coherently,
detects echoes against a noise-scaled threshold and follows them as tracks,
which it reports on a 64-bit valid/ready port. It has eight SRAM macros and is
configured over APB3.

The block comes in two speed grades with the same function, outline and pins.
Release 1.3 runs at 117.5 MHz. Release 1.4 is the 130 MHz grade, laid out anew
from synthesis inside the 1.3 outline so that a chip that needs more than
117.5 MHz can drop it in (`doc/physical.rst`, section 130 MHz grade;
`doc/integration.rst`, section 130 MHz grade). Release 1.5 extends the verification of
both grades with their layouts and RTL unchanged. Both are signed off on the kit's
standard-cell Liberty 0.1.4. `runs/releases.rst` lists every release by the
commit that made it, with its history and notes.

| 1.3, 117.5 MHz | 1.4, 130 MHz grade |
|---|---|
| ![1.3 layout](doc/layout.png) | ![130 MHz grade layout](doc/layout_g130.png) |

## Targets and results

The figures come from `make signoff` on a clean checkout of commit 33d95c8
(run signoff-7, `runs/signoff-7.rst`): the sign-off runs eco3-d for 1.3 and
g130-c for the grade, and the own checks own-checks-eco3-3 and
own-checks-g130-3. Release 1.5 added only verification, with the RTL and the
layouts unchanged: `make signoff` with the release bars on a clean checkout of
5806fe2 (run release-7, `runs/release-7.rst`) rebuilt the same four final DEFs
and repeated every figure (eco3-r15, g130-r15), with the extended bench of
`runs/bench-15.rst` and `runs/bench-16.rst`. Neither grade passes the release
bars, since that bench fails two checks on the RTL (see What is open). The run
column names any other run.

| target | limit | 1.3 at 117.5 MHz | grade at 130 MHz | runs |
|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, Liberty 0.1.4 | 8.51 ns (1.3), 7.69 ns (grade) | setup +0.485 ns | setup +0.658 ns | eco3-d, g130-c |
| setup, every mode and corner | not negative | func typ +2.526, fast +3.020; shift +26.78 | func typ +1.858, fast +2.319; shift +27.93 | eco3-d, g130-c |
| hold, slow, typical and fast, both modes | 0 after 50 ps uncertainty; bar +0.05 at fast | +0.057 fast, +0.106 typ, +0.152 slow | +0.080 fast, +0.158 typ, +0.249 slow | eco3-d, g130-c |
| SRAM input hold | positive at fast and slow | +0.110 fast, +0.321 slow | +0.245 fast, +0.779 slow | own-checks-eco3-3, own-checks-g130-3 |
| APB clock, asynchronous | 20 ns; APB to core bounded to one core period | met | met | eco3-d, g130-c |
| port budgets: samples, track port, APB | 3.4, 4.3, 9 ns outside the block | met | met | eco3-d, g130-c |
| clock insertion delay, slow with derate | at most 2.7 ns | 2.624 ns | 2.470 ns | own-checks-eco3-3, own-checks-g130-3 |
| clock slew at typical; port skew | 150 ps; sign-off's bar | 130.63 ps; 0.138 ns | 61.71 ps; 0.155 ns | eco3-d, g130-c |
| skew over all registers, slow | no limit | 0.410 ns | 0.255 ns | eco3-d, g130-c |
| full scan, shift at 25 MHz | every flop on a chain | 7,036 flops on 8 chains, 128 bits through each | the same | own-checks-eco3-3, own-checks-g130-3 |
| clock gating | root and fine-grained gates | 4 root gates, 1,203 inferred | the same | power-3, power-g130-1 |
| reset from X | no unknown control output | pass | pass | own-checks-eco3-3, own-checks-g130-3 |
| full-load standard-cell power | 25.59 mW (1.3), 31.0 mW (grade) | 25.540 mW | 27.552 mW | own-checks-eco3-3, power-g130-2 |
| idle / full load | at most 15% (rebuild margin 14.0%) | 10.00% | 11.21% | own-checks-eco3-3, power-g130-2 |
| partial / full load | at most 60% (rebuild margin 59.0%) | 55.25% | 55.88% | own-checks-eco3-3, power-g130-2 |
| workload power at typical, macros included | goal 33.06 mW (1.3), 39.4 mW (grade) | 33.011 mW | 38.546 mW | eco3-d, g130-c |
| pulse processing time | at most 23,500 cycles | 16,407 cycles | 16,407 cycles | eco3-d, g130-c |
| static IR drop, worse rail | at most 3% | 0.035% | 0.043% | eco3-d, g130-c |
| outline, pins, pin order | 1.3's for the grade | die 2,072.64 x 1,602.72 um, 195 signal pins | equal to 1.3's | eco3-d, g130-c (frozen) |
| utilization after routing | started at 54% | 55.05% | 55.42% | eco3-d, g130-c |
| routing layers | signals Metal2 to Metal5, grid to TopMetal1 | 0 router violations | 0 router violations | eco3-d, g130-c |
| DRC, LVS | clean | clean | clean | eco3-d, g130-c |
| size | planned 32,000 cells | 31,478 logic cells, 43,554 placed | 31,733 logic cells, 42,492 placed | eco3-d, g130-c |
| testbench | every run passes | 10 of 12 runs; `windows` and `codes` each miss one cycle (listed in `signoff/pending`) | 11 of 12; `windows` misses, `codes` passes at 7.69 ns | eco3-r15, g130-r15 |
| coverage, mutants | 90% lines and branches; 85% and 70% | refused while a run fails; 99.29% and 98.09%, 28 of 30 and 19 of 20 on a scratch copy with the two misses' expectations moved | the same RTL | diag-16 (bench-15-1 before the new scenes: 99.1%, 97.9%) |
| gate-level simulation | every run on both netlists | 20 of 24; `windows` and `codes` fail as on the RTL | 22 of 24; `windows` fails as on the RTL | eco3-r15, g130-r15 |
| synchronizer MTBF at slow | no limit | 1.9e23 s (request) | 3.5e20 s (request) | mtbf-1 |

The own power figures use the flow's final SPEF and activity from gate-level
runs without cell delays, so glitch power is left out. The grade's ratios come
from idle, partial and workload runs timed for 7.69 ns (2 MSPS, a 200 us
period of 26,008 cycles); on the bench's 1.1 cycle counts they are 10.25% and
55.38% of 30.153 mW (`runs/power-g130-2.rst`). The grade's sign-off bench
stays on those cycle counts.

## What is open

- Hold at fast has 7 ps of margin over the +0.05 ns bar in 1.3 and 30 ps in the grade.
- The grade's worst setup end is an inferred clock gate of the track unit behind a weak
  `sweep_index` driver (+0.658 ns at slow); nothing was sized beyond what the repairs did.
- The `windows` run fails on the RTL of both releases: after a map that ends with the track
  unit idle, `t_valid` rises one cycle after the specification's cycle, 6883 against 6882
  (runs bench-15-3, eco3-r15, g130-r15; design review row 98,
  case `tests/cases/sweep_start`, `make sweep-start`). It stays in, failing, and is listed in
  `signoff/pending` with its gate-level runs and the coverage and mutant checks, which refuse a
  bench with a failing run. The fix is the next functional ECO's.
- Neither grade passes `signoff run --release` (eco3-r15, g130-r15): only the rows of
  `signoff/pending` fail, that is the `windows` and `codes` misses on the RTL and both netlists,
  and the coverage and mutant checks, which refuse a bench with a failing run.
- `COUNTS` passes 65,535 only in the project's own bench, from a preload (`make counts`); no
  sign-off run can hold the 65,536 pulses that events would need.
- The `codes` run fails on the RTL of both releases: a full-FIFO drop shows in `DROPS` one
  cycle, and a no-free-track drop two cycles, later than the specification allows, so a read
  in the cycle after a drop is one count low, `read 028 gave 01250000, outside 01260000 to
  01290000` (runs so16-eco3, eco3-r15; design review row 99, case `tests/cases/drops_burst`,
  `make drops-range`). Since the scenes `drops_next` and `drops_table` joined it, the grade's
  run fails at 7.69 ns too (b18-5; cases `tests/cases/drops_next` and `drops_table`, `make
  drops-next`). It stays in, failing, and is listed in `signoff/pending`. With release 1.6's
  functional patch on the 1.1 RTL every run passes at both periods (b18-1).
- Design review row 90 (`STATUS.OVERFLOW`) has no covering run, and row 95's starts in the
  cycle of the `CTRL` write and the one after it are not played, because the specification
  does not say in which cycle `ENABLE` judges a start (`doc/design_review.rst`, bench-17).
- The `resets` run's random start serves only for simulator seeds that start the synchronized
  resets at 1: 9 of the seeds 1 to 30 fail, and all pass with one forced falling edge on those
  nets (rst-seeds-1, design review row 100). The own four-state reset check stands for a
  start from X.
- The grade's views carry no mark of their grade; the two are told apart by their folder
  and by the comparison in `doc/integration.rst`.
- The SRAM datasheets' cycle time beyond the Liberty files was not read; the Liberty files
  give only a 0.4 ns pulse width, which sign-off checks.
- The own clock report (`flow/clock_report.tcl`) counts the eight SRAM clock pins among its
  register leaves, because the router gives no `is_macro` property; the branch report does
  not.
- A chip on Liberty 0.1.3 around either grade's 0.1.4 views was not timed.
- The release runs skip the kit's extra DRC rules, which the `--record` runs ran, and no
  run checked density, as for 1.3.
- 1.0 and 1.1 were never timed on 0.1.4; `make signoff-1.0`, `signoff-1.1` and
  `signoff-1.2` were not run in this release.
- The rtl check rests 518 of 23,468 compare points (the lanes' multiplier stages) on random
  cycles for 1.3, and 298 to 519 for the grade, depending on the run (g130-c, release-6).
- Open from earlier releases: three mutant survivors. Mutant 27 has an exhaustive check
  (`make mutant27-check`); mutant 22's proof has not ended with a pass; mutant 103 changes
  nothing at the ports and no sign-off bench can see it (`runs/mutants-4.rst`). Extraction is
  nominal only. `runs/releases.rst` keeps the full list of 1.0 to 1.3.

## Building and testing

The flow's tools and their versions are in `tools/README.rst`. The sign-off
command (`signoff`) and the kit (`$PDK_ROOT/ihp-sg13g2`) must be installed.
The test command is `make ci`: the testbench, coverage and mutants on the RTL
(coverage and mutants stay open while the `windows` and `codes` misses stand, see above),
the 1.1 bench, lock and design of the 1.2, 1.3 and grade configurations with the
grade's bench at 7.69 ns, the `COUNTS` preload run, the
flows of 1.0 and of the grade through global placement with their checks,
equivalence proofs and early sign-off runs, and the checks that must fail on
their known bad inputs. It ends with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make signoff` | from a clean checkout: 1.0 to GDS, the 1.1, 1.2 and 1.3 ECOs on it, and the grade from synthesis; then the sign-off command on `signoff/mhd_eco3.toml` and `signoff/mhd_g130.toml` (`--record`) and every own check of both (`make eco3-own`, `make g130-own`) |
| `make signoff-1.3`, `make signoff-g130` | one current release built and judged |
| `make signoff-1.0`, `signoff-1.1`, `signoff-1.2` | an earlier release judged by its own configuration and own checks |
| `make g130` | the grade from synthesis to GDS (flow variant `g130`); `g130-synth`, `g130-floorplan`, `g130-place`, `g130-cts`, `g130-route`, `g130-eco`, `g130-final` are its stages |
| `make g130-own` | the grade's own checks: SRAM lead and hold, insertion, clock arrival by branch, scan shift, reset from X, power ratios, views with read-back and comparison with 1.3's |
| `make g130-analysis`, `g130-paths` | the speed analysis of `runs/grade-1.rst`: 1.3 at 7.69 ns, the grade placed and final, paths by class and cause |
| `make eco3`, `eco3-own` | release 1.3 and its own checks |
| `make bench` | every testbench run on the RTL, with the operand isolation assertions bound in |
| `make counts`, `counts-fails` | `COUNTS` past 65,535 from a preload, in the project's own bench, and its bad input |
| `make reads-fails`, `sweep-start` | the read checks and wait bounds failing on bad inputs; the `windows` miss on its own (fails while it stands) |
| `make resets-fails` | the checks of the resets run's later reset steps failing on wrong expected values |
| `make spacing-fails`, `drops-fails`, `drops-late-fails`, `drops-range`, `drops-next` | the sample-spacing and `DROPS` range checks failing on bad inputs (the 1.1 RTL for the reads right after a drop); the `codes` miss on its own (fails while it stands) |
| `make ci-flow`, `ci-flow-g130` | synthesis to global placement with checks and equivalence, for 1.0 and for the grade |
| `make eco3-picture`, `g130-picture` | the layout pictures above, from the final DEFs |

`runs/releases.rst` lists the targets of the earlier releases and their
analyses.

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | the specification: ports, registers, number formats, pairing, detection, tracks, resets, operand isolation |
| [doc/plan.rst](doc/plan.rst) | the design plan: units, memories, schedule, clocks, power, scan |
| [doc/physical.rst](doc/physical.rst) | outline, bands, grid, clock tree, the ECO stages and the 130 MHz grade, with their derivations |
| [doc/integration.rst](doc/integration.rst) | what the chip team needs: pins, supply, clocks, budgets, resets, scan, views, and how the grades differ |
| [doc/testbench.rst](doc/testbench.rst) | the testbench runs and the review rows that each covers |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the run that covers each |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks beside the sign-off command |
| [runs/](runs/) | the releases, the run table and a record of each run that decided something |
