Layout, scan and reset checks
=============================

The sign-off command does not trace scan chains, does not simulate the design from an unknown state, and does not
measure the chip-level floorplan targets or place the supply bumps, it times each level
alone, it does not split the top's drop between the top's own load and the bands', and it does not hold a block's
timing model or abstract to its layout. Seven scripts cover these. Each prints one line per check as it runs,
ends with a line such as ``19 passed, 0 failed``, and exits with 1 on any failure. A missing input, database or tool
is a failure too, never a pass. Their outputs go to ``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - What it checks
   * - ``scripts/scan_flush.py``
     - Every scan chain of a placed or routed level shifts a random stream from ``scan_in`` to ``scan_out``, with
       the length and polarity traced in the netlist.
   * - ``scripts/reset_fourstate.py``
     - No control output of the RTL is unknown once reset has acted, starting from an all-X state.
   * - ``scripts/check_targets.py``
     - The top's outline and long edge, the channels between the bands, the chip's SRAM count and its SLVT share.
   * - ``scripts/bump_sources.py``
     - The supply bumps in the top's sign-off configuration land on the routed top's M9 straps of their own net.
   * - ``scripts/flat_timing.py``
     - The whole die, timed flat across the hierarchy in both modes at SS and FF, has no negative slack, and the
       top's port registers sit within the skew rule of their mean clock arrival.
   * - ``scripts/ir_spread.py``
     - The top's static drop with each band's current spread over the band's M6 supply pins, added to the drop of
       the top's own load, stays within the top's 2.0% budget (a cross-check of sign-off's drop check).
   * - ``scripts/check_handoff.py``
     - Every view that ``make handoff`` writes agrees with the netlists, the layouts and the other views.
   * - ``flow/strap_check.tcl``
     - No supply via of either level lands within 0.3 um of a macro's signal pin (run by the flow after the grid).
   * - ``scripts/drc_coverage.py``
     - Not a check: it measures the share of the band that sign-off's sampled DRC windows have covered.

Scan shift simulation
---------------------

The flow swaps every flip-flop for an ASAP7 scan flip-flop and stitches the chains by location. A band has 8 chains
on ``scan_in[7:0]`` and ``scan_out[7:0]``. The top has 4 chains of its own on bits 35 to 32 and passes bits
``8K+7`` to ``8K`` to band ``K``. ``SDFHx*`` has only a ``QN`` output, so each flop inverts the stream. Timing
repair after stitching can also put buffers and inverters on a chain, so the polarity of a chain is the parity of
its flops and inverters together.

The script takes the latest database of the level in ``build/flow/<level>/results/asap7/<level>/base/`` (the first
of ``6_final``, ``5_3_fillcell``, ``5_2_route``, ``5_1_grt``, ``4_cts`` and ``3_place`` that exists), or the one
that you name with ``--stage``, ``--db`` or ``--netlist``. The flow's databases have a newer schema than OpenROAD
reads, so ``tools/layout_tcl.sh`` opens them in the layout tool and ``scripts/export_layout.tcl`` writes the netlist.
At the top the script also writes the band's netlist in the same way (``--band-stage``, ``--band-db`` or
``--band-netlist``), so that chains 0 to 31 run through all four bands. With ``--band-stub`` a stand-in band joins
each scan input to its scan output instead, which checks only the top's wiring of those chains and builds in a
minute.

The script then works in three steps:

1. It follows each chain back from ``scan_out`` through buffers, inverters (clock inverters included) and scan
   flip-flops (``QN`` to ``SI``) to ``scan_in``, and counts its flops and inversions. At the top it continues
   through each band from its ``scan_out`` to its ``scan_in`` with the band's own trace. Every scan flop of the
   level must lie on a chain.
2. It builds a shift bench in Verilator from the netlist, the kit's combinational cell models for all three
   thresholds, its own models of the flops, latches and clock gates (the kit's models of these use UDP tables that
   Verilator cannot read), and the SRAM models in ``rtl/macros/``. The bench holds ``scan_en`` at 1, runs ``clk``
   and ``pclk`` in phase at the 100 MHz shift clock, and drives every ``scan_in`` bit from a fixed pseudo-random
   stream for the longest chain plus 320 cycles.
