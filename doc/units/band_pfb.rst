Polyphase filter bank (band_pfb)
================================

``band_pfb`` splits the band segment into 16 subcarriers. It is a 16-channel polyphase filter bank that decimates by
10, one per polarization, so the bank is oversampled by 1.6. Every 10 valid input samples form a frame, and each frame
gives one complex sample of every subcarrier for both polarizations, shifted to baseband. The 16 results leave as 16
writes of 64 bits, two in a cycle, for the corner turn.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``in_data`` holds a sample
   * - ``in_data``
     - in
     - 32
     - X I, X Q, Y I, Y Q from bit 31 down, 8-bit two's complement each
   * - ``out_valid``
     - out
     - 2
     - bit 0 qualifies write slot 0 and bit 1 slot 1
   * - ``out_subcarrier0``, ``out_subcarrier1``
     - out
     - 4
     - subcarrier of the write in slot 0 or 1
   * - ``out_data0``, ``out_data1``
     - out
     - 64
     - X I, X Q, Y I, Y Q from bit 63 down, 16-bit two's complement each
   * - ``out_frame_end``
     - out
     - 1
     - asserted with the last write of a frame

Every output is driven by a flip-flop. In a cycle without a write, ``out_valid``, ``out_subcarrier0``,
``out_subcarrier1``, ``out_data0``, ``out_data1`` and ``out_frame_end`` are all zero.

Channels
--------

Frame ``n`` is made of the input samples ``x[10n]`` to ``x[10n + 9]``, where ``x[m]`` is the m-th valid input after
reset (``m`` from 0) and each polarization is taken as the complex value I + jQ. With the prototype filter ``h[l]``
below, the output of channel ``k`` for frame ``n`` is

.. math::

   y_k[n] = 2^{-7} \sum_{l=0}^{127} h[l]\, x[10n + 9 - l]\, e^{\,j 2\pi k (l - 10n)/16}

apart from the internal rounding given under Arithmetic. This is the input mixed down by
:math:`e^{-j2\pi k (m - 9)/16}`, filtered by the prototype and taken once every 10 samples. Channel ``k`` is subcarrier
``k``.

.. list-table::
   :header-rows: 1

   * - Channel k
     - Centre frequency relative to the band segment's centre
   * - 0 to 7
     - k x 84.375 MHz (0 to 590.625 MHz)
   * - 8 to 15
     - (k - 16) x 84.375 MHz (-675 to -84.375 MHz)

A tone of amplitude A at a channel centre gives A x 64 in that channel, with a constant phase. A full-scale tone
(amplitude 127) therefore gives 8128, and no input can drive an output beyond 30,028 in magnitude (see Arithmetic).

Prototype filter
----------------

The prototype is a lowpass of 128 taps at the input rate of 1.35 GS/s, designed by weighted least squares for
subcarriers of root-raised-cosine pulses with a roll-off of 0.15. Let ``S(f)`` be the power spectrum of one such
subcarrier at baseband (a raised cosine, flat to 28.69 MHz and zero from 38.81 MHz) and ``N(f)`` the sum of the
spectra of the other 15 subcarriers, each centred on its channel and folded into -675 MHz to 675 MHz. The real taps
``g[l]``, symmetric about 63.5, minimize

.. math::

   \sum_f S(f)\,|G(f) - 1|^2 + \left(10^{1.2} N(f) + 10^{-6}\right) |G(f)|^2

over the 8192 frequencies ``f = 1350 (i - 4096) / 8192`` MHz (``i`` from 0 to 8191), with ``G(f)`` the response of
``g`` taken about its centre and the DC gain held at 1. The neighbours are thus weighted as if they stood 12 dB above
the wanted subcarrier. Then ``h[l] = round(8192 g[l])``, and the rounding residue (``8192`` minus the sum of the
rounded taps) is split equally onto taps 63 and 64, so the DC gain is exactly 8192 and the filter stays symmetric
(``h[l] = h[127 - l]``). Every tap fits in 10-bit two's complement, and the largest is 492. The table lists the
first 64 taps.

.. list-table::
   :header-rows: 1

   * - Taps
     - Values
   * - 0 to 7
     - -8, -10, -12, -14, -15, -16, -16, -15
   * - 8 to 15
     - -14, -12, -10, -7, -3, 1, 5, 9
   * - 16 to 23
     - 17, 23, 29, 33, 37, 40, 42, 42
   * - 24 to 31
     - 41, 38, 33, 28, 20, 12, 2, -9
   * - 32 to 39
     - -23, -36, -49, -61, -72, -81, -88, -92
   * - 40 to 47
     - -93, -91, -85, -75, -62, -44, -22, 3
   * - 48 to 55
     - 34, 68, 105, 143, 183, 223, 263, 302
   * - 56 to 63
     - 339, 373, 405, 432, 455, 473, 486, 492

