=============
WCC interface
=============

The write-combining cache takes 32-byte writes on two stream ports, merges
them into 64-byte lines and sends each line with its byte mask on the drain
port of its GDDR6 channel. A third stream port takes query-sync flushes and
acknowledges each one once every older write to its buffer has been drained.
An AHB-Lite slave holds the settings and event counters. This document gives
what you see at the ports of ``wcc_top`` and ``wcc_slice`` and at the
registers, and is the reference for the testbench.


Top ports
=========

All ports of ``wcc_top`` are on ``mclk`` except ``ahb_*``, which are on
``hclk``. Every output comes straight from a flop, except ``ahb_hresp``,
which is tied to 0 (OKAY).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``mclk``
     - in
     - 1
     - memory clock, 875 MHz
   * - ``hclk``
     - in
     - 1
     - fabric clock, 400 MHz, asynchronous to ``mclk``
   * - ``mrst_n``
     - in
     - 1
     - reset of the ``mclk`` domain, active low
   * - ``hrst_n``
     - in
     - 1
     - reset of the ``hclk`` domain, active low
   * - ``test_mode``
     - in
     - 1
     - connects both reset pins straight to the registers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - scan chains (the outputs are tied low until the chains are stitched)
   * - ``st0_valid``, ``st1_valid``
     - in
     - 1
     - a write is offered
   * - ``st0_ready``, ``st1_ready``
     - out
     - 1
     - the port can take a write
   * - ``stN_addr``
     - in
     - 35
     - byte address, bits [4:0] ignored
   * - ``stN_data``
     - in
     - 256
     - write data, byte i in ``data[8i+7:8i]``
   * - ``stN_be``
     - in
     - 32
     - byte enables, bit i for byte i
   * - ``stN_buf``
     - in
     - 4
     - buffer ID
   * - ``stf_valid``
     - in
     - 1
     - a flush is offered
   * - ``stf_buf``
     - in
     - 4
     - buffer ID of the flush
   * - ``stf_ready``
     - out
     - 1
     - the flush port can take a flush
   * - ``stf_ack``
     - out
     - 1
     - one-cycle pulse for each acknowledged flush
   * - ``stf_ack_buf``
     - out
     - 4
     - buffer ID of the acknowledged flush, 0 while ``stf_ack`` is 0
   * - ``drK_valid`` (K = 0 to 7)
     - out
     - 1
     - one-cycle pulse for each line sent
   * - ``drK_addr``
     - out
     - 26
     - line address, ``{tag, set}``
   * - ``drK_data``
     - out
     - 512
     - line data, byte i in ``data[8i+7:8i]``, undefined where the mask bit
       is 0
   * - ``drK_mask``
     - out
     - 64
     - byte i of the line is valid
   * - ``drK_credit``
     - in
     - 1
     - one-cycle pulse that returns one drain credit
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - AHB-Lite slave outputs


Slice ports
===========

``wcc_slice`` runs on ``mclk`` alone. Its outputs come from flops. The top
wires ``dr_*`` of slice k straight to ``drK_*``, and ``drK_credit`` straight
to slice k's ``dr_credit``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``mclk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, already synchronized by the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains
   * - ``wr_valid``
     - in
     - 1
     - a write in this cycle
   * - ``wr_half``
     - in
     - 1
     - ``addr[5]``
   * - ``wr_set``
     - in
     - 6
     - ``addr[14:9]``
   * - ``wr_tag``
     - in
     - 20
     - ``addr[34:15]``
   * - ``wr_buf``
     - in
     - 4
     - buffer ID
   * - ``wr_data``
     - in
     - 256
     - write data
   * - ``wr_be``
     - in
     - 32
     - byte enables
   * - ``wr_credit``
     - out
     - 1
     - pulses when one input-buffer entry, a write or a marker, has left
   * - ``fl_valid``
     - in
     - 1
     - a flush marker in this cycle, never together with ``wr_valid``
   * - ``fl_buf``
     - in
     - 4
     - buffer ID of the marker
   * - ``fl_done``
     - out
     - 1
     - pulses when the oldest marker is done, one cycle after the last
       ``dr_valid`` of its flush
   * - ``dr_valid``
     - out
     - 1
     - pulses when a line is sent
   * - ``dr_addr``
     - out
     - 26
     - ``{tag, set}``
   * - ``dr_data``
     - out
     - 512
     - line data
   * - ``dr_mask``
     - out
     - 64
     - byte mask
   * - ``dr_credit``
     - in
     - 1
     - pulse from the channel's controller
   * - ``cfg_one_way``
     - in
     - 1
     - CTRL.ONE_WAY, ``mclk`` copy, registered at the input, so that it
       takes effect one cycle later
   * - ``ev_full``
     - out
     - 1
     - pulse with ``dr_valid`` when the sent mask is all ones
   * - ``ev_partial``
     - out
     - 1
     - pulse with ``dr_valid`` when it is not

