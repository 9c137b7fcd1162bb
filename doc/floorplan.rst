Floorplan
=========

The slice is laid out in two levels. The band, ``scrx_band``, is hardened once and placed four times in the top,
``scrx_top``, as a 2x2 array above a strip of top logic along the south edge. Every sample and symbol pin of the die
stands on that south edge, so the floorplan of both levels is drawn around buses that leave to the south.

Flow
----

Both levels run through OpenROAD-flow-scripts from the synthesized netlist, with the release's SRAM views as the
platform and the level's constraints from ``constraints/``. The settings of each level are in
``flow/<level>/config.mk``, with the settings they share in ``flow/common.mk``. The hooks are plain Tcl:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - sizes
     - ``flow/floorplan.py``
     - derives the die and core of each level (below) and writes them to ``build/flow/<level>/floorplan.mk``
   * - pin order
     - ``scripts/pin_order.py``
     - reads the spine's slot table in the interface definition (Top ports and spine, Spine pin order) and writes
       the top's south pin order and the band's spine order
   * - pins
     - ``flow/<level>/pins.tcl``
     - places every pin on its edge and track
   * - scan swap
     - ``flow/scan_swap.tcl``
     - replaces every flip-flop with the scan flip-flop of the same edge, drive and threshold after the floorplan
   * - macros
     - ``flow/<level>/macros.tcl``
     - finds the SRAMs and bands by master name and hierarchy and places them
   * - grid
     - ``flow/<level>/pdn.tcl``
     - power grid of the level
   * - scan stitch
     - ``flow/scan_stitch.tcl``
     - stitches the chains by location after a first global placement
   * - constraints after stitching
     - ``flow/read_constraints.tcl``
     - reads the constraints again at the start of each later placement step and of the clock tree step
   * - placed views
     - ``flow/write_placed.tcl``
     - sizes the paths, writes the placed DEF and a slack and area summary after detailed placement
   * - clock tree
     - ``flow/post_cts.tcl``
     - reads the constraints again behind the tree and repairs timing
   * - band views
     - ``flow/views.tcl``, ``flow/abstract_lef.py``
     - writes the band's timing view of one corner and its abstract LEF, from the routed band or, for trials of the
       top, from the band after its clock tree
   * - top grid
     - ``flow/scrx_top/pdn_end.tcl``
     - removes the obstructions that kept the top's M5 and M6 straps off the bands
   * - SRAM pin access
     - ``flow/pin_access.tcl``, ``flow/pin_access_end.tcl``
     - keeps M5 off each SRAM's pin strip during detailed routing, and removes the obstructions after it
   * - final report
     - ``flow/final_rc.tcl``
     - gives M8 and M9 of the top their resistance before the drop analysis

Several steps of the flow differ from the stock one, each for a cause seen in a run:

* The scan flip-flops may be resized. The platform bars every scan flip-flop from repair, which left each swapped
  flip-flop at the drive of the flip-flop it replaced, and ``DFFHQx4``, which has no scan twin, is barred instead.
* The paths are sized once after detailed placement (``flow/write_placed.tcl``). ``SDFHx1`` is slower from clock to
  QN than ``DFFHQNx1``, and the stock flow repairs timing only after the clock tree, so the placed slack showed the
  swap's loss (-39.7 ps, 24 endpoints) and met after sizing alone (+10.4 ps, 0.4% more area).
* The constraints are read again behind the clock tree, before timing repair (``flow/post_cts.tcl``), because the port
  delays count from the clock's mean arrival at the registers only once the tree exists. Before, every band input
  looked like a hold miss by the tree's insertion delay and took a chain of nine hold buffers.
* The constraints are also read again in every placement step after the chains are stitched. The stage files were
  written while the scan ports reached no register, so they lacked the cuts on ``scan_in`` and ``scan_out``, and
  placement repaired ``scan_out`` paths against an output delay of 5 ns (-4,383 ps placed).
* Timing is repaired at two corners, setup at the slow one and hold at both (``CORNERS = slow fast``), with a hold
  margin of 10 ps, because sign-off checks hold at the fast corner.
