Meteor-head echo detector: interface specification
===================================================

The detector correlates each radar pulse against Doppler-shifted copies of
the transmitted binary-phase code, integrates two pulses coherently, detects
echoes above a threshold scaled by a noise-floor estimate, and follows them
as tracks. This document gives everything that can be seen at the ports and
registers, with the numbers that a testbench needs. The block structure,
floorplan and clocking are in the design plan.

The release has ``LANES`` = 7, the lane count that came nearest the planned
size at first synthesis. Lane k (0 to 6) of pass p (0 or 1) gives Doppler bin
b = 8p + k, so the 14 bins are 0 to 6 and 8 to 14; bins 7 and 15 do not
exist. There are 256 range gates (``gate`` 0 to 255). A map is the set of
3,584 cells (bin, gate) that one pulse pair produces.

The design can also be built with ``LANES`` from 6 to 8. Lane k of 4 or more
then takes slot 7 - k of memory 1, ``LANE_MASK`` resets to the built lanes and
reads 0 at the others, and drain slot 2j carries lane 3 - j and slot 2j + 1
lane ``LANES`` - 1 - j where that is 4 or more.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``s_data``
     - in
     - 24
     - core_clk
     - sample, I in [23:12], Q in [11:0], two's complement
   * - ``s_valid``
     - in
     - 1
     - core_clk
     - one sample in this cycle
   * - ``s_start``
     - in
     - 1
     - core_clk
     - with ``s_valid``, the first sample of a pulse
   * - ``t_data``
     - out
     - 64
     - core_clk
     - track report
   * - ``t_valid``
     - out
     - 1
     - core_clk
     - a report is on ``t_data``
   * - ``t_ready``
     - in
     - 1
     - core_clk
     - the host takes the report
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 controls
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready`` in a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer done, and its error flag
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test control; both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains 0 to 6 on ``core_clk``, chain 7 on ``pclk``

``scan_out`` is driven low in the RTL and becomes the chain outputs once the
chains are stitched. In functional use ``scan_en`` and ``test_mode`` are held
low and ``scan_in`` is ignored.

Sample stream
-------------

The stream has no back-pressure. A sample is taken in each cycle with
``s_valid`` high. Samples must be at least 4 cycles apart (the down-converter
gives one every 58.75 cycles on average at 2 MSPS). ``s_start`` is read only
with ``s_valid``. A sample is judged against ``CTRL.ENABLE`` as it stands in
the next cycle, so a start in the cycle in which a ``CTRL`` write is carried
out sees the new value.

A pulse is 288 samples, numbered 0 to 287. It begins with a sample that has
``s_start`` high and is complete at its 288th sample. The following rules
decide what happens to each sample.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``s_valid`` with ``s_start`` while ``CTRL.ENABLE`` is 0
     - ignored; no pulse begins
   * - ``s_valid`` with ``s_start`` while a pulse is being received
     - the partial pulse is dropped and counted in ``DROPS.PULSES``; a new
       pulse begins with this sample
   * - ``s_valid`` with ``s_start`` while the echo-history half that the
       pulse would use still holds a pulse that is waiting or being
       processed
     - overrun: the new pulse is dropped and counted in ``DROPS.PULSES``;
       its samples are ignored up to the next ``s_start``. A half is free
       for a start on the port from cycle S + 256 n L of the pulse in it (S, n
       and L as in Track unit timing).
   * - ``s_valid`` without ``s_start`` outside a pulse (after a complete
       pulse, after a drop, after reset)
     - ignored
   * - ``CTRL.ENABLE`` cleared while a pulse is being received
     - the partial pulse is abandoned and not counted
   * - a sample that finds two words already waiting to be written
     - the sample is dropped, ``STATUS.OVERFLOW`` is set, and the sample
       still counts towards the 288; this only happens when the 4-cycle
       spacing is broken

The echo history holds two pulses. Pulses take its halves in turn: the half
changes each time a pulse completes, so a dropped pulse's half is used again
by the next pulse.

Pulse processing
----------------

A complete pulse is processed when the bank is free, in pass 0 (bins 0 to 6)
and then pass 1 (bins 8 to 14), with passes that ``PASS_MASK`` leaves out
skipped. Pulses are processed in the order in which they completed.

