m2: decisions of a -6 dB subcarrier within the input limit
===========================================================

The equalizer lane's operating range said that the decisions are right from the start, and the filter bank's input
limit was said to cover the decisions from about 200 rounds after reset, with rare wrong ones before that only among
stronger subcarriers. Run m1 had found 19 wrong decisions of -6 dB subcarriers without a clip in rounds 64 to 191,
at levels from 10.6 to 13.5 dB below full scale. Run m2 measured how often a subcarrier at -6 dB decides wrong on a
clean input within the limit, beside strong neighbours and with no neighbour on, before and after round 192.

Method
------

``model/input_limit.py`` drives the band's reference model (both lanes, every subcarrier that is on decided) at the
reset configuration with the clean signal of m1 and judges the decisions by the same rule: windows of 32 rounds from
round 64 on, a part at the outer level where its magnitude reaches the mean magnitude of the window's I and Q parts,
and the best quarter turn of each polarization. Two mixes of fixed levels were added to the script for this run:

- ``strong3``: subcarriers 3, 5 and 7 at +3 dB and the other thirteen at -6 dB, 13.5 dB below full scale, so
  subcarriers 4 and 6 lie between two strong neighbours.
- ``alternate``: the even subcarriers at -6 dB and the odd ones off, 20.1 dB below full scale, so no subcarrier that
  is decided has a neighbour on.

A subcarrier that is off still draws its symbols, so every mix of one seed sends the same symbols, and it is left out of
the decisions and of the alignment check. That check failed, as it must, on ``alternate`` seed 1 with the sent symbols
moved by one symbol either way (1,868 of 2,048 decisions wrong against the moved symbols). The runs of m1 are unchanged:
``weak10`` seed 7 at 512 rounds gave the same wrong decision as in m1 (subcarrier 14, rounds 96 to 127, no clip). The
run was::

    python3 model/input_limit.py strong3 alternate --seeds 1-1000 --rounds 512 --jobs 14

with one thread for each job's numerical library, in 2,622 s on the 15 cores.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mix
     - RMS below full scale
     - Runs
     - -6 dB decisions wrong in rounds 64 to 191
     - in rounds 192 to 223
     - from round 224
     - +3 dB decisions wrong from round 64
   * - ``strong3``
     - 13.5 dB
     - 1,000
     - 32 of 26,624,000
     - 2 of 6,656,000
     - 0 of 59,904,000
     - 0 of 21,504,000
   * - ``alternate``
     - 20.1 dB
     - 1,000
     - 11 of 16,384,000
     - 1 of 4,096,000
     - 0 of 36,864,000
     - none on
   * - both
     -
     - 2,000
     - 43 of 43,008,000
     - 3 of 10,752,000
     - 0 of 96,768,000
     - 0 of 21,504,000

No wrong decision lay within 64 samples of a clip of 10 LSB: the largest clip beside each of the 46 was 0.0 LSB.
Of the ``strong3`` runs, 65 clipped a sample by more than half an LSB, at most 0.0024% of their samples, and none of
the ``alternate`` runs did. The wrong decisions came from 31 runs of ``strong3`` and 12 of ``alternate``, and three
runs had two each (``strong3`` seeds 43, 322 and 661). Seeds 594 and 832 had one in each mix.

.. list-table::
   :header-rows: 1

   * - Subcarriers
     - -6 dB decisions wrong from round 64, ``strong3``
     - ``alternate``
   * - 4 and 6, between two at +3 dB in ``strong3``
     - 10 (9 of them on 6)
     - 4 (all on 6)
   * - 2 and 8, beside one at +3 dB in ``strong3``
     - 7
     - 3
   * - 0, 1 and 9 to 15, with no neighbour at +3 dB
     - 17
     - 5

Subcarrier 6 made 13 of the 46 wrong decisions, 12 of them in rounds 64 to 191 (12 of 4.1 million, about three in
a million), against about one in a million over all. It stands out in both mixes, with and without neighbours, so
its position rather than its neighbours seems to set its rate; the cause was not studied. Over all subcarriers,
the rates of rounds 64 to 191 with strong neighbours and with none, 1.2 and 0.7 in a million, differ by less than
43 events can settle.

Neither mix had a wrong decision after round 223. The three in rounds 192 to 223 came from ``strong3`` seeds 360
(subcarrier 0) and 673 (subcarrier 6) and ``alternate`` seed 757 (subcarrier 8). So a -6 dB subcarrier at the reset
configuration has an error floor that no input limit removes, about one wrong decision in a million in rounds 64 to
191, and the specification now gives these figures in the equalizer lane's operating range and refers to them from
the filter bank's section, the integration notes, the release note and the README.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - equalizer lane, Operating range
     - the decisions are right from the start
     - the rates of a -6 dB subcarrier's wrong decisions by rounds, with or without neighbours
   * - filter bank, Neighbouring subcarriers
     - the limit covers the decisions from about 200 rounds after reset
     - no wrong decision at a clip within the limit; the lane's rates for a -6 dB subcarrier
   * - README, loaded band
     - every decision right
     - no wrong decision at a clip, and the -6 dB ones at the lane's rates

Not run or not covered
----------------------

- Only the reference model ran. It is bit-exact with the RTL on every bench run, but no RTL simulation of these
  mixes was made, and no test changed.
- Decisions were judged by the benches' rule only, with each window's own threshold. A fixed slicer at the ideal
  levels of the soft output was not applied, and in the first few hundred rounds the output level is still rising to
  ``L``, so such a slicer would count more.
- Rounds before 64 were not judged; a -6 dB subcarrier may still be locking there.
- Levels between -6 dB and +3 dB other than those of m1, noise, laser offsets, polarization mixing and
  root-raised-cosine pulses were not studied, and neither were configurations other than the reset one.
- None of 96.8 million decisions from round 224 on went wrong, which bounds that rate but does not prove it zero.
- The reported error power of the -6 dB subcarriers was not measured.
- Why subcarrier 6 decides wrong about three times as often as the others was not studied.
