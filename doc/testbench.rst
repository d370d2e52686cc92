Testbench runs
==============

The testbench (``tb/mhd_tb.sv``) plays one generated case a run against the
reference model's expected reports and register values. Several scenes share
a run behind a core reset, since the sign-off command allows twelve runs.
Release 1.1's bench (``eco/design.json``) takes ``stall``, ``tracks`` and ``resets`` from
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
     - coefficient window written and read with every root gate closed; track-table reads in idle; track-window and ``STATUS`` reads in every state of the track unit, and the cycle in which ``t_valid`` rises after a map that ends with the unit idle (scene ``reads``); the sweep start after a last detection at gate 255 (``sweep_last_slot``, ``sweep_last_slot_32``), reads around the map end and the sweep end (``sweep_reads``), a map end behind a held port and a sweep that ends in E - 1 or E (``held_map_end``), a core reset around a map end (``reset_at_end``), ``DROPS`` read against a range around double drops (``drops_double``)
     - 1, 34, 101 to 105, 107 to 109, 112
   * - ``errors``
     - reset values, unmapped, read-only and out-of-range accesses, protected writes while enabled and while the last pulse drains
     - 14, 16
   * - ``stall``
     - ``t_ready`` low across a pair and over four maps, then random; the FIFO full behind a held port and released at six points of a burst; in release 1.1 also the port held for 3, 4 and 5 further pairs, a sweep that frees a slot in the cycle a second pulse could start, at offsets -3 to +3, and ``STATUS`` and the track window read while four maps wait
     - 1, 18, 20, 24, 27, 30 to 34, 37, 38
   * - ``resets``
     - both resets at minimum length from a random start, alone and together in mid-traffic, in every ``pclk`` cycle of a transfer at two offsets, and an access on the first ``pclk`` edge after each; a core reset while a complete pulse waits for the bank; ``presetn`` inside a 2 us core reset; a core reset that meets a pulse drop; the first pulse after a placed ``CTRL`` write; a core reset after a double drop (``reset_drop``); in release 1.1 also a core reset with a second pulse held and a first pulse behind it, and a second pulse held past 65,535 cycles
     - 2, 9, 17, 41, 84, 86, 89, 91, 94, 95, 114
   * - ``masks``
     - lane, pass and threshold fields changed between pairs; one pass; lane mask 0xFB; ``THRESH`` written two cycles and one cycle before the shadow copy and in its cycle (scene ``shadow_copy``)
     - 3, 4, 8, 28, 87
   * - ``function``
     - straddling, strong and weak echoes, a track that ends, a blank pair, pairs at and past ``PAIR_GAP``, short and overrun pulses, enable cleared mid-pulse, saturation
     - 4, 5, 14, 19, 20
   * - ``codes``
     - ``CODE_LEN`` 8, 9 and 32; the FIFO filled by an echo in every bin at ``CODE_LEN`` 8 and 16, drops, detection counts and reports as the timed model gives them; samples 4 cycles apart inside the processing of the pulse before at ``CODE_LEN`` 32 and 9, with ``STATUS`` read after each second pulse (scenes ``spacing_32`` and ``spacing_9``); ``DROPS`` read against a range in a burst of drops (scene ``drops_burst``) and right after full-FIFO and no-free-track drops at spread ``pclk`` phases (scenes ``drops_next`` and ``drops_table``)
     - 7, 35, 39, 92, 93, 99
   * - ``tracks``
     - 59 valid tracks, a strong echo over a pass with no detection lost, then a full table; a map that has begun when the map four later rewrites its parameter slot (in 1.1 that pulse is held)
     - 15, 20, 22, 25, 27, 36
   * - ``limits``
     - track parameters changed while the last detections of a map arrive after the next pair's copy, including a map with detections only at gate 255; 130 pulses; totals near saturation; ``DROPS.PULSES`` and ``DROPS.DETECTIONS`` past their wrap
     - per-map track parameters, 40

The 130 MHz grade runs the same twelve runs at 7.69 ns (``flow/g130/design.json``). The bench
counts cycles, so at that clock its samples come 10.6% faster and its pulses 10.6% closer
in time than at 117.5 MHz.

Resets
------