The top sends a slice at most ``SLICE_CREDITS`` writes and markers beyond
those returned on ``wr_credit``. The slice takes writes and markers in
arrival order. It pulses ``fl_done`` once for each marker, in marker order,
and never before the cycle in which every line that it made pending ahead of
the marker, the lines that the marker marked included, has been presented on
``dr_*``.


Addresses and data
==================

A write covers one half of a 64-byte line. Byte i of a write at half h
(``addr[5]``) is byte 32h + i of the line.

.. list-table::
   :header-rows: 1

   * - Write address bits
     - Use
     - Drain address bits
   * - ``addr[4:0]``
     - ignored
     -
   * - ``addr[5]``
     - half line
     -
   * - ``addr[8:6]``
     - slice, which is the drain port K
     -
   * - ``addr[14:9]``
     - set
     - ``drK_addr[5:0]``
   * - ``addr[34:15]``
     - tag
     - ``drK_addr[25:6]``

The byte address of a drained line is therefore ``{drK_addr, K[2:0], 6'b0}``.
Only the bytes of ``drK_data`` whose mask bit is 1 carry data. The others are
undefined and can hold stale contents.


Handshakes
==========

Stream writes and flushes
-------------------------

A write is accepted at a rising ``mclk`` edge at which ``stN_valid`` and
``stN_ready`` are both 1, and a flush likewise with ``stf_valid`` and
``stf_ready``. ``ready`` is registered and never depends on ``valid`` in the
same cycle. The block does not need ``valid`` to stay high until acceptance,
and it counts a transfer only at an edge where both are 1. Each stream port
has a two-entry skid buffer, and ``stN_ready`` is 1 when the buffer will hold
fewer than two entries at the next edge. ``stf_ready`` is 1 in a cycle when
fewer than ``FLUSH_DEPTH`` accepted flushes are unacknowledged, counting one
whose ``stf_ack`` pulses in that cycle as acknowledged.

``stN_ready`` and ``stf_ready`` are also 0 while the ``mclk`` domain is in
reset (section Resets at the ports gives the edges), while CTRL.ENABLE is 0 in
``mclk``, and after an ``mclk`` reset until the first settings transfer has
arrived.

``stf_ack`` is a one-cycle pulse, at most one per cycle, with the buffer ID
on ``stf_ack_buf``, which reads 0 in every other cycle. It has no ready, so
the stream-out unit must take every pulse.

Drain credit link
-----------------

A drain port holds ``DRAIN_CREDITS`` credits after reset (the specification,
section Levels and parameters, gives the values of the parameters). It sends a
line only while it holds a credit, by raising ``drK_valid`` for one cycle with
the address, data and mask valid in that cycle, and it spends one credit for
each line. Lines may be sent in consecutive cycles. Each one-cycle pulse on
``drK_credit`` returns one credit. The controller must never return more
credits than it was given.

AHB-Lite
--------

The register block is an AHB-Lite slave with zero wait states. It samples an
address phase at a rising ``hclk`` edge at which ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ), and ignores IDLE and BUSY.
``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are ignored and every access
is a 32-bit access of the word at ``haddr[11:2]``. Read data is registered
and valid in the data phase, and ``ahb_hresp`` is always 0 (OKAY). Unmapped
addresses read 0 and ignore writes, and writes to read-only registers are
ignored.


Ordering and outcomes
=====================

The block keeps these rules, and the testbench checks them.

* Writes of one port are ordered by their accept cycle. A later write to the
  same byte wins.
* A flush of any buffer orders the writes of both ports. It is younger than
  every write accepted in the same or an earlier cycle on either port, and
  older than every write accepted later.
* Writes of the two ports accepted in the same cycle, or between the same
  two flushes, are unordered with respect to each other. A byte written by
  both such writes may end with either value. All bytes of one line take the
  values of one order of those writes.
