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
micrometre or on the typical-only timing view of the SRAM macros. They are
derived again from the first synthesis and layout, and the figures here are
updated then.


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
     - 16 (8 to 32 accepted)
     - ``wcc_top`` parameter, flush-queue entries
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

When both heads target one slice that holds a credit, one is granted, round
robin. The port that lost the last conflict wins the next, and port 0 wins the
first after reset. Heads that target different slices are granted in the same
cycle.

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
entry has all eight done bits, ``stf_ack`` pulses with its buffer ID and the
entry leaves.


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
     - Released
   * - WRITE
     - one order-queue token
     - at S3 if the write pushes no token, else when its token leaves
   * - WRITE
     - one victim-buffer entry
     - at S2 unless the write evicts a line or writes through, else when its
       capture loads the drain register
   * - MARKER
     - one order-queue token and one flush snapshot
     - when its FLUSH token leaves
   * - DRAIN
     - one drain credit
     - spent when its line loads the drain register

A DRAIN takes the S1 slot when the input buffer has nothing that can issue,
or once it has waited 4 cycles, in which case the write at the head of the
input buffer is held for that one cycle. This bounds the wait of flush reads
under continuous writes.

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
     - marks the lines of its buffer (below)
     - takes its tag from the bypassed T row of its way, and M samples its
       ``{way, set}``.
   * - S3
     - merge and full detect (below). D is written at the end of the cycle.
       A victim is read from D at the same edge.
     - pushes FLUSH with its mark vector as the snapshot
     - D is read at its ``{way, set}``, the mask follows the stored-mask rule,
       and the line is freed at the end of the cycle.
   * - S4
     - M is written with the merged mask, if the write allocated or hit.
     - nothing
     - the line loads the drain register at the end of the cycle.
   * - S5
     - ``{way, set}`` and the merged mask are held for the bypass.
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
  only way 0 may be allocated. A hit in way 1 is still a hit.
* When every way that the write may allocate is pending, the write allocates
  nothing and writes through. It leaves on its own as a partial line with its
  own bytes and mask, queued behind the pending lines, and uses the order token
  and victim-buffer entry that it reserved.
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
of a line that has since been evicted from the same way.

* A new allocation, including a hit on another buffer's line, merges this
  write's enables alone.
* A hit merges the stored mask OR this write's enables at its half.
* The line is full when the merged mask is all ones. A full line becomes
  pending at the end of S3 and pushes a FULL token.
* A victim is read from D at the end of S3, at the same edge as the new
  write's data is written, so it returns the old row. Its mask is the stored
  mask of the same ``{way, set}`` and its address is ``{victim tag, set}``. It
  pushes a CAPTURE token, and its data lands in the victim buffer at the end
  of S4.
* A write-through pushes a CAPTURE token and captures its own data and
  enables at its half into the victim buffer at the end of S4. The other half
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
     - a MARKER, at S3
     - every marked line has loaded the drain register. The slice then pulses
       ``fl_done``. A snapshot with no lines leaves as soon as it reaches the
       head.

While a FLUSH token is at the head, the drain engine issues one DRAIN per
marked line, lowest line index first, each once a credit can be reserved.
The DRAIN operations follow the marker through S1 to S5 and use the same
stored-mask rule as writes, so they need not wait for the marker to leave S5.
A younger write cannot touch a marked line, because the line is pending.

The drain register is the output register of the drain port. Loading it
sends the line, with ``dr_valid`` high for that one cycle and one credit
spent. It loads at most one line per edge, and a CAPTURE waits while a FULL
or DRAIN line loads from the data macros at that edge. Because ``fl_done``
follows the last load, a flush is never reported before its last line has
been presented.

Full lines stay in the data macros until the drain engine reads them. No
512-bit register is spent on each full line, the drain needs only the D read
port for them, and the write path needs no stall.

Allocation sets a line's valid bit and buffer at the end of S2, a marker
sets pending at the end of S2, a full line sets pending at the end of S3, and
a FULL read or a DRAIN's S3 frees the line. Two updates at one edge never
touch the same line.


Register block and clock crossings
==================================

``wcc_ahb_regs`` is an AHB-Lite slave on ``hclk`` with identification,
control, status and four event counters. The register map is in the interface
document, section Registers.

