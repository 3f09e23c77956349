Run 013: a clock structure designed from the floorplan
======================================================

Release 1.0's tree is the tree builder's, with its leaf nets split
afterwards. It missed the specification's own targets by far: 184.5 ps of
skew and 484.5 ps of insertion delay at SS, extracted (run 011). Run 013
replaces it with a structure planned from the sinks of run 011's
placement (specification, Clock) and built by ``flow/clock_structure.tcl``,
and judges two versions of it at the tree and at global route, on that
placement, before any detailed route. Nothing in this run was routed in
detail, and ``make signoff`` still builds release 1.0's tree
(``NSR_CLOCK_STRUCTURE`` is 0).

Plan and review
---------------

``scripts/clock_survey.tcl`` counted the sinks by column on run 012's
placement, which is run 011's: 13,314 of the 13,501 flip-flops sit behind
279 clock gates, and seven gates drive one SRAM clock pin each. Run 011's
tree reached the SRAM pins 80 to 100 ps before the earliest register,
because they sat one gate below the tree while the registers sat a gate
and up to four buffers below it.

The plan was reviewed before its first run from the requirements and the
plan alone. The six findings, with their fixes, are in the design review
(C1 to C6). The review measured 404 ps of insertion on the plan's cells,
showed that no clock-gate size can equalize a gate that drives one leaf
with one that drives 22 over 154 um, and found that marking the structure
before the port-register step and the routed ECO would stop both.

Trials
------

Each trial builds and sizes the structure on run 012's ``3_place.odb``
outside the flow (``scripts/clock_trial.tcl``, or the same steps before
that script took its final form), and times every register and SRAM
clock pin at SS with the flow's constraints on placement parasitics, with
clock wires on M5. The figures are after legalization.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latency (ps)
     - Skew (ps)
   * - 1
     - the plan's cells, three trunk levels, sizing as drafted
     - 350.8 to 1002.6
     - 651.8
   * - 2
     - SLVT trunk, two trunk levels, least-slew fallback, outliers out of
       the target
     - 279.8 to 368.8
     - 89.0
   * - 3
     - late gates take their clock from their column
     - 290.2 to 365.2
     - 75.0
   * - 4
     - buffer beside the pin, 40 um leaves, parasitics estimated after
       each level
     - 273.5 to 357.5
     - 84.0
   * - 5 and 6
     - weaker column and tap candidates, the column rule on the mean and
       the latest leaf
     - 281.8 to 368.5
     - 84.3 to 85.1
   * - 7
     - the net above a swapped cell estimated after each swap; delay
       buffers before early gates (dropped: they fell 14 to 34 ps short)
     - 295.2 to 384.7
     - 89.5
   * - 8
     - version B: a driver buffer behind every gate
     - 308.0 to 371.2
     - 63.2
   * - 9
     - gates limited to ``ICGx1`` to ``ICGx4``; taps sized again after
       the gates
     - 302.3 to 359.8
     - 57.5
   * - 10
     - a driver for each group of leaves within 60 um
     - 310.3 to 362.8
     - 52.6

Two causes kept version A near 85 ps. A clock gate's delay follows its
load, and the gates drove from one to 22 leaves: after sizing, the gates'
arrivals at their leaves still spread over 43 ps (247 to 290 ps in the
flow run below). And the two unit control gates, whose registers spread
over 130 to 154 um, reached their far leaves through about 33 ps of wire
with 120 to 130 ps of slew (trial 4). Version B puts
one driver buffer behind every gate, so every gate drives one light load
and the buffers, whose drive spans a much wider range, take the spread:
the gates' spread fell to 18 ps in trial 8. A wide gate gets one driver
for each group of leaves within 60 um (trial 10). In trials 8 to 10 the
latest leaves sat below a driver or tap that an earlier pass had sized for
lighter loads; a later pass then swapped the cells below it for ones with
twice the input capacitance. The gates' and the leaves' candidates now
load the cell above them alike.

Version A at global route
-------------------------

``make -f flow/backend_flow.mk route-cts route-grt NSR_CLOCK_STRUCTURE=1
NSR_CLOCK_DRIVERS=0`` on a copy of run 012's placement, 8 threads. The
first attempt stopped in global route's repair (RSZ-3006): the structure
had marked the clock gates, and a marked gate stops repair from
buffering the data net into its enable. Only buffers and nets are marked
now. The same methods measured run 012's build (release 1.0) at its
global route:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Release 1.0 (run 012)
     - Version A
   * - Insertion and skew at SS (``make check-clock-tree``, placement parasitics, M5 clock wires)
     - 505.1 ps, 185.9 ps
     - 342.8 ps, 53.8 ps
   * - Clock-pin slew at TT (placement parasitics)
     - 55.9 ps
     - 28.4 ps
   * - Port registers around the mean at SS
     - -19.7 to +15.3 ps
     - -3.2 to +9.7 ps
   * - Setup at SS, hold at SS and FF
     - -3.4 ps, +15.8 ps, +4.1 ps
     - +2.0 ps, +6.9 ps, +4.8 ps
   * - Setup at SS after the tree's repair
     - +5.6 ps
     - +34.0 ps
   * - Clock cells
     - 2,805
     - 1,532
   * - Hold buffers (tree's repair and global route's)
     - 1,891 and 224 (2,115 in the database)
     - 2,588 and 235 (2,823)
   * - Clock group's power at TT, clock activity only, placement parasitics
     - 16.4 mW
     - 10.6 mW
   * - Global route overflow
     - 0
     - 0

