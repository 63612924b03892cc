=================
WCC design review
=================

The plan was reviewed against the requirements before design work started,
and the slice micro-architecture was reviewed again once it had been
refined. Each row below is a fault shown on a concrete case, with the fix now
in the specification and the test or run that covers it. R1 to R9 come from
the review of the plan, R10 to R14 from the review of the slice
micro-architecture, and R15 to R20 from reading the design once the RTL,
models and flow had been built.

Case files are in ``tests/cases``. They are checked by the reference model
under ``make model``, and the testbench's ``+test=directed`` run builds the
same situations itself. The Murphi models ``wcc_messages`` and
``wcc_pipeline`` are in ``model/murphi``, and the ``cex_*`` case files hold
the counterexamples of their broken copies.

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
     - ``r1_evict_after_write_gap1.txt``, ``r1_evict_after_write_gap2.txt``,
       ``r1_evict_after_both_ways.txt``, ``+test=directed``,
       ``wcc_pipeline``, ``cex_pipeline_alloc_keeps_mask.txt``,
       ``cex_pipeline_victim_mask_from_macro.txt``,
       ``cex_pipeline_no_s4_bypass.txt``
   * - R2
     - Two writes fill a line in consecutive cycles and a third rewrites
       bytes 0 to 7 in the next. The third hits the line while the full
       detect is still in S3, so the line is queued twice, and the second
       drain can send another line's data under an all-ones mask.
     - high
     - S3's full detect is forwarded to S2, so the line is no longer usable
       there, and its pending flop is set at the end of S3.
     - ``r2_fill_fill_rewrite.txt``, ``+test=directed``, ``wcc_pipeline``,
       ``cex_pipeline_no_full_forward.txt``,
       ``cex_pipeline_no_tag_bypass.txt``
   * - R3
     - A flush of buffer 1 is followed within three slots by a write to the
       same line. The write hits the line before the marker reaches it, and
       the line is read and freed without the write's bytes.
     - high
     - The marker sets pending on its buffer's lines as it passes S2, so
       every younger write sees the mark at its own lookup.
     - ``r3_flush_then_write_gap0.txt`` to ``r3_flush_then_write_gap4.txt``,
       ``+test=directed``, ``wcc_pipeline``,
       ``cex_pipeline_marker_marks_late.txt``,
       ``cex_messages_marker_marks_nothing.txt``,
       ``cex_messages_grant_ignores_flush.txt``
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
     - ``r4_flush_victim_without_credit.txt``,
       ``r4_two_flushes_one_buffer.txt``, ``r4_empty_flush_behind_busy.txt``,
       ``+test=directed``, ``wcc_messages``,
       ``cex_messages_done_to_newest_flush.txt``
   * - R5
     - Buffer 2 ends and buffer 5 begins inside line L. If the buffer-5 write
       waits for L to leave, nothing behind it can move L, the credits run
       out and the block deadlocks.
     - high
     - The hit line of another buffer becomes the write's victim, and the
       write takes the way with an empty mask.
     - ``r5_boundary_lower_half.txt``, ``r5_boundary_upper_half.txt``,
       ``r5_boundary_at_half.txt``, ``+test=directed``, ``wcc_pipeline``
       with and without ``cfg_one_way``,
       ``cex_messages_other_buffer_hit_waits.txt``
   * - R6
     - Software writes a setting, then ``mrst_n`` alone returns the
       ``mclk`` copy to its default, and nothing sends the setting again.
       ``hrst_n`` alone leaves the opposite mismatch.
     - medium
     - A synchronized copy of the ``mclk`` reset reaches ``hclk``, the
       settings are sent again after either reset, and no request starts
       until the last acknowledge reads idle.
     - ``+test=resets``, ``+test=ahb``
   * - R7
     - A trunk from the southwest corner through the band centre to slice 7
       is at least 760 um, over 600 ps with the flow's default clock wire
       estimate, and exceeds the 595 ps insertion limit once the slice's
       own tree is added.
     - high
     - The trunk runs east in a 4.32 um clock channel under the slices to
       the middle of the row, where a tree splits it to clock pins on the
       slices' south edges. Every pin is about 772 um and 325 ps away
       *(estimate)*, which leaves 40 ps below the limit before the 5%
       derate. The repeaters are LVT and the clock wire estimate uses M6
       and M7.
     - clock tree runs of both levels, with the top's trunk built by
       ``flow/wcc_top/cts_trunk.tcl``; clock latency script on the final
       layouts (``make signoff``, eighth run: slice pins at 268.3 to
       282.3 ps, 561.7 ps to the latest register)
   * - R8
     - A 30 um band leaves about 770 tracks after straps and the
       global-route reduction, against about 680 wires for the broadcast and
       control before the band's own cells are wired.
     - medium
     - The band is 40.5 um, with about 61% of its tracks used.
     - top global route and the band routing estimate
       ``flow/wcc_top/band_route.tcl`` (not yet recorded)
   * - R9
     - With the 40 um band and the clock channel, slices of 1:2 give a top of
       about 3.5:1, and 4.5:1 would need 120 to 190 um of empty width.
     - medium
     - The slices become about 1:1.5 (91.26 x 135.81 um after the first
       synthesis) at 54% utilization, and the top is 817.68 x 181.71 um
       (4.5:1).
     - slice floorplan check in CI (``scripts/check_floorplan.py``). The top
       has no floorplan check yet.
   * - R10
     - B evicts A and writes byte 32, and D evicts B two slots later. The
       mask row still holds A's bytes, and ORing it with B's in-flight mask
       gives B's line bytes that it never had.
     - high
     - The merge takes the complete merged mask of the youngest matching
       stage, S4 then S5, else the macro row, and never ORs the sources.
     - ``rev2_case1_select_youngest_mask.txt``, ``+test=directed``,
       ``+test=random``, ``wcc_pipeline``, ``cex_pipeline_or_s4_s5.txt``
   * - R11
     - A flush marks many lines at once, and two writes fill a new line X at
       the same address before the old X has been queued. The younger X
       drains ahead of the flushed one.
     - high
     - Each flush enters the one order queue as a single token with a
       snapshot of the lines that it marked.
     - ``+test=directed`` (a younger full line at the address of a flushed
       line, two variants), ``wcc_pipeline``. No case file.
   * - R12
     - Flush markers have neither a credit nor reserved space in the slice
       input buffer, so a marker can arrive at a full buffer.
     - high
     - Markers queue with writes in arrival order and each spends an input
       credit.
     - ``rev2_case3_markers_in_input_buffer.txt``, ``+test=directed``,
       ``+test=random``, ``wcc_messages``
   * - R13
     - A flush is acknowledged while its last line still waits in the drain
       path for a credit.
     - high
     - ``fl_done`` pulses only after every earlier line has been sent from
       the drain register.
     - ``rev2_case4_done_after_last_line.txt``, ``+test=directed``,
       ``wcc_messages``, ``cex_pipeline_done_before_line_sent.txt``
   * - R14
     - Flushed lines need the T and M read ports, and writes can hold them
       every cycle, so a flush under continuous writes never finishes.
     - medium
     - Drain reads take an idle S1 slot, or take one after waiting 4
       cycles.
     - ``rev2_case5_flush_under_continuous_writes.txt``,
       ``+test=directed``, ``+test=slice_workload``, ``wcc_pipeline`` (with
       a wait bound of 2)
   * - R15
     - Every write reserves a victim-buffer entry at S1 and holds it through
       S2, and an evicting write holds it until its line is sent. With two
       entries, a stream of writes to one slice that each evict a line
       issues two writes in five cycles.
     - medium
     - Open, listed as a known weakness in the specification, section
       Throughput. Writes that do not evict still issue one per cycle.
     - ``+test=evict``: 400 writes per 1,000 cycles to one slice, 2,000
       over all eight slices
   * - R16
     - A handshake at the first ``mclk`` edge at which ``mrst_n`` is low
       meets a ``ready`` of 1 but is lost in the reset, and a master could
       count it as accepted.
     - medium
     - The interface document, section Resets at the ports, states that the
       handshake is discarded and must not be counted.
     - ``+test=resets``
   * - R17
     - The slices leave and enter reset two ``mclk`` cycles after the top,
       so ``drK_valid`` can pulse in the first cycles of an ``mclk`` reset,
       and credit and done pulses of those cycles are lost.
     - low
     - Stated at the ports. The channel controllers are reset with
       ``mclk``, so both sides start again from ``DRAIN_CREDITS``.
     - ``+test=resets``
   * - R18
     - After an ``hclk`` reset the counter registers read 0 while the
       ``mclk`` counters keep counting.
     - low
     - Stated at the ports. The next snapshot, at most about 20 ``hclk``
       cycles later, shows the running counts.
     - ``+test=resets``, ``+test=ahb``
   * - R19
     - The plan counted 538 M6 tracks in a 40 um band. At the 0.064 um pitch
       there are 625.
     - low
     - The specification, section Band, uses the pitch of each layer.
     - top global route and band routing estimate (not yet recorded)
   * - R20
     - The cell limits of 44,000 for the slice and 30,000 for the top are
       twice the estimates of 22,000 and 15,000.
     - low
     - No fault. The limits are ceilings set at twice the estimates, since
       synthesis settings alone move the count by half. The project reports
       its cell counts against the estimates.
     - ``signoff`` lock check, ``runs/``

