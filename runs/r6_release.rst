r6: the release build of release 1.0
=====================================

This record covers the build that release 1.0 rests on (see the release note in the documents): a clean clone, the
band's ``rtl`` tool item tried again, sign-off's whole runs of both levels under the release bars, the project's own
checks on those runs and the hand-off views. The RTL is unchanged (frozen at ``8529a80``).

The build
---------

A fresh clone of ``82b6b14`` with an empty build folder on a newly started machine ran ``make release vectors flow``
in 6.5 minutes (synthesis about 1 minute a level; the band's layout from floorplan to GDS 2.5 minutes and the top's
1.5). Both final DEF files are those of r4 and r5 byte for byte (``5389355c...`` for the band, ``7cc48276...`` for
the top), and synthesis again gave 109,579 cells at the band and 11,265 at the top, macros and clock gates
included. The clone was then moved to ``c9774fe`` and ``40919e1``, which change only the ``Makefile`` (the target
``signoff-release`` and the folder that the own checks read), and make found nothing to rebuild.

The band's rtl item again
-------------------------

Sign-off's ``--only rtl`` on the new build (4 cores, beside three trials of the band's layout checks) gave the result
of r4 and r5 in 833 s::

    OPEN  rtl          5 of 6 items passed, 833 s
            note: 2192 registers of the RTL have no partner: u_pfb.capture[3][174], ... and 2187 more
            note: 2192 registers of the final netlist have no partner: g_lane[0].u_lane.u_fir.product[0][0][0], ...
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or
              recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The list of points that the check did not prove (``rtl/points.txt``) names the registers without a partner. They are
the bits of three arrays, which the check's reading of the RTL names with one index fewer than the netlist does
(the last index that the RTL declares runs together with the bit index):

.. list-table::
   :header-rows: 1

   * - Array
     - Declared
     - The check's reading of the RTL
     - The netlist
     - Bits
   * - ``g_lane[*].u_lane.u_fir.product``
     - ``[6][4]`` of 19 bits
     - ``product[term][N]``, N from 0 to 75 over the four products' bits
     - ``product[term][k][bit]``
     - 912
   * - ``u_pfb.capture``
     - ``[4][16]`` of 11 bits
     - ``capture[component][N]``, N from 0 to 175 over the slots' bits
     - ``capture[component][slot][bit]``
     - 704
   * - ``u_pfb.g_branches[*].u_branches.increment``
     - ``[SLOTS]``
     - ``increment[N]``, N from 0 to 143 over the slots' bits
     - ``increment[slot][bit]``
     - 576

