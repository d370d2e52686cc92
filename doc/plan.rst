Meteor-head echo detector: design plan
======================================

The detector is one flat block, ``mhd``, in IHP SG13G2. It takes beam-summed
baseband samples from the down-converter, correlates each pulse against
Doppler-shifted copies of the transmitted phase code in a bank of seven
complex multiply-accumulate lanes, integrates two pulses coherently, detects
echoes against a noise-scaled threshold and follows them as tracks. All
signal processing runs on ``core_clk`` at 117.5 MHz (8.51 ns). Configuration
arrives over APB3 on ``pclk`` at 50 MHz, asynchronous, and reaches the core
through one handshake. What is seen at the ports and registers is specified
in the interface specification; this plan covers how the block is built.

Data flow
---------

A pulse moves through the block in this order.

1. The ingest unit pairs samples into 64-bit words and writes them into one
   half of the echo history (``u_echo``).
2. When the pulse is complete and the bank is free, the sequencer replays it
   into the replica bank. Every lane gets the same sample and its own
   coefficient from ``u_coef0`` or ``u_coef1`` and accumulates over the code.
3. Each finished gate leaves the bank as seven lane sums. The drain shifts
   them to the spine, where the scaler takes one a cycle.
4. The first pulse of a pair stores its scaled sums in the integration banks
   (``u_int0`` to ``u_int3``). The second pulse rotates its sums by the bin's
   interpulse phasor, adds the stored ones and passes the totals on.
5. The detector forms the power of each total, compares it with the
   threshold and updates the noise floor. Detections go to the track unit,
   which keeps its table in ``u_track`` and reports confirmed tracks on the
   track port.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
     - clock
     - estimate (cells)
   * - ``mhd_ingest``
     - input registers, sample pairing, two-word write buffer, pulse
       bookkeeping
     - free
     - 500
   * - ``mhd_seq``
     - pulse queue, pairing and shadow copies, pass, gate and chip counters,
       echo read schedule, root-gate enables, pulse timing
     - free
     - 600
   * - ``mhd_echo_read``
     - echo port arbitration, sample select, broadcast register
     - free
     - 400
   * - ``mhd_lane`` x 7
     - stages S0 to S3 and the hold register
     - bank gate and lane enables
     - 7 x 1,740
   * - ``mhd_drain``, ``mhd_scale``
     - drain chains, shift, round and saturate
     - bank gate
     - 700
   * - ``mhd_rotate``
     - complex multiply by a 10-bit phasor, round and saturate
     - integration gate
     - 3,200
   * - ``mhd_integrate``
     - first-pulse writes and second-pulse reads of the four banks
     - integration gate
     - 1,200
   * - ``mhd_detect``
     - power, threshold, clipped noise sum, serial divide
     - integration gate
     - 2,400
   * - ``mhd_track``
     - detection FIFO, parallel association, sweep, report queue, track port
     - track gate
     - 9,000
   * - ``mhd_apb``, ``mhd_regs``
     - APB3 slave, crossing, register file, phasors
     - ``pclk``, free
     - 1,500

The cell count at first synthesis set ``LANES`` within 6 to 8 to the value
nearest the planned 32,000 logic cells (buffers and ties left out): 29,632
at 6, 31,365 at 7 and 33,112 at 8, so ``LANES`` = 7. A lane costs about
1,740 cells (the difference between those counts, against 2,200 first
estimated), so the table adds up to about 31,700. The track unit's growth
decided the lane count: with the 2,700 cells first planned for it, the same
rule would have given eight lanes and 16 bins. Lanes 0 to 3 sit in the
west half of band L and lanes 4 to 6 in the east half; lane 7 is not built,
and bins 7 and 15 do not exist. The track unit came out at about 9,000 cells
against the 2,700 first planned, because its FIFO (16 x 56 bits) and the
per-track predictions (64 x 14 bits) that parallel association needs are
flip-flops. At about 237,000 um2 it is more than the east part of band D
can hold, so it spreads into the spine of band D next to ``u_track``. The
outline was frozen from the placed netlist with the unit at this size.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - width
   * - S0
     - lane sample and coefficient registers
     - 24 + 12 bits
   * - S1
     - four 12 x 6 products (ii, qq, iq, qi)
     - 4 x 18 bits
   * - S2
     - I = ii - qq, Q = iq + qi
     - 2 x 19 bits
   * - S3
     - accumulator: load on the first chip, add otherwise
     - 2 x 24 bits