* ``stf_ack`` for flush F is raised in a later cycle than the ``drK_valid``
  of every line that holds a write older than F to F's buffer. Flushes are
  acknowledged in the order in which they were accepted, one pulse each. Two
  flushes of one buffer get two acknowledges.
* Every accepted write with at least one enabled byte leaves on the drain port
  of slice ``addr[8:6]``, unless an ``mclk`` reset discards it. It leaves in a
  full line (mask all ones) or in a partial line. A partial line leaves on a
  flush of its buffer, on eviction, or as a write-through of a single write
  when every way of its set that it may use is waiting to drain or is being
  read out in that cycle. Such a write-through can occur where a write one
  cycle later would have found a free way, and it leaves the memory image
  the same.
* A drained line carries exactly the bytes written to it since its
  allocation, with the mask of exactly those bytes. These writes are a run of
  consecutive writes to its address, all of one buffer, with no flush of that
  buffer between them. No byte leaves with a mask bit set that no write of
  that line enabled.
* After every buffer has been flushed, the memory image built by applying
  each drained line's masked bytes in drain order for each channel equals the
  image of all writes applied in order, with per-port order kept and the
  order between ports free for overlapping bytes.
* Each drain port sends lines in the order in which its slice made them
  pending. For one line address, older data always leaves before newer data.
* The same data is never drained twice.
* A write of buffer B that hits a line held by buffer A evicts A's line,
  which drains as a partial line with A's bytes, and allocates the way anew
  for B with an empty mask.
* A slice sustains one write per cycle and the block two per cycle to
  different slices, as long as the writes do not evict lines. Back-to-back
  writes to one line never stall.

A stream of writes to one slice that each evict a line is accepted at about
two writes in five cycles (the specification, section Throughput). While a
flush's lines are being read from a slice that receives a write every cycle,
the slice gives at most one cycle in five to those reads and holds one write
for each.


Latency
=======

On an idle slice that holds drain credits, a line whose last write was
accepted in cycle a (the cycle of ``valid && ready``) is presented with
``drK_valid`` in cycle a+8. The write is in the data macro at the end of
cycle a+5, and the line is read from the data macro at the end of cycle a+6.
This is how you can see at the ports that an uncontended write reaches its
data macro within 7 cycles.

The latency of a flush acknowledge is not bounded, because it waits for
drain credits.


Registers
=========

The registers are word addressed by ``haddr[11:2]``. Offsets below are byte
offsets.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5743_0100
     - [31:0] identification
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - [0] ENABLE, [1] ONE_WAY
   * - 0x008
     - STATUS
     - RO
     - see below
     - [0] SETTINGS_BUSY, [1] MCLK_RESET
   * - 0x00C
     - PARAM
     - RO
     - 0x0000_8408
     - [7:0] FLUSH_DEPTH, [11:8] DRAIN_CREDITS, [15:12] slices
   * - 0x010
     - WRITES
     - RO
     - 0
     - writes accepted at both stream ports
   * - 0x014
     - FULL_DRAINS
     - RO
     - 0
     - lines sent with an all-ones mask, all slices
   * - 0x018
     - PARTIAL_DRAINS
     - RO
     - 0
     - lines sent with any other mask, all-zero masks included
   * - 0x01C
     - FLUSHES
     - RO
     - 0
     - flushes acknowledged

Unused bits read 0. PARAM's reset value is that of ``FLUSH_DEPTH`` = 8, and
its field always reads the built value.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - CTRL.ENABLE
     - When 1, the stream and flush ports accept. When 0, they stop
       accepting once the setting has arrived in ``mclk``, and work already
       accepted completes.
   * - CTRL.ONE_WAY
     - When 1, a miss allocates a new line in way 0 only. Lines already in
       way 1 can still be hit and drain as usual, and a write of another
       buffer that hits a line in way 1 evicts it and takes way 1.
   * - STATUS.SETTINGS_BUSY
     - 1 from the cycle after a CTRL write, and after either reset, until a
       settings transfer that carries the current CTRL value has completed.
       A STATUS read whose address phase is the data phase of a CTRL write
       reads 1. It is also 1 in every read that shows STATUS.MCLK_RESET = 1.
   * - STATUS.MCLK_RESET
     - 1 while the ``mclk`` domain is in reset, seen through a flop in
       ``mclk`` and a two-stage synchronizer. The flop changes at E3 and at
       R3, two to three ``mclk`` cycles after ``mrst_n`` changes (section
       Resets at the ports), and the synchronizer adds two ``hclk`` edges. A
       STATUS read therefore shows the new value when its data is registered
       three to five ``hclk`` edges after ``mrst_n`` falls or rises.