Clock budget
------------

The insertion delay and skew budget (specification, section Insertion delay
and skew budget) was reviewed against the requirements alone, once it had
been written for the second clock structure. Each row is a fault shown on a
worked case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The rows were set below the section's own estimates. The trunk's
       302 ps was nominal, 317 ps late, and the slice reads about 295 ps
       routed, so the total is about 612 ps, over the 595 ps cap.
     - high
     - The table now gives late figures beside the aims and says that the
       second structure misses the cap by about 17 ps on its estimates,
       and what a third structure must take out.
     - clock latency script on the routed pair
   * - C2
     - The macros' path was described by its stages (three against six for
       a flop), which at 40 ps a stage puts them 120 ps ahead of the flops
       and the skew at 150 ps.
     - high
     - The macros' feed is chosen among the tree's ungated taps by its
       arrival, and the specification now says so and gives the tree
       step's 218 to 230 ps against a flop mean of 262 ps.
     - slice tree step log, clock latency script
   * - C3
     - The skew row left out the macro clock pins, which the requirement
       counts.
     - medium
     - A macro row is in the table, and the skew is counted from the
       earliest macro (about 90 ps).
     - clock latency script, macros group
   * - C4
     - A band group up to 30 ps above the slices' mean could become the
       latest register.
     - medium
     - The band's groups are matched to the slices' mean to 10 ps, which
       ends below the slice's latest flop; the table says so.
     - top tree step log (cts balance), clock latency script
   * - C5
     - The leaf delay rounds could overshoot the latest leaf and raise the
       slice latency round after round.
     - medium
     - The reference is fixed before the first round, a BUFx2 adds about
       20 ps against the 30 ps window, and there are at most five rounds.
       A first version that took a new reference each round did run away
       (the latest leaf went from 277 to 344 ps in a trial).
     - slice tree step log
   * - C6
     - The budget had no FF figures, though the band's BUFx2 chains and the
       slice's trees scale differently from SS to FF.
     - medium
     - Hold across the boundary is judged by the flat timing of the routed
       pair at FF, and the clock latency script reports FF beside SS.
     - flat timing script, clock latency script
   * - C7
     - The trunk's layers and width are set by the same kind of setting
       that failed once, and nothing checked that they took effect.
     - medium
     - ``scripts/trunk_layers.py`` reads the routed top and fails where a
       trunk, branch or band-arm net lacks the double-width rule or runs
       more than 2 um below M6. It fails top-route-3 with 65 faults.
     - ``make signoff`` (trunk-layers)
   * - C8
     - The skew's definition was not stated; latest late less earliest
       early would read about 25 ps more.
     - low
     - The specification states late less late, the tree's own spread, since
       the timing checks apply the derate to every path.
     - specification

