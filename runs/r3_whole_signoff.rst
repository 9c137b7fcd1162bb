r3: whole sign-off of both levels with the top's DRC, denser bumps
==================================================================

The r2 build was kept (the flow is unchanged but for the GDS dates below, and a rerun of the flow at 8 threads
gave the same top DEF). Three changes came before the whole runs:

- Each level's GDS now has its dates cleared after the flow streams it (``scripts/gds_stamp.py``). In r2 a later
  flow call streamed the band's GDS again with a new header date, and the top's ``levels`` check then found no
  band run of that GDS. Streamed twice from one database, the band's GDS is now the same file (sha256
  ``57cc557b...``). The band's views are copied only when their content changes.
- The top's supply bumps moved from a 43.2 um to a 21.6 um chessboard of 16 um pads (Floorplan, supply bumps), from
  the drop runs below.
- The top's drop rows in ``signoff/pending`` became tool items, with the project's drop check under the bands'
  load (Layout, scan and reset checks) standing in; see the drop section below.

The band's whole run then ran on 3 cores (78 minutes), and the top's on 8 cores, DRC included.

Drop runs before the whole runs
-------------------------------

Each row is one run of sign-off's ``ir`` check alone on the routed r2 top, with its own load only: no band had a
sign-off run on the GDS with the dates cleared yet, so sign-off applied no band power. Only the bump array changed
between the rows.

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD drop
     - VSS drop
     - Worst point
   * - 16 um pads at 43.2 um (r2), 96 bumps
     - 1.65%
     - 3.84% (26.9 mV)
     - SRAM ``u_freq.u_state`` at the strip's west end
   * - 16 um pads at 28.8 um, 198 bumps
     - 1.23%
     - 2.94% (20.6 mV)
     - the same SRAM
   * - 12 um pads at 21.6 um, 360 bumps
     - 1.39%
     - 1.99%
     - the same SRAM
   * - 16 um pads at 21.6 um, 360 bumps
     - 1.27% (8.9 mV)
     - 1.60% (11.2 mV)
     - the same SRAM

The last row is the array that the floorplan now names. Its figures are the top's own-load drops that the
project's drop check adds to the bands' load.

Band
----

Report, band (SIGNOFF PASS, 28 checks, 78 minutes on 3 cores)::

    PASS  lvs          7 of 7 items passed, 640 s
    PASS  equiv        6 of 6 items passed, 812 s
    PASS  slack        36 of 36 items passed, 1483 s
    PASS  power        3 of 3 items passed, 3196 s
    PASS  ir           2 of 2 items passed, 3502 s
    PASS  gatesim      20 of 20 items passed, 3592 s
    PASS  rtl          7 of 7 items passed, 3789 s
            note: not a full proof: 1859 of 58291 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
            note: the deck ran on 73 of the die's 364 windows; --seed draws others
            note: 25475 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4679 s
    figures: ... die_area_um2=34426 power_mw=158.66 setup_slack_ns=0.0151 hold_slack_ns=0.009008 ...
    SIGNOFF PASS scrx_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals r2's: the band's layout did not change, only its GDS's dates. Setup +15.1 ps, hold +9.0 ps,
power 158.7 mW, drop 0.98% on VDD and 0.89% on VSS (limit 1.0%), coverage 100% of lines and branches, mutants 28 of
30 and 20 of 20, DRC 0 markers beyond the stock rules.

Top
---

The top's whole run took 88 minutes on 8 cores, 61 of them in DRC (361 windows), and ended SIGNOFF FAIL: 27
checks passed, the drop check is open on its tool items, and DRC fails on one rule. ``levels`` found the band's run
of this GDS and passed, and sign-off applied each band's 158.7 mW, so the top's power is 665.4 mW (30.8 mW of its
own).

