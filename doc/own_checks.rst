Own checks
==========

The sign-off command measures almost everything that the specification asks of the block.
Three short scripts of our own cover the rest: a scan shift through every chain of the
netlist, a four-state simulation in which no control output may be unknown after reset, and
the idle and partial-load power ratios. The scripts are in ``signoff/own``, their make
targets in ``signoff/own/own.mk``, and the simulator and router commands that they use in
``tools/own_sim.mk``.

Every check reads the flow's results and never calls the flow's make targets. It takes the
final database once the flow has written one and the placed database before that, and
copies it, with its SPEF, into ``build/own/final`` (or ``build/own/placed``) first. A flow run
in progress therefore cannot change the netlist between two checks. ``stage.txt`` beside the
copy gives the database's date and digest, and every check prints it. The netlist under test
is written from the copy without fill and decap cells. The synthesized netlist is the one that
the flow placed (``1_2_yosys.v`` of the same results).

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - time
   * - ``check-scan-shift``
     - chain trace and shift simulation of the final (or placed) netlist
     - 10 s
   * - ``check-reset-x``
     - reset simulation of the synthesized netlist and of the final (or placed) one
     - 20 s
   * - ``check-power-ratios``
     - three bench runs in full, three activity runs and three power reports
     - 20 min
   * - ``check-scan-shift-fails``, ``check-reset-x-fails``, ``check-power-ratios-fails``
     - the same check on its bad input under ``tests/cases``, passing only when the check fails
     - seconds

``OWN_CHECKS`` lists the three checks for ``make signoff``, and ``own-checks`` and
``own-checks-fail`` run all of them. Simulations use at most ``OWN_THREADS`` (4) threads
and run one after another.

For release 1.1, ``make eco1-own`` runs the same three scripts on the ECO's final database
(flow variant ``eco1``, results in ``build/own-eco1``), with the SRAM lead and hold report,
the clock report and the hand-off views with their read-back, all writing under the build's
``eco1`` folder. On the ECO of run eco1-2 (run own-checks-eco1-1, 14 min at 3 threads) every
one passed: 7,036 flops on 8 chains with 128 bits through each, no X after reset, idle/full
10.71% and partial/full 55.61%, insertion 2.279 ns latest.

Release 1.2 has ``make eco2-own`` in the same form, on flow variant ``eco2`` with results in
``build/own-eco2``, and ``make signoff`` runs it after the sign-off command. On the power
recovery of run eco2-1 (run own-checks-eco2-1, 21 min at 4 threads, with a sign-off run beside
it) every one passed: the same 8 chains, no X after reset, idle/full 9.91% and partial/full
55.21% (2.524, 14.059 and 25.463 mW), insertion 2.494 ns latest. ``make power-split`` splits
the full-load figure by cell class and unit (``runs/power-1.rst``). ``make signoff`` from a
clean checkout ran the same checks on its own rebuild of 1.2 (run own-checks-eco2-2 in
signoff-5) and every figure came out the same.

Release 1.3 has ``make eco3-own``, on flow variant ``eco3`` with results in
``build/own-eco3``, and ``make signoff`` runs it after the sign-off command. Its timing checks
read the kit's Liberty 0.1.4 and sign-off's parasitics, which ``flow/extract.tcl`` writes from
the final database into the build's ``eco3/parasitics`` folder: the technology LEF's via
resistances, and the nominal extraction's capacitance scaled by 1.12 at slow and 0.88 at
fast. The checks of 1.0 to 1.2 read the flow's final SPEF, whose via resistances are ten
times lower, and the platform's 0.1.3; on the 1.2 database that read the latest clock
0.154 ns early (2.494 against 2.648 ns, run lib-1), so their insertion figures are low by
about that much. The SRAM report, the clock report and the hand-off views of 1.3 all use the
extracted files; the scan, reset and power scripts are those of 1.0 (power already read the
kit's typical 0.1.4 file). On the 1.3 database of run eco3-1 (run own-checks-eco3-1, in the
working checkout) every check passed: 7,036 flops on 8 chains with 128 bits through each, no
X after reset on either netlist, idle/full 10.00% and partial/full 55.25% (2.553, 14.112 and
25.540 mW), insertion 2.624 ns latest and 2.460 ns mean over the ``core_clk`` registers, SRAM
input hold +0.110 ns at fast and +0.321 ns at slow (both ``u_track``), and the views built and
read back. ``make signoff`` from a clean checkout ran the same checks on its own rebuild of
1.3 (run own-checks-eco3-2 in signoff-6, 8 min) and every figure came out the same.