3. For each chain it finds the delay and polarity with which ``scan_out`` repeats ``scan_in`` over the last 256
   cycles. The chain passes when both equal the traced length and polarity.

The cell models have no delays, so the simulation shows that every chain is connected, ordered and enabled, and that
the clock gates pass the shift clock. Shift timing itself is the sign-off command's, in its ``shift`` mode.

Run it for each level::

    python3 scripts/scan_flush.py --level scrx_band
    python3 scripts/scan_flush.py --level scrx_top

The build uses 3 threads unless you give ``--threads``. A band takes 7 to 9 minutes and the top with its four bands
20 to 30, almost all of it in Verilator's own conversion of the netlist, which runs on one thread. The top with
``--band-stub`` takes under a minute.

Results
~~~~~~~

The runs below read the routed databases of both levels (``6_final.odb``), copied from the flow's results so that
the band and the top came from one state of the flow.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Level
     - Database
     - Chains as shifted
   * - ``scrx_band``
     - ``6_final.odb`` of the band
     - 0 to 7: 2,376 flops each, same polarity. All 19,008 scan flops lie on a chain. 19 passed in 9 minutes
       with 2 threads.
   * - ``scrx_top``
     - ``6_final.odb`` of the top, with the band's ``6_final.odb`` in every band
     - 32 to 34: 1,022, 1,021 and 1,022 flops on ``clk``, 35: 84 flops on ``pclk``. 0 to 31: 2,376 flops each
       through the bands. Chain 33 inverts, every other chain keeps its polarity. All 3,149 scan flops of the top
       lie on its chains. 84 passed in 28 minutes with 2 threads.

Four-state reset simulation
---------------------------

Every flip-flop has a synchronous reset or none, and the bands' lanes are clock-gated, so a register that misses its
reset stays unknown in a four-state simulation where a two-state one would hide it. The script builds a testbench for
``scrx_band`` or ``scrx_top`` from the level's port list, with the file list of ``designs/<level>.json``, the SRAM
models in ``rtl/macros/`` and the clock gate model ``tb/cells/ICGx1_ASAP7_75t_R.sv``. It runs the simulator through
``tools/fourstate.sh``.

Every register starts unknown, and every input other than the clocks is 0. ``clk`` runs at the period of the design
description and ``pclk`` at 10 ns. The bench runs as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``clk`` cycles
     - Stimulus
   * - 0 to 9
     - ``rst_n`` low. ``presetn`` is low for the first 3 ``pclk`` cycles.
   * - 10 to 409
     - Idle, which covers the context store's and the top's SRAM initialization.
   * - 410 to 2009
     - A sample in every cycle on every sample port, from a known pseudo-random stream.
   * - ``pclk`` cycle 39
     - At the top, one APB read of address 0 once initialization has ended.

The control outputs are every output whose name holds ``valid``, ``index``, ``pready`` or ``pslverr``. Each is
sampled on the falling edge of its clock (``pclk`` for the APB outputs) from the release of its reset to the end of
the run, and each unknown or high-impedance bit fails it. The script also fails the run when no control output was
unknown before reset acted, because the simulation would then prove nothing.

Run it for each level::

    python3 scripts/reset_fourstate.py --level scrx_band
    python3 scripts/reset_fourstate.py --level scrx_top

Use ``--replace RTL=COPY`` to simulate a changed copy of one design file, and ``--reset-cycles``,
``--idle-cycles`` and ``--traffic-cycles`` to change the run.

Results
~~~~~~~

Both levels pass on the current RTL. Each run takes under a second.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Checks
     - Figures
   * - ``scrx_band``
     - 7 passed
     - ``sym_valid``, ``sym_index``, ``rpt_valid`` and ``rpt_index`` never unknown after reset. ``sym_valid`` is 1 in
       1,020 cycles and ``rpt_valid`` in 126.
   * - ``scrx_top``
     - 14 passed
     - ``symK_valid`` and ``symK_index`` of the four streams, ``apb_pready`` and ``apb_pslverr`` never unknown after
       reset. Each ``symK_valid`` is 1 in 1,017 cycles. The APB read ends at ``pclk`` cycle 39 without
       ``apb_pslverr``.

