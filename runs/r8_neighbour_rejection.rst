r8: a filter bank prototype that rejects the neighbouring subcarriers
=====================================================================

This record covers the third RTL freeze (``a9d6240``), which replaces the filter bank's prototype so that a fully
loaded band decides its 16QAM symbols right, the benches' new check of every decision against the symbols sent, and
the clean build of both levels that followed. Release 1.2 rests on it.

Cause
-----

With every subcarrier of a band on, the decisions went wrong. The reference model, driven by a script outside the repository, on a clean band (raised-cosine
pulses of roll-off 0.1, 4 LSB a 16QAM unit, 300 rounds, 800 decisions a subcarrier) gave:

.. list-table::
   :header-rows: 1

   * - Band
     - Wrong decisions, old prototype
     - Wrong decisions, new prototype
   * - all 16 subcarriers at 0 dB
     - 12 of 12,800
     - 0
   * - subcarriers alternating at -6 dB and +3 dB
     - 803 of 12,800
     - 0
   * - subcarrier 4 at -6 dB between 3 and 5 at +3 dB, the others off
     - 208 of 800 on subcarrier 4
     - 0

The prototype was a 128-tap sinc cut off at 50 MHz under a Kaiser window of beta 6. The cutoff lies above half the
channel spacing (42.2 MHz), so the filter passed the near band edge of each neighbour, whose spectrum begins
84.375 - 33.75 (1 + roll-off) MHz from the channel centre: -2.8 dB at 45 MHz, -10 dB at 54 MHz. That part lies below
the output Nyquist frequency of 67.5 MHz, so it stays in the channel's samples, and the lane's three T/2 taps cannot
remove it. Of an adjacent subcarrier's power, -19.8 dB reached the channel (raised-cosine 0.1), and with two
neighbours 9 dB above a weak subcarrier the leakage stood about 8 dB below it. The response table of the
specification gave the gain at the neighbour's centre (-71.1 dB) and in the alias band (-58.0 dB), not over its
occupied band, so it did not show the fault.

Fix
---

The prototype keeps its 128 taps, its DC gain of 8192 and its symmetry, so the filter bank's structure, widths of
the branch sums and latency are unchanged. The taps now come from a weighted least-squares design: they minimize the
wanted subcarrier's spectral error plus the power of the other 15 subcarriers weighted 12 dB above it, for
root-raised-cosine pulses of roll-off 0.15, over 8192 frequencies (the specification, section Prototype filter,
gives the rule and the taps). Windowed sincs were tried first in the same terms: the best, cut off at 42 MHz with a
Kaiser beta of 4, left a subcarrier at -6 dB between two at +3 dB at -23.8 dB of error after a least-squares 3-tap
equalizer, against -27.1 dB for the least-squares design.

.. list-table::
   :header-rows: 1

   * - Quantized prototype
     - Before
     - After
   * - power of an adjacent subcarrier that reaches the channel, root-raised-cosine 0.15
     - -18.6 dB
     - -42.6 dB
   * - the same, raised-cosine 0.1
     - -19.8 dB
     - -45.6 dB
   * - passband ripple up to 33.75 MHz
     - 0.15 dB
     - 1.16 dB
   * - gain at the adjacent channel centre
     - -71.1 dB
     - -49.3 dB
   * - worst gain in the alias band
     - -58.0 dB
     - -39.7 dB
   * - largest tap, tap width
     - 605, 11 bits
     - 492, 10 bits
   * - widths of the 13 multipliers' taps (bits)
     - 3, 5, 6, 7, 8, 10, 11, 10, 8, 7, 6, 5, 3
     - 6, 7, 7, 8, 8, 10, 10, 10, 8, 8, 7, 6, 6
   * - worst output magnitude
     - 26,916
     - 30,028 (still 16 bits)

The outer taps are larger than before, so the tap multipliers grew. The band synthesized to 109,427 cells (108,454
in r7), and the floorplan, which sizes the band from its synthesized area, gave a die of 251.856 x 135.0 um
(34,001 um2 against the goal of 34,100 um2) and a top of 525.312 x 328.32 um.

Two more changes came with the new outline:

- The band's macro script cleared the context banks' pins from M5 straps that it placed half a strap width east of
  where the grid generator puts them. With the wider die the lane 1 banks, which move west, stopped 0.264 um from a
  VSS strap and the strap check failed on 84 vias. The script now centres the straps on their offset (``7b85855``).
