# MEGHNA-MHD: coherent meteor-head echo detector

`mhd` is one flat hard block of an MST radar receiver in IHP SG13G2. It takes
beam-summed baseband samples from the down-converter, correlates each pulse
against Doppler-shifted copies of the transmitted binary-phase code in a bank
of seven complex multiply-accumulate lanes, integrates two pulses coherently,
detects echoes against a noise-scaled threshold and follows them as tracks,
which it reports on a 64-bit valid/ready port. It has eight SRAM macros and is
configured over APB3.

The block comes in two speed grades with the same function, outline and pins:
117.5 MHz and 130 MHz. Release 1.8 takes the asynchronous core reset off the
registers at the coefficient memories' pins and off `t_data`, so that the reset
tree's spread at those pins can neither write a coefficient into another word nor
hand the host a part-cleared report. A reset that falls in a window of about a quarter
nanosecond before the edge that writes a coefficient can still cut that edge short (design review
row 130; runs reset-window-3 and g130reset-window-3 at 21815c7). The change reaches both 1.7 layouts as a metal-only ECO on
spare inverters (`doc/physical.rst`, section Metal-only ECO of release 1.8;
`doc/integration.rst`, section Release 1.8). `runs/releases.rst` lists every
release by its commit.

| 1.8 at 117.5 MHz | 1.8, 130 MHz grade |
|---|---|
| ![1.8 layout](doc/layout.png) | ![1.8 layout of the 130 MHz grade](doc/layout_g130.png) |

## Targets and results

The figures come from `make signoff THREADS=4 SIGNOFF_ARGS="--release -j 6"` on a
clean checkout of a984969 (run release-11, `runs/release-11.rst`): the sign-off runs
eco5-r18 and g130eco5-r18 and the own checks own-checks-eco5-2 and
own-checks-g130eco5-2. Figures of the spare cells come from the 1.7 base, which 1.8 keeps.
The run column names any other run.

| target | limit | 1.8 at 117.5 MHz | 1.8, grade at 130 MHz | runs |
|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, Liberty 0.1.4 | 8.51 ns, 7.69 ns (grade); goal +0.25 ns | setup +0.326 ns (as 1.7) | setup +0.315 ns (as 1.7) | eco5-r18, g130eco5-r18 |
| setup, every mode and corner | not negative | func typ +2.561, fast +3.022; shift +26.81 | func typ +1.809, fast +2.289; shift +27.93 | eco5-r18, g130eco5-r18 |
| hold, slow, typical and fast, both modes | 0 after 50 ps uncertainty; goal +0.05 at fast | +0.057 fast, +0.105 typ, +0.150 slow | +0.080 fast, +0.157 typ, +0.249 slow | eco5-r18, g130eco5-r18 |
| SRAM input hold | positive at fast and slow | +0.110 fast, +0.321 slow | +0.245 fast, +0.779 slow | own-checks-eco5-2, own-checks-g130eco5-2 |
| registers at the coefficient memories' pins and at `t_data` | no asynchronous core reset; enables cleared in step with the clock | 110 registers, none with a reset; 6 enables with next state 0 in reset (1.7: 78 with the core reset) | the same | own-checks-eco5-2, own-checks-g130eco5-2, ci-19b |
| APB clock, asynchronous; port budgets | 20 ns; samples 3.4, track port 4.3, APB 9 ns outside | met | met | eco5-r18, g130eco5-r18 |
| grade's `t_valid` at slow, against the grade's 1.5 model | at most 20 ps later | - | 59 ps earlier (2.866 against 2.924 ns; typical 1.810 against 1.843 ns; 1.7: 2.862 ns) | own-checks-g130eco5-2 |
| clock insertion delay, slow with derate | at most 2.7 ns | 2.621 ns | 2.471 ns | own-checks-eco5-2, own-checks-g130eco5-2 |
| clock slew at typical; port skew | 150 ps; sign-off's bar | 138.70 ps; 0.139 ns | 61.71 ps; 0.155 ns | eco5-r18, g130eco5-r18 |
| full scan, shift at 25 MHz | every flop on a chain | 7,030 flops on 8 chains; the 60 spare flops, clocks tied, left out | the same | own-checks-eco5-2, own-checks-g130eco5-2 |
| reset from X | no unknown control output | pass; 858 flops without a reset | pass | own-checks-eco5-2, own-checks-g130eco5-2 |
| full-load standard-cell power | 25.62 mW, 31.0 mW (grade) | 25.548 mW | 27.558 mW | own-checks-eco5-2, own-checks-g130eco5-2 |
| idle / full load; partial / full load | 14.0% and 59.0% | 9.99%; 55.25% | 11.20%; 55.87% | own-checks-eco5-2, own-checks-g130eco5-2 |
| workload power at typical, macros included | goal 33.11 mW, 39.4 mW (grade) | 33.018 mW | 38.552 mW | eco5-r18, g130eco5-r18 |
| pulse processing time | 16,407 cycles, at most 23,500 | 16,407 cycles | 16,407 cycles | eco5-r18, g130eco5-r18 |
| static IR drop, worse rail | at most 3% | 0.035% | 0.043% | eco5-r18, g130eco5-r18 |
| spare cells | about 2% of logic cells; every logic cell within 150 um of a cluster | 1,041 in 84 clusters (2.43%); farthest cell 139.4 um; 13 inverters used by 1.8 | 1,037 in 83 (2.48%); 138.9 um; 15 used | own-checks-spares-1, own-checks-g130spares-2 (1.7, commit 0fc9718); eco5-1, g130eco5-1 |
| metal-only ECO: cells added, removed, resized, moved; nets | 0; goal 400 nets | 0, 0, 0, 0; 40 nets | 0, 0, 0, 0; 37 nets | eco5-r18, g130eco5-r18 |
| equivalence with 1.8's patched synthesis | proved | proved (sign-off; own proof on a copy without unused spares) | proved | eco5-r18, g130eco5-r18, own-checks-eco5-2, own-checks-g130eco5-2 |
| outline, pins, pin order, base layers | those of 1.7 | kept; LEF equal to 1.7's pin by pin | kept; LEF equal pin by pin | eco5-r18, g130eco5-r18 (frozen), own-checks-eco5-2, own-checks-g130eco5-2 |
| routing, DRC, LVS, antennas | clean | 0 router violations, clean | 0 router violations, clean | eco5-r18, g130eco5-r18 |
| testbench; gate-level simulation | every run passes | 12 of 12; 24 of 24 on both netlists | 12 of 12; 24 of 24 on both netlists, at 7.69 ns | eco5-r18, g130eco5-r18 |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.28%, 98.06%; 28 of 30, 19 of 20 (survivors 22, 27, 103) | the same RTL | eco5-r18 |
| sign-off verdicts | SIGNOFF PASS | release SIGNOFF PASS, 31 checks | release SIGNOFF PASS, 31 checks | eco5-r18, g130eco5-r18 |