A read in the cycle after a write to the same register returns the new
value. The counters are 32 bits wide, wrap, and are cleared only by the
``mclk`` reset. All four are copied at one ``mclk`` edge, so one snapshot is
consistent across them, and a counter read returns a snapshot at most 20
``hclk`` cycles old while ``mclk`` runs out of reset.


Requests that meet
==================

Two ports on one slice
  A conflict is a cycle in which both heads target one slice that holds a
  credit and neither is younger than a flush waiting to issue. Only a
  conflict moves the round robin. In a conflict one head is granted and the
  other waits in its skid buffer. The port that lost the last conflict wins
  the next, and port 0 wins the first after reset. A port also waits while
  the slice has no input credit, or while its head is younger than a flush
  waiting to issue. No order between the ports follows from this.

Two ports on one line in one cycle
  The two writes reach the slice in either order, one cycle or more apart, and
  both merge into the line. Each port's own order is kept. Where both enable
  the same byte, either value may remain.

A write and a flush of its buffer in one cycle
  The write is older than the flush. Its bytes leave on the drain port before
  that flush is acknowledged.

Two flushes of one buffer
  They are acknowledged in order with one pulse each. The second covers the
  writes accepted between the two and may find nothing to drain.

A flush of a buffer that holds no lines
  It is acknowledged in order behind older flushes, after every line that
  each slice made pending before the flush marker has been sent.

A buffer boundary inside a line
  Where buffer A ends and buffer B begins inside one line, in either half, a
  write of B to the line evicts A's line, which drains as a partial line with
  A's bytes. B's write starts a new line with an empty mask.

A write to a line that is waiting to drain
  A line that is full or marked by a flush takes no further write. A later
  write to its address allocates a new line, which drains after the waiting
  one.

A write with all-zero byte enables
  The write is accepted, counted in WRITES and allocates a line like any
  other, which can evict a victim. It changes no byte. A line that holds only
  such writes drains with an all-zero mask on a flush or an eviction and
  counts in PARTIAL_DRAINS. Such a line carries no data.

Drain credits at zero
  The port holds its next line until a credit returns. The slice keeps taking
  writes until its order queue, victim buffer or input buffer is full, then
  stops returning input credits, and the arbiter stops granting it. A stream
  port whose head targets that slice holds its later writes too, and drops
  ``ready`` once its skid buffer is full. A flush cannot issue while any
  slice has no input credit, so flushes wait, and so do writes younger than
  a waiting flush on both ports. No line is lost, and sending resumes in
  order when credits return.

A full flush queue
  ``stf_ready`` is 0 while ``FLUSH_DEPTH`` flushes are unacknowledged.

An AHB write to a setting during traffic
  The new value takes effect in ``mclk`` at one edge, no later than 20
  ``hclk`` cycles after the write's data phase and before
  STATUS.SETTINGS_BUSY next reads 0. A transfer is accepted or not according
  to the value in force at its edge. Clearing CTRL.ENABLE stops acceptance on
  ``st0``, ``st1`` and ``stf`` and lets accepted writes and flushes complete,
  acknowledges included. Changing CTRL.ONE_WAY changes only where new lines
  are allocated, from one ``mclk`` cycle after the edge at which the value
  takes effect.

AHB access while ``mclk`` is in reset
  Every register can be read and written with zero wait states. A CTRL write
  is kept and sent once the ``mclk`` domain has left reset.
  STATUS.MCLK_RESET reads 1, STATUS.SETTINGS_BUSY reads 1, and the counters
  read their last snapshot until the first snapshot after the reset, which
  starts again from 0.


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. Each reset
pin is sampled at the rising edges of its own clock, at both ends of the
reset, and the reset takes effect at the second edge after the first one at
which the pin is seen low. The edges are named as follows:

* E1 is the first rising ``mclk`` edge at which ``mrst_n`` is low, and E2 to
  E5 are the ``mclk`` edges after it.
* R1 is the first rising ``mclk`` edge at which ``mrst_n`` is high again,
  and R2 to R5 are the ``mclk`` edges after it.
* H1 is the first rising ``hclk`` edge at which ``hrst_n`` is low, and H2
  and H3 are the ``hclk`` edges after it.

A pin that changes close to an edge can be taken at that edge or at the next
one. The minimum reset lengths are given in the specification, section
Minimum reset lengths.

