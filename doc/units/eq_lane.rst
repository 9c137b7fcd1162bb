Equalizer lane (eq_lane)
========================

``eq_lane`` equalizes, derotates and phase-locks one burst of one subcarrier at a time. A burst is 16 dual-polarization
samples at two samples per symbol, taken one a cycle, and the lane returns its 8 symbols, one every two cycles. The
subcarrier's state travels with the burst as a 576-bit context. The lane reads it when the burst starts and hands back
the updated context and one error report when the burst is done. Bursts of different subcarriers overlap in the
pipeline, so everything that a burst still uses when the next one starts is kept in one of two register sets, chosen
by a set bit that toggles with every ``burst_start``. The history sample is the exception. It is taken in cycle 15 and
leaves with the context in cycle 30, and the next burst takes its own sample 15 in cycle 31 at the earliest, so one
register holds it.

The lane is made of five units in a row, each a module of its own:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``eq_fir``
     - the 2x2 butterfly of four 3-tap T/2-spaced complex filters, one output polarization a cycle
   * - ``eq_derotate``
     - the derotation phase accumulator, the sum with the CPR phase, the sine and cosine table and the rotation of
       the filter output by the total phase
   * - ``eq_cpr``
     - the 16QAM decision, the error, the phase detector, the second-order loop of each polarization, the soft
       output and the decision threshold
   * - ``eq_update``
     - the error rotated back to the filter's frame, the sign-data LMS gradient of all 12 taps and the block update
   * - ``eq_report``
     - the burst means of the CPR integrator and of the error power

``eq_token_pipe`` carries a small token (valid, set, symbol number, polarization) beside the data of every stage.

Signal flow
-----------

Symbol ``m`` of a burst (0 to 7) is filtered from samples ``2m - 1``, ``2m`` and ``2m + 1``. Sample ``-1`` is the last
sample of the subcarrier's previous burst and comes from the context. The filter runs twice for each symbol, the X
output in the first cycle and the Y output in the second, so the 24 real multipliers of the filter serve both
outputs. Every later stage also handles one polarization a cycle. The two polarizations share the derotation phase,
and each has its own CPR phase and integrator.

The derotation and the carrier phase are applied as one rotation. For each polarization the lane adds its CPR phase
to the derotation phase and rotates the filter output by the negative of that total, so one table and one complex
multiplier serve both. The decision error is rotated back by the same total phase before it is correlated with the
samples.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock, synchronous reset (active low)
   * - ``burst_start``
     - in
     - 1 in the cycle of the burst's first sample (cycle 0 below)
   * - ``burst_index[3:0]``
     - in
     - subcarrier of the burst, valid with ``burst_start``
   * - ``burst_context[575:0]``
     - in
     - the subcarrier's context, valid with ``burst_start``
   * - ``sample_valid``
     - in
     - not used; the lane takes ``sample_data`` in cycles 0 to 15 of every burst
   * - ``sample_data[63:0]``
     - in
     - sample ``n`` of the burst in cycle ``n``
   * - ``frq_index[3:0]``
     - out
     - the increment table entry that the lane reads, a register loaded with ``burst_index`` at ``burst_start``
       (0 after reset)
   * - ``frq_increment[23:0]``
     - in
     - the table entry that ``frq_index`` selects, in the same cycle
   * - ``cfg_lms_step[3:0]``, ``cfg_cpr_gain_p[3:0]``, ``cfg_cpr_gain_i[3:0]``
     - in
     - taken at ``burst_start`` and used for that burst only
   * - ``sym_valid``, ``sym_data[31:0]``, ``sym_index[3:0]``
     - out
     - one symbol, X I, X Q, Y I and Y Q from the top byte down
   * - ``rpt_valid``, ``rpt_index[3:0]``, ``rpt_frequency[15:0]``, ``rpt_power[15:0]``
     - out
     - the burst's error report
   * - ``ctx_valid``, ``ctx_index[3:0]``, ``ctx_data[575:0]``
     - out
     - the updated context
   * - ``busy``
     - out
     - 1 while the lane still holds data of a burst