## What is open

- A core reset whose clear of the coefficient clock gate's enable reaches the gate inside its
  latch's setup and hold window for the edge at which the memories take a window write can cut
  that edge short, and the memories' models do not say what the addressed word then holds, so it
  may read neither its old nor its new value, against the specification's Resets section. At
  slow the reset must fall between 3.776 and 3.505 ns before that edge (grade 4.207 to
  3.972 ns; reset-window-3, g130reset-window-3, design review row 130). Removing it needs the
  gate's enable to fall only at clock edges, and with it the state behind the pin registers
  cleared in step with the clock, an RTL and layout change not made.
- The pin reset check does not look at clocks: an enable register whose clock were gated off in
  reset would pass (`doc/own_checks.rst`, section Pin resets).
- The grade's `t_valid` leaves 59 ps earlier at slow than in the grade's 1.5 model (33 ps at
  typical, 20 ps at fast). The 20 ps bar is read as at most 20 ps later; a bar on both sides
  would not be met (`runs/metal-1.rst`).
- The spares are 2.4% of the logic cells, not 2%, and the grade's select set of 19 gates is
  unused (`doc/physical.rst`, section Spare cells of release 1.7).
- Hold at fast is +0.057 ns at 117.5 MHz, 7 ps over the +0.05 ns goal.
- The 1.7 bases keep their misses (`runs/releases.rst`, section Release 1.7): the grade's base
  has setup +0.037 ns against 1.6's +0.059 ns, over the 10 ps bar; the bases have no
  `--release` run; no own check looks for nets that the sign-off command's reading of a DEF
  might cut, as it cut one tie net of the grade's first base.
- Still open from 1.6: design review rows 102, 107 and 112 are covered only in part, row 90
  (`STATUS.OVERFLOW`) not at all, and the starts in the cycle of a `CTRL` write and the next
  (row 120, whose cycle the specification now gives) are not played (`doc/design_review.rst`); `COUNTS` passes 65,535 only from
  a preload (`make counts`); the `resets` run's random start fails for 9 of the seeds 1 to 30
  (row 100); mutants 22, 27 and 103 survive (`runs/mutants-4.rst`); the rtl check rests some
  compare points on random cycles.
- Releases 1.0 to 1.5 keep the two misses of rows 98 and 99 (`signoff/pending`). The views of
  1.6 and earlier carry no mark of their release or grade.
