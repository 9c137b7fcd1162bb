Integration notes
=================

``scrx_top`` is a hard macro of 525.312 by 328.32 um that holds four copies of the ``scrx_band`` partition and the
top's own logic. This section is for you if you place it in the hub DSP. It gives what the chip around the slice
must provide, what the slice does at its pins, and where each view comes from. The ports and registers themselves
are specified in :doc:`interface`. The figures are those of the build of release 1.2 (run r8, see :doc:`release`)
unless a section names another run. Sign-off says SIGNOFF PASS at both levels on that build, and the open items at
the end say what sign-off samples or leaves out, each with its figure.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - west edge, M4, y = 2.16 um
     - 1.35 GHz (740.7 ps)
     - 100 MHz
     - the bands, the spine and the frequency loop
   * - ``pclk``
     - west edge, M4, y = 2.928 um
     - up to 100 MHz
     - 100 MHz
     - the APB slave alone

The two clocks have no phase relation, and every path between them passes a synchronizer or a held bus. Both
enter at the south-west corner beside ``rst_n`` and ``presetn``, and the slice's own trees distribute them.

The port budgets do not count from the ``clk`` pin. The sample and symbol pins are timed against a register whose
clock arrives at the mean clock arrival of the top's registers, which lies 544.0 ps after the ``clk`` pin at SS and
320.5 ps at FF (run r8). Sign-off holds every port register within 37.0 ps of that mean, and the widest offset was
12.9 ps (run r8). The budgets therefore assume that the front end's launch registers and the FEC's capture
registers are clocked at the same time as the slice's port registers. You must build the hub's tree so that the
front end's and the FEC's clocks arrive with the same latency as the slice's port registers. The 300 ps of input
delay and the 335 ps of output delay hold only when the two arrive together. The flat timing of the whole
die, with the bands' netlists and parasitics in place of their timing models, put the mean clock arrival of the port
registers alone at 577.8 ps at SS and 338.9 ps at FF, with every port register within 9.5 ps and 6.7 ps of it
(run r8). That is the arrival to balance against when you time the hub flat.

The Liberty views carry the slice's insertion delay on the clock pins (``min_clock_tree_path`` and
``max_clock_tree_path``), and leave the source latency to your tree.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each may be asserted at any time, with or
without the other, and each enters a two-stage synchronizer in its own domain, so it is asserted and released on an
edge of its own clock. ``rst_n`` must stay low for at least 4 ``clk`` cycles and ``presetn`` for at least 3
``pclk`` cycles, so that the reset reaches the logic while the pin is still low. After a shorter ``presetn`` pulse
from an unknown state, ``apb_pready`` can still show its old value at the first ``pclk`` edge after the release.
The slice needs no order between the two resets, and a reset of one domain leaves the other working.

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk`` edges after the pin changes
   * - top's ``clk`` logic in reset, ``symK_valid`` low
     - 3 after ``rst_n`` falls
   * - ``symK_data`` and ``symK_index`` zero
     - 7 after ``rst_n`` falls, until the first symbol after the reset
   * - top's ``clk`` logic leaves reset
     - 2 after ``rst_n`` rises
   * - bands leave reset
     - 3 after ``rst_n`` rises
   * - first sample taken from the pins
     - the one that edge 27 after ``rst_n`` rises captures
   * - both top SRAMs initialized, reports accepted, ``STATUS`` ready
     - 130 after ``rst_n`` rises

After ``rst_n`` is released the top writes zeros into its loop-state and error-power SRAMs, one address a cycle
for 128 cycles. Meanwhile the bands already take samples, but their error reports are dropped, so the frequency
loops hold. Every APB access ends with ``apb_pslverr`` and writes nothing until the initialization is done. Read
``STATUS`` until an access ends without ``apb_pslverr``, and only then configure the map and the loop.

After ``presetn`` is released the slave holds ``apb_pready`` low for 8 ``pclk`` cycles, and then until the
acknowledge from ``clk`` is low, so an access started in that time waits and is then carried out. What each reset
alone does is specified in :doc:`interface/top`.

Data path
---------

The sample and symbol pins are on the south edge on M5 in the spine's bit-interleaved order. The slice takes samples
with 300 ps of input delay and drives symbols with 335 ps of output delay, both counted from the mean clock arrival
above. There is no back-pressure in either direction: samples are taken in every cycle in which their valid is 1,
and the FEC must accept a symbol in every cycle in which its valid is 1. Each band yields 16 symbols per 20 cycles at
full input rate. Set the front end's gain so that each band's input keeps to the input limit of the specification
(Polyphase filter bank, Neighbouring subcarriers).

