Londrina-NSR release 1.1
========================

Release 1.1 is Londrina-NSR with a clock structure planned from the
floorplan in place of the tree builder's tree, at commit ``9d395cb`` and
tagged ``v1.1``. The RTL, the outline, the pins and their order, the SRAM
placement and the supply grid are those of release 1.0, so the macro
drops into the same place in the display engine. Run 014 built it with
``make signoff`` from a clean clone of that commit
(``runs/014_release_1_1.rst``).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 and 1.0.1
     - Release 1.1
   * - Clock tree
     - the tree builder's tree, with wide leaf nets split behind buffers
     - the structure of the specification (Clock): a buffer beside the
       pin, an H-trunk on the strip's centre line, eight columns, taps,
       the clock gates, a driver behind every gate and leaves of at most
       16 sinks, built and sized by ``flow/clock_structure.tcl`` and
       marked against repair
   * - Routed ECO
     - threshold-voltage swaps on the worst paths' cells
     - also swaps the clock buffers above a launching register toward a
       slower flavour where a hold miss has no data-path cell left to
       slow
   * - Detailed route
     - the flow's thread count (12)
     - 8 threads (``NSR_DRT_THREADS``), the other stages 12
   * - ``make check-dropin``
     - the views against the project's outline, interface and pin order
     - also the LEF and the pin order against release 1.0's, kept in
       ``tests/cases/release_1_0``
   * - Own checks on the figures
     - read the SPEF as it is
     - refuse a database in which a net shares a cell's name, which the
       SPEF reader misreads

Sign-off
--------

Run 014 (``make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12
SIGNOFF_FLAGS=--record`` on 15 cores and 47 GiB, with no swap space) gave
SIGNOFF PASS with 28 checks passed. ``signoff run --release`` on the same
build gave SIGNOFF PASS with 29 passed, the record check among them.
Setup ends at +5.4 ps at SS and hold at +3.0 ps at FF, the static drop at
2.32%, and the port skew at 27.0 ps. The whole ``make signoff`` took
1 h 27 min, 27 min of it in the detailed route, which peaked at 23.6 GiB.

The project's own checks on that build: reset, scan, SLVT share (11.3%)
and stall register (+121.3 ps) pass. Two fail, and ``signoff/pending``
lists both:

- The clock tree misses the specification's own targets: 92.2 ps of skew
  and 384.2 ps of insertion delay at SS, extracted, against 50 and 350 ps.
  Release 1.0 gave 184.5 and 484.5 ps.
- The drop-in check passes on the outline, the pins and the pin order
  against release 1.0, and on every view but one: the shift-mode SDC view
  lies 2.43 ps from the project's constraints at SS, against the check's
  1 ps. Time shift mode with the project's constraints until this is
  mended. The functional view agrees within 0.22 ps.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Clock skew, insertion delay (SS, extracted)
     - 184.5 ps, 484.5 ps
     - 92.2 ps, 384.2 ps
   * - Clock power on the workload, of the total
     - 7.4 of 57.4 mW
     - 6.8 of 56.8 mW
   * - Clock cells
     - 2,805
     - 1,867
   * - Hold buffers
     - 2,115
     - 2,981
   * - Setup at SS, hold at FF
     - +2.9 ps, +2.9 ps
     - +5.4 ps, +3.0 ps
   * - Clock-pin slew at TT
     - 48.4 ps
     - 41.1 ps
   * - Cells placed, routed wire length
     - 61,378, 383,174 um
     - 60,351, 374,121 um

Integration
-----------

The mean clock arrival at the registers moves with the tree, and your
clock budget with it: from the pin, 289.5 ps at SS and 188.6 ps at FF,
against 324.9 and 198.7 ps in release 1.0 (integration notes, Clock).
Take the views of this release together. Each SDC view names a reference
register of this build, which is not the one of release 1.0.

Build the views from a clean checkout of the tag::

    make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12
    make handoff

The machine needs about 25 GiB of memory for the detailed route on 8
threads and no swap space, and ``make signoff`` took 1 h 27 min on 15
cores. The time depends on the host.

Open items
----------

- The clock tree's own targets, above. The structure met the skew target
  at global route on placement parasitics (40.0 ps) and lost it in
  routing, mostly on about 20 lower-level clock nets whose loads lie on
  both sides of an SRAM and which the router takes around it (run 014,
  Clock tree on the extracted layout).
- The shift-mode SDC view, above.
- The structure needs 41% more hold buffers than release 1.0's tree. The
  new hold misses lie on unit interfaces that its trunk halves and
  columns split by position (run 014, Hold buffers).
- Hold at FF ends at the routed ECO's 3 ps margin.