A check that cannot run fails. That covers a missing database, SPEF or report, a netlist
that the tracer cannot read, a simulation that crashes or runs past 30 minutes, a bench run
that fails, an activity run that stops before the end of its window, and a report row that
cannot be parsed.

Scan shift
----------

``scan_chains.py`` derives the chains from the netlist alone. From ``scan_in[i]`` it follows
the net through buffers, delay cells and inverters to the one scan data pin (``SCD``) that it
reaches, then goes on from that flop's ``Q`` until it reaches ``scan_out[i]``. A fork, a loop,
a dead end or the wrong port fails the check, and so does a flop that is on no chain or is
not a scan flop. The length of each chain, and whether it inverts, go to the testbench as
plusargs.

``scan_shift_tb.sv`` holds the block in shift mode from time zero: ``scan_en`` and
``test_mode`` high, both resets inactive, and both clocks at 25 MHz in phase, since no chain
crosses between them. Each chain gets 64 bits of ``0011`` repeated and then 64 random bits,
one bit at each falling edge, which the first flop takes at the next rising edge. At falling
edge *m*, ``scan_out[i]`` must show bit *m* - *L*\ :sub:`i`, where *L*\ :sub:`i` is the
traced length. A chain one flop shorter or longer than traced gives wrong bits, because
``0011`` shifted by one never matches itself and the random bits tell apart shifts by four.
The netlist starts from X, so a flop that fails to take its scan data also shows as an X at
the port.

We run the simulator with the kit's own cell and SRAM models in four states, without their
specify blocks and without an added clock-to-output delay. Every flop of the final netlist is
clocked from the clock tree, and through the tree and the clock gates the simulator shifts
every chain at exactly the traced length. The same run with chain 0 given one flop too few
reports 63 wrong bits of 128, and 64 with one too many, so the order of events behind the tree
hides no lost or extra bit. We chose it over Verilator with cells read from Liberty because it
needs no cell library of our own and keeps the X that an unloaded flop leaves.

Spare cells (release 1.7). A spare flop is named with the prefix ``spare_`` and has its clock,
reset and every input tied low by a tie cell; it belongs on no chain. The tracer leaves out
exactly those flops, a flop named ``spare_`` whose clock pin is on a tie cell's net or a
constant, and prints how many it left out; every other flop must still be on a chain.
``make spares-scan-fails`` puts one spare flop of the 117.5 MHz base on a clock net and
passes only because the check then fails (``1 flops on no chain``). The reset check counts a
spare flop whose reset a tie-low cell holds as held at 0, and says how many.

The shift is simulated without delays, so hold in shift mode is left to the sign-off timing
of the ``shift`` mode. Capture is not tested, and the tracer does not check the clock domain
of each chain, which the flow's placement checks do.

Reset from X
------------

``reset_x_tb.sv`` starts the netlist from X with both clocks at their functional rates
(``pclk`` 3.3 ns behind ``core_clk``), ``scan_en`` and ``test_mode`` low and every input idle.
At 40 ns both resets go low for 200 ns, longer than the specified minimum of either, and rise
together. Twenty ``pclk`` cycles later the testbench reads ``CTRL`` and ``STATUS`` over APB,
and the run ends at 4 us, about 440 core cycles after the release.

