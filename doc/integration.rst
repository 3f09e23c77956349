Londrina-NSR integration notes
==============================

Londrina-NSR is a flat ASAP7 hard macro that runs at 1.0 GHz on one clock,
``clk``. The display engine places eight of them side by side in a row.
Each one lies between the frame-fetch block on its north edge and the
display compositor on its south edge. Both input streams enter on the north
edge, and the output stream leaves on the south edge. The short east and
west edges have no pins, so you can abut the tiles.

The figures in these notes come from run 015, the routed build of
release 1.1.1 at commit ``d4f291c`` (``runs/015_release_1_1_1.rst``), and
from ``make handoff`` on that build. The sign-off command passed on it.
The project's own clock-tree check misses its skew and insertion targets,
which ``signoff/pending`` lists. Release 1.1.1 keeps release 1.0's
outline, pins and pin order, and the drop-in check compares them with
release 1.0's views. Its clock tree is the structure of release 1.1, so
its mean clock arrival and its timing views differ from release 1.0's.

Views
-----

``make handoff`` writes every view into ``build/release/handoff`` from the
routed database that ``make signoff`` leaves in ``build/release``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``londrina_nsr.gds``
     - the final layout
   * - ``londrina_nsr.lef``
     - the abstract: outline, site, signal pins, supply straps, obstructions
   * - ``londrina_nsr_ss.lib``, ``londrina_nsr_ff.lib``
     - timing models in the functional mode at SS (0.63 V, 100 C) and at FF
   * - ``londrina_nsr.v``, ``londrina_nsr_pg.v``
     - the final netlist, without and with supply connections
   * - ``londrina_nsr_ss.spef``, ``londrina_nsr_ff.spef``
     - the extracted parasitics at each corner
   * - ``londrina_nsr_func.sdc``, ``londrina_nsr_shift.sdc``
     - the constraints of both modes in standard SDC, with the port
       budgets counted from a named register clock pin
   * - ``pin_order.cfg``
     - the pin order that the flow places the pins from

The kit has a single set of extraction rules, so both SPEF files hold the
same extraction. Each model was written in an OpenROAD session with only
its own corner loaded, from the functional constraints without their
driving cells, because ``write_timing_model`` adds the clock port's driver
delay to every arc. The models keep the 5% on-chip-variation derates of
the constraints (10% on the SRAMs) but no clock uncertainty, so only the
uncertainty of your own constraints applies at the pins. The supply
netlist leaves out taps, fillers and decaps, as the final netlist does.

The two SDC views are the macro's sign-off constraints written out in
standard SDC. Use them to time the macro's netlist with its SPEF, on its
own or flat inside the chip, at SS and FF. Each names the clock,
uncertainties, derates, driving cells, loads and every port budget as the
sign-off reads them, and sources no file. The project's constraints count
the budgets from the mean clock arrival through a helper of the sign-off
command; the views count them instead from the clock arrival at one named
register (``-reference_pin``), the register whose early and late arrivals
lie nearest those of the registers that the sign-off counts from at SS and
at FF. The header of each view gives that register and the mean arrival at
both corners. In shift mode the constraints hold scan shift at the SE pin
of every scan flip-flop and at the scan-out gates, not at the ``scan_en``
port, so the clock passes every clock gate and both modes count from the
mean over all 13,502 flip-flops. On run 015's views the register lies
within 0.72 ps of the registers that sign-off counts from, and the port
slacks of both views lie within 0.73 ps of the project's constraints at
SS and FF (``make check-dropin``). The reference holds only for the build that
wrote the view, since the clock tree moves it. At the chip level the
timing models stand for the macro, and the budgets below give what your
side must meet.

Outline and placement
---------------------

The outline is 360.18 x 93.42 um, a multiple of the ``asap7sc7p5t`` site
(0.054 x 0.27 um). The core lies 2.16 um inside the outline on every side,
so no cell of the macro comes closer to its edge than that. You need no
halo around the macro: the neighbours and the other tiles can abut the
outline.

Place every tile in R0 orientation. The LEF allows no symmetry, because a
mirrored tile would reverse the pin order that the neighbours' pins
follow, and a rotated one would put the input streams on the south edge.

Pins
----

Every signal pin is on M5, 0.024 um wide and 0.48 um deep, with its outer
edge on the outline. The north edge holds 271 pins and the south edge 138.
Their positions are in ``pin_order.cfg`` and their functions in the
interface specification, section "Ports". The signal layers of the macro
are M1 to M7. The LEF obstructs M1 to M8 over the whole outline, with the
pins inside the obstruction, as the kit's SRAM abstracts do. M8 holds the
landing pads of the macro's stacked supply vias, so your wires and straps
on M8 must stop at the outline as well.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, west to east
   * - north
     - ``hist_valid``, ``hist_ready``, ``hist_data`` above the history
       banks; ``in_valid``, ``in_ready``, ``in_data``, ``clk``, ``rst_n``
       and ``scan_en`` in the middle; ``scan_in[7:0]`` spread along the edge
   * - south
     - ``out_valid``, ``out_ready``, ``out_data`` in the middle;
       ``scan_out[7:0]`` spread along the edge

