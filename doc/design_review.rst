Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases came from a later reading of the plan. Each row gives the case
that failed, the fix now in the specification and the test or run that
covers it. Test names are runs of the top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - BIST started after a ready-low burst overwrites buffered beats and
       the walk words of frozen hits, while the links keep sending for the
       43 us march.
     - high
     - BIST is a destructive maintenance mode: refused unless every lane is
       disabled and drained and the buffer is empty, started only by a keyed
       command, link words dropped and counted, coefficients marked invalid
       on exit.
     - ``bist`` (refusal, full march, COEF flag afterwards), ``bist_fault``
   * - R2
     - With no ready on the link, coefficient writes could take every spare
       issue slot and overflow the FIFO, and overflow had no defined
       behaviour.
     - high
     - Each write takes one issue slot of its own (see L6). A full FIFO drops whole words,
       keeps its pointers, counts and marks. A dropped epoch word unlocks the
       tracker. The out_ready-low budget is stated (4.0 us at the ceiling).
     - ``overflow``, ``workload``
   * - R3
     - A link reset near a core clock edge cleared core-side pointers and the
       epoch register mid-cycle, so a hit with mixed fields left unflagged.
     - medium
     - A link reset acts on the write side only and leaves the write
       pointer alone. The core side synchronizes it and discards up to the
       synchronized write pointer. Only a core reset clears both pointers.
     - ``resets``
   * - R4
     - With valid and ready registered on both sides of the lane boundary,
       a hit was lost or taken twice.
     - medium
     - The hit port is credit based, with a four-hit queue per lane at the
       top.
     - ``backpressure``, ``workload``
   * - R5
     - A truncated coefficient packet made the decoder misparse every later
       packet, and a data word could decode as a BIST start.
     - medium
     - Sync field, type and length in every header, a check word at the end,
       effect only after the check passes, resynchronisation on the next
       valid header, a key in the BIST command.
     - ``config_errors``
   * - R6
     - A registered stall set while the skid held one hit froze the lane every
       other cycle, so every FIFO overflowed at the ceiling.
     - high
     - The stall comes from the next-state credit count and costs nothing
       while the top keeps up.
     - ``workload`` (output_mhits), ``backpressure``
   * - R7
     - With the walk word read about 17 cycles after the energy word, a
       pixel update written as two words let a hit mix old and new words.
     - medium
     - A write carries both words and travels the pipeline as its own slot,
       writing each bank at that bank's read stage.
     - ``coef_update``
   * - R8
     - A 50 um corridor gave about 124 tracks for about 140 nets.
     - high
     - Coefficient words cross as 32-bit pieces and are assembled beside the
       banks. The corridor is at least 60 um and sized from the routed count.
     - Lane floorplan check (``make check-floorplan``, in CI), the corridor
       report of the lane's global route (run R03) and its detailed route
       with no violation (runs R04 and R05)
   * - R9
     - Outlines sized from the non-scan netlist grow from 53% to about 61%
       after the scan swap and the enable and reset trees.
     - high
     - Utilization is counted after the scan swap, with those trees, before
       the outline is fixed.
     - Floorplan check on the placed scan netlist (``make check-floorplan``,
       run R02)
   * - R10
     - Holding scan_en constant in both modes leaves its tree and the
       capture paths untimed.
     - medium
     - In ``shift`` only test_mode is held, and scan_en has an input delay at
       25 MHz.
     - Shift-mode timing of ``signoff run`` at both levels (lane: run R05,
       which passes; top: run R08, which passes with setup +1.463 ns in
       shift mode, after R07's first run had missed the shift-mode reset
       bound by 0.394 ns)
   * - R11
     - Top-side registers on the link inputs needed about 20,600 um2 of rows
       south of the lanes, where the outline had none.
     - medium
     - The link input runs from the pins straight to the lane's FIFO write
       register, with about 6.5 ns of budget.
     - Functional-mode timing of the link ports in ``signoff run
       signoff/hcu_top.toml`` (run R08, which passes; no link port path was
       among R07's misses)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Three links at half load write one-hit beats every cycle. After one
       pause the backlog never drains, and a second 2.5 us pause overflows
       the 512-beat buffer.
     - high
     - While the buffer holds any beat, the merge keeps a single hit until a
       second one arrives. A one-hit beat is written only into an empty
       buffer.
     - ``merge_half_load``
   * - S2
     - A link reset that cleared the write pointer made the core read old
       words again as new hits.
     - medium
     - A link reset only blocks writes and leaves the write pointer at its
       value. Writes resume four link cycles after the release, later than
       the core side stops discarding.
     - ``resets``
   * - S3
     - The coefficient-valid flag, set through a register, overtook the last
       coefficient writes still waiting for an issue slot.
     - medium
     - A write to ``COEF_VALID`` is sent through each lane's coefficient
       port as a slot behind the earlier writes, and each hit takes the flag
       at its energy read.
     - ``coef_update``, ``bist``
   * - S4
     - A coefficient write behind a blocked output stalled the decoder, so
       the host could neither read status nor disable a lane.
     - medium
     - A coefficient write that finds no lane credit for 4,096 cycles is
       answered with error 4 and the decoder goes on. ``MERGE_DISCARD``
       lets the lanes drain.
     - ``config_errors``

Lane repairs
------------

These cases came from simulation at the top's ports and from reading the
link FIFO's crossings against *Leopon-HCU interface and behaviour*, after
release 1.2. The specification's sections Clocks and resets, Epoch
tracking and Coefficient commands were changed with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A link with few hits per epoch and no MID hit after an epoch word
       kept the late window open for the whole epoch, so every current
       HIGH hit got the previous epoch and the LATE flag.
     - high
     - The late window also closes 1,024 link cycles after the epoch word,
       counted where the word is written. The link's guarantee is stated
       in link cycles.
     - ``sparse_epoch``
   * - L2
     - The word in the FIFO's read register when a link-reset flush began
       was neither discarded nor processed as before the reset: an epoch
       word was lost, a rollover's unlock went uncounted, or an old hit
       left after the reset with the EPOCH flag.
     - medium
     - The flush discards that word and counts it in ``DISCARDS``. The
       decoder sees no valid word during a flush.
     - ``flush_read_register``, ``resets``
   * - L3
     - A drop mark on a word that a link-reset flush skipped was lost, so
       the next hit had no OVF flag.
     - medium
     - The drop marks of the skipped entries and of the discarded read
       register set the decoder's pending OVF.
     - ``flush_drop_mark``
   * - L4
     - The link reset's asynchronous assertion reached the load enable of
       the write pointer, drop marks, drop count and entry clock gates,
       none of which it clears. Inside a link edge's setup window the
       pointer's binary and Gray copies could part, losing a word or
       reading stale entries.
     - medium
     - Writes open and close from flops in step with the link clock. The
       link reset's synchronizer feeds only two more synchronizers.
     - Reset-domain check (``make check-reset-domains``) and its self-test
       on release 1.2's lane
   * - L5
     - The drop count's crossing bound of 5.0 ns let two drops one link
       period apart reach the core side in one core cycle and count once.
     - low
     - A bound of 3.0 ns on the drop count's synchronizer inputs, in both
       lane modes and in the flat timing check.
     - Lane sign-off timing (``slack``) and ``make check-flat-timing``
   * - L6
     - A coefficient command entered the pipeline only at an advance with
       no decoded hit. With a FIFO that held only hits, as at the link
       ceiling with a slow output, it never entered while the lane moved,
       and the next write to that lane was answered with error 4.
     - medium
     - A waiting command with a decoded hit ahead of it pauses the FIFO
       read and the decoder for one advance, so it issues at the second
       unstalled cycle at most.
     - ``command_starvation``