``sym_valid``, ``rpt_valid`` and ``ctx_valid`` are flip-flops. The data ports hold their value between pulses, but they
are only defined while their valid is 1. ``ctx_data`` and the three index outputs are selected from the lane's
registers by the set bit of the burst, so you must take them in the cycle of the valid.

Timing
------

Cycle 0 is the cycle in which ``burst_start`` is 1. All latencies are fixed and do not depend on the data or on other
bursts.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - ``frq_index`` holds the burst's subcarrier
     - 1 to the next ``burst_start``
   * - ``frq_increment`` sampled for symbol ``m``
     - ``2m + 2`` (2, 4, ... 16)
   * - ``sym_valid`` for symbol ``m``
     - ``2m + 11`` (11, 13, ... 25)
   * - ``rpt_valid``
     - 29
   * - ``ctx_valid``
     - 30
   * - ``busy``
     - 1 to 30

Successive bursts must start at least 16 cycles apart. Any spacing from 16 cycles up is allowed, and there is no
upper limit. With a spacing of 16 the lane reads the last samples, taps and loop state of one burst in the same cycle
in which the next burst overwrites them, so 16 is the exact minimum.

The increment sampled in cycle ``2m + 2`` advances the derotation phase after symbol ``m``. A table write that reaches
the entry by cycle ``2m + 2`` therefore first acts on symbol ``m + 1``. The contexts of different subcarriers never
share a register, so a burst's outputs depend only on its context, its samples, its eight increments and the
configuration at its start.

The pipeline below gives the cycle in which each step acts on the X output of symbol ``m``. The Y output follows one
cycle later.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - ``2m + 1``
     - the sample window of symbol ``m`` is complete and registered
   * - ``2m + 2``
     - filter products; the increment is sampled
   * - ``2m + 3``
     - complex products; the derotation phase steps
   * - ``2m + 4``
     - partial sums; the total phase is formed from the CPR phase
   * - ``2m + 5``
     - filter output; sine and cosine; the CPR phase advances by the integrator
   * - ``2m + 6`` to ``2m + 8``
     - rotation products, sums and saturation
   * - ``2m + 9``
     - decision, error and soft value; magnitude sum
   * - ``2m + 10``
     - phase detector and error byte; after the Y output the symbol word is registered
   * - ``2m + 11``
     - phase error; products of the back rotation; squares of the error
   * - ``2m + 12``
     - loop terms and integrator; back-rotated error; power sum
   * - ``2m + 13``
     - loop terms are added to the CPR phase; the gradient is accumulated
   * - ``2m + 14``
     - new taps (symbol 7 only)

Number formats
--------------

All values are two's complement unless they are called unsigned. Where a value is rounded, it is rounded half up
(add half an LSB, then shift right arithmetically), and where it is saturated, it is clipped symmetrically to the
largest magnitude of its width (for example -32767 to 32767).

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Value
     - Format
     - Scale
   * - sample ``x``
     - 16 bits
     - the ideal 16QAM levels are -768, -256, 256 and 768 (``L = 256``)
   * - tap ``h``
     - 16 bits
     - 1.0 = 8192
   * - filter output ``y``
     - 16 bits
     - the scale of ``x``
   * - derotation and CPR phase
     - 24 bits, unsigned
     - 2^-24 turn
   * - decision threshold ``t``
     - 8 bits, unsigned
     - the outer threshold is ``4 t`` in the scale of ``x``
   * - CPR integrator, ``frq_increment``
     - 24 bits
     - 2^-24 turn per symbol
   * - sine and cosine
     - 10 bits, unsigned, and a sign
     - 1.0 = 1024
   * - rotated output ``z``
     - 16 bits
     - the scale of ``x``
   * - soft value in ``sym_data``
     - 8 bits
     - levels -48, -16, 16 and 48

The context and ``sym_data`` use the word formats of the band. A sample word is X I, X Q, Y I, Y Q from bit 63 down,
16 bits each, and a tap word is I in bits 31 to 16 and Q in bits 15 to 0.

