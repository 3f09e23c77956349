Londrina-NSR release 1.1.1
==========================

Release 1.1.1 is release 1.1 with two repairs: the ingress completes a
tile whose sample rows are shorter than 33 beats, and the shift-mode
constraints let the clock pass every clock gate. It is commit ``d4f291c``
for the RTL, the constraints and the flow, tagged ``v1.1.1`` on the
commit that records it. The outline, the pins and their order, the SRAM
placement, the supply grid and the clock structure are those of release
1.1, so the macro drops into the same place in the display engine. Run
015 built it (``runs/015_release_1_1_1.rst``).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.1.1
   * - Sample rows shorter than 33 beats
     - the tile never closes, and the block waits until a reset
     - the ingress sends the columns that the row does not carry as color
       0 and motion 0, and counts the row after column 64 (interface
       specification, Packets)
   * - Shift-mode constraints
     - scan shift held at the ``scan_en`` port, which also holds every
       clock gate's SE, so the timer clocked only the 187 ungated
       registers and timed no ``scan_out`` path
     - scan shift held at the SE pin of every scan flip-flop and at the
       scan-out gates, so ``clk`` reaches every flip-flop and every
       ``scan_out`` path is timed; ``make check-shift`` checks both
   * - Shift-mode SDC view
     - 2.43 ps from the project's constraints at SS
     - within 0.73 ps, as the functional view
   * - Bench
     - ``edges`` with rows of 33 beats
     - ``edges`` also with rows of 1, 17, 25 and 32 beats
   * - Flip-flops
     - 13,501
     - 13,502 (the ingress's parser state has a third bit)

Sign-off
--------

Run 015 ran the steps of ``make signoff FLOW_CPUS=0-11 FLOW_THREADS=12
JOBS=12 SIGNOFF_FLAGS=--record`` on 15 cores and 47 GiB with no swap
space, from a clean build folder: the flow to GDS from commit ``6ef9d7c``,
then the sign-off, the views and the own checks from ``d4f291c``. Between
the two commits the flow's scripts and constraints did not change, and the
RTL synthesizes to the same netlist. The sign-off gave SIGNOFF PASS with 28
checks passed, and ``signoff run --release`` on the same build SIGNOFF
PASS with 29. Setup ends at +29.4 ps at SS and hold at +3.0 ps at FF, in
both modes; the static drop at 2.27% and the port skew at 20.2 ps. The
run took 1 h 9 min: 48 min to GDS, 16.6 min of it in the detailed route,
which peaked at 18.4 GiB. A clean ``make signoff`` with the same
arguments from a clean clone of ``4854f20``, which records run 015, gave
the same databases at every stage (by checksum), the same sign-off figures
and the same own-check results, in 1 h 6 min.

The project's own checks on that build: reset, scan (eight chains of
1,687 and 1,688), shift, SLVT share (10.9%), stall register (+70.3 ps)
and drop-in pass. The clock tree misses the specification's own targets,
at 55.9 ps of skew and 361.4 ps of insertion delay at SS, extracted,
against 50 and 350 ps, and ``signoff/pending`` lists it.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 014)
     - Release 1.1.1 (run 015)
   * - Clock skew, insertion delay (SS, extracted)
     - 92.2 ps, 384.2 ps
     - 55.9 ps, 361.4 ps
   * - Setup at SS, hold at FF
     - +5.4 ps, +3.0 ps
     - +29.4 ps, +3.0 ps
   * - Clock cells, hold buffers
     - 1,867, 2,981
     - 1,865, 2,640
   * - Clock power on the workload, of the total
     - 6.8 of 56.8 mW
     - 6.6 of 56.5 mW
   * - Mean clock arrival from the pin, SS and FF
     - 289.5 ps, 188.6 ps
     - 299.0 ps, 191.0 ps
   * - Cells placed, routed wire length
     - 60,351, 374,121 um
     - 60,008, 369,783 um

The clock structure and its scripts did not change. The routed figures
moved with the new placement, which the changed netlist brings.

Integration
-----------

The mean clock arrival is 9.5 ps later at SS and 2.4 ps later at FF than
in release 1.1 (integration notes, Clock). The scan chains have new
lengths and inversions (integration notes, Scan). Take the views of this
release together: each SDC view names a reference register of this build.
Both views now time shift mode over every flip-flop.

Build the views from a clean checkout of the tag::

    make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12
    make handoff

Open items
----------

- The clock tree's own targets, above. Run 015's routed tree was not
  traced level by level; in run 014 the loss from global route came from
  lower-level clock nets detoured around the SRAMs.
- Hold at FF ends at the routed ECO's 3 ps margin, and two endpoints stay
  at 0.6 ps on the ECO's own estimate.
- The structure needs 25% more hold buffers than release 1.0's tree.
