Design review
=============

The plan was reviewed twice by people who had only the requirements and the
plan, with the aim of breaking it. Each row is a fault that was shown with a
concrete failing case. The first thirteen rows come from the first review,
the last six from the second. The last column names the testbench run
(``+test=NAME``) or the layout run that covers the row; the runs are listed
in the testbench section of the README.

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
