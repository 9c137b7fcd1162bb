Release notes
=============

Release 1.1
-----------

Release 1.1 of hanko-scrx is the design at commit ``0a4756d``: the top ``scrx_top`` with four copies of the hardened
partition ``scrx_band``, built for ASAP7 at 1.35 GHz on the derived SRAM release. It is **signed off**. One clean
build gave SIGNOFF PASS at both levels in sign-off's whole runs and again under the release bars, which fail every
open item, and every one of the project's own checks passed on both sets of runs. The layouts, the hand-off views
and every figure below come from that build (run r7).

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL is frozen at ``95c2bca``. The lanes' filter products, the filter bank's captured branches and the branch
  increments are packed words, so that sign-off's ``rtl`` check pairs every register of the band by name. The new
  RTL is proved equal to that of ``8529a80`` (see the specification, section RTL freeze). The band's synthesized
  area fell by 0.9%, so both dies are narrower: the band 250.56 by 135.0 um and the top 522.72 by 328.32 um.
- Both pending rows are gone: the band's ``rtl`` item passes, and the top's ``levels`` item with it.
- The hand-off gains ``shift`` timing models of both levels at SS, TT and FF, with arcs on every scan port.
- The band's unit test checks that a lane clock gate passes no edge while it is closed, and sign-off's ``faults``
  check plants an open gate on every whole run.
- The drop split takes the band's power from any whole run whose power check passed.

What was built and run
~~~~~~~~~~~~~~~~~~~~~~

A clean clone of ``6b654e5`` with an empty build folder ran ``make signoff``: release, vectors, synthesis and both
layouts in 4.7 minutes, the band's whole run (45 minutes on 3 cores), the top's (38 minutes on 8), and the own
checks. Before the top's run the clone moved to ``d8d56e2``, which rewrites the top's bump feed points for the
narrower die. The target took 1 hour 54 minutes and exited 0, and the whole runs wrote ``runs/signoff.csv``. The
clone then moved to ``0a4756d``, which commits that file, and make found nothing to rebuild. From there
``make signoff-release`` ran the same runs under the release bars (43 and 37 minutes) and the own checks on them,
and ``make handoff check-handoff`` wrote and checked the hand-off views. The final DEF of the band has the digest
``f27d0015...`` and that of the top ``e9f8aab7...``.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run (``make signoff``)
     - Release run (``make signoff-release``)
   * - ``scrx_band``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (``record`` 16 of 16)
   * - ``scrx_top``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (``record`` 17 of 17)

The verdict lines of the release runs::

    SIGNOFF PASS scrx_band: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS scrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks passed on both sets of runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - withdrawn shape
     - absent from the release, both netlists, both DEFs and both GDS files
   * - chip targets
     - 10 of 10
   * - supply bumps
     - 360 bumps on the routed mesh
   * - four-state reset
     - 7 of 7 at the band, 14 of 14 at the top
   * - scan shift
     - 19 of 19 at the band, 84 of 84 at the top through all four bands
   * - drop split
     - 1.636% on VDD and 1.677% on VSS against 2.0% (own load 1.308% and 1.390%)
   * - flat timing
     - 68 of 68: setup +17.0 ps at SS, hold +23.9 ps at SS and +8.9 ps at FF; port registers within 10.2 ps of
       541.9 ps at SS and within 10.7 ps of 316.5 ps at FF (limit 37.0 ps)

``make signoff`` took 1 hour 54 minutes and ``make signoff-release`` 1 hour 46 minutes, and both exited 0.

Figures
~~~~~~~