A product is at most 2048 x 32 = 65,536 in magnitude, a complex term at most
131,072, and 32 chips at most 4,194,304, so 24 bits hold any sum. The
accumulator is a one-cycle loop by design. The sample broadcast is
registered at the spine and again in every lane, and each lane's coefficient
is registered at the macro pins above it, so neither fan-out shares a cycle
with a multiplier.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_echo``
     - 512 x 64
     - two pulses of 288 samples, two samples a word
   * - ``u_coef0``, ``u_coef1``
     - 64 x 64
     - coefficients of lanes 0 to 3 and 6 to 4, address pass x 32 + chip
   * - ``u_int0`` to ``u_int3``
     - 512 x 64
     - stored first-pulse sums, bank bin[1:0], address {bin[3], gate}, half
       bin[2]
   * - ``u_track``
     - 256 x 64
     - four words per track

All eight are single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` macros behind the
wrappers ``mhd_sram_512x64``, ``mhd_sram_256x64`` and ``mhd_sram_64x64``,
with BIST pins tied inactive and ``A_DLY`` tied to 1. Every read lands in a
register at the macro pins, and every macro input comes straight from a
register. Bank accesses are plain reads or masked half-word writes, never
read-modify-write. The first pulse of a pair only writes and the second only
reads, and the two never overlap, so no bank sees two accesses in a cycle.

Schedule and throughput
-----------------------

Samples arrive at 2 MSPS, one every 58.75 core cycles, so a pulse of 288
samples arrives over about 16,920 cycles. A pulse takes 2 passes x 256 gates
x ``CODE_LEN`` chip cycles in the bank: 16,384 cycles at 32 chips. The
pipeline from the echo read to the integrator's last write adds a few tens
of cycles. The budget is the 200 us minimum interpulse period, 23,500
cycles, so about 7,000 cycles (30%) remain. The next pulse writes the other
half of the echo history while this one is read, and the half that it will
overwrite was freed a whole pulse earlier.

The bank reads a word every other cycle, and two in a row where an odd gate
starts, because gate g needs samples g to g + ``CODE_LEN`` - 1. Echo writes
use the free cycles. A word arrives every 8 cycles at the fastest permitted
sample spacing, so the two-word write buffer never overflows in specified
use.

The drain moves seven sums to the spine in seven cycles, one per cycle, in
lane order 3, 6, 2, 5, 1, 4, 0. Since a gate lasts at least 8 cycles, it
is empty before the next gate ends. Rotator, integrator and detector take
one sum per cycle.

The track unit compares a detection with all 64 tracks in one cycle,
because each track's predicted gate and bin are held in flip-flops beside
its flags. The strongest-hit update is a read, compare and write on
``u_track``, so the unit takes a detection every 4 cycles or better, which
keeps pace with a strong echo over all seven lanes at 32 chips. Sweeps run
once per map, in map order, after the map's last detection.

Each map carries its own track parameters. When the second pulse of a pair
starts, the sequencer passes the pair's shadow ``GATE_WIN``, ``BIN_WIN``,
``CONFIRM_HITS`` and ``DROP_MISSES`` to the track unit with the map start,
and the unit keeps them in four 20-bit slots by map number modulo 4. It reads
the slot of the map that it works on, so a map whose detections reach it late
(all in the last gates, after the next pair has begun) still uses its own
pair's values. The waiting maps are bounded at four, one per slot. The
track unit tells the sequencer when four ended maps wait, and the sequencer
then holds a second pulse in the echo history instead of starting it. The
next pulse still finds the half that the pair's first pulse has left. The
pulses after it find no free half and are dropped as overruns, which
``DROPS.PULSES`` counts, so the bound needs no counter of its own. It costs
one compare of the map-end count with the unit's map number, a term in the
sequencer's start condition and a status bit.

The FIFO's write side, its storage, the count of ended maps and the four
slots run on the integration clock, because detections, map ends and map
starts come from the detector and the sequencer while that gate is open and
the track gate may still be closed. Each entry carries its map number, and the
unit sweeps a map once the count says that it has ended and the FIFO head is
empty or belongs to a later map, so a map's last detections are always taken
before its sweep. The track gate opens for a FIFO entry, an ended map that
waits for its sweep, a queued report or a window access.

Association runs in three registered steps: the FIFO head with its gate
window bounds, the 64 compares into a match vector, and the choice of the
lowest match with the memory address. Each track's prediction is held
saturated to -256..511 in 10 bits, which keeps every compare exact because no
gate window reaches outside -255..510. The threshold, the masks and the cell
count of a map are latched in the detector at the map start, like the track
parameters, so the late cells of a map are judged with its own values.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - drives
   * - ``core_clk``
     - 8.51 ns (40 ns in scan shift)
     - west edge, band D
     - everything but the APB slave
   * - ``pclk``
     - 20 ns (40 ns in scan shift)
     - north edge
     - the APB slave and the request side of the crossing

The clock root sits at the middle of the spine and drives four gates next to
it: the bank (lanes, drain, scale), the integration path (rotator,
integrator, detector and the integration memories), the track unit and the
coefficient read. Each enable is a register in the sequencer next to its
gate, and is the OR of every reason its unit has work, including a window
access, a detection in the FIFO, a queued report and a pending sweep.
Synthesis infers a second level of gates from register enables, so no clock
path has more than two gates.

The SRAM clock pins are tapped about 1.0 ns ahead of the register leaves at
the slow corner. That gives the 512 x 64 read (6.48 ns clock to output) about
2.4 ns for wire and setup, and covers most of the macros' input hold. The
insertion delay limit is 2.7 ns; the root at the middle of the spine keeps
every sink within about 1,700 um of Manhattan wire and the plan aims at
2.4 ns.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. In test mode the synchronizers are
bypassed, so the resets come straight from their pins.

Clock crossing
~~~~~~~~~~~~~~

An APB access crosses as a four-phase request and acknowledge through
two-flop synchronizers. Address, write data and read data wait in registers
without reset, which are stable while the other side samples them. The core
raises a busy level when it accepts a request and holds it until it sees the
request fall, and the APB side starts no request while busy or acknowledge
is high. A short ``presetn`` therefore never lets a new access take an old
answer. The core reset reaches the APB side through a synchronizer, and the
APB side ends a waiting access with an error when it sees it.

Power
-----

Idle standard-cell power must stay within 15% of full load, and one-pass
load within 60%. In idle only the clock root, the ingest control, the
sequencer and the handshake toggle, because the four root gates are closed.
Within the bank, lane and pass masks are folded into the enables of every
lane's stages S0 to S3, so a disabled lane's operand registers hold and its
multipliers see no new inputs. Registers that need not change have enables,
which synthesis turns into fine-grained gates. SRAMs have ``A_MEN`` low
whenever they are not accessed.

Power is measured on the final netlist with extracted parasitics at the
typical corner, from equal steady-state windows of the testbench's idle,
partial and workload runs.

Scan
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbp_1``) and every clock
gate a ``sg13g2_slgcp_1`` whose test enable is ``scan_en``. Eight chains are
stitched by location after the first global placement: chains 0 to 6 on
``core_clk`` and chain 7 on ``pclk``. No chain crosses a clock domain, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage.
In shift mode both clocks run at 25 MHz with ``scan_en`` and ``test_mode``
high.

Floorplan and timing budgets
----------------------------

The floorplan follows the data flow in rows, north to south: the
coefficient memories, band L with the lanes under their coefficient slots,
``u_echo`` and ``u_track``, band D with the rotator, detector and track unit,
``u_int0`` and ``u_int1``, band I with the integrator, and ``u_int2`` and
``u_int3``. Every macro is 784.48 um wide, so two side by side leave a spine
of about 320 um at the centre, which carries every vertical route between
bands, the clock root and its gates, the sequencer, the APB logic at the
north end and the scan pins at the south end. The derivation of the outline,
band heights, pin channels, grid and clock tree is in the physical design
notes.

.. list-table::
   :header-rows: 1

   * - port group
     - budget outside
     - left inside the 8.51 ns period
   * - ``s_*``
     - 3.4 ns input
     - about 4.8 ns from pin to the ingest registers at the west edge
   * - ``t_*``
     - 4.3 ns output, and input on ``t_ready``
     - about 3.9 ns from the output registers to the east edge
   * - ``apb_*``
     - 9 ns input and output on ``pclk`` (20 ns)
     - about 10.7 ns

Budgets count from the mean clock arrival at the registers, and the period
has 255 ps of setup uncertainty taken from it.