Filter
------

The filter works on 10-bit copies of its operands:

- ``x10 = sat10(round(x / 16))``, which covers a full-scale tone,
- ``h10 = sat10(round(h / 64))``, so 1.0 = 128.

Output ``p`` (X = 0, Y = 1) of symbol ``m`` is

``y_p = sat16(round(sum over q, j of h10[p][q][j] * x10_q(2m - 1 + j) / 8))``

where ``q`` is the input polarization and ``j`` the tap position (0 is the oldest sample). The complex products are
exact, and the only rounding is the final one.

Rotation
--------

The total phase of polarization ``p`` for symbol ``m`` is ``phi(m) + theta_p(m)`` modulo 2^24, where ``phi`` is the
derotation phase and ``theta_p`` the CPR phase. Its top two bits are the quadrant ``k`` and the next eight the index
``i``. The table holds ``T[i] = min(1023, round(1024 sin((i + 0.5) pi / 512)))``, a quarter wave at the centres of its
256 steps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Quadrant ``k``
     - ``|cos|``
     - ``|sin|``
     - sign of cos
     - sign of sin
   * - 0
     - ``T[255 - i]``
     - ``T[i]``
     - \+
     - \+
   * - 1
     - ``T[i]``
     - ``T[255 - i]``
     - \-
     - \+
   * - 2
     - ``T[255 - i]``
     - ``T[i]``
     - \-
     - \-
   * - 3
     - ``T[i]``
     - ``T[255 - i]``
     - \+
     - \-

The output is ``z = y (cos - j sin)``, that is ``z_I = sat16(round((y_I cos + y_Q sin) / 1024))`` and
``z_Q = sat16(round((y_Q cos - y_I sin) / 1024))``.

The derotation phase starts at the context's value and steps after every symbol, ``phi(m + 1) = phi(m) + increment``
with the increment sampled in cycle ``2m + 2``. The context that leaves holds ``phi(8)``.

Decision and errors
-------------------

Each part of ``z`` is decided on its own, against the burst's decision threshold ``t`` from the context. With the
magnitude ``|z|'`` taken as ``z`` for ``z >= 0`` and ``-z - 1`` (the bitwise complement) for ``z < 0``, the decision
``d`` has the sign of ``z`` and is 3 in magnitude when ``|z|' >= 4 t`` and 1 otherwise. At the nominal ``t = 128`` the
thresholds are -512, 0 and 512. The error uses the fixed levels ``256 d``, so the taps, and not the threshold, set
the output level. The soft value is ``sat8(round(z / 16))``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Value
     - Definition
   * - error ``e``
     - ``256 d - z``, per part
   * - error byte ``e8``
     - ``sat8(round(e / 2))``, so one LSB is ``L / 128``
   * - detector ``u``
     - ``d_I z_Q - d_Q z_I``, which is about ``|d|^2 L`` times the phase error in radians
   * - phase error ``v``
     - ``sat12(w)`` with ``w = 2 u`` when both parts are inner levels, ``u >> 1`` when one is an outer level and
       ``u >> 2`` when both are (arithmetic shifts, no rounding)

A phase error of ``a`` radians gives ``v`` of about ``1024 a``. The weighting makes the detector gain 1.0 on the inner
ring, 1.25 on the middle ring and 1.125 on the outer ring, which needs shifts only.

Decision threshold
------------------

The threshold follows the level at the rotator output, so that the decisions follow the level before the tap update
has brought it to ``L``. The lane sums ``|z_I|' + |z_Q|'`` over the 16 outputs of the burst into ``A`` (20 bits,
unsigned). The mean magnitude of a 16QAM part is ``2 L``, which is the outer threshold, so the burst's estimate of
``t`` is ``A >> 7``. The context that leaves holds

``t' = clip(t + round(((A >> 7) - t) / 8), 32, 255)``

where the rounding is half up and the clip holds the threshold between 128 and 1020. The threshold is constant
within a burst and changes only between bursts, like the taps, so it adds no loop delay. It is written in cycle 27
and leaves with the context in cycle 30.

