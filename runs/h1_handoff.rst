h1: hand-off views of the r3 layouts
=====================================

``make handoff`` ran on a copy of the routed databases of run r3 (each level's ``6_final.*`` and the band's views
that the top was built on), named with ``HANDOFF_BAND``, ``HANDOFF_TOP`` and ``HANDOFF_VIEWS``. The layouts are
those of r2 and r3, and nothing was routed again. The target took 88 s on 3 threads, with a peak of 1.75 GB in the
band's constraint sessions, and wrote 28 files of 745 MB to ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - top's abstract
     - 2 s
   * - constraints of each mode, one session each, all three corners loaded
     - 5 s a mode at the top, 18 s at the band
   * - top's timing model, one session a corner
     - 4 to 5 s a corner
   * - copies, pin order, SRAM shapes and manifest
     - under 10 s
   * - hand-off check
     - 28 s

The check passed every item::

    PASS  scrx_top lef pins match the netlist's ports: 438 signal pins
    PASS  scrx_top lef supply pins: [('VDD', 'POWER'), ('VSS', 'GROUND')] on ['M8', 'M9']
    PASS  scrx_top clock-to-output of sym0_data[0] falls from SS to FF: SS 839.96 ps, TT 603.61 ps, FF 461.49 ps
    PASS  scrx_top south pins in the spine order: 280 in the order, 280 on the edge
    PASS  scrx_top gds holds four bands: 4 instances of scrx_band
    PASS  scrx_top gds access windows free of other metal: every signal pin's window holds only its own metal
    PASS  scrx_band gds access windows free of other metal: every signal pin's window holds only its own metal;
          known: rpt_frequency[1] on M5, rpt_frequency[4] on M5
    PASS  scrx_band in the top's gds equals its own gds: 1026657 shapes, 1367935 instances in each
    check_handoff: 72 passed, 0 failed

The top's timing model at SS gives the ``clk`` pin a clock tree path of 435 to 493 ps early and 520 to 577 ps late
over its input slews, around the mean arrival of 482.7 ps at the top's registers that sign-off found in r3.

Findings and fixes
------------------

The first run of the check failed on the pins' openings in both abstracts, and on the clock pins, whose clock tree
arcs name no related pin and which the check's first parser missed. The parser now reads them. The top's abstract then left 0.072 um open
beside each pin, as the band's does, and three top pins and two band pins had another net's wire inside that
opening, 0.024 um from the pin, which is the layer's least spacing. In the band's DEF the wires are M5 jogs of
``sym_index[0]`` and ``sym_data[26]`` beside ``rpt_frequency[1]`` and ``rpt_frequency[4]``, and in the top's DEF
wires of ``apb_pwdata[6]``, ``smp2_data[4]`` and ``smp0_valid`` beside three of its pins. A parent router could
lay a wire of another net there, where the abstract shows free room. The top's abstract now opens exactly the least
spacing of the pin's layer, so that only a wire onto the pin fits.

.. list-table::
   :header-rows: 1

   * - Opening beside each pin
     - Top pins with another net inside
     - Band pins with another net inside
   * - 0.072 um (the band's abstract)
     - 3 (``apb_pwdata[13]``, ``smp1_data[5]``, ``smp3_data[3]``)
     - 2
   * - the layer's least spacing (the top's abstract now)
     - 0
     - not changed

The band's abstract stays as it is, because the top was placed and routed on it, and its two findings stand as
known in the check. The top's LVS passed in r3, so the top's router used none of those openings.

Two other faults were found while the target was written. The constraints writer names the first loaded corner's
library in every driving cell, which a session at another corner cannot find, so the library is removed from those
lines. The platform's library folder holds two ``SIMPLE_RVT_FF`` files (``211120`` and ``250407``), so a file
pattern loads both, and the make include names the files of the platform's own lists instead.

Not checked
-----------

- No parent design was placed and routed on the top's abstract, and the timing models were not compared with the
  flat timing of the die.
- The constraints of each mode were not run through sign-off's early check.
- The top's timing models have no arcs on ``scan_in`` and ``scan_en``, which ``func`` cuts and holds. The models also
  leave out exceptions given with ``-to``, so ``scan_out`` has clock-to-output arcs in them although ``func`` cuts it.
- The three SPEF files of each level are the same extraction, because the kit's extraction rules hold one corner.
- The SRAM cells in both GDS files are empty, since the release has no layout of them.
- ``make handoff`` was not run on the flow's own results, which this build folder does not hold. It stopped at once
  with the missing files named, as it should.