Chip targets
------------

``scripts/check_floorplan.py`` already holds each placed level to its own targets: the macros of the level (4
``fakeregfile_128x64`` and 6 ``fakeram7_128x64`` in a band, 2 ``fakeregfile_128x64`` and 4 bands in the top), the
level's SLVT share, the band's utilization, the pin sides and the south pin order of the top against
``build/flow/pin_order/top_south.txt``. ``scripts/check_targets.py`` covers only what needs both levels or the
outline:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - top outline
     - The die's long edge over its short edge is within 5% of 1.6.
   * - long edge south
     - The die is wider than it is tall.
   * - band abstract
     - The band's abstract, with which the top is placed, has the outline of the band's own layout.
   * - channels
     - Each pair of neighbouring bands is at most 12 um apart and does not overlap, measured with the abstract's
       outline.
   * - SRAM macros
     - The band's SRAMs times the number of bands, plus the top's own, are exactly 42.
   * - SLVT share
     - Over the whole chip (four times the band's cells and the top's own), SLVT cells are at most 25% of the
       standard cells. Taps, fillers and decaps are not counted.

By default both levels are read from their ``3_place.def``. Give ``--stage`` for another stage (a DEF is written
from the database where the flow wrote none), or ``--band-def``, ``--top-def`` and ``--band-lef`` for other
files::

    python3 scripts/check_targets.py
    python3 scripts/check_targets.py --stage 6_final

Results
~~~~~~~

The run below read the routed DEFs (``6_final.def``) of the build of the record r4, and the routed band's abstract
that the top was placed with.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Measured
     - Outcome
   * - top outline
     - 526.176 x 328.320 um, 1.603:1
     - pass
   * - long edge south
     - the width is the long edge
     - pass
   * - band abstract
     - 252.288 x 135.000 um, as the band layout
     - pass
   * - channels
     - 10.800 um east to west and north to south
     - pass
   * - SRAM macros
     - 4 bands of 10 and 2 in the top, 42 in all
     - pass
   * - SLVT share
     - 9,668 of 117,541 cells in a band and 2,101 of 16,683 in the top, 8.4% of 486,847
     - pass

The routed band's utilization is 62.5% in ``check_floorplan.py --routed`` (run r4), within a point of the 62% target.

Supply vias at macro pins
-------------------------

The M5 straps of each level's grid reach the SRAMs' M4 supply stripes through V4 vias wherever they cross a
macro. At a macro's pin edge the router's M4 wires leave the pins between the stripes' ends, and a via there can
stand closer to such a wire than M4.S.2 allows (40 nm). In run r3 every copy of the band had 27 such places at the
pin edge of its three lane 0 context banks, 37 nm from the wires. ``flow/strap_check.tcl`` runs after the grid is
built at both levels (the band's ``POST_PDN_TCL`` and the top's ``flow/scrx_top/pdn_end.tcl``). It reads every
supply via with an M4 landing from the database, and the signal pin boxes of every macro, and stops the flow with
``FLW-0908`` when a landing lies within ``STRAP_PIN_CLEARANCE`` (0.3 um) of a pin in both directions. It prints
one line with the number of vias, macros and pins it read, and stops with ``FLW-0907`` when the macros have no
signal pins. On the grid of the r3 band it finds 168 vias within 0.3 um, 84 of them at 37 nm, and stops. On the
routed r4 levels it finds none among 41,378 vias on M4 in the band and 39,356 in the top.

DRC coverage of the band
------------------------