Carrier phase loop
------------------

Each polarization has a second-order loop with phase ``theta`` and integrator ``I``. The loop terms of a phase error
``v`` are

``P = round(v 2^11 / 2^cfg_cpr_gain_p)`` and ``Q = round(v 2^11 / 2^cfg_cpr_gain_i)``

in 2^-24 turn. A phase error of ``a`` radians so moves the phase by about ``0.785 a 2^-cfg_cpr_gain_p`` radians. The
loop is a delayed loop with a delay of 5 symbols. For symbols ``m = 0`` to 7 the phase of the next symbol is

- ``theta(m + 1) = theta(m) + I`` for ``m < 4``, and
- ``I = I + Q(v(m - 4))`` and then ``theta(m + 1) = theta(m) + I + P(v(m - 4))`` for ``m >= 4``,

so the error of symbol ``m`` first acts on symbol ``m + 5``. The errors of symbols 4 to 7 are applied after the
burst, each as ``I = I + Q`` and ``theta = theta + Q + P``, without a further step of the integrator. The phase then
advances by exactly 8 integrator steps in a burst, and every error is used once. The integrator and both phases wrap
modulo 2^24. The context that leaves holds the phases and integrators after these last steps.

Tap update
----------

The taps are constant during a burst and are updated once at its end. The error byte is first rotated back into the
filter's frame with the same total phase, using ``c8 = round(|cos| / 8)`` and ``s8 = round(|sin| / 8)`` with their
signs (1.0 = 128):

``r_I = sat8(round((e8_I cos8 - e8_Q sin8) / 128))`` and ``r_Q = sat8(round((e8_Q cos8 + e8_I sin8) / 128))``.

The gradient is sign-data LMS. For tap ``h[p][q][j]`` the lane accumulates
``G = G + r_p conj(sgn(x_q(2m - 1 + j)))`` over the 8 symbols, where ``sgn`` takes the sign of each part of the full
16-bit sample (1 for zero). ``G`` fits in 12 bits per part. At the end of the burst each part of each tap becomes

``h = sat16(h + round(32 G / 2^cfg_lms_step))``.

The error of every symbol so affects the next burst of the subcarrier, a delay of 1 to 8 symbols.

Error report
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Definition
   * - ``rpt_frequency``
     - ``sat16(round(S / 256))``, where ``S`` is the sum of the 16 integrator values that the phase steps of the burst
       use, ``I`` after the update of each step ``m`` for both polarizations. This is the burst mean of the
       integrator in units of 2^-20 turn per symbol.
   * - ``rpt_power``
     - ``round(E / 16)``, unsigned, where ``E`` is the sum of ``e8_I^2 + e8_Q^2`` over the 16 outputs of the burst.
       16384 is ``L^2``, so the error vector magnitude is ``rpt_power / 163840`` of the mean 16QAM symbol power.

The report takes the frequency from the integrator and not from the phase error, because the loop drives its mean
phase error to zero whatever the offset.

Context
-------

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Field
     - Bits
     - Format
     - In ``CONTEXT_INIT``
   * - taps
     - 383 to 0
     - 12 tap words, tap ``t = 6 p + 3 q + j`` in bits ``32 t + 31`` to ``32 t``
     - ``h[X][X][1] = h[Y][Y][1] = 1.0`` (8192 in I), all others 0
   * - derotation phase
     - 407 to 384
     - 24 bits, unsigned
     - 0
   * - CPR phase X, Y
     - 431 to 408, 455 to 432
     - 24 bits, unsigned
     - 0
   * - CPR integrator X, Y
     - 479 to 456, 503 to 480
     - 24 bits
     - 0
   * - decision threshold ``t``
     - 511 to 504
     - 8 bits, unsigned
     - 128
   * - history sample
     - 575 to 512
     - sample word, the burst's sample 15
     - 0

``CONTEXT_INIT`` is defined in ``eq_pkg`` and in the model. Tap 1 (``h[X][X][1]``) and tap 10 (``h[Y][Y][1]``) are
the main taps. Any 8-bit value of ``t`` is accepted on input.