.. list-table::
   :header-rows: 1

   * - Response of the quantized prototype
     - Value
   * - passband ripple up to 33.75 MHz (half the symbol rate)
     - 1.16 dB
   * - -3 dB frequency
     - 37.3 MHz
   * - power of the adjacent subcarrier that reaches the channel, root-raised-cosine pulses of roll-off 0.15
     - -42.6 dB
   * - the same, raised-cosine pulses of roll-off 0.1
     - -45.6 dB
   * - gain at the adjacent channel centre (84.375 MHz)
     - -49.3 dB
   * - worst gain beyond 67.5 MHz (the output Nyquist frequency)
     - -39.7 dB
   * - worst gain from 92.8 MHz on, the band that aliases onto a subcarrier
     - -39.7 dB

The figure that counts for a loaded band is the power of a neighbour that reaches the channel over the neighbour's
occupied band, which starts 84.375 - 33.75 (1 + roll-off) MHz from the channel centre. That part lies below the
output Nyquist frequency, so it stays in the channel's samples beside the wanted spectrum, and the lane's three T/2
taps cannot remove it. The passband droop near the band edge, in turn, is within what the lane's taps equalize.

Neighbouring subcarriers
~~~~~~~~~~~~~~~~~~~~~~~~

The band supports any level of each subcarrier within the lane's operating range (-6 dB to +3 dB of ``L``, see the
equalizer lane), as long as the input keeps to the limit below, so neighbours may differ by 9 dB. At that difference
two neighbours leave 42.6 - 9 - 3 = 30.6 dB below the wanted subcarrier's power in its channel (root-raised-cosine
pulses of roll-off 0.15). The band testbench run ``neighbours`` puts every subcarrier at -6 dB or +3 dB, four of the
weak ones between two strong neighbours, and checks every decision against the symbols sent.

Keep the input's RMS at least 13 dB below full scale (28 LSB a component), whatever the subcarriers' levels. The sum
of 16 subcarriers is close to Gaussian, so the 8-bit input clips now and then, and a clip of about 11 LSB or more
beyond full scale within the prototype's span of a symbol can turn a decision of a subcarrier at -6 dB, whatever the
filter bank does. Stronger subcarriers need larger clips, so the limit is set by the weakest level in the range.
Sixteen subcarriers at 0 dB put the input 11.1 dB below full scale, outside this limit, so a band whose subcarriers
all share one level must keep it at -1.9 dB or below.

Within the limit no wrong decision of the reference model's runs m1 and m2 lay at a clip, and a subcarrier at -6 dB
keeps only the rare wrong decisions that the equalizer lane gives for its level at the reset configuration (Operating
range), with or without neighbours.

The script ``model/scrx_model/pfb_design.py`` designs the filter, prints these figures and the worst magnitudes below,
and writes the package ``band_pfb_coefficients_pkg``. The package holds the taps as a table indexed by multiplier and
input phase, the width that each multiplier's own taps need, the widths of the branch sums and the rotation constants.
The reference model takes the taps and constants from the same script.

Structure
---------

Filter
~~~~~~

The filter works as samples arrive. Thirteen multipliers per component read the input and the samples 10, 20 and so on
up to 120 inputs back, so the history holds the last 120 samples of both polarizations in flip-flops. When an input of
phase ``f`` (its place in the frame, 0 to 9) arrives, multiplier ``i`` multiplies the sample ``10i`` inputs back by tap
``10i + 9 - f``, and by zero where that passes tap 127. Every tap of every frame is used exactly once in this way. The
coefficient registers are loaded with the next phase's taps at each input, so the multipliers never wait on the table.
The four components share the coefficient registers.

Each product enters one of 16 accumulators per component, multiplier ``i`` always into accumulator ``10i mod 16``, and
each input rotates the accumulators by one place (accumulator ``p`` takes the sum held by accumulator ``p - 1``).
Products only ever enter the eight even places, and five of them take two products. The products of one place are
added in the cycle of the input and registered as one increment per place, which the accumulators take in the next
cycle. The input of phase 0 starts every accumulator at 64, the rounding offset of the capture. After the 10th input,
accumulator ``p`` therefore holds 64 plus the branch sum

.. math::

   v[p] = \sum_{q=0}^{7} h[p + 16q]\, x[10n + 9 - p - 16q]

and the capture register takes bits 17 to 7 of each accumulator, which is ``v[p]`` rounded to 11 bits.

Circular shift
~~~~~~~~~~~~~~