Let ``x[n]`` be sample n of the pulse as a complex number (I + jQ) and
``L`` = ``CODE_LEN``. For pass p, lane k (bin b = 8p + k) and gate g, the
correlator sum is

.. code-block:: text

   acc[b][g] = sum over c = 0 .. L-1 of  x[g + c] * w[p][c][k]

with exact complex products (I = xi*wi - xq*wq, Q = xi*wq + xq*wi). The sum
is exact in 24-bit two's complement; it cannot overflow. ``w[p][c][k]`` is
the coefficient of lane k for chip c of pass p: for lanes 0 to 3 it is slot k
of word 32p + c of coefficient memory 0, and for lanes 4 to 6 it is slot
7 - k of the same word of coefficient memory 1 (slot 0 of memory 1 is not
read). Slot s of a 64-bit word holds
the 6-bit I part in bits [16s+5:16s] and the 6-bit Q part in bits
[16s+13:16s+8]; other bits are not read.

Each component of the sum is then scaled:

.. code-block:: text

   scaled = sat16( floor( (acc + h) / 2^SHIFT ) ),  h = 2^(SHIFT-1), or 0 when SHIFT = 0
   sat16(v) = min(max(v, -32768), 32767)

This is rounding half-up (towards plus infinity on a tie), applied to I and Q
separately. Lanes that ``LANE_MASK`` leaves out produce no result, and their
bins are not stored, detected or counted.

Pulse pairs
-----------

Pulses are integrated in pairs. A pulse is the first of a pair unless a first
pulse is waiting, in which case it is the second. The role is decided when the
pulse completes; an event after that affects only later pulses. The pairing restarts, so the
next pulse is a first pulse, on any of these events:

* a pulse is dropped (short or overrun);
* ``CTRL.ENABLE`` is cleared;
* a core reset;
* the second pulse's ``s_start`` comes more than ``PAIR_GAP`` x 16 core cycles
  after the first pulse's ``s_start``, with the ``PAIR_GAP`` in force when the
  first pulse begins, two cycles after its ``s_start``; the late pulse then
  becomes a new first pulse.

When a first pulse starts processing, ``LANE_MASK``, ``PASS_MASK``,
``THRESH_SCALE`` and the track parameters (``GATE_WIN``, ``BIN_WIN``,
``CONFIRM_HITS``, ``DROP_MISSES``) are copied into shadow registers, and both
pulses of the pair use the copy. A write to these fields during a pair takes
effect from the next pair. A write in the same cycle as the copy also takes
effect from the next pair.

The first pulse stores its scaled sums for every enabled cell. The second
pulse rotates each of its scaled sums by the bin's phasor and adds the stored
sum:

.. code-block:: text

   ri = xi*pi - xq*pq        rq = xi*pq + xq*pi      (phasor b: pi + j pq)
   rot = sat16( floor( (r + 256) / 512 ) )           for ri and rq alike
   total = sat16( stored + rot )                     for I and Q alike

The phasor has 10-bit two's complement parts with 9 fraction bits, so the
phasor 511 + j0 is the nearest to 1. The totals go to the detector and are
not stored. The stored sums of an unfinished pair are never added to a pulse
of another pair.

Detection
---------

For every enabled cell of the second pulse the detector forms
P = I^2 + Q^2 of the total (32 bits, unsigned) and compares it against the
threshold of the map:

.. code-block:: text

   T = floor( N * THRESH_SCALE / 16 )          N: the noise floor for this map
   detection  if  P > T

The noise floor follows the clipped mean cell power of the previous map:

.. code-block:: text

   S = sum over the map's enabled cells of min(P, T)
   C = number of enabled cells (256 per enabled bin)
   N_next = max( ceil(S / C), NF_INIT )

N_next takes ``NF_INIT`` as it stands in cycle E + 46, when the divide
finishes (E is the cycle in which the map ends, see Track unit timing). The
first map after a core reset, the first after ``CTRL.ENABLE`` changes from 0
to 1, and the first map whose shadow ``LANE_MASK`` or ``PASS_MASK`` differs
from the previous map's use N = ``NF_INIT``. Such a map takes ``NF_INIT`` as
it stands in one of the three cycles after its second pulse starts processing
(S + 1 to S + 3 in the terms of Track unit timing). Because N never falls
below ``NF_INIT`` and ``THRESH_SCALE`` is at least 32 (T at least 2N), the
floor recovers from a quiet map.