The settings cross into ``mclk`` through ``wcc_cdc_settings``, a four-phase
request and acknowledge with the settings held in an ``hclk`` register while
the request is high. The ``hclk`` side sends the settings again after every
CTRL write, after its own reset and after the ``mclk`` domain leaves reset,
which it sees through a synchronized copy of the ``mclk`` reset. It starts no
new request until the acknowledge reads idle. The ``mclk`` side loads the
settings when its synchronized request rises and raises the acknowledge. The
two domains therefore agree on the settings after a reset of either one
alone.

The counters run in ``mclk`` and cross into ``hclk`` through
``wcc_cdc_counters``. The ``hclk`` side requests continuously. On its
synchronized request the ``mclk`` side copies all four counters into a
holding register at one edge and raises the acknowledge, and the ``hclk``
side loads the holding register on the synchronized acknowledge.

The two holding registers have no reset. A reset on the side that drives a
holding register would otherwise change it while the other side may sample
it.


Resets
======

``mrst_n`` resets the ``mclk`` domain and ``hrst_n`` the ``hclk`` domain. Both
are active low, asserted asynchronously and released through a two-stage
``wcc_reset_sync`` in their own domain, whose output falls at once with the
pin and rises two edges after it. Behind the synchronizers no register has
an asynchronous reset, so every functional register can be a scan flop. Every
register resets synchronously except the two holding registers of the clock
crossings and the two reset pipeline stages, which carry the reset itself. The
top pipelines the synchronized ``mclk`` reset to each slice's ``rst_n``
through two flop stages, the same for every slice, so the slices enter and
leave reset two ``mclk`` cycles after the top. In ``test_mode`` both
synchronizers pass the pin straight through.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``mrst_n`` alone
     - Every ``mclk`` register returns to its reset value. Lines held in the
       cache are discarded without draining, unacknowledged flushes are
       discarded and never acknowledged, and input and drain credits return
       to their initial values. The stream and flush ports are not ready from
       the first edge of the reset until the settings transfer from ``hclk``
       has arrived after the reset ends. The ``hclk`` domain keeps CTRL,
       reports the reset in STATUS.MCLK_RESET and keeps the last counter
       snapshot until the next one arrives.
   * - ``hrst_n`` alone
     - Every ``hclk`` register returns to its reset value, CTRL included.
       The ``hclk`` side then sends the default settings, so the ``mclk``
       copy returns to the defaults a few cycles later. Stream traffic is not
       interrupted, and the ``mclk`` counters keep counting.
   * - both
     - Both domains return to their reset values. The settings are sent once
       both resets have ended and the ``hclk`` side has seen the ``mclk``
       reset end, and the stream and flush ports become ready when they
       arrive.

Both clocks must run while either reset is asserted.

Minimum reset lengths
---------------------

Inside its own domain a reset needs one clock edge of its synchronized
output, because every register resets synchronously. The two pipeline stages
to the slices delay the slices' reset but do not shorten it. The length is
therefore set by what the other domain must observe.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the other domain must see
     - Time needed
     - Minimum
   * - ``mrst_n``
     - The ``hclk`` side reads the ``mclk`` reset, and the acknowledge flops
       of both handshakes, through two-stage synchronizers. A level is
       sampled cleanly by at least one ``hclk`` edge only if it lasts two
       ``hclk`` periods.
     - 5,000 ps, 4.4 ``mclk`` cycles
     - 8 ``mclk`` cycles (9,136 ps, 3.6 ``hclk`` periods)
   * - ``hrst_n``
     - The ``mclk`` side reads the request flops of both handshakes through
       two-stage synchronizers and needs them low for two ``mclk`` periods.
       They stay low from the first ``hclk`` edge of the reset until at
       least two edges after its release.
     - 2,284 ps, under one ``hclk`` period
     - 4 ``hclk`` cycles (10,000 ps)

Both minimums carry margin over the time needed. The ``mrst_n`` minimum
leaves more than one ``hclk`` period over the two that the ``hclk``
synchronizers need, and the ``hrst_n`` minimum spans the two-edge release of
the synchronizer twice.


Floorplan
=========

Top outline
-----------

The top is 752 x 171 um (4.4:1), which the chip floorplan fixes near the
4.5:1 of the requirements. The eight slices stand in one row along the south
edge, slice 0 at the west, each facing its channel's controller.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Size
   * - width
     - 8 slices of 83 um, 7 channels of 12 um, 2 um at each end
     - 664 + 84 + 4 = 752 um
   * - height
     - clock channel 4 um, slice 125 um, 2 um keep-out, band 40 um
     - 4 + 125 + 2 + 40 = 171 um

