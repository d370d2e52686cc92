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
     - coefficient window written and read with every root gate closed; track-table reads in idle
     - 1
   * - ``errors``
     - reset values, unmapped, read-only and out-of-range accesses, protected writes while enabled and while the last pulse drains
     - 14, 16
   * - ``stall``
     - ``t_ready`` low across a pair and over four maps, then random; the FIFO full behind a held port and released at six points of a burst; in release 1.1 also the port held for 3, 4 and 5 further pairs and a sweep that frees a slot in the cycle a second pulse could start, at offsets -3 to +3
     - 1, 18, 20, 24, 27, 30 to 33, 37, 38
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

Mutants that no run catches
---------------------------

Three mutants of the sign-off draw on the 1.1 RTL change no port in any run, and each is
answered outside the bench.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - answer
   * - 22
     - ``bin_window`` reloaded from the parameter slot in every cycle but the one in which the
       map begins
     - ``make mutant22-proof`` compares the true track unit with the patched copy under the
       parameter-slot rule, and is still undecided within its time limit (record mutants-4);
       ``mutant22-proof-fails`` shows it finding a wrong copy
   * - 27
     - bit 4 of the sum inverted in the integrator's saturation compare
     - ``make mutant27-check`` tries every 17-bit sum; ``mutant27-check-fails`` inverts bit 15
       and must fail
   * - 103
     - a disabled lane's coefficient slot loaded in every cycle
     - the operand isolation assertions of ``make bench`` and ``make isolation-fails``

The isolation assertions cannot join the sign-off mutant check as an extra bench, because that
check builds every bench on a flat netlist of the design, in which the names that the
assertions bind to no longer exist.
