Runs
====

Each row is one run of the flow or of synthesis that decided something. Slacks are at SS 0.63 V 100 C with the
5% derates and the 22 ps setup uncertainty, as the flow reports them; they are estimates until sign-off extracts the
routed layout, and every figure that involves an SRAM rests on its typical-only timing view. The record of each run
explains its cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - DRC
     - Area
     - Record
   * - s1
     - band
     - synthesis
     - -110 (ideal wires), +14 (layout estimate)
     - -52,992
     - n/a
     - n/a
     - n/a
     - 122,025 cells, 20,200 um2
     - :doc:`s1_first_synthesis`
   * - s1
     - top
     - synthesis
     - -199 (ideal wires)
     - -41,586
     - n/a
     - n/a
     - n/a
     - 9,371 cells, 1,900 um2
     - :doc:`s1_first_synthesis`
   * - s2
     - band
     - synthesis
     - +2.7 (layout estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 109,330 cells
     - :doc:`s1_first_synthesis`
   * - s2
     - top
     - synthesis
     - +2.1 (layout estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 11,265 cells, 2,208 um2
     - :doc:`s1_first_synthesis`
   * - p1
     - band
     - global route
     - -4.6 placed, +12.8 after the clock tree, +12.3 after global route
     - -4.6 placed
     - +9.7 after the clock tree
     - 36
     - not routed
     - 269.6 x 148.0 um die, 58.1% placed
     - :doc:`p1_first_placement`
   * - p1
     - top
     - global route
     - -17.7 placed, -19.3 after the clock tree, +19.2 after global route
     - -66.8 placed
     - n/a
     - 0
     - not routed
     - 560.7 x 354.2 um die
     - :doc:`p1_first_placement`
   * - r1
     - band
     - detailed routing, GDS, views
     - +10.1 flow, +15.1 sign-off
     - 0
     - +9.6 flow, +9.0 sign-off
     - 14
     - 0
     - 250.992 x 137.16 um die, 61.3% routed
     - :doc:`r1_first_routing`
   * - r1
     - top
     - detailed routing, GDS
     - +34.9 flow, +27.1 sign-off
     - 0
     - +7.5 flow, +7.2 sign-off
     - 0
     - 0
     - 523.584 x 332.64 um die
     - :doc:`r1_first_routing`

   * - r2
     - band
     - whole sign-off, SIGNOFF PASS
     - +15.1 sign-off
     - 0
     - +9.0 sign-off
     - 15
     - 0
     - 250.992 x 137.16 um die, 61.3% routed
     - :doc:`r2_first_signoff`
   * - r2
     - top
     - whole sign-off, second run
     - +28.0 sign-off
     - 0
     - +6.6 sign-off
     - 0
     - 0
     - 523.584 x 332.64 um die
     - :doc:`r2_first_signoff`
   * - r3
     - band
     - whole sign-off, SIGNOFF PASS
     - +15.1 sign-off
     - 0
     - +9.0 sign-off
     - 15
     - 0
     - 250.992 x 137.16 um die, 61.3% routed
     - :doc:`r3_whole_signoff`
   * - r3
     - top
     - whole sign-off with DRC, SIGNOFF FAIL (DRC), drop open
     - +28.0 sign-off
     - 0
     - +6.6 sign-off
     - 0
     - 0 router, 20 M4.S.2 in the bands
     - 523.584 x 332.64 um die
     - :doc:`r3_whole_signoff`
   * - r4a
     - band
     - whole sign-off at 62%, SIGNOFF FAIL (slack, ir, rtl)
     - +4.8 sign-off
     - 0
     - -4.5 sign-off (shift, FF)
     - 1
     - 0
     - 252.288 x 135.0 um die, 62.3% routed
     - :doc:`r4_closure`
   * - r4
     - band
     - whole sign-off, SIGNOFF FAIL (rtl, a tool item since)
     - +13.5 sign-off
     - 0
     - +8.9 sign-off
     - 1
     - 0
     - 252.288 x 135.0 um die, 62.5% routed
     - :doc:`r4_closure`
   * - r4
     - top
     - whole sign-off with DRC, SIGNOFF FAIL (levels: the band's run), drop open
     - +31.7 sign-off
     - 0
     - +10.0 sign-off
     - 0
     - 0 router, 0 beyond the stock rules
     - 526.176 x 328.32 um die
     - :doc:`r4_closure`
   * - r5
     - band
     - ``make signoff`` from a clean clone, SIGNOFF OPEN (rtl, a tool item)
     - +13.5 sign-off
     - 0
     - +8.9 sign-off
     - 1
     - 0
     - 252.288 x 135.0 um die, 62.5% routed
     - :doc:`r5_clean_build`
   * - r5
     - top
     - ``make signoff`` from a clean clone, SIGNOFF OPEN (levels: the band's run)
     - +31.7 sign-off
     - 0
     - +10.0 sign-off
     - 0
     - 0 router, 0 beyond the stock rules
     - 526.176 x 328.32 um die
     - :doc:`r5_clean_build`
   * - r6
     - band
     - release build from a clean clone, ``signoff run --release``: SIGNOFF FAIL (rtl, a tool item)
     - +13.5 sign-off
     - 0
     - +8.9 sign-off
     - 0
     - 0 router, 0 beyond the stock rules
     - 252.288 x 135.0 um die, 62.5% routed
     - :doc:`r6_release`
   * - r6
     - top
     - release build from a clean clone, ``signoff run --release``: SIGNOFF FAIL (levels: the band's run)
     - +31.7 sign-off
     - 0
     - +10.0 sign-off
     - 0
     - 0 router, 0 beyond the stock rules
     - 526.176 x 328.32 um die
     - :doc:`r6_release`
   * - r7
     - band
     - second RTL freeze; ``make signoff`` and ``make signoff-release`` from a clean clone: SIGNOFF PASS both times
     - +11.1 sign-off
     - 0
     - +9.2 sign-off
     - 0
     - 0 router, 0 beyond the stock rules
     - 250.56 x 135.0 um die, 62.4% routed
     - :doc:`r7_register_names`
   * - r7
     - top
     - ``make signoff`` and ``make signoff-release`` from a clean clone: SIGNOFF PASS both times
     - +30.3 sign-off
     - 0
     - +9.3 sign-off
     - 0
     - 0 router, 0 beyond the stock rules
     - 522.72 x 328.32 um die
     - :doc:`r7_register_names`
   * - r8
     - band
     - third RTL freeze (least-squares prototype); ``make signoff`` from a clean clone: SIGNOFF PASS
     - +13.2 sign-off
     - 0
     - +9.5 sign-off
     - 0
     - 0 router, 0 beyond the stock rules
     - 251.856 x 135.0 um die, 62.5% routed
     - :doc:`r8_neighbour_rejection`
   * - r8
     - top
     - ``make signoff`` from a clean clone and the top's run under the release bars: SIGNOFF PASS
     - +3.0 sign-off
     - 0
     - +1.8 sign-off
     - 0
     - 0 router, 0 beyond the stock rules
     - 525.312 x 328.32 um die
     - :doc:`r8_neighbour_rejection`

Sign-off's own figures of each whole run are in ``runs/signoff.csv``, which ``signoff run --record`` writes and
its ``record`` check compares against.

The reference model's study of the decisions against the input level, which sets the filter bank's input limit, is
recorded in :doc:`m1_input_limit`. Its study of the wrong decisions of a -6 dB subcarrier within that limit, which
sets the figures of the equalizer lane's operating range, is recorded in :doc:`m2_error_floor`.

The hand-off views written from the r3 layouts, with the time that ``make handoff`` took and what its check found,
are recorded in :doc:`h1_handoff`.

.. toctree::

   s1_first_synthesis
   p1_first_placement
   r1_first_routing
   r2_first_signoff
   r3_whole_signoff
   r4_closure
   r5_clean_build
   r6_release
   r7_register_names
   r8_neighbour_rejection
   m1_input_limit
   m2_error_floor
   h1_handoff