The band is set by wiring rather than by cells. The top's 15,000 cells at
0.13 um2 a cell take about 1,950 um2, which is 6.5% of the band's
30,080 um2 *(estimate)*.

Band
----

The two launch registers broadcast their buses along the whole row. Each bus
carries 256 data bits, 32 byte enables, the 20-bit tag, the 6-bit set, the
half bit and the 4-bit buffer ID, 319 wires, so the two buses need about 640.
The taps' selects, the marker and the credit, flush-done and event returns
add about 40 control wires *(estimate)*. In the band these wires can use only
M4 and M6 running east to west, because the slices own M1 to M6 below and M7
runs north to south.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in 40 um
   * - M4
     - 0.048 um
     - 833
   * - M6
     - 0.064 um
     - 625
   * - both, less the platform's 25% global-route reduction
     -
     - about 1,094

The 680 wires use 62% of the tracks, which leaves about a third for the
band's own cells and its supply straps. A 30 um band would have about 820
tracks after the reduction and would be 83% full before its own cells are
wired, so 40 um is chosen.

Channels
--------

The chip floorplan fixes the width at 752 um. Eight 83 um slices leave 88 um,
which gives seven 12 um channels, the largest that the requirements allow,
and 2 um at each end. The channels carry the ``mclk`` branches from the clock
channel up to the band.

The 4 um clock channel runs along the south edge under the slices. It is
about 14 cell rows of 0.27 um and holds the trunk's LVT repeaters with their
taps and the trunk on M6 at twice the width and spacing *(estimate)*. The
drain wires cross it north to south.

Slice outline
-------------

A slice is 83 x 125 um (1:1.5), 10,375 um2.

.. list-table::
   :header-rows: 1

   * - Part
     - Area
   * - nine ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 2,528 um2
   * - one ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 234 um2
   * - 22,000 cells at 0.13 um2 *(estimate)*
     - 2,860 um2
   * - total, over 10,375 um2
     - 5,622 um2, 54% utilization

The requirements ask for slices of about 1:2 and a top near 4.5:1, which
cannot both hold over a 40 um band. Slices of 72 x 144 um would give a top of
about 660 x 190 um (3.5:1). The top's outline is kept, and the slices are
made wider at the same utilization. The outline is derived again from the
first synthesis's cell count.

The north region holds the input buffer, lookup and merge logic, with T and M
side by side. The middle holds D0 to D7 in two rows of four, 33.4 x 67.2 um of
macros, as mirrored pairs whose pin edges face two vertical channels, with Dj
above Dj+4. Each channel carries the read data, write data, masks and addresses
of four macros, about 660 wires at the bottom row, which need about 18 um at 36
usable M3 and M5 tracks per micrometre, so the macro array is about 70 um wide
*(estimate)*. The south region holds the order queue, victim buffer, drain
register and credit counter, next to the drain pins, so that the 512-bit read
runs south through the macro channels to a register beside its pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layer and place
   * - slice
     - north
     - ``wr_*``, ``wr_credit``, ``fl_*``, ``cfg_one_way``, ``ev_*``,
       ``rst_n``, ``scan_*``, 340 pins
     - M5, above the input buffer, about 33 um at two tracks a pin
   * - slice
     - south
     - ``dr_*`` and ``dr_credit``, 604 pins, and ``mclk``
     - M5, about 58 um at two tracks a pin, ``mclk`` at the middle of the edge
   * - top
     - north
     - ``st0_*``, ``st1_*``, ``stf_*``, 669 pins
     - M5, centred on the row, about 64 um
   * - top
     - south
     - ``drK_*``, 604 pins for each K
     - M5, each pin straight below its slice's drain pin
   * - top
     - west
     - ``ahb_*``, ``hclk``, ``hrst_n``, ``mrst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - M4, inside the band's 40 um
   * - top
     - west
     - ``mclk``
     - M6, at the clock channel, at the southwest corner

The register block and the reset synchronizers sit at the west end of the
band beside the ``ahb_*`` pins. The port registers, launch registers,
arbiter and flush queue sit mid-north behind the stream pins, and each tap
sits in the band above its slice.


Clocking
========