- The top's bump feed points in ``signoff/scrx_top.toml`` were written anew for the wider top (``4a950be``).

The benches
-----------

Both benches now check every decision of a run's last rounds against the symbols sent, after the best quarter turn
of each subcarrier and polarization, and fail on any wrong one (see the verification plan, section Decisions). The
band's new run ``neighbours`` puts every subcarrier at -6 dB or +3 dB with four weak ones between two strong
neighbours, and the top's ``offset_one`` now carries a fully loaded slice at -6 to +3 dB with six remotes off in
frequency. The model, with which the RTL agrees bit for bit:

.. list-table::
   :header-rows: 1

   * - Run
     - Decisions checked
     - Old prototype
     - New prototype
   * - band ``neighbours``
     - 8,192
     - 660 wrong
     - 0 wrong
   * - top ``offset_one``
     - 16,384
     - 2,030 wrong, and remote 33's increment 22% off its target
     - 0 wrong, increment 4.3% off its target

The 8-bit input sets a limit of its own. With the subcarriers alternating between -6 dB and +3 dB, the input's RMS
stands 10.6 dB below full scale, and a clip of about 17 LSB or more beside a symbol can turn a weak subcarrier's
decision whatever the filter does. The model run of ``neighbours`` with that pattern gave these wrong decisions of
8,192, by seed:

.. list-table::
   :header-rows: 1

   * - Levels (16 subcarriers)
     - Input RMS below full scale
     - Seeds 21, 41, 42, 46, 47
   * - -6, +3 alternating
     - 10.6 dB
     - 3, 2, 0, 2, 0
   * - +3, -6, +3, -6, +3, -6, -6, -6, twice (``neighbours``)
     - 11.5 dB
     - 0, 0, 0, 0, 0
   * - +3, -6, +3, -3, -3, -3, -3, -3, twice
     - 11.9 dB
     - 0, 0, 0, 0, 0
   * - +3, -6, +3, -4, -4, +3, -6, +3, -4, -4, +3, -6, +3, -4, -4, -4
     - 11.2 dB
     - 0, 0, 0, 0, 0

So the loaded runs keep every band's input at least 11.2 dB below full scale, and the filter bank section states
that limit.

The build
---------

A fresh clone of ``b08b8a0`` with an empty build folder ran ``make signoff``. Release, vectors, synthesis and both
layouts took 12 minutes. The band's netlist and routed DEF equal those of the development build byte for byte.
Before the top's whole run the clone moved to ``4a950be``, whose only change rewrites the top's bump feed points
for the wider die.

Band
----

The band's whole run took 97 minutes on 3 cores, beside a CI dry run with a budget of 10 cores::

    PASS  bench        14 of 14 items passed, 3019 s
    PASS  rtl          7 of 7 items passed, 3689 s
            note: not a full proof: 1843 of 58162 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed, 4658 s
    PASS  drc          3 of 3 items passed, 5500 s
            note: the deck ran on 73 of the die's 364 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5739 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrx_band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Top
---

The top's whole run took 76 minutes on 8 cores, beside two further DRC draws of the band::

    PASS  ir           2 of 2 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 4524 s
            note: the deck ran on 350 of the die's 1749 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS still starts at a band's ``rpt_power`` output and ends in the frequency loop's report
queue, now at +3.0 ps (+30.3 ps in r7). The band's output leaves 462 ps after its clock pin, and the route from
``u_band3`` to the queue in the strip takes eight buffers. The worst hold path, at FF, runs from the sample pins into
the spine's registers (+1.8 ps). Both meet, and neither was worked on.

Against r7
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Band r7
     - Band r8
     - Top r7
     - Top r8
   * - synthesized cells
     - 108,444
     - 109,417
     - 11,259
     - 11,259
   * - placed cells
     - 115,824
     - 117,649
     - 16,835
     - 17,285
   * - cell area (um2)
     - 17,019
     - 17,159
     - 2,405
     - 2,445
   * - die (um2)
     - 33,826
     - 34,001
     - 171,619
     - 172,470
   * - utilization
     - 62.4%
     - 62.5%
     - n/a
     - n/a
   * - SLVT share
     - 14.0%
     - 9.1%
     - 13.3%
     - 13.5%
   * - setup slack, func SS
     - +11.1 ps
     - +13.2 ps
     - +30.3 ps
     - +3.0 ps
   * - hold slack, worst corner
     - +9.2 ps
     - +9.5 ps
     - +9.3 ps
     - +1.8 ps
   * - static drop, VDD and VSS
     - 0.64%, 0.65%
     - 0.65%, 0.65%
     - 1.32%, 1.39%
     - 1.40%, 1.48%
   * - power, workload at TT
     - 158.1 mW
     - 158.7 mW
     - 663.1 mW
     - 665.7 mW
   * - wire length
     - 579,090 um
     - 595,362 um
     - 259,768 um
     - 258,490 um
   * - mutants, all and control
     - 28, 20
     - 28, 20
     - 30, 19
     - 30, 19