Sign-off's DRC cuts the die into windows of about 10 um and runs the kit's deck on a draw of them: at least 36, or a
fifth of the die, favouring windows with more signal wire. Each ``--seed`` draws others. The band's fault of run r3
stood in windows that the band's own draw left out, and in every copy of the band. Further draws of the band, each
an ``--only drc`` run with its own ``--out``, and the top's draws over the four copies therefore count together.
``scripts/drc_coverage.py`` places each window of those runs from its cut (``drc/windowN.gds``, where the centre
of the small shapes falls in the window's tile), moves the top's windows into the band's frame for each copy, and
prints the share of the band's area that lies in some checked window::

    $PYTHON_EXE scripts/drc_coverage.py --band-def build/flow/scrx_band/final.def \
        --band build/signoff/scrx_band/drc build/signoff/drc_seed/band_s*/drc \
        --top build/signoff/scrx_top/drc --top-def build/flow/scrx_top/final.def

It fails when a folder holds no window cuts or a cut holds no small shapes. It measures and does not judge, so it
has no bad-input test: the markers are sign-off's. The runs that counted, and the shares, are in the run records
r4 and r5: seven draws of the band and the top's draw cover 84.7% of the band (run r5). In r3 the band's draw
covered 20.0% of the band, and with the top's draw over the four copies 58.6%.

Supply bumps
------------

Sign-off feeds the top's grid only at the points that its configuration lists, so the bumps of the floorplan
(Floorplan, top power grid) are written there as feed points. ``scripts/bump_sources.py`` reads the VDD and VSS
straps on M9 from the routed top's DEF, lays the bump array over the die, and puts a feed point every 2 um along
each strap of the bump's own net under its 16 um pad. A bump that covers no strap of its net is a failure. With
``--write`` the script rewrites the block between its markers in ``signoff/scrx_top.toml``, and without it the
script fails when the block differs from what the routed top gives::

    python3 scripts/bump_sources.py --def build/flow/scrx_top/final.def
    python3 scripts/bump_sources.py --def build/flow/scrx_top/final.def --write

``make check-bumps`` runs the first line in CI.

Drop under the bands' load
--------------------------

Sign-off's drop check loads each band with its whole current, 226.7 mA at the 158.7 mW of its own whole run, and
draws it at the centre of each rectangle of the band's supply pins, as its own files show. In the top's run of r4
the band's abstract drew each of its 25 across M6 pin straps of each supply as one rectangle. The current file
listed 575 V6 via arrays between those straps and the top's M7 straps inside ``u_band0``, carrying 226.8 mA
together, 8.5 to 10.0 mA for each strap, and on each strap the current entered at one node, in the band's centre
column (x 131.544 um for ``u_band0``), whose only resistors were the two M6 pieces of the strap towards the top's
nearest vias::

    M6,122.9240,107.2770,M6,131.5440,107.2770,2.488e-03
    M6,131.5440,107.2770,M6,133.7240,107.2770,6.350e-03

The voltage file gave that node as the band's terminal (``u_band0,VDD,M1,131.5440,107.2770,0.662131``), and the
check read its worst drop there: 5.41% on VDD and 5.34% on VSS in r4 (5.73% and 4.72% in r3). A band draws its
current through every via between its own M5 straps and those pin straps, 5.4 um apart along each strap. The
abstract now draws each pin strap as one rectangle for each such via (Floorplan, band, power grid), and on the same
routed top, whose DEF is the r4 file byte for byte, sign-off's check reads 1.43% on VDD and 1.49% on VSS (run r5),
with the worst node of both supplies at the frequency loop's SRAM in the top's strip (``u_freq.u_state.u_macro``)
and each band's terminal at most 2.14 mV (0.31%) from its rail on VDD and 1.73 mV on VSS::

    drop/VDD: 1.4274 % (at most 2), 9.99 mV at u_freq.u_state.u_macro (5.3, 19.104)
    drop/VSS: 1.4943 % (at most 2), 10.5 mV at u_freq.u_state.u_macro (5.3, 18.72)
    u_band0,VDD,M1,131.1030,108.6710,0.697859

The rows that had stood in ``signoff/pending`` as tool items are removed.

``scripts/ir_spread.py`` splits that drop by load, as a cross-check of sign-off's figure and for the integration
notes' drop budget: the drop of the top's own load from sign-off, and the drop of the bands' load spread over
their pins from the project's own network.

The script reads the routed top's DEF (its VDD and VSS wires and vias on M5 to M9), the band's abstract (its M6 pin
straps, placed at each band's origin), the band's whole sign-off report (its verdict must be PASS or OPEN, its power check must
have passed, and its power gives the current) and the feed points of the top's sign-off configuration (the bumps). It builds a resistor
network: every strap is split at the vias that touch it, each piece weighs the sheet resistance of its layer times
its length over its width, and each via array weighs one cut's resistance over its number of cuts. The sheet and
cut resistances are those that sign-off's drop check gives the kit's layers (0.463 ohm a square on M5, 0.38 on M6
and 0.401 on M7 to M9; 11.8 ohm a cut on V5, 8.2 on V6 and V7 and 6.3 on V8). The bands' pin straps keep their
metal's resistance. Each band's current is drawn along its pin straps of the supply, in proportion to their length,
and each feed point is an ideal supply. A conjugate-gradient solve with a diagonal preconditioner gives every
node's drop.

The top's cells are not in the network. Sign-off's drop check of the same routed top with each band at 1 nW
(``signoff/scrx_top_own_load.toml``, the least power that the check takes for a macro) gives the drop of the top's
own load, and the make target runs it first. The network is linear, so the two loads' drops add node by node, and
the sum of the two worst drops bounds the drop under both. The script fails when that sum exceeds 2.0%, and on a
missing or unread input, an own-load report that judged another DEF, a band report whose power check did not pass
(whatever its verdict, since a release run says FAIL on any open item), a via or feed
point that lands on no strap of its net, a loaded strap that no via joins, loaded nodes that reach no feed point, a
solve that does not converge in 50,000 iterations, or a drawn current that differs from the bands' total::

    make check-ir-spread

It runs after ``make signoff``, since it needs the band's whole run, and not in CI. With ``--point`` the script
loads each band as sign-off did while each pin strap was one rectangle, with an equal share at the node of each
across pin strap in the band's centre column. On the r4 top that gives 42.2 mV on VDD at ``u_band0`` and 41.3 mV on
VSS at ``u_band1`` and ``u_band3``, where sign-off read 37.9 mV and 37.4 mV on the same top with the top's own load
added (run r4). The two solvers agree within about a tenth.

Results
~~~~~~~

On the r4 build ``make check-ir-spread`` stops before the solve, because the band's whole run of r4 says FAIL (its
``rtl`` item, now a tool item). The script was run by hand on the same top with the band's power from its r3 run,
158.7 mW, which says PASS (r4's band reads 158.6 mW):

.. list-table::
   :header-rows: 1

   * - Supply
     - Bands' load, spread
     - Own load (sign-off, r4)
     - Sum
     - Budget
   * - VDD
     - 2.41 mV, 0.344%
     - 1.42%
     - 1.77%
     - 2.0%
   * - VSS
     - 2.19 mV, 0.312%
     - 1.49%
     - 1.81%
     - 2.0%

On ``tests/checks/corner_bumps_top.toml``, which feeds each supply at one point in the die's south-west corner, the
bands' load drops 3,646 mV on VDD and 2,774 mV on VSS, and the script exits with 1.

Flat timing
-----------

Sign-off times the top with the band's timing models, so paths inside a band are left out there, and each band is
timed alone with ideal port budgets. ``scripts/flat_timing.py`` times the whole die as one design. Each session
reads the corner's libraries, links the top's and the band's final netlists from the two whole sign-off runs
(``build/signoff/<level>/layout/final.v``), reads the top's parasitics and the band's once for each of the four
copies (``read_spef -path``), and reads the top's constraints with the clock tree built. The band's own constraints
are not read, because the top's clocks reach its registers through its ports. The four sessions (func and shift,
at SS and FF) each load one corner alone, and run two at a time in ``scripts/flat_timing.tcl``.

The port budgets count from the mean clock arrival at the top's own registers, which the top's sign-off finds with
the band as a macro. Flat, the band's 76,000 registers would join that mean and move every budget by up to 80 ps,
so the script leaves them out while the constraints are read.

A session fails on negative setup or hold slack, a missing input, an unparsed line in its summary or constraint
check, a crash, a time-out, an unclocked register pin inside a band, or a driver with loads and no parasitics. It
also finds the top's port registers from the timed paths (the registers that ``smp*`` reaches in one stage and
those that drive ``sym*``) and fails when one of them sits further from their mean clock arrival than 5% of the
period or 30 ps, whichever is larger. The arrival is the late arrival of the rising edge at each clock pin, so the
mean insertion delay is reported with it. Outputs go to ``build/flat/``::

    make flat-timing
    make flat-timing FLAT_TIMING_ARGS='--band DIR --top DIR'