* Behind the tree the flow frees ``scan_en`` and cuts its paths (``flow/post_cts.tcl``). The constraints hold it at 0
  in func mode, the only mode the flow times, which switched off the hold checks of the scan inputs and the slew of
  the enable's own buffer tree. Sign-off, which times shift mode too, then found 90 SE pins over the slew limit
  (372 ps against 320 ps at SS) and three chain heads that missed hold in shift mode.
* Each ``scan_in`` port reaches the head of its chain, in the level or in a band, through three buffers that repair
  may not remove. The constraints cut the scan inputs in func mode, so the flow repairs no path from them, and in
  shift mode they missed hold at FF by up to 25 ps in the band and 18 ps at the top's band pins.
* The router may move wires off the tracks next to pins. Without that, the corner-turn banks' pins that stand beside
  the banks' own supply stripes were left with spacing violations.

The flow saves a database after every stage. The make fragment in ``tools/`` copies a new netlist in only when it,
the constraints, the floorplan sizes or the level's settings and hooks changed, and otherwise each call goes on from
the first stage whose inputs changed. Only one flow of the band should run at a time, because every top target
first brings the band up to date in the same folders. Builds go to ``build/flow/scrx_band/`` and
``build/flow/scrx_top/``.

Band
----

Size
~~~~

Utilization is measured on the routed band as standard cells, taps and macros over the core, and the band is sized
so that it ends at 62%. The routed cell area runs above the synthesized area once scan, the clock tree, timing repair
and the hold buffers of both corners are in. The routed band of run r3 held 17,128 um2 of cells and taps from
15,088 um2 synthesized, 1.1352 times, so the core is sized from the synthesized area *A* with that growth:

.. math::

   A_\mathrm{core} = \frac{1.1352\,A + A_\mathrm{macro}}{0.62}

The ten macros take 3,290 um2 (four ``fakeregfile_128x64`` of 8.36 by 33.6 um and six ``fakeram7_128x64`` of 16.72 by
21.6 um). The band at ``LANES = 2`` has 109,417 cells of 15,069 um2 (run r8), which gives a core of 32,897 um2.

The shape follows from the top. The top's outline must be near 1.6:1, and it holds two bands across and two up, one
channel each way, a south strip and outer margins. With the band core *W* by *H*, the die of the top is
2 *W* + 25.9 um wide and 2 *H* + 63.2 um high, so *W* follows from
2 *W* :sup:`2` + (25.9 - 1.6 x 63.2) *W* - 3.2 *A*\ :sub:`core` = 0, which gives 249.0 um. The height then takes the
nearest step of 2.16 um (a common step of rows and M4 tracks), 131.76 um, and the width the steps of 0.432 um (a common
step of sites and M5 tracks) that hold the area, 249.696 um. The core exceeds its area by 0.01%, and the die is
251.856 by 135.0 um, 34,001 um2 against the outline goal of 34,100 um2. Rounding both sides up, as the first
floorplans did,
added 1.6% to the core and left the routed band at 61.3%. ``flow/floorplan.py`` repeats this for each new netlist and
prints the figures.

The core stands 1.08 um inside the die on the west, east and south sides and 2.16 um on the north, so that the
core's north edge lies on the 2.16 um grid and the SRAMs flush with it have their pins on M4 tracks.

Macros
~~~~~~

Every SRAM has all its signal pins on its west edge on M4 in R0. A macro is turned MY where its logic lies to the east,
so that no macro faces its pins to a die edge or to another macro's back.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - corner turn, banks 0 and 1
     - stacked against the north core edge, west of the central channel
     - MY (pins east)
   * - corner turn, banks 2 and 3
     - stacked against the north core edge, east of the central channel
     - R0 (pins west)
   * - lane 0 context banks
     - stacked in the north-west corner
     - MY (pins east)
   * - lane 1 context banks
     - stacked in the north-east corner
     - R0 (pins west)