A frame starts 10 samples after the previous one, and 10 is not a multiple of 16, so the phase of the channel mixers
moves from frame to frame. The transform therefore takes the rounded branch sums rotated by ``10n mod 16`` places,
``w[p] = r[(p + 10n) mod 16]`` with ``r[p] = (v[p] + 2^6) >> 7``, which makes every channel's output phase independent
of ``n``. The shift takes the eight values 0, 10, 4, 14, 8, 2, 12 and 6 in turn, with ``n`` counted from the first
frame after reset. No data is moved for it. The first transform stage reads the capture register in the rotated order
instead.

Transform
~~~~~~~~~

Each polarization has its own 16-point transform
:math:`y_k = \sum_p w[p]\, e^{\,j2\pi kp/16}`, folded over the frame. Its first stage is a radix-2 step in decimation
in frequency. On cycle ``q`` (0 to 7) it reads ``w[q]`` and ``w[q + 8]``. Their exact sum goes to an 8-point
transform that yields the even channels, and their exact difference, rotated by :math:`e^{\,j\pi q/8}` in two cycles,
goes to a second 8-point transform that yields the odd channels. The two 8-point transforms are single-path
delay-feedback pipelines of three radix-2 stages (delays 4, 2 and 1). Each exact rotation by ``j`` is folded into the
butterfly that takes the rotated value, so it costs no stage of its own.

The sum waits one cycle, so the even transform starts one cycle ahead of the odd one. Both
8-point transforms of a polarization rotate their differences 1 and 3 by :math:`e^{\,j\pi/4}`, and the offset of one
cycle keeps these rotations apart, so the two transforms share one rotation. The even results are delayed by one cycle
at the end. Channel ``2m`` and channel ``2m + 1`` thus leave in the same cycle, in bit-reversed order of ``m``. The
transforms of the two polarizations run on one schedule.

Arithmetic
----------

All values are two's complement integers. A rounding adds half of the dropped weight and then shifts right
arithmetically (round half up). The widths below hold the worst magnitude of any input sequence, so no stage can
overflow and no stage saturates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
     - Rounding
     - Width
     - Worst magnitude
   * - product
     - sample times tap
     - exact
     - 18
     - 62,976
   * - branch sum
     - sum of 8 products, plus 64
     - exact
     - 18
     - 120,064
   * - capture
     - branch sum, bits 17 to 7
     - add 2^6, shift right by 7
     - 11
     - 938
   * - first butterfly
     - ``w[q] + w[q + 8]`` and ``w[q] - w[q + 8]``
     - exact
     - 12
     - 1,876
   * - first rotation
     - complex product with :math:`e^{\,j\pi q/8}`
     - add 2^8, shift right by 9
     - 13
     - 2,654
   * - 8-point stage 1
     - butterfly, pairs ``(t, t + 4)``
     - exact
     - 14
     - 5,308
   * - 8-point rotation
     - complex product with :math:`e^{\,j\pi t/4}` on the difference ``t``
     - add 2^8, shift right by 9
     - 14
     - 7,507
   * - 8-point stage 2
     - butterfly, pairs ``(t, t + 2)``
     - exact
     - 15
     - 15,014
   * - 8-point stage 3
     - butterfly, pairs ``(t, t + 1)``, after the values at places 3 and 7 are multiplied by ``j``
     - exact
     - 16
     - 30,028

A rotation by ``(c, s)`` gives ``(a c - b s + 2^8) >> 9`` and ``(a s + b c + 2^8) >> 9`` for the input ``a + jb``,
with the constants scaled by 2^9. Each constant is a sum of at most five powers of two, and its error is below
1.3e-4. Only the four factors below are rounded. A factor that contains ``j`` is applied as
the rounded rotation by the remaining factor followed by the exact rotation by ``j``, which takes ``a + jb`` to
``-b + ja``. So the first rotation of pair ``q >= 4`` is the rounded rotation for ``q - 4`` followed by ``j``, and the
8-point rotation of difference 3 is the rounded rotation of difference 1 followed by ``j``.

.. list-table::
   :header-rows: 1

   * - Factor
     - ``c``
     - ``s``
     - Used for
   * - 1
     - 512
     - 0
     - first rotation, q = 0 and 4
   * - :math:`e^{\,j\pi/8}`
     - 473
     - 196
     - first rotation, q = 1 and 5
   * - :math:`e^{\,j\pi/4}`
     - 362
     - 362
     - first rotation, q = 2 and 6, and 8-point differences 1 and 3
   * - :math:`e^{\,j3\pi/8}`
     - 196
     - 473
     - first rotation, q = 3 and 7