The run below read the band's whole run (SIGNOFF PASS) and the top's last run of the record r2, 482,698 cells in
all. Each session took under a minute and 2.3 GB. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Port registers: insertion min, mean, max
     - Port-register skew (limit)
   * - func, SS
     - +14.9
     - +21.9
     - 497.4, 510.1, 523.9
     - 13.8 (37.0)
   * - func, FF
     - +215.2
     - +6.5
     - 284.6, 294.0, 304.6
     - 10.6 (37.0)
   * - shift, SS
     - +4,952.6
     - +21.9
     - as in func
     - 13.8 (500)
   * - shift, FF
     - +5,437.1
     - +6.5
     - as in func
     - 10.6 (500)

No setup or hold endpoint fails, TNS is 0 everywhere, and no register pin is unclocked. The worst setup path lies
inside every band, in the filter bank's FFT rotation, as in the band's own run (+15.1 ps there). The worst hold path
lies in the top's loop pipeline, +6.5 ps at FF against +6.6 ps in the top's own run. Paths into a band have at least +105.3 ps of setup and +23.8 ps of hold, and paths
out of a band +46.4 ps and +65.7 ps. Hold inside a band reads the same flat as alone (+9.0 ps at FF), so the 4 to
6 ps that flat timing can cost a block did not appear here. The 47 unconstrained endpoints in func are the scan
inputs of the 36 chains (false in func), the reset synchronizers' first stages and 9 unread APB inputs.