The central channel is 24 um wide and holds both lanes' corner-turn read multiplexers and the write buses from the
filter bank below. Each corner-turn bank has 210 pins on its 33.6 um edge (64 read data, 64 write data, 64 write
mask, two addresses of 7 bits, two enables and two clocks), one every 0.16 um, so the channel keeps 4.32 um on each
side free of cells for the pins' escape on M2 to M4 and leaves 15.4 um of rows for the multiplexers.

The buses between each lane and the central channel pass the corner-turn columns on M4, and global routing crowded
them wherever cells stood close to the banks. Three keep-outs hold cells off those places, each a soft blockage that
the placer keeps free of logic but may fill with buffers:

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Size
     - Global route without it
   * - gap between the two banks of a column
     - 6.48 um, set by ``TURN_STACK_GAP`` (7.44 um once the lower bank is put on the grid)
     - 28 tracks of overflow in the east gap with 4.32 um
   * - strip under each column's lower bank
     - 4.32 um high (``TURN_FOOT_HEIGHT``), the bank's width plus its halo
     - 21 tracks of overflow under the lower banks' corners
   * - gap between stacked context banks
     - 2.16 um (``CONTEXT_STACK_GAP``)
     - abutted banks left M4 spacing violations at their pin edges after detailed routing

With all three the band's global route ends with 2 tracks of overflow on 2 gcell edges in the logic, both with free
tracks, and detailed routing closes. Each lane's context banks stand beside its own tap datapath, so no context bus
crosses the band. Every macro keeps a halo of 4.32 um across and 1.08 um up, which the rows are cut to and the placer
keeps free. The macros are flush with the core edges, because rows shorter than 14 um beside a macro get no tap.

Every macro is put with its pin column on an M5 track across and its pins on M4 tracks up, so that no pin needs a
jog to reach a track. The SRAMs' pins stand 0.024 um from the macros' own supply stripes, and several (the lowest
read-data pin, the clock pins) stand beside a stripe's corner. When the router reached such a pin from a via inside
the macro's pin strip, its jog on M4 touched the stripe, and 3 to 14 violations were left in every run, some of them
shorts that stopped extraction. ``flow/pin_access.tcl`` keeps M5 off each SRAM's pin strip (0.12 um) during
detailed routing, so every pin is reached along M4 from outside the macro, and ``flow/pin_access_end.tcl`` removes
the obstructions again.

The M5 straps of the band's grid cross every SRAM and reach its M4 supply stripes through V4 vias. A strap that
crosses the pin edge drops those vias at the ends of the stripes, next to the router's M4 wires at the pins: in run
r3 the VSS strap at x 17.772 um stood 37 nm from the wires at the pin edge of the three lane 0 context banks at
17.832 um (M4.S.2 needs 40 nm), in every copy of the band. Each macro is therefore moved from its place, one M4 track
at a time away from its pin side's neighbours, until its signal pin edge stands 0.3 um (``STRAP_PIN_CLEARANCE``)
from every M5 strap. The pin edge is found from the macro's pins and the straps from the grid's offset, pitch, width
and spacing. The lane 0 context banks move 8 tracks (0.384 um) east, and the other macros already stand clear.
``flow/strap_check.tcl`` then reads the grid as built, at both levels, and stops the flow if any supply via's M4
landing lies within that clearance of a macro's signal pin. On the r3 band it finds 168 such vias, 84 of them at
37 nm.

The script finds the SRAMs by master name and the lane of each context bank by the number in its instance name that
takes two values over the six banks (``g_lane[0]`` and ``g_lane[1]``), so a renamed hierarchy still places. It stops
if it does not find exactly four corner-turn and six context banks.

Pins
~~~~

All 180 band pins stand on the south edge on M5, 0.48 um apart (ten tracks), in the margin below the core where no
supply strap runs. Each pin is 0.024 um wide, the layer's least width, because M4 to M7 allow only the widths of
their width tables (0.024, then 0.12 um on M5). Pins of 0.048 um left a width and an area violation at every pin. The spine pins (samples and symbols, 70) are in the middle in the spine's bit order, with clock, reset, configuration and
increments to the west, reports to the east and the scan pins at the west end.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, spacing, pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018, -, 0.54
   * - M5
     - straps, VDD and VSS in pairs
     - 0.12, 0.072, 5.4
   * - M6
     - straps and the band's supply pins
     - 0.288, 0.096, 5.4