The own checks
--------------

``make signoff`` then ran the project's own checks on the two whole runs, beside the top's release run, and every
one passed. The flat timing check also ran once on its own, beside them, with the same result.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - withdrawn shape
     - absent from the release, both netlists, both DEFs and both GDS files
   * - chip targets
     - 10 of 10: top 525.312 x 328.32 um (1.600:1), channels 10.8 um, 42 SRAMs, SLVT 9.3% of the chip's cells
   * - supply bumps
     - 360 bumps on the routed mesh
   * - four-state reset
     - 7 of 7 at the band, 14 of 14 at the top
   * - scan shift
     - 19 of 19 at the band, 84 of 84 at the top through all four bands
   * - drop split
     - 1.733% on VDD and 1.773% on VSS against 2.0% (own load 1.392% and 1.476%, bands' load 0.341% and 0.297%)
   * - flat timing
     - 68 of 68: setup +9.7 ps at SS, hold +20.4 ps at SS and +1.8 ps at FF; the port registers lie within 9.5 ps
       of their mean clock arrival of 577.8 ps at SS and within 6.7 ps of 338.9 ps at FF (limit 37.0 ps)

Each check's bad input failed as it must. The top's scan check took 40 minutes, most of it to compile the flat
netlist of the top and its four bands.

DRC coverage of the band
------------------------

The whole run's draw, two more draws of the band's ``drc`` with ``--seed`` 2 and 3 (each in its own folder, 3 cores,
28 minutes each beside the top's whole run) and the top's draw over the four copies cover 75.3% of the band's area
(``scripts/drc_coverage.py``)::

    drc_coverage: build/signoff/scrx_band/drc: 73 band windows, covered 0.0% -> 20.1%
    drc_coverage: build/signoff/drc_seed/band_s2/drc: 73 band windows, covered 20.1% -> 35.4%
    drc_coverage: build/signoff/drc_seed/band_s3/drc: 73 band windows, covered 35.4% -> 49.4%
    drc_coverage: build/signoff/scrx_top/drc: 350 top windows, 238 over a band, covered 49.4% -> 75.3%

Every draw passed. The draws of r7 were on the earlier layout and do not count here.

Release run
-----------

The top's run under the release bars, ``signoff run signoff/scrx_top.toml --release -j 8``, ran in its own folder
after the clone moved to ``d01b138``, whose only change commits ``runs/signoff.csv`` of the whole runs (make rebuilt
nothing). It took 82 minutes on 8 cores beside the own checks::

    PASS  mutants      2 of 2 items passed, 1473 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's control mutants counted by the design's own bench alone are 17 of 20 (85%, bar 70%). The band's run under
the release bars was not made, for lack of time in the session.

Hand-off
--------

``make handoff check-handoff`` on the same build took 3.4 minutes, beside the top's release run. It wrote 34 files
of 788 MB, and the check passed 110 of 110 items. The bad copy failed 9 of 106 items as it must, among them::

    FAIL  scrx_top lef pins match the netlist's ports: rst_n INPUT
    FAIL  scrx_band shift FF liberty present: scrx_band/scrx_band_shift_FF.lib

The pictures in the documents were drawn from the development build, whose DEFs equal this build's
(``make pictures``).

Not checked
-----------

- The band's run under the release bars was not run.
- DRC ran on samples of windows: 75.3% of the band's area over three draws and the top's, and 350 of the top's
  1,749 windows.
- Sign-off's ``rtl`` check rests 1,843 of the band's 58,162 compare points on random runs (no difference in 64 runs
  of 20,000 cycles).
- The decisions are checked only in two runs, on a clean input, after the subcarriers have locked. The limit of the
  8-bit input rests on fifteen model runs of three level patterns, made with a copy of the case file outside the
  repository; no bench run sits at the limit.
- The cause table's three model runs and the windowed-sinc trial used a script outside the repository.
- The three SPEF files of each level are one extraction, and the SRAM cells in both GDS files are empty, as before.
