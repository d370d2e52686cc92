eco5-1: release 1.8, the core reset taken off the coefficient memories' pins and t_data
=======================================================================================

Cause. In release 1.7 the registers that drive ``u_coef0`` and ``u_coef1`` (``coef_addr``,
``coef_mask_low``, ``coef_mask_high``, ``coef_men``, ``coef_wen``, ``coef_ren``) and the 64
``t_data`` registers have the asynchronous core reset. Its assertion is timed against no clock
(the functional constraints false-path hold from the reset and bound only its path to the
synchronizer), and the reset tree clears the bits of one bus at different moments. A reset that
lands inside the macro's hold window after a window write (``A_ADDR`` and ``A_BM`` must stay
about 0.85 ns after the edge at slow) can write the half-word into another word, and a reset
just before the host samples the port can hand it a part-cleared report (design review rows
126 and 127). A simulator clears every bit at once, so no bench run can show either.

Fix. ``eco/mhd_eco5.patch``, on the copy with the 1.1 and 1.6 patches (``build/eco5/rtl``),
gives those registers no reset. Their next state during a reset is 0 for the enables, because
the request, the pipeline valid bits and the window state behind it are all cleared, so the
enables still fall at the first clock edge of a reset. The same patch corrects the comment on
the track unit's registered table drop. Synthesis of the copy (``make eco5-synth``,
``g130eco5-synth``, 1.6's script and constraints) maps each freed register to the same
``dfrbp`` with ``RESET_B`` on a tie-high net: 33,085 cells at 8.51 ns and 33,100 at 7.69 ns,
7,030 flops.

Layout. Every kit flop has a reset pin, so the layouts change only in where 78 reset pins
connect. ``flow/spares/reset_plan.py`` compares the two syntheses, finds the 78 registers, and
gives each the nearest of the 1.7 spare inverters (input tied low, output open) with room for
at most eight loads; reset buffers left without loads are retired. ``flow/spares/metal.tcl``
applies the edits (``eco/eco5.tcl``, ``eco/eco5_g130.tcl``).

==================================  ====================  ====================
                                    eco5 (117.5 MHz)      g130eco5 (grade)
==================================  ====================  ====================
registers moved to a high net       78                    78
spare inverters used                13                    15
farthest register from it           209.0 um              234.0 um
reset buffers retired               6                     8
nets touched, rewired               35, 29                36, 28
router violations                   0                     0
nets that differ in the DEF         40, on Metal1 to      37, on Metal1 to
(``wires_changed.py``)              Metal5                Metal5
final DEF md5                       ``b64fd528``          ``b57717da``
own setup report (``*-paths``)      +0.247 ns, as 1.7     +0.241 ns, as 1.7
==================================  ====================  ====================

Each stage took under a minute at 4 threads. The stages, the early sign-off runs and the own
checks below ran on the working build of commit b86d8f3 (the record rows landed in a984969);
``runs/runs.csv`` gives each run's commit, and release-11 rebuilt the same DEFs from a984969.

Excerpt of the pin reset check on the final netlists (``make eco5-pin-resets``,
``eco5-pin-resets-fails``)::

   endpoints 338: 274 at 2 coefficient memories (u_coef0.u_macro, u_coef1.u_macro), 64 at t_data
   registers 110: 0 without a reset pin, 110 with the reset tied off, 0 with an asynchronous reset, 0 held in reset; other drivers 0
   enables 6: 6 cleared in step with the clock; 6124 registers with core_rst_n in their reset's cone
   PASS pin resets: build/flow/eco5/final/mhd.v
   FAIL pin resets: build/flow/metal/final/mhd.v: 78 registers with an asynchronous reset from core_rst_n
        (such as u_seq.coef_addr[0]$_DFFE_PP0P_ clear on RESET_B from net7396 via 11 buffers and
        inverters, gate _32117_ (sg13g2_mux2_1))

Sign-off runs on the working build
----------------------------------

``signoff run signoff/mhd_eco5.toml -j 4 --only frozen,equiv,structure,crossings,electrical,clocks,slack,goals``
(so-eco5-t1) and the same with parasitics for the grade at 3 threads (so-g130eco5-t1)::

                 117.5 MHz (so-eco5-t1)         grade (so-g130eco5-t1)
   structure     PASS 7 of 7                    PASS 7 of 7
   crossings     PASS 5 of 5                    PASS 5 of 5
   equiv         PASS 6 of 6                    PASS 6 of 6
   frozen        PASS 4 of 4                    PASS 4 of 4
   electrical    PASS 19 of 19                  PASS 19 of 19
   slack         PASS 36 of 36                  PASS 36 of 36
   clocks        PASS 16 of 16                  PASS 16 of 16
   parasitics    -                              PASS 3 of 3
   goals         7 of 10; bench, size and power figures not in the run
   setup_slack   +0.32617 ns (goal 0.25)        +0.31498 ns (goal 0.25)
   hold_slack    +0.05737 ns (goal 0.05)        +0.07955 ns (goal 0.05)
   cells added, removed, resized, moved: 0, 0, 0, 0; nets rerouted 40 and 37 (goal 400)

The equivalence check proves each layout equal to its grade's 1.8 synthesis, with each
register's reset; frozen holds the 1.7 base layers, pins, pin order and outline. so-eco5-b1
(``--only lock,design,bench,coverage,mutants``, 4 threads) passed every group on 1.8's RTL,
the mutants in 495 s. so-eco5-g1 (``--only gatesim``, 4 threads beside the other runs) passed 24 of 24 items, the bench on the
synthesized and the final netlist from three random starts and from all ones, in 89 min.

The runs rec-eco5 and rec-g130eco5 (``--record --only
lock,design,size,structure,bench,placement,routing,slack,constrained,exceptions,power``, 3 and
4 threads) passed every group and wrote the 16 main figures of each configuration to
``runs/signoff.csv``. Workload power is 33.0181 mW against 1.7's 33.0179 mW, and 38.5522 mW
against 38.5516 mW in the grade: the new wires.

Own checks on the working build
-------------------------------

own-checks-eco5-1 (``make eco5-own-scripts`` and the rest of ``eco5-own``): 7,030 flops on 8
chains, the 60 spare flops left out; reset from X passes on both netlists, with 858 flops
without a reset (780 in 1.7: the 78 freed registers); idle/full 9.99% and partial/full
55.25%; latest clock sink 2.621 ns; SRAM input hold as in 1.7. The pin reset check passes the
1.8 RTL, synthesis and both final netlists (110 registers at the 338 endpoints, none with an
asynchronous reset, the 6 enables cleared in step with the clock) and fails 1.7's RTL and both
1.7 final netlists on the 78 registers.

Not done
--------

The race that row 128 describes, in the coefficient address register's next-state logic, is
not removed and no run shows it.