The SRAMs' M4 supply stripes join the M5 straps that cross them. Signals use M2 to M5. The band's abstract blocks M1
to M5 whole (M5 but for a 0.6 um strip at the south edge where the pins stand) and M6 only at the straps, which are its
supply pins, so the top routes over the band on M6 and M7. Each supply pin strap is drawn in the abstract as one
rectangle for each via that joins the band's M5 straps (and the corner-turn banks' macro grids) to it, from the via
before to the via after, so that a drop analysis at the top, which draws a block's current at the centre of each of
its pin rectangles, finds it where the band's grid delivers it. The rectangles overlap by one via pitch, so that
every M7 strap of the top crosses one of them whole and gets a via of full width.

Top
---

Size
~~~~

The top's die is two band dies across and two up with a channel of 10.8 um between them (the limit is 12 um), a south
strip of 40.5 um and margins of 5.4 um on the west, east and north. The strip holds the 33.6 um top SRAMs with a
macro halo and two rows to spare. With the band of run r8 this gives a die of 525.312 by 328.32 um, a ratio of 1.60
once both levels are rounded up to the grids.

.. list-table::
   :header-rows: 1

   * - Block
     - Place
   * - ``u_band0``, ``u_band1``
     - south-west and south-east, on the strip, R0
   * - ``u_band2``, ``u_band3``
     - north-west and north-east, R0
   * - loop-state and error-power SRAMs
     - west end of the strip, MY (pins east), 10.8 um apart
   * - spine registers, ``top_freq``, ``top_power``, ``top_map``
     - the strip, placed by the placer along the pins they serve
   * - ``top_apb`` and the clock entry
     - west end of the strip, beside the APB pins

Pins
~~~~

The 280 sample and symbol pins stand on the south edge on M5 in the spine's order (bit *b* of streams 0, 1, 2 and 3,
then bit *b* + 1, from west to east), spread evenly over the edge. The clock, reset and APB pins stand on the west edge
on M4 within the strip's height, and the 73 scan pins on the north edge on M7, centred.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, spacing, pitch (um)
   * - M1, M2
     - rails in the strip, channels and margins
     - 0.018, -, 0.54
   * - M5, M6
     - straps where the bands leave room
     - as in the band (pitch 5.4)
   * - M7
     - straps over the whole die, joined to the bands' M6 pins
     - 0.544, 0.5, 10.8
   * - M8, M9
     - mesh over the whole die, the top's supply pins on M9
     - 1.6, 1.6, 7.2
   * - M5 over each SRAM
     - nine pairs across the macro, one of them straddling its centre
     - 0.12, 0.072, 0.864

The M6 to M7 and M8 to M9 cuts are spaced wider than the grid generator's default, which breaks the via spacing
rules. The top's M5 and M6 straps stop at the bands, which are obstructions on those layers while the grid is made
(``flow/scrx_top/pdn_end.tcl`` removes them again, so signals may still cross the bands on M6). Over a band, a top M6
strap would run between the band's own M6 straps, touch one of the other supply on the north bands, and double the
vias to M7, and the first routed top had 3,432 V6 spacing violations there. Signals use M2 to M7, and M8 and M9
carry only the mesh. The flow's own drop analysis needs a resistance on M8 and M9, which the platform leaves at zero,
so ``flow/final_rc.tcl`` sets the extraction rules' values (8.4e-3 and 8.9e-3 ohm per um) before the final report.

Supply bumps
~~~~~~~~~~~~

