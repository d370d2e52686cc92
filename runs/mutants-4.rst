mutants-4: the three survivors of the 1.1 function
==================================================

Inputs: branch commits from 93ed8b0 on, with the 1.1 RTL made by ``make eco1-rtl`` in
``build/eco1/rtl``. The sign-off mutant check of the 130 MHz grade (the same draw as eco1-c)
leaves mutants 22, 27 and 103 as survivors, at 28 of 30 and 19 of 20 against bars of 26 and 14.
Neither the RTL, the patch nor the draw was changed for this record.

Mutant 103: the isolation assertions as an extra bench
------------------------------------------------------

Run so-mut-1 gave the 1.3 configuration an ``[[extra_bench]]`` of the same top (``mhd_tb`` from
``tb/mhd_tb.sv`` and ``tb/mhd_isolation.sv``, which binds the assertions into ``mhd``) with the
run ``+test=masks +seed=6``, in the worktree only::

   signoff run signoff/mhd_eco3.toml --only lock,design,bench,mutants --out build/so-mut-1 -j 4

The sign-off command read the configuration and passed lock, design (14 items, including
``bench/inside``: 0 places) and bench (the twelve runs), so the extra bench itself was accepted.
The mutant check then stopped with an error before any mutant ran::

   ERROR mutants      0 of 1 items passed, 42 s
           error run: the bench does not build: %Error: tb/mhd_isolation.sv:55:19: Can't find
           definition of scope/variable: 'g_lane'; see .../so-mut-1/mutants/bench1/build.log
   SIGNOFF FAIL mhd-eco3 (not signed off): 3 passed; failed: mutants

The check builds every bench on a flat netlist that Yosys writes of the mutated design
(``mutants/mutated.v``: one module ``mhd``, no ``u_seq`` or ``g_lane`` scopes, internal nets
renamed), so each of the 12 hierarchical references of the bind fails to resolve. No bench
that reaches inside the design can build there, and the configurations were left unchanged.

Two routes remain open. The configuration's ``[[fault]]`` entry plants a patch in a copy of the
project and requires an own command to fail on it, so ``tests/cases/isolation`` with the bound
``masks`` run could be checked inside the sign-off command; this would not count toward the
mutant bars and was not tried. A proof that the mutant changes no port, like the one for mutant
22 below, would answer it as an equivalent mutant.

Mutant 22: the window copy
--------------------------

The mutant is ``tests/cases/mutant22/bin_window_load.patch``. The equivalence tool was tried first
(run lines in the tools folder, ``tools/equiv_mutant22.txt``). On the track unit alone
(run eq22-track, 42 s) it found a difference at ``track_valid[1]`` in frame 18, which is
expected, because its inputs are free and nothing stops a write to the open map's slot. The
same flow on the unpatched copy proved equal in 17 s, so the difference is the mutant's. The
tool can hold an input constant but cannot state the slot rule. On the whole design (run
eq22-mhd) it ended with exit 2 after 17 min 33 s, with no relation found between the registers.

``make mutant22-proof`` then builds a miter with Yosys and sby: the true track unit (with its
FIFO and port) and the patched copy share every input, the gated clocks are the core clock
with free enables taken on the falling edge, the reset is asserted in the first step, and
registers without reset start at zero in both. It assumes the 1.1 slot rule, that the slot of
``next_map`` is not written while that map is open or in the cycle in which it begins. It
asserts that every output and every register except ``bin_window`` agrees, and proves with them
four invariants of the true copy: ``match_valid`` implies ``candidate_valid``, a sweep state
implies an open map, an open map's copy equals its slot, and in the first track cycle after a
map begins there is a candidate without a match or a sweep, so no detection is taken. The two
copies of ``bin_window`` must agree in every later cycle of the open map.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - depth (half cycles)
     - base case
     - induction
   * - m22-bad
     - ``bad_wrong_field.patch``
     - 12
     - FAIL at step 7, 9 s
     - not reached
   * - m22-d12
     - ``bin_window_load.patch``
     - 12
     - pass
     - time-out at 1,500 s
   * - m22-d4
     - ``bin_window_load.patch``
     - 4
     - pass
     - time-out at 900 s
   * - m22-d2
     - ``bin_window_load.patch``
     - 2
     - pass
     - time-out at 600 s
   * - m22-pdr
     - ``bin_window_load.patch``
     - (PDR)
     - time-out at 900 s, at frame 10
     -

m22-d4 is ``make mutant22-proof MUTANT22_TIMEOUT=900``, which ended on ``proof status TIMEOUT,
expected PASS`` and failed, as an undecided proof must. A run at depth 6 was stopped after six
minutes in the induction. Even the one-step induction of m22-d2 timed out, so the cost lies in
the two full copies of the unit in every step rather than in the depth. m22-bad is ``make mutant22-proof-fails``: the wrong copy broke the
``bin_window`` assertion at step 7 and the target passed. The proof of mutant 22 is therefore
not made. The base case shows no difference within six cycles of a reset, which says little.

Before the last two invariants were added, the induction failed in 80 to 90 s on states that
no reset reaches (a copy that differs from its slot while the map is open, and a taken
detection right after the map began with the track clock stopped), which is how they were found.

Mutant 27: the saturation compare
---------------------------------

``make mutant27-check`` runs ``tests/formal/mutant27.py``, which tries the compare of the true
and the mutated sum for every 17-bit pattern::

   sum > 32767 with bit 4 inverted: 131072 sums, 0 differ

``make mutant27-check-fails`` inverts bit 15 instead, and the check fails as it must
(65,536 sums differ, the first at 0). Both take under a second.

Not checked
-----------

Mutant 22 still rests on the argument of the mutants-3 record. The miter's slot rule is assumed
at the track unit's ports and was not itself proved on the sequencer, which would need the bound
of four waiting maps as an invariant of the whole design, so even a passing miter would leave
that step open. The equivalence tool was not run on the whole unpatched design against itself,
so its 1,200 s budget was not shown to be enough for a design without a mutant either. Mutant
103 stays a survivor of the sign-off check, caught only by ``make isolation-fails``, and the
``[[fault]]`` route was not tried. The grade's sign-off mutant check was not rerun. The 1.3
configuration's was (run bench-15-1, with the reset and counter scenes in): 28 of 30 and 19 of
20, with the same three survivors.
