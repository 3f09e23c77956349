Test plan
=========

The testbench (``tb/londrina_nsr_tb.sv``) drives the ingress and history
streams of one ``londrina_nsr`` from vectors that ``model/gen_cases.py``
writes with the reference model into ``tests/cases/``, one folder for each
run. It compares every output beat with the model's, bit for bit, and
checks the port rules of the interface specification in every cycle. The
runs are the ``plusargs`` entries of ``design.json``. You run them through
the sign-off command with ``make bench``, and ``make function`` adds
coverage and mutants.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 50

   * - Run
     - Traffic
   * - ``workload``
     - One tile of 16 rows with ``out_ready`` high. The run prints the
       ``FIGURE`` lines (``lanes``, ``row_cycles``, ``cycles``) and fails a
       rate above the goal of 334.56 cycles a segment.
   * - ``backpressure``
     - One tile of 16 rows with ``out_ready`` withheld on a random 30% of
       cycles (seed 3), gaps on 10% of input cycles and junk in bits 31:30
       of a fifth of the colors. The run prints the share of cycles with
       ``out_ready`` low up to the last output beat.
   * - ``reset_mid``
     - A reset of six cycles while beats flow on all three streams, which
       must fall inside an ingress packet, then two tiles without a new
       configuration and a reset pulse of one cycle during an output burst.
   * - ``reset_stalled``
     - A reset with ``out_ready`` low before, during and after it while a
       beat is offered, and a reset during a stall with ready released
       inside it.
   * - ``ready_toggle``
     - ``out_ready`` toggling every cycle over eight rows.
   * - ``config``
     - Every destination and broadcast group, ignored destinations,
       addresses and packet kinds, repeated writes, shifts above 23.
   * - ``config_in_tile``
     - Configuration packets inside an open tile, dropped whole, and one
       between tiles, applied after the drain.
   * - ``edges``
     - Motions of plus and minus 112 and beyond on the halo columns and the
       first and last rows, a tile of one row, noise history, saturating
       layers, kernels that are all zero or all 255, and sample rows of 1,
       17, 25 and 32 beats, one of them the last row of its tile with a
       configuration packet and another tile behind it.
   * - ``ready_wait``
     - ``out_ready`` low for 2,000 cycles from reset and again in mid-tile.
       Both input buffers must fill.
   * - ``stall_every``
     - ``out_ready`` low on one cycle in every two or three, with the period
       and phase changed every 40 cycles.
   * - ``hist_order``
     - History sent far ahead of the sample rows until the fill stops, then
       held back behind them.

Every run fails on a beat that differs from the model, a beat lost or
added, an offered beat that changes or is withdrawn before it is taken, an
unknown ``in_ready``, ``hist_ready`` or ``out_valid``, a ready or valid
that is not low in reset or not as specified in the first cycle after it,
a stream not taken whole, and on either watchdog.

Reset inside a packet
---------------------

``reset_mid`` prints where each of its resets cut the streams: the ingress
packet (its number in the phase, kind and length) with the beats of it
taken, and the history row with its beats taken. Before the mid-traffic
reset the run waits until the next ingress beat is a payload beat with at
least four more of its packet to come, because up to two beats are still
taken while the reset reaches the ingress and a random seed moves the
traffic. That reset must fall inside a packet, so the run fails when it
falls between two. The one-cycle pulse is placed by the output burst and
only reported. It falls after the last ingress beat of its phase.

To see the check fail, run ``make bench-reset-boundary-bad``. It builds
the testbench with Verilator and runs ``reset_mid`` with
``+reset_on_boundary``, which holds the ingress at the next packet
boundary before the reset. The target passes only when the run fails with
the boundary message. The run's packet arithmetic reads the headers in
``in.hex``, so a reset between two packets is recognized for any packet
kind and length.

Surviving mutants
-----------------