``NOISE_FLOOR`` reads the N of the map in progress and, between maps once the
divide has finished, max(ceil(S / C), ``NF_INIT``) of the last map
(``NF_INIT`` before the first map after a core reset). A map that restarts
from ``NF_INIT`` shows it from its start. ``DETECT_COUNT`` reads the number of
detections in the last complete map.

Detections leave the detector in processing order: pass 0 before pass 1,
gate 0 to 255 within a pass, and within a gate the bins 8p + 3, 6, 2, 5, 1, 4, 0
(lanes left out are skipped). This is the order in which the drain brings the
lanes' sums to the spine. Maps are numbered from 0 after a core
reset; a map's number is the count of maps completed before it, modulo 4,096.

Tracks
------

The track unit holds up to 64 tracks (``track`` 0 to 63). Each has a valid
flag, a confirmed flag, a hit flag for the current map, and in the track
memory its counts, position, rate, first detection and the strongest
detection of its last hit map. A core reset clears every flag, so no track
outlives it. ``CTRL.ENABLE`` does not affect tracks.

Detections enter a 16-entry FIFO. A detection that finds the FIFO full is
dropped and counted in ``DROPS.DETECTIONS``. The unit takes each detection in
order and compares it with every valid track at once:

* it joins the lowest-numbered valid track for which
  ``|gate - (pos + rate)| <= GATE_WIN`` and ``|bin - track bin| <= BIN_WIN``;
* if the track has no hit in this map, the detection becomes its hit;
  otherwise it replaces the hit only if its power is strictly greater;
* a detection that joins no track opens the lowest-numbered free track, with
  pos = gate, rate = 0, bin = bin and no hits; that detection is its hit and
  its first detection;
* a detection that joins no track when all 64 are valid is dropped and
  counted in ``DROPS.DETECTIONS``.

A detection that finds the FIFO full is dropped in the cycle in which it
leaves the detector, and one that finds no free track in the cycle of its
decision (d(i) in Track unit timing). ``DROPS`` counts a drop at the end of
its cycle (see Requests that meet).

After the last detection of a map has been taken, and before any detection
of a later map, the unit sweeps every valid track in order 0 to 63, once per
map, whatever happens at the track port. For a track with a hit (gate gh,
bin bh, power ph):

* rate = gh - pos if the track had a hit before, else 0, clamped to
  -128..127; pos = gh; bin = bh; hits = min(hits + 1, 255); misses = 0;
* if the track is not confirmed and hits is ``CONFIRM_HITS`` or more, it is
  confirmed and a *confirm* report is sent; a confirmed track that was
  already confirmed sends a *hit* report.

For a track without a hit: pos = pos + rate (clamped to -512..511),
misses = misses + 1, and when misses is ``DROP_MISSES`` or more the track is
closed (its valid and confirmed flags clear). Closing a confirmed track sends
a *close* report. The hit flags then clear for the next map.

When the track port is held, the report queue fills and the unit waits;
reports are never dropped. Maps that complete meanwhile are swept later, each
on its own and in order, so every map counts once for every track.

The association and sweep of a map use the track parameters of its own pair,
the shadow copy taken when the pair's first pulse started. The copy travels
with the map: when the second pulse starts processing, it is stored for that
map number in one of four slots (map number modulo 4), and the unit reads the
slot of the map that it works on. The unit copies the slot into its own
registers when it starts a map, at its first detection or its sweep, and keeps
that copy until the sweep ends. A map therefore keeps its parameters however
late its detections reach the unit, for example when all of them lie in the
last gates and the next pair has already started.

Held track port
~~~~~~~~~~~~~~~

A map is *waiting* from the cycle after it ends (see Track unit timing)
until the cycle in which its sweep ends, both included. While the track port is held,
waiting maps build up. At most four maps wait, one for each parameter slot:

* a second pulse does not start processing while four maps wait; it stays in
  its half of the echo history and starts in the first cycle in which three or
  fewer wait, and ``STATUS.BACKLOG`` is set while four wait;