Supply
------

The macro's supply pins are its M9 straps, 33 for ``VDD`` and 33 for
``VSS``, each 2.0 um wide and running the full height of the outline. They
are the ``VDD`` and ``VSS`` pins of the LEF. Three pairs stand over each
SRAM and the rest between the SRAM columns, so their pitch is not regular.
The cells' M1 and M2 rails run east to west and reach the supply only
through these M9 straps, by stacked vias.

Your grid must meet every M9 strap at both ends: the frame-fetch block's
straps at the north edge (y = 93.42 um) and the compositor's at the south
edge (y = 0), each at the same x and at least the same width. Do not run
straps of your own on M9 over the macro. The static drop figures assume
this: ``signoff`` feeds each strap at both ends and at nothing else (the
sources in ``signoff/londrina_nsr.toml``). With every strap fed so, run
015 dropped 2.05% (14.3 mV) on ``VDD`` and 2.27% (15.9 mV) on ``VSS``,
against the specification's 3%. These figures are estimates, because the
SRAMs' power is only what their typical Liberty views state. A strap that is fed at
one end only, or not at all, raises the drop further. The chip's own drop
adds to these figures.

Clock
-----

The port budgets count from the mean clock arrival at the macro's
registers, so your tree must deliver the edge to the ``clk`` pin early by
that arrival. The neighbours' registers on the interface are then clocked
at the same time as the macro's. Measured by ``make handoff`` on run 015
(functional mode, extracted parasitics, an ideal edge at the pin, with the
5% derates), with release 1.0's figures (run 011) for comparison:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers (ps)
     - Port registers, around that mean (ps)
     - Release 1.0, mean arrival (ps)
   * - SS
     - 299.0
     - -18.0 to +9.4 (1,161 registers, mean 300.5)
     - 324.9
   * - FF
     - 191.0
     - -16.1 to +20.2 (1,161 registers, mean 196.2)
     - 198.7

The tree of release 1.1.1 delivers the edge 25.9 ps sooner at SS and
7.7 ps sooner at FF than release 1.0's, so your tree must bring the edge
to the ``clk`` pin that much later than for release 1.0. These figures
count from the pin. Your driver's delay and slew add to them: with the
``BUFx2_ASAP7_75t_R`` driver of the sign-off constraints, the mean
arrival at SS was 307.0 ps in run 015's sign-off (379.1 ps in run
011's). The ``clk`` pin drives one buffer beside it and has 1.4 fF of
capacitance in the SS model, against 11.5 fF in release 1.0.

Port budgets
------------

An input budget is the part of the 1,000 ps cycle that your side uses
before the pin, counted from the clock edge at the macro's mean arrival.
An output budget is the part that your side uses after the pin, up to and
including its capturing register. The minimum delays are 0, so your side
must hold the data until the edge and must not need hold time of its own
from the macro's outputs. The constraints take each input as driven by
``BUFx2_ASAP7_75t_R`` and each output as loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Functional budget, max / min (ps)
   * - ``in_valid``, ``in_data``, ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 400 / 0
   * - ``hist_valid``, ``hist_data``
     - in
     - 450 / 0
   * - ``out_ready``
     - in
     - 500 / 0
   * - ``in_ready``, ``hist_ready``, ``out_valid``, ``out_data``,
       ``scan_out``
     - out
     - 400 / 0

In the shift mode the clock period is 10 ns, and every port has a budget of
4,000 ps, with minimum delays of 0.

Stream rules
------------

A beat is transferred in a cycle in which its ``valid`` and ``ready`` are
both high at the rising edge of ``clk``, and a source must hold its beat
until then.

``out_ready`` must never wait for ``out_valid``. The macro stalls as a
whole while its registered copy of ``out_ready`` is low, including the read
sides of both input buffers, so configuration stops as well. A compositor that
raises ``out_ready`` only after it sees ``out_valid`` hangs the macro
whenever the output is empty, and it always is after a reset. You can drop
``out_ready`` in any cycle without losing a beat.

``in_ready`` and ``hist_ready`` depend only on the space in their own input
buffers, not on the stall.

Reset
-----

``rst_n`` is synchronous and active low. Counting the first edge at which
it is sampled low as edge 1, every unit is in reset from edge 2 until the
second edge at which ``rst_n`` is sampled high. During reset ``in_ready``,
``hist_ready`` and ``out_valid`` are low. In the first cycle after reset,
``in_ready`` and ``hist_ready`` are high and a beat offered in that cycle
is accepted. Beats transferred at edges 1 and 2 are discarded, also when
``rst_n`` is sampled high again at edge 2. ``out_ready`` may
stay low throughout a reset.

After a reset both input streams start again from the beginning of a
tile:

