r5: the band abstract's pins and one clean build
================================================

This record covers the change to the band's abstract that the top's drop rows called for, the trials that chose
its form, the band's ``rtl`` check run again alone on both layouts, and ``make signoff`` from a clean clone. The RTL
is unchanged (frozen at ``8529a80``). The clean build gave both levels' layouts byte for byte as in r4: the final
DEF of the band (digest ``5389355c...``) and of the top (``7cc48276...``), and the synthesized band netlist
(``0b443c76...``). Only the band's abstract LEF differs, so the layout pictures of r4 show these layouts.

Changes
-------

- The band's abstract draws each supply pin strap as one rectangle for each via that joins the band's grid to it,
  from the via before to the via after (``flow/abstract_lef.py``; the views session lists the vias,
  ``flow/views.tcl``). The top's DEF does not change with it.
- The top's two drop rows are removed from ``signoff/pending``.
- ``scripts/ir_spread.py`` takes the band's power from a report that says PASS or OPEN, if its power check passed,
  and fails on a band report that says FAIL (``tests/checks/band_report_fail.json``).
- ``make signoff`` runs both whole runs with ``--record``.

Where the bands' current enters
-------------------------------

Sign-off's drop check draws a block's current at the centre of each rectangle of its supply pins. The r4 abstract
drew each of the band's 25 across M6 straps of each supply as one rectangle, so that each band's current entered
the top's grid in the band's centre column (run r4: 5.41% on VDD and 5.34% on VSS). The trials below ran on the
r4 top, each with sign-off's ``--only ir`` or the flow's floorplan stage in a scratch folder of its own:

.. list-table::
   :header-rows: 1

   * - Abstract's pin rectangles
     - The top's M6 to M7 vias onto the bands
     - Sign-off's drop, VDD and VSS
   * - one a strap (r4)
     - 5,878 of full width (0.544 um)
     - 5.41%, 5.34% (at ``u_band0`` and ``u_band3``)
   * - one a via, cut at the midpoints between vias
     - 4,768 of full width, 1,110 clipped where an M7 strap crossed a rectangle's edge (1,038 at 0.42 um, 24 of them
       with one row of cuts)
     - 1.43%, 1.49% (on the r4 top's vias)
   * - one a via, cut at the midpoints and widened by 0.6 um each way
     - 5,878 of full width
     - not run
   * - one a via, from the via before to the via after (kept)
     - 5,878 of full width; the routed top's DEF is the r4 file byte for byte
     - 1.4274%, 1.4943% (at ``u_freq.u_state.u_macro``)

The kept form, on the routed top (``--only ir``, 699 s on 4 cores)::

    PASS  ir           2 of 2 items passed, 699 s
    drop/VDD: 1.4274 % (at most 2), 9.99 mV at u_freq.u_state.u_macro (5.3, 19.104)
    drop/VSS: 1.4943 % (at most 2), 10.5 mV at u_freq.u_state.u_macro (5.3, 18.72)
    u_band0,VDD,M1,131.1030,108.6710,0.697859

Each band's terminal now lies at most 2.14 mV from its rail on VDD (``u_band0``) and 1.73 mV on VSS (``u_band3``);
the worst node of both supplies is the frequency loop's SRAM in the top's strip. The rows are therefore not a fault
of the top's grid and not a fault of the check, but of the abstract's pin shapes, and they are removed.

The band's rtl check
--------------------

Run alone on an idle machine on the r4 band (``--only rtl``, 1486 s), the check gives the same result as in the
whole run of r4, so load on the machine is not its cause. Run alone on the r3 layout, with the same RTL,
configuration, synthesized netlist and sign-off version, it passes::

    r4 layout: OPEN  rtl  5 of 6 items passed, 1486 s
            fail registers: 1152 of 16816 registers' next states differ from the RTL ...
            note: 2192 registers of the RTL have no partner: u_pfb.capture[3][174], ...
            note: 2192 registers of the final netlist have no partner: g_lane[0].u_lane.u_fir.product[0][0][0], ...
    r3 layout: PASS  rtl  7 of 7 items passed, 1557 s
            note: not a full proof: 1859 of 58291 compare points rest on 20000 random cycles ...

Both final netlists carry the same 19,008 register names, and sign-off's ``equiv`` proves the r4 netlist equal to
the synthesized one. On the r4 layout the check reads the RTL a second time (its log folder holds
``read_slang-optimised``, which the r3 run lacks), and that reading names ``capture`` with two indices where the
RTL declares ``capture[component][slot]`` of 11 bits, and leaves out the lanes' ``product`` registers. The row
``scrx_band:rtl:registers`` stays as a tool item, with this evidence in its reason.

The clean build
---------------

``make signoff`` ran in a fresh clone of ``36ea22f`` with an empty build folder: the SRAM release, the vectors,
synthesis and the flow of both levels took 13 minutes, then the band's whole run started on 3 cores and the top's
on 8 once it had ended. The clone was moved on twice while it ran, by commits that change nothing the build reads:
to ``2fe3ac3`` before the band's run started (the drop split's report gate and its bad input, read by the own
checks at the end), and to ``9b34d8e`` while the band's run went on (the pending rows' reasons, and the top's row
for ``levels``, read at the start of the top's run).

Band (r5)
~~~~~~~~~