* the next pulse takes the other half, which the pair's first pulse has left,
  and completes as a first pulse (``STATUS.PAIR_PENDING`` reads 1);
* pulses after it find no free half and are dropped as overruns and counted in
  ``DROPS.PULSES``; the first such drop restarts the pairing, so the waiting
  first pulse is later processed alone and gives no map, and overruns go on
  until the held second pulse has been processed;
* detections that find the FIFO full are dropped and counted in
  ``DROPS.DETECTIONS``.

So every map is associated and swept with its own pair's parameters, no map
is lost, and every pulse and detection that is lost is counted. A held second
pulse's ``PULSE_CYCLES`` includes its wait, so it can exceed the 23,500 cycles
that the register map gives for a served track port, and the largest value
keeps it until a core reset. ``STATUS.BUSY`` stays 1 while a pulse is held,
so the detector cannot become disabled, and protected writes are refused,
until the host takes enough reports for the pulse to be processed.

When a sweep ends in the same cycle in which a complete second pulse could
start, four maps still wait in that cycle: the pulse starts in the next
cycle, and its slot is written after that. In general a held second pulse
starts in the cycle after the sweep that frees a slot ends, or in the cycle
after its last sample is written, whichever is later, provided it is next in
order and the bank is free.

Track unit timing
~~~~~~~~~~~~~~~~~

The unit is exactly timed, so that the drops of a full FIFO follow from the
detections. Let S be the cycle in which a pulse starts processing (for a
map, its second pulse), L = ``CODE_LEN``, n the number of enabled passes,
q = 0 for the first enabled pass and 1 for the second, and k_last the last
drain slot whose lane is enabled. The detection of gate g in drain slot k
(k = 0 to 6 for bins 8p + 3, 6, 2, 5, 1, 4, 0) leaves the detector in cycle

.. code-block:: text

   t = S + (256 q + g + 1) L + 20 + k

whether or not the lanes of the other slots are enabled. The map's last
detection leaves in S + 256 n L + 20 + k_last, and the map ends in the next
cycle, E = S + 256 n L + 21 + k_last (S + 256 n L + 27 with every lane).

A pulse starts processing in the cycle after its last sample is written to
the echo history. With the write buffer empty, that is 4 cycles after its
last sample is on the port. If the bank is still busy then, the pulse starts
9 cycles after the last chip cycle of the pulse before it (S' + 256 n' L + 9
for a pulse before it that started in cycle S' with n' passes).

A detection that leaves in cycle t is stored if fewer than 16 detections are
stored at the start of cycle t; a detection that the unit takes in cycle t
still holds its entry in that cycle. Otherwise it is dropped. The unit takes
the detections in order. Detection i, stored in cycle t(i), is taken in cycle
a(i) and decided in cycle d(i):

.. code-block:: text

   a(i) = max( t(i) + 1, d(i-1) )
   d(i) = max( a(i) + 2, d(i-1) + b(i-1) )
   b    = 4 when the decision opens a track or meets a track that already
          has a hit in this map, 2 when it gives a track its first hit in
          this map or drops the detection for want of a free track

For the first detection of a map, or one after an idle gap, d(i-1) is in the
past and a(i) = t(i) + 1, but never earlier than the cycle after the sweep of
an earlier map ends. A track-window read that the unit lets in delays the
next decision or the next valid track's step by one cycle. It delays neither
a sweep's start nor the visit of a track that is not valid (see Track-window
and status reads). The cycle in which a read arrives depends on
the APB crossing, so the drops of a burst during which the track table is read
are not exactly predictable. So the unit takes one detection every 2 cycles
while detections join tracks that have no hit yet, and one every 4 cycles
while they open tracks or meet a track's earlier hit. With ``CODE_LEN`` below
28, a gate lasts fewer cycles than seven such detections take, so an echo
that is detected in every bin over many gates fills the FIFO.

The sweep of a map starts in the first cycle after the map ends in which the
unit has no detection in hand, has finished its last decision (from cycle
d + 2 after a decision with b = 2, from d + 5 after one with b = 4), and
finds no detection of that map at the FIFO head. It visits tracks 0 to 63,
one cycle for a track that is not valid, and 7 cycles for a valid track,
which starts only when the report queue has room. A report is queued in the
last of the track's 7 cycles. The sweep ends in the last cycle of
track 63 (cycle W). The unit can take a detection of the next map from cycle
W + 1, and start the sweep of the next map from cycle W + 2.