The ``mclk`` reset takes effect at E3, where every ``mclk`` register of the
top takes its reset value. The slices take it at E5, two edges later,
through two pipeline flops in the top. The top's ``mclk`` registers work
normally again from R3 and the slices from R5.

.. list-table::
   :header-rows: 1

   * - Port
     - During ``mrst_n``
     - After ``mrst_n`` ends
   * - ``stN_ready``, ``stf_ready``
     - Up to and including E3 the ports work as in normal operation, so
       ``ready`` can be 1 at E1, E2 and E3. A transfer at any edge at which
       ``mrst_n`` is low is discarded with the rest of the state, and the
       master must not count it as accepted. ``ready`` is 0 from the cycle
       after E3 until the reset has ended.
     - 1 once a settings transfer begun after the reset has arrived with
       CTRL.ENABLE at 1. A transfer begun before the reset never sets the
       ``mclk`` settings after it, so the ports open only with the CTRL
       value in force and stay not ready while CTRL.ENABLE is 0. At the
       rated clocks, with ``hrst_n`` high and CTRL.ENABLE at 1, ``ready`` is
       1 at most 14 ``mclk`` cycles after ``mrst_n`` rises, or 18 where
       each synchronizer on the way resolves a change one edge late. A
       transfer offered in the first cycle with ``ready`` = 1 is accepted.
   * - ``stf_ack``
     - can still pulse in the cycles after E1 and E2. Such a pulse
       acknowledges the oldest unacknowledged flush as in normal operation,
       because its writes have left the block. ``stf_ack`` is 0 from the
       cycle after E3, and the flushes still unacknowledged are discarded
       and never acknowledged.
     - acknowledges only flushes accepted after the reset
   * - ``drK_valid``
     - can still pulse in the cycles after E1 to E4, because the slices take
       the reset at E5. It is 0 from the cycle after E5, and lines held in
       the cache are discarded.
     - each drain port holds ``DRAIN_CREDITS`` credits
   * - ``drK_credit``
     - A credit returned before the slices take the reset at E5, or during
       the reset, is lost with the rest of the state. The channel controller
       must be reset with ``mclk`` too.
     - counted from R5, when the slices have left reset
   * - ``ahb_*``
     - normal operation
     - normal operation

The ``hclk`` reset takes effect at H3, where every ``hclk`` register takes
its reset value, CTRL included.

.. list-table::
   :header-rows: 1

   * - Port
     - During ``hrst_n``
     - After ``hrst_n`` ends
   * - ``ahb_hreadyout``
     - can still be 1 at H1, H2 and H3. A transfer whose data phase ends at
       or before H3 completes as usual, and a read returns the register. A
       CTRL write whose data phase ends at H1, H2 or H3 is undone at H3,
       where CTRL takes its reset value 0x1. ``ahb_hreadyout`` is 0 from the
       cycle after H3 until the reset has ended, and a transfer whose data
       phase had not ended by H3 completes after the reset as a read of 0 or
       an ignored write.
     - rises at the third ``hclk`` edge at which ``hrst_n`` is high (two
       synchronizer edges and the output flop). An access in the first
       cycle with ``ahb_hreadyout`` = 1 is served.
   * - registers
     - reset values from H3
     - CTRL holds its reset value. While ``mclk`` runs out of reset, STATUS
       reads MCLK_RESET = 0 from the first access served, and
       SETTINGS_BUSY = 1 until the settings transfer that follows the reset
       completes. The counters read 0 until the first snapshot after the
       reset, within 20 ``hclk`` cycles after ``hrst_n`` rises. It shows the
       running ``mclk`` counts, which only the ``mclk`` reset clears.
   * - ``st*``, ``stf_*``, ``drK_*``
     - not interrupted
     - the ``mclk`` settings return to the defaults (ENABLE = 1,
       ONE_WAY = 0) once the transfer that follows the reset arrives, within
       20 ``hclk`` cycles after ``hrst_n`` rises. Until then each setting
       holds a value written before the reset, or its default. This includes
       a value from a CTRL write whose data phase ended at H1: its
       transfer can start at H2 and reach ``mclk``, although CTRL itself
       returns to its reset value at H3.

Note that an ``hclk`` reset alone sets CTRL.ENABLE back to 1, so stream
ports stopped by software start accepting again.

When both resets are asserted, the stream and flush ports become ready once
both have ended and the settings transfer that follows has arrived.