A band needs 160 valid samples to fill a half of its corner turn, and the filter bank's history takes the first 120
samples after a reset. The first symbols therefore leave a few hundred cycles after traffic starts. At the reset
configuration a subcarrier at -6 dB makes rare wrong decisions, most of them before round 192, at the rates of
the specification (Equalizer lane, Operating range), so the FEC gets its soft values with that error floor.

Software
--------

After initialization, write each subcarrier's remote into the map, and set the equalizer and loop gains in ``CONFIG``
and ``LOOP`` if the reset values do not suit your link. Map a subcarrier that carries no signal to a remote that no
used subcarrier has, because its reports still move that remote's loop. The frequency loop scales its gain by the
number of subcarriers on a remote, so one setting serves every remote. Error power accumulates per subcarrier until
you clear it.

No settling time of the frequency loop is promised. At the reset gains the reference model's loop update brings a
remote's increment within 10% of a 100 kHz step in its laser offset after 31 or 32 rounds of 160 cycles when the
remote's subcarrier count is a power of two, and after up to 62 rounds for other counts, because the loop divides by
the count rounded up to a power of two. These figures apply the update once a round for every subcarrier on the
remote, with a report equal to the residual offset that the increment leaves in that round. The lane's carrier
recovery delays the reports, so the increment settles later in the receiver.

Supplies
--------

The slice is fed from a fine-pitch area array of 360 bumps with 16 um pads at a 21.6 um pitch, 24 columns by 15 rows
centred on the die, with VDD and VSS alternating like a chessboard (180 of each). The first VDD bump stands at
(13.39, 15.12) um. Each bump lands on the M9 straps of its own net under its pad. The floorplan derives the array
(Floorplan, supply bumps).

The top's mesh is VDD and VSS straps of 1.6 um at a 7.2 um pitch, upright on M9 and across on M8. Both layers carry
power only. The abstract gives the M9 straps and the M8 straps as the ``VDD`` and ``VSS`` pins, so you may join the
mesh on either layer. Below M8 the top's M7 straps reach the bands' M6 supply pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Power on the ``workload`` run, TT
     - Static drop budget
     - Drop measured
     - Run
   * - ``scrx_band``, each copy
     - 158.7 mW (226.7 mA)
     - 1.0%
     - 0.65% on VDD, 0.65% on VSS (sign-off)
     - r8
   * - ``scrx_top`` with its four bands
     - 665.7 mW, 30.9 mW of it the top's own
     - 2.0%
     - 1.40% on VDD, 1.48% on VSS (sign-off), at the frequency loop's SRAM in the strip; the bands' load alone
       drops at most 0.34% at their pins (drop split)
     - r8

The ``workload`` run drives every band with continuous input. The drop budget of 3% per rail is split as 2.0% in the
top and 1.0% in each band. The top's figures take the bumps as ideal supplies, and the band's its own supply pins, so
the drop in the package and in your supply up to the bumps comes on top of them.

Scan
----

Full scan has 36 chains, all shifted at 100 MHz. Every scan pin stands on the north edge on M7, centred at a 1.28 um
pitch, with ``scan_en`` first at x = 215.04 um, then ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops in each
   * - 0 to 31, eight in each band
     - ``scan_in[8K+7:8K]``, ``scan_out[8K+7:8K]`` for band ``K``
     - ``clk``
     - 2,376
   * - 32, 33, 34, the top's ``clk`` logic
     - ``scan_in[34:32]``, ``scan_out[34:32]``
     - ``clk``
     - 1,022, 1,021, 1,022
   * - 35, the APB slave
     - ``scan_in[35]``, ``scan_out[35]``
     - ``pclk``
     - 84

The lengths are those that the scan check traced and shifted on the routed layouts (runs r3 to r8). Chain 35 runs on ``pclk`` and holds
nothing else, so shift it with ``pclk`` and time its ports against ``pclk``. Every other chain and ``scan_en`` are
timed against ``clk``. The constraints give each scan port 4 ns of input or output delay, 40% of the shift period.

Hold ``scan_en`` at 0 in functional operation. At 1 it selects the scan input of every flip-flop and holds every
lane clock gate open. Scan capture is not a mode of this release, so only shift is timed. The chains invert at every
stage, because ASAP7's scan flip-flops have only an inverted output.

SRAM release
------------

The slice is built on a release derived from the installed ASAP7 platform of OpenROAD-flow-scripts without the
single-port 64x256 shape (``fakeram7_64x256``). ``scripts/derive_release.py`` copies the platform to
``build/release/asap7``, removes that shape's LEF, Liberty and Verilog views and its entry in ``ram/cva6.cfg``, and
writes what it removed to ``build/release/withdrawn.txt``. It imports ``scripts/check_withdrawn.py``, which then
finds no view of the shape in the release. ``make release`` runs it, and the flow reads no other SRAM views.