From the release on, ``t_valid`` is sampled at every falling edge of ``core_clk``,
``apb_pready`` and ``apb_pslverr`` at every falling edge of ``pclk``, and ``apb_prdata``
whenever ``apb_pready`` ends a read. Any X fails, and so does a read that never completes.
``t_data`` is left out because it is defined only with ``t_valid``, and ``scan_out`` because
it carries the last flop of each chain, which is defined in shift mode only. Several chains
end on flops without a reset (``u_seq.coef_word``, for example), so ``scan_out`` is X in
functional mode after reset, as expected.

The stronger check counts flops. The simulator records the last microsecond of the run as
activity, and ``reset_x.py`` marks a flop as having a reset when its ``RESET_B`` pin traces
back, through buffers and inverters, to anything but a tie-high cell, or a tie-low cell behind
an odd number of inverters (a spare inverter on a tie net, which is how the 1.8 layouts hold a
freed reset pin high). Such a flop fails the check if its ``Q`` or ``Q_N`` spent any time at X
in that window. The flops without a reset are data registers whose contents are used only
behind a valid or a handshake:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - registers
   * - ``u_integrate``
     - 288
     - ``stored_low``, ``stored_high``, ``bank_din``
   * - ``u_seq``
     - 160
     - ``coef_word``, ``coef_din``
   * - ``u_echo_read``
     - 96
     - ``word``, ``din_reg``
   * - ``u_ingest``
     - 96
     - ``slot_data``
   * - ``u_apb``
     - 76
     - crossing hold registers ``hold_addr``, ``hold_wdata``, ``hold_write``, ``rdata_hold``,
       ``error_hold``
   * - ``u_track_unit``
     - 64
     - ``memory_word``

In release 1.8 ``u_seq`` has 174 (``coef_addr``, ``coef_mask_low``, ``coef_mask_high``,
``coef_men``, ``coef_wen`` and ``coef_ren`` as well) and ``u_track_unit`` 128 (``t_data`` as
well), 858 in all (own-checks-eco5-1).

Pin resets
----------

From release 1.8, no register that drives a coefficient memory's ``A_ADDR``, ``A_BM``,
``A_DIN``, ``A_MEN``, ``A_WEN`` or ``A_REN`` pin, or a bit of ``t_data``, may have the
asynchronous core reset (design review rows 126 and 127). ``signoff/own/pin_resets.py`` reads
a netlist that yosys writes as JSON, either the RTL (elaborated, flattened and mapped to
single-bit gates) or a gate netlist with the kit's Liberty. From each of those 338 endpoints it
traces back through buffers, delay cells and inverters to the driving register, which must
exist, and evaluates the register's reset pin in three-valued logic with the Liberty functions.
It fails a register whose reset is not a constant that never asserts. For the six enables it
also evaluates the next state with every register that the core reset clears at its reset
value, ``core_rst_n``, ``scan_en`` and ``test_mode`` low and everything else X, and fails one
whose next state is not 0: that is what makes an enable fall in step with the clock. A netlist
that cannot be read, a missing memory or port bit, or a cell without a function fails as well.

``make pin-resets-rtl`` runs it on 1.8's patched RTL and ``pin-resets-rtl-fails`` on 1.7's,
where it must find the 78 registers with the core reset; both are in CI and take about 15 s.
``make eco5-pin-resets`` and ``g130eco5-pin-resets`` run it on the final netlists, and the
``-fails`` targets on the 1.7 netlists. A spare inverter on a tie-low net counts as a constant 1.
The check does not look at clocks: an enable register whose clock were gated off during reset
would still pass. Nor does it look at where a register's next state comes from outside reset: in
the cycle in which a coefficient-window write issues, the pin registers' next state comes from
the window request and the crossing's copy of the access, which the core reset clears
asynchronously, and the check passes them (design review row 129; ``make eco5-reset-window``
reports when a reset can give those registers a mix of next states, and that the coefficient
clock gate has closed before the edge that would write it).