The whole run took 92 minutes on 3 cores, beside a CI dry run and trials on the same machine::

    PASS  slack        36 of 36 items passed, 2282 s
    PASS  ir           2 of 2 items passed, 3014 s
    OPEN  rtl          5 of 6 items passed, 4757 s
            fail registers: 1152 of 16816 registers' next states differ from the RTL: ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 5313 s
            note: the deck ran on 73 of the die's 364 windows; --seed draws others
            note: 24420 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5527 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=34059 core_area_um2=32957 cell_area_um2=17177 wire_length_um=5.9651e+05
      power_mw=158.59 period_ns=0.7407 setup_slack_ns=0.013457 hold_slack_ns=0.00891 ...
    SIGNOFF OPEN scrx_band (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

Every figure equals r4's, as the layout does: setup +13.5 ps (func, SS), hold +8.9 ps (FF), drop 0.78% on VDD and
0.65% on VSS, power 158.6 mW, utilization 62.5%, the mean clock arrival at the port registers 298.7 ps at SS and
169.9 ps at FF, port-register skew 13.6 ps, coverage 100% of lines and branches, 28 of 30 mutants caught and 20 of
20 in control logic.

Top (r5)
~~~~~~~~

The top's whole run took 108 minutes on 8 cores, most of them in DRC, beside two further DRC draws of the band::

    PASS  slack        36 of 36 items passed, 133 s
    PASS  rtl          7 of 7 items passed, 418 s
    PASS  mutants      2 of 2 items passed, 1663 s
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 1890 s
            note: static, with ideal supplies: VDD at the 2880 points of power.sources; VSS at the 4320 points
    PASS  lvs          7 of 7 items passed, 2067 s
    PASS  drc          3 of 3 items passed, 6463 s
            note: the deck ran on 350 of the die's 1749 windows; --seed draws others
            note: 246381 markers lie in 15 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
            fail scrx_band: build/signoff/scrx_band/report.json says OPEN [open: tool: ...]
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN scrx_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt,
      faults, record

The drop check passes with the figures of the trial above (1.4274% on VDD and 1.4943% on VSS, both at the frequency
loop's SRAM in the strip). Every other figure equals r4's: setup +31.7 ps (func, SS) and hold +10.0 ps (FF) on the
band's views, power 665.2 mW with each band at its run's 158.6 mW, the mean clock arrival at the top's registers
504.8 ps at SS and 289.5 ps at FF, port-register skew 6.6 ps, coverage 99.4% of lines and 99.1% of branches,
30 of 30 mutants caught and 19 of 20 in control logic (17 of 20 by the design's own bench alone, as a release run
counts it, against the bar of 14), the die 172,754 um2 against 173,500. Sign-off counts 447,761 logic cells in all
levels: four bands of 109,128 and the top's own 11,249.

``levels`` is open only because the band's run is open on its rtl row. The row ``scrx_top:levels:scrx_band`` was
listed before the top's run started, with a reason that starts with 'tool:' like the band's row that it follows
from, and the item stands open under it. Whether the item would have read open or failed without the row was not
tried.

DRC coverage of the band
~~~~~~~~~~~~~~~~~~~~~~~~

Four more draws of the band's DRC ran on its r5 layout (the r4 file), each ``--only drc --seed N`` with its own
``--out`` on 3 cores beside the top's run, and ``scripts/drc_coverage.py`` counted them with the draws of r4 and the
top's draw of r5:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Markers beyond the stock rules
     - Band covered
   * - the band's whole run and seeds 1 and 2 (r4)
     - 73 of 364 each
     - 0
     - 47.8%
   * - seed 3, 38 minutes
     - 73 of 364
     - 0
     - 56.3%
   * - seed 4, 38 minutes
     - 73 of 364
     - 0
     - 62.4%
   * - seed 5, 37 minutes
     - 73 of 364
     - 0
     - 67.0%
   * - seed 6, 38 minutes
     - 73 of 364
     - 0
     - 70.6%
   * - the top's whole run of r5, 236 of its 350 windows over a band, for each copy
     - 350 of 1,749
     - 0
     - 84.7%

Each draw adds less than the one before, since the draws favour windows with more signal wire. 15.3% of the band's
area has not been in a checked window.

Own checks
----------

``make signoff`` ended with exit code 0 after 4 hours 21 minutes; the own checks took 48 minutes after the top's
run. On the r5 build: the withdrawn shape absent from the release, both netlists, both DEFs and both GDS files;
chip targets 10 of 10; supply bumps on the routed mesh; four-state reset 7 of 7 at the band and 14 of 14 at the
top; scan shift of the band 19 of 19 (8 chains of 2,376 flops) and of the top through all four bands 84 of 84;
the drop split 1.762% on VDD and 1.806% on VSS (the top's own load 1.418% and 1.494% from sign-off, the bands'
load spread over their pins 2.41 mV and 2.18 mV); flat timing 68 of 68 (setup +13.9 ps at SS, hold +17.9 ps at SS
and +8.9 ps at FF, port registers within 5.16 ps of their mean clock arrival of 544.87 ps at SS and within 6.39 ps
of 313.20 ps at FF). Each check's bad input failed as it must, the drop split's new one too::

    ir_spread: FAIL the band's sign-off report tests/checks/band_report_fail.json says FAIL, neither PASS nor OPEN

``make handoff`` and ``make check-handoff`` then ran in the same clone on the r5 databases: 28 files, 72 of 72
items, and the damaged copy failed as it must, in 94 s for both targets.

The clean-clone CI dry run at ``2fe3ac3`` passed 23 of 23 steps in 66.8 minutes, with a core budget of 8 while
the band's whole run used 3 more (tools, CI time).

Not run or not met
------------------

- Neither level says PASS. Both are OPEN on the band's ``rtl`` item alone, which stands as a tool item.
- ``signoff run --release`` was not run at either level. A release run fails on any open item, so with the band's
  rtl row open it cannot pass.
- 15.3% of the band's area has not been in a checked DRC window.
- The trial with rectangles widened by 0.6 um was not loaded in the drop check; it was judged by its vias alone.