``mclk`` enters at the southwest corner. Its trunk runs east along the clock
channel on M6, with LVT repeaters, to each slice's clock pin at the middle of
its south edge, and branches up the channels between slices to the band. The
flow's clock wire estimate must use the layers that the trunk really takes.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Derivation
   * - trunk to slice 7's pin
     - 300 ps *(estimate)*
     - about 710 um (the pin of slice k is 43.5 + 95k um from the west edge)
       of repeated M6 at 0.42 ps/um at the slow corner
   * - inside the slice
     - 230 ps *(estimate)*
     - clock pin to register and macro clock pins
   * - total
     - 530 ps
     -
   * - margin to the 595 ps insertion limit
     - 65 ps
     - before the 5% derate, which takes about 27 ps of it

The nearer slices and the top's own registers are delayed to the same total,
so that skew across both levels stays within 100 ps. Macro clock pins may be
clocked early inside the same 100 ps window, to help meet the macros' 50 ps
hold without thousands of delay cells.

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
straps, and M5 straps over the macros join their M4 supply pins. The top
routes signals up to M7 and carries supply alone on M8 and M9. Its M7 straps
join the slices' M6 pins and its own lower grid in the band and the clock
channel.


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

Budgets across the slice boundary
---------------------------------

A path between the levels is shared out between the slice's and the top's
constraints *(estimate)*. On a path between two registers the slice's port
delay equals the top's share, and the slice keeps the rest of the 1,108 ps.
On a drain port path the slice's port delay is the top port's 460 ps plus
the top's share.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Other end in the top
     - Slice port delay
     - Slice share
     - Top share
   * - ``wr_*``, ``fl_valid``, ``fl_buf``
     - tap register above the slice
     - input 300 ps
     - 808 ps
     - 300 ps
   * - ``rst_n``, ``cfg_one_way``
     - last reset stage, settings register
     - input 600 ps
     - 508 ps
     - 600 ps
   * - ``wr_credit``, ``fl_done``
     - credit register in the tap, flush-done register
     - output 500 ps
     - 608 ps
     - 500 ps
   * - ``ev_full``, ``ev_partial``
     - event counters at the west end of the band
     - output 700 ps
     - 408 ps
     - 700 ps
   * - ``dr_*``
     - top port ``drK_*`` below the slice
     - output 560 ps
     - 548 ps
     - 100 ps of the 648 ps
   * - ``dr_credit``
     - top port ``drK_credit``
     - input 560 ps
     - 548 ps
     - 100 ps of the 648 ps

The shares assume that both levels are balanced to the same insertion delay.
The skew between them comes out of these shares, which is why the flat
timing of both levels is checked as well as each level alone.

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


Verification
============

The specification and a Python reference model come before the RTL. The
model gives, for a sequence of accepted writes and flushes, the outcome at
the ports as the interface document states it, and the testbench checks the
same rules.

Two Murphi models run under ``make model``, outside CI. They are compiled
from rumur's C output with ``-O2 -mcx16`` and run at the smallest size at
which requests collide. A model that runs past five minutes is cut down, and
what it leaves out is then listed in this section.

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
     - Checks
   * - ``wcc_messages``
     - the messages between the ports, the crossbar, the slices, the flush
       queue and the drain credits. A message that a state does not expect is
       an error.
     - ownership, data, order, deadlock
   * - ``wcc_pipeline``
     - the slice pipeline cycle by cycle, with T, M, D, the line state, the
       victim buffer and the order queue, and only the bypasses stated here
       (same-set T bypass from S3, the stored-mask select from S4 and S5, the
       full forward from S3 to S2)
     - ownership, data, order, deadlock

Each counterexample that a model finds becomes a directed test.

The self-checking top-level testbench is written from this specification and
the interface document, independently of the RTL. The slices are tested
where they stand, through the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Purpose
   * - ``+test=directed``
     - the cases of the design review and the model counterexamples
   * - ``+test=random``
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

Sign-off is the installed ``signoff`` command, configured for the slice and
for the top. CI runs its lock, design and bench checks (with mutants once the
testbench passes), the flow through global placement and its early checks
on every landing. ``make signoff``
rebuilds both levels from a clean checkout to GDS and runs every check. The
project's own scripts cover a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, flat
timing across both levels, the clock insertion and skew across both levels,
and the SLVT census of every netlist.