Power ratios
------------

The bench's ``idle``, ``partial`` and ``workload`` runs each go twice through the simulator
on the netlist under test. The first run is complete. It must end with ``BENCH PASS`` and
gives the steady-state window from its ``FIGURE power_start_ns`` and ``power_end_ns`` lines.
The second records the activity of every net over that window alone and stops at its end.
All three runs print the same window, 464,617 to 864,587 ns, which is 400 us or two
interpulse periods, so the whole window is used and none had to be shortened. An activity
run takes about four minutes.

The simulator writes activity by net, while power analysis reads it by pin, so
``pin_activity.py`` moves each net's figures to the cell pin or input port that drives it.
Load pins take their activity from the driver. A clock pin keeps its annotated activity too,
so a closed clock gate counts as closed rather than as a running clock. The check fails if
more than 1% of the driven nets have no activity.

``power.tcl`` reads the typical libraries (1.2 V, 25 C) of the cells and the three SRAMs, the
copied database, the functional constraints and the extracted SPEF, then the pin activity, and
reports power. For a placed database, which has no SPEF, it estimates wires from placement and
says so. ``power_ratios.py`` takes the macros off each total, checks that the three windows are
equal, divides idle and partial by full load and judges them against the specification's
limits (Power states). It writes ``build/own/power/ratios.txt`` and prints a line per figure.

Activity comes from a simulation without delays, so glitches are not counted. That mostly
lowers the combinational power at full load, which makes both ratios slightly pessimistic.
Only the typical corner is reported. A placed netlist has no clock tree, and its figures leave
the tree out. The tree toggles in idle as well, so a ratio from a placed netlist is not a
measurement of the block.

Results
-------

The figures below are from run own-checks-3, the own checks of ``make signoff`` on a clean
checkout of commit b392853 (final database of route-10, sha1 ``d1aabcd230cc``, ``LANES`` = 7),
and the synthesized netlist that it was placed from.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - scan shift
     - chains 0 to 5 of 993 flops, chain 6 of 987, chain 7 (``pclk``) of 91; 7,036 of 7,036 flops
       on a chain; 128 bits through each, none wrong
     - pass
   * - reset from X, synthesized
     - no X on ``t_valid``, ``apb_pready`` or ``apb_pslverr``; ``CTRL`` read 0x00037F00;
       0 of 6,256 flops with a reset X; 780 flops without a reset
     - pass
   * - reset from X, final
     - the same figures
     - pass
   * - power, idle
     - 2.880 mW of standard cells (total 2.882, macros 0.002)
     -
   * - power, partial
     - 14.958 mW (total 15.937, macros 0.979)
     -
   * - power, full load
     - 26.901 mW (total 31.744, macros 4.843)
     -
   * - idle / full
     - 10.70% (limit 15%)
     - pass
   * - partial / full
     - 55.60% (limit 60%)
     - pass

The idle figure fell from 14.98% on route-6 (own-checks-1) when the track unit's detection
FIFO moved from the free clock to the integration clock (``runs/route-8.rst``).

Each bad input failed its check, as it must:

.. list-table::
   :header-rows: 1

   * - bad input
     - fault
     - how the check failed
   * - ``tests/cases/scan_shift/sce_tied_low.v``
     - two flops a chain, the scan enable of ``chain3_second`` tied low
     - chains traced, then 65 wrong bits on chain 3 in simulation
   * - ``tests/cases/reset_x/t_valid_no_reset.v``
     - ``t_valid`` from a flop without a reset that holds its value, and a reset flop loading
       from a flop without one
     - 442 X samples of ``t_valid``, and 1 flop with a reset X after reset
   * - ``tests/cases/power_ratios/over_limit``
     - reports with idle at 19% of full load
     - idle/full 19.0% above 15%
   * - ``tests/cases/power_ratios/truncated``
     - a full-load report cut off before its ``Macro`` and ``Total`` rows
     - the report could not be read

