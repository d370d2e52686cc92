# MEGHNA-MHD: coherent meteor-head echo detector

`mhd` is one flat hard block of an MST radar receiver in IHP SG13G2. It takes
beam-summed baseband samples from the down-converter, correlates each pulse
against Doppler-shifted copies of the transmitted binary-phase code in a bank
of seven complex multiply-accumulate lanes, integrates two pulses coherently,
detects echoes against a noise-scaled threshold and follows them as tracks,
which it reports on a 64-bit valid/ready port. It runs at 117.5 MHz with eight
SRAM macros and is configured over APB3.

![layout](doc/layout.png)

**Release 1.0, signed off.** `make signoff` on a clean checkout of commit
b392853, with an empty build folder, rebuilt the block from synthesis to GDS
(run route-10) and gave SIGNOFF PASS (run signoff-3, `runs/signoff-3.rst`);
the project's own checks passed on the same database (run own-checks-3). The
release bars (`signoff run signoff/mhd.toml --release` on that build, run
release-2, `runs/release-2.rst`) passed with nothing open. The figures below
come from those runs unless the run column says otherwise, and
`runs/runs.csv` names the commit of every run's inputs. The tag `v1.0` marks
the release.

RTL freeze was declared with the outline of run place-5: a core of 2,052.48 x
1,580.04 um and a die of 2,072.64 x 1,602.72 um (3,321,862 um2). Two later
RTL changes each have their reason in a review finding or a power report:
the track parameters that travel with each map, and the detection FIFO moved
to the integration clock (`runs/route-8.rst`).

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C | 8.51 ns | setup slack +1.411 ns (func), every mode and corner met | signoff-3 |
| hold, slow and fast | 0 ns after 50 ps uncertainty | +0.083 ns (fast) | signoff-3 |
| APB clock, asynchronous | 20 ns | met; crossings by their listed schemes | signoff-3 |
| modes | func, shift at 25 MHz | both timed at slow, typical and fast (shift setup +28.68 ns) | signoff-3 |
| full scan | every flop on a chain | 7,036 flops on 8 chains (993 x 6, 987, 91 on pclk), 128 bits through each | own-checks-3 |
| clock gating | root gates and fine-grained gates | 4 root gates and 1,203 inferred gates (1,207 in all) | route-10 |
| sample input delay | 3.4 ns | met | signoff-3 |
| track port output delay | 4.3 ns | met, output setup +2.988 ns at slow | signoff-3 |
| APB input and output delay | 9 ns | met | signoff-3 |
| clock insertion delay, slow with derate | at most 2.7 ns | 2.141 ns mean at the port registers (sign-off); 2.267 ns latest at any register or SRAM clock pin (own report, final SPEF) | signoff-3, own-checks-3 |
| aspect ratio and starting utilization | 1.3:1 at 54% | 1.299:1; 54.1% placed, 55.4% final with tree, repair and ECO | route-10, signoff-3 |
| routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, no supply above TopMetal1; 0 router violations | signoff-3 |
| static IR drop, per rail | at most 3% | 0.033% VDD, 0.037% VSS, fed at the TopMetal1 block pins | signoff-3 |
| idle standard-cell power | at most 15% of full load | 10.70% (2.880 of 26.901 mW) | own-checks-3 |
| partial-load standard-cell power | at most 60% of full load | 55.60% (14.958 of 26.901 mW) | own-checks-3 |
| pulse processing time | at most 23,500 cycles | 16,407 cycles | signoff-3 (bench workload) |
| DRC | no marker | clean (862 rules) | signoff-3 |
| LVS | clean | clean | signoff-3 |
| size | planned 32,000 cells | 31,476 logic cells (33,102 with buffers and ties) at `LANES` = 7 | signoff-3 |
| testbench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | 12 runs pass; 99.1% lines, 97.8% branches; 28 of 30 and 19 of 20 | signoff-3 |
| gate-level simulation | every run on both netlists from random starts | 96 runs pass | signoff-3 |

Workload power at the typical corner is 33.91 mW in all, macros included
(signoff-3). The own power ratios use the final SPEF of the flow, extracted
with the same nominal rules as sign-off's, and activity from gate-level runs
without cell delays, so glitch power is left out.

## Known weaknesses

