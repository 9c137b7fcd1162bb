m1: input limit of the filter bank
==================================

The filter bank section limited the input only where -6 dB subcarriers sit among +3 dB ones (11.2 dB below full
scale), so a band with every subcarrier at +3 dB lay within the text. That band's input stands 8.1 dB below full
scale, and its clips turn decisions. The README gave the 11.2 dB figure with no condition. Run m1 measured the
decisions of the reference model over mixes of levels to find one limit for every mix.

Method
------

``model/input_limit.py`` drives the band's reference model (both lanes, all 16 subcarriers decided) at the reset
configuration with the clean signal of ``neighbours``: raised-cosine pulses of roll-off 0.1 over 14 symbols, 4 LSB a
16QAM unit at 0 dB, no noise, offset or linewidth, rounded and clipped to 8 bits. It checks every decision from round
64 on in windows of 32 rounds, by the benches' rule (outer level at or above the mean magnitude of the window's I and
Q parts, best quarter turn of each polarization). Rounds 64 to 191, while the taps settle, are counted apart from
rounds 192 on. A wrong decision counts as one at a clip when a sample within 64 samples of the symbol's centre, the
prototype's span, lies at least 10 LSB beyond full scale. Each run also checks that outputs shifted by one symbol
give more than half of the decisions wrong, and this check failed as it must with the sent symbols moved by one
symbol either way.

The mixes put the weak subcarriers at -6 dB and the rest at one common level: ``weakN`` has N weak ones among +3 dB
ones (``weak10`` has the levels of ``neighbours``), and ``one``, ``quarter``, ``third`` and ``half`` put 1, 4, 5 and
8 weak ones among the level in the name. ``equal`` puts all 16 at one level. The runs were::

    python3 model/input_limit.py weak8 weak9 weak10 weak11 weak12 weak13 one+1.0 one+0.0 one-0.5 one-1.0 \
        third+1.0 third+0.0 third-0.5 third-1.0 equal+2.0 equal+1.0 equal+0.0 --seeds 1-56 --rounds 512 --jobs 14
    python3 model/input_limit.py equal+3.0 --seeds 1-28 --rounds 512 --jobs 12
    python3 model/input_limit.py half+0.79 third-0.26 quarter-0.54 one-1.21 half+0.18 third-0.83 quarter-1.08 \
        --seeds 1-42 --rounds 1024 --jobs 14
    python3 model/input_limit.py half+0.18 third-0.83 quarter-1.08 one-1.72 --seeds 43-98 --rounds 1024 --jobs 14

The first and the last two batches ran with an earlier form of the script, which named two families ``one_weak``
and ``third_weak`` and printed its summary differently. Four of their runs with wrong decisions were repeated with
the committed script and gave the same decisions and clips::

    run half+0.79 seed 4: RMS 12.51 dB below full scale, 0.0024% of samples clipped, 1 wrong of 245760: subcarrier 10 (-6.0 dB) in rounds 224-255, largest clip 26.6 LSB
    run quarter-1.08 seed 47: RMS 13.01 dB below full scale, 0.0000% of samples clipped, 1 wrong of 245760: subcarrier 9 (-6.0 dB) in rounds 64-95, largest clip 0.0 LSB
    run weak10 seed 6: RMS 11.56 dB below full scale, 0.0256% of samples clipped, 1 wrong of 114688: subcarrier 11 (-6.0 dB) in rounds 160-191, largest clip 26.1 LSB
    run weak10 seed 7: RMS 11.55 dB below full scale, 0.0195% of samples clipped, 1 wrong of 114688: subcarrier 14 (-6.0 dB) in rounds 96-127, largest clip 0.0 LSB

Results
-------

