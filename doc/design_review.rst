=================
WCC design review
=================

The plan was reviewed against the requirements before design work started,
and the slice micro-architecture was reviewed again once it had been
refined. Each row below is a fault shown on a concrete case, with the fix now
in the specification and the test or run that covers it. R1 to R9 come from
the review of the plan and R10 to R14 from the review of the slice
micro-architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Line A holds bytes 0 to 31 and a write adds bytes 32 to 47. A miss in
       the next slot evicts A before that mask write lands, so A drains
       without the new bytes, and the new line inherits A's old mask and
       claims bytes that were never written.
     - high
     - A new line merges from an empty mask. The victim's mask comes from
       the stored row and the in-flight writes of the same ``{way, set}``
       and is captured with its data.
     - ``+test=directed`` (evicting miss one and two cycles after writes to
       both ways), ``wcc_pipeline``
   * - R2
     - Two writes fill a line in consecutive cycles and a third rewrites
       bytes 0 to 7 in the next. The third hits the line while the full
       detect is still in S3, so the line is queued twice, and the second
       drain can send another line's data under an all-ones mask.
     - high
     - S3's full detect is forwarded to S2, so the line is no longer usable
       there, and its pending flop is set at the end of S3.
     - ``+test=directed`` (fill, fill, rewrite), ``wcc_pipeline``
   * - R3
     - A flush of buffer 1 is followed within three slots by a write to the
       same line. The write hits the line before the marker reaches it, and
       the line is read and freed without the write's bytes.
     - high
     - The marker sets pending on its buffer's lines as it passes S2, so
       every younger write sees the mark at its own lookup.
     - ``+test=directed`` (writes one to four slots behind a flush),
       ``wcc_pipeline``
   * - R4
     - With drain credits at zero, a write evicts a partial line of buffer 3,
       and a flush of buffer 3 then finds no line and is acknowledged while
       the line is still inside the block. Flushes that finish out of order,
       or two flushes of one buffer that finish on one line, are credited to
       the wrong flush or never acknowledged.
     - high
     - One order queue per slice in the order in which lines become
       pending, the flush behind its lines, and exactly one ``fl_done`` per
       marker in order.
     - ``+test=directed`` (flush with credits at zero and an evicted line,
       two flushes of one buffer, an empty flush behind one with lines),
       ``wcc_messages``
   * - R5
     - Buffer 2 ends and buffer 5 begins inside line L. If the buffer-5 write
       waits for L to leave, nothing behind it can move L, the credits run
       out and the block deadlocks.
     - high
     - The hit line of another buffer becomes the write's victim, and the
       write takes the way with an empty mask.
     - ``+test=directed`` (boundary in both halves), ``wcc_pipeline``
   * - R6
     - Software writes a setting, then ``mrst_n`` alone returns the
       ``mclk`` copy to its default, and nothing sends the setting again.
       ``hrst_n`` alone leaves the opposite mismatch.
     - medium
     - A synchronized copy of the ``mclk`` reset reaches ``hclk``, the
       settings are sent again after either reset, and no request starts
       until the last acknowledge reads idle.
     - ``+test=resets`` (each reset alone after a settings write, at every
       cycle of the handshake), ``+test=ahb``
   * - R7
     - A trunk from the southwest corner through the band centre to slice 7
       is at least 760 um, over 600 ps with the flow's default clock wire
       estimate, and exceeds the 595 ps insertion limit once the slice's
       own tree is added.
     - high
     - The trunk runs east in a 4 um clock channel under the slices to clock
       pins on their south edges, about 710 um and 300 ps, with LVT
       repeaters and the clock wire estimate set to the layers used.
     - clock tree at both levels
   * - R8
     - A 30 um band leaves about 770 tracks after straps and the
       global-route reduction, against about 680 wires for the broadcast and
       control before the band's own cells are wired.
     - medium
     - The band is 40 um, with about two thirds of its tracks used.
     - top global route
   * - R9
     - With the 40 um band and the clock channel, slices of 1:2 give a top of
       about 3.5:1, and 4.5:1 would need 120 to 190 um of empty width.
     - medium
     - The top keeps 752 x 171 um (4.4:1), and the slices become
       83 x 125 um (1:1.5) at the same 54% utilization.
     - floorplan check
   * - R10
     - B evicts A and writes byte 32, and D evicts B two slots later. The
       mask row still holds A's bytes, and ORing it with B's in-flight mask
       gives B's line bytes that it never had.
     - high
     - The merge takes the complete merged mask of the youngest matching
       stage, S4 then S5, else the macro row, and never ORs the sources.
     - ``+test=directed``, ``+test=random``, ``wcc_pipeline``
   * - R11
     - A flush marks many lines at once, and two writes fill a new line X at
       the same address before the old X has been queued. The younger X
       drains ahead of the flushed one.
     - high
     - Each flush enters the one order queue as a single token with a
       snapshot of the lines that it marked.
     - ``+test=directed``, ``wcc_pipeline``
   * - R12
     - Flush markers have neither a credit nor reserved space in the slice
       input buffer, so a marker can arrive at a full buffer.
     - high
     - Markers queue with writes in arrival order and each spends an input
       credit.
     - ``+test=random``, ``wcc_messages``
   * - R13
     - A flush is acknowledged while its last line still waits in the drain
       path for a credit.
     - high
     - ``fl_done`` pulses only after every earlier line has been sent from
       the drain register.
     - ``+test=directed`` (flush with credits at zero), ``wcc_messages``
   * - R14
     - Flushed lines need the T and M read ports, and writes can hold them
       every cycle, so a flush under continuous writes never finishes.
     - medium
     - Drain reads take an idle S1 slot, or take one after waiting 4
       cycles.
     - ``+test=directed``, ``+test=slice_workload``, ``wcc_pipeline``