The requirements ask for each reset alone in mid-traffic, an access in the first cycle after
each reset ends, both resets at their minimum length alone and together from a random start
state, and resets in each cycle of a transfer between the clocks. The table gives the run and
scene that cover each. Step n of the scene at position k of a run prints as step 100k + n, so
``reset_traffic`` step 4 is step 104 of the ``resets`` run, ``held_reset`` step 2 is step 202
of release 1.1's. The minimum lengths are the specification's (160 ns for ``core_rst_n``,
80 ns for ``presetn``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - test
     - run ``resets``: scene, step and what the reset meets
   * - ``core_rst_n`` alone in mid-traffic
     - ``resets`` 1 (2 us, a second pulse received while the first is processed) and 5
       (300 ns, a second pulse processed); ``reset_traffic`` 1 (minimum length, two reports on
       the held track port, a map waiting for its sweep, a second pulse being received);
       ``reset_traffic`` 6 (minimum length at cycle 3,500, a complete second pulse waiting for
       the bank that its first pulse holds with both passes at ``CODE_LEN`` 8);
       release 1.1 ``held_reset`` 2 (minimum length, four maps waiting, a second pulse held and
       a first pulse behind it)
   * - ``presetn`` alone in mid-traffic
     - ``resets`` 3 (260 ns, a pair in flight and a read on the bus); ``reset_traffic`` 2
       (minimum length, a pair processed with reports flowing, a read cut)
   * - access right after ``core_rst_n``
     - ``resets`` 1, 5, 6 and 9 place the setup phase on the first ``pclk`` edge after the core
       has left reset (edge 1 or 2 after the rise) and allow either outcome;
       ``reset_traffic`` 3, 4 and 5 and ``held_reset`` 2 place it on edge 1 (either outcome),
       ``reset_traffic`` 1, 4, 5, 6 and 7 on edge 4, where it must be carried out. ``resets`` 5
       and ``held_reset`` 2 put a sample with ``s_start`` on the third ``core_clk`` edge, which
       can only be seen to begin nothing, because the reset has cleared ``CTRL.ENABLE``
   * - access right after ``presetn``
     - ``resets`` 3, 4, 7 and 8 on edge 2 after the rise, ``reset_traffic`` 2 and 5 on edge 1;
       each must be carried out with its own data
   * - access right after ``presetn`` while ``core_rst_n`` is low
     - ``reset_traffic`` 7: ``core_rst_n`` held 2 us, ``presetn`` at its minimum length from
       960 ns after it falls. A read on edge 1 after ``presetn`` rises and the write after it
       must end with ``apb_pslverr``. A write and read on edge 4 after the core's release give
       their own data, and the refused write has changed nothing
   * - both at minimum length from a random start
     - the power-on reset of ``resets``, from a random initial state (``+verilator+rand+reset+2``
       with the simulator's seed 5 here, three random starts and all ones in gate-level
       simulation); only some seeds serve, see below
   * - each alone at minimum length
     - ``core_rst_n``: ``resets`` 6 (idle core), ``reset_traffic`` 1, 4, 5 and 6,
       ``held_reset`` 2; ``presetn``: ``resets`` 4, 7 and 8 (idle core), ``reset_traffic`` 2
       and 5
   * - both together at minimum length
     - ``resets`` 9 (every ``pclk`` cycle of a write, and skewed in either order);
       ``reset_traffic`` 3 (a pair processed), 4 (every ``pclk`` cycle of a register read) and 5
       (every cycle of a coefficient-window write and read and of a track-window read)
   * - a core reset that meets a drop
     - ``reset_traffic`` 9: after a pair, a train of single samples 4 cycles apart that each
       begin a pulse and drop the one before, with ``core_rst_n`` at its minimum length from
       1 ns after the edge of a sample and of each of the 3 cycles after it (one train each).
       ``DROPS``, ``COUNTS`` and ``PULSE_CYCLES`` read 0 right after the reset and ``DROPS``
       again after the train, and ``PULSE_CYCLES`` reads between 2,048 and 4,095 in both fields
       before the first train
   * - first pulse after the ``CTRL`` write
     - ``reset_traffic`` 10, see Placed writes
   * - in each cycle of a transfer
     - ``presetn``: ``resets`` 4 (track-window read, edges 0 to 13), 7 (register write, edges 0
       to 11, and around the core's accept) and 8 (coefficient-window write, edges 0 to 15),
       ``reset_traffic`` 5 (register read, edges 0 to 13; coefficient-window read, edges 0 to
       15). ``core_rst_n``: ``resets`` 6 (register write, edges 0 to 11), ``reset_traffic`` 4
       (register read, edges 0 to 13; coefficient-window and track-window read, edges 0 to 15)
       and 5 (coefficient-window write, edges 0 to 15). Both: ``resets`` 9 (register write),
       ``reset_traffic`` 4 (register read) and 5 (coefficient-window write and read,
       track-window read, edges 0 to 15)

A random start in the simulator is two-state, and an asynchronous reset acts there only on a
falling edge. When the simulator starts the output of a reset synchronizer at 0, that net never
falls, and a flop that no clock edge reaches during the reset (behind a clock gate that starts
closed, for example) keeps its random value through the whole power-on reset. Silicon holds such a flop by the level. Of the simulator seeds 1 to 30, 9
fail the ``resets`` run on main's bench this way (``NOISE_FLOOR`` read at a random value, or
``t_valid`` high in reset), and all 30 pass when a probe outside the repository forces one
falling edge on both synchronized resets (run rst-seeds-1). So the run's seed 5 is one that
starts those nets at 1, and the claim of a random start rests on it and on the own four-state
reset check, which starts every flop at X (design review row 100).

A read that meets a core reset must end with ``apb_pslverr`` or give the value from before the
reset, never the reset value, because the minimum length lets the APB side withdraw its request
before the core can accept it again. A coefficient-window write that meets a core reset may take
effect whether or not it ends with ``apb_pslverr`` (the specification's Resets section), so
``reset_traffic`` 5 reads the word back as either its old or its new value, and a neighbouring
word of the same memory for its own data. In ``reset_traffic`` 4 and 5 each ``core_rst_n``
reset, alone or with ``presetn``, falls at two random offsets within each ``pclk`` cycle, one in
the first half (0.5 to 10 ns after the edge) and one in the second (10 to 19.5 ns). After every core reset the scenes read the cleared
registers and then process a fresh pair, whose first pulse must not pair with a pulse from before
the reset and whose map is map 0.

Not covered: a reset alone from the power-up random state, since both resets are asserted from
time zero and a domain whose reset is never asserted has no defined state; an access placed on
edge 2 or 3 after ``core_rst_n`` rises, which only the clock phase gives in ``resets`` 1, 5, 6
and 9. Every track-window read that meets a core reset in ``reset_traffic`` 4 and 5, apart
from the first, finds its track invalid, so only its completion is checked, not its value.

A coefficient-window request issues in the cycle in which it rises and never waits behind a
running pulse. A scene plays only some input sequences, so ``make window-wait-proof`` proves it on release
1.8's RTL: the register file and the sequencer are joined as in the top, every other input and
the core reset are free, and k-induction shows that a request that meets an idle window finds
``running`` and ``pipe_valid[1]`` clear, with covers that reach both. ``make
window-wait-proof-fails`` gives the proof a register file that ignores ``STATUS.BUSY`` and
passes only when the proof finds a counterexample (design review row 128). What an
asynchronous core reset does in the cycle in which the request issues is beyond the simulator,
which clears every bit at once; ``make eco5-reset-window`` measures it on the layout instead,
with the time at which the reset closes the coefficient clock gate (rows 129 and 130).

``make resets-fails`` plays ``tests/cases/resets_fails``, the ``reset_traffic`` scene with one
wrong expectation for each kind of check of steps 5 to 7, ``DROPS`` read 1 after the first reset of
step 9, and the ``CTRL`` write of step 10 placed four cycles late (written by ``python3
model/scenes_resets.py``). It passes only when all ten fail, after the true ``resets`` run has
passed.

Placed writes
-------------

Two rules of the specification hang on the core cycle of a register write: the shadow copy takes
a shadowed field's old value when the write falls in the cycle of the copy, and ``CTRL.ENABLE``
decides whether a start sample begins a pulse. The ``place`` command (op 15) lets a scene put a
write on a given core cycle W. The bench computes, from both clock periods, the time half a core
period before the third core edge ahead of cycle W, stretches the low phase of one ``pclk`` cycle
so that E2 of the next access falls exactly there, and starts the access at once. By Crossing
timing the core then carries the write out in W or W + 1, at either clock. The stretch is below
one ``pclk`` period and comes before the setup phase, so it only ever lengthens one ``pclk``
cycle. The bench checks that the setup phase is sampled at the computed time and prints where E2
fell.

The ``shadow_copy`` scene of the ``masks`` run has three pairs, each after a core reset, with
``CODE_LEN`` 8, one pass and five echoes whose detection count depends on ``THRESH_SCALE``. The
first pulse's copy is taken in cycle S, 4 cycles after its last sample at the port. ``THRESH`` is
written from 160 to 400 with W = S - 2 (the pair must use 400), W = S (it must use 160) and
W = S - 1 (either). The first two are checked like any other pair. In the third, ``DETECT_COUNT``,
``NOISE_FLOOR`` and ``TRACK_VALID`` are read with read2 on the values of both outcomes, which the
generator gets by building the pair twice, and the scene ends there. ``CONFIRM_HITS`` is 15, so no
pair sends a report. ``make shadow-fails`` plays ``tests/cases/shadow_fails``, the same scene with
the first write placed two cycles later and the second two cycles earlier (written by ``python3
model/scenes_placed.py``), and passes only when both pairs fail their ``DETECT_COUNT`` read.

Step 10 of ``reset_traffic`` places the ``CTRL`` write that sets ``ENABLE`` after a core reset in
W = 600. A sample with ``s_start`` in cycle W + 2 must begin a pulse, because the register holds
the new value from W + 2 at the latest. The pair that it begins is checked with its reports,
``STATUS.PAIR_PENDING`` and ``COUNTS``. A start in W - 2, 4 cycles earlier, must be ignored. The
specification does not say whether a start in W or W + 1 is judged by ``ENABLE`` in the cycle in
which it is taken at the port or in a later one. The RTL judges it one cycle later (the start is
registered at the port), so a start in the cycle in which the write is carried out still begins a
pulse, which a reading by the port cycle would forbid. Those two cycles are therefore not played.

Counter limits
--------------

Each field of ``COUNTS``, ``DROPS``, ``DETECT_COUNT`` and ``PULSE_CYCLES`` is read at its limit
as the register map gives it.

.. list-table::
   :header-rows: 1
   :widths: 26 14 40 20

   * - field
     - limit
     - driven by
     - run, scene
   * - ``COUNTS`` pulses processed and maps completed
     - wrap
     - preload of both to 65,530 after the power-on reset, then 14 pulses (7 pairs), with
       ``COUNTS`` read after each
     - ``counts`` (project bench)
   * - ``DROPS.PULSES``
     - wrap
     - events: 65,550 samples that each begin a pulse
     - ``limits``, ``drops_wrap``
   * - ``DROPS.DETECTIONS``
     - wrap
     - events: 30 maps of loud noise that drop thousands of detections each
     - ``limits``, ``drops_wrap``
   * - ``DETECT_COUNT``
     - 3,584
     - events: maps in which every cell is detected, read after maps 2, 5, 8, 11 and 14
     - ``limits``, ``drops_wrap``
   * - ``PULSE_CYCLES`` last and largest
     - saturate
     - events: a second pulse held 66,000 cycles behind the track port reads 65,535 in both;
       a later first pulse of about 2,100 cycles sets the last field back (read between 2,048
       and 4,095) and the largest stays 65,535
     - release 1.1 ``resets``, ``cycles_held``

``COUNTS`` would need 65,536 processed pulses, over 130 million cycles, which no sign-off run can
hold. ``make counts`` therefore builds the bench with ``tb/mhd_preload.sv`` bound into the design,
which loads both counters from ``tests/cases/counts/preload.hex`` (65,530 each) on the first
``core_clk`` edge after the power-on reset, when no pulse can be in flight. The ``counts`` case
then sees the pulse field go from 65,535 to 0 after the sixth pulse and the map field after the
sixth pair. The pulses give no detection, so no report shows a map number, which the preload
does not set. Because the run reaches inside the design it is not a run of the sign-off
bench and does not run in gate-level simulation, so only the RTL's wrap is checked.
``make counts-fails`` runs the same case with the preload of ``tests/cases/counts_preload/bad.hex``
(65,529) and passes only when the ``COUNTS`` reads fail. Both are landing checks.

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

Sample spacing
--------------

The scenes ``spacing_32`` and ``spacing_9`` of the ``codes`` run send every pulse at the
shortest spacing, 4 cycles, while the pulse before it is processed, so each sample write meets
the bank's reads. A second pulse arrives around the middle of its first pulse's processing, where
the pass changes, and a first pulse arrives about 200 cycles after the pulse before it has
started, which frees the half that it takes. At
``CODE_LEN`` 32 the samples of a pulse keep one phase against the 32-cycle gate, so the scene
has four pairs and starts each pulse one cycle later against the chip schedule than the one
before. At ``CODE_LEN`` 9 the phase moves from gate to gate, and three pairs are played. After
each second pulse the scene reads ``STATUS`` (``BUSY`` 1, ``OVERFLOW`` 0, ``PAIR_PENDING`` 0),
``NOISE_FLOOR`` and ``DETECT_COUNT``. Every report, the final registers and the track table are
checked as in the other scenes, so a lost sample also shows as a wrong power.

``make spacing-fails`` shows the checks failing. The case ``tests/cases/spacing_fails`` is
``spacing_32`` with ``OVERFLOW`` expected set in the first of those ``STATUS`` reads and the
``NOISE_FLOOR`` and ``DETECT_COUNT`` that follow expected one higher, and the bench must report
all three. The target then patches a copy of the RTL so that the bank lets a sample write in only
2 cycles of every 16 while it reads, and both scenes, played alone as the cases ``spacing_32`` and
``spacing_9``, must fail on ``OVERFLOW``. Both pass on the true RTL.

DROPS in a burst of drops
-------------------------

The scene ``drops_burst`` of the ``codes`` run fills the detection FIFO with loud noise over
gates 60 to 199 of one map at ``CODE_LEN`` 8, and reads ``DROPS`` six times, 150 cycles apart,
while the FIFO drops detections in almost every cycle. Each read follows an ``at b`` command,
so the core carries it out in one of the cycles that Reads while the track unit works gives
(b + 11 to b + 15 over both clocks). A read sees every drop of the cycles before its own and may miss one in its
own cycle, so ``DETECTIONS`` must lie between the count of drops before cycle b + 11 and the
count through cycle b + 15. Where a full-FIFO drop and a no-free-track drop meet at either end,
the second counts a cycle later. ``PULSES`` must equal its value exactly. The bench's
``readrange`` command checks the field between the two counts, across a wrap.

``make drops-fails`` plays ``tests/cases/drops_fails``, the scene with its first range moved above
the count, which must fail that read while the true case passes it.

DROPS right after a drop
------------------------

A read sees the drops of every cycle before its own, so a read carried out in the cycle right
after a drop must count it. The range of ``drops_burst`` cannot show a count that comes a cycle
late unless the read falls in the first cycle of its window, and at 7.69 ns that needs E2
within about 0.5 ns of its earliest time. The bench draws the ``pclk`` phase from its seed, so
the generator cannot place one read there. The scenes ``drops_next`` and ``drops_table`` place
many reads instead, and the generator refuses them unless, for every ``pclk`` phase in 1 ps
steps at both 8.51 and 7.69 ns, at least one read falls where a count that shows a full-FIFO
drop two cycles late, or a no-free-track drop three cycles late, lies below the read's range.
A phase counts only when the same read catches it 20 ps to either side, so no read is counted
on a coinciding edge. The proof uses the bench's own timing: the access sets up on the first
``pclk`` edge after edge b + 1 ns, E2 comes 60 ns later, and the core carries the read out in
the cycle that begins on the third core edge after E2.

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 24

   * - scene
     - stimulus
     - reads
     - drops
   * - ``drops_next``
     - ``CODE_LEN`` 8, both passes, loud noise over samples 20 to 257. ``GATE_WIN`` 255 and
       ``BIN_WIN`` 15 join every detection to track 0, so the FIFO alone drops
     - 69
     - 2,196 full-FIFO, no other
   * - ``drops_table``
     - ``CODE_LEN`` 32, pass 0, loud noise over samples 20 to 199 detected in every bin. The
       first 64 detections open the tracks, and with ``GATE_WIN`` and ``BIN_WIN`` 0 every later
       one joins none
     - 3
     - 1,221 no-free-track, no full-FIFO

A ``DROPS`` range read keeps clear of the sample streams alone, because only a dropped pulse
changes ``PULSES``, so these reads may fall anywhere in a map, up to its last gates. The reads
are placed from the track unit's log of a first build without them, each where it
covers most phases that no earlier read covers. Both scenes are also cases of their own,
outside the twelve runs. ``make drops-late-fails`` builds the bench on the 1.1 RTL, which shows a
full-FIFO drop from cycle t + 2 and a no-free-track drop from d + 3, and passes only when both
cases fail a ``DROPS`` range there at both periods (run b18-3). ``make drops-next`` plays them on the
bench's own RTL and fails while that RTL counts late.

Sweep start and double drops
----------------------------

Release 1.6 starts the sweep of a map that ends with the unit idle in E + 1 (E = S + 256 n L +
27, the map's end), lets a read let in before E + 1 delay nothing, and counts both drops of a
double drop at the end of their cycle. The scenes below check these rules from the
specification's Track unit timing and Track-window and status reads. They are written by
``model/scenes_sweep.py`` and ``model/scenes_drops.py``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - scene
     - run
     - what it checks
   * - ``sweep_last_slot``
     - ``windows``
     - the map's only detection at gate 255 of its last pass, in drain slots 6, 5, 4, 3, 1 and 0,
       once opening track 0 (b = 4) and once giving it its first hit (b = 2), at ``CODE_LEN``
       8 with one pass. The generator refuses the scene unless the model decides it in t + 3
       and sweeps from max(E + 1, d + 2) or max(E + 1, d + 5), and the bench checks the rise of
       ``t_valid`` in s + 8. ``sweep_last_slot_32`` does slot 6 at ``CODE_LEN`` 32 with both
       passes
   * - ``sweep_reads``
     - ``windows``
     - 42 pairs at ``CODE_LEN`` 8, each with one detection at gate 60 that gives track 0 a hit
       long before E. Every other pair has a track-window read around E, the rest a ``STATUS``
       read around E and one around W (W = E + 70). Each read is checked against the set of its
       possible values and the rise of ``t_valid`` against every cycle that the read's possible
       cycles give
   * - ``held_map_end``
     - ``windows``
     - two reports on the held port and in the queue when the next map ends; its sweep starts
       in E + 1 and waits at track 0 while ``STATUS`` and a track-window read are let in, and
       the host takes a report 64 cycles after E. Then a sweep stopped on the held port is
       released so that it ends in W = E - 1 and W = E of a map without detections, which the
       model sweeps from W + 2
   * - ``reset_at_end``
     - ``windows``
     - ``core_rst_n`` asserted in E - 1, E and E + 1 of a map with track 0 waiting for its
       sweep, with a report on the held port in the third. ``STATUS``, ``DROPS`` and
       ``TRACK_VALID`` read 0 after the release and 20,000 cycles later, and the next pair is
       map 0, whose report rises in its own E + 9
   * - ``reset_drop``
     - ``resets``
     - ``core_rst_n`` asserted in c, c + 1 and c + 2 after a double drop in c, found in the
       model's log of a burst at ``CODE_LEN`` 8; ``DROPS`` reads 0 after the release and 3,000
       cycles later
   * - ``drops_double``
     - ``windows``
     - seven bursts of loud noise with the table full, and 44 ``DROPS`` reads, each aimed at a
       double drop in pass 0 and checked against a range as in ``drops_burst``

A read's core cycle is not known to the generator, because it depends on the ``pclk`` phase at
the timebase, the core period and whether the request is seen on the third or the fourth core
edge after E2 (Crossing timing). For ``sweep_reads`` and ``drops_double`` the generator
therefore places the reads and then proves the placement: for both core periods, both
synchronizer outcomes and every ``pclk`` phase (one phase in each interval between the points
at which some read changes its cycle) it computes each read's cycle from the bench's timing
and requires that some read lands in each target cycle. The targets are E - 2 to E + 2 for
track-window arrivals and for ``STATUS``, W - 1 to W + 3 for ``STATUS`` around W, and c to c + 5
for ``DROPS``. It refuses the scene if any target is left. Within one timebase all reads share
the one unknown phase, so the proof holds for every run.

What the proof does not give is a read whose single expected value tells a read in E apart
from one in E + 1. A read that can land in both allows both rises of ``t_valid``, and because one
case serves both periods, no read can reach E at 8.51 ns and still stay out of E + 1 at 7.69 ns.
So a design that let a read in E delay the sweep by a cycle would pass ``sweep_reads``, and for
that case of row 102 the scene checks the model, not the RTL. In the same
way a ``DROPS`` range catches a count one low only when the read lands in the first cycle of
its window. In a steady burst with the table full the unit takes the next detection in the
cycle of each decision, so a double drop is followed by a drop two cycles later and never by
full-FIFO drops in c + 1 to c + 3. The case of row 112, a map's last detection dropped while the
next map's detections fill the FIFO, needs the port held across three maps for each double
drop and is not played.

``make sweep-fails`` plays each new scene alone from ``tests/cases/sweep_fails`` (written by
``python3 model/scenes_drops.py``) with one wrong expectation: an exact rise one cycle early, a
rise range moved after the possible cycles, every allowed value of a ``STATUS`` read inverted
(in ``sweep_reads`` and ``held_map_end``), ``DROPS`` expected 1 after a reset and a ``DROPS``
range moved above the count. It passes only when the bench prints every line of each scene's
``failures.txt`` and the true ``windows`` and ``resets`` runs print none of them.

``reset_at_end`` and ``drops_double`` fail on the RTL of releases 1.0 to 1.5 with the symptoms of
the two known misses below, so they sit in the ``windows`` run, which those releases already
fail, and the ``resets`` run keeps passing there.

Known misses
------------

The ``windows`` run fails on the RTL of both releases, at both clocks, on one check. A map that
ends with the unit idle is swept from cycle S + 256 n L + 28 by Track-window and status reads,
so the report of the first track that reports comes with ``t_valid`` high from cycle s + 8. The
RTL raises ``t_valid`` one cycle later (runs so-reads-eco3-1 and so-reads-g130-1)::

   ERROR at 632625000 ps, cycle 74339: t_valid rose in cycle 6883, expected in cycle 6882

The smallest case is one echo in one pair at ``CODE_LEN`` 8, one pass and ``CONFIRM_HITS`` 1
(S = 4752, track 0 swept from 6828, ``t_valid`` due from 6836, seen from 6837). It is the case
``tests/cases/sweep_start``, outside the twelve runs, and ``make sweep-start`` plays it at 8.51 and
7.69 ns and fails while the miss stands. Every read of the ``reads`` scene passes.

The miss stays in the ``windows`` run and in ``signoff/pending``. Because the sign-off command's
coverage and mutant checks need every run to pass, neither can judge a bench with this miss, so
both stand in ``signoff/pending`` too, with the last figures measured with every run passing
(run bench-15-1, before the ``reads`` scene joined the ``windows`` run). The fix is the next
functional ECO's: either the design starts the sweep one cycle earlier, or the specification
moves the cycle, with a review row for the change.

The ``codes`` run fails on the RTL of both releases on the ``DROPS`` reads that the core carries
out right after a drop (runs so-c0-4 and so-c1-4 at 8.51 ns, b18-2 at both periods)::

   ERROR at 3922692000 ps, cycle 460951: read 028 gave 01250000, outside 01260000 to 01290000 in bits 31 to 16
   ERROR at 3805832000 ps, cycle 494907: read 028 gave 00650000, outside 00660000 to 00680000 in bits 31 to 16
   ERROR at 3989072000 ps, cycle 518735: read 028 gave 00000000, outside 00010000 to 00010000 in bits 31 to 16

Each read is one count low. The design registers the drop as an event before the counter adds
it, so a full-FIFO drop in cycle t shows in ``DROPS`` from cycle t + 2, and a no-free-track drop
decided in cycle d, which it registers once more, from d + 3. Requests that meet lets only a read
in the drop's own cycle miss it. Before ``drops_next`` and ``drops_table`` joined the run, the
grade passed it only because no read fell in the first cycle of its window at 7.69 ns (run
so-c2-4). The smallest cases are the scenes alone, ``tests/cases/drops_burst``,
``drops_next`` and ``drops_table``, outside the twelve runs, and ``make drops-range`` and
``drops-next`` play them at 8.51 and 7.69 ns and fail while the miss stands. The miss stays in the
``codes`` run and in ``signoff/pending``. Release 1.6's functional patch counts each drop at the
end of its own cycle (a second drop in the same cycle one cycle later), and on the 1.1 RTL with
that patch all twelve runs pass at both periods (run b18-1), ``windows`` included, because the
same patch starts the sweep after an idle map end one cycle earlier.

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
