Londrina-NSR release 1.0.1
==========================

Release 1.0.1 ships the layout of release 1.0 with constraint views that
stand alone, a drop-in check that times them, and corrected documents.
The RTL, the flow's scripts and settings up to the GDS, and so the
layout, are those of release 1.0: run 012, a clean ``make signoff`` of
the release 1.0 record (commit ``e137d9a``), gave run 011's figures
exactly (``runs/012_release_1_0_1.rst``).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.0.1
   * - ``londrina_nsr_func.sdc``, ``londrina_nsr_shift.sdc``
     - copies of the project's constraints, which source the sign-off
       command's ``sdc.tcl`` and call ``at_mean_arrival``
     - written by ``write_sdc`` from the project's constraints as
       sign-off reads them (``flow/handoff_sdc.tcl``): no file sourced,
       no helper called, every budget with a ``-reference_pin`` on a named
       register clock pin
   * - ``make check-dropin``
     - outline, pins, supply straps and ports of every view
     - also reads each SDC view in a fresh OpenROAD session in both modes
       at SS and FF, and holds the worst setup and hold slacks into and
       out of the ports to within 1 ps of the project's constraints on the
       same netlist and SPEF
   * - ``make check-dropin-bad``
     - a pin on the west edge, a model without ``out_ready``
     - also a functional view that sources a file, and a shift view whose
       budgets lost their reference pin
   * - ``make check-stall``, ``make check-clock-tree``
     - printed a placement-parasitics timing summary before their figure
     - print only what they judge; the estimate stays in the report file,
       marked as one that the check does not use
   * - Documents
     - review findings R4 and R5 without a severity; no worst paths in the
       run records; no total time for ``make signoff``
     - R4 and R5 rated high; the worst paths in the records of runs 011
       and 012; the total time of run 012

Sign-off
--------

Run 012 (``make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12`` on a
clean clone of ``e137d9a``, 15 cores and 47 GiB with a 24 GiB swap file)
gave SIGNOFF PASS with 29 checks passed, the record check among them,
which compares every main figure with run 011's. Setup ends at +2.9 ps at
SS and hold at +2.9 ps at FF, the static drop at 1.99%, and the port skew
at 32.6 ps. It took 2 h 46 min, 1 h 56 min of it in the detailed route,
which peaked at 45.4 GiB while the machine put 5.2 GiB in swap. The time depends on the
host: the same build has taken over four hours in the detailed route
alone on another host of the same kind.

The project's own checks on that build: reset, scan, SLVT share (10.6%),
stall register (+79.3 ps) and drop-in pass. The clock tree fails its own
targets as in release 1.0 (skew 184.5 ps, insertion 484.5 ps, at SS).

The views
---------

Build them as for release 1.0, from a clean checkout of the tag::

    make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12
    make handoff

On run 012's build the SDC views count their budgets from
``u_resolve.g_lane[6].results_q[44]$_DFF_P_/CLK`` (functional mode) and
``u_feature.feat_rows_written[2]$_SDFFE_PP0P_/CLK`` (shift mode). Each
lies within 0.7 ps of the registers that sign-off counts from at SS and
at FF, and the drop-in check found the port slacks within 0.70 ps of the
project's constraints in every mode and corner. The integration notes
(``doc/integration.rst``) say what the views are for.

Open items
----------

The project's own clock-tree targets stay open, with the figures and
cause given in the release 1.0 note. Detailed routing needs about 45 GiB
at 12 threads, so give the machine swap space or fewer threads.