Report, top::

    PASS  equiv        6 of 6 items passed, 120 s
    PASS  slack        36 of 36 items passed, 123 s
    PASS  crossings    8 of 8 items passed, 123 s
    PASS  clocks       16 of 16 items passed, 288 s
    PASS  bench        16 of 16 items passed, 291 s
    PASS  power        4 of 4 items passed, 330 s
            note: each scrx_band counts with the 158.7 mW of its own run
    PASS  routing      5 of 5 items passed, 572 s
    PASS  gatesim      24 of 24 items passed, 739 s
    PASS  coverage     9 of 9 items passed, 927 s
    PASS  rtl          7 of 7 items passed, 930 s
    PASS  mutants      2 of 2 items passed, 1256 s
    OPEN  ir           0 of 2 items passed, 1404 s
            fail drop/VDD: 5.7334 % (at most 2), 40.1 mV at u_band0 (130.896, 107.277) [open: ...]
            fail drop/VSS: 4.7209 % (at most 2), 33 mV at u_band2 (130.896, 254.853) [open: ...]
            note: static, with ideal supplies: VDD at the 2880 points of power.sources; VSS at the 4320 points
    PASS  lvs          7 of 7 items passed, 1553 s
    FAIL  drc          3 of 4 items passed, 5296 s
            fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (285.00, 288.98) in scrx_top,
              (284.96, 288.98) in scrx_top, (285.00, 291.28) in scrx_top and 17 more; stock blocks have none
            note: the deck ran on 361 of the die's 1802 windows; --seed draws others
            note: 247017 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_symbols_per_20_cycles=16 bench_cycles=3000 synth_cells=11259 die_area_um2=1.7416e+05
      power_mw=665.42 period_ns=0.7407 setup_slack_ns=0.02803 hold_slack_ns=0.006566 timed_endpoints=14034 ...
    SIGNOFF FAIL scrx_top (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna,
      rebuilt, faults, record

Lock, placement, size, structure, design, parasitics, electrical, corners, grid, constrained, exceptions, sdc,
macros and goals passed as well. The top's own figures equal r2's: setup +28.0 ps (func, SS), hold +6.6 ps (FF),
port-register skew 20.5 ps at SS (limit 37.0), mean clock arrival at the top's registers 482.7 ps at SS and 269.7 ps
at FF, coverage 99.4% of lines and 99.1% of branches, mutants 30 of 30 and 17 of 20 in control logic, no router
violation. The layouts and their pictures are those of r2.

DRC: the band's SRAM edge
~~~~~~~~~~~~~~~~~~~~~~~~~

All 20 markers lie inside the bands that the sample reached, ``u_band2`` and ``u_band3``, at the same place of the
band: x 17.77 to 17.81 um from its origin, the pin edge of the lane-0 context SRAMs (``g_lane[0].u_ctx.g_bank[0]``
and ``[1]``), which stand mirrored at the band's west edge with their pins facing east at x 17.832 um. The band's
VSS strap on M5 runs at x 17.772 um, so the grid's V4 vias onto the SRAM's M4 supply stripes sit on that edge, and
each via's M4 landing (to x 17.771 um) ends 37 nm short of the router's M4 wire that leaves the neighbouring signal
pin (from x 17.808 um), where the rule wants 40 nm. The band's GDS holds 84 vias on that edge, 28 at each of the
three mirrored SRAMs, and a marker stands wherever a signal wire leaves the pin beside one; every copy of the band
has them. The band's own run drew 73 of its 364 windows and none of them
covered that edge, so the band passed.

A probe of the band's whole GDS, outside sign-off, looked for the same fault everywhere: KLayout's space check of
40 nm on the band's merged M4, keeping the pairs of upright edges (spacing across x), found 27 places, all at x
17.771 um, and none elsewhere in the band. It ran as::

    $PYTHON_EXE - <<'EOF'
    import klayout.db as db
    layout = db.Layout()
    layout.read("build/flow/scrx_band/final.gds")
    m4 = db.Region(layout.top_cell().begin_shapes_rec(layout.layer(40, 0)))
    m4.merge()
    pairs = m4.space_check(int(round(0.040 / layout.dbu)), False, db.Metrics.Projection)
    across = [pair for pair in pairs.each() if pair.first.dx() == 0 and pair.second.dx() == 0]
    print(len(across), sorted({min(pair.first.p1.x, pair.second.p1.x) * layout.dbu for pair in across}))
    EOF

The fix belongs to the band: keep the M5 straps' V4 vias at least a wire spacing from a macro's pin edge, by the
straps' offset or the SRAMs' column, and then run both levels again. It is not made here, and the miss stands in
``signoff/pending`` with its figure.

Drop with the bands' load
~~~~~~~~~~~~~~~~~~~~~~~~~

With the denser bumps the top's check reads 5.73% on VDD at the centre of ``u_band0`` and 4.72% on VSS at the centre
of ``u_band2``, against 7.84% and 7.72% in r2. Both worst points are the node where sign-off draws a band's whole
226.7 mA. The project's drop check (``make check-ir-spread``) puts the same network under the same load in two ways:

.. list-table::
   :header-rows: 1

   * - Bands' load
     - VDD
     - VSS
   * - at one node of each band, pin straps lossless
     - 29.35 mV
     - 28.98 mV
   * - at one node of each band, pin straps of M6 metal
     - 958.85 mV
     - 812.67 mV
   * - spread over each band's pin straps, of M6 metal
     - 2.27 mV (0.32%)
     - 2.04 mV (0.29%)

The first row is within about a quarter of sign-off's figures, which also hold the top's own load, so sign-off's
network carries a point load along the pin strap without loss. The second shows what a point load would do in the
metal. The third is the band as it draws its current, and with the top's own-load drop it gives 1.59% on VDD and
1.89% on VSS, within the 2.0% budget. The drop rows stay open in ``signoff/pending`` as tool items with both
figures.

Project's own checks
--------------------

Each ran on the r3 build after the whole runs, and each fails on its bad input as the project's checks list:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - chip targets (``make check-targets``)
     - 10 passed
   * - supply bumps (``make check-bumps``)
     - pass: 360 bumps, 2,880 VDD and 4,320 VSS feed points on their own straps
   * - withdrawn shape, release, netlists and layouts
     - none found
   * - four-state reset (``make check-reset``)
     - band 7 passed, top 14 passed
   * - scan shift (``make check-scan``)
     - band 19 passed (8 chains of 2,376 flops); top with its four bands 84 passed (chains of 1,022, 1,021,
       1,022 and 84 flops of its own, and 32 of 2,376 through the bands)
   * - drop under the bands' load (``make check-ir-spread``)
     - pass: 1.59% on VDD and 1.89% on VSS
   * - flat timing (``make check-flat-timing``)
     - 68 passed: setup +14.9 ps (func, SS), hold +21.9 ps at SS and +6.5 ps at FF, port registers within 13.8 ps
       (SS) and 10.6 ps (FF) of their mean arrival of 510.1 and 294.0 ps, against 37.0 ps

Not checked
-----------

- The project's drop check leaves out the top's M5 straps, which would only lower its figure, and the top's own load,
  whose drop it takes from sign-off's run above and adds at its worst point.
- The own-load figures of the drop check are from the r3 top; a new layout needs them measured again.
- The band's DRC ran on 73 of its 364 windows and the top's on 361 of 1,802, as the deck samples them. The band's
  SRAM-edge markers show that the band's sample can miss a fault that every copy of the band carries.
