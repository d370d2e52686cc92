# MEGHNA-MHD: coherent meteor-head echo detector

`mhd` is one flat hard block of an MST radar receiver in IHP SG13G2. It takes
beam-summed baseband samples from the down-converter, correlates each pulse
against Doppler-shifted copies of the transmitted binary-phase code in a bank
of seven complex multiply-accumulate lanes, integrates two pulses coherently,
detects echoes against a noise-scaled threshold and follows them as tracks,
which it reports on a 64-bit valid/ready port. It runs at 117.5 MHz with eight
SRAM macros and is configured over APB3.

![layout](doc/layout.png)

**Not signed off.** The last full sign-off run (signoff-1, on routed
database route-6) passed 28 checks and failed one: DRC, with 260 markers of
rule NW.b1 along one macro edge. The fix, rows cut 4 um clear of every macro,
is in the flow scripts at this commit (run route-7) and is listed in
`signoff/pending` until a whole run has judged it. The project's own checks
(scan shift, reset from X, power ratios) pass on route-6.

RTL freeze is declared at this commit. The outline was fixed from the first
placed scan netlist with seven lanes and inferred clock gates (run place-5):
804,792 um2 of standard cells and 944,671 um2 of SRAM macros at 54%
utilization and 1.3:1 give a core of 2,052.48 x 1,580.04 um and a die of
2,072.64 x 1,602.72 um (3,321,862 um2). Later RTL changes need a reason from
a report, a review or a failing test.

## Targets and results

Figures are from sign-off run signoff-1 (`runs/signoff-1.rst`), the
project's own checks on the same database (`doc/own_checks.rst`), and the
runs in `runs/runs.csv`, whose commit column names the commit of each
run's inputs. signoff-1 and the own checks ran on route-6, built from the RTL
of commit 4bdc352, the bench of 6de692c and the flow scripts of 3f72ef1
without `flow/cut_rows.tcl`; route-7 is 3f72ef1 as committed.

| target | limit | result | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 8.51 ns | setup slack +1.829 ns (func), all modes and corners met | signoff-1 |
| hold, slow and fast | 0 ns after 50 ps uncertainty | +0.051 ns (fast) | signoff-1 |
| APB clock, asynchronous | 20 ns | met; crossings by listed schemes | signoff-1 |
| modes | func, shift at 25 MHz | both timed at slow, typical and fast | signoff-1 |
| full scan | every flop on a chain | 6,936 flops on 8 chains (978 x 6, 977, 91 on pclk), 128 bits through each | own scan shift, route-6 |
| clock gating | root gates and fine-grained gates | 4 root gates, 1,185 inferred gates | place-5 |
| sample input delay | 3.4 ns | met, port skew 0.164 ns | signoff-1 |
| track port output delay | 4.3 ns | met | signoff-1 |
| APB input and output delay | 9 ns | met | signoff-1 |
| clock insertion delay, slow with derate | at most 2.7 ns | 2.222 ns mean arrival at the registers (sign-off); 2.466 ns latest at any register or SRAM pin (own report) | signoff-1, route-6 |
| aspect ratio and starting utilization | 1.3:1 at 54% | 1.299:1; 53.8% placed (place-6), 55.1% final with tree and repair | place-6, signoff-1 |
| routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | nothing on TopMetal1 or TopMetal2 from signals; 0 router violations | signoff-1 |
| static IR drop, per rail | at most 3% | 0.035% VDD, 0.039% VSS, fed at the TopMetal1 block pins | signoff-1 |
| idle standard-cell power | at most 15% of full load | 14.98% (4.107 of 27.408 mW; thin margin) | own power ratios, route-6 |
| partial-load standard-cell power | at most 60% of full load | 57.75% (15.828 of 27.408 mW) | own power ratios, route-6 |
| pulse processing time | at most 23,500 cycles | 16,407 cycles | bench workload |
| DRC | no marker | 260 markers of NW.b1 (open, fixed in route-7) | signoff-1 |
| LVS | clean | clean | signoff-1 |
| size | planned 32,000 cells | 31,321 logic cells (32,863 with buffers and ties) at `LANES` = 7 | signoff-1 |
| testbench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 99.1% lines, 97.8% branches; 29 of 30 and 19 of 20 | signoff-1 |
| gate-level simulation | every run on both netlists from random starts | 96 runs pass | signoff-1 |

Workload power at the typical corner is 34.45 mW, of which 4.84 mW is in the
macros (signoff-1).

## Known weaknesses

- DRC is open (`signoff/pending`): route-7's fix routed clean, and in a
  DRC-only sign-off run on route-7 the well rules, NW.b1 among them, found
  no marker; the rest of that run and a whole run on route-7 had not
  finished.
- The idle power ratio passes by 0.02 points. Nearly all idle power is the
  free-running clock trunk and the leaves of the units on the free clock, so
  every clock tree change must be measured again.
- The static drop is computed with the block fed at all of its TopMetal1
  pins. The chip's grid above adds its own drop, and the 3% limit has to be
  shared with it.
- The integration and coefficient SRAMs lead the register leaves by 0.79 to
  0.83 ns at slow, short of the planned 1.0 ns, because their tap chains run
  900 to 1,400 um; hold is met with 347 hold buffers in route-6.
- A map whose detections all lie in its last few gates can take the next
  pair's track parameters if that pair has already started (the
  specification, section Tracks, says so). The model does not follow that
  case, and the bench avoids it.
- One control mutant survives (`rtl/mhd_seq.sv`, the coefficient register
  enable of a disabled lane held on): its extra loads are always overwritten
  before use, so no test at the ports can see it. It costs only power.
- The sign-off rtl check rests 518 of 23,168 compare points (the lanes'
  multiplier stages) on 20,000 random cycles instead of a proof.

## Building and testing

The test command is `make ci`. It runs the testbench, coverage and mutants on
the RTL, the flow through global placement with its checks and the
equivalence proof of the placed netlist, the early sign-off run on the placed
design, and the checks that must fail on their known bad inputs. It ends with
a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make bench` | every testbench run on the RTL in the simulator |
| `make cases` | regenerates the test vectors from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage of the flow, redone when its inputs change |
| `make ci-flow` | synthesis to global placement, checks and equivalence |
| `make signoff` | the whole design from a clean checkout to GDS, the sign-off command and the project's own checks |

The project needs the sign-off command `signoff` (version 1.6d was used), the
OpenROAD flow scripts and the IHP SG13G2 kit. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each one runs
are listed in [tools/README.rst](tools/README.rst).

## Documents

| document | contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | the specification: ports, registers, number formats, pairing, detection, tracks, resets |
| [doc/plan.rst](doc/plan.rst) | the design plan: units, memories, schedule, clocks, power, scan |
| [doc/physical.rst](doc/physical.rst) | outline, bands, grid and clock tree, with their derivations |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the run that covers each |
| [doc/own_checks.rst](doc/own_checks.rst) | the project's own checks beside the sign-off command |
| [runs/](runs/) | the run table and a record of each run that decided something |