Hand-off views
--------------

``make handoff`` ends with ``scripts/check_handoff.py build/handoff``, and ``make check-handoff`` runs it alone.
Each line holds one view to another source:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Held against
   * - manifest
     - the folder, file by file, with each size and sha256, and the list of views that a hand-off must hold
   * - abstracts
     - the netlist's ports and their directions, the GDS boundary (layer 235), the supply layers of each level (M8
       and M9 at the top, M6 at the band), and blocks on M1 to M7 (M1 to M5 at the band) that leave open only
       strips of at most 1 um at the edges and cover no pin
   * - pin openings
     - the GDS: the metal of each pin's layer inside the opening that the abstract leaves beside the pin must all
       touch the pin, so that no other net lies where the parent may route
   * - pin order
     - the generated south order of the top and spine order of the band, against the pins' positions in the
       abstracts
   * - timing models
     - the presence of each mode's model at each corner, the netlist's ports, the library name and nominal voltage
       of each corner, arcs to a clock on every port but those that the constraints cut or hold, the clock tree
       paths on the clocks, and a clock-to-output that falls from SS to TT to FF, which fails when a view took
       another corner's libraries. In the ``shift`` models every scan input and ``scan_en`` must have setup and
       hold arcs and every scan output a clock-to-output arc, each against the clock of its chain
   * - constraints
     - the clock period and the value of ``scan_en`` in each mode, a driving cell without a library on every input,
       no ``source`` of the sign-off helper, and every port and reference register found in the netlist
   * - parasitics, netlists
     - the design name of each SPEF, the module of each netlist and the four bands in the top's
   * - GDS
     - the top cell's name, four ``scrx_band`` instances in the top's GDS whose cell equals the band's own GDS in
       shapes and instances, and no empty cell but the release's SRAM shapes
   * - release
     - the SRAM shapes that the netlists use are listed, and the withdrawn shape is absent and recorded as removed

The check reads the GDS files with KLayout's Python module, so ``HANDOFF_PYTHON`` (``$PYTHON_EXE`` where it is
set) must have it. It prints one line for each item, ends with ``N passed, M failed`` and exits with 1 on any
failure. Findings that stand in the delivered views are listed in ``KNOWN`` at the head of the script with their
cause, and the item fails if one of them is no longer found. The list is empty since run r4. Before, the band's
abstract left 0.072 um open beside its pins, and at ``rpt_frequency[1]`` and ``rpt_frequency[4]`` the M5 jogs of
``sym_index[0]`` and ``sym_data[26]`` stood 0.024 um from the pin inside that opening. Both abstracts now open one
spacing of the layer (0.024 um), and their openings hold no other net's metal.

