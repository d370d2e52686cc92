metal-1: the metal-only ECOs of release 1.7, attempt by attempt
================================================================

Each attempt is one set of edits (``eco/metal.tcl``, ``eco/metal_g130.tcl`` as they stood)
applied by ``flow/spares/metal.tcl`` to a base of ``runs/spares-1.rst``, then the parasitics
of ``flow/extract.tcl`` and ``flow/spares/paths.tcl`` at slow (``make metal-paths``,
``g130metal-paths``, or the same three scripts by hand into a scratch folder for g130metal-5
and -6). The figures are the own setup slack at slow, which reads about 80 ps below the sign-off
command's (``runs/spares-1.rst``); 1.6 starts at +0.084 ns (sign-off +0.166 ns) and the grade
at -0.018 ns (sign-off +0.059 ns). The bar is +0.25 ns at sign-off, about +0.17 ns here.

117.5 MHz
---------

===========  ========  ==============================================================  ==============================
run          base      edits                                                           own setup at slow
===========  ========  ==============================================================  ==============================
g130metal-1  spares-3  the chain's last node ``g130eco1_net_688`` computed again: 21   -0.071 ns: the path moved to
                       literals and the late net in four levels of spare gates, and    the term of track 62; the
                       ``g130eco1_cell_339`` tied; the ``t_valid`` branch buffered     tree's loads on the late nets
                                                                                       slowed the chain
g130metal-2  spares-4  g130metal-1, a spare buf_4 between ``g130eco1_cell_602`` and    gate ``_298`` +0.18, but
                       the gate, and both side loads of ``481`` behind a spare buf_2   ``_428`` +0.12 ns behind the
                                                                                       side buffer
g130metal-3  spares-4  no tree; the gate buffer, and only ``673`` behind the buffer    +0.131 ns (``_298``)
g130metal-4  spares-4  g130metal-3 with the tree joined after ``g130eco1_cell_320``    +0.018 ns: the extra load on
                       instead of on the late nets                                     ``g130eco1_net_658`` and the
                                                                                       reroute cost more than the
                                                                                       tree gained
g130metal-5  spares-6  g130metal-1's tree, the gate buffer, and a spare nand2 beside   +0.176 ns
                       ``481`` with its inputs, which takes both side loads
g130metal-6  spares-6  g130metal-5 without the tree                                    +0.241 ns (``_298`` +0.24,
                                                                                       ``_428`` +0.29)
===========  ========  ==============================================================  ==============================

``make g130metal-paths`` on the final base with g130metal-6's edits in ``eco/metal_g130.tcl``
gives the same +0.241 ns. The select set beside the grade's cone stays unused: every tree that
recomputes a chain node loads nets that are themselves late, and the grade's chain feeds a
select term from every node, so no one node carries the whole path.

Both final edits touch 11 nets each and add, remove, move or resize no cell (the script
checks); the router reports 0 violations after each. The spares used:

* 117.5 MHz: ``spare_sel_14_nor2b_1``, ``spare_tl0_01_buf_2``, ``spare_tl2_01_buf_2``, and one
  input tied on a spare tie cell (``eco4_cell_619/C1``);
* grade: ``spare_tl1_00_buf_4``, ``spare_tl0_03_nand2_1``, ``spare_near_00_buf_2``.

Early sign-off groups on the final edits (runs so-metal-t1, so-g130metal-t1)
----------------------------------------------------------------------------

``signoff run signoff/mhd_metal.toml -j 3 --only frozen,equiv,slack,electrical,clocks,goals
--out build/so-metal-t1``, and the same for ``signoff/mhd_g130_metal.toml``::

                 117.5 MHz (so-metal-t1)        grade (so-g130metal-t1)
   frozen        PASS 4 of 4                    PASS 4 of 4
   equiv         PASS 6 of 6                    PASS 6 of 6
   electrical    PASS 19 of 19                  PASS 19 of 19
   slack         PASS 36 of 36                  PASS 36 of 36
   clocks        PASS 16 of 16                  PASS 16 of 16
   goals         7 of 10; bench, size and power figures not in the run
   setup_slack   +0.32617 ns (goal 0.25)        +0.31498 ns (goal 0.25)
   hold_slack    +0.05737 ns (goal 0.05)        +0.07955 ns (goal 0.05)
   cells added, removed, resized, moved: 0, 0, 0, 0; nets rerouted 11 and 11 (goal 400)

Frozen keeps the base layers (the same cells in the same places, fill too), pins, pin order
and outline against each base's final DEF, and the equivalence check proves each result
against 1.6's patched synthesis. Setup at slow gained 0.161 ns (1.6's +0.166 ns) and 0.256 ns
(the grade's +0.059 ns).

The tie net of the grade's base (g130metal-8, g130metal-9)
----------------------------------------------------------

Release-9's run g130metal-r17 failed parasitics on ``spare_c25_tie2_net``, a tie net of the
base that the sign-off command reads open (``runs/spares-1.rst``). g130metal-8 added
``metal_reroute spare_c25_tie2_net`` to g130metal-7's edits: 12 nets touched, and
``signoff run signoff/mhd_g130_metal.toml --only parasitics`` (so-g130metal-t3) passes at all
three corners. The fix belongs in the base, so the base stage now routes the net again
(spares-7) and the metal-only edits are g130metal-7's again; on spares-7 they give
g130metal-9, the grade's 1.7 (final DEF md5 ``8f5bb740``), in which the OpenROAD read-back of
the DEF connects the net.