The report queue holds one report behind the port register. In any cycle in
which a report is queued and the port is empty or ``t_ready`` is high, the
report moves to the port at the end of that cycle, and ``t_valid`` is high
from the next cycle. The queue has room in a cycle when it holds no report at
the start of that cycle, so a report queued in cycle u moves in u + 1 at the
earliest and the next valid track starts in u + 2 at the earliest. With
``t_ready`` held low, two reports wait (port and queue), and the sweep stops
at the next valid track until the host takes one.

Track-window and status reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host can read the track window and ``STATUS`` at any time, also while the
unit is taking detections, sweeping, or stopped with ``t_ready`` held low. A
host that reads the table to decide whether to take a report therefore never
waits on that report.

The unit works in steps. A decision that opens a track or meets a track's
earlier hit occupies the memory for the 3 cycles after the cycle in which it is
made, and a valid track's sweep step occupies it for the 6 cycles after its
first. A track-window read is let in in the first cycle, from the cycle in
which the request reaches the unit, that lies outside those steps. It has
priority over a decision or a valid track's step that is due in that cycle,
which then comes one cycle later together with all the work after it. A read
in a cycle with nothing due delays nothing. Between steps, before a sweep
starts, while a sweep waits for room in the report queue, while four maps wait
and in idle, the read is let in at once. The unit therefore lets a read in at
most 6 cycles after it arrives, in every state, whatever ``t_ready`` does. A
word read while a step updates it gives its value before or after that
update, and either is allowed.

A ``STATUS`` read never waits for the track unit. Its bits show the state of the
cycle in which the core carries out the read (see APB, Crossing timing).
``STATUS.TRACK_BUSY`` is 1 in every cycle in which any of these holds, and 0
in every cycle in which none of them has held for that cycle and the 2 before it:

* a detection is stored in the FIFO (from the cycle after it leaves the
  detector) or is being decided (up to cycle d after a decision with b = 2,
  and up to d + 3 after one with b = 4);
* a map is waiting (section Held track port), which covers its sweep;
* a report is in the queue or on the port (``t_valid`` high).

Within 2 cycles after the last of these ends, either value is allowed.

The sweep of a map that ends while the unit is idle (no detection stored or
in hand, no decision unfinished, no earlier map waiting) starts in the cycle
after the map ends. With tracks 0 to j - 1 taking one cycle each if not valid
and 7 if valid, a report that track j queues comes with ``t_valid`` high from
cycle s + 8, where s is the first cycle of track j's step, provided the port
and the queue are empty.