The clock figures come from ``scripts/clock_power.tcl`` and
``scripts/clock_ports.tcl``; they compare the two structures on equal
terms and are not the sign-off's power on the workload, which only a
routed build gives. The latest register of version A is
``u_conv_array.g_lane[9].u_lane.even_result[3]`` at 342.8 ps and the
earliest ``u_linebuf.read_bank_q`` at 289.0 ps.

Version A needs 33% more hold buffers although its skew is a third of
release 1.0's. Its worst hold before repair was -51.8 ps at SS against
-100.9 ps, but 3,177 endpoints failed hold against 2,768. Counted by what
each hold buffer drives, after the tree's repair:

.. list-table::
   :header-rows: 1

   * - Hold buffers driving
     - Release 1.0 (run 012)
     - Version A
   * - scan inputs (SI)
     - 1,367
     - 1,332
   * - register data inputs (D)
     - 42
     - 357
   * - SRAM inputs
     - 17
     - 249
   * - logic
     - 574
     - 1,090

The scan links cost the same. The rise lies on functional paths. Release
1.0 clocked the SRAMs 80 to 100 ps before the registers, which gave every
path into an SRAM that much hold margin; version A clocks them with the
registers. The rise at register inputs and in logic was not traced to its
paths in this run.

Version B at global route
-------------------------

The same targets with ``NSR_CLOCK_DRIVERS=1``, twice: first with the
leaves' candidates of trial 10 (run 013b), then with candidates that load
their driver alike (run 013c), since in 013b the leaf trim's larger
buffers had slowed the drivers above them. Both on copies of run 012's
placement, 9 and 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Release 1.0 (run 012)
     - Version A (013a)
     - Version B (013b)
     - Version B (013c)
   * - Insertion at SS (``make check-clock-tree``)
     - 505.1 ps
     - 342.8 ps
     - 364.6 ps
     - 352.6 ps
   * - Skew at SS (``make check-clock-tree``)
     - 185.9 ps
     - 53.8 ps
     - 52.1 ps
     - 40.0 ps
   * - Clock-pin slew at TT
     - 55.9 ps
     - 28.4 ps
     - 28.8 ps
     - 29.0 ps
   * - Port registers around the mean at SS
     - -19.7 to +15.3 ps
     - -3.2 to +9.7 ps
     - -5.3 to +13.3 ps
     - -4.0 to +9.1 ps
   * - Setup at SS after the tree's repair
     - +5.6 ps
     - +34.0 ps
     - +24.7 ps
     - +24.8 ps
   * - Setup at SS, hold at FF
     - -3.4 ps, +4.1 ps
     - +2.0 ps, +4.8 ps
     - +4.1 ps, +4.1 ps
     - +0.5 ps, -0.6 ps
   * - Clock cells
     - 2,805
     - 1,532
     - 1,867
     - 1,867
   * - Hold buffers in the database
     - 2,115
     - 2,823
     - 3,186
     - 2,963
   * - Clock group's power at TT
     - 16.4 mW
     - 10.6 mW
     - 13.0 mW
     - 12.3 mW
   * - Global route overflow
     - 0
     - 0
     - 0
     - 0

A last run of version B (013d) started every leaf as SLVT, so that the
leaf trim's median lies earlier. The extremes did not move, since the
latest leaves were already the fastest of their candidates: skew 40.0 ps,
insertion 352.6 ps, mean 326.3 ps against 329.4. Setup at SS rose to
+6.2 ps and hold at FF to +5.0 ps after global route (+26.1 ps of setup
after the tree's repair), with 2,981 hold buffers, 34.9 ps of clock-pin
slew at TT, port registers at -5.9 to +8.1 ps, and 12.9 mW in the clock
group, 0.6 mW more than 013c, most of it leakage. The committed script is
013d's.

Version B (013c) meets the skew target at global route, 40.0 ps against
50, and misses the insertion target by 2.6 ps (352.6 ps against 350). Its
latest register, ``u_resolve.tap_select_q[2]``, sits below
``u_resolve.u_control_gate``'s drivers, and its earliest,
``u_resolve.u_blend_sigmoid.result[6]``, below a gate of eight registers.
The -0.6 ps of hold at FF after global route is of the size that the
routed ECO mends. Clock power falls by a quarter against release 1.0 and
the clock cells by a third, but the hold buffers rise by 40%; by load,
after the tree's repair: 1,493 before scan inputs, 261 before register
data inputs, 249 before SRAM inputs and 1,004 in logic.

Version A is 10 ps faster and cheaper in power and hold buffers, but its
skew is 54 ps. The difference is the driver level: 30 to 35 ps more
insertion, 335 more buffers, and a spread at the gates that the buffers
take up.

Pictures
--------

``scripts/clock_dump.tcl`` and ``scripts/clock_image.py`` draw every clock
net from its driver to each load over the floorplan, coloured by level
(trunk red, columns orange, taps green, gates blue, drivers violet, leaves
grey, the tree builder's buffers brown), with the SRAMs in grey:

- ``runs/images/013_clock_release_1_0.png``: run 012's tree at global route
- ``runs/images/013_clock_version_a.png``
- ``runs/images/013_clock_version_b.png``

Not checked, or open
--------------------

- No version was routed in detail, so no figure here is extracted.
- The hold buffers' rise at register inputs and in logic was not traced
  to its paths.
- The stall path to the gate enables and the shift mode were not timed on
  these builds beyond the flow's own repair.
- Clock power is compared on placement parasitics with the clock's own
  activity, not on the workload.
