# MEGHNA-MHD: coherent meteor-head echo detector

`mhd` is one flat hard block of an MST radar receiver in IHP SG13G2. It takes
beam-summed baseband samples from the down-converter, correlates each pulse
against Doppler-shifted copies of the transmitted binary-phase code in a bank
of seven complex multiply-accumulate lanes, integrates two pulses coherently,
detects echoes against a noise-scaled threshold and follows them as tracks,
which it reports on a 64-bit valid/ready port. It has eight SRAM macros and is
configured over APB3.

The block comes in two speed grades with the same function, outline and pins:
117.5 MHz and 130 MHz. Release 1.6 is a functional ECO on the routed layouts of
both (1.3 and the grade of 1.4), so that the track unit's sweep start and the
`DROPS` count meet the specification (design review rows 98 and 99,
`doc/integration.rst`, section Release 1.6). Both are signed off at the release
bars (SIGNOFF PASS, runs eco4-r16b and g130eco1-r16b). `runs/releases.rst` lists
every release by its commit.

| 1.6 at 117.5 MHz | 1.6, 130 MHz grade |
|---|---|
| ![1.6 layout](doc/layout.png) | ![1.6 layout of the 130 MHz grade](doc/layout_g130.png) |

## Targets and results

The figures come from `make signoff THREADS=4 SIGNOFF_ARGS="--release -j 5"` on a
clean checkout of 0959d83 (run release-8, `runs/release-8.rst`): the sign-off runs
eco4-r16 and g130eco1-r16 and the own checks own-checks-eco4-2 and
own-checks-g130eco1-2. The run column names any other run.

| target | limit | 1.6 at 117.5 MHz | 1.6, grade at 130 MHz | runs |
|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, Liberty 0.1.4 | 8.51 ns, 7.69 ns (grade) | setup +0.166 ns (1.3: +0.485) | setup +0.059 ns (+0.658) | eco4-r16, g130eco1-r16 |
| setup, every mode and corner | not negative | func typ +2.548, fast +3.023; shift +26.81 | func typ +1.859, fast +2.320; shift +27.93 | eco4-r16, g130eco1-r16 |
| hold, slow, typical and fast, both modes | 0 after 50 ps uncertainty; bar +0.05 at fast | +0.058 fast, +0.105 typ, +0.150 slow | +0.080 fast, +0.158 typ, +0.249 slow | eco4-r16, g130eco1-r16 |
| SRAM input hold | positive at fast and slow | +0.110 fast, +0.320 slow | +0.245 fast, +0.779 slow | own-checks-eco4-2, own-checks-g130eco1-2 |
| APB clock, asynchronous; port budgets | 20 ns; samples 3.4, track port 4.3, APB 9 ns outside | met | met | eco4-r16, g130eco1-r16 |
| clock insertion delay, slow with derate | at most 2.7 ns | 2.621 ns | 2.471 ns | own-checks-eco4-2, own-checks-g130eco1-2 |
| clock slew at typical; port skew; skew over all registers | 150 ps; sign-off's bar; no limit | 136.93 ps; 0.139 ns; 0.412 ns | 61.71 ps; 0.155 ns; 0.256 ns | eco4-r16, g130eco1-r16 |
| full scan, shift at 25 MHz | every flop on a chain | 7,030 flops on 8 chains, 128 bits through each | the same | own-checks-eco4-2, own-checks-g130eco1-2 |
| reset from X | no unknown control output | pass | pass | own-checks-eco4-2, own-checks-g130eco1-2 |
| full-load standard-cell power | 25.59 mW, 31.0 mW (grade) | 25.542 mW | 27.551 mW | own-checks-eco4-2, own-checks-g130eco1-2 |
| idle / full load; partial / full load | 15% and 60% (rebuild margins 14.0% and 59.0%) | 9.99%; 55.25% | 11.20%; 55.87% | own-checks-eco4-2, own-checks-g130eco1-2 |
| workload power at typical, macros included | goal 33.06 mW, 39.4 mW (grade) | 33.013 mW | 38.546 mW | eco4-r16, g130eco1-r16 |
| pulse processing time | at most 23,500 cycles | 16,407 cycles | 16,407 cycles | eco4-r16, g130eco1-r16 |
| static IR drop, worse rail | at most 3% | 0.035% | 0.043% | eco4-r16, g130eco1-r16 |
| outline, pins, pin order, macros, untouched cells | those of 1.3 and of the grade | kept; LEF equal pin by pin | kept; LEF equal pin by pin | eco4-r16, g130eco1-r16 (frozen), own checks |
| ECO: cells added, removed, moved; nets rerouted | goals 900, 200, 0; 2,500 | 804, 153, 0; 2,074 | 764, 140, 0; 1,928 | eco4-r16, g130eco1-r16 |
| equivalence of the ECO with the patched synthesis | proved | proved after 4 rounds | proved after 4 rounds | eco4-2, g130eco1-2 |
| utilization after routing; size | started at 54%; planned 32,000 cells | 55.23%; 31,515 logic cells | 55.59%; 31,856 logic cells | eco4-r16, g130eco1-r16 |
| routing, DRC, LVS, antennas | clean | 0 router violations, clean | 0 router violations, clean | eco4-r16, g130eco1-r16 |
| testbench; gate-level simulation | every run passes | 12 of 12; 24 of 24 on both netlists | the same at 7.69 ns | eco4-r16, g130eco1-r16 |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.28%, 98.07%; 28 of 30, 19 of 20 | the same RTL | eco4-r16, ci-17a |
| `--release` bars | nothing open | SIGNOFF PASS, 31 checks (eco4-r16b, on the release-8 build after rec-eco4) | SIGNOFF PASS, 31 checks (g130eco1-r16b) | eco4-r16b, g130eco1-r16b |