The package feeds the die through a fine-pitch area array of bumps with 16 um pads at a 21.6 um pitch in both
directions, centred on the die: 24 columns and 15 rows, with VDD and VSS alternating like a chessboard (180 of
each), so that each supply has a bump within 21.6 um of every point of the core. The pitch and pad are set once,
as ``BUMP_PITCH`` and ``BUMP_PAD`` in the top's flow settings. The first VDD bump stands at (14.688, 12.96) um. Each
bump joins the M9 straps of its own net under its pad. The grid script puts a VSS strap of M9 under the centre of
every bump column, so that the M9 pitch of 7.2 um puts three VSS straps under every VSS pad and two VDD straps
under every VDD pad, and the bump pitch of three mesh pitches gives every bump of a net the same straps. VSS gets
the three because the top's VSS drop is the larger. The M9 offset follows from the die: when the die shrank in r4
with a fixed offset, the VSS pads held two straps each. The top's sign-off configuration lists the bumps as feed points, every 2 um along each of
those straps, written from the routed top by ``scripts/bump_sources.py`` (Layout, scan and reset checks, supply
bumps).

The first array had 16 um pads at 43.2 um (96 bumps). Its nearest VSS bump stood 40 um from the top's SRAMs at
the west end of the strip, and the top's own load dropped 3.84% there on VSS. Sign-off's ir check alone, with the
top's own load on the same routed top, gave for each array (run r3):

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD drop
     - VSS drop
   * - 16 um pads at 43.2 um
     - 1.65%
     - 3.84%
   * - 16 um pads at 28.8 um
     - 1.23%
     - 2.94%
   * - 12 um pads at 21.6 um
     - 1.39%
     - 1.99%
   * - 16 um pads at 21.6 um
     - 1.27%
     - 1.60%

Sign-off draws each band's current, at the power of the band's own sign-off run, at the centre of each rectangle of
the band's supply pins, and each SRAM's 2 mW at the centre of the macro on a single M4 stripe. While the abstract
drew each M6 pin strap as one rectangle, the band's whole current entered in its centre column, and the top's check
read 5.73% on VDD and 4.72% on VSS there in r3 and 5.41% and 5.34% in r4, nearly all of it along the pin straps
between that column and the top's nearest vias. With one rectangle for each via of the band's grid, the same
routed top reads 1.43% on VDD and 1.49% on VSS (run r5), most of it the top's own load at its SRAMs (Layout, scan
and reset checks, drop under the bands' load). The SRAMs' point load set the grid over the top's SRAMs.
With one core strap at the macro's edge, the top's first routed grid dropped 57 mV (8.1%) there on VDD, nearly all
of it along that stripe, so the SRAM grid now puts a VSS and VDD pair 0.096 um either side of the centre and eight
more pairs across the macro. In the band, the context banks (16.72 um wide) sit under three pairs of the band's
5.4 um straps. A corner-turn bank is 8.36 um wide, so only one pair crosses it, wherever it stands: in r4 that pair
stood 0.6 um from a bank's centre and the bank dropped 7.08 mV on VSS against 7.0. Each corner-turn bank now has a
macro grid of five pairs 1.728 um apart, centred on it, and the band's worst drop is 0.78% on VDD at a clock buffer
and 0.65% on VSS at a context bank (run r4).

Clock tree
~~~~~~~~~~

The top's tree drives the four bands' clock pins and the top's own registers. The bands' views carry their insertion
delay (252 to 262 ps at SS), so the tree builder gives the bands' pins an early branch and balances the top's
registers with the bands' registers. The top's registers then sit about 460 ps after the clock port at SS, and the
bands' pins 310 ps and more.

The spine's capture and launch registers stay on the balanced tree, like every other top register. The port
budgets count from the mean clock arrival at the top's registers (the constraints take it as the reference), and
sign-off holds the registers on port paths to 5% of the period or 30 ps of that mean, so the spine registers must sit
at the mean, not ahead of it. On an early branch the symbol outputs would gain setup slack but fail the skew rule,
and the output hold check (0 ps from the mean) would miss by the branch's lead. The figures of the routed top:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mean clock arrival at the top's registers
     - 460.8 ps
     - 253.4 ps
   * - largest offset from the mean, sample capture registers
     - -5.3 ps
     - +12.1 ps
   * - largest offset from the mean, symbol launch registers
     - -10.8 ps
     - +11.9 ps
   * - symbol outputs, setup (335 ps output delay)
     - +90.7 ps
     -
   * - symbol outputs, hold
     -
     - +51.7 ps
   * - sample inputs, setup (300 ps input delay)
     - +82.6 ps
     -
   * - sample inputs, hold
     -
     - +7.5 ps