Track report
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:58]
     - track number
   * - [57:56]
     - kind: 1 confirm, 2 hit, 3 close
   * - [55:44]
     - map number
   * - [43:36]
     - gate of the hit (for close: of the track's last hit)
   * - [35:32]
     - bin of the hit (for close: of the track's last hit)
   * - [31:0]
     - power P of the hit (for close: of the track's last hit)

Reports leave in sweep order. ``t_valid`` stays high, and ``t_data`` stable,
until ``t_ready`` is seen high on a rising edge of ``core_clk``.

Track memory words
~~~~~~~~~~~~~~~~~~

Track t has words 4t to 4t + 3 of the track memory; the track window reads
them. Unused bits read 0 once a word has been written. Words of a track that
has never been valid hold whatever the memory holds. A track opened in the
current map reads 0 in word 0 until its first sweep.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 4t + 0
     - [7:0] hits, [15:8] consecutive misses, [27:16] map of the last hit
   * - 4t + 1
     - [9:0] pos (two's complement), [19:16] bin, [31:24] rate (two's
       complement)
   * - 4t + 2
     - first detection: [7:0] gate, [11:8] bin, [27:16] map, [63:32] power
   * - 4t + 3
     - hit of the last hit map: [7:0] gate, [11:8] bin, [27:16] map,
       [63:32] power

APB
---

The slave follows APB3: a setup cycle with ``apb_psel`` high and
``apb_penable`` low, then access cycles with ``apb_penable`` high until
``apb_pready`` is high. ``apb_pready`` stays low until the access has been
carried out in the core domain, which takes about 8 ``pclk`` cycles for a
register and longer for a window access that waits for its memory.
``apb_prdata`` is 0 in writes and in reads that end with ``apb_pslverr``.

Crossing timing
~~~~~~~~~~~~~~~

Let E0 be the rising ``pclk`` edge that samples the setup cycle of an access,
and E2 the edge two cycles later. For an access that meets no reset and does
not follow an access cut by ``presetn``, the core carries out a register
access (it reads or writes the register, or passes a window request to its
memory) in the ``core_clk`` cycle that begins on the third or the fourth
rising ``core_clk`` edge after E2. Which of the two depends on where the
request's synchronizer resolves. A track-window request reaches the track unit one cycle later.

With ``pclk`` at 50 MHz and ``core_clk`` at 117.5 MHz or faster, counting the
access cycles in which ``apb_pready`` is still low:

.. list-table::
   :header-rows: 1

   * - access
     - access cycles with ``apb_pready`` low, at most
   * - register read or write, also ``STATUS``
     - 8
   * - coefficient window
     - 10
   * - track window, in every state of the track unit
     - 14

These bounds hold for the same accesses (section Resets gives the others),
and they do not depend on ``t_ready``, the detection FIFO or the report queue.

An access ends with ``apb_pslverr`` high, and changes nothing, when:

* the address is not in the map below, or a read-only location is written;
* a field is out of range (the register's table gives the range);
* a protected location is written, or a coefficient-window location is read,
  while the detector is not disabled;
* the core domain is in reset.

The detector is disabled when ``CTRL.ENABLE`` is 0 and ``STATUS.BUSY`` is 0.
``BUSY`` is 1 from the third cycle after a pulse's last sample is on the port
until its processing, its detection and the noise floor's divide have
finished (within 32 cycles after a first pulse's last chip cycle, and within
50 after a map ends). A pulse being received does not set it. Clearing
``CTRL.ENABLE`` lets a pulse that is complete or in processing finish,
including its detection, and ``STATUS.BUSY`` shows when it has. A second
pulse held for a full backlog (section Held track port) finishes only once
the host has taken enough reports.

Register map
~~~~~~~~~~~~

Every register is read and written as a whole word. Reserved bits read 0 and
are ignored on writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``ENABLE`` (0); [15:8] ``LANE_MASK`` (0x7F, at least one of bits 8
       to 14 set; bit 7 reads 0 and is ignored on writes);
       [17:16] ``PASS_MASK`` (3, not 0)
   * - 0x004
     - ``CODE``
     - RW, protected
     - [5:0] ``CODE_LEN`` (32, 8 to 32); [11:8] ``SHIFT`` (0, 0 to 8)
   * - 0x008
     - ``THRESH``
     - RW
     - [11:0] ``THRESH_SCALE`` (160, 32 to 4095)
   * - 0x00C
     - ``NF_INIT``
     - RW
     - [31:0] ``NF_INIT`` (1024, not 0)
   * - 0x010
     - ``TRACK_CFG``
     - RW
     - [7:0] ``GATE_WIN`` (2); [11:8] ``BIN_WIN`` (1);
       [15:12] ``CONFIRM_HITS`` (3, not 0); [19:16] ``DROP_MISSES`` (3, not 0)
   * - 0x014
     - ``PAIR_GAP``
     - RW
     - [15:0] ``PAIR_GAP`` (1600, not 0), in units of 16 core cycles
   * - 0x020
     - ``STATUS``
     - RW
     - [0] ``BUSY`` (RO); [1] ``OVERFLOW`` (sticky, write 1 to clear);
       [2] ``PAIR_PENDING`` (RO, set when a first pulse completes,
       and stays 1 until the next pulse completes or the pairing restarts);
       [3] ``TRACK_BUSY`` (RO, the track unit has work);
       [4] ``BACKLOG`` (RO, four maps wait for their sweep, so a second pulse
       cannot start)
   * - 0x024
     - ``COUNTS``
     - RO
     - [15:0] pulses processed; [31:16] maps completed; both wrap at 16
       bits (65,535 is followed by 0)
   * - 0x028
     - ``DROPS``
     - RO
     - [15:0] ``PULSES`` dropped; [31:16] ``DETECTIONS`` dropped; both wrap
       at 16 bits (65,535 is followed by 0)
   * - 0x02C
     - ``NOISE_FLOOR``
     - RO
     - [31:0] N of the current or the last map
   * - 0x030
     - ``DETECT_COUNT``
     - RO
     - [15:0] detections in the last complete map; at most 3,584 (every
       cell of a map), so it never wraps
   * - 0x034
     - ``PULSE_CYCLES``
     - RO
     - [15:0] cycles of the last processed pulse; [31:16] the largest since
       reset; both saturate, so a pulse that takes 65,535 cycles or more
       reads 65,535 in both fields
   * - 0x038, 0x03C
     - ``TRACK_VALID``
     - RO
     - valid flags of tracks 0 to 31, 32 to 63
   * - 0x040, 0x044
     - ``TRACK_CONF``
     - RO
     - confirmed flags of tracks 0 to 31, 32 to 63
   * - 0x080 + 4b
     - ``PHASOR[b]``, b = 0 to 15
     - RW, protected
     - [9:0] pi (511); [25:16] pq (0); ``PHASOR[7]`` and ``PHASOR[15]``
       belong to no bin
   * - 0x400 to 0x7FC
     - coefficient window
     - RW, protected, open only while disabled
     - bit 9 selects memory 0 or 1, bits [8:3] the word, bit 2 the half
       ([31:0] or [63:32])
   * - 0x800 to 0xFFC
     - track window
     - RO
     - bits [10:3] the word (track = [10:5]), bit 2 the half

The counters of ``COUNTS`` and ``DROPS`` wrap at 16 bits, the fields of
``PULSE_CYCLES`` saturate, and all of them are cleared by a core reset.
``PULSE_CYCLES`` counts the core cycles from the cycle in which a pulse's
last sample is written to the echo history to the cycle of the integrator's
last write or output for that pulse. A pulse that starts at once reads
256 n L + 14 + k_last as a first pulse and 256 n L + 17 + k_last as a second,
with n, L and k_last as in Track unit timing (16,407 with ``CODE_LEN`` 32,
both passes and every lane). A pulse that waits for the bank or a backlog adds
its wait. A pulse's count and ``PULSE_CYCLES`` change within 30 cycles after
its last chip cycle. A map's count, ``DETECT_COUNT`` and ``NOISE_FLOOR``
change within 50 cycles after the map ends. With ``CODE_LEN`` = 32, both
passes and a pulse every 200 us, ``PULSE_CYCLES`` must stay at or below 23,500
while the track port takes reports.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - shadow registers
     - a write to a shadowed field in the cycle of the copy
     - the copy takes the old value; the write applies from the next pair
   * - coefficient memories
     - window access and pulse processing
     - cannot meet: the window is closed unless disabled
   * - track memory
     - track-table read and the track unit's work
     - the read waits for a cycle in which the unit leaves the memory free;
       whether it sees a word before or after an update that is in progress
       is free
   * - echo history
     - sample write and bank read
     - the write waits in a two-word buffer for a free cycle; no sample is
       lost at the specified spacing
   * - integration memories
     - first-pulse write and second-pulse read
     - cannot meet: the pulses of a pair run one after the other
   * - ``STATUS.OVERFLOW``
     - a new overflow and a write of 1 in one cycle
     - the bit stays set
   * - counters
     - an event and a core reset
     - the reset wins
   * - parameter slots
     - the end of a sweep with four maps waiting, and a complete second
       pulse that could start
     - the pulse starts in the next cycle; its slot is written after the
       sweep has ended
   * - track unit
     - the last detection of a map and the first of the next map in the
       FIFO
     - the map's sweep comes between them
   * - ``DROPS.DETECTIONS``
     - a full-FIFO drop and a no-free-track drop in one cycle
     - both are counted at the end of that cycle
   * - ``DROPS``
     - a read and a drop in the same cycle
     - whether the read sees the drop is free

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Memory contents survive both resets.

``core_rst_n`` returns the configuration to its reset values and clears the
counters, pairing, pipelines, ingest, the noise floor (the next map uses
``NF_INIT``) and the track flags. A pulse being received, waiting, held or
processed is lost, and none is counted. A report in the queue is lost too.
``t_valid`` falls with the reset, asynchronously, but a report that is on the
port when ``core_rst_n`` falls may still be taken by the host in the cycle in
which the reset falls. A report that the host takes is always whole.
``t_data`` has no reset. It has no meaning while ``t_valid`` is low, and after
a core reset it holds no defined value until the first report is on the port.

The core leaves reset two ``core_clk`` rising edges after ``core_rst_n``
rises. Because ``CTRL.ENABLE`` is then 0, samples are ignored until the host
sets it. A write of ``CTRL`` is carried out in the core before ``apb_pready``
rises, so a sample with ``s_start`` in the cycle after the one in which the
bus sees ``apb_pready`` high begins a pulse. While the core is in reset,
``t_valid`` is low and every APB access ends with ``apb_pslverr`` high, as
soon as the APB side has seen the reset (two ``pclk`` edges). Counting the
rising ``pclk`` edges after ``core_rst_n`` rises, an access whose setup cycle
is sampled by edge 1, 2 or 3 may either end with ``apb_pslverr`` or be
carried out, depending on where the synchronizers resolve. An access whose
setup cycle is sampled by edge 4 or later is carried out.

The registers that drive the coefficient memories' address, bit-mask, data
and enable pins have no reset, and the memories' clock gate closes with a core
reset, so the memories take no clock edge after the first ``core_clk`` edge of
the reset. A core reset that meets a coefficient-window write
therefore lets that write take effect or not, whether the access ends with
``apb_pslverr`` or not. The addressed word then reads either its old or its
new value, and no other coefficient word changes. The rule that an access
ending with ``apb_pslverr`` changes nothing does not cover this case.

``presetn`` resets the APB slave. An access in progress ends with no
response, and ``apb_pready`` is low while ``presetn`` is low. An access that
the core had already accepted may still complete in the core, so a write can
take effect. After ``presetn`` rises the slave starts no new access in the
core until the core has finished the old one. A new access then waits with
``apb_pready`` low, and always gets its own data. An access in the first
``pclk`` cycles after ``presetn`` rises while the core is in reset waits until
the APB side has seen the core's reset state, then ends with ``apb_pslverr``
if the core is in reset, or is carried out.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what the length covers
   * - ``core_rst_n``
     - the longer of 8 ``pclk`` periods and 4 ``core_clk`` periods (160 ns
       at the nominal clocks)
     - the APB side sees the reset and withdraws its request before the core
       can accept it again
   * - ``presetn``
     - the longer of 4 ``pclk`` periods and 4 ``core_clk`` periods (80 ns
       at the nominal clocks)
     - both stages of the APB reset synchronizer, and the request seen low
       by the core

Both resets may be asserted together, in any order and in any cycle of an
APB transfer.

Power states
------------

.. list-table::
   :header-rows: 1

   * - state
     - definition
     - standard-cell power limit
   * - full load
     - every lane, both passes, ``CODE_LEN`` = 32, a pulse every 200 us
     - reference
   * - partial load
     - ``PASS_MASK`` = 1, otherwise as full load
     - at most 60% of full load
   * - idle
     - clocks running, ``CTRL.ENABLE`` = 1, no samples
     - at most 15% of full load

Operand isolation
~~~~~~~~~~~~~~~~~

A lane that the shadow ``LANE_MASK`` leaves out, and every lane during a pass
that the shadow ``PASS_MASK`` leaves out, holds its operands for the whole
pulse. Its coefficient register at the coefficient memory's output
(``u_seq.g_coef[m].g_slot[s].load`` for memory m and slot s, slots 0 to 3 of
memory 0 holding lanes 0 to 3 and of memory 1 holding lanes 7 down to 4) and
its stage S0 sample and coefficient registers in ``g_lane[n].u_lane`` never
load, so its multipliers see no new inputs. The coefficient window may still
load a coefficient register of memory m while a window access (read or
write) of that memory runs, which can only happen while no pulse is being
processed. This rule is
seen only in power, not at the ports, so the testbench checks it with an
assertion bound to those registers.
