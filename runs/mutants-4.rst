mutants-4: answers to the three survivors, partly
================================================

The sign-off mutant check on the 1.1 function still leaves mutants 22, 27 and 103 (bench-15-1:
28 of 30 and 19 of 20). The design and the draw stay as they are.

Mutant 27, the saturation compare
---------------------------------

``make mutant27-check`` (``tests/formal/mutant27.py``) compares ``sum > 32767`` with the compare
on the sum with bit 4 inverted over every 17-bit sum of two 16-bit values::

   sum > 32767 with bit 4 inverted: 131072 sums, 0 differ

``make mutant27-check-fails`` inverts bit 15 instead, which changes the compare, and the script
fails on it, as it must.

Mutant 22, the window copy loaded every cycle
---------------------------------------------

The equivalence tool was tried first (runs eq22-track and eq22-mhd, excerpts in
``tools/equiv_mutant22.txt``). With the track unit alone and free inputs it finds a difference in
frame 18. Its inputs are free, so the trace may break the held-port rule that keeps an open
map's slot constant; it was not checked against that rule. With the whole design it gave no
answer within its budget. ``make mutant22-proof``
(``tests/formal/mutant22.py``) builds a miter of the true and the mutated track unit with open
tools and tries a bounded check and induction; only a proved pass counts. Its bad input, a copy
of ``CONFIRM_HITS`` in place of ``BIN_WIN`` (``make mutant22-proof-fails``), is found at step 7
of the base case. The proof of the real mutant had not ended when this record was written, so
mutant 22 is not answered by a proof, and no test kills it. The argument of
``runs/mutants-3.rst`` still stands as an argument only.

Mutant 103, a disabled lane's slot load
---------------------------------------

It changes nothing at the ports, since the kit's SRAM model changes ``A_DOUT`` only on a read and
every window read reloads the slots. A trial added the operand isolation assertions
(``tb/mhd_isolation.sv``) to a sign-off run of ``signoff/mhd_eco3.toml`` as an extra bench. The
sign-off command builds the mutant benches on the RTL as Yosys reads it, flattened, so the
bound assertions do not build (run so-mut-1)::

   ERROR mutants      0 of 1 items passed, 42 s
           error run: the bench does not build: %Error: tb/mhd_isolation.sv:55:19: Can't find
           definition of scope/variable: 'g_lane'

So no bench that the sign-off command runs can see this mutant, and it is caught only by ``make
isolation-fails``. The trial was not kept.