Sign-off's own clock check agrees: the widest port-register offset is 14.3 ps at FF against its limit of 37.0 ps,
and none of the 280 port registers is over.

Counted from the clock port instead of the mean, a symbol leaves about 720 ps after the edge at SS, of which
about 270 ps lie between the launch register's clock pin and the pin. If the
specification's budget is meant from the port, the constraints must say so (the outputs timed against the port's
clock edge rather than the mean), and the launch registers then need a branch of their own of at most about 120 ps,
ahead of the rest of the top.

Scan
----

After the floorplan every flip-flop is replaced with the kit's scan flip-flop of the same edge, drive and threshold
(``DFFHQNx2`` becomes ``SDFHx2``). Both have only the QN output, so each chain inverts at every stage and no logic
changes. The kit's scan flip-flops have no asynchronous reset, which the RTL never uses. ``DFFHQx4`` has no scan twin,
so it is kept out of synthesis and repair. ``scan_en`` drives the SE pin of every scan flip-flop and the test enable of
every clock gate, and the placement's repair builds its buffer tree.

After a first global placement the chains are stitched by location: the flip-flops of each clock are cut into vertical
stripes, one a chain, and each stripe is walked in columns of 6 um, up one column and down the next. A clock gets at
least one chain, so ``pclk`` gets one of the top's four. A synchronizer's second stage follows its first stage
directly, so the first stage drives nothing but the second and never ends a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - band
     - 8 on ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - top
     - 3 on ``clk``, 1 on ``pclk``
     - ``scan_in[35:32]``, ``scan_out[35:32]``

Checks
------

``scripts/check_floorplan.py`` holds a placed or routed level and its flow settings to the rules above. It reads the
level's DEF, the LEF views and the level's ``config.mk`` and ``floorplan.mk``, prints one line for each rule and exits
with 1 if any rule fails. ``make flow-check`` runs it on both placed levels and, once the band is routed, on the routed
band with ``--routed``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Band
     - Top
   * - routing layers
     - ``MAX_ROUTING_LAYER`` is M5, supply pins on M6 alone
     - ``MAX_ROUTING_LAYER`` is M7
   * - macros
     - 4 ``fakeregfile_128x64``, 6 ``fakeram7_128x64``
     - 2 ``fakeregfile_128x64``, 4 ``scrx_band``
   * - orientation
     - R0 or MY, pins toward the die's centre line
     - SRAMs as in the band, bands in R0
   * - keep-outs
     - no cell inside a macro's halo
     - the same
   * - utilization
     - placed at most 63%, routed 62% within a point
     - reported
   * - SLVT share
     - at most 25% of the standard cells
     - the same
   * - pins
     - every signal pin on the south edge on M5
     - spine pins south in the pin order, APB and clocks west, scan north
   * - chains
     - every scan flip-flop on one of the 8 chains from ``scan_in[k]`` to ``scan_out[k]``
     - the same on the 4 top chains
   * - scan enable
     - ``scan_en`` reaches every SE pin through buffers or inverter pairs
     - the same
   * - synchronizers
     - no chain ends on a first stage, and a first stage reaches no flip-flop but its second stage
     - the same

``tests/checks/bad_band.def`` with ``tests/checks/bad_band.mk`` is a band that breaks most of these rules (a macro that
faces the die edge, a cell in a keep-out, a pin on the north edge, supply pins on M5, a flip-flop without scan and a
chain that never reaches its output), and the check fails on it with 16 failed rules::

    python3 scripts/check_floorplan.py --level band --def tests/checks/bad_band.def \
        --lef TECH.lef CELLS.lef... fakeram7_128x64.lef fakeregfile_128x64.lef \
        --config tests/checks/bad_band.mk --floorplan tests/checks/bad_band.mk

Pictures of a placed or routed level come from ``scripts/picture.py``, which draws the level's DEF in OpenROAD with
the supply nets hidden and reduces the palette to 32 colours with ImageMagick, so that each picture stays near
200 kB.

Band views
----------