On the views of run r3 the check passed 72 items in 28 s (run h1).

Failures on bad inputs
----------------------

Each check was seen to fail on an input that breaks it. The inputs are kept in ``tests/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Script
     - Bad input
     - Outcome
   * - ``scan_flush.py``
     - The top's netlist with one scan flop's ``SI`` joined to its ``D`` net, written by
       ``tests/checks/break_chain.py``
     - chain 32 traced to an ``OAI22x1`` output after 996 flops, 26 scan flops off every chain, and no delay at
       which ``scan_out[32]`` follows ``scan_in[32]``: 72 passed, 3 failed
   * - ``reset_fourstate.py``
     - ``tests/checks/band_merge_valid_no_reset.sv``, a copy of ``band_merge`` whose ``out_valid`` has no reset,
       in place of ``rtl/band/band_merge.sv`` at the band
     - ``sym_valid`` and ``rpt_valid`` unknown for 2 samples from ``clk`` cycle 11: 5 passed, 2 failed
   * - ``check_targets.py``
     - ``tests/checks/bad_top_floorplan.def`` (square die, 20 um channels, one top SRAM),
       ``bad_band_cells.def`` (9 SRAMs, half the cells SLVT) and ``bad_band_abstract.lef`` (outline unlike the
       band's)
     - every check fails but the count of measured channels: 1 passed, 9 failed
   * - ``bump_sources.py``
     - ``tests/checks/sparse_mesh_top.def``, the top's die with the first routed mesh of M9 straps at a 43.2 um
       pitch
     - the VSS bump at (34.99, 15.12) covers no VSS strap, exit 1
   * - ``flat_timing.py``
     - ``tests/checks/flat_timing_bad.sdc``, the top's constraints with 300 ps of setup uncertainty on ``clk``
     - func at SS: setup WNS -263.1 ps on 60,567 endpoints, exit 1
   * - ``flat_timing.py``
     - ``tests/checks/port_skew_bad.sdc``, the top's constraints with 100 ps more on the clock leaf of the first
       sample register
     - func at SS: the port registers lie up to 61.2 ps from their mean arrival of 509.7 ps (limit 37.0 ps), and
       one hold miss of -8.0 ps, exit 1
   * - ``ir_spread.py``
     - ``tests/checks/corner_bumps_top.toml``, one feed point of each supply in the die's south-west corner
     - the bands' load drops 3,205 mV on VDD and 2,851 mV on VSS, against 2.0% with the own load, exit 1
   * - ``ir_spread.py``
     - ``tests/checks/band_report_power_fail.json``, a band report whose power check failed
     - the band's sign-off report has no passed power check, exit 1
   * - ``check_handoff.py``
     - a hard-linked copy of ``build/handoff`` whose top abstract lacks the ``rst_n`` pin, whose manifest lacks
       the row of ``scrx_band_TT.lib``, which lacks ``scrx_band_shift_FF.lib``, and whose
       ``scrx_top_shift_SS.lib`` has no timing groups on its scan pins, made by ``make check-handoff``
     - the manifest misses a view, lists the folder wrongly and has wrong digests, the abstract's pins differ
       from the netlist in ``rst_n``, the band's ``shift`` model at FF is missing, and the top's ``shift`` model
       at SS has no arcs on its 73 scan ports: 97 passed, 9 failed on the layouts of run r6

To repeat the first and the last::

    python3 scripts/scan_flush.py --level scrx_top --stage 6_final --band-stub --out build/checks/scan_ok
    python3 tests/checks/break_chain.py build/checks/scan_ok/scrx_top/scrx_top.v build/checks/broken/scrx_top.v
    python3 scripts/scan_flush.py --level scrx_top --netlist build/checks/broken/scrx_top.v --band-stub \
      --out build/checks/scan_broken
    python3 scripts/check_targets.py --top-def tests/checks/bad_top_floorplan.def \
      --band-def tests/checks/bad_band_cells.def --band-lef tests/checks/bad_band_abstract.lef