Rotations by 1 and ``j`` are exact. Against the exact ``y_k[n]`` above, the rounded results of random full-scale input
are off by at most about 5 units, which is more than 64 dB below a full-scale tone.

Timing
------

Let cycle 0 be the cycle in which the frame's 10th valid input is at the port. The frame's writes then follow in cycles
17 to 24, two in each cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slot 0 subcarrier
     - Slot 1 subcarrier
     - ``out_frame_end``
   * - 17
     - 0
     - 1
     - 0
   * - 18
     - 8
     - 9
     - 0
   * - 19
     - 4
     - 5
     - 0
   * - 20
     - 12
     - 13
     - 0
   * - 21
     - 2
     - 3
     - 0
   * - 22
     - 10
     - 11
     - 0
   * - 23
     - 6
     - 7
     - 0
   * - 24
     - 14
     - 15
     - 1

``out_valid`` is 3 in these cycles. The 17 cycles are spent as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - products, summed per accumulator place
     - 1
   * - accumulation
     - 1
   * - copy to the capture register
     - 1
   * - read of ``w[q]`` and ``w[q + 8]`` and first butterfly
     - 1
   * - first rotation (the even transform's sum waits one cycle before it and its results one cycle after it)
     - 2
   * - 8-point transform (stage 1 with its delay of 4 and a register, rotation, stage 2 with its delay of 2 and a
       register, stage 3)
     - 10
   * - output register
     - 1

The two words of one cycle are always subcarriers ``2m`` and ``2m + 1``, so they
fall in adjacent corner-turn banks. With continuous input a frame ends every 10 cycles, so the writes of consecutive
frames are 10 cycles apart and two idle cycles separate them.

Only valid inputs count. When ``in_valid`` is low the frame simply waits, and the latency of 17 cycles runs from the
10th valid input however the frame's inputs were spread. Frames therefore end at least 10 cycles apart, and a frame's
writes always end before the next frame's begin.

Reset and start-up
------------------

``rst_n`` clears the frame phase, the frame count and every valid flag in the pipeline. The history and the rest of
the datapath have no reset. While ``rst_n`` is low the inputs are ignored, and from the first edge with ``rst_n`` low
every output is zero.

A frame's window reaches 119 inputs before its first sample. The first 12 frames after reset would reach back before
the reset, so they give no writes, although they count for the shift. The first frame written is frame 12, whose 10th
input is the 130th valid input after reset. A reset in mid-frame discards the partial frame and every frame still in
the pipeline, and the next valid input after it starts frame 0.

Verification
------------

The reference model is the class ``BandPfb`` in ``scrx_model.pfb``. It computes each frame from the formulas above and
emits the writes on the schedule above. The unit test drives the RTL and the model with the same inputs and compares
every output port in every cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Checked
   * - continuous
     - random samples with ``in_valid`` always high, more than 40 frames
     - every port, every cycle
   * - gaps
     - random samples with ``in_valid`` low in 37% of cycles, in runs of up to 12 idle cycles
     - every port, every cycle
   * - tones
     - a full-scale tone at the centre of channels 0, 3, 8 and 13 in turn
     - every port, and the power in the tone's channel against every other channel
   * - reset
     - ``rst_n`` low for a few cycles in mid-frame, then traffic again
     - every port, every cycle

Every case passes in the two-state simulator that the sign-off bench uses, with every port bit-exact. A full-scale
tone comes out with a gain of 64 within one unit, and its channel is at least 48.1 dB above every other channel. The
prototype's gain at the adjacent channel centre (-49.3 dB) sets that figure, together with the 8-bit rounding of the
tone, whose error repeats every 16 samples and therefore falls on the other channel centres.

You run the test with ``python3 tests/unit/pfb/run.py``. It prints ``FIGURE tone_isolation_db`` and fails below 40 dB.
The option ``--build`` moves the testbench and its vectors out of ``build/pfb``.

Size
----

The unit was synthesized alone with the project's synthesis script at the band's clock of 740.7 ps, with every
register kept, in run r8. The ports are constrained as flop to flop inside the band (150 ps of input and output
delay).

.. list-table::
   :header-rows: 1

   * - Result
     - Value
   * - cells
     - 39,325
   * - flip-flops
     - 8,343
   * - cell area
     - 5,601 um2
   * - worst slack, by the synthesis estimate of the layout
     - +8.5 ps

The history (120 samples of 32 bits), the 52 tap multipliers with their coefficient registers, the 64 branch
accumulators and the two 16-point transforms make up most of it. Every register that holds its value while
``in_valid`` is low (history, accumulators, capture, coefficients) needs a hold multiplexer in front. The first
rotation takes two cycles, because in one cycle it missed the clock.