The top is built on the views of the routed band, which ``make flow-band-views`` writes to
``build/views/scrx_band/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scrx_band.lef``
     - abstract, M1 to M5 blocked whole (M5 but for the pin strip at the south edge), M6 only at the straps, which are
       the supply pins, each drawn as one rectangle a via of the band's grid
   * - ``scrx_band_SS.lib``, ``scrx_band_TT.lib``, ``scrx_band_FF.lib``
     - timing model at each corner, with the band's insertion delay
   * - ``scrx_band.gds``, ``scrx_band.v``, ``scrx_band.spef``, ``scrx_band.sdc``
     - layout, netlist, parasitics and constraints of the routed band

Each timing model is written in a session that has only its own corner's libraries loaded, because with several
corners loaded the fast model took the slow clock-to-output. The constraints are read without the driving cell on the
inputs, which the model would otherwise count into every arc, and with the source latency at zero, which the top's
tree provides. ``make flow-band-abstract`` writes the same SS and FF models and LEF from the band after its clock
tree, so that the top can be tried before the band is routed. Such a top rests on estimated parasitics.

Results
-------

Both levels were run at full size from the current netlists through detailed routing, fill and GDS (the top with the
bands merged), on 8 threads. Setup is read at SS (0.63 V, 100 C) and hold at both corners, after extraction of the
routed layout, with the constraints of ``constraints/``. The SRAMs have a typical view only and the top rests on the
band's views, so the figures are estimates until sign-off confirms them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Band
     - Top
   * - die (um, run r4)
     - 252.3 x 135.0
     - 526.2 x 328.3 (1.60:1)
   * - standard cells, routed (run r4)
     - 117,541
     - 16,683 besides the 4 bands and 2 SRAMs
   * - utilization, routed (run r4)
     - 62.5%
     - 81.7% of the core with the bands counted as macros
   * - SLVT share, routed (run r4)
     - 8.2%
     - 12.6%
   * - worst slack placed, before the tree
     - -32.9 ps
     - +14.8 ps
   * - clock tree latency, skew (SS)
     - 252 to 262 ps, 10.7 ps
     - 310 to 526 ps with the bands' pins, ``pclk`` 114 ps
   * - worst slack at global routing (flow estimate)
     - +8.6 ps
     - met
   * - global route overflow
     - 14 tracks on 14 gcell edges, all with free tracks; tightest 102% in the central channel
     - none; tightest 94%
   * - detailed routing violations
     - 0
     - 0
   * - worst setup slack, extracted, SS
     - +10.1 ps (TNS 0)
     - +34.9 ps (TNS 0)
   * - worst hold slack, extracted, SS and FF
     - +9.6 ps
     - +7.5 ps
   * - sign-off's static drop, VDD and VSS (runs r4 and r5)
     - 0.78%, 0.65% (limit 1.0%, r4)
     - 1.43%, 1.49% (limit 2.0%, r5)
   * - run time, netlist to GDS, 8 threads
     - about 4 minutes
     - about 3 minutes

Sign-off's parasitics, slack, clocks, electrical and routing checks pass on both routed levels, in func and shift
at SS, TT and FF. The band's worst setup slack there is +15.1 ps (func, SS) and its worst hold slack +9.0 ps (FF).
The top's are +27.1 ps and +7.2 ps, timed on the band's views. Sign-off's placement, grid and macro checks passed on
the band as well. Its other checks (function, logic, power and drop, DRC and LVS) were not run on these layouts.

The band's worst paths after routing end in the lanes' filter products (``u_fir.product``) and the filter bank's FFT
rotation (``u_fft_x.u_rotation``). The top's worst paths end in the loop state of ``top_freq``
(``stage6_state``). The flow's drop analysis feeds the grid from its own default points, not from the bumps, so
its drop figures show only that the grid is connected; sign-off's ``ir`` check with the bumps is the measure. The
figures above are from the r1 build, but for the rows that name run r4.

Pictures of each level are drawn by ``scripts/picture.py`` into ``build/flow/pictures/`` (``make flow-pictures``),
placed and routed. The top is drawn 2400 pixels wide, because cells under a pixel are left out.
