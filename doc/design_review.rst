Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time later from the requirements
and the plan alone. Each finding below gives the case that failed, its
severity, the fix, and the bench run or assertion that covers it. Run names
are the bench's ``+test=`` names. Severity measures what the case does to
the output if it is not handled: high where the block sends wrong pixels
in ordinary operation or stops, medium where it does so only under a
narrower condition of use, low where no output changes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With features only one row ahead, the window of row ``r + 1``
       segment 0 loads during row ``r``'s last layer two, before row
       ``r + 2`` exists, and reads a stale row.
     - high
     - Feature assembly leads by one row plus ``LANES + 4`` columns; the
       sequencer starts a window load only when its rows are written (flow
       control rule 3).
     - ``workload``, bit-exact against the model; ``hist_order``; an
       assertion in the array that no accepted segment reads a released
       row
   * - 2
     - A lane count other than 16 needs segments across row ends, which a
       ``LANES + 2`` window from one row set cannot hold.
     - high
     - Segments run in raster order across row ends; the window holds
       ``LANES + 4`` columns, each with its own row select.
     - ``workload`` and ``edges`` at the chosen ``LANES``
   * - 3
     - The kit's SRAM model makes read data unknown after an edge with the
       enable low, so a read just before a stall is lost.
     - high
     - Each SRAM's clock is gated with the stall (see second review,
       case 1), so the read data holds.
     - ``backpressure``, ``stall_every``, ``ready_toggle``
   * - 4
     - Synchronous reset does not reach registers behind closed clock
       gates when ``out_ready`` is low through reset.
     - high
     - Every gate and register enable is reset or (active and not
       stalled); SRAM enables are low in reset.
     - ``reset_stalled``; the four-state reset simulation
       (``make check-reset``)
   * - 5
     - An output register driven by the registered ready loses and
       duplicates beats (ready 1, 0, 1, 1).
     - medium
     - The skid buffer's read side and the output register use the port's
       ``out_ready``; the skid holds three beats.
     - ``backpressure``, ``ready_toggle``
   * - 6
     - A configuration packet held until idle inside a tile blocks the
       rows that the tile still needs.
     - medium
     - A configuration packet inside an open tile is dropped whole; one
       between tiles waits for the drain.
     - ``config_in_tile``
   * - 7
     - The halo columns' warp reaches output column -9 or 136 at a motion
       of 112 and wraps to another row.
     - medium
     - The sample position is clamped to the window in the RTL and the
       model.
     - ``edges``
   * - 8
     - The line-buffer banks cannot hold features, colors and motion of
       four rows (264 words against 256).
     - medium
     - Motion is two of the eight features and colors are paired; 200
       words a bank.
     - ``workload``; an assertion in the line buffer that no write goes
       above word 199
   * - 9
     - Rows in the SRAM channels get no supply when a regular M9 pitch
       misses a channel.
     - high
     - The grid script puts three M9 pairs over every SRAM, a pair over
       every channel and pairs at most 21.6 um apart in every wider gap,
       found by query.
     - the early sign-off run in CI; the flow check script
   * - 10
     - The planned cell area was too low, which made the outline wrong.
     - medium
     - The outline is computed from the first synthesis with scan.
     - first synthesis record in ``runs/``
   * - 11
     - 320 rows cannot hold an 84 um bank with halos above and below.
     - medium
     - Banks stand against the south core edge with a north halo only;
       the core has at least 326 rows.
     - the flow check script in CI
   * - 12
     - Eight equal x-slices give chains from a few hundred to about 2,000
       flip-flops.
     - low
     - Slices are cut at equal flip-flop counts from the first placement.
     - the flow check script in CI (chain lengths within 10%); the scan
       shift simulation (``make check-scan``)
   * - 13
     - ``cells = 100000`` in the limits passes 150,000 cells against about
       50,000 required.
     - medium
     - Not changed: every cell count of the specification is an estimate,
       and the ceiling stands at twice it. ``LANES`` is set to come nearest
       50,000.
     - first synthesis count, in ``runs/`` and the README
   * - R1
     - A stall that starts one cycle after a read issue lets the SRAM
       clock the next access, and the first read's data is lost; holding
       the pins repeats the wrong access.
     - high
     - Each SRAM's clock passes through a clock gate enabled by reset or
       the absence of the stall.
     - ``stall_every``, ``backpressure``
   * - R2
     - Nothing stops the history fill from replacing rows that a blend
       warp still needs, or a warp from reading rows not yet received.
     - high
     - Flow control rules 1 and 2: the fill waits for resolve's rows, and
       each feature row waits for its history rows. The row clamp follows
       the frame, not arrival.
     - ``hist_order``
   * - R3
     - A compositor that waits for ``out_valid`` before ``out_ready``
       hangs the block after reset.
     - medium
     - The interface forbids a ready that depends on valid; the bench's
       ready generator never reads ``out_valid``.
     - ``ready_wait``; an assertion in the bench
   * - R4
     - Rows above the top and below the bottom of the frame: layer one
       and the 3x3 filter need rows ``-1`` and ``H``, and a warp with
       vertical motion reaches history rows above 0 or below ``2H - 1``.
       Unhandled, the first and last rows of every tile read rows that do
       not exist, so every frame has wrong pixels at its top and bottom.
     - high
     - ``rowc`` repeats the edge row in layer one and the filter, and the
       warp clamps ``py`` to 0..``32H - 17``, a bound set by the frame and
       not by the rows received.
     - every run, bit-exact against the model at the first and last rows
       of each tile; ``edges`` with a tile of one row and motions of plus
       and minus 112 and 300 on the first and last rows
   * - R5
     - A reset in the middle of an ingress packet, with the parser
       inside the packet. Unhandled, the parser takes the next
       tile-start packet's beats as payload, so the tiles after the reset
       are misread and the block can wait for a packet end that never
       comes.
     - high
     - The parser's state and the input buffer are control state and are
       reset. Beats transferred at edges 1 and 2 of the reset are
       discarded, and the sources restart with a tile-start packet.
     - ``reset_mid``, which prints the packet and beat at which its
       mid-traffic reset falls and fails when the reset falls between
       two packets (``make bench-reset-boundary-bad`` shows that
       failure); outputs bit-exact after the reset