The mutants check of ``make function`` draws 30 mutants and 20 control
mutants from the present RTL and leaves five survivors: 9, 14, 102, 103
and 108 (28 of 30 and 17 of 20 caught, one control mutant proved
equivalent and one set aside; the same draw in ``make function`` and in
run 015's sign-off). None of them has a test, because no sequence at the
ports tells it from the design. The reasons below follow from the RTL
alone.

``make survivor-probe`` builds ``tests/survivor_probe_tb.sv``, which wraps
the testbench and reads signals inside the design, runs every bench run
through it and prints the internal figures quoted below. In all eleven
runs each of its counters named below is 0, and bank 0 sees two reads
and no write during a reset (both in ``reset_mid``). It also prints
resolve's longest segment, 147 unstalled cycles from taking it, the
array's shortest gap between results, 328 cycles, and the cycles in which
results wait for resolve, none.

Mutant 9, ``rtl/nsr_clock_gate.sv`` line 10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pin of the gate of lane 10's layer-two pass 2 result register
(``u_conv_array.g_lane[10].u_lane.g_layer_two[2]``) is inverted. The
register then loads at the falling edge in the middle of its write cycle,
with the same enable and the same data, instead of at the rising edge
that ends it. Its only reader is resolve, which samples ``l2_data`` at the
edge of an ``l2_take``. The array starts layer two only after the previous
results have been taken or in the cycle of their take (``hold``,
``rtl/nsr_conv_array.sv`` line 239), and ``l2_valid`` stays low from then
until after the pass-8 write. The pass-2 write falls inside that stretch,
so no take sees the half cycle (``take_at_write`` 0).

Mutant 14, ``rtl/nsr_sram_256x128.sv`` line 27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

History bank 0 keeps its enable during the warp's reset. In the first
reset cycle the warp's address register and the fill can still request an
access, which the design blocks. A read puts data on the bank's output
where the design puts an unknown value. The pick registers may take it
during the reset, but the reset clears ``read_valid`` and ``pick_valid``,
and the next read reloads them before any result is valid. A write would
store a stale word, yet after a reset the history restarts from row 0 of
a new tile, the fill writes all 18 words of every row, and flow control
rules 1 and 2 let a warp read only rows written since the tile start. The
stale word is therefore rewritten before any read.

Mutants 102 and 108, ``rtl/nsr_resolve.sv`` line 376
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both invert the ``FETCH_SETUP`` match, 102 in the logic of
``slot17_q[0]`` and 108 in that of ``tap_row_q``.

In 102, ``slot17_q[0]`` follows ``slot17[0]`` in every state but
``FETCH_SETUP`` and holds there. It is read at one place, line 429, when a
row-start pixel moves on to its next column. Between the setup of a pixel
and that read, ``fetch_row_q``, ``fetch_first_q`` and ``fetch_last_q``,
the only inputs of ``slot17[0]``, do not change. They change at the push
that ends a pixel and at a tile start, which the ingress applies only when
the pipeline has drained and resolve is idle. The design and the mutant
therefore read the same slot (``slot_changed`` 0).

In 108, ``tap_row_q`` is cleared in ``FETCH_IDLE`` and ``FETCH_MOTION``
and held in ``FETCH_SETUP``, instead of cleared in ``FETCH_SETUP`` and
held elsewhere. ``FETCH_SETUP`` is entered from ``FETCH_IDLE`` or from the
push that ends a pixel, which always follows ``FETCH_MOTION``, so
``tap_row_q`` is 0 on entry to ``FETCH_COLOR`` in both. It differs only in
``FETCH_MOTION`` and the final push, where its one reader, ``ret_row_q``
at the motion read, is unused because the staging registers ignore motion
returns.

Mutant 103, ``rtl/nsr_resolve.sv`` line 589
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``norm_free`` loses its ``~norm_busy_q`` term. ``norm_free`` is used only
together with ``acc_done_q``, and the two are never high at once. After
the normalizer takes a pixel in cycle ``T`` it is busy from ``T + 1`` to
``T + 9`` and hands over in ``T + 10``. The next pixel's first tap issues
at least two cycles after the previous pixel's last, one cycle for the
window push, while ``acc_done_q`` rises four cycles after that last tap,
so at most two taps of the next pixel precede it. The filter is held until
``T``, and the remaining seven or more taps and the three pipeline stages
bring the next ``acc_done_q`` to ``T + 10`` at the earliest, when
``hn_valid_q`` blocks the take in both. The stall holds all of these
registers alike (``done_while_busy`` 0).