Configuration
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Input
     - Meaning
     - Reset value
   * - ``cfg_lms_step``
     - tap update ``round(32 G / 2^cfg_lms_step)``
     - 9
   * - ``cfg_cpr_gain_p``
     - proportional term ``v 2^11 / 2^cfg_cpr_gain_p``
     - 3
   * - ``cfg_cpr_gain_i``
     - integral term ``v 2^11 / 2^cfg_cpr_gain_i``
     - 9

The reset values are ``LMS_STEP_RESET``, ``CPR_GAIN_P_RESET`` and ``CPR_GAIN_I_RESET`` in ``eq_pkg``. They lock the loop
in the checks below.

Reset and clock gating
----------------------

``rst_n`` clears the token valids, the output valids, the burst age counter, the ``busy`` counter, the set bit and
``frq_index``. The datapath registers have no reset. Each of them is loaded by a burst before any output uses it, so no
output depends on the power-up state, which the unit test checks from random, all-ones and unknown starts. A burst in
flight at reset is dropped, no report or context leaves for it, and the context store keeps the subcarrier's previous
context. A burst may start in the first cycle after ``rst_n`` rises.

``busy`` is 1 from cycle 1 to cycle 30 of every burst, which covers every register that changes after the burst
starts, including the edge that clears ``ctx_valid``. The clock gate of the lane must also be open in cycle 0, because
the context and sample 0 are taken at the end of that cycle, and during reset.

Operating range
---------------

The lane acquires with the level at the filter input from -6 dB to +3 dB of ``L = 256`` at unit taps. The decision
threshold follows the level within a few tens of bursts, and the tap update then brings the output level to ``L`` with
its own time constant, a few hundred bursts at the reset step. Until then ``rpt_power`` stays above its settled value.
The threshold alone spans -12 dB to +6 dB (128 to 1020), and the taps can scale the signal by up to 4. The phase
detector works within a quarter turn of the correct phase, and the loop locks with the quarter-turn ambiguity of 16QAM.

At the reset configuration a subcarrier at -6 dB is not free of wrong decisions, even on a clean input within the filter
bank's input limit (Polyphase filter bank, Neighbouring subcarriers), and with or without neighbours. Judged by the
benches' rule (verification plan, Decisions), about one in a million of its decisions is wrong in its bursts 64 to 191
after reset (43 of 43.0 million in run m2, and about three in a million on subcarrier 6 alone), about one in four
million in bursts 192 to 223 (3 of 10.8 million), and none of 96.8 million from burst 224 on, which bounds that rate but
does not prove it zero. Each subcarrier has one burst a round, so these are also the band's rounds. Bursts before 64,
while a subcarrier may still be locking, were not judged. The subcarriers at +3 dB of the same runs made no wrong
decision (0 of 21.5 million). The requirements set no decision error rate, and the lane's output is soft values for the
FEC.

Size and timing
---------------

The synthesis script of the project, run on the lane alone with a 740 ps clock and 100 ps of input and output delay,
gave the figures below. The timing is the synthesis estimate with a wire and clock-tree allowance, not a timed
layout, and the partition flow gives the figures that count.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Slack (ps)
   * - ``eq_lane``
     - 26,827
     - 3,553
     - 3,558
     - 4
   * - ``eq_fir`` alone
     - 10,923
     - 1,520
     - 1,487
     - 3
   * - ``eq_update`` alone
     - 7,282
     - 880
     - 940
     - 2
   * - ``eq_derotate`` alone
     - 3,618
     - 394
     - 470
     - 5
   * - ``eq_cpr`` alone
     - 3,418
     - 520
     - 446
     - 0
   * - ``eq_report`` alone
     - 830
     - 143
     - 109
     - 2