- The sign-off mutant check lists three survivors. Two are argued equivalent
  in `runs/mutants-2.rst`: the integrator's saturation compare with bit 4
  inverted (exact, checked over every sum) and the track unit's window copy
  loaded on every cycle (from the pulse timing, not a proof). The third, a
  disabled lane's coefficient register loading, is caught by the operand
  isolation assertion of the project's own bench runs, which the sign-off
  bench may not contain.
- A full detection FIFO is never exercised: the model does not time the FIFO
  and refuses scenes that could fill it, so the drops that a full FIFO counts
  are not checked by any run. The four-slot exception for a track port held
  over three more pairs is not exercised either.
- The rtl check rests 522 of 23,468 compare points (the lanes' multiplier
  stages) on 20,000 random cycles instead of a proof (signoff-3).
- The static drop is computed with the block fed at all of its TopMetal1
  pins. The chip's grid above adds its own drop, and the 3% limit has to be
  shared with it (`doc/integration.rst`).
- The kit has extraction rules at nominal only; sign-off scales capacitance
  by 1.12 and 0.88 for the slow and fast corners, and the three SPEF views
  hold the same nominal extraction.
- The SRAM clocks lead the register leaves by 0.62 to 1.10 ns at slow, short
  of the planned 1.0 ns for most macros; 290 hold cells in front of SRAM pins
  pay for it (`doc/physical.rst`, section Clock tree).

## Building and testing

The test command is `make ci`. It runs the testbench, coverage and mutants on
the RTL, the flow through global placement with its checks and the
equivalence proof of the placed netlist, the early sign-off run on the placed
design, and the checks that must fail on their known bad inputs. It ends with
a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make bench` | every testbench run on the RTL in the simulator, with the operand isolation assertions bound in |
| `make cases` | regenerates the test vectors from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one stage of the flow, redone when the content of its inputs changes |
| `make ci-flow` | synthesis to global placement, checks and equivalence |
| `make signoff` | the whole design from a clean checkout to GDS with the ECO stage, the sign-off command (`--record`) and the project's own checks |
| `make views` | the hand-off views of the final database in `build/flow/views`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and one SDC per mode |
| `make views-check` | reads every view back with the router and KLayout, one line per view; fails on any view that can't be read |
| `make clock-report`, `make sram-hold` | clock insertion delay against 2.7 ns; SRAM clock lead and input hold at fast and slow |
| `make picture` | the layout picture above, from the final DEF |

The project needs the sign-off command `signoff` (version 1.6d was used), the
OpenROAD flow scripts and the IHP SG13G2 kit. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each one runs
are listed in [tools/README.rst](tools/README.rst).

## Testbench runs

The testbench (`tb/mhd_tb.sv`) plays one generated case a run against the
reference model's expected reports and register values. The last column
names the rows of `doc/design_review.rst` that a run covers.

| run | what it checks | review rows |
|---|---|---|
| `workload` | every lane, both passes, `CODE_LEN` 32, six pulses 23,500 cycles apart; pulse time against the deadline; the power window | throughput and power |
| `idle` | enabled with no samples, same window | power |
| `partial` | one pass, four pulses | power |
| `windows` | coefficient window written and read with every root gate closed; track-table reads in idle | 1 |
| `errors` | reset values, unmapped, read-only and out-of-range accesses, protected writes while enabled and while the last pulse drains | 14, 16 |
| `stall` | `t_ready` low across a pair and over four maps, then random | 1, 18, 20, 24, 27 |
| `resets` | both resets at minimum length from a random start, alone in mid-traffic, in every `pclk` cycle of a transfer, and an access right after each | 2, 9, 17 |
| `masks` | lane, pass and threshold fields changed between pairs; one pass; lane mask 0xFB | 3, 4, 8, 28 |
| `function` | straddling, strong and weak echoes, a track that ends, a blank pair, pairs at and past `PAIR_GAP`, short and overrun pulses, enable cleared mid-pulse, saturation | 4, 5, 14, 19, 20 |
| `codes` | `CODE_LEN` 8, 9 and 32 | 7 |
| `tracks` | 59 valid tracks, a strong echo over a pass with no detection lost, then a full table | 15, 20, 22, 25, 27 |
| `limits` | track parameters changed while the last detections of a map arrive after the next pair's copy, including a map with detections only at gate 255; 130 pulses; totals near saturation | per-map track parameters |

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