Clock budget, third structure
-----------------------------

The section Clocking of the specification, with its budget for the third clock
structure, was read against the requirements alone once the tree step of
top-route-5 had given its estimates. The reading found twelve faults, six of
them major. Where the fix column says open, nothing has been changed for it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The skew is late less late. With the 5% derate on the early side
       (0.95) and credit for the common trunk, the third structure's
       estimates give about 94 ps inside a slice and 110 to 118 ps between
       slices.
     - major
     - The specification defines the skew with the early derate and the
       common-path credit, and the clock latency script judges that figure.
       It measures 136.7 ps at SS on top-route-22 with slice-route-9, over
       the 100 ps cap. Open (signoff/pending, clock-skew).
     - clock latency script
   * - D2
     - The trunk's 251 ps is a tree-step estimate, the kind that read the
       second structure 60 ps short. The wide wire's higher capacitance and
       the via stacks are not in it, and the total leaves out the 7 ps
       between slice pins.
     - major
     - The figures are marked as estimates until the routed pair is
       measured.
     - clock latency script on the routed pair
   * - D3
     - Nothing shows that the router keeps the trunk on M6 and M7 at the
       wide rule, which failed in both earlier structures.
     - major
     - ``scripts/trunk_layers.py`` fails a routed top where a trunk,
       branch or arm net lacks the rule or runs more than 2 um a pin below
       M6. The layer setting is the top's own and does not reach inside the
       slices, which are macros there.
     - ``make signoff`` (trunk-layers), sign-off DRC
   * - D4
     - The section gave no clock slew limit.
     - major
     - The specification now states 60 ps at TT at every clock pin of both
       levels.
     - sign-off clock slew check at each level
   * - D5
     - With the drain registers clocked at 534 to 566 ps, the 460 ps output
       delay leaves 82 to 114 ps at SS for the path out.
     - major
     - No change. The slice's drain outputs carry a 600 ps budget derived
       from the top's 460 ps (specification, section Port budgets), and the
       top's port timing is part of its sign-off with propagated clocks.
     - sign-off timing at both levels, flat timing script
   * - D6
     - No hold budget between the levels at FF, and no threshold given for
       the band's delay chains.
     - major
     - The specification now names LVT BUFx2 chains with RVT trims. Hold
       across the boundary is judged by the flat timing at FF.
     - flat timing script
   * - D7
     - The macros' lead on the flops' mean (32 to 44 ps at the tree step)
       does not match the routed figures, and rests on typical-only SRAM
       views.
     - minor
     - Open. The lead is given at the tree step only. Hold into the macros
       is checked by the slice's sign-off at FF on the macros' typical
       views.
     - slice sign-off hold at FF
   * - D8
     - The explanation of the second structure's band miss does not account
       for the band's own 67 ps spread.
     - minor
     - Partly. The band's late groups followed the slow balance estimate,
       and its latest leaf had 84 ps of clock slew in the band crowded by
       the slice pin limit's buffers. The spread after the fixes is read on
       top-route-5.
     - clock latency script, top registers group
   * - D9
     - The clock gates sit early in the tree, which takes up to 180 ps out
       of their enable paths.
     - minor
     - No change. Gate enables are timed as setup paths by sign-off at both
       levels.
     - sign-off setup at both levels
   * - D10
     - The leaf delay step's reference is taken before routing, and five
       rounds cannot pull in a group more than about 130 ps early.
     - note
     - No change (C5). The slice's routed spread is read by the clock
       latency script.
     - clock latency script, slice registers group
   * - D11
     - Scan shift, ``hclk`` and the crossing bounds are not in the section.
     - minor
     - No change here. They are in the sections Clocks and modes and Register
       block and clock crossings, and the shift mode's hold is part of
       sign-off.
     - sign-off shift mode, scan shift simulation
   * - D12
     - The clock channel's width and the place of the slice buffers were
       unclear, since a top buffer cannot stand under a slice.
     - minor
     - The slice buffer is now placed in the channel below the pin. The
       channel's width is given in the section Floorplan.
     - specification

