r7: registers paired by name, and SIGNOFF PASS at both levels
=============================================================

This record covers the second RTL freeze (``95c2bca``), which packs three arrays so that sign-off's ``rtl`` check
pairs every register of the band by name, and the clean build of both levels that followed: ``make signoff``,
``make signoff-release`` and ``make handoff check-handoff`` from one fresh clone. Release 1.1 rests on it.

Cause
-----

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. On runs r4 to r6 it left
2,192 registers without a partner on each side and found 1,152 next states different behind them. Its list of the
points that it did not prove (``rtl/points.txt``) names those registers. Read again with the check's reading of the
RTL (the slang reading as written, whose script and netlist the check's folder keeps), they are the bits of three
arrays, which that reading names by the first index and the bit of the rest, while synthesis names them by element:

.. list-table::
   :header-rows: 1

   * - Array
     - Declared up to r6
     - The check's reading of the RTL
     - Synthesis
     - Bits
   * - ``g_lane[*].u_lane.u_fir.product``
     - ``[6][4]`` of 19 bits
     - ``product[0]``, 76 bits: ``product[0][75]``
     - ``product[0][3][18]``
     - 912
   * - ``u_pfb.capture``
     - ``[4][16]`` of 11 bits
     - ``capture[3]``, 176 bits: ``capture[3][174]``
     - ``capture[3][15][9]``
     - 704
   * - ``u_pfb.g_branches[*].u_branches.increment``
     - ``[8]`` of 18 bits, written whole
     - ``increment``, 144 bits: ``increment[143]``
     - ``increment[7][17]``
     - 576

The other 16,816 registers carry the same names in both. The three arrays' registers therefore paired only through
the check's search by behaviour, which found them on the r3 gates and not on those of r4 to r6. Synthesis neither
moved nor recoded them, so ``[[retimed]]`` would misdescribe them.

Fix
---

The names can agree in the synthesis script or in the declarations. Synthesis names unpacked arrays by element, by
first index and bit with rows that only constant indexes reach joined, or over the whole array. A trial of the
second kind made the three arrays agree and broke about 2,500 other bits (``u_pfb.history``, ``u_fir.window`` and
more), whose rows it joined. It followed the check's reading for every register only when given a list of all
19,000 register names from another reading of the RTL, which would have to be written anew with every change of the
source, and it then built a different netlist (108,147 cells). In the declarations, packed words give each bit one
name in every reader. So the RTL changed:

- ``u_fir.product`` is ``product_t [3:0] product [6]``, where ``product_t`` is a signed 19-bit type. The products
  keep their sign where they are extended.
- ``u_pfb.capture`` is ``logic [BRANCHES-1:0][CAPTURE_BITS-1:0] capture [COMPONENTS]``, and the transform's branch
  inputs take packed rows.
- ``total`` and ``increment`` in ``band_pfb_branches`` are packed words of a signed 18-bit type.

A fresh reading with the check's script of the new RTL and the new synthesized netlist shows every one of the
19,008 registers with a partner of the same name (five of them through a wire that copies the register).

The function is unchanged:

- The band's synthesized netlist is proved equal to the new RTL (``make equivalence``) and to the RTL of
  ``8529a80`` (``make equivalence-freeze``, about two minutes each), and so is the top's.
- The proof fails as it must on a copy whose captured branches are packed in reverse order. It found a difference
  at a corner-turn SRAM's write data 498 cycles from reset, after 3.5 minutes (``make equivalence-freeze-bad``). A
  copy whose filter products lost their sign gave no answer in the hour's budget, and the lane's unit test failed on
  it in every case (0 of 4).
- ``make vectors unit bench`` prints the same lines at ``95c2bca`` and at ``30c560c``, run times aside.

Sign-off's rtl check on the new layout
--------------------------------------

Before the whole runs, ``--only rtl,equiv`` on the band routed from the new netlist, in its own folder, on 4 cores
beside other work::

    PASS  equiv        6 of 6 items passed, 56 s
    PASS  rtl          7 of 7 items passed, 685 s
            note: not a full proof: 1840 of 58126 compare points rest on 20000 random cycles
              (g_lane[0].u_lane.u_cpr.detector[10], ... and 1837 more)
            note: nothing fails under the pending row scrx_band:rtl:registers in signoff 1.6d: remove the row if
              its fault is mended

The lines of ``points.txt`` before (r6) and after (r7):

.. list-table::
   :header-rows: 1

   * - Line
     - r6
     - r7
   * - only in the RTL
     - 2,192
     - 0
   * - only in the final netlist
     - 2,192
     - 0
   * - unmatched registers (next states that differ over random runs)
     - 1,152
     - 0
   * - undecided registers (resting on random runs)
     - 641
     - 1,840
   * - registers paired (of 19,008)
     - 16,816
     - 19,008
   * - next states proved
     - n/a (the item failed)
     - 17,168

The undecided points grew because the registers that now pair include the lanes' products and their sums, whose
next states pass through restructured multipliers. They rest on the 64 random runs of 20,000 cycles, with no
difference, as ``signoff help logic`` describes for the ``rtl`` check. Both pending rows were then removed.

The build
---------

A fresh clone of ``6b654e5`` with an empty build folder ran ``make signoff``. Release, vectors, synthesis and both
layouts took 4.7 minutes. Synthesis gave 108,454 cells at the band (109,579 in r6) and 11,265 at the top, macros,
clock gates and band instances included (108,444 and 11,259 without them, as in the table below). The band's netlist
and routed DEF equal those of the development build byte for byte. The floorplan sizes the band from its synthesized
area, which fell from 15,088 to 14,947 um2, so the band's die is 250.56 x 135.0 um (252.288 in r6) and the top's
522.72 x 328.32 um (526.176). Before the top's whole run started the clone moved to ``d8d56e2``, whose only change
rewrites the top's bump feed points for the narrower die: a CI dry run had failed ``check-bumps`` on the old ones.

Band
----

The band's whole run took 45 minutes on 3 cores, beside a CI dry run and an equivalence proof::

    PASS  ir           2 of 2 items passed, 1474 s
    PASS  rtl          7 of 7 items passed, 1287 s
    PASS  drc          3 of 3 items passed, 2478 s
            note: the deck ran on 73 of the die's 364 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2705 s
    PASS  faults       1 of 1 items passed, 23 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrx_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The ``faults`` check is new in this run: it plants a lane clock gate held open and requires the band's unit test to
fail (see Verification, section Lane clock gates).

Top
---

The top's whole run took 38 minutes on 8 cores, beside further DRC draws of the band. Its ``levels`` check read the
band's run of the same build::

    PASS  ir           2 of 2 items passed, 721 s
            drop/VDD: 1.3163 % (at most 2), 9.21 mV at u_freq.u_state.u_macro (5.3, 19.104)
            drop/VSS: 1.3904 % (at most 2), 9.73 mV at u_freq.u_state.u_macro (5.3, 18.72)
    PASS  drc          3 of 3 items passed, 2250 s
            note: the deck ran on 350 of the die's 1749 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
            pass scrx_band: build/signoff/scrx_band/report.json says PASS
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS starts at a band's ``rpt_power`` output and ends in the report queue of the frequency
loop (+30.3 ps). The top's control mutants reach 19 of 20 with the extra bench and 17 of 20 (85%) with the
design's own bench alone, which is what a release counts (bar 70%).

Against r6
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Band r6
     - Band r7
     - Top r6
     - Top r7
   * - synthesized cells
     - 109,569
     - 108,444
     - 11,259
     - 11,259
   * - placed cells
     - 117,541
     - 115,824
     - 16,683
     - 16,835
   * - cell area (um2)
     - 17,177
     - 17,019
     - 2,429
     - 2,405
   * - die (um2)
     - 34,059
     - 33,826
     - 172,754
     - 171,619
   * - utilization
     - 62.5%
     - 62.4%
     - n/a
     - n/a
   * - SLVT share
     - 8.2%
     - 14.0%
     - 12.6%
     - 13.3%
   * - setup slack, func SS
     - +13.5 ps
     - +11.1 ps
     - +31.7 ps
     - +30.3 ps
   * - hold slack, worst corner
     - +8.9 ps
     - +9.2 ps
     - +10.0 ps
     - +9.3 ps
   * - static drop, VDD and VSS
     - 0.78%, 0.65%
     - 0.64%, 0.65%
     - 1.43%, 1.49%
     - 1.32%, 1.39%
   * - power, workload at TT
     - 158.6 mW
     - 158.1 mW
     - 665.2 mW
     - 663.1 mW
   * - wire length
     - 596,514 um
     - 579,090 um
     - 258,329 um
     - 259,768 um

The own checks
--------------

``make signoff`` then ran the project's own checks on the two whole runs, and every one passed. The target took
1 hour 54 minutes in all and exited 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - withdrawn shape
     - absent from the release, both netlists, both DEFs and both GDS files
   * - chip targets
     - 10 of 10: top 522.72 x 328.32 um (1.592:1), channels 10.8 um, 42 SRAMs, SLVT 13.9% of the chip's cells
   * - supply bumps
     - 360 bumps on the routed mesh
   * - four-state reset
     - 7 of 7 at the band, 14 of 14 at the top
   * - scan shift
     - 19 of 19 at the band, 84 of 84 at the top through all four bands
   * - drop split
     - own load 1.308% and 1.390%, bands' load 0.328% and 0.287%: 1.636% on VDD and 1.677% on VSS against 2.0%
   * - flat timing
     - 68 of 68: setup +17.0 ps at SS, hold +23.9 ps at SS and +8.9 ps at FF; the port registers lie within 10.2 ps
       of their mean clock arrival of 541.9 ps at SS and within 10.7 ps of 316.5 ps at FF (limit 37.0 ps)

Each check's bad input failed as it must, the drop split's now on a band report whose power check failed.

DRC coverage of the band
------------------------

The whole run's draw and seven more draws of the band's ``drc`` with ``--seed`` 2 to 8 (each in its own folder, 3
cores, about 14 minutes each, beside the top's whole run and the release runs), with the top's draw over the four
copies, cover 87.3% of the band's area (``scripts/drc_coverage.py``)::

    drc_coverage: build/signoff/scrx_band/drc: 73 band windows, covered 0.0% -> 20.1%
    drc_coverage: build/signoff/drc_seed/band_s2/drc: 73 band windows, covered 20.1% -> 35.2%
    ...
    drc_coverage: build/signoff/drc_seed/band_s8/drc: 73 band windows, covered 71.2% -> 73.4%
    drc_coverage: build/signoff/scrx_top/drc: 350 top windows, 237 over a band, covered 73.4% -> 87.3%

Every draw passed. Each further draw added less (3.1 and 2.2 points for the last two), so the last eighth of the
band is left to the draws of later runs. The draws of r5 on the earlier layout do not count here.

Release runs
------------

``make signoff-release`` then ran on the same build, after the clone moved to ``0a4756d``, whose commits add
``runs/signoff.csv`` of these runs and change no built file (make rebuilt nothing). Sign-off's release bars fail
every open item, and each run's ``record`` check compares its figures with that file::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scrx_band: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The band's release run took 43 minutes on 3 cores and the top's 37 on 8. Every figure equals that of the whole
runs, and the top's control mutants counted by the design's own bench are 17 of 20 (85%, bar 70%).

The own checks on the release runs gave the results of ``make signoff`` figure for figure, among them the drop
split on the band's release report (1.636% and 1.677%) and flat timing 68 of 68. ``make signoff-release`` took
1 hour 46 minutes and exited 0.

Hand-off
--------

``make handoff check-handoff`` on the same build took 1.2 minutes. It wrote 34 files of 776 MB, the six new ``shift``
timing models among them, and the check passed 110 of 110 items. The bad copy failed 9 of 106 items as it must,
among them::

    FAIL  scrx_top shift SS liberty scan arcs: scan_en has [] to clk; scan_in[0] has [] to clk; ...
    FAIL  scrx_band shift FF liberty present: scrx_band/scrx_band_shift_FF.lib

The pictures in the documents were drawn from this build (``make pictures``, 19 s).

Not checked
-----------

- DRC ran on samples of windows: 87.3% of the band's area over eight draws and the top's, and 350 of the top's
  1,749 windows. The top's own logic outside the bands was not counted.
- Sign-off's ``rtl`` check rests 1,840 of its 58,126 compare points on random runs (no difference in 64 runs of
  20,000 cycles), among them the lanes' products, whose next states pass through restructured multipliers.
- The copy with unsigned filter products was not settled by the equivalence proof (no answer in 3,600 s). The lane's
  unit test caught it.
- The top's whole run timed each band through its Liberty views. The flat timing check linked the bands' netlists
  and parasitics instead, and passed.
- The three SPEF files of each level are one extraction, and the SRAM cells in both GDS files are empty, as before.
- Band mutant 26 (``u_sched.half``) still survives, with its reason in the verification plan. Mutant 22 is still a
  survivor in sign-off's count, and the band's unit test and the ``faults`` check now catch it.
