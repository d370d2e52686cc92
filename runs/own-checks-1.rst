Own checks on route-6
=====================

Command: ``make own-checks`` (scan shift, reset from X, power ratios) on the final database of
route-6 (written 2026-12-23 01:34:16, sha1 46af78e8d9a6), the database that sign-off run
signoff-1 judged. All three pass. The power check takes 20 minutes, most of it in the three
gate-level bench runs.

Scan shift, with chains traced from the netlist::

   chain 0: 978 flops ... chain 5: 978 flops, chain 6: 977 flops, chain 7: 91 flops
   6936 of 6936 flops on the chains
   chain 0 to 7: 128 bits shifted through, 0 wrong

Reset from X passed on the synthesized and the final netlist: no control output unknown after
both resets, and no flop with a reset left unknown.

Power at the typical corner with the final SPEF, over 464,617 to 864,587 ns of each run::

   power_idle_mw 4.107  standard cells (total 4.109, macros 0.002)
   power_partial_mw 15.828  standard cells (total 16.808, macros 0.979)
   power_full_mw 27.408  standard cells (total 32.251, macros 4.843)
   ratio_idle_full 0.1498  limit 0.15  PASS
   ratio_partial_full 0.5775  limit 0.60  PASS

The idle ratio passes by 0.02 points. An earlier database (00:38, before the clock tree was
rebuilt for the SRAM taps) gave 13.8%, and the placed netlist without a tree about 5.8%, so
most idle power is the free-running part of the clock tree: the trunk to the root gates and
the leaves of the units on the free clock (ingest, sequencer, echo read, register file and
crossing).
Any change of the tree moves this figure, and it must be measured again on each final
database. Activity comes from runs without cell delays, so glitch power is left out of all
three figures.