.. list-table::
   :header-rows: 1

   * - Shape
     - Size (um)
     - In each band
     - In the top
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 6 (context store)
     - 0
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4 (corner turn)
     - 2 (loop state, error power)

The slice therefore holds 42 SRAM macros. Their Liberty views are typical only, and the constraints derate their
cells by 10%. The release has no layout of either shape, so both are empty cells in the GDS. Before tape-out you must
merge the SRAM layouts under the same cell names.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from a routed build. It never runs the flow. It stops and
names each missing result when a level is not routed, and it stops when the band's views in
``build/views/scrx_band/`` are not those of the routed band. Route both levels with ``make flow`` first. To write the
views of another routed build, name its folders with ``HANDOFF_BAND`` and ``HANDOFF_TOP`` (each holding the level's
``6_final.*``) and ``HANDOFF_VIEWS`` (the band's views that the top was built on). On the layouts of run r3 the
target took 88 s (run h1). The views of release 1.0, with their sizes and digests, are listed in :doc:`release`.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scrx_top/scrx_top.gds``
     - the top with the four bands merged, as the flow streamed it
   * - ``scrx_top/scrx_top.lef``
     - abstract with every signal pin on its edge, M1 to M7 blocked over the whole die but for one spacing beside
       each pin, and the M8 and M9 straps as the supply pins
   * - ``scrx_top/scrx_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model at each corner, each written in a session with only that corner's libraries and the band's view
       of the same corner, from the ``func`` constraints without their driving cells
   * - ``scrx_top/scrx_top_shift_SS.lib``, ``_shift_TT.lib``, ``_shift_FF.lib``
     - ``shift`` timing model at each corner, written in the same way from the ``shift`` constraints on the band's
       ``shift`` model of the same corner, with ``scan_en`` left free so that it keeps its arcs
   * - ``scrx_top/scrx_top.v``
     - routed netlist, the bands as macros
   * - ``scrx_top/scrx_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics, one file for each corner
   * - ``scrx_top/scrx_top_func.sdc``, ``scrx_top_shift.sdc``
     - constraints of each mode, read behind the clock tree with the mode set as sign-off sets it
   * - ``scrx_band/``
     - the same files of the band. The GDS, abstract, netlist and ``func`` timing models are the band's views that
       the top was built on. The constraints and the ``shift`` timing models are written from the routed band in
       the same way as the top's
   * - ``pin_order/top_south.txt``, ``band_spine.txt``
     - the south pin order of the top and the spine order of a band's pins, generated from the spine's interface
       definition (Top ports and spine, Spine pin order)
   * - ``release/``
     - the release script and the check that it imports, the record of what the release removed, and
       ``sram_shapes.tsv``, every SRAM shape of the release with its size, its views and its instances in each level
   * - ``manifest.tsv``
     - every file with its size and sha256

The constraint files stand alone. Each names the reference register of the port budgets, which sign-off's helper
chose with all three corners loaded, and each driving cell names no library, so the file serves every corner. The
kit's extraction rules hold one process corner, so the three SPEF files of a level are the same extraction under
each corner's name.

Use the ``func`` timing models for functional timing and the ``shift`` models to time the scan chains. The
top's ``func`` models have no arcs on ``scan_in`` and ``scan_en``, because ``func`` cuts the scan inputs and holds
``scan_en`` at 0, and the band's have none on ``scan_en``. In the ``shift`` models every scan input and ``scan_en``
has setup and hold arcs, and every scan output a clock-to-output arc, against the clock of its chain (``pclk`` for
chain 35, ``clk`` for the others). The ``shift`` constraints hold ``scan_en`` at 1, which would leave it without
arcs, so the models are written without that case analysis. At the top ``scan_en`` also has arcs to ``pclk``,
because it reaches chain 35.

The target ends with ``scripts/check_handoff.py``, which holds each view against the netlists and the layouts
(Layout, scan and reset checks, hand-off views). ``make check-handoff`` runs the check again and then on a copy that
lacks a pin, a manifest row and the band's ``shift`` model at FF, and whose top ``shift`` model at SS has lost its
scan arcs, where it must fail.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - DRC of both levels ran on a sample of windows.
     - band 73 of 364 in each of three draws, top 350 of 1,749; together they cover 75.3% of the band
     - r8
   * - Sign-off's ``rtl`` check rests part of the band on random runs.
     - 1,843 of 58,162 compare points (no difference in 64 runs of 20,000 cycles)
     - r8
   * - The SRAM cells in both GDS files are empty.
     - 42 macros of 2 shapes
     - h1