The own power figures use the flow's final SPEF and activity from gate-level runs without
cell delays, so glitch power is left out. The grade's ratios come from runs timed for
7.69 ns (`runs/power-g130-2.rst`); its sign-off bench stays on 1.1's cycle counts.

## What is open

- Setup at slow has +0.166 ns (1.6) and +0.059 ns (grade) against +0.485 and +0.658 ns
  before the ECO. The worst end is a clock gate of the track engine behind a chain of copied
  gates of the new sweep start logic; a synthesis budget on it takes that gate away, which the
  ECO cannot follow, and the timing stage only resizes (eco4-3, `runs/eco4-1.rst`).
- Hold at fast has 8 ps of margin over the +0.05 ns bar in 1.6 and 30 ps in the grade.
- The grade's `t_valid` leaves 0.169 ns later at slow, because a copied gate loads its
  register from 330 um away without a buffer (tvalid-g130eco1); the port budget still holds.
- The ECO's synthesis gives the new `DROPS.DETECTIONS` adder a 4.5 ns budget
  (`constraints/eco4_synth.sdc`); without it the ripple carry missed setup by 0.72 ns (so-eco4-t1).
- Releases 1.0 to 1.5 keep the two misses of rows 98 and 99; their rows in `signoff/pending`
  name each earlier configuration, and `make sweep-start`, `drops-range`, `drops-next` fail there.
- Design review rows 102, 107 and 112 are covered only in part and row 90 (`STATUS.OVERFLOW`)
  not at all, since the specification gives no overflowing pattern or cycle. Row 120: the
  specification does not give the cycle in which `CTRL.ENABLE` judges a start, so the starts
  in the cycle of the `CTRL` write and the next are not played (`doc/design_review.rst`).
- `COUNTS` passes 65,535 only in the project's own bench, from a preload (`make counts`).
- The `resets` run's random start fails for 9 of the simulator seeds 1 to 30 (rst-seeds-1, row
  100); the own four-state reset check stands for a start from X.
- Three mutant survivors: 27 has an exhaustive check (`make mutant27-check`), 22's proof has
  not ended, and 103 changes no port (`runs/mutants-4.rst`).
- The rtl check rests some compare points (the lanes' multiplier stages) on random cycles.
- The grade's views carry no mark of their grade, and a chip on Liberty 0.1.3 around the
  0.1.4 views was not timed. The SRAM datasheets' cycle time beyond the Liberty was not read.
- The release runs skip the kit's extra DRC rules and density, and extraction is nominal only.
- `make signoff-1.0` to `signoff-1.3` and `signoff-g130` were not run in this release; their
  final DEFs were rebuilt with the sums of signoff-7 (release-8).

## Building and testing

The flow's tools and their versions are in `tools/README.rst`. The sign-off command
(`signoff`) and the kit (`$PDK_ROOT/ihp-sg13g2`) must be installed. The test command is
`make ci`: the bench, coverage and mutants on the RTL of 1.0 and of 1.6, the benches of
1.1 and the grade, lock and design of every configuration, the flows of 1.0 and of the
grade through global placement with their checks, equivalence proofs and early sign-off
runs, and the checks that must fail on their known bad inputs. It ends with a line
`N passed, N failed`.

| target | what it does |
|---|---|
| `make signoff` | from a clean checkout: 1.0 to GDS, the 1.1, 1.2, 1.3 and 1.6 ECOs on it, the grade from synthesis and its 1.6 ECO; the sign-off command on `signoff/mhd_eco4.toml` and `signoff/mhd_g130_eco1.toml` and every own check of both |
| `make signoff-1.6`, `signoff-1.6-g130` | one 1.6 layout built and judged |
| `make signoff-1.3`, `signoff-g130`, `signoff-1.0` to `signoff-1.2` | an earlier release judged by its own configuration and own checks |
| `make eco4`, `g130eco1` | the 1.6 ECOs (`eco/eco4.mk`, `flow/g130_eco1.mk`); `eco4-own`, `g130eco1-own` are their own checks |
| `make bench`, `bench16-obj` | every testbench run on `rtl/`; the bench built on 1.6's patched copy |
| `make sweep-start-1.6`, `drops-range-1.6` | the cases of rows 98 and 99 on 1.6 (must pass); `sweep-start`, `drops-range`, `drops-next` run them on `rtl/`, where they fail |
| `make counts`, `*-fails` | `COUNTS` past 65,535 from a preload; each check failing on its bad input |
| `make ci-flow`, `ci-flow-g130` | synthesis to global placement with checks and equivalence, for 1.0 and the grade |
| `make eco4-picture-doc`, `g130eco1-picture-doc` | the layout pictures above, from the final DEFs |

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | the specification: ports, registers, number formats, pairing, detection, tracks, resets, operand isolation |
| [doc/plan.rst](doc/plan.rst) | the design plan: units, memories, schedule, clocks, power, scan |
| [doc/physical.rst](doc/physical.rst) | outline, bands, grid, clock tree, the ECO stages and the 130 MHz grade |
| [doc/integration.rst](doc/integration.rst) | pins, supply, clocks, budgets, resets, scan, views, and what each release changes |
| [doc/testbench.rst](doc/testbench.rst) | the testbench runs and the review rows that each covers |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the run that covers each |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks beside the sign-off command |
| [runs/](runs/) | the releases, the run table and a record of each run that decided something |