Not run: the ratios at any corner but the typical one, and any activity with delays. The
figures above hold for the database named here only.

130 MHz grade
-------------

The grade runs the same three scripts on its own final database, at its own period and
constraints (``make g130-own-scripts``: ``OWN_PERIOD_NS=7.69`` and
``OWN_FUNC_SDC=constraints/g130/func.sdc``, into ``build/own-g130``), and three reports and
comparisons of its own.

Its power ratios play the runs timed for 7.69 ns (``OWN_POWER_SUFFIX=_130``: ``idle_130``,
``partial_130`` and ``workload_130``, with a pulse every 26,008 cycles and a sample every 65
cycles), so that full load is the specification's 2 MSPS and 200 us at the grade's clock. The
runs of the 1.1 cycle counts would make it 10.6% denser in time. ``make
g130-power-cycle-counts`` still gives the ratios on those runs. The grade's sign-off bench
stays on the 1.1 cycle counts, because it plays the same twelve runs as 1.3 and its
``power_mw`` goal of 39.4 mW was set on them.

The grade's reports and comparisons:

* ``make g130-clock-branches`` (``flow/clock_branches.tcl``) gives, at slow and at fast on
  sign-off's parasitics, the mean clock arrival of each root-gated branch, of the free clock
  and of the registers behind the sample and track ports, against the mean over all
  ``core_clk`` register leaves. It stops with an error when a register's clock leads to
  neither a root gate nor the port. ``make eco3-clock-branches`` gives the same for 1.3.
* ``make g130-views-compare`` compares the grade's abstract with 1.3's
  (``flow/views/compare_lef.py``): outline, class, symmetry, every pin's direction, use,
  layers and shapes, and the order of the pins must be equal, and only antenna figures may
  differ. ``make compare-lef-fails`` moves one pin of ``tests/cases/compare_lef/grade.lef`` by
  2.1 um and checks that the comparison fails.
* ``make g130-constraints`` checks that the grade's constraints differ from 1.3's only in
  the core period and the APB to core bound; ``make g130-constraints-fails`` changes the track
  output budget in a copy and checks that the comparison fails.

Results of the grade's final database (run own-checks-g130-2, database of run g130-2; the
timed power runs from run power-g130-2 on the same database, sha1 ``17b68af60167``):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - scan shift
     - chains 0 to 5 of 993 flops, chain 6 of 987, chain 7 (``pclk``) of 91; 7,036 of 7,036 flops
       on a chain; 128 bits through each, none wrong
     - pass
   * - reset from X, synthesized and final
     - no X on ``t_valid``, ``apb_pready`` or ``apb_pslverr``; 0 of 6,256 flops with a reset X;
       780 flops without a reset
     - pass
   * - power at 7.69 ns, timed runs (power-g130-2)
     - idle 3.090 mW, partial 15.395 mW, full load 27.552 mW of standard cells (macros 4.159 mW),
       400.003 us window
     - full load under 31.0 mW
   * - idle / full, partial / full, timed runs (power-g130-2)
     - 11.21% (limit 15%, margin 14.0%), 55.88% (limit 60%, margin 59.0%); ``PULSE_CYCLES``
       16,407 (23,500)
     - pass
   * - power at 7.69 ns, 1.1 cycle counts
     - idle 3.090 mW, partial 16.699 mW, full load 30.153 mW (macros 5.358 mW), 361.430 us
       window; idle/full 10.25%, partial/full 55.38%
     - pass
   * - clock insertion
     - latest 2.470 ns at slow with the derate, limit 2.7 ns
     - pass
   * - SRAM input hold
     - +0.245 ns at fast (``u_coef0``), +0.779 ns at slow (``u_coef1``)
     - pass
   * - abstract against 1.3
     - 197 pins, equal for a drop-in; 69 pins with other antenna figures
     - pass
