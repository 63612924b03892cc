=====================================
Write-combining cache specification
=====================================

The write-combining cache (WCC) sits between the GPU's stream-out unit and
eight 32-bit GDDR6 channels. It takes up to two 32-byte writes per cycle from
the L2 side, merges them into 64-byte lines and sends each line to its
channel's write queue with a byte mask, so that memory never performs a
read-modify-write. A full line leaves as soon as it is full. A partial line
leaves when its buffer is flushed or when its set needs room. A query-sync
flush is acknowledged once every older write to its buffer has left the block
on a drain port.

The block is built on ASAP7 with RVT and LVT cells only. SLVT is removed from
a run-time copy of the platform before synthesis, and every netlist at every
level must count zero SLVT instances. What you see at the ports and registers
is given in the interface document. This document gives the micro-architecture,
the floorplan, the clocking and the budgets behind it.

Figures marked *(estimate)* rest on cell-count estimates, on wire delays per
micrometre or on the typical-only timing view of the SRAM macros. The slice
outline has been derived again from the first synthesis. The other marked
figures are updated once layout gives them.


Levels and parameters
=====================

The slice is hardened once and placed eight times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
     - Macros
   * - slice
     - ``wcc_slice``
     - ``u_slice0`` to ``u_slice7``
     - 22,000 each *(estimate)*
     - 10 each
   * - top
     - ``wcc_top``
     - one
     - 15,000 of its own *(estimate)*
     - none of its own

The top holds the two stream port registers, the crossbar with its arbiter and
taps, the flush queue, the AHB-Lite register block, the clock crossings, the
reset synchronizers and the ``mclk`` trunk. The block totals about 191,000
cells *(estimate)* and 80 macros.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Where
   * - ``FLUSH_DEPTH``
     - 8 (8 to 32 accepted)
     - ``wcc_top`` parameter, flush-queue entries (below)
   * - ``DRAIN_CREDITS``
     - 4
     - credits of each drain port after reset
   * - ``SLICE_CREDITS``
     - 4
     - slice input-buffer entries, and the arbiter's credits for each slice
   * - victim buffer
     - 2 entries
     - each slice
   * - order queue
     - 8 tokens
     - each slice
   * - flush snapshots
     - 2
     - each slice
   * - scan chains
     - 4 in each slice, 36 at the top
     - see the integration notes, section Scan

The slice takes no parameter from the top, so all eight instances are one
hardened block.

``FLUSH_DEPTH`` moves the top's size most. Mapped by Yosys to ASAP7 RVT cells
at SS, without buffering or scan, the top's own logic takes about 14,145 cells
at 8 entries, 14,768 at 16 and 15,930 at 32. The flow's synthesis, with LVT and
RVT cells and no adder map, gives 19,014 cells at 8 entries (915 of them
buffers) and 19,826 at 16. The depth is therefore 8, the value nearest the
estimate of 15,000. The top's own logic still lies about 27% over that
estimate, mostly in the 5,252 flops of the ports, launch registers, taps and
counters.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Uncertainty (setup, hold)
   * - ``mclk``
     - memory PHY, southwest corner
     - 875 MHz (14 Gb/s divided by 16)
     - 1,142 ps
     - 34 ps, 8 ps
   * - ``hclk``
     - fabric, asynchronous to ``mclk``
     - 400 MHz
     - 2,500 ps
     - 75 ps, 8 ps

Everything except the AHB-Lite register block and its side of the two clock
crossings runs on ``mclk``. There are two modes. In ``func`` the clocks run as
above. In ``shift``, ``scan_en`` and ``test_mode`` are held at 1 and both
clocks run at 100 MHz (10 ns). Every functional register is a scan flop. Every
data register group with a load enable is clocked through ``wcc_clock_gate``,
whose test enable is ``scan_en``. These are the input-buffer entries, the
pipeline data registers, the victim-buffer entries, the drain register, the
port skid entries and the launch, tap and counter snapshot registers. Small
control flops are not gated. Timing is signed off at SS, 0.63 V, 100 C with 5%
OCV, and hold is also checked at FF.


Write path
==========

A write carries a 35-bit byte address, whose bits select the half line, the
slice, the set and the tag as the interface document, section Addresses and
data, gives them.

Schedule of one write
---------------------

A write that meets no contention follows this schedule. Cycle 0 is the cycle
in which ``st*_valid`` and ``st*_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Unit and place
     - Work
   * - 0
     - accept
     - ``wcc_port``, mid-north
     - The write enters the port's two-entry skid buffer, whose head is the
       port register.
   * - 1
     - arbitrate
     - ``wcc_xbar_arb``, mid-north
     - The grant is computed from the two heads, the slice credits and the
       flush order. The granted write loads its port's launch register.
   * - 2
     - broadcast
     - ``wcc_xbar_tap`` k, band above slice k
     - The tap selects launch 0, launch 1 or the flush marker and loads its
       output register.
   * - 3
     - S1
     - slice, north
     - The tap register drives the slice's ``wr_*`` pins. The empty input
       buffer is bypassed and the tag macro T samples the set.
   * - 4
     - S2
     - slice
     - Tag compare, hit or allocation and victim choice. T and the line state
       are written, and the mask macro M samples ``{way, set}``.
   * - 5
     - S3
     - slice
     - Merge and full-line detect. The data macros are written at the end of
       the cycle.
   * - 6
     - S4
     - slice
     - M is written with the merged mask.
   * - 7
     - S5
     - slice
     - The merged mask is held for the bypass.

The data reaches its macro at the end of cycle 5, inside the 7-cycle limit of
the requirements.

Arbiter and input credits
-------------------------