Most of the area is in the 24 filter multipliers (10 by 10 bits), the four rotation multipliers (16 by 11 bits) and
the 768 tap bits that two bursts hold at once (the filter's copy and the update's copy). The register widths are the
least that the ranges above allow. A three-multiplier form of the filter's complex products came out larger
(11,114 cells against 10,741 for ``eq_fir`` in the same run), because three 10 by 11 products and their adders cost
more than four 10 by 10 products. Splitting the tap update's variable shift into a shift of the feedback and a shift
by a multiple of 4 came out larger too, because the wider accumulators cost more than the saved shifters.

The estimate meets 740 ps with little margin. The latest paths are the 10 by 10 filter products, the CPR phase
advance and the tap update. Every product is a single stage of at most 16 by 11 bits, no stage adds more than three
terms, and the set multiplexers of the loop gains and the step size are registered a cycle ahead of their use.

Verification
------------

The model is ``EqLane`` in ``scrx_model.lane``, a cycle model with ``outputs()`` and ``step()``. Its arithmetic is
``BurstCore``, and ``run_burst`` runs one burst without timing. The RTL matches the model bit for bit at every port.

``tests/unit/lane/run_lane_test.py`` builds the testbench ``eq_lane_tb`` and runs 17 cases of 24 bursts. Each case
has random contexts (a third of them random bits, and half of the others a random threshold), random samples at a
level of 0.1 to 4 times the nominal one per burst, random configuration and random writes to the increment table,
also to the entry of the running burst while it runs. The cases differ in spacing and in the state that the
registers start from.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Case
     - Bursts
     - Start of the registers
   * - 0, 14
     - 16 cycles apart
     - zero, random
   * - 1
     - 20 cycles apart
     - zero
   * - 2, 13, 16
     - mixed, ``rst_n`` asserted for 3 cycles in a burst
     - zero, random, unknown
   * - 3 to 12, 15
     - spacings from 16 to 60 cycles
     - zero (3 to 11), random (12), all ones (15)

The zero, random and all-ones starts run in Verilator, built with unique initial values, with the simulator's reset
value option and the case number as the seed. The unknown start runs the same testbench in the four-state simulator,
through the command in the environment variable ``SCRX_FOURSTATE`` or else ``tools/fourstate.sh``, which takes a file
list and a top. A case fails when its simulator cannot be run. The testbench compares the valids, ``busy`` and
``frq_index`` in every cycle, and every data port in each cycle of its valid. It also fails when a control output is
unknown after the first reset edge. The test is seen to fail on a lane whose token valids have no reset (cases 2 and
12 to 16) and on a lane that clips the threshold at 33 (3 cases).

``tests/unit/lane/check_lane_lock.py`` runs 300 bursts of one subcarrier through the model with the reset
configuration, from ``CONTEXT_INIT``, and checks the second half. The level is given relative to ``L = 256``.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - Signal
     - Expected ``rpt_frequency``
     - Mean ``rpt_frequency``
     - Mean ``rpt_power``
     - Decision errors
   * - clean, 0 dB, 200 kHz offset
     - 3107
     - 3107.2
     - 18.8
     - 0 of 2400
   * - noise 0.1 L per part, 10% polarization crosstalk, 0 dB, 200 kHz
     - 3107
     - 3107.3
     - 384.3
     - 0 of 2400
   * - the same at -6 dB
     - 3107
     - 3106.5
     - 1652.4
     - 0 of 2400
   * - the same at +3 dB
     - 3107
     - 3105.8
     - 535.4
     - 0 of 2400
   * - noise 0.05 L, -6 dB, -500 kHz with -400 kHz derotated
     - -1553
     - -1554.6
     - 1262.3
     - 0 of 2400
   * - the same at +3 dB
     - -1553
     - -1553.7
     - 227.0
     - 0 of 2400

Decision errors are counted after the best quarter-turn rotation of each polarization. A residual offset of
200 kHz is 2.96e-3 turn per symbol at 67.5 MBd, or 3107 in units of 2^-20. The mean power at -6 dB is higher because
the taps are still rising toward the nominal level in the second half. With the fixed threshold of 512 that the lane
used before, both -6 dB cases fail with about 1,800 decision errors of 2,400. The check is seen to fail when it stops
after 8 bursts, before the loop has locked.