- The release runs skip the kit's extra DRC rules and density, and extraction is nominal only.
- CI takes 21.3 min at 8 threads (ci-21a), over the 20 min aimed at (`signoff/pending`, row ci-time).
- Every earlier ECO stage is still part of 1.8's build, so no script or patch of an earlier
  release is left outside it. `make signoff-1.0` to `signoff-1.7-base-g130` were not run in
  this release; release-11 rebuilt every earlier final DEF with its recorded md5 sum.

## Building and testing

The flow's tools and their versions are in `tools/README.rst`. The sign-off command
(`signoff`) and the kit (`$PDK_ROOT/ihp-sg13g2`) must be installed, yosys for the pin
reset check, and SymbiYosys with yices for the proofs. The test command is `make ci`: the
bench, coverage and mutants on the RTL of 1.0 and of 1.8, the benches of 1.1, 1.6 and the
grade, the pin reset check on the RTL of 1.8 (must pass) and of 1.7 (must fail), the proof
that a coefficient-window request never waits on the pulse schedule (and its failure on a
register file that ignores `STATUS.BUSY`), lock and design of every configuration, the flows
of 1.0 and of the grade through global placement with their checks, equivalence proofs and early sign-off
runs, and the checks that must fail on their known bad inputs. It ends with a line
`N passed, N failed`.

| target | what it does |
|---|---|
| `make signoff` | from a clean checkout: 1.0 to GDS, the 1.1, 1.2, 1.3 and 1.6 ECOs on it, the grade from synthesis and its 1.6 ECO, both 1.7 bases with spares and metal-only ECOs, and both 1.8 metal-only ECOs; the sign-off command on `signoff/mhd_eco5.toml` and `signoff/mhd_g130_eco5.toml`, and every own check of both |
| `make signoff-1.8`, `signoff-1.8-g130` | one 1.8 release built and judged |
| `make signoff-1.7`, `signoff-1.7-g130`, `signoff-1.7-base`, `signoff-1.7-base-g130` | a 1.7 release or base built and judged |
| `make signoff-1.6`, `signoff-1.6-g130`, `signoff-1.3`, `signoff-g130`, `signoff-1.0` to `signoff-1.2` | an earlier release judged by its own configuration and own checks |
| `make eco5`, `g130eco5` | the 1.8 stages (`eco/eco5.mk`); `eco5-own`, `g130eco5-own` their own checks, `eco5-plan` writes their edits again |
| `make pin-resets-rtl`, `eco5-pin-resets`, `g130eco5-pin-resets` | the pin reset check on 1.8's RTL and final netlists; `*-fails` on 1.7's |
| `make eco5-reset-window`, `g130eco5-reset-window` | when, before a clock edge, a core reset can leave the coefficient memories' pin registers with a mix of next states, and whether the coefficient clock gate has closed before the edge after any mix (`flow/reset_window.tcl`, design review rows 129 and 130); `eco5-reset-window-fails` must fail a copy with a cut D pin, and `eco5-reset-window-gate-fails` a gate whose clear comes 9 ns late |
| `make window-wait-proof`, `window-wait-proof-fails` | the proof on 1.8's RTL that a coefficient-window request never waits on a running pulse (`tests/formal/window_wait.py`); the same proof must fail on a register file that ignores `STATUS.BUSY` |
| `make spares`, `g130spares`, `metal`, `g130metal` | the 1.7 stages (`flow/spares.mk`, `flow/metal.mk`); `*-own` are their own checks (`flow/release17.mk`), `*-paths` their own setup reports |
| `make bench`, `bench16-obj` | every testbench run on `rtl/`; the bench built on 1.6's patched copy |
| `make sweep-start-1.6`, `drops-range-1.6` | the cases of rows 98 and 99 on 1.6 (must pass); `sweep-start`, `drops-range`, `drops-next` run them on `rtl/`, where they fail |
| `make counts`, `*-fails` | `COUNTS` past 65,535 from a preload; each check failing on its bad input |
| `make eco5-picture-doc`, `g130eco5-picture-doc` | the layout pictures above, from the final DEFs |

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | the specification: ports, registers, number formats, pairing, detection, tracks, resets, operand isolation |
| [doc/plan.rst](doc/plan.rst) | the design plan: units, memories, schedule, clocks, power, scan |
| [doc/physical.rst](doc/physical.rst) | outline, bands, grid, clock tree, the ECO stages, spare cells and the 130 MHz grade |
| [doc/integration.rst](doc/integration.rst) | pins, supply, clocks, budgets, resets, scan, views, and what each release changes |
| [doc/testbench.rst](doc/testbench.rst) | the testbench runs and the review rows that each covers |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the run that covers each |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks beside the sign-off command |
| [runs/](runs/) | the releases, the run table and a record of each run that decided something |