Reset synchronizers and clock crossings
---------------------------------------

The reset scheme changed from asynchronous assertion to synchronizers that
sample each reset pin at both ends, and the crossings' synchronizers lost
their resets (specification, sections Register block and clock crossings and
Resets). The change was read against the requirements and the plan by a
reviewer with no part in it, who worked resets of both domains through the
RTL at every phase of each handshake, with synchronizer models that resolve
either way. Six faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - ``mrst_n`` low for 7 ``mclk`` cycles, or ``hrst_n`` for 3 ``hclk``
       cycles, just under the minimums: an acknowledge of the counter
       crossing from before the reset arrives after it, a second handshake
       starts and never ends, and ``hclk`` then samples the counters'
       holding register while it changes. At the minimums the margin was
       under one cycle.
     - medium
     - The counters' ``mclk`` side answers only a request seen low since
       its reset, and its ``hclk`` side drops the request while ``mclk`` is
       in reset and waits three idle acknowledge cycles after its own reset.
     - ``+test=resets`` and ``+test=crossings`` at the minimum lengths, and
       the crossing simulation (``make cdc-sim``, specification, section
       Crossing simulation) with synchronizer models that resolve either
       way, at the minimum lengths and below. With ``-n 12`` every run at 7
       and 3 and at 6 and 2 cycles passed; 1 of 12 at 5 and 2 cycles failed,
       which is listed in ``signoff/pending``
   * - X2
     - ``hclk`` stopped right after ``mrst_n`` rises: the ports stay not
       ready, although the documents said they work with ``hclk`` stopped.
     - medium
     - The specification and integration notes state that ``hclk`` must run
       after an ``mclk`` reset until SETTINGS_BUSY reads 0.
     - ``+test=crossings``: ``hclk`` stopped 0 to 8 edges after ``mrst_n``
       rises; the ports stay shut while no transfer has begun and open
       within 12 ``mclk`` cycles of the first ``hclk`` edge
   * - X3
     - ``mclk`` stopped at R1 or R2: MCLK_RESET reads 1, although the
       documents said it reads 0 with ``mclk`` stopped.
     - low
     - The documents state that ``mclk`` must run until R3.
     - ``+test=crossings``: ``mclk`` stopped at R1 and at R2, STATUS read in
       every ``hclk`` cycle
   * - X4
     - Three figures of the interface document were left open.
     - low
     - Filled from the crossings run and bounded there.
     - ``+test=crossings``
   * - X5
     - A CTRL write whose data phase ends at H1 is undone in CTRL at H3,
       but its transfer starts at H2 and reaches ``mclk``.
     - low
     - The interface document, section Resets at the ports, states it.
     - ``+test=reset_edges`` checks that CTRL reads 0x1 after such a write.
       ``+test=crossings`` writes CTRL = 0 ending at H1 under traffic at
       eight phases and checks that the defaults are in force in ``mclk``
       20 ``hclk`` cycles after ``hrst_n`` rises
   * - X6
     - The testbench still modelled the former reset edge.
     - low
     - The testbench follows the edges E3, E5 and H3.
     - ``+test=reset_edges``