Behind them 1,152 next states stay unmatched (the lanes' ``complex_i`` and ``complex_q``, 480, the branches'
``branch``, 576, and the transforms' even and odd values, 96), and 641 are undecided. Synthesis did not move or recode
these registers, so ``[[retimed]]`` does not describe them, and the design keeps its RTL names.

Two more runs of the same check with ``--seed 2`` and ``--seed 3`` (4 cores each, side by side after the release
runs, 1,250 s and 1,077 s) gave the same result: the same 2,192 registers without a partner on each side and the
same 1,152 next states different. The outcome on this layout does not follow the draw of random stimulus. The row
stays a tool item, and at a release an open item fails.

Band (r6, release bars)
-----------------------

The band's release run took 59 minutes on 3 cores, beside a CI dry run for most of it::

    PASS  slack        36 of 36 items passed, 1278 s
    PASS  ir           2 of 2 items passed, 1860 s
            drop/VDD: 0.77986 % (at most 1), 5.46 mV at clkbuf_leaf_6_clk (132.894, 128.79)
            drop/VSS: 0.65314 % (at most 1), 4.57 mV at g_lane[0].u_ctx.g_bank[0].u_bank.u_macro (9.856, 120.576)
    FAIL  rtl          5 of 6 items passed, 2980 s
            fail registers: 1152 of 16816 registers' next states differ from the RTL: ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3330 s
            note: the deck ran on 73 of the die's 364 windows; --seed draws others
            note: 24420 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3565 s
            note: survivor 22 (all): rtl/common/clock_gate.sv:10: g_lane[0].u_gate.test_enable stuck at 1 ...
            note: survivor 26 (all): rtl/band/band_sched.sv:131: u_sched.half[1] inverted ...
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... synth_cells=1.0957e+05 die_area_um2=34059 core_area_um2=32957 cell_area_um2=17177
      power_mw=158.59 period_ns=0.7407 setup_slack_ns=0.013457 hold_slack_ns=0.00891 ...
    SIGNOFF FAIL scrx_band (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt,
      levels, faults

Top (r6, release bars)
----------------------

The top's release run took 65 minutes on 8 cores, most of them in DRC, beside a CI dry run for 40 of them::

    PASS  slack        36 of 36 items passed, 82 s
    PASS  rtl          7 of 7 items passed, 745 s
            note: not a full proof: 6 of 10335 compare points rest on 20000 random cycles ...
    PASS  mutants      2 of 2 items passed, 1034 s
            note: survivor 90 (control): rtl/lane/eq_update.sv:178: ...
            note: survivor 94 (control): rtl/band/scrx_band.sv:215: ...
            note: survivor 95 (control): rtl/lane/eq_update.sv:144: ...
    PASS  ir           2 of 2 items passed, 1053 s
            drop/VDD: 1.4274 % (at most 2), 9.99 mV at u_freq.u_state.u_macro (5.3, 19.104)
            drop/VSS: 1.4943 % (at most 2), 10.5 mV at u_freq.u_state.u_macro (5.3, 18.72)
    PASS  lvs          7 of 7 items passed, 1169 s
    PASS  drc          3 of 3 items passed, 3880 s
            note: the deck ran on 350 of the die's 1749 windows; --seed draws others
            note: 246381 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed, 0 s
            fail scrx_band: .../signoff/release/scrx_band/report.json says FAIL [open: tool: ...]
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=11259 die_area_um2=1.7275e+05 core_area_um2=1.7035e+05 cell_area_um2=2428.7
      power_mw=665.25 period_ns=0.7407 setup_slack_ns=0.031704 hold_slack_ns=0.009956 ...
    SIGNOFF FAIL scrx_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt,
      faults

At a release the top's mutants count the design's own bench alone: 17 of 20 in control logic (85%, bar 70%), where
r5, with the extra bench, counted 19. Every other figure equals r5's; the table in the release note lists them.

Own checks
----------

``make signoff-release`` ran the own checks on the two release runs (``WHOLE_OUT=build/signoff/release``) after the
top's run. The whole target took 2 hours 41 minutes (9,637 s) and ended with exit code 2, because both release runs
failed and the drop split stopped:

- withdrawn shape: absent from the release, both synthesized netlists, both routed DEF, GDS and netlist files; the
  bad netlist failed as it must.
- chip targets 10 of 10: outline 526.176 x 328.32 um (1.603:1), channels 10.8 um, 42 SRAM macros, SLVT 8.4% of the
  chip's 486,847 cells (9,668 of 117,541 in a band, 2,101 of 16,683 in the top).
- supply bumps: 360 bumps land on the routed top's M9 straps; the sparse mesh failed as it must.
- four-state reset: 7 of 7 at the band, 14 of 14 at the top.
- scan shift: the band's 8 chains of 2,376 flops, 19 of 19; the top's 36 chains through all four bands (1,022,
  1,021, 1,022 and 84 flops in its own), 84 of 84.
- drop split: sign-off's drop of the top's own load ran (1.4176% on VDD and 1.4936% on VSS, against 1.418% and
  1.494% in r5), and then the script stopped: ``ir_spread: FAIL the band's sign-off report
  build/signoff/release/scrx_band/report.json says FAIL, neither PASS nor OPEN``. It takes the band's power only
  from a report that says PASS or OPEN, so on a release build whose band fails it cannot run; its two bad inputs
  did not run either. On r5 it passed at 1.762% and 1.806%.
- flat timing 68 of 68, as in r5::

       mode  corner  setup WNS  hold WNS
       func      SS       13.9      17.9
      shift      SS     4792.2      17.9
       func      FF      226.1       8.9
      shift      FF     5362.0       8.9
      port registers: mean clock arrival 544.9 ps at SS (within 5.2 ps), 313.2 ps at FF (within 6.4 ps)

  Both bad constraint files failed as they must (12 of 17 and 14 of 17 passed).

Hand-off
--------

``make handoff check-handoff`` on this build wrote 28 files of 783 MB and passed 72 of 72 items, and the bad copy
failed as it must. The manifest is quoted in the release note.

Layout pictures
---------------

The pictures in ``doc/images`` were drawn again from this build with ``make pictures``, and a picture of the routed
top 800 pixels wide was added for the README. The layouts are those of r4, but the top's pictures now draw the
band's abstract with one pin rectangle for each supply via (run r5).
