power-g130-2: the grade's power ratios on a workload defined in time
=====================================================================

The bench's power runs count core cycles made for 117.5 MHz: a sample every 58.75 cycles
and a pulse every 23,500 cycles. The grade's own power check played them at 7.69 ns
(own-checks-g130-2), so its samples came at 2.21 MSPS and its pulses 180.7 us apart, 10.6%
denser than the specification's full load (2 MSPS, a pulse every 200 us). Full load is the
denominator of both ratios, and only the free-running part of the block, about the idle
power, does not grow with the density. The ratios were therefore slightly flattering. This
run measures them on the specification's workload at the grade's clock.

The case generator now takes ``--core-period-ns 7.69`` and writes ``workload_130``,
``idle_130`` and ``partial_130``: the same scenes with a pulse every 26,008 cycles and a
sample every 65 cycles (260 quarter cycles, 2.0006 MSPS). ``PAIR_GAP`` is scaled with the
period to 1,771; at the release value of 1,600 (25,600 cycles) the model formed no map at
all. Samples, reports and the model's maps are those of the 117.5 MHz runs. ``make cases``
on commit 029b3b8 left every existing case byte-identical. ``OWN_POWER_SUFFIX=_130`` makes
the own power check play the timed runs, and ``make g130-own-scripts`` sets it, while
``make g130-power-cycle-counts`` gives the ratios on the 1.1 cycle counts.

Both were run on commit 029b3b8 at 4 threads on the grade's final database of g130-2 (sha1
``17b68af60167``, with the flow's SPEF, as own-checks-g130-2 read it), with
``OWN_STAGES`` at the grade's results and ``OWN_BUILD=build/own-g130``: ``make
check-power-ratios OWN_PERIOD_NS=7.69 OWN_FUNC_SDC=constraints/g130/func.sdc
OWN_POWER_SUFFIX=_130`` (7 min 41 s) and the same without the suffix (6 min 2 s). The
timed runs give::

    power_idle_mw 3.090  standard cells (total 3.092, macros 0.002), 400.003 us window, parasitics extracted
    power_partial_mw 15.395  standard cells (total 16.274, macros 0.879), 400.003 us window, parasitics extracted
    power_full_mw 27.552  standard cells (total 31.711, macros 4.159), 400.003 us window, parasitics extracted
    ratio_idle_full 0.1121  limit 0.15  PASS
    ratio_partial_full 0.5588  limit 0.60  PASS

======================  =========================  =========================  =========
figure                  1.1 cycle counts           timed for 7.69 ns          bar
======================  =========================  =========================  =========
pulse period            23,500 cycles (180.7 us)   26,008 cycles (200.0 us)
sample spacing          58.75 cycles (2.21 MSPS)   65 cycles (2.0006 MSPS)
window                  361.430 us                 400.003 us
idle                    3.090 mW                   3.090 mW
partial load            16.699 mW                  15.395 mW
full load               30.153 mW                  27.552 mW                  31.0 mW
idle / full             10.25%                     11.21%                     14.0%
partial / full          55.38%                     55.88%                     59.0%
macros at full load     5.358 mW                   4.159 mW
``PULSE_CYCLES``        16,407                     16,407                     23,500
======================  =========================  =========================  =========

Power is standard cells at typical. The 1.1 cycle counts gave exactly the figures of
own-checks-g130-2 again. ``PULSE_CYCLES`` is the largest over the run, which the bench
prints from the netlist's workload run (``FIGURE pulse_cycles``), and a bench run of the
1.1 RTL with Verilator gave the same count on both workloads.

Idle power does not change, because without pulses both runs do the same in every cycle.
Full load falls by 8.6%. The 27.063 mW above idle becomes 24.462 mW, within 0.01 mW of
what the density alone gives (24.453 mW), and the estimate in Physical design, section 130
MHz grade (27.56 mW, idle 11.2%, partial 55.8%), is met to 0.01 mW. The clock group falls least (9.461 to 8.782 mW with the gates), since the free
clock runs on. Both ratios stay inside the rebuild margins, by 2.8 and 3.1 points.

The macros fall by 22% rather than 10%. The SRAM Liberty makes the clock pin's internal
power depend on the enable (``when`` on ``A_MEN``), and the power analysis weighs the clock's
toggles with the static probability of that condition, both of which fall with the density.
We did not check that per instance. The macros are outside both ratios.

Not checked: the sign-off command was not run, and its bench still plays the 1.1 cycle
counts. Scan shift and reset from X were not run again, since nothing that they read
changed. ``make g130-power-split`` now reads the timed workload's activity but was not run
on it, so power-g130-1's split is of the 1.1 cycle counts. Power is at the typical corner
only, from activity without delays, on this one database.
