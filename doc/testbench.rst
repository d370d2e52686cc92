Testbench runs
==============

The testbench (``tb/mhd_tb.sv``) plays one generated case a run against the
reference model's expected reports and register values. Several scenes share
a run behind a core reset, since the sign-off command allows twelve runs.
Release 1.1's bench (``eco/design.json``) takes ``stall`` and ``tracks`` from
``eco/cases`` and the rest from ``tests/cases``. The last column names the rows of ``doc/design_review.rst`` that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - run
     - what it checks
     - review rows
   * - ``workload``
     - every lane, both passes, ``CODE_LEN`` 32, six pulses 23,500 cycles apart; pulse time against the deadline; the power window
     - throughput and power
   * - ``idle``
     - enabled with no samples, same window
     - power
   * - ``partial``
     - one pass, four pulses
     - power
   * - ``windows``
     - coefficient window written and read with every root gate closed; track-table reads in idle; track-window and ``STATUS`` reads in every state of the track unit, and the cycle in which ``t_valid`` rises after a map that ends with the unit idle (scene ``reads``)
     - 1, 34
   * - ``errors``
     - reset values, unmapped, read-only and out-of-range accesses, protected writes while enabled and while the last pulse drains
     - 14, 16
   * - ``stall``
     - ``t_ready`` low across a pair and over four maps, then random; the FIFO full behind a held port and released at six points of a burst; in release 1.1 also the port held for 3, 4 and 5 further pairs, a sweep that frees a slot in the cycle a second pulse could start, at offsets -3 to +3, and ``STATUS`` and the track window read while four maps wait
     - 1, 18, 20, 24, 27, 30 to 34, 37, 38
   * - ``resets``
     - both resets at minimum length from a random start, alone in mid-traffic, in every ``pclk`` cycle of a transfer, and an access right after each
     - 2, 9, 17
   * - ``masks``
     - lane, pass and threshold fields changed between pairs; one pass; lane mask 0xFB
     - 3, 4, 8, 28
   * - ``function``
     - straddling, strong and weak echoes, a track that ends, a blank pair, pairs at and past ``PAIR_GAP``, short and overrun pulses, enable cleared mid-pulse, saturation
     - 4, 5, 14, 19, 20
   * - ``codes``
     - ``CODE_LEN`` 8, 9 and 32; the FIFO filled by an echo in every bin at ``CODE_LEN`` 8 and 16, drops, detection counts and reports as the timed model gives them
     - 7, 35, 39
   * - ``tracks``
     - 59 valid tracks, a strong echo over a pass with no detection lost, then a full table; a map that has begun when the map four later rewrites its parameter slot (in 1.1 that pulse is held)
     - 15, 20, 22, 25, 27, 36
   * - ``limits``
     - track parameters changed while the last detections of a map arrive after the next pair's copy, including a map with detections only at gate 255; 130 pulses; totals near saturation; ``DROPS.PULSES`` and ``DROPS.DETECTIONS`` past their wrap
     - per-map track parameters, 40

The 130 MHz grade runs the same twelve runs at 7.69 ns (``flow/g130/design.json``). The bench
counts cycles, so at that clock its samples come 10.6% faster and its pulses 10.6% closer
in time than at 117.5 MHz.

Every run also holds each APB access to the specification's wait bound (8 access cycles with
``apb_pready`` low for a register, 10 for the coefficient window, 14 for the track window),
except an access that meets a reset or follows one cut by ``presetn``, and prints the largest
wait of each class at its end.

Reads while the track unit works
--------------------------------

A track-window or ``STATUS`` read while the track unit works cannot be given one expected value,
because the cycle in which the core carries it out depends on the ``pclk`` phase, on where the
synchronizers resolve and on the core period, and the same cases serve 8.51 and 7.69 ns. We
therefore check such a read against the set of values that the specification allows for it.
Each read follows an ``at b`` command, so the bench starts it 1 ns after edge b. By Crossing
timing the core then carries out a register access in cycle b + 11 to b + 14 at 8.51 ns and
b + 11 to b + 15 at 7.69 ns, and a track-window request reaches the unit one cycle later. For
a ``STATUS`` read the model steps the track unit over cycles b + 11 to b + 15 and collects
``TRACK_BUSY`` (either value for two cycles after the work ends) and ``BACKLOG``; ``BUSY``,
``OVERFLOW`` and ``PAIR_PENDING`` are checked only away from pulse events. For a track-window
read the model lets the request arrive in each cycle from b + 12 to b + 16, lets it in by the
unit's rules (outside a step, ahead of a decision or track that is due, within 6 cycles),
and collects the word in the cycle in which it is let in. Each earlier track-window read since
the last timebase may have delayed the unit by a cycle, so the window opens that many cycles
earlier. The model also checks that a read, in any of those cycles, changes nothing the unit
does but its timing, so the later reads, reports and drop counts keep their single values.

The bench passes a read only when its value equals one of the listed values under that value's
mask. A wrong result passes only if it equals a state that the unit actually has in the window,
and the masks leave out only fields that the specification leaves open: the map of the last hit
before a track's first sweep, and word 3 of a track before its first sweep. During a map the
specification names word 3 only as the hit of the last hit map, so a track with a hit in the
current map may show that hit or the last swept one. ``make reads-fails`` shows the check
failing: the case ``tests/cases/reads_fails`` is the ``reads`` scene with every allowed value of
one ``STATUS`` and one track-window read inverted under its mask and the timed rise of
``t_valid`` three cycles late, and the bench must report all three. The same target rebuilds
the RTL with synchronizers four stages longer, on which the ``errors`` run must fail its wait
bounds.

Known miss
----------

The ``windows`` run fails on the RTL of both releases, at both clocks, on one check. A map that
ends with the unit idle is swept from cycle S + 256 n L + 28 by Track-window and status reads,
so the report of the first track that reports comes with ``t_valid`` high from cycle s + 8. The
RTL raises ``t_valid`` one cycle later (runs so-reads-eco3-1 and so-reads-g130-1)::

   ERROR at 632625000 ps, cycle 74339: t_valid rose in cycle 6883, expected in cycle 6882

The smallest case is one echo in one pair at ``CODE_LEN`` 8, one pass and ``CONFIRM_HITS`` 1
(S = 4752, track 0 swept from 6828, ``t_valid`` due from 6836, seen from 6837). Every read of
the ``reads`` scene passes.