The clock plan of release 1.1 (specification, Clock) had a review of its
own before its first run, from the requirements and the plan alone, on
the placement of run 011. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Insertion delay, measured level by level to the farthest register
       of ``u_resolve.u_control_gate`` with the plan's cells: 404 ps
       against the plan's 336 ps and the target of 350 ps; with SLVT on
       every level the best case left 1.7 ps.
     - high
     - The trunk drops a level (a buffer at the centre of each half drives
       its four columns), a buffer beside the pin drives the wire to the
       centre, and the trunk, column and tap cells are SLVT. The target
       stays the specification's.
     - ``make check-clock-tree``: run 013 at the tree and at global
       route, runs 014 and 015 on the extracted layout
   * - C2
     - The gate level cannot be sized equal: the two unit control gates
       drive 20 to 22 leaves over 130 to 154 um and take 52 to 83 ps to
       their leaves, a one-leaf gate 17.6 ps.
     - high
     - A gate whose leaves arrive late takes its clock from its column
       instead of its tap (run 013); every gate drives one buffer of its
       own, sized for its leaves, so that all gates see the same load
       (run 013, version B).
     - runs 013 and 014
   * - C3
     - Marking the structure against repair before the port-register
       step and the routed ECO makes both fail (ODB-0372, RSZ-3017,
       ODB-0368).
     - high
     - The structure is marked after the port-register step, and the
       routed ECO lifts the mark on a clock cell for its swap.
     - run 013 (the port-register step); run 014 (the routed ECO swaps
       marked clock buffers for hold)
   * - C4
     - The sizing as drafted is unsound: a swap drops the parasitics of
       the net above the cell, no gate met the slew limit on the control
       gates, and the level target followed the worst cell (726.6 ps).
     - high
     - The net above a cell is estimated again after every swap, a cell
       with no candidate within the slew limit takes the one with the
       least slew, and cells more than 25 ps behind the median are left
       out of the target.
     - run 013 (the sized and the re-estimated figures agree)
   * - C5
     - The stall path to the gate enables has 121 ps of skew after the
       common-path credit, not 76 ps, and the gate's setup time is
       53.7 ps.
     - low
     - Restated in the plan; the worst enable slack was +197 ps on that
       structure.
     - sign-off slack on the enable paths; ``make check-stall``
   * - C6
     - Column loads are uneven (2 to 70 gates), the plan's tap rule
       disagreed with the script's, and one count was wrong.
     - low
     - Columns are sized for equal arrival at their taps; the tables
       follow the script.
     - run 013