* the ingress with a tile-start packet;
* the history fill with row 0 of the previous output frame's window.

The configuration registers and the weight memory have no reset. They keep
their contents through a reset, and you must write them after power-up,
before the first tile.

Configuration packets
---------------------

Configuration travels on ``in_data`` as packets of kind 1 (header beat
layout in the interface specification, section "Packets"). Each payload
beat writes one register, and each packet addresses one unit or a
broadcast group (section "Configuration addresses"). Send configuration
only between tiles:

* A configuration packet that arrives after the last sample row of a tile
  is held in the ingress until every output beat of that tile has left
  the macro, and is then applied. Packets behind it wait.
* A configuration packet that arrives inside an open tile, between its
  tile start and its last sample row, is consumed and dropped whole. The
  previous configuration stays.
* Writes to one register within one packet are applied in order, and the
  last one stays. A write to an unknown destination or register address is
  consumed and ignored.

Since a held packet waits for the output to drain, configuration also
needs ``out_ready`` high.

Scan
----

The macro has eight scan chains, shifted at 100 MHz with ``scan_en`` held
high. Keep ``scan_en`` low in operation. Each chain runs from its
``scan_in`` pin on the north edge to its ``scan_out`` pin on the south
edge, through one slice of the strip. Every flip-flop is a scan
flip-flop with only an inverted output, so some chains invert, as the
table shows. The scan check of ``make checks`` traced these lengths and
inversions on run 015's final netlist, 13,502 flip-flops, and shifted all
eight chains in that build. Each build stitches its chains by location, so
the lengths and inversions hold for that build only.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - Inverts
   * - 0
     - 1,687
     - 86.700
     - 86.460
     - yes
   * - 1
     - 1,688
     - 166.908
     - 166.668
     - no
   * - 2
     - 1,688
     - 193.308
     - 193.068
     - no
   * - 3
     - 1,688
     - 222.348
     - 222.348
     - no
   * - 4
     - 1,687
     - 261.468
     - 261.468
     - yes
   * - 5
     - 1,688
     - 293.868
     - 293.868
     - no
   * - 6
     - 1,688
     - 317.292
     - 317.292
     - no
   * - 7
     - 1,688
     - 343.404
     - 343.404
     - no

A full load therefore takes 1,688 shift cycles, 16.9 us at 100 MHz.

Rebuilding the views
--------------------

After ``make signoff``, run::

    make handoff FLOW_CPUS=0-3 FLOW_THREADS=1
    make check-dropin

``SIGNOFF_WORK`` names another build folder (default ``build/release``),
and the views go to its ``handoff`` folder. ``FLOW_CPUS`` is the CPU list
for ``taskset``. Each view is one OpenROAD session on the routed
``6_final.odb``: ``flow/handoff_lef.tcl``, ``flow/handoff_spef.tcl``,
``flow/handoff_liberty.tcl`` (once for each corner) and
``flow/handoff_netlist.tcl``, and ``flow/handoff_sdc.tcl`` once for each
mode. The GDS, the final netlist and the pin order are copied. The logs are in
``handoff/logs``, and each corner's clock figures in
``handoff/clock_ss.txt`` and ``handoff/clock_ff.txt``. On run 011's build
the views took 4 minutes on one core, most of it in the two timing models.

``make check-dropin`` (``scripts/check_dropin.py``) holds the views to the
floorplan and to each other. The LEF's size must equal the outline of
``flow/outline.mk``. Every signal pin must lie on the edge that the
interface specification gives it, on M7 or below and away from the short
edges, in the order and at the positions of the pin-order file. The LEF,
both models and both netlists must have the same ports, with the same
directions and widths as the interface specification. Both supply pins
must be M9 straps from edge to edge, and M1 to M7 must be obstructed.
The LEF's size, class, site, origin and symmetry, and every pin with its
direction, use and shapes, supply straps included, must equal those of
release 1.0's LEF in ``tests/cases/release_1_0``, and the pin-order file
must list the same pins as release 1.0's, in the same order and at the
same positions. Only the obstructions may differ, since a routing change can
move them.
Neither SDC view may source a file or call a helper, and every budget must
have a reference pin. Each view is then read in a fresh OpenROAD session
with only the netlist, its SPEF and the kit's and SRAMs' Liberty (and LEF,
which OpenROAD needs to link a netlist), in each mode at SS and FF, and
the worst setup and hold slacks of the paths from the inputs and to the
outputs must lie within 1 ps of the same paths under the project's own
constraints (``scripts/check_dropin_sdc.tcl``). The check fails on any
view or reference file that it cannot find or read, and on any session
that fails. ``make check-dropin-bad`` shows it failing on a LEF with
``in_valid`` moved to the west edge, on a LEF with ``in_ready`` raised
from M5 to M7 in place, which only the comparison with release 1.0 finds,
on an FF model without ``out_ready``, on a functional view
that sources ``sdc.tcl``, and on a shift view whose budgets lost their
reference pin.
