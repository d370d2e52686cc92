Design review
=============

The plan went through review rounds that worked concrete cases through the
requirements and the plan alone, without the RTL, the testbench or any run,
with the aim of breaking it. Only faults that could be shown with a failing
case were kept. The first thirteen rows come from the first round, rows 14
to 19 from the second, and rows 20 to 29 from the third, which took the track
unit's growth to parallel association and the track parameters that travel
with each map. Rows 30 to 41 come from a fourth round, on the held-port rule
and the track unit's timing of release 1.1. Rows 42 on come from a fifth,
which looked for what the power recovery of release 1.2 could break, and
their fix column says what the recovery stage does. Rows 55 on come from a
sixth, which looked for what the standard-cell library's new revision (0.1.4)
breaks in the 1.2 layout and what the timing ECO of release 1.3 could break
in turn; their fix column says what that stage or its records do. Rows 68 on come from a
seventh, in which a reader with only the requirements and the plan of the 130 MHz grade
looked for what the shorter period breaks; their fix column says what the grade's flow,
constraints or records do. Rows 84 on come from an eighth, in which a reader
with only the specification and the testbench (its runs, cases and generator)
worked each reset test that the requirements ask for, and each row of Requests
that meet, through the scenes, and looked for readings of the Resets section and
of those rows that give two behaviours. Where no run covers one of their cases,
the last column says why. Rows 101 on come from a ninth round, in which a reader
with only the specification and the planned change of release 1.6 (the second
functional patch, for rows 98 and 99) worked cases around the map end and the
drops through it; their fix column says what the patch does. Rows 121 to 125 come from a
tenth round, on the job of release 1.7 (spare cells and a metal-only ECO), in which a reader
had only the requirements, the job, the sign-off command's notes and the 1.6 records, and
looked for faults across the whole job; their fix column says what the plan or the stages
do. Rows 126 to 128 come from reading release 1.7's RTL against the kit's SRAM timing
models and the reset tree; their fix column says what the 1.8 patch does, or why none is needed.
Rows 129 and 130 come from reading release 1.8's RTL and its coefficient clock gate; row 129's
fix column says why no change is needed, and row 130's what removing it needs. The last column names
the testbench run (``+test=NAME``) or the layout run that covers the row. The
testbench runs are listed in ``doc/testbench.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 40 30 18

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - high
     - Root gates followed the pulse schedule alone. With the detector
       disabled, an APB coefficient write waited for ``u_coef0``, whose clock
       was off, so ``apb_pready`` never rose. A report held by ``t_ready`` low
       was sent again when the track gate reopened.
     - Each root-gate enable is the OR of every reason its unit has work
       (window access, FIFO, queue, sweep, port).
     - ``windows`` (coefficients loaded and track table read in idle);
       ``stall`` (``t_ready`` low across a pair, one report each)
   * - 2
     - high
     - Track state lived only in the SRAM. After reset, or from an all-ones
       start in gate simulation, stale words read as valid tracks and sent
       close reports for tracks that never existed.
     - Valid, confirmed and hit flags are 192 reset flip-flops; the memory is
       never read as state of an invalid track.
     - gate-level simulation from random and all-ones starts; ``resets``
       (core reset in mid-tracking)
   * - 3
     - high
     - Masks could change inside a pair. Pulse A wrote bins 0 to 7 in
       one-pass mode, the host set both passes, and pulse B added bins 8 to
       15 to words this pair never wrote.
     - Masks, ``THRESH_SCALE`` and track parameters are shadowed at the
       first pulse of a pair.
     - ``masks`` (each mask changed between the two pulses of a pair)
   * - 4
     - high
     - The noise floor was the map sum shifted by 12. A one-pass map or
       ``LANES`` = 6 made it half or three quarters of the mean, and one
       strong echo raised it by 11 dB.
     - Mean over the counted enabled cells, one serial divide per map, each
       P clipped at the threshold before it is summed.
     - ``masks`` (one pass, lane mask 0xFB); ``function`` (strong echo beside
       a weak one)
   * - 5
     - high
     - Every detection counted as a hit. An echo straddling gates 120 and
       121 and bins 5 and 6 was confirmed within one map and sent four
       reports a map.
     - At most one hit per track per map, the strongest kept; counts,
       confirmation and reports at an end-of-map sweep.
     - ``function`` (straddling echo, confirmation only after
       ``CONFIRM_HITS`` maps)
   * - 6
     - high
     - Band L held lanes 0 to 3 and the ingest in 784 x 280 um with two pin
       channels at 103% density; the band D spine was at 188%.
     - Band L about 400 um; rotator and detector spread over band D west;
       every band at most 65% local density.
     - placement run with a density map per band (runs/)
   * - 7
     - medium
     - The drain order 3, 4, 2, 5, 1, 6, 0, 7 split lanes k and k + 4, so a
       read-modify-write of 3 cycles met the next read in the same bank.
     - No read-modify-write; lane slots ordered so that sums leave 3, 7, 2,
       6, 1, 5, 0, 4.
     - ``codes`` (``CODE_LEN`` 8, 9 and 32 against the model)
   * - 8
     - medium
     - The drain ran through each lane's hold register under the lane's own
       gate, so with lane 2 off the sums of lanes 0 and 1 never reached the
       spine.
     - Hold and drain registers are clocked under the bank gate; lane gates
       cover S0 to S3 only.
     - ``masks`` (lane mask 0xFB, every enabled bin checked)
   * - 9
     - medium
     - The crossing's held address and data had asynchronous resets.
       ``presetn`` falling inside the core's capture window made the core
       write mixed address and data.
     - The held registers have no reset; an access accepted by the core may
       complete after ``presetn``.
     - ``resets`` (each reset in each cycle of an APB transfer)
   * - 10
     - medium
     - A 0.5 ns early SRAM clock left input hold at about -0.35 ns at slow on
       every ``A_DIN``, needing about 540 delay cells that no budget carried.
     - SRAM clocks tapped about 1.0 ns early; one hold cell per SRAM input
       net budgeted.
     - clock tree run (SRAM arrival against leaves, hold cell count)
   * - 11
     - medium
     - Insertion delay reached 2.65 to 2.8 ns with the root at the north end
       and three gate levels.
     - Root at the middle of the spine, ``core_clk`` entering beside it, at
       most two gates on any path, aim 2.4 ns.
     - insertion-delay script on every clock tree run
   * - 12
     - medium
     - A regular Metal5 strap pitch can miss the 18.9 um ``VDDARRAY!`` band of
       the 64 x 64 macros.
     - Metal5 straps over each macro placed from its LEF supply-pin bands.
     - the flow's unconnected-supply check and the sign-off grid check
   * - 13
     - low
     - The cell count left out about 1,100 tie, hold and clock cells.
     - Shared tie cells within fan-out 8; those cells carried in the
       estimate.
     - cell count at first synthesis and after the clock tree (runs/)
   * - 14
     - high
     - After one quiet map the floor became 0, so T = 0, every cell's
       clipped power was 0 and the floor stayed 0 for good; every non-zero
       cell was then a detection. With ``THRESH_SCALE`` of 16 or less the
       floor decays to 0 in any case.
     - The floor never falls below ``NF_INIT``, the mean is rounded up, and
       ``NF_INIT`` = 0 and ``THRESH_SCALE`` below 32 are refused.
     - ``function`` (a blank pair, then noise: the floor recovers);
       ``errors`` (the refused values)
   * - 15
     - high
     - A serial search over 60 valid tracks took 60 cycles a detection, so
       a strong echo over eight lanes at gates 98 to 100 overflowed the
       FIFO and its peak was dropped.
     - Predicted gate and bin of every track in flip-flops, compared with
       all 64 tracks at once.
     - ``tracks`` (60 valid tracks, strong echo at gates 98 to 100, no
       detection dropped)
   * - 16
     - high
     - Clearing enable opened the coefficients and ``CODE_LEN`` to writes
       while a pulse was still running, with its outcome undefined.
     - Disabled means enable clear and the pipeline idle; the running pulse
       finishes, and protected writes get ``apb_pslverr`` until then.
     - ``errors`` (protected writes while the last pulse drains)
   * - 17
     - medium
     - After a short ``presetn`` a new read could take the answer of an
       access that the core was still finishing; after a short core reset
       the core could carry out a write already reported as failed. No
       minimum reset length was given.
     - A core-busy level, held from acceptance until the request is seen
       low, blocks new requests; the minimum lengths of both resets are
       specified.
     - ``resets`` (short ``presetn`` during a waiting track-table read;
       core reset during a write)
   * - 18
     - medium
     - A long hold on ``t_ready`` let one sweep serve several maps, so hits
       were merged and misses lost.
     - The unit records the last swept map and sweeps every completed map in
       order, after its detections and before any of a later map.
     - ``stall`` (``t_ready`` low over four maps, counts checked)
   * - 19
     - medium
     - A first pulse left from an earlier campaign was integrated with the
       next campaign's first pulse, hours later, with old masks and code.
     - Pairing restarts on disable and when the second ``s_start`` is more
       than ``PAIR_GAP`` x 16 cycles after the first.
     - ``function`` (a late second pulse, disable between pulses)
   * - 20
     - high
     - Detections, the slot write at the second pulse's start and map ends
       all reach the track unit while its gate is closed. Read from the plan
       alone, the FIFO and the slots sat behind the track gate, so a map's
       detections, its parameters and the sweep of a quiet map could be lost.
     - No change to the design: the FIFO's write side, the count of ended
       maps and the slots run on the integration clock, which the sequencer
       holds open while the detector and the map start are active. The plan
       now says so, and lists the track gate's reasons.
     - ``tracks``, ``stall``, ``function``; gate-level runs of every bench
       run on both netlists
   * - 21
     - medium
     - The track unit's 237,000 um2 cannot fit the east part of band D, so
       it must take the band's spine, where the clock root, its four gates
       and the sequencer's enable registers sit.
     - No change: the root gates are fixed at the spine centre before
       placement and the unit is placed around them. Placement and routing
       kept the enables next to their gates and met setup with over 1.5 ns
       to spare.
     - route-8 and the sign-off runs (runs/runs.csv)
   * - 22
     - high
     - A one-cycle compare of a detection against 64 tracks with priority
       selection, modelled alone, missed 8.51 ns at the slow corner by
       0.117 ns.
     - No change: association already takes three registered steps
       (candidate with window bounds, match vector, lowest match), which the
       plan now states; the unit takes a detection every 4 cycles.
     - sign-off slack (runs/runs.csv); ``tracks`` (strong echo, no drop)
   * - 23
     - low
     - "Keeps pace" holds only for ``CODE_LEN`` of 28 or more. At 8 chips
       an echo in all seven bins over 15 gates loses 59 of 105 detections.
     - The specification states the rate and that the excess is dropped
       and counted in ``DROPS.DETECTIONS``.
     - none: the model does not time the FIFO and refuses scenes that may
       fill it, so a full FIFO is not exercised (listed in the README
       of release 1.0)
   * - 24
     - low
     - With the port held, a map stopped in mid-sweep would take a later
       map's parameters for part of its tracks, and the count of waiting
       maps had no stated bound.
     - The unit copies a map's slot when it starts the map and keeps it to
       the end of the sweep; the exception applies only to maps not yet
       started, and the specification states the 4,095-map bound.
     - ``stall`` (``t_ready`` low over four maps)
   * - 25
     - low
     - A 14-bit prediction (10-bit gate) cannot hold pos + rate down to -640,
       so a wrapped value could join a detection to the wrong track.
     - No change: the prediction is held saturated to -256..511, which keeps
       every compare exact; the plan now says so.
     - ``tracks``
   * - 26
     - low
     - The 4.3 ns track port budget assumes that the host bridge's clock
       arrives as late as the block's registers.
     - No change: port budgets count from the mean clock arrival at the
       block's registers, as sign-off times them. The integration notes give
       the insertion delay that the host side must match.
     - sign-off slack
   * - 27
     - low
     - A 56-bit FIFO entry has no end-of-map marker, so the plan did not show
       how a map's sweep stays behind its last detections.
     - No change: each entry carries its map number, and a map is swept once
       it has ended and the FIFO head is empty or of a later map. The plan
       now says so.
     - ``stall``, ``tracks``
   * - 28
     - low
     - The detector's threshold and masks could change under the last cells
       of a map when the next pair's first pulse starts.
     - No change: the threshold, masks and cell count are latched in the
       detector at the map start. The plan now says so.
     - ``masks`` (lane mask and threshold changed between pairs)
   * - 29
     - low
     - The plan did not say that the track unit's growth cost the eighth
       lane, and its units table no longer added up to the synthesized
       count.
     - The plan now gives the trade and the synthesized counts.
     - synth runs in runs/runs.csv
   * - 30
     - medium
     - Track port held over four more pairs at ``CODE_LEN`` 32, both passes
       and a pulse every 23,500 cycles. The fifth pair's second pulse B is
       held in one half from cycle T. The next pulse C (``s_start`` near
       T + 6,600) finds the other half free, because B's first pulse has been
       processed, so it is received and waits behind B as a first pulse,
       where the text says that it is dropped. Pulse D (near T + 30,100)
       finds B's half held and is dropped, and the restart leaves C without
       a partner, so C is later processed alone and gives no map. The text
       does not say whether ``PAIR_PENDING`` reads 1 for C after the drop,
       nor in which cycle a processed pulse frees its half, so overruns after
       the release (D is dropped whenever the hold outlasts about
       T + 13,700) cannot be predicted.
     - Specification and plan: the first pulse that completes during a hold
       takes the free half and waits, a pulse is an overrun while its half
       holds a waiting or processing pulse, during the hold or after it, and
       the cycle in which a half is freed is given. A first pulse left
       without a partner is processed alone and gives no map, with its
       ``PAIR_PENDING`` and pulse count stated.
     - ``stall`` of release 1.1
   * - 31
     - medium
     - Four maps wait, a second pulse is held and ``t_ready`` stays low. The
       host clears ``CTRL.ENABLE`` to load new coefficients. The held pulse
       is complete, so it must finish, but it cannot start before a sweep
       ends, so ``STATUS.BUSY`` stays 1 and every protected write ends with
       ``apb_pslverr`` for as long as the host takes no report. The text
       does not say that disabling waits on the track port.
     - Specification (Held track port and APB): a held pulse and the pulse
       queued behind it keep ``STATUS.BUSY`` set, so the detector becomes
       disabled only after the host has taken enough reports, or after a
       core reset.
     - ``stall`` of release 1.1, ``errors``
   * - 32
     - medium
     - At ``CODE_LEN`` 32, both passes and a pulse every 200 us, a second
       pulse held for 30,000 cycles reads about 46,400 in ``PULSE_CYCLES``,
       and the pulse queued behind it also exceeds 23,500. The register map
       says that the value must stay at or below 23,500 under exactly these
       conditions, and the largest-since-reset field keeps the held value
       until a core reset, so the deadline can no longer be checked from it.
     - Specification: the 23,500 bound applies to pulses that were neither
       held nor queued behind a held pulse, and the largest-since-reset field
       is said to include waits.
     - ``stall`` of release 1.1
   * - 33
     - medium
     - Port held, map m's sweep stopped. Map m + 1's first detection is
       stored in cycle t, and m's sweep ends in X > t. Track unit timing
       gives a(i) = t(i) + 1 for the first detection of a map, but the same
       section lets the unit take a detection of the next map only from
       X + 1. With the formula a testbench has the unit take m + 1's
       detections during the stall and predicts too few FIFO drops (none,
       where the stall outlasts 16 detections).
     - Specification: for the first detection of a map,
       a(i) = max(t(i) + 1, d(i - 1), e + 1), where e is the last cycle of
       the previous map's sweep, and the sentence on the first detection
       says so.
     - ``stall``
   * - 34
     - medium
     - ``t_ready`` low, ``STATUS.BACKLOG`` set and the sweep stopped at a
       valid track. The host reads a track-window word to see which tracks
       hold the port. The text says only that the read waits for a cycle in
       which the unit leaves the memory free, not whether a stopped sweep
       does. If it does not, ``apb_pready`` stays low until the host takes a
       report, and after a ``presetn`` every new access waits for the old
       read as well. What a read does to a running sweep is not given either.
     - Specification: the cycles in which a read is let in, with a bound on
       its wait in every state of the unit (a sweep that waits for room
       included), and the delay that a read adds to a sweep step.
     - ``windows`` (scene ``reads``: track-window and ``STATUS`` reads in
       every state of the unit, a stopped sweep included, checked against
       every value the crossing allows; the wait bounds in every run);
       ``stall`` in release 1.1 (reads while four maps wait). The sweep
       of a map that ends with the unit idle reports one cycle later than
       the specification gives, so ``windows`` fails on that check
   * - 35
     - low
     - ``CODE_LEN`` 8 and an echo in all seven bins over 15 gates, where the
       timing formulas give 59 of 105 detections dropped, as in row 23. A
       track-window read arrives during the burst, in a cycle that the
       crossing leaves open, and delays one decision. Which cycle the unit
       lets it in is not given, so the drop count and every later a(i) and
       d(i) cannot be predicted, against the claim that the unit is exactly
       timed.
     - Specification: drop counts follow from the formulas only for a map
       in which no track-table read is let in. Otherwise the testbench
       checks that stored detections and ``DROPS.DETECTIONS`` add up to the
       detector's count.
     - ``codes``
   * - 36
     - low
     - A map has ended, its last detection gives a track its first hit
       (b = 2) in decision cycle d, and the FIFO is empty. "Finished one
       cycle after a decision with b = 2" puts the sweep's first cycle at
       d + 1 or d + 2, and "four cycles after" one with b = 4 at d + 4 or
       d + 5, while b itself spaces decisions by 2 and 4. The sweep's end,
       the report cycles and, during a hold, the next map's drops move by a
       cycle.
     - Specification: the sweep's first cycle as a formula, for example
       max(E + 1, d + b) with E the map's end and d and b those of its last
       decision, plus the delay of a read let in.
     - ``tracks``
   * - 37
     - low
     - With ``t_ready`` high throughout and 64 confirmed tracks with hits, a
       report queued in cycle c leaves the queue during c + 1. Whether the
       queue has room for the next valid track in c + 1 is not said, so the
       sweep takes either 448 or 511 cycles. With two reports waiting and
       ``t_ready`` low for 100 cycles, then high in cycle h, the move rule
       covers only the cycle after queuing, so neither the cycle in which
       the queued report moves nor the one in which the sweep resumes is
       given.
     - Specification: the queued report moves in every cycle in which the
       port is empty or ``t_ready`` is high, and the text states whether a
       valid track may start in the cycle in which the queue empties.
     - ``stall``
   * - 38
     - low
     - Four maps wait, and a second pulse's 288th sample is taken at the
       port in cycle X, in which a sweep ends. Held track port says that the
       pulse starts in X + 1, and Track unit timing that it is written in
       X + 3 and starts in X + 4, because "completes" is not tied to the port
       or to the echo-history write.
     - Specification: a pulse completes in the cycle in which its last
       sample is written to the echo history, and both the held-port text
       and the row of Requests that meet use that cycle.
     - ``stall`` of release 1.1
   * - 39
     - low
     - S is given only for a pulse that finds the bank free. After a release
       the pulse queued behind the held one waits for the bank, and with
       samples every 4 cycles (allowed) a second pulse of 288 samples
       completes while its first pulse still holds the bank. The cycle in
       which a waiting pulse starts after the bank frees is not given, so t
       for every detection of such a map, and its drops, cannot be computed.
     - Specification: the bank's last cycle for a pulse that started in S
       (S + 256 n L plus a stated constant) and the start of a waiting pulse
       relative to it.
     - ``codes``
   * - 40
     - low
     - ``CODE_LEN`` 8, every cell detected, all 64 tracks valid. In one cycle
       a detection finds the FIFO full and the unit drops another for want of
       a free track, so ``DROPS.DETECTIONS`` must rise by 2. Requests that
       meet has no row for the counter's two sources, nor for an APB read
       of ``DROPS`` in the cycle of a drop, so a count that rises by 1 is not
       shown to be wrong.
     - Specification: a row saying that both drops are counted in that cycle
       and that a read sees the value before or after a drop in the same
       cycle (free).
     - ``limits``
   * - 41
     - low
     - Core reset while a second pulse is held and a first pulse waits behind
       it. Resets says that a pulse being received or processed is lost.
       These two are neither, and their halves survive the reset as memory
       does, so whether they are processed after the reset is not stated.
     - Specification: a core reset loses every pulse that is being received,
       waiting (held or queued) or processed.
     - ``resets`` of release 1.1 (core reset at minimum length with a second
       pulse held and a first pulse behind it, then a fresh pair)
   * - 42
     - high
     - In the functional mode ``scan_en`` is held at 0, which turns off the
       scan data arc of every scan flop. If the ECO timed that mode alone, a
       hold cell on a scan data net would show no hold path and go. The
       Q-to-SI hop between branches with different gate counts then fails hold
       at fast in shift mode, whatever the shift period.
     - The stage times the flow's constraints, in which ``scan_en`` is free, so
       the scan data paths are timed with the functional ones and a hold cell
       on them goes only with 0.10 ns left. Sign-off times shift mode at fast,
       and the scan shift simulation runs through all eight chains.
     - eco2-c (shift hold +0.067 ns at fast); own-checks-eco2-2 (scan shift)
   * - 43
     - high
     - The SRAM clock taps show the most insertion headroom, so a rule that
       downsizes where insertion allows takes them first. A smaller lead costs
       macro input hold at fast, and a moved register leaf costs macro input
       setup or the hold of the read registers.
     - The taps stay as the flow set them (dont_touch). Downsizing the rest of
       the tree makes the register leaves later, so the SRAM clock lead grows from 0.59
       to 1.05 ns to 0.74 to 1.21 ns at slow. Macro input hold gains (one hold
       buffer left in front of a macro pin, against 340), and macro setup and
       the read paths are timed in sign-off.
     - eco2-c (setup and hold); own-checks-eco2-2 (SRAM lead and input hold)
   * - 44
     - high
     - Hold slack taken from a timing run without sign-off's 5% derate or its
       parasitics overstates the spare slack on paths whose clocks part at the
       root, so a hold cell removed at +0.12 ns can leave under 0.05 ns.
     - The stage reads the same constraints and derate and extracts with the
       technology LEF's via resistances and sign-off's capacitance scaling
       (1.12 and 0.88). Its hold at fast read +0.065 ns where sign-off read
       +0.067 ns, and setup +0.663 against +0.767 ns.
     - eco2-1 (stage log) against eco2-c
   * - 45
     - medium
     - Changes picked from one timing report spend the same slack twice. Two
       gates on one path at +0.7 ns, each costing 0.15 ns, both pass a check
       against +0.5 ns and together leave +0.4 ns.
     - Logic is downsized one cell at a time, and each change is kept only if
       the design's worst setup stays above 0.6 ns and its worst hold gets no
       worse, read after the change. A hold cell's spare slack is read again
       before each removal. Parasitics are extracted again after routing.
     - eco2-c (setup +0.767 ns, hold +0.067 ns)
   * - 46
     - medium
     - A smaller gate lowers the load on its driver, which then speeds up
       every other path through that net. A test that times only the changed
       cell's paths misses a Q-to-SI hop that loses hold this way.
     - The acceptance test reads the worst hold of the whole design after each
       change, not the changed cell's paths.
     - eco2-c (hold in both modes)
   * - 47
     - medium
     - Clock cells downsized under one root gate move its leaves later
       against the other branches, and paths or scan hops from another branch
       into it lose hold with no logic to absorb it.
     - For every end below 0.07 ns at fast, the downsized cells on the capture
       clock's path that the launch clock's path does not share go back one
       size, in rounds until no end is below. A per-branch arrival report
       before and after was not made.
     - eco2-c (hold); branches-1 (``make eco3-clock-branches``: each branch's mean
       arrival on 1.3 against the mean, slow and fast, made in release 1.4); the
       arrivals of 1.2 before its recovery were not reported
   * - 48
     - medium
     - The trunk and root drivers carry most of the insertion delay, and a
       few downsized cells there take the far sinks over 2.7 ns. They also move
       the port registers, whose budgets count from the clock arrival.
     - Every sink is kept at or below 2.65 ns with the stage's parasitics,
       which read 0.17 ns more than the own clock report (2.494 ns latest on
       1.2). The port registers' mean arrival moves from 2.151 to 2.302 ns;
       sign-off times the port budgets against it, and the integration notes
       give the change.
     - own-checks-eco2-2 (insertion); eco2-c (port budgets)
   * - 49
     - high
     - A lower full load with the same idle power raises both ratios, so a 5%
       cut can take a ratio over its rebuild margin.
     - The clock tree also runs in idle and partial load, so both fell: idle
       by 12.5% and partial by 6.1%. The ratios went down to 9.91% and 55.21%.
     - own-checks-eco2-2 (power ratios)
   * - 50
     - medium
     - A repeater removed on a long broadcast net passes on the old route, but
       the rerouted net comes out longer and breaks slew or capacitance at the
       far lanes.
     - No repair buffer is removed; only hold cells go, and downsizing is
       checked against slew, load and fan-out limits after every change.
       Sign-off reads the limits on the routed result.
     - eco2-c (electrical)
   * - 51
     - medium
     - Removed or narrower cells leave gaps in the rows, which can break well
       and implant rules, and longer rerouted nets can break antenna rules.
     - Fill is taken out before the edits and placed again after routing, and
       the router repairs antennas on the rerouted nets. DRC and LVS run on
       the 1.2 GDS.
     - eco2-c (DRC, LVS, antenna)
   * - 52
     - medium
     - With recovery and removal unchecked, the ECO could downsize the buffers
       of the synchronized reset and leave far flops a cycle late out of reset.
     - The synchronizer flops are not resized. Reset buffers may be downsized,
       and sign-off times recovery and removal on the result. The reset from X
       simulation runs on the 1.2 netlist.
     - eco2-c (slack); own-checks-eco2-2 (reset from X)
   * - 53
     - low
     - Removing the buffer behind a pin changes the pin's capacitance and
       timing that the integrator signed against in 1.1.
     - Port buffers are left out of downsizing, and none is removed. Hold
       cells in front of 47 track port outputs were removed, so those pins
       now see the flop's net (up to 18 fF, against 1 to 2 fF) and their clock
       to output grows by about 0.1 ns. Input pins are within 15%. The
       rebuilt Liberty views carry the change, and the integration notes
       list it.
     - own-checks-eco2-2 (views read back); pin comparison of the 1.1 and 1.2
       slow models
   * - 54
     - low
     - Reusing the 1.1 activity gives renamed or merged nets a default rate,
       which skews both ratios.
     - The three runs are simulated again on the 1.2 netlist, and the pin
       activity step reports every driven net annotated.
     - own-checks-eco2-2 (power ratios)
   * - 55
     - high
     - Release 1.2 took hold cells out down to +0.05 ns at fast on 0.1.3. On
       0.1.4 the early pin capacitances are up to 12% lower, so launch clocks and
       data arrive earlier, and a path from one root gate's branch into another's
       loses more hold than a path inside one branch. Upsizing clock cells for
       insertion makes their branch earlier again, which takes hold from every
       path that it launches into another branch.
     - The clock step runs first and the hold step after it, on every end of the
       design at fast, so the ends that the upsizing moved are padded too. Both
       run again on the routed wires. The stage reads +0.060 ns at fast after
       routing.
     - eco3-c (hold at fast in both modes)
   * - 56
     - high
     - Scan hops from a flop's Q to the next flop's scan input have no logic. In
       shift mode they are the shortest paths of the block, and 1.2 removed hold
       cells on some of them; on 0.1.4 a hop between branches misses hold.
     - The flow's constraints leave ``scan_en`` free, so the stage's hold search
       at the functional clock sees every scan hop; hold does not depend on the
       25 MHz shift period. Sign-off holds ``scan_en`` by case analysis and times
       shift mode on its own.
     - eco3-c (hold, shift mode, three corners)
   * - 57
     - high
     - The SRAM clocks lead the register leaves, and that lead is their input
       hold margin. Upsizing clock cells above late registers makes those
       registers earlier, so the SRAM clock lead shrinks and a register that feeds an SRAM
       can miss its input hold, which the macro's own constraint sets at 0.26 to
       0.37 ns at fast.
     - The SRAM clock taps are dont-touch and keep their size. SRAM data,
       address and enable pins are hold ends of the stage like any other, and the
       own SRAM report reads the clock lead and the input hold at fast and slow on
       sign-off's parasitics and 0.1.4.
     - own-checks-eco3-1 and own-checks-eco3-2 (``make eco3-sram-hold``); eco3-c (hold)
   * - 58
     - medium
     - The input budgets of ``scan_in`` count from the mean clock arrival at the
       port registers. A session with three corners picks that reference
       differently from sign-off's runs of one corner. On the 1.2 database the
       stage read hold at typical and slow 33 and 73 ps better than sign-off
       did, on the scan ports (lib-1, eco3-1); at fast the two agreed.
     - Ends launched at a scan input are padded to 0.10 ns at fast in the stage,
       against 0.06 ns for the rest. Sign-off, one corner at a time, judges them.
     - eco3-c (hold at every corner, worst end named)
   * - 59
     - medium
     - Upsizing only the late branches shortens them against the rest, which
       changes skew between branches and the mean arrival at the port registers
       that the port budgets and the port skew bar count from.
     - A size step stays only if the summed lateness of all sinks falls; cells
       above no late sink are not touched. Sign-off's clocks group
       judges port skew and clock slew, and the hold step runs after the
       clock step.
     - eco3-c (clocks, port skew); own-checks-eco3-1 (insertion); branches-1
       (branch and port register arrivals of 1.3, slow and fast)
   * - 60
     - medium
     - Nets that 1.2 took down to the smallest driver now see up to 8.4% more
       late pin capacitance at slow (11% at fast). A net near its slew or
       capacitance limit on 0.1.3 crosses it on 0.1.4.
     - The stage runs a slew, capacitance and fan-out repair on 0.1.4 at all
       three corners after the hold cells. The timer counted no miss before or
       after it, and it still put 27 buffers on nets for its own slew aims.
       Sign-off's electrical group reads the limits on the routed result.
     - eco3-c (electrical)
   * - 61
     - medium
     - Hold cells put in front of ends with little setup slack, and the late
       capacitance ranges, take setup at slow below the 0.25 ns bar.
     - A hold cell that takes its end's setup at slow below 0.30 ns is taken
       out again and the end is listed; none was. A sizing-only setup repair runs
       if the worst slack is under 0.30 ns; it was not needed.
     - eco3-c (setup at slow)
   * - 62
     - medium
     - 0.1.4 renames 26 footprints and puts ``sg13g2_nand2b_1`` in one footprint
       with ``sg13g2_nand2b_2``. A sizing command that swaps cells by footprint
       could swap in a cell of a different width, and any larger cell swapped in
       place can overlap its neighbour when every cell of 1.2 keeps its origin.
     - The stage sizes by the cell family in the name with ``replace_cell`` and
       passes no footprint option. Every upsized cell is tested against the
       cells beside it and goes back if it does not fit; 221 candidates were
       refused so in the first round. Only new cells are legalized.
     - eco3-1 (stage log, placement check); eco3-c (frozen placement, DRC)
   * - 63
     - high
     - If the flow's platform is pointed at 0.1.4, the builds of 1.0 to 1.2
       change: the releases that were signed off on 0.1.3 are no longer rebuilt
       exactly, and the 1.3 stage starts from a different database.
     - 0.1.4 is named only in ``eco/eco3.mk``, for the 1.3 stage, its own checks
       and views, and in ``signoff/mhd_eco3.toml``; the earlier stages read the
       platform's files as before. The 1.2 final DEF of the clean-checkout
       build is compared with eco2-c's by md5.
     - signoff-6 (1.2 final DEF md5 equal to eco2-c's)
   * - 64
     - high
     - The block's Liberty views carry pin capacitances and arcs of the
       revision that made them. A chip timed with 0.1.3 around a 0.1.4 view (or
       the reverse) mixes early and late figures of two characterisations, and a
       view written with several corners loaded takes the slow clock-to-output
       at fast.
     - Each view is written in a session of its own corner, from 0.1.4, and
       read back. The integration notes say which revision made each view and
       what an integrator who times with 0.1.3 sees.
     - own-checks-eco3-1 (views read back); the chip-level mix of revisions is not covered
   * - 65
     - medium
     - Hold cells switch with their flop's data and upsized clock cells switch
       every cycle, in idle too, so the repair can take full load over 25.59 mW
       and move both ratios.
     - One cell per end, the smallest that mends it; clock cells grow only where
       they take a late sink in. The own power check reads full load, idle and
       partial on the 1.3 netlist.
     - own-checks-eco3-1 (power ratios)
   * - 66
     - low
     - The clock gate's enable pin (``sg13g2_slgcp_1`` GATE) has a late
       capacitance range up to 2.41 fF against 1.82 fF, so enable paths to the
       gates get slower and the gating setup check loses slack.
     - Sign-off times the clock-gating checks with setup at slow on 0.1.4.
     - eco3-c (setup at slow, gating checks)
   * - 67
     - medium
     - A repair judged in one mode or corner breaks another: a hold cell for func
       could break shift or setup at slow, and the rerouted nets could break
       routing, antenna, DRC or LVS.
     - Every report of the stage reads slow, typical and fast together with
       ``scan_en`` free. After routing, the clock and hold steps run again on the
       extracted wires. Sign-off runs every group on the result.
     - eco3-c (every group)
   * - 68
     - medium
     - The lane accumulator (stage 3) is a one-cycle loop by architecture: a 24-bit add with the
       first-chip load select. An adder that was fast enough at 8.51 ns can end near the 7.1 ns
       that 7.69 ns leaves after uncertainty and derate, and no pipeline stage may be added.
     - The loop and every path into stage 3 are timed as classes of their own on 1.3 at 7.69 ns
       and on the grade. On 1.3 the loop had +0.114 ns, but the load select ``s2_first``,
       which drives all 48 bits of its lane, missed by 0.109 ns. The grade's synthesis and
       sizing close both.
     - grade-1 (class table); g130-a (setup at slow)
   * - 69
     - high
     - The RTL stays as 1.1, so any unit that was a single long cycle at 8.51 ns (scaler,
       rotator, detector, track unit) can miss 7.69 ns with sizing as the only remedy.
     - The routed 1.3 database was timed at 7.69 ns before the grade's synthesis and its misses
       grouped by cause. All 40 failing ends were register to register and owed the miss to
       skew (0.3 to 0.5 ns) and weak drivers, not to depth that sizing cannot reach. No RTL
       change was needed.
     - grade-1; g130-a (setup at slow, typical and fast)
   * - 70
     - medium
     - The sample and coefficient broadcasts and the lane controls reach seven lanes across band
       L. If a control comes unregistered from the sequencer, it shares its cycle with about
       1,000 um of wire.
     - The broadcasts are timed as classes of their own: +4.24 ns (sample) and +4.22 ns
       (coefficient) on the grade. The lane controls are registered in each lane; the load
       select is the stage 3 row above.
     - grade-1 (class table); g130-a
   * - 71
     - medium
     - The 512 x 64 read takes 6.8 ns at slow with derate, so the read capture meets 7.69 ns only
       with the SRAM clock lead, while the same lead takes input hold from the macro's
       address, data and enable at fast. Sizing the clock cells after the read paths were
       closed can move the SRAM clock lead.
     - The grade keeps the 1.3 tap chains, set dont-touch. The read paths and the macro inputs
       are timed in sign-off at every corner, and the own check reads each macro's lead and
       input hold at fast and slow: leads 0.37 to 0.47 ns at fast, reads +1.09 ns at slow,
       input hold +0.245 ns at fast.
     - own-checks-g130-2 (SRAM hold); g130-a (setup and hold)
   * - 72
     - high
     - A macro whose read takes 6.5 ns may have a minimum cycle or pulse width that 130 MHz
       breaks, which no sizing can mend.
     - The three macros' slow Liberty files give no minimum period and a minimum pulse width of
       0.4 ns, high and low, at ``A_CLK``; a 7.69 ns clock gives 3.85 ns a phase. Sign-off
       times pulse width at every clock pin. The datasheet's cycle time beyond the Liberty
       files was not read.
     - g130-a (pulse-width slack); the datasheet is not covered
   * - 73
     - medium
     - Root-gate enables lose the tree's insertion from their period, and the inferred gates of
       the lanes and the track unit lose the subtree below them.
     - Both are timed as classes. The root gates have +4.99 ns. The inferred gates of the track
       unit are the grade's worst ends at +0.636 ns, 15 ps in 1.3 at 7.69 ns.
     - grade-1; g130-a (clock-gating setup)
   * - 74
     - medium
     - Sizing for setup speeds up short paths at fast and moves skew, so more ends need hold
       padding, and a delay cell on a path that is also setup critical at slow can turn a pass
       into a miss.
     - The ECO pads each end under 0.08 ns at fast with one cell where one is enough, and takes
       out any cell that puts its end's setup at slow under 0.30 ns. The stage reads all three
       corners with the flow's constraints, and sign-off reads both modes at every corner.
     - g130-2 (stage log: 11 cells, setup unchanged); g130-a (hold at fast +0.080 ns)
   * - 75
     - low
     - The APB to core bound falls from 8.51 to 7.69 ns. If the clock latencies entered the
       bound, the two insertions would shift it by more than the 0.82 ns lost.
     - Both bounds stay ``set_max_delay -ignore_clock_latency``, data path only, at 7.69 and 20
       ns, with no hold check. ``make g130-constraints`` checks that the grade's constraints
       differ from 1.3's only in the period and this bound.
     - CI (g130_constraints); g130-a (crossings, exceptions)
   * - 76
     - medium
     - The core-side synchronizers get 0.82 ns less to resolve and sample 10.6% more often, so
       their MTBF falls. No figure was given for either grade.
     - The metastability time constant of the scan flop was measured in simulation, and
       ``doc/physical.rst``, section 130 MHz grade, gives the MTBF of each synchronizer at
       both clocks. No chain ends on a synchronizer's first stage.
     - mtbf-1; g130-a (crossings)
   * - 77
     - medium
     - Synthesis maps to the plain flop and the scan flop comes in after the floorplan, so its
       mux delay and larger setup are missing from the timing that synthesis closed.
     - Placement, the tree's repair and the ECO time the scan flop (0.32 to 0.60 ns of setup
       at slow). Shift mode is signed off at every corner and the chains are shifted through
       in simulation on the final netlist.
     - g130-a (setup and hold in both modes); own-checks-g130-2 (scan shift)
   * - 78
     - high
     - Idle power is mostly the free clock and grows with the frequency, while work that the
       requirements define in time (2 MSPS, 200 us between pulses) does not, so the idle
       ratio of a time-based workload rises.
     - The bench counts cycles and is locked, so at 7.69 ns it runs a 2.2 MSPS stream with 180.7
       us between pulses: every figure then scales alike, and the measured ratios are 10.2%
       and 55.4%. ``doc/physical.rst`` estimates the ratios of a time-based workload from the
       power split.
     - own-checks-g130-2 (power ratios); the time-based workload is an estimate only
   * - 79
     - medium
     - The grid is 1.3's, and static drop grows with the current at 130 MHz.
     - Sign-off computes the drop at the grade's workload power on the same grid.
     - g130-a (IR drop)
   * - 80
     - medium
     - A bench that counts samples and pulses in cycles simulates a workload that cannot occur
       at 130 MHz, and any register figure in cycles changes its meaning in time.
     - The pulse deadline is in cycles in the specification (23,500) and the bench checks it; the
       grade meets it with the same 16,407 cycles. The integration notes give the time of
       each figure at both clocks.
     - g130-a (bench_pulse_cycles); doc/integration.rst
   * - 81
     - high
     - The port budgets stay in ns, so the share of the period inside the block shrinks by
       0.82 ns for the sample inputs and the track port, and a port register far from its pin
       or on a late branch can miss.
     - The port registers' clock arrivals are reported against the mean at slow and fast
       (-0.009 to +0.077 ns at slow), and the port paths are timed as classes: sample inputs
       +2.48 ns, ``t_ready`` to its gate +1.03 ns, track outputs +1.97 ns.
     - own-checks-g130-2 (clock branches); g130-a (port skew, setup)
   * - 82
     - medium
     - Under the same cell name no physical check tells a 1.3 view from a grade view, and pin
       capacitances and arcs differ, so a chip could mix the layout of one grade with the
       timing of the other.
     - ``flow/views/compare_lef.py`` compares the grade's abstract with 1.3's pin by pin and fails
       on any difference but antenna figures; the views of each grade stay in a folder of
       their own, and the integration notes list what differs. The files carry no grade
       property.
     - views-g130-1 (equal for a drop-in); CI (compare_lef_bad_input)
   * - 83
     - high
     - The floorplan is rebuilt from the 1.0 netlist, so a larger netlist at 7.69 ns, with its
       repair and hold cells, would crowd bands that were sized for 8.51 ns.
     - The grade's synthesis has 728,587 um2 of cells against 1.0's 728,973 um2 and gives the
       same floorplan. Utilization is 55% after routing, as in 1.3, with no overflow and no
       router violation.
     - g130-2; g130-a (placement, routing)
   * - 84
     - high
     - ``core_rst_n`` alone and both resets together meet only register writes:
       ``resets`` arms them at ``pclk`` edges 0 to 11 of an ``NF_INIT`` write
       (step 6) and a ``THRESH`` write (step 9). No run asserts
       ``core_rst_n``, alone or with ``presetn``, in a coefficient-window
       access or a track-window read, and no reset falls in every cycle of a
       register read (``presetn`` meets one ``THRESH`` read, at edge 3, in step
       3). Testbench cases, section Cases, says that each reset and both
       together fall in every ``pclk`` cycle of all three kinds of access. For
       example, ``core_rst_n`` held 160 ns from 3 ns after edge 5 of a write of
       memory 1, word 63, is never run, nor the same during a read of that
       word or of a track-window word, so a window request that the core
       carries out after the reset, or a read that never ends, would pass.
     - Add to ``resets``: ``core_rst_n`` alone and with ``presetn``, both at
       their minimum length, from two offsets in each of edges 0 to 15 of a
       coefficient-window write and read and of a track-window read, and in
       each of edges 0 to 11 of a register read (``NF_INIT`` read with flag 2,
       so the old value or an error with 0). Each is followed by an access in
       the first cycle after the reset, a read of another location of the same
       window (its own data), and a read of the word, which gives the old or
       the new value as row 86 specifies. Testbench cases keeps its claim only
       once these run.
     - ``resets`` (``reset_traffic`` step 4: ``core_rst_n`` alone and with
       ``presetn`` in every ``pclk`` cycle of a register read, and alone in
       every cycle of a coefficient-window read and a track-window read;
       step 5: ``core_rst_n`` alone in every cycle of a coefficient-window
       write, ``presetn`` alone in every cycle of a register read and a
       coefficient-window read, both together in every cycle of a
       coefficient-window write and read and of a track-window read; each
       followed by an access on edge 1 or 4). Every ``core_rst_n`` reset of
       steps 4 and 5 falls at two random offsets in its cycle, one in each half.
       A track-window read that meets a core reset after the first finds its
       track invalid, so only its completion is checked
   * - 85
     - high
     - A track-window read meets the track unit's work (Requests that meet,
       track memory). The generator stops with "track-table read while the
       track unit works" and refuses a read of ``STATUS``, ``DROPS`` or the
       flag registers whose value could change during the access, so every
       such read of every run falls in an idle unit. A read that is never let
       in while a sweep waits for room, or one whose half-word mixes the old
       and the new value of a step that updates it, passes every run.
     - A run with track-window reads of the words 4t to 4t + 3 of track t
       arriving in each of the 7 cycles of t's sweep step, during a burst of
       decisions at ``CODE_LEN`` 8 (the ``fifo`` scene's echo), while the sweep
       waits with ``t_ready`` low and two reports waiting (``fifo_held``, step
       1), and while four maps wait (``backlog``). Each read is checked with
       read2 against the word before and after the step, and against the 14
       access cycles of Crossing timing.
     - ``windows`` (scene ``reads``) and release 1.1 ``stall`` (scene
       ``reads_backlog``): track-window words and ``STATUS`` read in every
       state of the unit, each checked against the values that the
       specification allows over the read's window and against the wait
       bounds of Crossing timing
   * - 86
     - medium
     - A core reset meets a coefficient-window write. Memory contents survive
       the reset, and an access that ends with ``apb_pslverr`` "changes
       nothing" (APB). Word 63 of memory 1 holds B and the host writes A.
       ``core_rst_n`` falls after the core has passed the write to the memory
       and before ``apb_pready`` rises, so the slave ends the access with
       ``apb_pslverr`` and the memory keeps A. One reader allows A after the
       error. Another requires B, which a design cannot give once the memory
       has been written. The bench's flag 16 expects B after an error, so the
       run of row 84 would fail a design of the first kind.
     - Specification (Resets and APB): a window write that meets a core reset
       may take effect whether or not it ends with ``apb_pslverr``, and the
       word then reads the old or the new value. The error rule's "changes
       nothing" leaves this case out. The run of row 84 reads the word with
       read2 on both values.
     - Specification changed (Resets). ``resets`` (``reset_traffic`` step 5:
       ``core_rst_n`` alone and with ``presetn`` in every ``pclk`` cycle of a
       write of memory 1, word 63, read back with read2 on the old and the
       new value)
   * - 87
     - medium
     - A write to a shadowed field carried out in the cycle in which a first
       pulse starts processing (4 cycles after its last sample at the port)
       must leave the pair on the old value. The generator keeps every access
       120 cycles away from a processing start, and no bench command places
       an access's core cycle, so a design whose copy takes the register's new
       value in that cycle passes every run.
     - A bench command that starts an access so that its E2 lies a given
       number of ``core_clk`` edges before a named core cycle (the bench knows
       both clocks), so that the core carries out the write in W or W + 1. A
       scene in ``masks`` with three pairs whose ``THRESH_SCALE`` change alters
       the detection count: W = S - 2 expects the new value, W = S the old one,
       and W = S - 1 either (read2 on ``DETECT_COUNT`` and ``TRACK_VALID``),
       with ``CONFIRM_HITS`` 15 so that no report depends on the outcome.
     - ``masks`` (scene ``shadow_copy``: ``THRESH`` placed with the bench's
       ``place`` command at W = S - 2, S and S - 1, the last read with read2 on
       ``DETECT_COUNT``, ``NOISE_FLOOR`` and ``TRACK_VALID``); ``make
       shadow-fails``
   * - 88
     - medium
     - The two mid-traffic core resets of ``resets`` (steps 1 and 5) find no
       report on the port or in the queue, so ``t_valid`` is never high when
       ``core_rst_n`` falls, and no run shows that a waiting report is
       withdrawn and never sent after the reset. The model keeps a report from
       the cycle in which it is queued, so a scene cannot yet expect it lost.
     - The model drops the reports on the port and in the queue at a core
       reset. ``resets`` adds the ``fifo_held`` hold of step 1 (``t_ready``
       low, two confirm reports waiting and the sweep stopped), followed by
       ``core_rst_n`` at its minimum length. The bench's monitor then sees
       ``t_valid`` low in every cycle of the reset, and the run ends with no
       further report.
     - ``resets`` (``reset_traffic`` step 1: a core reset at minimum length
       with two reports waiting on the held port; ``held_reset`` step 2 in
       release 1.1), with no report afterwards. ``t_valid`` low through the
       reset is checked by the bench's monitor in every run
   * - 89
     - medium
     - A pulse that is complete and waits for the bank is lost at a core reset
       (Resets), but the mid-traffic resets of ``resets`` find one pulse being
       received and one processing, never a waiting one. With ``limits``' step
       1 stimulus (spacing 4, ``CODE_LEN`` 8), pulse 1 completes at cycle 2,548
       while pulse 0 holds the bank until about 5,450. A design that keeps
       the waiting half through a reset drops the first pulse after it as an
       overrun.
     - Add to ``resets``: that pair with ``core_rst_n`` at its minimum length
       near cycle 3,500, then enable and two pairs, with ``COUNTS`` and
       ``DROPS`` read 0 before them and every report checked. Row 41 covers
       the held pulse of release 1.1.
     - ``resets`` (``reset_traffic`` step 6: ``core_rst_n`` at its minimum
       length at cycle 3,500 with pulse 1 waiting, the generator refusing the
       scene unless the model has it waiting; ``COUNTS``, ``DROPS`` and
       ``STATUS`` read 0 after it and 6,000 cycles later, then enable and two
       pairs with every report checked)
   * - 90
     - medium
     - ``STATUS.OVERFLOW`` and a write of 1 in one cycle. The model never sets
       the bit, and the only scene that breaks the 4-cycle spacing
       (``function``, step 8) reads ``STATUS`` with bit 1 masked out, so no run
       checks that the bit is set at all. The specification says only that an
       overflow needs a spacing below 4 cycles. It gives no pattern that must
       overflow and no cycle, relative to the port, in which the bit is set, so
       a testbench can place neither the overflow nor the meeting.
     - Specification (Sample stream): a sample pattern that always overflows
       while a pulse is processed, and the cycle of the set relative to the
       sample at the port. Then a run with that pattern, a ``STATUS`` write of
       2 placed on the set's cycle with the command of row 87 (bit read 1),
       and one placed after the last overflow (bit read 0).
     - none: the bit's set is printed, not checked. The specification does
       not yet allow the pattern and the cycle to be derived. Sample stream
       names neither the cycles in which the bank reads the echo history nor
       how samples pair into the buffer's words, and it gives the latency
       from the port only for a write into an empty buffer (3 cycles), not
       for the check that sets the bit
   * - 91
     - medium
     - Counters and a core reset. ``PULSE_CYCLES`` is never read with checked
       bits after a core reset: the model gives it none, and the cycles command
       runs only in ``workload``, whose start is all zeros. ``DROPS`` is seen
       cleared only from the random start; no core reset meets a drop.
       ``COUNTS`` is read 0 after resets that meet a processed pulse (steps 1
       and 5).
     - The model gives ``PULSE_CYCLES`` 0 in both fields until a pulse ends
       after the reset. ``resets`` adds a pair, then a train of single-sample
       pulses that each begin a pulse (a drop every 4 cycles, as in
       ``drops_wrap``, step 1) during which ``core_rst_n`` falls for its
       minimum length, then reads of ``DROPS``, ``COUNTS`` and
       ``PULSE_CYCLES``, all 0.
     - ``resets`` (``COUNTS``, steps 1 and 5; release 1.1 ``held_reset``
       step 2 reads ``COUNTS``, ``DROPS``, ``DETECT_COUNT`` and
       ``PULSE_CYCLES`` as 0 after a held pulse of over 20,000 cycles;
       ``reset_traffic`` step 9: a pair, then a core reset at its minimum
       length in a train of single-sample pulses in each of the 4 cycles
       against a drop, with ``DROPS``, ``COUNTS`` and ``PULSE_CYCLES`` read 0).
       The model still gives ``PULSE_CYCLES`` no value, so the scene states 0
       itself
   * - 92
     - medium
     - Echo history, sample write and bank read: no sample may be lost at the
       4-cycle spacing for any ``CODE_LEN``. Samples exactly 4 cycles apart meet
       processing at ``CODE_LEN`` 8 (``limits``, steps 1 and 2; ``fifo``;
       ``backlog``) and, for the first 87 samples of each pulse, at 16
       (``fifo``). At ``CODE_LEN`` 32 they meet it only 16 cycles apart
       (``tracks``), and never at an odd length. A bank with two free cycles a
       gate, evenly spaced, keeps up at 8 and loses samples at 32.
     - A scene at ``CODE_LEN`` 32, and one at 9, in which every sample of the
       second pulse comes 4 cycles after the one before, inside the first
       pulse's processing, with ``STATUS`` read (``OVERFLOW`` 0) and every
       report checked.
     - ``codes`` (scenes ``spacing_32`` and ``spacing_9``: every pulse at
       the 4-cycle spacing inside the processing of the pulse before,
       ``STATUS`` read with ``OVERFLOW`` 0 after each second pulse, every
       report checked); ``limits`` (steps 1 and 2) and ``codes`` (``fifo``)
       for 8 and 16
   * - 93
     - low
     - A read of ``DROPS`` in the cycle of a drop. The generator refuses a
       ``DROPS`` read whose value could change during the access, and read2
       allows two values, not the range that a burst gives, so a read that
       returns neither the old nor the new count passes.
     - A read command that checks a range, and ``DROPS`` reads in the middle
       of a ``fifo`` burst at ``CODE_LEN`` 8 between the counts before and
       after the access.
     - ``codes`` (scene ``drops_burst``: six ``DROPS`` reads in a burst of
       FIFO drops at ``CODE_LEN`` 8, each between the counts before and
       after the cycles in which the core can carry it out). The run fails
       on row 99
   * - 94
     - low
     - Both resets, with the first access after ``presetn`` while
       ``core_rst_n`` is still low. That access must end with ``apb_pslverr``,
       also if ``presetn`` cleared the slave's view of the core reset. The
       skewed pairs of step 9 end ``presetn`` first, but the bench waits for
       the core's release before the next access, and the 2 us core reset of
       step 1 has no ``presetn`` in it.
     - Add to ``resets``: ``core_rst_n`` low for 2 us, ``presetn`` for 80 ns in
       the middle, an access in the first cycle after ``presetn`` (error
       expected) and one after the core's release (its own data).
     - ``resets`` (``reset_traffic`` step 7: ``presetn`` from 960 ns to
       1,040 ns of a 2 us ``core_rst_n``; a read on the first ``pclk`` edge
       after ``presetn`` rises and a write after it end with ``apb_pslverr``,
       a write and read on edge 4 after the core's release give their own
       data, and the refused write has changed nothing)
   * - 95
     - low
     - "The first sample that can begin a pulse is the one on the third edge"
       describes nothing that a port can show. ``CTRL.ENABLE`` is 0 after every
       core reset, and a start while it is 0 is ignored, so no sample can begin
       a pulse before a ``CTRL`` write has been carried out, 3 or 4 ``core_clk``
       edges after the E2 of its access (Crossing timing). Step 5 of
       ``resets`` sends that sample and can only see it ignored.
     - Specification (Resets): every sample is ignored after a core reset
       until ``CTRL.ENABLE`` is set, and the first sample that can begin a
       pulse is given relative to the core cycle of that write.
     - Specification changed (Resets: a sample after the ``CTRL`` write
       completes begins a pulse). ``resets`` step 5 and ``held_reset`` step 2
       see the sample on the third edge ignored. ``reset_traffic`` step 10
       places the ``CTRL`` write in W and begins a pulse in W + 2 (reports
       checked) with a start in W - 2 ignored. Starts in W and W + 1 are not
       played, because the specification does not say in which cycle
       ``ENABLE`` judges a start taken at the port, and the RTL judges it one
       cycle later
   * - 96
     - low
     - "An access whose setup cycle falls within 3 ``pclk`` cycles after
       ``core_rst_n`` rises" can be counted two ways. With the rise 0.5 ns
       after a ``pclk`` edge and a first access that ends with an error at the
       second edge, the next setup cycle runs from 59.5 to 79.5 ns. It begins
       within 60 ns of the rise, but is sampled by the fourth edge. The bench
       requires it to be carried out (the reads that follow the first access
       in steps 1 and 5), which one reading allows to fail.
     - Specification (Resets): count edges. An access whose setup cycle is
       sampled by one of the first three rising ``pclk`` edges after
       ``core_rst_n`` rises may end either way, and one sampled by a later edge
       is carried out.
     - Specification changed (Resets, edges counted). ``resets`` (steps 1, 5,
       6 and 9) and ``reset_traffic`` (accesses on edges 1 and 4)
   * - 97
     - low
     - The minimum ``presetn`` length, "4 ``pclk`` periods and 4 ``core_clk``
       periods", reads as their sum (114 ns) or the longer of the two (80 ns).
       Only the ``core_rst_n`` row gives a figure that settles it. The bench
       holds ``presetn`` for 80 ns, which a design built on the sum may fail.
     - Specification (Resets): the longer of the two, 80 ns at the nominal
       clocks, and the same wording for ``core_rst_n``.
     - Specification changed (Resets). ``resets`` (steps 4, 7 and 8 at 80 ns)
   * - 98
     - low
     - Found by a run, not by a reader. A map ends in cycle S + 256 n L + 27
       with the track unit idle, so by Track-window and status reads its
       sweep starts in the next cycle and a report that track j queues comes
       with ``t_valid`` from cycle s + 8 of track j's step. The design raises
       ``t_valid`` one cycle later, in releases 1.0 and 1.1 at 8.51 and
       7.69 ns (case ``tests/cases/sweep_start``: due from 6836, seen from
       6837). A host that times its ``t_ready`` from the specification loses
       nothing, since the report waits for it.
     - Release 1.6: the track unit wakes a cycle before the map ends and
       starts the sweep in the cycle after it (second functional patch,
       ``runs/cause-1.rst``). Releases 1.0 to 1.3 keep the miss.
     - ``windows`` (scene ``reads``) fails on this check; ``make
       sweep-start``; listed in ``signoff/pending``
   * - 99
     - low
     - Found by a run, not by a reader. A FIFO drop in cycle t shows in
       ``DROPS.DETECTIONS`` from cycle t + 2, because the design registers
       the drop as an event before the counter adds it. By Requests that
       meet only a read in cycle t may miss it, so a read carried out in
       cycle t + 1 gives one count less than the specification allows, in
       releases 1.0 and 1.1 (runs so-c0-4 and so-c1-4 at 8.51 ns; case
       ``tests/cases/drops_burst``). At 7.69 ns the reads seldom fall in
       that cycle and the run passes (so-c2-4). A host only sees the count
       one cycle late.
     - Release 1.6: ``DROPS.DETECTIONS`` adds the drops of a cycle at the end
       of that cycle, for a full-FIFO drop and for a no-free-track drop,
       which the same rule made two cycles late (second functional patch,
       ``runs/cause-1.rst``). Releases 1.0 to 1.3 keep the miss.
     - ``codes`` (scenes ``drops_burst``, ``drops_next`` and
       ``drops_table``). The last two place ``DROPS`` reads so that, for every
       ``pclk`` phase at 8.51 and 7.69 ns, one falls in the cycle after a
       full-FIFO or no-free-track drop whose late count lies below its range.
       On the 1.1 RTL the ``codes`` run fails at both periods (run b18-2), and
       ``make drops-late-fails`` sees both scenes fail there (run b18-3). On the
       1.1 RTL with release 1.6's functional patch, which counts each drop at
       the end of its own cycle, all twelve runs pass at both periods (run
       b18-1). ``make drops-range`` and ``drops-next`` fail on the RTL of releases 1.0
       to 1.5, listed in ``signoff/pending``, and ``make drops-range-1.6``
       passes
   * - 100
     - medium
     - Found by a probe, not by a reader. The ``resets`` run's power-on reset
       from a random start passes with the simulator's seed 5 and fails with 9
       of the seeds 1 to 30 (run rst-seeds-1): a random start of 0 on a reset
       synchronizer's output gives its flops no falling edge, and a flop behind
       a clock gate that starts closed keeps its random value. With one forced
       falling edge on both synchronized resets every seed passes, so the
       design is not at fault, but the bench's random start tests only the
       starts in which the simulator puts those nets at 1.
     - A bench that can give the synchronized resets an edge without reaching
       into the design, or a four-state simulation of the ``resets`` run's
       power-on steps. Neither is in this release.
     - The own four-state reset check (reset from X) on each final netlist;
       the ``resets`` run keeps seed 5
   * - 101
     - high
     - The FIFO head rule in E can pass a detection of the ending map. Case: the unit is idle,
       the FIFO is empty, and the map's last detection is at gate 255 of the last enabled pass
       in drain slot 6 (bin 8p + 0). It leaves in E - 1 = 6826 and is stored from 6827. By the
       specification it is taken in 6827 and decided in 6829, and the sweep starts in 6831
       (b = 2) or 6834 (b = 4). In 6827 the ended-map count still equals the map to sweep, and
       the new term supplies "a map waiting". The planned change says that the FIFO head rule still
       uses the ended-map count. If the rule decides "the head belongs to a later map" by
       comparing the head's map number with the ended-map count, then in 6827 the head looks
       like a detection of the map in progress. The condition is true, and track 0's step
       begins in 6828, ahead of the map's last detection. That detection is then taken after W
       and marked as a hit of the next map. Until E + 1 the old condition hid this, because
       "a map waiting" was false in E.
     - No change to the head rule is needed. In E the ended-map count still equals the map to
       sweep, so the patched condition treats any detection at the head as one of the ending
       map and holds the sweep until it is taken, as the specification requires.
     - ``windows`` (scenes ``sweep_last_slot`` and ``sweep_last_slot_32``: the
       last detection in drain slots 6, 5 and 4 at ``CODE_LEN`` 8, slot 6 at
       32, each with b = 2 and 4; run b19-1)
   * - 102
     - medium
     - A read let in in E may delay the sweep, although nothing is due in E. Case: the unit is
       idle and a track-window read reaches it in 6827. It is let in at once. The next cycle,
       6828, lets in no read, so by the specification the sweep starts in 6828. A valid
       track 0 with a hit then gives t_valid from 6836. The plan lists "no track-table read
       let in" among the terms of the condition, and the condition is evaluated in 6827. If
       the term means a read let in during the condition's own cycle, track 0's step begins in
       6829 and t_valid rises in 6837, which is row 98's symptom again. The same thing happens
       when a busy unit has settled. For example, a b = 4 decision in E - 4 (a slot 0 detection
       at gate 255 that opens a track) holds the memory from E - 3 to E - 1. A read that
       arrives in E - 2 is let in in E. The specification gives E + 1, and the plan gives E + 2.
     - The patch drops the read term from the sweep-start condition. A read let in in the
       step's first cycle still holds that step back, because the scan state gives every
       track's step up to a read.
     - ``windows`` (scene ``sweep_reads``: reads proved to land in every cycle
       from E - 2 to E + 2). Partly: each read allows every outcome of the
       cycles it can land in, and one case serves both periods, so a design
       whose read in E delays the sweep would still pass; the rule is checked
       in the model only
   * - 103
     - none
     - A read in E - 1 or in E + 1 works as planned. A read that arrives in 6826 is let in in
       6826 and leaves the condition in 6827 free, so the sweep starts in 6828. A read that
       arrives in 6828 has priority over track 0's start, so track 0's step is in 6829 and
       t_valid comes in 6837. Both values agree with the specification.
     - No change needed.
     - ``windows`` (scene ``sweep_reads``, reads arriving in E - 1 and E + 1)
   * - 104
     - none
     - STATUS.TRACK_BUSY around E. The unit is idle, the map has no detections and no track is
       valid. Track steps run from 6828 to 6891, so W = 6891. Reads carried out in 6826 and
       6827 must give 0, reads from 6828 to 6891 must give 1, and from 6894 the value must be
       0 again. Because the plan keeps the count-based waiting term, the bit is 1 from 6828. If
       the bit were taken from the new wake condition (map ending, high in 6826), reads in 6826
       and 6827 would give 1 and break the rule.
     - No change needed. Keep TRACK_BUSY off the wake condition.
     - ``windows`` (scene ``sweep_reads``: ``STATUS`` reads proved to land in E
       - 2 to E + 2 and W - 1 to W + 3). Track 0 is valid there (W = E + 70),
       not the row's empty map
   * - 105
     - none
     - The map ends with t_ready held and the port and queue full. The specification's idle
       list does not include reports, so the sweep starts in 6828. Invalid tracks take one
       cycle each, and the first valid track waits for room. Window reads are let in at once,
       and TRACK_BUSY stays 1 because of the reports. The planned condition has no term for
       the queue, so it agrees.
     - No change needed.
     - ``windows`` (scene ``held_map_end``)
   * - 106
     - none
     - A backlog of maps. While four maps wait, no second pulse is processed, so no map can end
       and the new term never meets four waiting maps. With three waiting and a map ending in
       E, the engine is sweeping or stopped, the new term is redundant, and STATUS.BACKLOG
       follows the count from E + 1. The parameter-slot row is not met either: the next
       second pulse starts at least 256 n L cycles after E, so slot m mod 4 is stable when the
       unit reads it in E.
     - No change needed.
     - release 1.1 ``stall`` (its backlog scenes), which passes on the 1.6
       RTL (run b19-1); no new scene
   * - 107
     - none
     - The W + 2 rule against the new term. If the earlier sweep ends in W = 6826, the engine
       is idle in 6827, the map to sweep has moved on to the ending map, and track 0's step
       begins in 6828 = W + 2. If it ends in W = 6827 = E, the engine is still scanning in E,
       and the count gives the start in 6829 = W + 2. Both values agree with the
       specification.
     - No change needed.
     - ``windows`` (scene ``held_map_end`` places W = E - 1 and W = E). Partly:
       the start at W + 2 is checked in the model only
   * - 108
     - none
     - A core reset asserted in 6826, 6827 or 6828 (the last one after the engine has entered
       the sweep). Every register clears asynchronously, so t_valid is low, no report
       follows, and after release TRACK_VALID, TRACK_BUSY and DROPS read 0. The next map is
       map 0 and is swept from its own E + 1.
     - No change needed.
     - ``windows`` (scene ``reset_at_end``: core reset in E - 1, E and E + 1, a
       report on the held port in the third)
   * - 109
     - none
     - A busy unit that has settled now starts in E + 1. Take a slot 0 detection at gate 255
       (t = 6820, a = 6821) that opens a track (d = 6823, b = 4). The sweep starts in
       6828 = d + 5, where 1.1 gave 6829. A slot 3 detection (t = 6823, d = 6826, b = 2) also
       starts the sweep in 6828. A slot 1 detection with b = 4 (d = 6824) starts it in 6829.
       In all three cases the condition's "decision unfinished" term must be false in
       d + 4 (b = 4) or d + 1 (b = 2), as the plan says is already so.
     - No change needed.
     - ``windows`` (scene ``sweep_last_slot``: slot 0 with b = 4, slot 3 with b
       = 2, slot 1 with b = 4)
   * - 110
     - none
     - A full-FIFO drop in t is counted at the end of t. A DROPS read carried out in t may or
       may not see it, and reads in t + 1 and t + 2 see it. In the drops_burst case (drop in
       7311 or 7312, read in 7313) this fixes row 99.
     - No change needed.
     - ``codes`` (scenes ``drops_burst`` and ``drops_next``; runs b18-1 and
       b18-3)
   * - 111
     - none
     - A no-free-track drop decided in d is counted at the end of d and shows from d + 1, where
       1.1 showed it from d + 3. A read that arrives in the cycle the decision is due takes
       that cycle, the decision fires in d + 1, and the count shows from d + 2. The
       decision-fire term covers this case.
     - No change needed.
     - ``codes`` (scene ``drops_table``; runs b18-1 and b18-3); no read is
       placed in the cycle that a track-window read takes from a decision
   * - 112
     - medium
     - When a double drop is followed by drops in the next cycles, the backlog keeps the count
       one low for more than one cycle. Case: t_ready was held, so map m's last detection sits
       ahead of detections of map m + 1, with all 64 tracks valid, CODE_LEN 8 and every lane
       enabled. The host takes reports. Map m's last detection is taken in c - 2 and dropped
       for want of a free track in c. The detection leaving in c - 1 refills the FIFO, and the
       ones leaving in c, c + 1, c + 2 and c + 3 are dropped because the FIFO is full (no
       detection of map m + 1 is taken before the sweep of map m ends). That is two drops in c
       and one in each of c + 1 to c + 3. At one count a cycle, the counter rises by one at the
       end of each of c to c + 4, so reads in c + 2, c + 3 and c + 4 give 2, 3 and 4 above the
       start. The specification requires 3, 4 and 5, because the second drop of c counts in
       c + 1 and only a drop in the read's own cycle is free.
     - The patch adds the number of drops of the cycle (0, 1 or 2) to the counter and removes
       the backlog register. A read in c + 1 then sees both drops, which the Requests-that-meet
       row allows. Releases 1.0 to 1.3 keep the backlog and the fault.
     - ``windows`` (scene ``drops_double``: ranges proved to land in every
       cycle from c to c + 5 of a double drop in a steady burst). Partly: the
       row's pattern, with full-FIFO drops in each of c + 1 to c + 3, needs the
       port held over three maps a double drop and is not played
   * - 113
     - low
     - There is a risk of counting a drop twice. A single no-free-track drop in d must add
       exactly one. If the old event register still feeds the counter next to the new
       combinational input, the count rises at the end of d and again at the end of d + 2.
     - No change needed. The patch removes the event register, and the registered flag keeps
       only its wake and ``STATUS.TRACK_BUSY`` loads.
     - ``windows`` (``drops_double``) and ``codes`` (``fifo``) read exact
       ``DROPS`` totals after the drops settle
   * - 114
     - low
     - A core reset can meet the backlog. There are two drops in c, so the backlog is 1, and
       core_rst_n falls in c + 1. After release, DROPS.DETECTIONS must read 0 until the next
       drop. A backlog register without the core reset would make it read 1 from the second
       cycle after release.
     - No change needed. The fix of row 112 removes the backlog register.
     - ``resets`` (scene ``reset_drop``: core reset in c, c + 1 and c + 2 after
       a double drop)
   * - 115
     - none
     - The 16-bit wrap. From 65,535, one drop gives 0. A double drop gives 0 and then 1 with
       the backlog, or 1 in one step with the add of row 112. From 65,534 the add gives 0.
       Every one of these values is within the specification.
     - No change needed.
     - ``limits`` (scene ``drops_wrap``), with no double drop across the wrap
   * - 116
     - medium
     - Timing of the table-drop count at 7.69 ns. Decision-fire (with the read arbitration,
       whose request comes from u_regs) AND NOT (any of the 64 match bits) AND NOT (free
       track) goes into the 3-input count and then to the DROPS.DETECTIONS counter enable in
       u_regs. The path starts in the track unit (band D east and spine) and ends in the north
       spine, 700 to 1,800 um away. If the counter's enable becomes an inferred gate, the end
       also loses the gate's early clock (about 0.64 ns on the track unit's gates). In 1.3 at
       7.69 ns the u_regs to track unit class alone missed by 0.335 ns over 17 stages, so this
       round trip could plausibly become worse than today's +0.658 ns. The path is exercised
       in every drop decision (cycle d of row 111).
     - The layout ECO must time this path first. If it is short, take the read arbitration out
       of the counted term, because a drop postponed by a read still happens one cycle later,
       or OR the 64 bits from the priority encoder's existing "any match" output.
     - the timing of the 1.6 layouts (runs/eco4-1.rst, runs/g130eco1-1.rst)
   * - 117
     - low
     - Timing of the sweep-start term. The detector's map-end flag (band D west, integration
       branch) ORs into "a map waiting". From there it feeds the engine state, the sweep index
       reset and the parameter capture, whose inferred gates are today's worst class
       (+0.658 ns). The flag is a register whose net already reaches the ended-map count, so
       it arrives ahead of the 12-bit compares. The OR adds about one gate level to the
       waiting-term path and is not on the sweep_index to gate path. The plan expects no new
       worst path, but the ECO copies the whole cone again, the weak sweep_index driver
       included.
     - No change needed. The ECO should check that end again.
     - the timing of the 1.6 layouts (runs/eco4-1.rst, runs/g130eco1-1.rst)
   * - 118
     - low
     - The change adds a backlog flop, and the old drop event register loses its only
       functional load. The 1.1 functional ECO added no flop and relied on that for its scan
       chains and clock tree.
     - The patch adds no flop. The event and backlog registers lose their loads, and the
       layout ECO must keep the scan chains whole around them.
     - the frozen check of the 1.6 sign-off runs and the own scan shift check
       (runs/eco4-1.rst, runs/g130eco1-1.rst)
   * - 119
     - low
     - The specification does not say in which cycle a no-free-track drop happens. The DROPS
       row of Requests that meet needs that cycle, now that the count shows the drop from
       d + 1.
     - Specification changed (Tracks: the cycle of each kind of drop, and that ``DROPS``
       counts a drop at the end of its cycle).
     - ``codes`` (scene ``drops_table``)
   * - 120
     - low
     - Found by a run, not by a reader. The specification does not say in
       which cycle ``CTRL.ENABLE`` judges a start taken at the port. A start
       taken in the cycle in which the core carries out the ``CTRL`` write
       begins a pulse on the 1.6 RTL, and one taken in the cycle
       before it is ignored (run b17-5, with the write placed in 602 and in
       603 against a start in 602). A design that judged the start against
       the enable of an earlier or later cycle would differ only in the cycles
       around W.
     - The specification (section Sample stream) now gives the cycle: a sample
       is judged against ``CTRL.ENABLE`` as it stands in the next cycle, so a
       start in the cycle in which a ``CTRL`` write is carried out sees the new
       value. The RTL is unchanged.
     - ``resets`` (``reset_traffic`` step 10) plays only the starts on which
       both readings agree (W - 2 ignored, W + 2 begins); the starts in W and
       W + 1 are not played
   * - 121
     - high
     - A missed +0.25 ns setup margin could neither pass the release bars nor be listed, since
       no pending row may match the new configurations and a pending row fails at release.
     - +0.25 ns and +0.05 ns are ``setup_slack_ns`` and ``hold_slack_ns`` goals in each
       metal-only configuration. After three well-founded attempts a missed goal would be that
       configuration's one pending row, and that grade's release would end open.
     - the sign-off runs of both metal-only configurations (so-metal-t1: +0.326 ns,
       so-g130metal-t1: +0.315 ns, and the release runs); not needed
   * - 122
     - high
     - A later clock tap alone cannot give +0.25 ns: in the grade the engine-state path at
       +0.380 ns loses what the tap gains, and at 117.5 MHz the tap needs more than the 79 ps
       of insertion left.
     - Spare gates for a restructured lowest-match select of logarithmic depth lie within
       about 50 um of each grade's cone in the base (the select set), with buffers and clone
       gates beside the cone's last cells (the tail sets). No clock tap was moved.
     - ``make metal-paths``, ``g130metal-paths`` and ``runs/metal-1.rst`` (runs metal-1 to
       metal-4, g130metal-1 to g130metal-6); ``make spares-check``
   * - 123
     - high
     - A spare flop on a clock leaf costs about 3 uW and a tree sink; a tied flop on a scan
       chain breaks shift; any added flop fails the frozen clock-tree check.
     - Spare flops have every input, clock and reset included, tied low and stay off the
       chains. The own scan check leaves out only flops named ``spare_`` with a tied clock and
       counts them; the base's ``except`` names the prefix.
     - the own scan check of both bases (60 spare flops left out, 7,030 flops on the chains),
       ``make spares-scan-fails``, and the base's frozen check (so-spares-t1, so-spares-1)
   * - 124
     - medium
     - The project's own equivalence proof pairs registers one to one and refuses a netlist
       with spare flops.
     - The own proof runs on a copy without the unused spares and their tie cells
       (``flow/spares/strip.py``), and says so; the sign-off command's equivalence check judges
       each netlist as it is.
     - ``make spares-own-equiv`` and the other three stages' ``*-own-equiv``, and the equiv
       group of so-spares-t1, so-metal-t1 and so-g130metal-t1
   * - 125
     - medium
     - The ``t_valid`` branch cost about 3.3 ps per fF, so a spare 100 to 150 um away would
       spend the 20 ps bar on wire alone.
     - A spare ``buf_2`` and ``inv_2`` within 20 um of the ``t_valid`` register in both bases
       (12.8 and 11.0 um); the grade's metal-only ECO puts its 1.6 branch behind the buffer.
     - ``make spares-check-fails``, ``g130spares-check`` and the grade's comparison of
       ``t_valid`` in ``make g130metal-views-compare``
   * - 126
     - high
     - A core reset during a coefficient window write can write another word. In cycle W the
       sequencer registers address 45, mask and enables for ``u_coef0``; the macro needs
       ``A_ADDR`` and ``A_BM`` held about 0.85 ns after the next edge at slow. A reset that
       reaches the address, mask and enable registers inside that window clears their bits
       at the reset tree's times, so the half-word can land in word 5 or 40, and the wrong
       word survives the reset.
     - The address, bit-mask, data and enable registers of both coefficient memories have no
       reset. The enables' next state is 0 in reset (the request, the pipeline valid bits and
       the window state are cleared), so they fall at the first clock edge of a reset, in
       step with the clock, and the pins change only at timed moments.
     - ``make pin-resets-rtl`` and ``pin-resets-rtl-fails`` (CI), ``eco5-pin-resets``,
       ``g130eco5-pin-resets`` and their ``-fails`` targets on the 1.7 netlists; no
       simulation shows the race, since a simulator clears every bit at once
   * - 127
     - high
     - A core reset shortly before the host's sampling edge clears ``t_valid`` and the 64
       ``t_data`` bits at times spread by the reset tree, so a host that is not reset by
       ``core_rst_n`` can take a report with some bits already 0.
     - ``t_data`` has no reset and no meaning while ``t_valid`` is low; ``t_valid`` keeps its
       reset. A report taken as the reset falls is whole.
     - the same pin reset check, whose endpoints include every ``t_data`` bit
   * - 128
     - none
     - The next state of the coefficient address register selects between the bank schedule's
       address and the window's on ``pipe_valid[1]``. A window write that waited while a pulse
       was still running would start once ``running`` and ``pipe_valid[1]`` clear, and a core
       reset that cleared both before it cleared the request, within tens of picoseconds of a
       clock edge, could let the enables take the window access while some address bits take
       the schedule's address.
     - None needed: a window request never waits on ``running`` or ``pipe_valid[1]``, because
       the window is refused unless the detector is disabled and ``STATUS.BUSY`` rises before a
       pulse starts processing.
     - ``make window-wait-proof`` (CI): on release 1.8's RTL, with the register file and the
       sequencer joined as in the top and every other input and the core reset free,
       k-induction proves that a request that meets an idle window finds ``running`` and
       ``pipe_valid[1]`` clear, and covers reach both; ``make window-wait-proof-fails`` (CI)
       finds a counterexample at step 3 when the register file ignores ``STATUS.BUSY``
       (runs window-wait-1, window-wait-bad-1)
   * - 129
     - none
     - In the cycle in which a coefficient-window write issues, the next state of the
       registers at the coefficient memories' pins comes from the request (``coef_win_req``)
       and from the crossing's copy of the access (``access_addr``, ``access_write``,
       ``access_wdata``), which the core reset clears asynchronously through the reset tree. A
       core reset that falls in that cycle reaches those registers' inputs at times spread over
       several nanoseconds, so at the edge that ends the cycle an enable can take the write
       while some address, bit-mask or data bits take the cleared value. At slow, without
       derate, a reset between 6.122 and 1.715 ns before that edge can give such a mix at
       117.5 MHz, and between 5.929 and 2.065 ns in the grade. Written at the next edge, the
       mix would change another word or part of the addressed one.
     - None needed: the reset clears the coefficient clock gate's enable ``cg_coef_en`` well
       within a period, so the memories take no clock edge after the issue cycle and the pin
       registers' next state of that cycle is never written.
     - ``make eco5-reset-window`` and ``g130eco5-reset-window`` (runs reset-window-3 and
       g130reset-window-3): on the final databases at slow, every reset that can give the mix
       has cleared the gate's enable 6.450 ns (grade 5.548 ns) before the gate's setup and hold
       window for the next edge, and the gate is closed for every edge after a reset's first
       edge; ``make eco5-reset-window-gate-fails`` puts 9 ns on the enable's wire and passes
       only when both checks fail (run reset-window-gate-bad-1). No simulation shows it, since
       a simulator clears every bit at once
   * - 130
     - low
     - The coefficient clock gate's enable ``cg_coef_en`` is cleared asynchronously by the core
       reset. A reset whose clear reaches the gate's latch inside its setup and hold window for
       the edge at which the memories take a window write can let the gate pass that edge,
       block it or cut it short. A write made by a clock pulse shorter than the memories'
       minimum pulse width is outside their timing models, so the addressed word may be left
       at neither its old nor its new value, which the specification's Resets section rules
       out. The address pins are held through that edge, so nothing in the models points to
       another word. At slow, without derate, this needs a reset between 3.776 and 3.505 ns
       before that edge at 117.5 MHz (0.271 ns), and between 4.207 and 3.972 ns in the grade
       (0.235 ns). Such a reset falls in the cycle after the issue, when the pin registers
       hold the whole write.
     - None in 1.8. Removing it needs the gate's enable to fall only at ``core_clk`` edges
       (for instance from a synchronized copy of the core reset); the gate would then no
       longer close before the edge after the issue cycle, so row 129's mix would have to go
       too, with the request, the crossing's copy and the window state cleared in step with
       the clock. That is an RTL and layout change, and it was not made.
     - ``make eco5-reset-window`` and ``g130eco5-reset-window`` (runs reset-window-3 and
       g130reset-window-3) give the window from the final databases; found by reading the RTL
       and the gate cell's timing model. No simulation shows it. The integration, bank and
       track clock gates have enables of the same form; what a short pulse there does was not
       worked through