.. list-table::
   :header-rows: 1

   * - Mix
     - RMS below full scale
     - Runs
     - -6 dB decisions from round 192: wrong of checked
     - -6 dB decisions in rounds 64 to 191: wrong at a clip, without
     - Other decisions from round 64: wrong of checked
   * - ``equal+3.0``
     - 8.1 dB
     - 28
     - none at -6 dB
     - none at -6 dB
     - 262 of 3,211,264, all at a clip
   * - ``equal+2.0``
     - 9.1 dB
     - 56
     - none at -6 dB
     - none at -6 dB
     - 46 of 6,422,528, all at a clip
   * - ``equal+1.0``
     - 10.1 dB
     - 56
     - none at -6 dB
     - none at -6 dB
     - 4 of 6,422,528, all at a clip
   * - ``one+1.0``
     - 10.3 dB
     - 56
     - 69 of 286,720
     - 36, 0
     - 1 of 6,021,120
   * - ``weak8``
     - 10.6 dB
     - 56
     - 174 of 2,293,760
     - 110, 1
     - 0 of 3,211,264
   * - ``weak9``
     - 11.1 dB
     - 56
     - 61 of 2,580,480
     - 29, 4
     - 0 of 2,809,856
   * - ``equal+0.0``
     - 11.1 dB
     - 56
     - none at -6 dB
     - none at -6 dB
     - 0 of 6,422,528
   * - ``one+0.0``
     - 11.3 dB
     - 56
     - 3 of 286,720
     - 3, 0
     - 0 of 6,021,120
   * - ``third+1.0``
     - 11.4 dB
     - 56
     - 11 of 1,433,600
     - 11, 0
     - 0 of 4,415,488
   * - ``weak10``
     - 11.5 dB
     - 56
     - 2 of 2,867,200
     - 3, 3
     - 0 of 2,408,448
   * - ``one-0.5``
     - 11.8 dB
     - 56
     - 0 of 286,720
     - 1, 0
     - 0 of 6,021,120
   * - ``weak11``
     - 12.1 dB
     - 56
     - 0 of 3,153,920
     - 0, 0
     - 0 of 2,007,040
   * - ``third+0.0``
     - 12.3 dB
     - 56
     - 1 of 1,433,600
     - 0, 1
     - 0 of 4,415,488
   * - ``one-1.0``
     - 12.3 dB
     - 56
     - 0 of 286,720
     - 0, 0
     - 0 of 6,021,120
   * - ``half+0.79``, ``third-0.26``, ``quarter-0.54``, ``one-1.21``
     - 12.5 dB
     - 4 x 42
     - 1 of 10,063,872 (``half+0.79``, at a clip of 26.6 LSB)
     - 0, 1
     - 0 of 29,675,520
   * - ``third-0.5``, ``weak12``
     - 12.7 to 12.8 dB
     - 2 x 56
     - 0 of 4,874,240
     - 0, 4
     - 0 of 6,021,120
   * - ``half+0.18``, ``third-0.83``, ``quarter-1.08``, ``one-1.72``
     - 13.0 dB
     - 3 x 98, 56
     - 0 of 22,923,264
     - 0, 2
     - 0 of 59,566,080
   * - ``third-1.0``, ``weak13``
     - 13.2 to 13.5 dB
     - 2 x 56
     - 0 of 5,160,960
     - 0, 3
     - 0 of 5,619,712

From round 192 on, every wrong decision lay at a clip. The smallest such clip was 11.0 LSB beyond full scale beside
a -6 dB subcarrier, and the subcarriers at +1 dB to +3 dB went wrong only at clips of 43 LSB or more, so the weakest
level sets the limit. The -6 dB subcarriers went wrong at a clip up to 12.5 dB below full scale and never
from 12.7 dB on, in 33 million settled decisions. The limit is set at the next half decibel, 13 dB (28 LSB a
component).

In rounds 64 to 191 the model made 19 wrong decisions of -6 dB subcarriers without a clip of 10 LSB, at levels from
10.6 to 13.5 dB, 19 of those rounds' 15.1 million weak decisions, and none from round 192 on. Four of them came from
seed 37, in rounds 160 to 191 of four different mixes, so a pattern of symbols rather than the level sets them off. No input limit
removes them, so the specification states the limit for the settled decisions and names the earlier rounds.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - input limit in the filter bank section
     - 11.2 dB below full scale, only with -6 dB subcarriers among +3 dB ones
     - 13 dB (28 LSB a component), whatever the levels, for the decisions after the taps settle
   * - 16 subcarriers at 0 dB (11.1 dB)
     - within the text
     - outside the limit; a common level must be -1.9 dB or below
   * - README
     - 11.2 dB, no condition
     - refers to the specification's limit

Not run or not covered
----------------------

- Only the reference model ran. It is bit-exact with the RTL on every bench run, but no RTL simulation of these
  mixes was made, and the benches were not changed. Their loaded runs sit 11.2 to 11.5 dB below full scale, short
  of the new limit.
- The limit rests on finite runs: none of 22.9 million settled -6 dB decisions at 13.0 dB went wrong, which bounds
  the rate but does not prove it zero.
- Only the clean signal with raised-cosine pulses ran, at the reset configuration. Noise, laser offsets, the
  channel and root-raised-cosine pulses were not studied, and neither were mixes outside these families.
- The cause of a wrong decision is judged by the largest clip within 64 samples of it. At 10.6 dB a clip of 10 LSB
  falls in that span by chance now and then, so the split between at a clip and without one is loose below about
  11.5 dB.