The release runs gave the figures of the whole runs, and each ``record`` check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scrx_band``
     - ``scrx_top``
   * - setup slack, func SS (740.7 ps)
     - +11.1 ps
     - +30.3 ps, on the band's timing views
   * - hold slack, worst corner (FF)
     - +9.2 ps
     - +9.3 ps
   * - shift mode, setup at SS and hold at FF
     - +4,515.7 ps and +9.2 ps
     - +4,896.4 ps and +9.3 ps
   * - mean clock arrival at the port registers, SS and FF
     - 302.2 ps and 170.8 ps
     - 511.4 ps and 298.4 ps (``clk``); 95.5 ps and 50.7 ps (``pclk``)
   * - port-register skew, clock skew
     - 10.9 ps, 24.3 ps
     - 14.1 ps, 19.5 ps
   * - static drop (worst of VDD and VSS)
     - 0.65% (limit 1.0%)
     - 1.39% (limit 2.0%)
   * - power on the ``workload`` run, TT
     - 158.1 mW
     - 663.1 mW, each band at 158.1 mW
   * - die and utilization
     - 250.56 x 135.0 um, 33,826 um2 (goal 34,100), 62.4%
     - 522.72 x 328.32 um, 171,619 um2 (goal 173,500)
   * - cells
     - 108,444 synthesized, 108,012 logic cells, 115,824 placed, 19,008 registers
     - 11,259 synthesized, 11,249 logic cells, 16,835 placed, 3,149 registers; 443,297 logic cells in all levels
   * - throughput on the ``workload`` run
     - 16 symbols per 20 cycles
     - 16 symbols per 20 cycles at every band
   * - coverage, lines and branches
     - 100% and 100%
     - 99.4% and 99.1%
   * - mutants caught, all and control (release count)
     - 28 of 30 and 20 of 20
     - 30 of 30 and 17 of 20 (bars 85% and 70%)
   * - ``rtl`` check
     - 7 of 7 items; 19,008 registers paired, 17,168 next states proved, 1,840 points on random runs
     - 7 of 7 items; 3,165 of 3,171 next states proved, 6 points on random runs
   * - DRC beyond the stock rules, router violations
     - 0 on 73 of 364 windows, 0 (87.3% of the band over eight draws and the top's)
     - 0 on 350 of 1,749 windows, 0
   * - LVS
     - pass (7 of 7 items)
     - pass (7 of 7 items)

Hand-off
~~~~~~~~

``make handoff`` wrote 34 files of 776 MB from the release build to ``build/handoff/``, and ``make check-handoff``
passed 110 of 110 items. Its bad copy, which lacks a pin, a manifest row and the band's ``shift`` model at FF and
whose top ``shift`` model at SS has lost its scan arcs, failed 9 of 106 items as it must. The six ``shift`` models
are new in this release: they carry setup and hold arcs on every scan input and ``scan_en``, and a clock-to-output
arc on every scan output, against the clock of each chain. The manifest that the rule writes,
``build/handoff/manifest.tsv``, read as follows (sizes in bytes, digests in sha256):

.. code-block:: text

    file  bytes  sha256
    pin_order/band_spine.txt  884  b7082b9b68236fd7cc515d5197b3857cfeb4c1d418e7295fa7b2a6ddc072db7a
    pin_order/top_south.txt  3816  45bbc81bda32c8321ef33a4f3f3e5926fa7f93635b942623fa5d94bd14e8c93b
    release/check_withdrawn.py  4233  2a597b205ba758e303457e1991df152654f05cd93708e7eeb6c160768d12537f
    release/derive_release.py  7053  fbea03bf355391ea52f0c2d4c0f3ac7b9cc6d85a61b18fd3f720cf60067c075c
    release/sram_shapes.tsv  907  187fb82d690295b2f6ea74ed178b92b1ce48eef952425761849bee8ca22624c6
    release/withdrawn.txt  346  a773be63fd6f75e626b39dad3e6a469269447e24ce839fc03d15214c56f1f6fc
    scrx_band/scrx_band.gds  134154596  0c25d528d8b491328f82fb6552c3ebb11177d7a9dc76b5021b3208cc8b888997
    scrx_band/scrx_band.lef  141814  90896fe12186e964501612858761315417fab9db4674bc944f3493fb9c29f6aa
    scrx_band/scrx_band.v  14686247  558cd430a55b36ffc5a90c0f76bce64d007135cd5d432756ac10f3cf11a1480f
    scrx_band/scrx_band_FF.lib  461492  f6130f422dbef82b3d1d1557e6f83a80c18d7c733311a33c9d6418066e1f1293
    scrx_band/scrx_band_FF.spef  122133783  3a9269301621babd60dfe3e536d00f98cb1874c450d1030d2aa4ad9259d877d7
    scrx_band/scrx_band_SS.lib  464986  3a2a6a2d7f939ab2cf13d497008e6b714c343d3fdb0701d9e496e27423f982a5
    scrx_band/scrx_band_SS.spef  122133783  3a9269301621babd60dfe3e536d00f98cb1874c450d1030d2aa4ad9259d877d7
    scrx_band/scrx_band_TT.lib  466269  4ca74729a6ba2c78d06f91945e9221fcd17cc87e6b63f17a5b8f6feb92677995
    scrx_band/scrx_band_TT.spef  122133783  3a9269301621babd60dfe3e536d00f98cb1874c450d1030d2aa4ad9259d877d7
    scrx_band/scrx_band_func.sdc  80631  96a3b9a200531bdcf678da6431f1adfb0c38989276832615eb303b087f85d9e9
    scrx_band/scrx_band_shift.sdc  79993  fe208a80cb03ce7ffb044c018970fa2beace3863a07f7999ab697416eb2a5fbc
    scrx_band/scrx_band_shift_FF.lib  464036  9f34a626789da897332d6df474e64e45c22737ba13459b300ea431dbe4e3c331
    scrx_band/scrx_band_shift_SS.lib  467667  6c44b1998a8c767d61a31ca80e826fd439709da2283d4e0e8fe8d4e0013ff5a5
    scrx_band/scrx_band_shift_TT.lib  468827  3d692881a368af1df9746397270ed08e1da38cce82bfeab3ded851c0fd96d417
    scrx_top/scrx_top.gds  169499232  89378ce8dc78f1e9a58ac5699f34eb9628f12e566f5049a5f4354a454434fcfa
    scrx_top/scrx_top.lef  95020  5b401cd01c8ca87d113d24ac626341f5d9554886919225578b72b9c915cfea66
    scrx_top/scrx_top.v  1924428  4d0559e8e5d63265ec7e36e78f30a38702a2ddb9ace01451790fec578d4dfebc
    scrx_top/scrx_top_FF.lib  1052595  48d9681700ebafc6a1daf173433205895ed2171f5f9c56c0276831235cbe11c7
    scrx_top/scrx_top_FF.spef  26414903  8be776b5bb7fc046ac879af986743e50f3a7f118627b4d5b7b6b44ea209d4f2a
    scrx_top/scrx_top_SS.lib  1033583  aa3cde5a1a7c575b00fac25757d848966aed56cd218e9699982d2c2b92d16e88
    scrx_top/scrx_top_SS.spef  26414903  8be776b5bb7fc046ac879af986743e50f3a7f118627b4d5b7b6b44ea209d4f2a
    scrx_top/scrx_top_TT.lib  1048698  c9f37ca94db5738cc441a116792aba5e87b5d538e31f958941d9fdf4afa4e3db
    scrx_top/scrx_top_TT.spef  26414903  8be776b5bb7fc046ac879af986743e50f3a7f118627b4d5b7b6b44ea209d4f2a
    scrx_top/scrx_top_func.sdc  195088  ca60f1e37e4dbb3327651d499dc7fed7dc9a181485ecf3c5160853c3803b1fba
    scrx_top/scrx_top_shift.sdc  192265  1e2a1d07d6216bef05b99ca7f63e25a23269237fdaf3100c93b2c0e45386e969
    scrx_top/scrx_top_shift_FF.lib  1139386  4d43f446837860a8832e2ec11584ab90670bab44d983ac29b81b2967115120d3
    scrx_top/scrx_top_shift_SS.lib  1125272  9b6730227ca949ef0913ed0203351ecbf66e7560d5808ec32c428371113dc4bb
    scrx_top/scrx_top_shift_TT.lib  1137555  2d7e87931736b5ed16b8d1f1503e11b7d6ffb6b9c7a08b8cf947ac06db9a2f2f

The three SPEF files of each level are one extraction under each corner's name. What each file holds, and how to
rebuild it, is in :doc:`integration` (Views).

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - DRC on a sample of windows
     - band 73 of 364 windows and top 350 of 1,749 in each run; 87.3% of the band's area has been in a checked
       window over eight draws and the top's
     - sign-off checks a fifth of the windows of a large die
   * - ``rtl`` points on random runs
     - 1,840 of 58,126 compare points of the band
     - restructured multipliers leave their next states undecided; no difference in 64 runs of 20,000 cycles
   * - SRAM cells empty in both GDS files
     - 42 macros of 2 shapes
     - the release has no layout of either shape; merge the SRAM layouts under the same cell names before tape-out
   * - one extraction in the three SPEF files of each level
     - SS, TT and FF files equal
     - the kit's extraction rules hold one process corner

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of ``0a4756d`` with an empty ``build/``::

    make signoff
    make signoff-release
    make handoff check-handoff

``make signoff`` builds both levels and records the whole runs' figures in ``runs/signoff.csv``, which the release
runs then compare with. The derived SRAM release is that of release 1.0 (below).

Release 1.0
-----------

Release 1.0 of hanko-scrx is the design at commit ``40919e1``: the top ``scrx_top`` with four copies of the hardened
partition ``scrx_band``, built for ASAP7 at 1.35 GHz on the derived SRAM release. It is **not signed off**. Sign-off's
release runs, which fail every open item, say SIGNOFF FAIL at both levels, on one cause: sign-off's ``rtl`` check of
the band, which stands in ``signoff/pending`` as a tool item. Every other check passes at both levels. The layouts,
the hand-off views and every figure below come from the one clean build described here (run r6).

What was built and run
~~~~~~~~~~~~~~~~~~~~~~

A clean clone of ``82b6b14`` with an empty build folder derived the SRAM release, wrote the bench vectors, and
synthesized and routed both levels (``make release vectors flow``, 6.5 minutes). The clone was then moved to
``40919e1``, whose commits change only the ``Makefile`` (the target below and the folder that the own checks read);
make found nothing to rebuild. From there ``make signoff-release`` ran:

1. ``signoff run signoff/scrx_band.toml --release -j 3 --out build/signoff/release/scrx_band`` (59 minutes),
2. ``signoff run signoff/scrx_top.toml --release -j 8 --out build/signoff/release/scrx_top`` (65 minutes),
3. the project's own checks on those two runs (``make ... WHOLE_OUT=build/signoff/release``).

The target took 2 hours 41 minutes and ended with exit code 2: both release runs fail, and the drop split stopped
(see the open items). Every other own check passed: the withdrawn shape absent, chip targets 10 of 10, supply bumps,
four-state reset 7 of 7 and 14 of 14, scan shift 19 of 19 at the band and 84 of 84 at the top through all four
bands, and flat timing 68 of 68 (setup +13.9 ps at SS, hold +17.9 ps at SS and +8.9 ps at FF, the port registers
within 5.2 ps of their mean clock arrival of 544.9 ps at SS and within 6.4 ps of 313.2 ps at FF).

``make handoff check-handoff`` then wrote and checked the hand-off views of the same build. The layouts are those
of runs r4 and r5 byte for byte: the final DEF of the band has the digest ``5389355c...`` and that of the top
``7cc48276...``. No separate ``make signoff`` ran on this build; the record that the release runs compare their
figures with (``runs/signoff.csv``) was written by run r5 on the same layouts, and both ``record`` checks passed.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (release bars)
     - Passed
     - Failed
   * - ``scrx_band``
     - SIGNOFF FAIL
     - 28 checks
     - ``rtl``
   * - ``scrx_top``
     - SIGNOFF FAIL
     - 29 checks
     - ``levels``

The band's ``rtl`` check compares the routed netlist with the RTL. It leaves 2,192 registers of the RTL without a
partner (``u_pfb.capture``, ``u_pfb.g_branches[*].u_branches.increment`` and the lanes' ``u_fir.product``, which
its reading of the RTL names with one index fewer than the netlist does) and then finds 1,152 next states different
behind them, over its random runs. Sign-off's ``equiv`` proves the same netlist equal to the synthesized one, the
project's proof of the routed netlist against the RTL (``make equivalence-final``) passes, and the same check
passed on the r3 layout with the same RTL, configuration and synthesized netlist. The item is therefore listed as a
tool item, and at a release an open item fails. The top's ``levels`` check needs the band's run to say PASS, so the
top fails with it.

The verdict lines, and the failed items::

    FAIL  rtl          5 of 6 items passed, 2980 s
            fail registers: 1152 of 16816 registers' next states differ from the RTL:
              g_lane[0].u_lane.u_fir.complex_i[0][0], ... and 1147 more [open: tool: ...]
            note: 2192 registers of the RTL have no partner: u_pfb.capture[3][174], ... and 2187 more
            note: 2192 registers of the final netlist have no partner: g_lane[0].u_lane.u_fir.product[0][0][0], ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL scrx_band (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt,
      levels, faults

    FAIL  levels       0 of 1 items passed, 0 s
            fail scrx_band: .../signoff/release/scrx_band/report.json says FAIL [open: tool: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL scrx_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt,
      faults

Figures of the release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure equals that of run r5 on the same layouts; each ``record`` check compared the run's main figures with
``runs/signoff.csv`` and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scrx_band``
     - ``scrx_top``
   * - setup slack, func SS (740.7 ps)
     - +13.5 ps
     - +31.7 ps, on the band's timing views
   * - hold slack, worst corner (FF)
     - +8.9 ps
     - +10.0 ps
   * - shift mode, setup at SS and hold at FF
     - +4,595.6 ps and +8.9 ps
     - +4,828.6 ps and +10.0 ps
   * - mean clock arrival at the port registers, SS and FF
     - 298.7 ps and 169.9 ps
     - 504.8 ps and 289.5 ps (``clk``); 105.1 ps and 56.4 ps (``pclk``)
   * - port-register skew, clock skew
     - 13.6 ps, 25.4 ps
     - 6.6 ps, 10.1 ps
   * - static drop (worst of VDD and VSS)
     - 0.78% (limit 1.0%)
     - 1.49% (limit 2.0%)
   * - power on the ``workload`` run, TT
     - 158.6 mW
     - 665.2 mW, each band at 158.6 mW
   * - die and utilization
     - 252.288 x 135.0 um, 34,059 um2 (goal 34,100), 62.5%
     - 526.176 x 328.32 um, 172,754 um2 (goal 173,500)
   * - cells
     - 109,569 synthesized, 109,128 logic cells, 117,541 placed, 19,008 registers
     - 11,259 synthesized, 11,249 logic cells, 16,683 placed, 3,149 registers; 447,761 logic cells in all levels
   * - throughput on the ``workload`` run
     - 16 symbols per 20 cycles
     - 16 symbols per 20 cycles at every band
   * - coverage, lines and branches
     - 100% and 100%
     - 99.4% and 99.1%
   * - mutants caught, all and control (release count)
     - 28 of 30 and 20 of 20
     - 30 of 30 and 17 of 20 (bars 85% and 70%)
   * - DRC beyond the stock rules, router violations
     - 0 on 73 of 364 windows, 0
     - 0 on 350 of 1,749 windows, 0
   * - LVS
     - pass (7 of 7 items)
     - pass (7 of 7 items)

The derived SRAM release
~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` copies the installed ASAP7 platform to ``build/release/asap7`` without the single-port 64x256 shape
(``fakeram7_64x256``) and writes what it removed to ``build/release/withdrawn.txt``. The release build uses 42 SRAM
macros of two shapes, ``fakeram7_128x64`` (6 in each band) and ``fakeregfile_128x64`` (4 in each band and 2 in the
top). The withdrawn shape is absent from the release, both synthesized netlists, both routed DEF and GDS files and
both routed netlists (``make check-withdrawn check-withdrawn-layout`` on the release build).

Hand-off
~~~~~~~~

``make handoff`` wrote 28 files of 783 MB from the release build to ``build/handoff/``, and ``make check-handoff``
passed 72 of 72 items; its bad copy, which lacks a pin and a manifest row, failed as it must. The manifest that the
rule writes, ``build/handoff/manifest.tsv``, read as follows (sizes in bytes, digests in sha256):

.. code-block:: text

    file  bytes  sha256
    pin_order/band_spine.txt  884  b7082b9b68236fd7cc515d5197b3857cfeb4c1d418e7295fa7b2a6ddc072db7a
    pin_order/top_south.txt  3816  45bbc81bda32c8321ef33a4f3f3e5926fa7f93635b942623fa5d94bd14e8c93b
    release/check_withdrawn.py  4233  2a597b205ba758e303457e1991df152654f05cd93708e7eeb6c160768d12537f
    release/derive_release.py  7053  fbea03bf355391ea52f0c2d4c0f3ac7b9cc6d85a61b18fd3f720cf60067c075c
    release/sram_shapes.tsv  907  187fb82d690295b2f6ea74ed178b92b1ce48eef952425761849bee8ca22624c6
    release/withdrawn.txt  346  a773be63fd6f75e626b39dad3e6a469269447e24ce839fc03d15214c56f1f6fc
    scrx_band/scrx_band.gds  136791888  99ed9d9eeb3ac6c3a0dd0b7c65d41676e41c709af3b94793099ed90118da1976
    scrx_band/scrx_band.lef  144326  134353ea7ca769226b777f517dc2c26f4753c84ad2568a958e97524afdd78412
    scrx_band/scrx_band.v  14798199  de2ef9555ab46e08e73c18c7ccd2aee9672671525ecdaf331e3e14dfc5fa52a3
    scrx_band/scrx_band_FF.lib  475178  90c32dc11b227928afea28083d1cf140bbb7d2741a4c8e9426e2fa94f37a9a7a
    scrx_band/scrx_band_FF.spef  124627561  2dfb08c888e7c6def18c14fa29bc4de86ff5e1c8979df081ecad280d8cdf8428
    scrx_band/scrx_band_SS.lib  461904  faf8b1ca98291532e33c78fb96db5de09a611a68a6b97f1e71c4aa8cdbbb380d
    scrx_band/scrx_band_SS.spef  124627561  2dfb08c888e7c6def18c14fa29bc4de86ff5e1c8979df081ecad280d8cdf8428
    scrx_band/scrx_band_TT.lib  467851  400985b1c30fdab48264b70f7f945ff546b467be05768f4db2b9d3f68fb2c364
    scrx_band/scrx_band_TT.spef  124627561  2dfb08c888e7c6def18c14fa29bc4de86ff5e1c8979df081ecad280d8cdf8428
    scrx_band/scrx_band_func.sdc  88865  bdb3cb67b63769df4ab802657e409e1f1069dd15999cb47c368f2e5f32fb3314
    scrx_band/scrx_band_shift.sdc  88227  ea452e212ab67d655c856cc1eab453f8d70353358cbd742a1a2c7e749e610afb
    scrx_top/scrx_top.gds  171948616  0262997ed2393ca079bda0b038bcf08a9e5cdcb3c3dc3f2d2ad918570774b7e7
    scrx_top/scrx_top.lef  95363  4b7f7f040c9e8ec0f39cf94a2ee429989e88af6a0e92dd350df8b444fe50b7a1
    scrx_top/scrx_top.v  1914470  ced695dbb1419f02b5d5f23d7936340fb319f4847518bc48e19a69f899658240
    scrx_top/scrx_top_FF.lib  1070789  e3624c8e923f1afde6b1538caaf4e103ace1ada0f779abd3661113e52b36be71
    scrx_top/scrx_top_FF.spef  26160952  090b0072340521e008e9fde766e729bc35cc23b6066c7cf802f1ba17a57337f5
    scrx_top/scrx_top_SS.lib  1044557  008b62df4066b15799f5bfab87e0679ae401d6298c4f5080f7c423a04f63f513
    scrx_top/scrx_top_SS.spef  26160952  090b0072340521e008e9fde766e729bc35cc23b6066c7cf802f1ba17a57337f5
    scrx_top/scrx_top_TT.lib  1054519  47fcb22baa84bd7df4da80749ee1f8e22c2471dc90421620a97d1104c7b7cced
    scrx_top/scrx_top_TT.spef  26160952  090b0072340521e008e9fde766e729bc35cc23b6066c7cf802f1ba17a57337f5
    scrx_top/scrx_top_func.sdc  190876  7fda9d463586f6b275c923025d35d3354a868d92830e07028b022a400ca10e3b
    scrx_top/scrx_top_shift.sdc  188053  965eb74b0f486e67a28ef7ce84834fc907d2f230e5d0f36262dc3d7af5d840a4

The three SPEF files of each level are one extraction under each corner's name, since the kit's extraction rules
hold one process corner. What each file holds, and how to rebuild it, is in :doc:`integration` (Views).

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``scrx_band:rtl:registers``, a tool item
     - 1,152 of 16,816 registers' next states, behind 2,192 registers without a partner
     - sign-off's reading of the RTL names three arrays' bits with one index fewer than the netlist does, and its
       search by behaviour pairs them on the r3 layout but not on this one
   * - ``scrx_top:levels:scrx_band``, a tool item
     - the band's run says FAIL (OPEN without the release bars)
     - follows from the band's item
   * - DRC on a sample of windows
     - band 73 of 364 windows, top 350 of 1,749 in this run; 84.7% of the band's area has been in a checked window
       over the draws of runs r4 and r5
     - sign-off checks a fifth of the windows of a large die
   * - SRAM cells empty in both GDS files
     - 42 macros of 2 shapes
     - the release has no layout of either shape; merge the SRAM layouts under the same cell names before tape-out
   * - No ``scan_in`` or ``scan_en`` arcs in the top's timing models
     - 36 ``scan_in`` pins and ``scan_en``
     - ``func`` cuts the scan inputs and holds ``scan_en``; time the chains with the ``shift`` constraints
   * - The drop split (``make check-ir-spread``) stopped on the release build
     - sign-off's drop of the top's own load alone, 1.418% on VDD and 1.494% on VSS, measured; the bands' load not
       added
     - the script takes the band's power only from a report that says PASS or OPEN, and the band's release run says
       FAIL; on run r5 it passed at 1.762% and 1.806%

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of ``40919e1`` with an empty ``build/``::

    make signoff-release
    make handoff check-handoff

``make signoff-release`` builds both levels first if they are not built. ``make signoff`` runs the same whole runs
without the release bars and records their figures in ``runs/signoff.csv``.