The arbiter holds a credit counter for each slice's input buffer, reset to
``SLICE_CREDITS``. A grant of a write or a flush marker spends one credit, and
the slice returns one on ``wr_credit`` when an entry issues into S1. The tap
registers each ``wr_credit`` once, and the arbiter may grant against a credit
in the cycle in which the registered credit arrives. The loop is therefore 4
cycles (grant at t, tap at t+1, S1 issue and the slice's credit flop at t+2,
the tap's credit flop at t+3, a new grant at t+4), so 4 credits sustain
exactly one write per cycle to one slice. A register added anywhere in this
loop needs a fifth credit and a larger input buffer.

A conflict is a cycle in which both heads target one slice that holds a
credit and neither is younger than a flush waiting to issue. Only a conflict
moves the round robin. In a conflict one head is granted, and the port that
lost the last conflict wins the next. Port 0 wins the first conflict after
reset. Heads that target different slices are granted in the same cycle.

Flush order at the top
----------------------

For each flush, the flush queue records how many writes each port had
accepted up to and including the flush's accept cycle. A port's head may be
granted only if no flush is waiting to issue or the head is older than the
oldest unissued flush. The oldest unissued flush issues when every older
write of both ports has been granted and every slice holds a credit. In that
cycle the marker launch register loads the buffer ID, one credit of each
slice is spent and no write is granted. The taps load the marker in the next
cycle, so every slice receives the marker behind every older write.

Each flush-queue entry holds a buffer ID, an issued flag and one done bit per
slice. A ``fl_done`` pulse of slice k, registered once in the top, sets
``done[k]`` of the oldest issued entry whose ``done[k]`` is 0. When the oldest
entry has all eight done bits, the entry leaves and the registered ``stf_ack``
pulses one cycle later with its buffer ID. ``stf_ack_buf`` is 0 whenever
``stf_ack`` is 0.


Slice micro-architecture
========================

Storage
-------

A slice holds 128 lines, 2 ways by 64 sets, and a line is indexed by
``{way, set}``.

.. list-table::
   :header-rows: 1

   * - Storage
     - Macro or cells
     - Address
     - Contents
   * - D0 to D7
     - ``fakeregfile_128x64`` through ``wcc_sram_128x64``
     - ``{way, set}``
     - Dk holds bytes 8k to 8k+7 of the line. A write to half h writes
       D(4h) to D(4h+3), and write-data bytes 8j to 8j+7 go to D(4h+j), so
       Dj and Dj+4 share their write data nets. The write mask is the byte
       enable expanded to 8 bits.
   * - M
     - ``fakeregfile_128x64``
     - ``{way, set}``
     - the 64 byte-valid bits of the line
   * - T
     - ``fakeregfile_64x64`` through ``wcc_sram_64x64``
     - set
     - ``{23'b0, older_way, tag1[19:0], tag0[19:0]}``
   * - line state
     - flops in ``wcc_line_state``
     - ``{way, set}``
     - valid, pending and ``buf[3:0]`` of each line. Pending implies valid.

A read and a write of the same macro row at the same edge return the old row.
The project's own macro models do the same.

Operations and reservations
---------------------------

Three kinds of operation pass through S1 to S5: WRITE, MARKER (a flush marker)
and DRAIN (the read of one line marked by a flush). Writes and markers share
the input buffer in arrival order. DRAIN operations come from the drain
engine.

The pipeline never stalls once an operation has issued into S1. Every
resource that an operation may need later is reserved at S1 issue and
released as soon as it is known not to be needed. An operation that cannot
get its reservations waits in the input buffer, or the S1 slot stays empty.

.. list-table::
   :header-rows: 1

   * - Operation
     - Reserves at S1 issue
     - Held until
   * - WRITE
     - one order-queue token
     - the write leaves S3, or, if it pushes a token, the token leaves the
       queue
   * - WRITE
     - one victim-buffer entry
     - the write leaves S2, or, if it evicts a line or writes through, that
       line loads the drain register
   * - MARKER
     - one order-queue token and one flush snapshot
     - its FLUSH token leaves
   * - DRAIN
     - one drain credit
     - the controller returns it

A resource freed at an edge counts as free from the next cycle. Each write
pushes at most one token. A drain credit is taken at S1 issue by a DRAIN, at
the data read by a FULL token and at the load by a captured line.

A DRAIN takes the S1 slot when the input buffer has nothing that can issue,
or when it has waited long enough. A counter counts the cycles in which a
DRAIN was ready but a write or marker took S1. On the fifth such cycle the
DRAIN takes the slot and the write or marker at the head of the input buffer
is held for that cycle. The count restarts whenever no DRAIN is ready. This
bounds the wait of flush reads under continuous writes.

Pipeline stages
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WRITE
     - MARKER
     - DRAIN
   * - S1
     - T is read at the set, from the input-buffer head or from the ``wr_*``
       pins when the buffer is empty.
     - as WRITE
     - T is read at the line's set.
   * - S2
     - lookup and allocation (below). T and the line state are written on
       allocation, and M samples ``{way, set}``.
     - marks the lines of its buffer (below) and writes the mark vector
       into its reserved snapshot
     - takes its tag from the bypassed T row of its way, and M samples its
       ``{way, set}``.
   * - S3
     - merge and full detect (below). D is written at the end of the cycle.
       A victim is read from D at the same edge, and a write-through loads
       the victim buffer.
     - pushes its FLUSH token
     - D is read at its ``{way, set}``, the mask follows the stored-mask rule,
       and the line is freed at the end of the cycle.
   * - S4
     - M is written with the merged mask, if the write allocated or hit.
     - nothing
     - the line loads the drain register at the end of the cycle.
   * - S5
     - The merged mask is held for the bypass.
     - nothing
     - nothing

Lookup in S2
------------

The T row is the row written by S3 at the end of the previous cycle if S3
wrote the same set, else the T macro's read data. A way is *usable* if it is
valid, not pending and not the line that S3 makes full in this cycle. The
last term forwards S3's full detect to S2, so that a line that has just
become full is never hit again.

* A hit is a usable way whose tag equals the write's tag, and at most one way
  hits. If the line belongs to the write's buffer, the write merges with the
  stored mask. If it belongs to another buffer, that line becomes the victim,
  the way is allocated anew to the write's buffer and the merge starts empty.
* On a miss, an invalid way is allocated first (way 0 first), else the older
  of the usable ways, which becomes the victim. While ``cfg_one_way`` is set,
  a miss may allocate only way 0. A hit in way 1 is still a hit, and a hit on
  another buffer's line in way 1 evicts that line and takes way 1 in place.
  The slice registers ``cfg_one_way`` once at its input, so a change takes
  effect one cycle after it reaches the slice.
* When every way that the write may allocate is pending, the write allocates
  nothing and writes through. It leaves on its own as a partial line with its
  own bytes and mask, queued behind the pending lines, and uses the order token
  and victim-buffer entry that it reserved.
* The line state that S2 reads does not show a line freed at the same edge
  by a FULL read or a DRAIN, so that line still counts as pending. If both
  ways are pending then, the write goes through as a partial line where an
  allocation one cycle later would have found a free way. Such an extra
  partial line is allowed, because the memory image is the same.
* Allocation writes the T row (the new tag, and ``older_way`` set to the
  other way) and the line state (valid, not pending, the write's buffer) at
  the end of S2.

A MARKER in S2 forms its mark vector from every line that is valid, not
pending and of the marker's buffer, less the line that S3 makes full in this
cycle. Those lines become pending at the end of S2, so every younger write
sees the mark at its own lookup and allocates anew instead of hitting a
marked line. The line that S3 makes full is left out because its FULL token
is already ahead of the marker's FLUSH token.

Merge in S3
-----------

The stored mask is the complete merged mask held by the youngest of S4 and
S5 whose ``{way, set}`` matches, S4 first, else the M read data. The sources
are selected, never ORed together, because an older stage can hold the mask
of a line that has since been evicted from the same way. The ``{way, set}``
matches are computed in S2 and registered as one-hot selects, so S5 holds
only the mask.

* A new allocation, including a hit on another buffer's line, merges this
  write's enables alone.
* A hit merges the stored mask OR this write's enables at its half.
* The line is full when the merged mask is all ones. A full line becomes
  pending at the end of S3 and pushes a FULL token. A write covers one half
  line, so a newly allocated line is never full.
* A victim is read from D at the end of S3, at the same edge as the new
  write's data is written, so it returns the old row. Its mask is the stored
  mask of the same ``{way, set}`` and its address is ``{victim tag, set}``. It
  pushes a CAPTURE token, and its data lands in the victim buffer at the end
  of S4.
* A write-through pushes a CAPTURE token and captures its own data and
  enables at its half into the victim buffer at the end of S3. The other half
  has a zero mask.

Because the merged mask is written to M two cycles after M is read, the
select covers the two older in-flight writes to the same line, so
back-to-back writes to one line never stall.

Order queue and drain engine
----------------------------

Each slice keeps one order queue in ``wcc_drain``. Tokens enter in the order
in which lines become pending and leave strictly in order.

.. list-table::
   :header-rows: 1

   * - Token
     - Pushed by
     - Leaves when
   * - FULL ``{way, set, tag}``
     - a WRITE whose merge fills the line, at S3
     - the D read port is free in this cycle (S3 does no victim or DRAIN
       read) and a credit can be reserved. D is read and the line is freed at
       that edge, and the drain register loads at the next edge with an
       all-ones mask and the address ``{tag, set}``.
   * - CAPTURE
     - a WRITE that evicts or writes through, at S3
     - the victim buffer's head holds its data and a credit is available. The
       head loads the drain register.
   * - FLUSH ``{snapshot}``
     - a MARKER, at S3, after its snapshot was written at S2
     - every marked line has loaded the drain register. ``fl_done`` pulses
       one cycle after the last ``dr_valid`` of the flush. A snapshot with no
       lines leaves as soon as it reaches the head.

While a FLUSH token is at the head, the drain engine issues one DRAIN per
marked line, lowest line index first, each once a credit can be reserved.
The DRAIN operations follow the marker through S1 to S5 and use the same
stored-mask rule as writes, so they need not wait for the marker to leave S5.
A younger write cannot touch a marked line, because the line is pending.

The drain register is the output register of the drain port. Loading it
sends the line, with ``dr_valid`` high for that one cycle. It loads at most
one line per edge, and a CAPTURE waits while a FULL or DRAIN line loads from
the data macros at that edge. Because ``fl_done`` follows the last load, a
flush is never reported before its last line has been presented. Only the
bytes whose mask bit is set carry data. The other bytes of ``dr_data`` are
undefined and can hold stale macro contents.

Full lines stay in the data macros until the drain engine reads them. No
512-bit register is spent on each full line, the drain needs only the D read
port for them, and the write path needs no stall.

Allocation sets a line's valid bit and buffer at the end of S2, a marker
sets pending at the end of S2, a full line sets pending at the end of S3, and
a FULL read or a DRAIN's S3 frees the line. Two updates at one edge never
touch the same line.

Throughput
----------

A slice issues one write per cycle as long as its writes do not evict. Every
write reserves a victim-buffer entry at S1 and holds it through S2, and an
evicting write holds it until its line loads the drain register, at the
earliest in the write's S5 cycle. With two entries, a stream of writes that
each evict a line issues two writes in five cycles. This is a known weakness of
the design and is listed in the design review. In the bench run
``+test=evict`` both ports send one slice writes that each miss and evict a
partial line, and the slice accepts 400 writes per 1,000 ``mclk`` cycles
(``evict_writes_per_kcycle``). The same run spreads such a stream over all
eight slices and measures 2,000 (``evict_writes_per_kcycle_all_slices``), the
limit of the two ports, so the cost shows only while evicting writes stay on
one slice. During the drain reads of a flush a slice that receives a write
every cycle issues four writes in five cycles.


Register block and clock crossings
==================================

``wcc_ahb_regs`` is an AHB-Lite slave on ``hclk`` with identification,
control, status and four event counters. The register map is in the interface
document, section Registers.

The settings cross into ``mclk`` through ``wcc_cdc_settings``, a four-phase
request and acknowledge with the settings held in an ``hclk`` register while
the request is high. The ``hclk`` side sees the ``mclk`` reset through the
``mclk`` running flag, a top ``mclk`` register that is 0 while the domain is
in reset, synchronized into ``hclk``. It sends the settings again after
every CTRL write, after its own reset and after the ``mclk`` domain leaves
reset. It starts no new request until the acknowledge reads idle, and it
drops a request that is up while it sees the ``mclk`` domain in reset. The
``mclk`` side answers only a request that it has seen low since its own
reset. It then loads the settings when its synchronized request is high and
its acknowledge low, and raises the acknowledge. No settings transfer begun
before an ``mclk`` reset can therefore set the ``mclk`` settings after it,
and the ports open after the reset only with the CTRL value in force. The
holding register loads only outside the ``hclk`` reset, because ``mclk`` may
still load it from a request raised just before that reset. The two domains
therefore agree on the settings after a reset of either one alone.

STATUS.SETTINGS_BUSY is 1 while a transfer is due or in flight, in the data
phase of a CTRL write and while the synchronized running flag shows the
``mclk`` reset, so it reads 1 in every read that shows STATUS.MCLK_RESET = 1.

The counters run in ``mclk`` and cross into ``hclk`` through
``wcc_cdc_counters``. The ``hclk`` side requests continuously. On its
synchronized request the ``mclk`` side copies all four counters into a
holding register at one edge and raises the acknowledge, and the ``hclk``
side loads the holding register on the synchronized acknowledge. The reset
rules follow the settings crossing. The ``hclk`` side drops its request while
it sees the ``mclk`` domain in reset, and after its own reset it waits for
three cycles of an idle acknowledge before the first request, so that the
acknowledge of a request cut short by the reset has passed its synchronizer.
The ``mclk`` side answers only a request that it has seen low since its own
reset, and does not load the holding register while it is in reset. Without
these rules an acknowledge from before a reset can arrive after it and start
a second handshake that never ends, after which ``hclk`` samples the holding
register while it changes. The first snapshot after an ``hrst_n`` reset alone
arrives within 20 ``hclk`` cycles of ``hrst_n`` rising, and the first after an
``mclk`` reset starts again from 0.

The synchronizers of the crossings (both request and acknowledge pairs and
the running flag) have no reset. Right after a reset of their own domain
they show the other domain's level rather than a reset value, so the
handshakes resume from the other side's state, and after an ``hrst_n``
reset alone STATUS reads MCLK_RESET = 0 from the first access served.


Resets
======

``mrst_n`` resets the ``mclk`` domain and ``hrst_n`` the ``hclk`` domain. Both
are active low. Each pin is sampled at both ends of the reset by the first
stage of a two-stage ``wcc_reset_sync`` in its own domain, and in functional
mode no other register samples a reset pin. There is no asynchronous clear
anywhere in the block. The synchronizer's output follows the pin one edge
after the first stage has sampled a new level, at either end of the reset,
so the registers behind it see the change at the second edge after that
sample. Every register behind it resets synchronously, so each reset takes
effect at one edge for every register of its domain, and every functional
register can be a scan flop. The top pipelines the synchronized ``mclk``
reset to each slice's ``rst_n`` through two flop stages, the same for every
slice, so the slices take and leave the reset two ``mclk`` edges after the
top. In ``test_mode`` both synchronizers are bypassed, and the pin drives
the registers' synchronous resets directly.

Control registers reset synchronously. These have no reset:

* the macros, whose rows are never read for a line that the valid flops do
  not show
* the wide data registers (input-buffer entries, pipeline data, order-queue
  entries, snapshots, victim-buffer entries, the drain register, the line
  buffer IDs, the flush-queue entries, the port skid, launch and tap
  registers), each qualified by a valid flag that resets
* the two holding registers of the clock crossings, so that a reset of one
  domain cannot change data that the other domain is sampling
* the two reset pipeline stages, which carry the reset itself
* both stages of the two reset synchronizers, which sample the pin itself
* both stages of every crossing synchronizer (section Register block and
  clock crossings)

The edge names below are those of the interface document, section Resets at
the ports. The ``mclk`` reset takes effect at E3, the second ``mclk`` edge
after E1, which is the first edge at which ``mrst_n`` is low. Up to and
including E3 the top works as in normal operation, and a transfer at E1, E2
or E3 is discarded at E3 with the rest of the state. The slices take the
reset at E5, so a slice can still send a line, return an input credit or
pulse ``fl_done`` in the cycles after E1 to E4. Those returns are lost with
the rest of the state, which is consistent because the channel controllers
are reset with ``mclk`` as well. The top's ``mclk`` registers work normally
again from R3 and the slices from R5.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``mrst_n`` alone
     - Every ``mclk`` register of the top takes its reset value at E3 and
       every slice register at E5. Lines held in the cache are discarded
       without draining, unacknowledged flushes are discarded and never
       acknowledged, and input and drain credits return to their initial
       values. The stream and flush ports are not ready from the cycle after
       E3 until a settings transfer from ``hclk`` has arrived after the reset
       ends. The ``hclk`` domain keeps CTRL, and keeps the last counter
       snapshot until the next one arrives. It reports the reset in
       STATUS.MCLK_RESET through the running flag, which takes its reset
       value at E3 and leaves it at R3, and a two-stage synchronizer.
   * - ``hrst_n`` alone
     - Every ``hclk`` register takes its reset value at H3, the second
       ``hclk`` edge after the first one at which ``hrst_n`` is low, CTRL
       included. The ``hclk`` side then sends the default settings, so the
       ``mclk`` copy returns to the defaults within 20 ``hclk`` cycles after
       ``hrst_n`` rises. Stream traffic is not interrupted. The ``mclk``
       counters keep counting, because only the ``mclk`` reset clears them,
       and the counter registers read 0 until the next snapshot arrives,
       within 20 ``hclk`` cycles after ``hrst_n`` rises.
   * - both
     - Both domains return to their reset values. The settings are sent once
       both resets have ended and the ``hclk`` side has seen the ``mclk``
       reset end, and the stream and flush ports become ready when they
       arrive.

Both clocks must run while either reset is asserted. Either clock may stop
while neither reset is asserted. With ``hclk`` stopped the ports keep working
on the settings in force. With ``mclk`` stopped the registers answer, the
counters keep their last snapshot, MCLK_RESET reads 0, and SETTINGS_BUSY
stays 1 after a CTRL write until ``mclk`` runs again. Two limits follow from
the synchronizers. ``mclk`` must run until R3, the third edge at which
``mrst_n`` is high, or the ``mclk`` domain stays in reset and MCLK_RESET
reads 1 until ``mclk`` runs again. ``hclk`` must run after an ``mclk`` reset
until SETTINGS_BUSY reads 0, because the ports stay not ready until the
settings transfer that follows the reset has arrived.

Minimum reset lengths
---------------------

Inside its own domain a reset needs its pin sampled low at one clock edge,
because the synchronizer's output is then low at one edge and every register
resets synchronously. A pulse shorter than a clock period can fall between
two edges and be missed entirely, and an edge inside the first stage's setup
and hold window around either end of the pulse can take the pin either way.
A pin held low for k periods of its own clock is therefore sampled low at no
fewer than k - 1 edges, and the synchronizer's output, and every register
that it resets, stays in reset for that many cycles. The two pipeline stages
to the slices delay the slices' reset but do not shorten it. The length is
set by what the other domain must observe.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the other domain must see
     - Time needed
     - Minimum
   * - ``mrst_n``
     - The ``hclk`` side reads the ``mclk`` running flag, and the
       acknowledge flops of both handshakes, through two-stage
       synchronizers. The flag is 0 from E3 to R3, one cycle for each edge
       at which ``mrst_n`` is sampled low. A level is sampled cleanly by at
       least one ``hclk`` edge only if it lasts two ``hclk`` periods.
     - 5,000 ps, 4.4 ``mclk`` cycles
     - 8 ``mclk`` cycles (9,136 ps, 3.6 ``hclk`` periods)
   * - ``hrst_n``
     - The ``mclk`` side reads the request flops of both handshakes through
       two-stage synchronizers and needs them low for two ``mclk`` periods.
       They are 0 from H3 until at least the third ``hclk`` edge at which
       ``hrst_n`` is high, one cycle for each edge at which ``hrst_n`` is
       sampled low.
     - 2,284 ps, under one ``hclk`` period
     - 4 ``hclk`` cycles (10,000 ps)

Both minimums carry margin over the time needed. At 8 ``mclk`` cycles the
running flag is 0 for at least 7 cycles (7,994 ps), more than one ``hclk``
period over the two that the ``hclk`` synchronizers need. At 4 ``hclk``
cycles the request flops are 0 for at least 3 ``hclk`` periods (7,500 ps),
more than three times what the ``mclk`` synchronizers need.


Floorplan
=========

Top outline
-----------

The top's outline follows from the slice row and the band. The eight slices
stand in one row along the south edge, slice 0 at the west, each facing its
channel's controller. They are placed on a pitch of 103.248 um, the slice
width plus 12 um rounded down to the M5 track pitch, so that the slice pins
continue the top's M5 tracks.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Size
   * - width
     - 8 slices of 91.26 um, 7 channels of 11.988 um, 1.824 um at the west
       end and 1.86 um at the east end
     - 730.08 + 83.92 + 3.68 = 817.68 um
   * - height
     - core margin 0.54 um, clock channel 4.32 um, slice 135.81 um, band
       40.5 um, core margin 0.54 um
     - 181.71 um

The top is 817.68 x 181.71 um, which is 4.5:1. The band is set by wiring
rather than by cells. About 15,000 cells at 0.16 um2 a cell take about
2,400 um2, which is 7% of the band's 33,070 um2 *(estimate)*.

Band
----

The two launch registers broadcast their buses along the whole row. Each bus
carries 256 data bits, 32 byte enables, the 20-bit tag, the 6-bit set, the
half bit and the 4-bit buffer ID, 319 wires, so the two buses need about 640.
The taps' selects, the marker and the credit, flush-done and event returns
add about 40 control wires *(estimate)*. In the band these wires can use only
M4 and M6 running east to west, because the slices own M1 to M6 below and M7
runs north to south. The band's cells take their supply from the M7 straps
through via stacks, with no M5 or M6 straps, so that M4 and M6 stay free for
the broadcast.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in 40.5 um
   * - M4
     - 0.048 um
     - 843
   * - M6
     - 0.064 um
     - 632
   * - both, less the platform's 25% global-route reduction
     -
     - about 1,106

The 680 wires use 61% of the tracks, which leaves about a third for the
band's own cells. A 30 um band would have about 820 tracks after the
reduction and would be 83% full before its own cells are wired, so the band
is 40.5 um, 150 rows of 0.27 um. Each tap's cells are spread over the width
of its own slice, so that its wires to the slice pins run north rather than
along the band.

Channels
--------

The channels between slices are 11.988 um wide, within the 12 um limit. Soft
placement blockages keep the top's logic out of them, so that only clock and
repair buffers stand there. The channels between slices 0 and 1, 2 and 3, 4
and 5, and 6 and 7 carry the ``mclk`` branches up to the band.

The 4.32 um clock channel runs along the south edge under the slices. It is
16 cell rows of 0.27 um and holds the trunk's LVT buffers on three of its
rows (see Clocking).
The drain wires cross it north to south.

Slice outline
-------------

A slice is 91.26 x 135.81 um (1:1.5). Its size was derived again from the
first synthesis of the full slice.

.. list-table::
   :header-rows: 1

   * - Part
     - Area
   * - nine ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2,528.1 um2
   * - one ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 234.1 um2
   * - 22,954 cells after synthesis
     - 3,134.5 um2
   * - scan flops in place of 5,379 flops, 0.0729 um2 more each
     - 392.1 um2
   * - 3,831 tap cells of 0.029 um2
     - 112 um2
   * - total
     - 6,400.8 um2

At 54% the slice needs about 11,850 um2 of core. At about 1:1.5 the core is
89.10 x 133.65 um (1,650 sites by 495 rows, 11,908 um2, 53.8%), and with a
1.08 um margin the die is 91.26 x 135.81 um. The logic takes about 0.15 to
0.16 um2 a cell with its scan flops and taps, not the 0.13 um2 of the first
estimate, which gave 83 x 125 um.

The requirements ask for slices of about 1:2 and a top near 4.5:1, which
cannot both hold over a 40 um band. Slices of 1:2 with the same area, about
79 x 157 um, would give a top of about 717 x 203 um (3.5:1). The slices are
made wider instead.

The north region holds the input buffer, lookup and merge logic, with T and M
side by side facing a 12 um channel of their own. The middle holds D0 to D7
in two rows of four, as mirrored pairs whose pin edges face two 12 um
vertical channels, with Dj above Dj+4 because the two share their write data
nets. Each channel carries the read data, write data, masks and addresses of
four macros. The south region, 24 um high, holds the order queue, victim
buffer, drain register and credit counter, next to the drain pins, so that
the 512-bit read runs south through the macro channels to a register beside
its pins.

Pins
----

Every signal pin of both levels is on M5, except the top's west edge, which
uses M4.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Place
   * - slice
     - north
     - ``wr_data`` and ``wr_be``, 288 pins
     - in four columns, each byte lane with its enable above the column of
       data macros that holds it
   * - slice
     - north
     - ``wr_valid``, ``wr_half``, ``wr_set``, ``wr_tag``, ``wr_buf``,
       ``wr_credit``, ``fl_*``, ``cfg_one_way``, ``ev_*``, ``rst_n``,
       ``scan_*``, 52 pins
     - in the middle 10 um of the edge
   * - slice
     - south
     - ``dr_data`` and ``dr_mask``, 576 pins
     - in four columns, the lanes of Dk and Dk+4 below column k
   * - slice
     - south
     - ``mclk``
     - at the middle of the edge
   * - slice
     - south
     - ``dr_valid``, ``dr_addr``, ``dr_credit``, 28 pins
     - in the middle 8 um of the edge, on either side of ``mclk``
   * - top
     - north
     - ``st0_*``, ``st1_*``, ``stf_*``, 669 pins
     - centred on the row, three tracks apart, about 96 um
   * - top
     - north
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - each straight above its slice's scan pin
   * - top
     - north
     - ``scan_in[34:32]``, ``scan_out[34:32]``
     - east of the stream pins
   * - top
     - south
     - ``drK_*`` and ``drK_credit``, 604 pins for each K
     - each straight below its slice's drain pin
   * - top
     - west
     - ``ahb_*``, ``hclk``, ``hrst_n``, ``scan_in[35]``, ``scan_out[35]``,
       ``mrst_n``, ``test_mode``, ``scan_en``, 100 pins
     - M4, centred on the band, four tracks apart
   * - top
     - west
     - ``mclk``
     - M4, at the middle of the clock channel

The register block and the reset synchronizers sit at the west end of the
band beside the ``ahb_*`` pins. The port registers, launch registers,
arbiter and flush queue sit mid-north behind the stream pins, and each tap
sits in the band above its slice.


Clocking
========

``mclk`` enters at the southwest corner. Its trunk runs east on the middle row
of the clock channel, with LVT repeaters (BUFx12f) at most 210 um apart, to
the middle of the row. From there a one-dimensional tree splits it into
halves, quarters and slice pairs, with one buffer for each branch at every
node, so that every slice pin sits behind five repeaters and the same wire
length. The last buffer of each slice is placed in the channel just below the
slice's ``mclk`` pin, so that the pair net carries the run along the channel
and the net into the pin is a few um long. The halves run back west and east
over the trunk, and the pairs over both, so each level has a row of its own:
the trunk the channel's middle row, the half and pair buffers three rows
above it, and the slice buffers three rows above those. Each level's run
along the channel then lies in a 0.57 um row of the global router's grid of
its own. With all three levels on the middle row, the global router put up to
three of the wide runs side by side into one such row, and the detailed
router changed tracks through M4 and M5 (top-route-12 and top-route-16). Each pair node also sends a branch
up the channel between its two slices to the foot of the band, where one
buffer drives west and one east along the band. The branch runs where the
channel lies farthest from the M7 supply straps. Each clock gate of the top,
and each run of ungated registers up to 40 um long behind its own BUFx4f,
hangs on an arm through a BUFx4f feeder, which stands beside the arm
buffer, so that the arm net is a few um long and each feeder's net is one
run to its groups. Groups within 12 um of each other share a feeder (ten at
most), on the arm nearest their centroid; a clock gate counts at the
centroid of the registers it clocks, where the tree step moves it. An arm's
feeders stand 12 sites apart, so that each feeder's rise on M7 has a
global-route column of its own. The tree step builds only the nets
below those gates and runs. After the tree is built, every group of band
registers is delayed by chains of LVT BUFx2 (RVT where a last trim is
needed) at the group to the slices' own total, which is the slice pins'
arrival plus the slice registers' mean arrival from their pin. A group may
stay up to 20 ps after that total where it has no delay left to take out;
only a group later than that delays every slice pin by the same chain. The
slices' latest register comes about 57 ps after their mean, and a band
group's registers lie within 23 ps of each other, so such a group still ends
before the slices' latest register. From then on
every cell of the trunk, arms, feeders, chains and runs is fixed in place,
so that no later legalizing moves a pin of a trunk net, and the run stops
before detailed routing if a trunk net's global route leaves M6 and M7.

The router holds every clock net that drives no register to M6 and M7, and
the trunk, its branches, the band arms and their feeders are routed at three times the
minimum width and twice the minimum spacing. Three times the width takes the
wire's resistance to a third. The deck forbids a width that is an even
multiple of the layer's minimum, so double width is not allowed. The spacing
of 210 um is the shortest that reaches the middle of the row in two segments
and each half in one. The clock channel's M6 supply pair lies below the
trunk's row, so the trunk's wide wire has its tracks free along the whole
row. While the band's groups are delayed, the clock wire estimate is the
trunk's own (M6 and M7 at three times the width). The flow's estimate at
single width reads the trunk about 50 ps slow, which would delay the band to
a total that the slices never reach.

Every clock pin of both levels must see a transition of 60 ps or less at TT,
which sign-off reads on the extracted layout of each level. The band's leaf
nets reach their registers from M2 to M4, where the band's tracks can be
full, so a leaf may detour. The top's eco stage therefore times every
register clock pin on the routed database at the slow corner and moves a pin
over 60 ps to the nearest leaf buffer on the same parent net, where that
buffer is at least 5 um nearer than its own; both leaves carry the same
clock. In top-route-14 it moved one pin, which top-route-12's leaf had
reached over 104 um of M2 and M3.

The routed trunk reaches the slice pins up to about 30 ps apart, where the
tree step's estimate reads them within 17 ps (top-route-14: 278.4 to
306.6 ps), and since every sink of a slice lies behind its pin, that spread
adds to the skew in full. The eco stage therefore times the slice pins on the
extracted routed database at the slow corner, and puts LVT BUFx2 (about 23 ps
each) between each pin that is more than 5 ps before the latest slice pin and
the trunk buffer under it, as many as keep the pin within 10 ps past the
latest. The band's latest register ends about 10 ps after the slices' latest,
so a slice moved that far does not set the insertion delay.

Inside the slice, a root buffer at the ``mclk`` pin feeds one BUFx16f for each
third of the slice's height. Those drive the slice's 23 clock gates and one
root buffer for the ungated flops of their third, and the tree step builds
only the trees below the gates and those roots, with BUFx12 leaves of at
most 20 flops. The root net and the three band nets route on M5 and M6 at
three times the minimum width and twice the minimum spacing. At the minimum
width (slice-route-8) the root net ran 154 um, 37 um of it on M2 and M3, and
took 54.6 ps of wire delay to the middle band's buffer, whose input then saw
a 165 ps transition; the root and band stages took 141.7 ps of the 309.4 ps
from the pin to the latest register. With the wide nets (slice-route-9) the
latest register is at 274.3 ps. The tree step balances each gate's tree on its own, so after
it every leaf that is more than 30 ps earlier than the latest leaf gets a
BUFx2 ahead of it, in rounds until none is, and so does every flop that a
tree buffer drives beside other buffers. The ten macros are taken off the
tree while it is built and are clocked afterwards through one buffer at their
centre and one beside each macro, from the ungated tap of the tree whose
arrival is nearest 60 ps ahead of the flops' mean. That is the slice's root,
which puts the macros 32 to 44 ps ahead of the flops' mean at the tree step,
so that the flops' own clock-to-output delay covers most of the macros' 50 ps
hold.

Insertion delay and skew budget
-------------------------------

The specification caps ``mclk``'s insertion delay at 595 ps and its skew at
100 ps across both levels, at SS with the 5% derate. Both count every
register and macro clock pin of both levels, from the ``mclk`` port to the
pin. The insertion delay is the latest late latency. The skew is the largest
late latency of one pin less the early latency of another, less the credit
for their common clock path (the late less early arrival at their nearest
shared tree driver), taken over every pair. On top-route-22 with
slice-route-9 the clock latency script reads 563.9 ps of insertion delay and
136.7 ps of skew at SS, so the skew cap is missed. The pair is a tap register,
u_tap3/wr_data[12] (563.9 ps late), and slice 7's data macro 1 (414.0 ps
early), which share the trunk only to ``clock_trunk_2`` (13.2 ps of credit).
The slice clocks its macros up to 65 ps ahead of its latest register for the
macros' hold, and the derates on the 550 ps that the pair does not share add
about 50 ps. The late spread alone is 96.8 ps. The table and paragraphs below give the budget in
late latencies, as it was derived. The budget aims at 20 ps under each cap. All figures below are late latencies at
SS. The slice is the same in the second and third structures, so its rows
are the routed pair's figures.

.. list-table::
   :header-rows: 1

   * - Part
     - Aim
     - Second structure, routed
     - Third structure, tree step
     - Derivation
   * - trunk to each slice pin
     - 255 ps
     - 313.6 to 320.0 ps
     - 251 ps *(estimate)*
     - five BUFx12f stages over 408, 206, 103 and 52 um of M6 and M7 at
       three times the width; the tree step reads 238.8 ps nominal with
       that wire estimate, and 5% is added
   * - slice pin to its latest register
     - 320 ps
     - 315 ps
     - 315 ps
     - root, region buffer, clock gate or ungated root, two tree levels, the
       BUFx12 leaf and at most one BUFx2 ahead of it
   * - slice pin to its macros
     - at least 240 ps
     - 242 ps
     - 242 ps
     - root buffer, centre buffer and one buffer beside each macro, on the
       tap whose arrival is nearest 60 ps ahead of the flops' mean
   * - band registers
     - within 10 ps of the slices' mean total
     - 589.8 to 657.0 ps
     - 8.8 ps off at worst
     - delayed by BUFx2 chains to the slices' mean total of 494.3 ps
       nominal, read with the same wire estimate as the trunk
   * - total, latest register
     - 575 ps
     - 657.0 ps
     - about 566 ps *(estimate)*
     - trunk and slice; the band ends below the slice's latest register
   * - skew
     - 80 ps
     - 101.3 ps
     - about 80 ps *(estimate)*
     - earliest macro at 242 ps to the latest register at 315 ps inside the
       slice, and up to 7 ps between the slice pins

The second structure lost about 60 ps on the routed trunk. Its wide wire did
not fit beside the clock channel's M6 supply pair, two branches lay over M7
supply straps, and the nets from the pair nodes to the slice pins were 52 um
leaves, so the router took them all down to M4. Its band was delayed to a
slice total that the routed slices never reached, since the single-width
wire estimate read the trunk 50 ps slow. The third structure moves the M6
pair off the trunk's row, places each branch clear of the M7 straps, puts
the slice buffers under the pins and balances the band with the trunk's
own wire estimate. It meets both aims on its estimates, with no margin left
on the skew, whose earliest pins are the slice's macros.

The routed third structure (top-route-6 before its ECO, clock latency script)
read the slice pins at 278.3 to 308.2 ps and the slices' registers and macros
at 516.8 to 615.3 ps, but one band arm, which drives eleven delay chains over
the band, put the stream ports' registers at up to 728.3 ps: an insertion
delay of 728.3 ps and a skew of 211.5 ps. With a feeder for each group and
the structure held in place (top-route-7), the band's registers came to
569.5 to 632.1 ps on the routed layout, 632.1 ps and 115.3 ps in all, and
after the eco stage's full detailed route, which took two trunk nets partly
onto M4, to 651.5 ps and 116.7 ps on the final layout (clock latency script,
``make signoff``). The release layouts, top-route-10 with slice-route-8,
whose eco stage left the trunk and half nets on M6, read 631.9 ps and
122.0 ps on the final layout (clock latency script, ``make signoff``, sixth
run). With band groups sharing feeders (top-route-12) and the eco stage's
step that moves a clock pin off a leaf that detours, top-route-14 with
slice-route-8, the layouts of release 1.1, read 613.2 ps and 103.3 ps (clock
latency script, ``make signoff``, seventh run). The slices' own latest
register is at 603.5 ps there, so the insertion delay cap is missed by the
trunk and slice tree alone. After three structures both caps are missed. The
best insertion delay and the best skew of the third structure are
top-route-14's; the second structure's skew was 101.3 ps, at 657.0 ps.

The fourth structure takes the time where top-route-14 lost it: the slice's
root and band nets at three times the width (slice-route-9: latest register
274.3 ps from the pin, macros 208.8 to 223.4 ps, against 309.4 and 244.6 to
270.8 ps), the band balance's 20 ps late limit, and the eco stage's slice pin
chains. Before its eco stage, top-route-15 with slice-route-9 read 586.8 ps
of insertion delay, under the cap, and 112.7 ps of skew, over it, with the
slice pins still 28.1 ps apart (clock latency script on the routed database).
The eco stage put one BUFx2 ahead of six slice pins, and the final layout
reads 586.3 ps and 85.6 ps, both under their caps, with the slice pins 14.1 ps
apart (clock latency script on the final layout). The latest sink is a band
register of the stream ports, 6.1 ps after the slices' latest register
(580.2 ps), and the earliest is slice 6's macros (500.7 ps).

The structure holds only while the trunk stays on M6. top-route-16, the same
design with a power grid change, reads 601.1 ps and 82.8 ps on its final
layout: the global router puts the channel's trunk, half and pair nets into
one 0.57 um row of M6, and there the detailed router changed the tracks of two
of them through M4 and M5, so the slice pins came 10 to 18 ps later than in
top-route-15. The budget's trunk share assumes the trunk on M6 and M7, as the
trunk layer check requires. The trunk, the halves with the pairs, and the
slice buffers therefore stand on rows of their own (see Clocking), as in the
trial top-route-13, whose detailed route kept every net of the channel on M6
(0.5 um below it at most). So built, top-route-18 with slice-route-9 reads
561.7 ps of insertion delay and 97.8 ps of skew at SS on its final layout
(clock latency script, ``make signoff``, eighth run), both under their caps.
Its routed trunk reaches the slice pins at 268.3 to 282.3 ps, earlier than the
tree step's estimate, to which the band was balanced, so the latest sink is
now a tap register, 18.0 ps after the slices' latest register (543.7 ps), and
the earliest is slice 6's macros (463.9 ps); the eco stage repaired nothing,
so its slice pin step did not run. The skew's margin is 2.2 ps.

The leaf delay step cannot raise the latest leaf. Its reference is the
latest leaf before the first round, a BUFx2 ahead of a BUFx12 leaf adds
about 20 ps, which is less than the 30 ps window, and the rounds stop after
five. The band's groups are matched to the slices at SS only. At FF the
band's BUFx2 chains and the slice's trees scale differently, so the hold
paths across the boundary are checked by the flat timing of the routed pair
at FF, and the clock latency script reports FF figures beside the SS ones.

The first structure (top-route-3 with slice-route-5) measured 710.5 ps and
143.1 ps. Its slice trees ran up to 336 ps from the pin, with 112.8 ps of
spread, because tree buffers drove up to 19 BUFx24 leaves over wide areas and
small gated groups ended 80 ps before large ones. Its trunk reached the slice
pins at 354 to 380 ps, partly on M2 and M4, since the flow's clock layer
setting was not read by the installed flow.

``hclk`` enters on the west edge in the band, and its tree covers only the
register block and the ``hclk`` side of the crossings at the west end of the
band.

The crossings between the clocks pass only through ``wcc_sync`` and through
the held data of the two handshakes. The data is stable for at least two
edges of the receiving clock before it is loaded, and the constraints bound
each crossing path by one ``mclk`` period (1,142 ps) with no hold check.

Chains never mix clocks, so no lockup latch is needed.


Power grid and IR drop
======================

The static IR-drop limit of 3% a rail (18.9 mV at 0.63 V) is shared between
the levels, because their drops add. A slice may drop 1% (6.3 mV) inside its
own grid, and the top grid 2% (12.6 mV) down to the slices' supply pins. The
analysis counts 2.5 mW for each ``fakeregfile_128x64`` and 1.5 mW for each
``fakeregfile_64x64``, which is 24 mW of macro power a slice and 192 mW for
the block, with the logic's power from the workload run.

Slice signals and supplies use M1 to M6. The slice's supply pins are its M6
straps, the core's M5 straps stand 2.7 um apart, and M5 straps over the macros
join their M4 supply pins. The top routes signals up to M7 and carries supply
alone on M8 and M9. In the band and the clock channel its rails rise through
M5 and M6 straps as in the slice, and its M7 straps join those M6 straps and
the slices' M6 pins.

The block is fed from a bump array of 40 um pitch, VDD and VSS alternating,
and each 16 um pad feeds the M9 straps of its net below it. The top's M8 and
M9 are 2 um straps on a 6 um pitch for each pair, the densest the deck allows,
because M8 carried the largest share of the drop with 1.6 um straps every
12 um. The analysis ties each slice's supply terminal to the middle column of
its M6 pins, so six 0.544 um M7 straps stand over that column, and 0.288 um
straps every 10.8 um feed the pins along their length. The band's and the
channels' M7 straps are 0.288 um every 21.6 um, since the band draws about
20 mW. On top-route-3's placement and power with this grid, the top drops
1.63% on VDD and 1.64% on VSS, and with the slice's 0.49% the two levels
drop about 2.1% a rail in all (runs/top_ir.rst).


Timing budgets
==============

Port budgets
------------

The budgets below are the period less the port delay and the setup
uncertainty, before the 5% derate. They count from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Port delay
     - Budget
   * - ``mclk`` register to register
     -
     - 1,108 ps (1,142 - 34)
   * - stream input to port register, register to ``st*_ready``, ``stf_*``
     - 570 ps
     - 538 ps (1,142 - 570 - 34)
   * - drain register to ``drK_*`` output, ``drK_credit`` to register
     - 460 ps
     - 648 ps (1,142 - 460 - 34)
   * - AHB input to register, register to AHB output
     - 1,125 ps
     - 1,300 ps (2,500 - 1,125 - 75)
   * - ``hclk`` register to register
     -
     - 2,425 ps (2,500 - 75)
   * - ``scan_in`` to register, register to ``scan_out``, in ``func``
     - 380 ps (``mclk`` chains), 830 ps (``hclk`` chain)
     - a third of the period, since the tester drives these pins only in
       ``shift``
   * - ``mrst_n``, ``hrst_n`` to the first stage of their synchronizers
     - none (asynchronous)
     - one period of their own clock as a maximum delay, with no hold check,
       so that the wire stays short of the synchronizer's resolution time

Budgets across the slice boundary
---------------------------------

The slice's constraints give its ports the delays below, counted like the
top's from the mean clock arrival. The minimum delays of the band, drain and
scan inputs come from the top's earliest launch; the other minimum delays are
zero, because the top times hold into and out of the slice again against the
slice's own timing view, and the flat timing of both levels is checked as
well.

``scripts/flat_timing.sh`` reads, in the whole design, each slice input's
earliest arrival at the first cells inside the slice against that slice's
mean register arrival, and gives the least over the eight slices. On
top-route-8 with slice-route-7 (flat timing of 2026-12-26) these were:

.. list-table::
   :header-rows: 1

   * - Inputs
     - SS
     - FF
     - Minimum input delay
   * - band inputs (``wr_*``, ``fl_valid``, ``fl_buf``, ``rst_n``)
     - +39.1 ps
     - -7.6 ps
     - -14 ps
   * - ``dr_credit``
     - -27.7 ps
     - -29.0 ps
     - -35 ps
   * - ``scan_in`` (in ``shift``; the same minimum serves ``func``)
     - -9.6 ps
     - -19.4 ps
     - -26 ps

Each minimum delay is the least figure less 6 ps, the most by which flat hold
inside a block was seen to read worse than the block alone. ``dr_credit``
comes straight from the top's ``drK_credit`` port, whose budget counts from
the mean clock arrival over the registers of both levels, and the slices'
registers are clocked later than that mean; that is why it arrives earliest.
With a minimum of zero, that path missed hold by 0.1 ps in the flat timing of
top-route-8 while the top alone, on the slice's fast view, gave it +11.9 ps.
On the release layouts, top-route-10 with slice-route-8, which were built
with these minimums, the least arrivals were +44.4 and -1.7 ps (band),
-26.8 and -27.5 ps (``dr_credit``) and -13.1 and -19.9 ps (``scan_in``) at SS
and FF, each above its minimum, and flat hold across the boundary was
+19.6 ps at FF (flat timing, ``make signoff``, sixth run).

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Other end in the top
     - Port delay
     - Derivation
   * - ``wr_*``, ``fl_valid``, ``fl_buf``, ``rst_n`` in, ``wr_credit``,
       ``fl_done``, ``ev_full``, ``ev_partial`` out
     - tap registers in the band just above the north edge
     - 230 ps
     - flop clock to output 52 ps, output buffer 34 ps and about 20 um of
       wire 30 ps, plus 100 ps of skew between the levels: 216 ps, taken as
       230 ps
   * - ``dr_*`` out, ``dr_credit`` in
     - top ports ``drK_*`` below the slice
     - 600 ps
     - the top port's 460 ps, its port buffer 34 ps and 2 ps of wire across
       the clock channel, plus 100 ps of skew: 596 ps, taken as 600 ps
   * - ``cfg_one_way``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - register block and top ports, up to 700 um away
     - 571 ps
     - half the period

In ``func`` mode ``scan_en`` is held at 0 by case analysis, and the scan
paths are timed in ``shift`` mode at 10 ns.

Flow constraints
----------------

The place-and-route flow of each level reads its own constraints
(``constraints/wcc_slice.flow.sdc``, ``constraints/wcc_top.flow.sdc``): the
``func`` constraints with ``scan_en`` left free, so that the flow buffers the
``scan_en`` net and repairs hold on the shift paths, and a multicycle path of
two ``mclk`` cycles from ``scan_en`` (hold at the launch edge).

The multicycle path is a flow setting and no sign-off exception. Sign-off
times each mode with ``scan_en`` constant (0 in ``func``, 1 in ``shift``), so
no path that it times starts at ``scan_en``. The reason the multicycle holds
is the test protocol: ``scan_en`` changes only between a shift and a capture,
and the tester gives it at least two ``mclk`` periods to settle before the next
active edge. The scan shift simulation (``scripts/scan_shift.sh``) holds
``scan_en`` at 1 throughout and does not check that protocol; the functional
benches tie it to 0.

Shift-mode exceptions
---------------------

In ``shift`` the top's constraints time ``mrst_n`` and ``hrst_n`` against their
clocks, because with ``test_mode`` at 1 each pin drives its domain's
synchronous resets directly. The same constraints set a false path from each
pin to the first stage of its reset synchronizer. The proof is structural:
``wcc_reset_sync`` gives ``rst_out_n = test_mode ? rst_in_n : sync_n``, so
with ``test_mode`` at 1 the path from the pin through the synchronizer's
stages reaches no register's reset. In ``func`` each pin is sampled by the
first stage of its synchronizer, within one period of its own clock, and its
hold is not timed.

Macro timing
------------

The macros have a typical-only timing view, so every corner uses it with the
10% derate, and every figure that depends on it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock to read data
     - 218 ps typical, 240 ps with the 10% derate *(estimate)*
   * - setup and hold at every input
     - 50 ps each
   * - macro read to register
     - 868 ps (1,108 - 240) *(estimate)*
   * - macro read to macro input, such as M read data through the merge and
       the full forward to the M read address
     - 818 ps (1,108 - 240 - 50) *(estimate)*

The 512-bit read from the eight data macros into the drain register and the
victim buffer is the first known risk, and the merge's select, full detect
and forward into S2 is the longest path between macros.


Changes from the first plan
===========================

The design differs from the first version of this plan in these points. The
review table in the design review document gives the failing cases.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Flush markers queue with writes in the slice input buffer and each
       spends an input credit.
     - Markers had no credit or reserved space in the input buffer (R12).
   * - The merge selects the complete mask of the youngest matching stage,
       S4 then S5, else the M row, in place of ORing the stored mask and
       both bypass terms.
     - An older stage or the M row can still hold an evicted line's bytes,
       which the OR added to the new line (R10).
   * - Each flush enters the one order queue as a FLUSH token with a snapshot
       of its marked lines, in place of putting every marked line into the
       drain FIFO.
     - A marker can mark most of the 128 lines at once, and a younger full
       line at the same address could drain ahead of the flushed line (R11).
   * - ``fl_done`` pulses only after the flush's last line has been
       presented on the drain port, not when the marker reaches the head.
     - A flush could be acknowledged while its last line waited for a drain
       credit (R13).
   * - DRAIN reads take the S1 slot when it is idle or after 4 cycles of
       waiting.
     - Flush reads need the T and M read ports that writes can hold every
       cycle (R14).
   * - Full lines stay in the data macros until the drain engine reads them.
     - No 512-bit capture register is needed for each full line, and the
       write path needs no stall.
   * - A write that finds every allowed way pending writes through as a
       partial line of its own.
     - The first plan had no outcome for a set whose ways are all pending,
       and holding the write in S2 would break the rule that the pipeline
       never stalls after issue.
   * - The lines marked by a flush are read by DRAIN operations that follow
       the marker through the same bypasses, in place of waiting for the
       marker to leave S5.
     - The stored-mask rule already covers every older in-flight write, and
       the wait would cost cycles on every flush.
   * - The slice registers ``cfg_one_way`` at its input.
     - The setting comes from the west end of the row and could not reach
       the S2 allocation logic within its 571 ps port budget.
   * - The slice is 91.26 x 135.81 um and the top 817.68 x 181.71 um.
     - The first synthesis gave about 0.15 to 0.16 um2 a cell in place of
       0.13 um2, and the top's outline follows from the slice row.
   * - The ``mclk`` trunk runs to the middle of the row and splits there
       into a tree that gives every slice pin the same length.
     - The nearer slices need no added delay to match slice 7.


Verification
============

Models
------

The Python reference model ``model/wcc_model.py`` gives, for a sequence of
accepted writes and flushes, every outcome at the ports that the interface
document allows. ``model/gen_cases.py`` writes 33 directed cases into
``tests/cases``, each with its stimulus and its expected lines and
acknowledges: the cases of the design review (``r1_*`` to ``r5_*``,
``rev2_*``), ``write_through_both_ways_pending``, ``cross_port_order`` and one
case for each model counterexample (``cex_*``). ``make model`` checks that
the files match the generator, and the reference model checks each case
against random legal drain orders and against broken ones. The testbench
does not read these files. Its directed run builds the same situations
itself.

Two Murphi models run under ``make model`` (``model/run_models.sh``),
outside CI, compiled from rumur's C output with ``-O2 -mcx16`` and run with
2 threads. Each runs in two configurations.

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
     - Configurations
   * - ``model/murphi/wcc_messages.m``
     - the messages between the ports, the crossbar, the slices, the flush
       queue and the drain credits. A message that a state does not expect
       is an error.
     - two lines in one slice and set, 4.6 M states in 57 s, and in two
       slices, 3.6 M states in 48 s
   * - ``model/murphi/wcc_pipeline.m``
     - the slice pipeline cycle by cycle, with T, M, D, the line state, the
       victim buffer and the order queue, and only the bypasses stated here
     - two-way allocation, 3.7 M states in 151 s, and ``cfg_one_way``,
       2.9 M states in 127 s

Both check ownership, data, order and deadlock, and find no counterexample
on the design. Each fails within a second on a copy with one rule broken.
These copies gave the ``cex_*`` cases:

* pipeline model: S4 bypass removed, S4 and S5 masks ORed, full forward
  removed, S3 tag bypass removed, a new line merging the stored mask, the
  victim mask taken from the mask macro alone, ``fl_done`` before the last
  line is sent, marking at S3
* message model: a marker that marks nothing, a done pulse credited to the
  newest flush, grants that ignore an older flush, a write that waits on
  another buffer's line

``make model`` builds two of these copies again on every run (the S4 bypass
removed, and a marker that marks nothing) and fails if either passes.

The models are cut down to run within five minutes, and leave out these
parts:

.. list-table::
   :header-rows: 1

   * - Model
     - Left out
   * - message model
     - One step for each slice message, and credits and done pulses that
       arrive at once. 3 writes, 2 flushes, 2 slices and lines of two
       one-byte halves. Input credits 2, order tokens 3, one victim entry and
       one drain credit. No zero-byte writes, no register block and no
       resets.
   * - pipeline model
     - One slice and one set, a budget of 4 writes and 2 markers, input
       buffer 2, order tokens 4 and drain credits 2, and a drain wait bound
       of 2 in place of 4. No zero-byte writes, no reset or setting change,
       and no starvation or throughput check.
   * - Python model
     - No timing and no credits. Drain order is checked for each line
       address only. No resets or settings.

Testbench
---------

The self-checking top-level testbench ``tb/wcc_tb.sv`` is written from this
specification and the interface document, independently of the RTL. The
slices are tested where they stand, through the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Purpose
   * - ``+test=directed``
     - the cases of the design review and the model counterexamples
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random writes, flushes and credit returns on both ports, against the
       port rules
   * - ``+test=resets``
     - each reset alone and both together, at the minimum length, from a
       random start, in mid-traffic, in each cycle of a transfer between the
       clocks, and with an access in the first cycle after each reset
   * - ``+test=ahb``
     - the register map and settings changes during traffic
   * - ``+test=workload``
     - both ports writing to different slices, printing
       ``FIGURE writes_per_kcycle``, and the activity for power
   * - ``+test=slice_workload``
     - both ports writing to one slice, printing
       ``FIGURE slice_writes_per_kcycle``
   * - ``+test=latency``
     - the full-line latency and the 7-cycle write latency
   * - ``+test=reset_edges``
     - the ports around the edges at which each reset takes effect (E1 to E5
       and H1 to H3 in the interface document, section Resets at the ports)
   * - ``+test=crossings``
     - STATUS and the settings and counter crossings around each reset, with
       resets at many phases against a CTRL write, the ports kept shut after
       an ``mclk`` reset that meets a settings transfer, and the figures of
       ready and STATUS.MCLK_RESET after each end of an ``mclk`` reset.
       Stopped clocks: ``hclk`` stopped 0 to 8 edges after ``mrst_n`` rises
       (the ports stay shut while no transfer has begun, and open within 12
       ``mclk`` cycles of the first ``hclk`` edge), ``mclk`` stopped at R1
       and at R2 (STATUS reads 0x3 until three ``hclk`` edges after R3, and
       ready follows within 14 cycles once ``mclk`` runs), ``mclk`` stopped
       well after R3 with a CTRL write (SETTINGS_BUSY stays 1 and the
       counters keep their snapshot until ``mclk`` runs, then clears within
       20 ``hclk`` cycles), and CTRL = 0 written with its data phase ending
       at H1 of an ``hclk`` reset under traffic, at eight phases (the
       defaults are in force in ``mclk`` 20 ``hclk`` cycles after
       ``hrst_n`` rises)

Crossing simulation
-------------------

In the testbench each synchronizer is a plain pair of registers, so every
change crosses at the same edge. The crossing simulation
``scripts/cdc_sim.sh`` (``make cdc-sim``, and in CI) runs ``wcc_top`` in
Icarus with models of ``wcc_sync`` and ``wcc_reset_sync`` from ``tb/cdc`` in
place of the RTL files. The models have the same ports and stages, but a
first stage that samples within a window after its input changed takes a
random value, so each synchronizer resolves a change at one edge or at the
next. The window is 40 ps unless you give another with ``-w``, and a change
in the same time step as the sampling edge always counts as inside it.

The testbench ``tb/cdc/wcc_cdc_tb.sv`` runs ``mclk`` at 1,142 ps and
``hclk`` at 2,500 ps with up to 5 ps of jitter on every edge. It writes on
both stream ports, flushes, returns drain credits, and reads and writes the
registers throughout. A run has 80 steps. Each step applies one of these
reset cases at a random phase and then waits for quiet:

* ``mrst_n`` alone, ``hrst_n`` alone, or both with a random offset, at the
  run's lengths
* the same, started in one of 48 slots of 500 ps after a CTRL write, so that
  a reset meets every cycle of the settings transfer
* ``mrst_n`` or ``hrst_n`` alone for up to four times the run's length

During an ``hrst_n`` alone a STATUS read waits in its address phase, so it is
the first access served after the reset.

.. list-table::
   :header-rows: 1

   * - Check
     - Seen at
   * - SETTINGS_BUSY reads 1 in every STATUS read that shows MCLK_RESET = 1
     - STATUS
   * - The first access after an ``hrst_n`` alone reads MCLK_RESET = 0, where
       ``mrst_n`` has been high for 60 ns
     - STATUS
   * - Once quiet, SETTINGS_BUSY reads 0 within 100 reads, the ``mclk``
       settings equal CTRL, and both stream ports show CTRL.ENABLE as ready
     - STATUS, CTRL, ``st0_ready``, ``st1_ready``, probes
   * - No settings transfer begun before the edge at which the ``mclk`` reset
       takes effect sets the ``mclk`` settings after it
     - probes
   * - The other domain samples each holding register only once it has been
       stable for one ``mclk`` period (1,142 ps)
     - probes
   * - Every counter snapshot holds the four counts of one ``mclk`` edge, as
       counted from the ports
     - probes, ports
   * - Once quiet, a snapshot has arrived within the last 40 ``hclk`` cycles,
       and the counter registers equal the counts of the ports since the last
       ``mclk`` reset
     - counter registers, ports

The probes are nine signals inside the design, listed together in the
testbench: both synchronized resets, both holding registers, the clocks that
load and sample them, the settings load, and the ``mclk`` settings with
their valid flag. The rule that a testbench sees only the ports applies to
the sign-off testbench, and this simulation is not part of it.

A run is one seed at one pair of reset lengths. By default there are eight
runs at the minimum lengths (8 ``mclk`` and 4 ``hclk`` cycles) and four at
each step of a margin sweep below them (7 and 3, 6 and 2, 5 and 2). The runs
at the minimum lengths decide the verdict. The interface document, section
Resets at the ports, asks for no shorter reset, so the sweep's runs are
reported and listed, but decide the verdict only with ``-a``. The 20 runs
take about 90 seconds on four cores. For a long run, give more seeds, for
example ``make cdc-sim CDC_ARGS="-n 50 -j 12"``. To run the simulation on
the RTL of another commit, unpack it with ``git archive COMMIT rtl | tar -x
-C DIR`` and give ``-r DIR``. Where that RTL gives ``wcc_sync`` a reset port
or asserts ``wcc_reset_sync`` asynchronously, the script compiles the models
to match.

Results of ``scripts/cdc_sim.sh -j 4`` (20 runs), and of ``-n 12`` (60
runs) for the present RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passed at 8 and 4
     - Runs passed below
     - Errors
   * - present, ``-n 12``
     - 24 of 24
     - 35 of 36: all at 7 and 3 and at 6 and 2, 11 of 12 at 5 and 2
     - 1 sample of the counter holding register 166 ps after it changed,
       after an ``mclk`` reset taken for 5 cycles
   * - present, default
     - 8 of 8
     - 11 of 12, the same error at 5 and 2
     - as above
   * - 18126c9, before the counter crossing's request was dropped during an
       ``mclk`` reset
     - 0 of 8
     - 0 of 12
     - 383 quiet checks with no counter snapshot for 40 ``hclk`` cycles or
       more: the ``hclk`` side kept a request up through an ``mclk`` reset,
       which the ``mclk`` side, answering only a request seen low since its
       reset, never answered
   * - 907de59, before the counter crossing's reset rules
     - 8 of 8
     - 6 of 12: 4 of 4 at 7 and 3, 1 of 4 at 6 and 2, 1 of 4 at 5 and 2
     - 10 samples of the counter holding register 15 to 157 ps after it
       changed, in runs at 6 and 2 and at 5 and 2
   * - 17f49f7, before the reset and settings repairs
     - 0 of 8
     - 0 of 12
     - 292 first reads after an ``hrst_n`` alone with MCLK_RESET = 1, 72
       settings loads from a transfer begun before the ``mclk`` reset, 36
       STATUS reads with MCLK_RESET = 1 and SETTINGS_BUSY = 0

The present RTL has a margin of two ``mclk`` cycles below the minimum
``mrst_n`` length at the counter crossing: with 5 cycles, ``hclk`` can sample
the counter holding register while it changes. The miss is listed in
``signoff/pending``.

Mutant survivors
----------------

The mutants check of ``signoff`` leaves seven survivors at the current draw,
four at the top and three in the slice. Five change no port of their level, so
no testbench that sees only the ports can catch them. ``scripts/mutant_proofs.sh``
(``make mutant-proofs``) shows this with formal proofs, which you can run again
after any change to the RTL. The other two, in the settings and counter
crossings, have no proof and are explained below the table.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Effect
     - Proof
   * - top
     - ``marker_valid`` stuck at 1 in the tap clock gate enable
     - The tap register also loads in idle cycles, so the slice pins change while
       ``wr_valid`` and ``fl_valid`` are low. Power only.
     - ``tap_gate`` and ``idle_pins``
   * - top
     - The slice's ``wr_credit`` flop is never reset
     - ``wr_credit`` can differ in the cycle after the slice's first reset edge.
       The top is still in reset then and drops it, provided ``mrst_n`` lasts its
       minimum of 8 ``mclk`` cycles. A one-cycle pulse would show it.
     - ``reset_credit`` and ``top_reset``
   * - top
     - ``!req_sync`` stuck at 1 in the ``armed`` flag of the settings
       crossing's ``mclk`` side
     - A request still up from before an ``mclk`` reset can be loaded after
       it. The ``hclk`` side drops that request once it sees the reset, at
       most about 9.8 ns after E3, and the first edge at which the mutant
       could load it comes 10.3 ns after E3 with an 8-cycle reset, so no
       input within the specification shows it when every synchronizer
       resolves at its first edge.
     - none
   * - top
     - ``idle_count == 2'd3`` stuck at 1 in the request of the counter
       crossing's ``hclk`` side
     - The ``hclk`` side no longer waits three idle acknowledge cycles after
       its reset before the first request, which design review finding X1
       added for resets shorter than the minimum. With ``hrst_n`` low for at
       least 4 ``hclk`` cycles an acknowledge from before the reset has
       ended before the request, so no input within the specification shows
       it in the testbench.
     - none
   * - slice
     - Bit 0 of the merged buffer ID inverted
     - Every buffer ID is relabelled inside the slice and only compared for
       equality.
     - ``pin_buf``
   * - slice
     - ``s2_drain`` stuck at 1 in the mask read enable
     - The mask macro is read in every idle cycle, and nothing uses the data.
       Power only.
     - ``mask_read``
   * - slice
     - ``order_any`` stuck at 1 in the CAPTURE decode
     - None, because no victim entry is ready while the order queue is empty.
     - ``order_any``

Each proof puts the original and a copy, mutated by
``formal/mutants/mutate.py`` from the RTL text, into one miter. Both copies
start from all zeros, as in the signoff check, and take the same inputs in
every cycle, reset included. ``scan_en`` is 0, and each clock gate becomes a
load enable. The macros are cut out: both copies read one free value per macro
and cycle, so the miter also checks that both copies write alike and read one
row whenever both read. Every output and every register pair must be equal,
except the registers that a proof relaxes and holds with its own invariants.
smtbmc with z3 proves each miter by k-induction, which is unbounded. A
negative case with a real output change (``order_any`` stuck at 1 in
``head_full``) must fail with a counterexample. One run took 18 minutes on
four cores and printed ``8 passed, 0 failed``.

The ``armed`` flag is kept for the case that simulation cannot show: where
the ``hclk`` synchronizer of the running flag resolves a change one edge late,
the stale request stays up one ``hclk`` period longer, past the mutant's first
loading edge. A proof would need the two clock rates, which the proofs here do
not model, since each miter steps every register on one clock.

The crossing simulation (section Crossing simulation), with synchronizer
models that resolve either way, was run on each of the two crossing
survivors with ``-a -n 4 -j 2``. Neither fails a run at the minimum lengths
(8 of 8 passed for each). Below them, the ``armed`` survivor failed all 12
runs at 7 and 3, 6 and 2 and 5 and 2 cycles (68 settings loads from a
transfer begun before the ``mclk`` reset), where the present RTL passed 11
of 12; the ``idle_count`` survivor failed 1 of 4 runs at 6 and 2 and 4 of 4
at 5 and 2 (samples of the counter holding register while it changed). So
each shows only with resets shorter than the specification allows, and
neither is killed by a check that decides a verdict.

A bench test that probed the macros' pins did kill the mask read survivor, but
the sign-off design check forbids a bench that reaches inside the design, so it
is not part of the testbench.

Sign-off
--------

Sign-off is the installed ``signoff`` command, configured for the slice and
for the top. CI runs its lock, design, bench and coverage checks with
mutants, the four-state check, the slice flow through global placement with
its floorplan check and SLVT census, the slice views, the top's synthesis
with its SLVT census and the early checks of both levels on every landing.

``make signoff`` rebuilds both levels from a clean checkout to GDS, runs the
whole ``signoff`` at the slice and then at the top in both modes, and runs the
project's own checks on the final layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Fails when
   * - scan shift through every chain of both final netlists
     - ``scripts/scan_shift.sh``
     - a chain cannot be traced, a flop is on no chain, a chain mixes
       clocks, or a shifted pattern comes out wrong
   * - four-state simulation of the RTL in Icarus
     - ``scripts/xcheck.sh``
     - a control output is unknown after both resets at their minimum length
   * - flat timing of both netlists with each level's parasitics, both
       modes at SS and FF
     - ``scripts/flat_timing.sh``
     - any slack is negative
   * - ``mclk`` insertion delay and skew across both levels
     - ``scripts/clock_latency.sh``
     - insertion over 595 ps or skew over 100 ps at SS
   * - SLVT census of every netlist
     - ``scripts/vt_census.py``
     - any SLVT instance
   * - layers of the ``mclk`` trunk, branches, band arms and feeders on the
       routed top
     - ``scripts/trunk_layers.py``
     - a net of the structure runs more than 2 um a pin below M6, or lacks
       the trunk's non-default rule
   * - hold buffers by class (input ports, scan, functional), after the tree
       and on the final layout of both levels
     - ``scripts/hold_buffers.py``
     - a database cannot be read; it reports counts and judges none

RTL freeze
----------

The RTL was frozen at commit ``84bb88a`` (``FLUSH_DEPTH`` of 8). From then on
an RTL change needs a reason from a report, a review or a failing test. These
changes followed.

.. list-table::
   :header-rows: 1

   * - Commits
     - Reason
     - Change
   * - ``0ba58c3``
     - the top's gate-level simulation stopped at the first ``mclk`` edge on
       a slice assertion, since the slice's ``rst_n`` is unknown for two
       edges after power-up
     - the slice's assertions wait until ``rst_n`` has been low once; both
       synthesized netlists were byte-identical before and after
   * - ``907de59``, ``18126c9``, ``434a5d4``
     - faults at the ports with legal input: the resets were asserted
       asynchronously into synchronously reset registers, STATUS misread
       around both resets, and a settings transfer begun before an ``mclk``
       reset could set the settings after it; and the counter crossing's
       review finding X1 (design review)
     - sections Register block and clock crossings and Resets; the slice's
       RTL is unchanged
   * - ``eb0140c``
     - the slice's gate-level simulation stopped on a top assertion from a
       random start, since the top's ``rst_n`` is unknown until the reset
       synchronizer has passed two edges
     - the top's assertions wait until ``rst_n`` has been low once

Outlines at RTL freeze
----------------------

Both outlines follow from the slice's starting utilization of 54%, as
derived in the sections Slice outline and Top outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``wcc_slice``
     - 91.26 x 135.81
     - 12,394.0
     - 89.10 x 133.65 (1.08 um margin)
     - 11,908.2
   * - ``wcc_top``
     - 817.68 x 181.71
     - 148,580.6
     - 816.60 x 180.63 (0.54 um margin)
     - 147,502.5
