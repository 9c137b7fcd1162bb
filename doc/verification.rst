Verification
============

Two self-checking testbenches verify the design at its ports: ``scrx_band_tb`` for one band and ``scrx_top_tb`` for
the whole slice. Each drives the design from vector files and compares every ``clk``-domain output with the reference
model (the package ``scrx_model``) in every cycle. The model is bit-exact and cycle-exact at the ports, so one
differing bit in one cycle fails a run. Two runs also compare the 16QAM decisions of their last rounds with the
symbols sent, so that they fail on a wrong decision that the model shares. The benches were written from the
interface and unit specifications, not from the RTL.

Each bench has several runs, selected with ``+test=NAME``. A run ends with ``BENCH PASS`` or ``BENCH FAIL`` and stops
itself after 50 us (band) or 100 us (top) of simulated time, so a hung design cannot stall the flow. The benches use no
DPI, write no files, reach nothing inside ``dut`` and override no parameter.

Flow of a run
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Done by
   * - describe the run: seeds, signal, gaps, resets, strobes, APB transfers
     - ``tests/cases/band.toml`` and ``tests/cases/top.toml``
   * - build the sample waveforms and the input of every cycle
     - ``tests/cases/stimulus.py``
   * - run the model on the inputs and write the expected outputs
     - ``model/write_vectors.py``
   * - build both benches in the simulator and run every run
     - ``tests/bench/run_bench.py``

The vector files go to ``tb/vectors/``, which is generated and not kept under version control. Run the whole chain with::

    python3 tests/bench/run_bench.py

The script regenerates the vectors whenever a case file or the model is newer than them, builds each bench with
``verilator --binary --timing`` from the file lists in the design descriptions, runs each run with
``+period_ns=0.7407`` from the project's root, prints every run's verdict and figures, and ends with a line such as
``21 passed, 0 failed``. It also fails a bench whose runs together take more than 40 seconds. Use ``--runs NAME ...``
to run a few runs, and ``--random-start SEED`` to start every flip-flop and memory from random values, as the
gate-level runs do.

Sign-off runs the benches on the vectors that stand in ``tb/vectors/``, so write them before it with
``python3 tests/bench/run_bench.py --vectors-only``. The stimulus and the model need about 40 seconds on three cores
for both benches, most of it for the three long laser offset runs.

Stimulus
--------

Each band segment is the sum of 16 subcarriers of 16QAM at 67.5 MBd, subcarrier ``k`` centred at ``k`` x 84.375 MHz
(``k - 16`` for ``k >= 8``), sampled at 1.35 GS/s. Every subcarrier has its own random symbols on both polarizations,
root-raised-cosine pulses and the laser offset of its remote, and the band then passes a short channel before it is
quantized to 8 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Parameter
     - Nominal
     - Effect
   * - roll-off
     - 0.15
     - root-raised-cosine pulse over 12 symbols
   * - back-off
     - 11 dB
     - RMS of each 8-bit component below full scale, which puts a subcarrier at the lane's level of 256 at unit taps
   * - SNR
     - 26 dB
     - white noise over the whole band
   * - polarization rotation
     - 0.18 rad, phase 0.6 rad
     - a unitary 2x2 mix of X and Y
   * - echo
     - 0.12 - 0.05j at 9 samples
     - a short channel that the taps have to remove
   * - polarization skew
     - 1 sample
     - Y lags X
   * - laser linewidth
     - 20 kHz
     - a random phase walk on every subcarrier
   * - laser offsets
     - up to 260 kHz
     - per remote, from the case file
   * - symbol timing
     - 15 samples
     - the offset of the symbol grid against the first sample of the run

The symbol timing matters. The 3-tap T/2 equalizer locks only near the sampling phase that the filter bank and the
lane expect, with the symbol grid 15 input samples after the first sample that the band takes. A fifth of a symbol
away from it the decisions no longer converge, because no timing recovery precedes the lane.

Every input field that its valid does not qualify carries random values: ``smp_data`` while ``smp_valid`` is 0,
``frq_mask`` and ``frq_increment`` while ``frq_valid`` is 0, and the ``cfg_*`` values while ``cfg_valid`` is 0. The
top bench does the same with ``smpK_data`` and, between transfers, with ``apb_paddr``, ``apb_pwrite`` and
``apb_pwdata``. The design must ignore all of them, so an enable that is stuck or inverted shows at the outputs. The
idle values come from a generator of their own, so the samples of a run do not change with them.

Two other signals cover the limits. ``overload`` drives the band at 2 dB back-off, where more than a third of the
samples clip. ``tones`` puts a tone of amplitude 118 at the centre of the Nyquist channel (subcarrier 8) and a weak one
300 kHz beside the centre of subcarrier 3.

Loaded runs
~~~~~~~~~~~

A run can set any parameter above in its own ``signal`` table, and the options below shape the loaded runs, which put
each subcarrier at its own level on a clean input. With none of them set a run's input is the nominal signal above.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Option
     - Default
     - Effect
   * - ``levels_db``
     - 0 dB for every subcarrier
     - each subcarrier's level against the nominal one: 16 levels for every band, or at the top one list of 16 a
       band
   * - ``pulse``
     - ``root_raised_cosine``
     - ``raised_cosine`` gives raised-cosine pulses of the roll-off, which carry each symbol alone at its centre
   * - ``pulse_span_symbols``
     - 12
     - the length of the pulse in symbols, centred on its symbol
   * - ``clean``
     - false
     - no noise and no channel (rotation, echo, skew), with the linewidth and the laser offsets as set
   * - ``unit_lsb``
     - none, the back-off rule
     - one 16QAM unit is this many LSB at 0 dB, with the pulse scaled to 1 at its centre, in place of the back-off.
       At 4 LSB a subcarrier is at the lane's level ``L`` of 256 at unit taps.
   * - ``decision_rounds``
     - none
     - checks the decisions of the run's last rounds against the symbols sent (see Decisions below), and is set on
       the run and not in its signal

Symbol ``k`` of a subcarrier is centred on sample ``20 k - 120 - timing_samples`` of the run's sample stream, for
both pulses and every span. The input is still rounded and clipped to 8 bits. At 4 LSB a unit, 16 subcarriers at
0 dB put the input's RMS 11.1 dB below full scale, and a band whose subcarriers alternate between +3 dB and -6 dB
puts it 10.6 dB below.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - band outputs
     - every bit of ``sym_*`` and ``rpt_*`` equals the model in every cycle from the second cycle after ``rst_n`` is
       first low, valid or not, because output data holds and is 0 after reset
   * - top symbols
     - ``symK_valid`` equals the model from the third cycle after ``rst_n`` is first low, and ``symK_data`` and
       ``symK_index`` from the seventh, once the bands' reset has passed the two spine stages
   * - completed halves
     - in runs with one reset and at least 600 idle cycles at the end, each band delivers 128 symbols and 16 reports
       for every completed half, counted from the 24th cycle after reset and after the 120 samples that fill the
       filter bank
   * - throughput
     - the ``workload`` runs count symbols over whole rounds of 160 cycles, from two rounds after the first symbol to
       the end of the input, and print ``FIGURE symbols_per_20_cycles``, which must be 16.00 (at the top, the least
       of the four bands)
   * - APB outcome
     - every transfer ends within 200 ``pclk`` cycles, with the outcome that the register rules give (``okay``,
       ``apb_pslverr``, or cut off by ``presetn``); ``apb_pslverr`` and served read data are never unknown
   * - APB after ``presetn``
     - ``apb_pready`` is 0 at each of the first 10 ``pclk`` edges after ``presetn`` rises (2 in the synchronizer
       and 8 of settling)
   * - stimulus
     - every ``presetn`` pulse covers at least 3 ``pclk`` edges, the interface's least pulse
   * - APB read data
     - the model's value, read from the model at every cycle in which the access can reach the ``clk`` domain (the
       run is rejected when the value changes in that window); or, for a loop's increment, the remote's laser offset
       within 10%
   * - loop latency
     - the model's report-to-table latency of every update, printed by the vector writer, which flags any update over
       12 cycles
   * - timed writes
     - a timed ``CONFIG`` write starts in the cycle that its vectors give, and a run with timed writes has vectors made
       for the bench's own ``clk`` period and ``pclk`` phase
   * - decisions
     - in runs with ``decision_rounds``, every decision of the last rounds of every subcarrier and polarization
       equals the symbol sent, after the best quarter turn. The run prints ``FIGURE wrong_decisions`` and
       ``FIGURE decisions_checked``.

An APB write changes the model at the latest cycle at which it can land, and a write that the model must follow
exactly has to land before the first report of its run or after the last one has drained. A timed ``CONFIG`` write is
the exception. It starts in its own cycle, after the transfer before it has surely ended, and the vector writer places
its access phase on the bench's ``pclk`` and ``clk`` edges. The model then takes the request at the first ``clk`` edge
after the access phase and lands it in the cycle that the interface specification gives (Registers, When a CONFIG
write takes effect), held back by the reports that wait in its own loop. For each timed write the vector writer prints
the cycle in which the bands' configuration registers take it and the bursts of each lane before and after it. The
vector writer refuses a case that breaks any of these rules. The RTL's own assertions check the 6-cycle context fetch,
one user per SRAM port, the corner-turn bank rules and the 12-cycle report path in every run.

The ``pclk`` phase is chosen so that no ``pclk`` edge meets a ``clk`` edge. At the stated period ``clk`` runs at
740 ps, and every ``pclk`` edge falls 5 ps from the nearest ``clk`` edge.

Decisions
~~~~~~~~~

The model is bit-exact, so comparing with it cannot show a wrong decision that the model shares, such as one caused
by the filter bank's prototype. A run with ``decision_rounds = R`` therefore also checks the decisions of the last
``R`` completed halves of every subcarrier against the symbols sent.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - sent symbols
     - ``stimulus.py`` writes one word for each checked output symbol to ``tb/vectors/band_NAME_sent.hex`` (or
       ``top_NAME_sent.hex``), subcarrier after subcarrier and at the top band after band. Each word is packed as
       ``sym_data`` with the ideal levels -48, -16, 16 and 48, and the bench reads the file with ``$readmemh``.
   * - alignment
     - The band takes its first sample in cycle 24 after ``rst_n`` rises, which is cycle 26 at the top's pins, because
       the bands leave reset 3 cycles after the pin and take the samples one cycle late. Frame ``n`` is made of taken
       samples ``10 n`` to ``10 n + 9`` and centred on ``10 n + 9 - 63.5`` (the centre of the 128-tap prototype). The
       first 12 frames fill the filter bank, so round ``r`` reads frames ``12 + 16 r`` to ``27 + 16 r``, and symbol
       ``m`` of a burst is centred on the burst's frame ``2 m``. Output symbol ``j = 8 r + m`` of a subcarrier, counted
       from reset (symbols of one subcarrier leave in time order), is therefore centred on taken sample ``65.5 + 20 j``,
       and it carries the sent symbol centred nearest to it. With ``n0`` samples offered before the first one taken,
       that is symbol ``j + round((n0 + 185.5 + timing_samples) / 20)``, symbol ``j + 10`` in both runs. A run that
       checks decisions has one reset, at its start.
   * - window
     - The checked outputs of each subcarrier are ``8 (H - R)`` to ``8 H - 1``, where ``H`` is the number of
       completed halves by the rule above. The vector writer puts the first output and the count in the meta file
       (entries 5 and 6 at the band, 7 and 8 at the top).
   * - decision
     - Each soft part falls to -3, -1, 1 or 3 with its own sign. It takes the outer level where its magnitude is at
       least the mean magnitude of the I and Q parts of its subcarrier and polarization over the window, which is
       the lane's own threshold rule. The threshold is taken from the data because the tap update brings the output
       level to ``L`` only over a few hundred bursts, so the soft values of a -6 dB subcarrier still lie below the
       settled levels in the checked rounds.
   * - quarter turn
     - The decisions of each subcarrier and polarization are compared with the sent symbols turned by each of the
       four quarter turns, and the turn with the fewest wrong decisions counts. A slip within the window therefore
       shows as wrong decisions.
   * - verdict
     - Every wrong decision counts. A subcarrier and polarization with any fails the run with a line such as
       ``BENCH FAIL subcarrier 4 polarization X: 3 wrong decisions of 256`` (``BENCH FAIL band 0 subcarrier 2
       ...`` at the top), and so does a subcarrier that delivers fewer symbols than the window needs. The run prints
       the count and the number of decisions checked as two figures, ``FIGURE wrong_decisions 0`` and
       ``FIGURE decisions_checked 8192``, because sign-off reads a figure as a name and one number.
   * - cross-check
     - The vector writer applies the same rule to the model's outputs and prints its wrong decisions. It refuses
       the vectors unless the sent symbols fit the outputs better as aligned than with the outputs shifted by -2,
       -1, +1 or +2 symbols, where nine decisions in ten are wrong.

Band runs
---------

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it shows
     - Finding
   * - ``workload``
     - continuous input for about 15 halves, increments preset near the laser offsets; prints the throughput
     - R3
   * - ``gaps``
     - idle runs of 9, 10, 11 and 12 cycles inside halves, and a few short and long ones, so that round starts move
       by multiples of 4 cycles
     - R2, R7
   * - ``tail``
     - input ends three quarters into the seventh half; every symbol of the six completed halves leaves
     - R5
   * - ``reset``
     - ``rst_n`` for 5 cycles and for 1 cycle in mid-traffic, with samples in every cycle, so the first cycle after
       each reset and the first cycle after initialization carry a sample; ``frq_*`` and ``cfg_*`` strobes inside
       each reset, which have no effect, and in the first cycle after it, which are taken
     - R5
   * - ``config``
     - ``cfg_valid`` loads during traffic and ``frq_*`` writes with various masks during bursts
     -
   * - ``gaps_random``
     - idle runs of 1 to 12 cycles, one starting in a quarter of the busy cycles, over 4,700 cycles
     - R2, R7
   * - ``reset_early``
     - resets during initialization, a single-cycle reset before the first round and one in mid-round
     - R5
   * - ``edges``
     - configuration loads 3 and 2 cycles before a ``burst_start``, extreme configuration values, and an increment
       write in each of 24 consecutive cycles across two bursts
     -
   * - ``overload``
     - heavy clipping at the input
     -
   * - ``tones``
     - a full-scale tone in the Nyquist channel, with the LMS step at its largest (a shift of 0), so that the taps
       run to their limits and the filter output saturates both ways
     -
   * - ``neighbours``
     - every subcarrier at an end of the lane's range, +3 dB or -6 dB, with subcarriers 1, 3, 9 and 11 at -6 dB
       between two neighbours at +3 dB, independent 16QAM on the clean input (raised-cosine pulses of roll-off 0.1
       over 14 symbols, 4 LSB a unit, no offset), so that the input's RMS is 11.5 dB below full scale. It runs 96
       halves at the reset configuration, and the 8,192 decisions of rounds 64 to 95 are checked against the
       symbols sent.
     -

Top runs
--------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it shows
     - Finding
   * - ``workload``
     - continuous input on all four bands; an access during initialization ends with ``apb_pslverr``; ``CONFIG`` is
       written before traffic; prints the least throughput of the four bands
     - R3
   * - ``reset_traffic``
     - ``rst_n`` alone in mid-traffic, an access in the first ``pclk`` cycle after it ends (``apb_pslverr``), and the
       map back at its reset value afterwards
     - R8
   * - ``reset_access``
     - ``rst_n`` alone while a read waits on the ``clk`` side, which ends with ``apb_pslverr``, then a write in the
       first cycle after the reset, which ends with ``apb_pslverr`` and writes nothing
     - R8, S3
   * - ``preset_traffic``
     - ``presetn`` alone in mid-traffic, with symbols unchanged, and a read in the first ``pclk`` cycle after it,
       which waits and returns the value written before
     - R8
   * - ``preset_access``
     - ``presetn`` alone in mid-write, then a read in the first ``pclk`` cycle after it, which must return its own
       data and not the acknowledge of the cut-off write
     - R8
   * - ``shared_remote``
     - subcarrier 5 of every band on one remote, so four reports on that remote arrive in one cycle; three more
       remotes with 3, 10 and 20 subcarriers, so that each step of the count scaling is used
     -
   * - ``offset_one``
     - six remotes with laser offsets of 150, -90, 60, -220, 40 and 100 kHz, one subcarrier each, at the loop's
       reset gains, on a fully loaded slice: every subcarrier of the four bands carries 16QAM at a level from -6 to
       +3 dB, with weak subcarriers between strong ones (bands 0 and 1 at the levels of ``neighbours``, one of them
       shifted by a subcarrier), on the clean input of ``neighbours``, with every band's RMS 11.2 to 11.5 dB below
       full scale. The increment of the -220 kHz remote must end within 10% of the offset, and the 16,384
       decisions of rounds 100 to 115 are checked against the symbols sent.
     - R1
   * - ``offset_gain``
     - the six offsets of ``offset_one`` on the clean channel below, with the loop gains raised through ``LOOP`` (a
       proportional shift of 3 and an integral shift of 11). The increment of the -220 kHz remote must end within
       10% of the offset.
     - R1
   * - ``offset_all``
     - all 64 subcarriers on one remote with a 150 kHz offset; the increment converges because the correction is
       scaled by the remote's subcarrier count
     - R1, S2
   * - ``first_increments``
     - traffic through a mid-run reset: the loop state read after initialization is zero again, and the first
       increments after the reset match the model; the loop gains are set to their largest before traffic, so the
       reset must also return ``LOOP`` to its reset value
     - R6
   * - ``tail``
     - input ends 20 samples into the seventh half; every band delivers the symbols of its six completed halves;
       bands 1 and 2 take their input 4 and 5 cycles after band 0, and each shares one remote with band 0, so the
       loop forwards a state to the report 4 items behind it and to the report 5 items behind it
     - R5
   * - ``registers``
     - the loops disabled through ``LOOP``, increments written directly, map entries at their limits, accesses to
       unused and misaligned addresses and to read-only registers; every map entry read at its reset value, written
       with its complement and read again, so that every bit of the map is seen at 0 and at 1; after traffic, the
       error power of one subcarrier of each lane of each band, and one error power cleared
     -
   * - ``config_traffic``
     - fifteen timed ``CONFIG`` writes during traffic, which the bands' configuration registers take in the cycle
       before a ``burst_start`` of either lane (that burst runs with the new fields), in the ``burst_start`` cycle
       itself (only the next burst does), between bursts, and after reports have held the access back for 1 to 4
       cycles; each write changes the LMS step and both CPR gains, one sets the unused bits, and ``CONFIG`` is read
       back at the end
     -

``offset_gain`` and ``offset_all`` use a clean channel (40 dB SNR, no rotation, echo, skew or linewidth), and
``offset_one`` the clean input with no noise, because the lane's loops need more than a few hundred bursts to lock on
the nominal channel.

``config_traffic`` is the thirteenth top run. The design description holds the other twelve, the most that
sign-off's bench check allows, so the sign-off configuration of the top lists ``config_traffic`` as a further bench of
the same top (see Sign-off).

Results
-------

``python3 tests/bench/run_bench.py`` builds both benches and passes every run.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Bench
     - Runs passed
     - Notes
   * - ``scrx_band``
     - 11 of 11
     - ``symbols_per_20_cycles`` 16.00, ``wrong_decisions`` 0 and ``decisions_checked`` 8192 in ``neighbours``,
       and the runs take 0.5 s together
   * - ``scrx_top``
     - 13 of 13
     - ``symbols_per_20_cycles`` 16.00, ``wrong_decisions`` 0 and ``decisions_checked`` 16384 in
       ``offset_one``, and the runs take 4 s together

Every run of both benches also passes from random starts (``--random-start 3``).

The vector writer reports a report-to-table latency of 9 to 12 cycles for every loop update of the top runs, so the
longest update meets the limit of 12 cycles exactly. At the loop's reset gains (a proportional shift of 4 and an
integral shift of 12) the increment of the -220 kHz remote in ``offset_one`` ends at -57,055 against its target of
-54,681, and at the raised gains of ``offset_gain`` it ends at -55,579. With 64 subcarriers on one remote the count
scaling settles the increment at 39,269 against 37,283.

The vector writer gives the same wrong decisions for the model as the benches give for the RTL: none of 8,192 in
``neighbours`` and none of 16,384 in ``offset_one``. With the outputs shifted against the sent symbols by one or two
symbols it counts 7,461 to 7,541 wrong decisions in ``neighbours`` and 14,708 to 14,981 in ``offset_one``, so the
alignment holds. With the prototype filter that preceded the least-squares design (a sinc cut off at 50 MHz under a
Kaiser window), the model makes 660 of the 8,192 decisions of ``neighbours`` and 2,030 of the 16,384 of
``offset_one`` wrong, so both runs fail on it.

Each bench was seen to fail on a bad input. ``run_bench.py --self-test`` flips one bit of an expected symbol in the
band's ``workload`` run and of an expected read in the top's ``registers`` run, and both runs then fail. It also
ends the first ``presetn`` pulse of the top's ``workload`` after 20 ``clk`` cycles, and the run then fails with
``presetn was low for 1 pclk edges, fewer than 3``. It moves the second timed write of ``config_traffic`` into the
cycle of the transfer before it, and the run fails with ``apb 1 is timed for cycle 800, but the transfer before it
ended in cycle 878``, and it runs ``config_traffic`` at a 0.75 ns period, which fails because its vectors were made
for 740 ps. It turns the sign of X I in the middle sent symbol of subcarrier 1 of ``neighbours``, and the run then
fails with ``BENCH FAIL subcarrier 1 polarization X: 1 wrong decisions of 256``. This case passes only when the run
fails with more wrong decisions than on the file as written. ``config_traffic`` itself was seen to fail when a copy
of the model outside the repository landed every timed write one cycle early (613 cycles differ from the model) and
one cycle late (83 cycles differ). The checks added for the sign-off mutants were each seen
to fail on the mutant that they answer (see below).

Sign-off
--------

Sign-off builds the benches itself from the design descriptions. Run it from the project's root, after the vectors
are written:

.. code-block:: sh

   signoff run signoff/scrx_band.toml --only lock,design,bench -j 4
   signoff run signoff/scrx_band.toml --only coverage -j 4
   signoff run signoff/scrx_band.toml --only mutants -j 4

and likewise with ``signoff/scrx_top.toml``. The bench check passes at both levels with the same figures as above.
The mutant check takes about 7 minutes for the band and 16 for the top on four cores, the others less than a minute.

The top's configuration adds ``config_traffic`` as a further bench of ``scrx_top``, because the design description
already lists twelve runs. Sign-off runs that bench for coverage and mutants and for the passing run that the mutant
check needs with no mutant on, but its bench check runs only the twelve runs of the description, and a release run
leaves the further bench out. At a release the top's control mutants therefore fall back to 17 of 20, which sign-off
prints as the figure by the design's own bench alone.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Level
     - Mutants caught, all modules (bar 26 of 30)
     - Mutants caught, control logic (bar 14 of 20)
     - Line coverage (bar 90%)
     - Branch coverage (bar 90%)
   * - ``scrx_band``
     - 28 of 30
     - 20 of 20
     - 100% (767 of 767)
     - 100% (312 of 312)
   * - ``scrx_top``
     - 30 of 30
     - 19 of 20
     - 99.4% (1,324 of 1,332)
     - 99.1% (527 of 532)

The band's mutant figures come from the whole sign-off run of the record r2. The top's come from sign-off's run of
the mutants check on the top at commit ``9912729`` (15 minutes on four cores). The coverage of both levels comes from
sign-off's runs of the lock, design, bench and coverage checks on the same commit, the top's with ``config_traffic``,
and both use the coverage exclusions of each level's sign-off configuration. Mutants proved equivalent are replaced
in the draw and are not counted.

The same draw left three control survivors on the top at the commit before (``a6e94f3``, 30 of 30 and 17 of 20 in
18 minutes). ``config_traffic`` catches two of them, and the third is traced below.

Answered survivors
~~~~~~~~~~~~~~~~~~

Each survivor of the first draws was traced to a function that no run exercised, and a run or a check now covers it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Answer
   * - ``frq_valid`` stuck at 1 in the band's port register
     - The idle ``frq_*`` and ``cfg_*`` fields carry random values, so a stuck enable writes the table.
   * - negative saturation of the equalizer output, in ``eq_pkg``
     - ``tones`` runs with the largest LMS step, so the filter output saturates both ways.
   * - a map bit stuck at 0 after reset
     - ``registers`` reads every map entry, writes its complement and reads it again.
   * - the settling count of the APB slave reset to 2
     - The bench checks that ``apb_pready`` stays 0 for 10 ``pclk`` edges after ``presetn`` rises.
   * - the error power enable and the report's power register of one lane
     - ``registers`` reads the error power of one subcarrier of each lane of each band.
   * - a remote bit stuck in the loop's compare for the state 5 items ahead
     - ``tail`` delays two bands by 4 and 5 cycles and shares one remote with band 0 for each.
   * - the lane's copy of the configuration in band 3 loading in every cycle but the one before ``burst_start``
     - ``config_traffic`` lands writes in the cycle before a ``burst_start`` of lane 0. The mutant runs that burst
       with the old fields, and the next round's symbols of its subcarrier differ from cycle 1,326.
   * - the LMS step of one burst set loaded at every burst of a lane in band 1
     - ``config_traffic`` changes the step between a burst of set 1 and the next burst of the lane, which belongs to
       set 0 and starts while the first one still updates its taps. The mutant steps those taps with the new value,
       and band 1's symbols differ from cycle 1,097.

Survivors left
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - ``scrx_band``: test enable of a lane clock gate stuck at 1
     - The gate of lane 0 then stays open. The lane's outputs reach the band only through ``lane_clocked``, which is
       taken from the enable and not from the cell, and an idle lane holds no state that the extra edges change, so
       no port differs and no bench that sign-off accepts can see it. The band unit test checks the gates from inside
       the design and catches it, and sign-off's ``faults`` check plants the same change on every whole run (see
       Lane clock gates below).
   * - ``scrx_band``: the burst scheduler's ``half`` register of lane 1 inverted on its hold path
     - The register then toggles in every cycle between two starts. A lane reads it every 20 cycles from its start,
       an even distance, so it always reads the loaded value. No input can move a fetch to an odd distance.
   * - ``scrx_top``: the polarization select of the tap step inverted for one tap part of lane 0 in band 0
     - Unobservable at the ports. The part takes its step one cycle late with the same inputs, and the difference
       dies in the next cycle, before the context is written (below).

The survivor of the top lies in ``eq_update``. The mutant inverts ``token[2].pol`` in the condition that selects
the polarization of one 16-bit part of ``stepped_taps``, the X part of term 1 (bits 47 to 32), in lane 0 of band 0.
That part then takes its step in the cycle in which stage 2 of the update holds the Y token of symbol 7, and not in
the cycle before, which holds the X token of symbol 7. Tracing it in the RTL gives the following, with ages counted
from the lane's ``burst_start``:

- The lane issues a burst's 16 filter tokens in consecutive cycles, X and Y of each symbol in turn, at ages 2 to 17.
  Every stage from there to the update is a fixed delay, so stage 2 of the update holds the X token of symbol 7 at
  age 28 and its Y token at age 29.
- ``accumulator[0]`` is written only when stage 1 holds an X token. At age 28 stage 1 holds the Y token of symbol 7
  and at age 29 no token, because the lane's next burst starts at age 20 or later and its tokens follow 20 cycles
  or more behind.
- ``shift`` is loaded from ``step`` of the set of the token in stage 1, which is the same burst at ages 27 and 28,
  and ``step`` of that set is loaded again only at the lane's burst after next, at age 40.
- ``updated_taps`` loads a new burst's taps only in that burst's last X filter cycle, at age 36.
- ``ctx_valid`` follows ``update_done``, which is the Y token of symbol 7, by one cycle, so the band stores the
  context at age 30. The lane clock is on at least until then, because ``busy`` holds the gate open for 30 cycles
  after each ``burst_start``.

The step that the mutant applies at age 29 therefore equals the one that the design applied at age 28, and
``updated_taps`` is the same again from age 30 on. The difference stands in that one part of ``updated_taps`` for the
single cycle of age 29, which no output and no context write reads. A reset in the cycle of age 28 clears the token
valids, so the mutant never takes the late step. The reset also clears ``ctx_valid``, and the lane's next burst
overwrites ``updated_taps`` before its own context is written, so that difference never leaves the register either.

A simulation confirms the trace. The original top and a copy with the mutant applied to its RTL (outside the
repository) ran side by side on the vectors of all 13 top runs, from a start of zeros. ``updated_taps`` of that lane
differed in 3,568 cycles, never in two cycles in a row and never while ``ctx_valid`` was high. The lane's
accumulators, step, shift, symbols, reports and context writes, and every port of the top, were equal in every cycle.
Sign-off's equivalence proof gives no answer for this mutant within its time limit, because the equivalence rests on
the token order above, which holds only in states that the design reaches.

Lane clock gates
~~~~~~~~~~~~~~~~

Clock gating is a requirement of the design, but a lane gate that never closes changes only power, and sign-off's
benches see only the ports. A further bench under ``[[extra_bench]]`` is held to the same rules as the design's own,
so it may not look at a lane clock either, and a release run leaves it out in any case. The gates are therefore
checked by the band unit test, which is the project's own test and may look inside the design (see Band control
units, section Unit test).

In every case of that test the testbench counts the rising edges of each ``lane_clk``. In every cycle after the
band's first reset in which ``scan_en`` is 0 and the lane's gate enable is low, the lane clock must have no edge.
Such a cycle occurs only after reset and initialization, while the scheduler has no burst for the lane and ``busy``
is low. The testbench samples the enable one time unit after the falling edge, when it has settled for the next
rising edge. It prints the first five faulty edges of each lane and a summary line for each lane, such as
``GATE lane 0 edges 844, closed 681 cycles, 0 edges while closed``. The runner also fails a case that has no summary
for a lane, a lane clock without an edge, or a gate that never closed, because the check would then have tested
nothing.

``--self-test`` builds a copy of the band RTL in the build folder with the test enable of lane 0's gate held at 1,
which is the change of sign-off's survivor 22, and runs the ``tail`` case on it. That case must fail the gate check.
``make unit`` passes ``--self-test``. The same change stands as a patch in ``tests/faults/lane_gate_open.patch``, and
the band's sign-off configuration lists it under ``[[fault]]``: every whole run plants it in a copy of the project
and requires the ``tail`` case of the unit test, which passes on the clean copy, to fail with "edges through a
closed gate". To run every case on the copy, give it to the runner as a replacement source:

.. code-block:: sh

   python3 tests/unit/band/run.py --self-test
   python3 tests/unit/band/run.py --override build/band/unit/gate_mutant/scrx_band.sv --build build/band/unit_mutant
   signoff run signoff/scrx_band.toml --only mutants -j 4 --out build/signoff/gate_mutants
   signoff run signoff/scrx_band.toml --only faults -j 2 --out build/signoff/faults/scrx_band

The first runs of the check, on the RTL of run r6, gave these results:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Result
   * - unit test with ``--self-test``
     - 8 passed and 0 failed in 41 s, 38 s of which are the three builds. Every case closes the gate of each lane in
       305 to 681 cycles and sees no edge in them. On the copy with the gate held open, lane 0 has an edge in each of
       its 681 closed cycles of ``tail``, while the outputs equal the model in every cycle.
   * - unit test on the copy
     - All six cases fail on the gate check alone, with 305 to 681 edges of lane 0 through a closed gate and no
       output mismatch. ``corrupted_expectation`` is still caught. The run takes 28 s.
   * - sign-off mutants
     - 28 of 30 caught over all modules and 20 of 20 in control logic, in 367 s on four cores. Survivors 22 and 26
       remain.
   * - sign-off faults
     - 1 of 1 items passed in 24 s: the command exited with 1 and printed "edges through a closed gate" (lane 0 had
       681 edges through a closed gate, with no output mismatch), and it passed on the clean copy.

Each case simulates in less than 0.1 s, so the check adds no noticeable time to ``make unit``. Sign-off's mutant
count does not change, because the unit test is not one of its benches. The band stays at 28 of 30 over all modules,
with this mutant as one of its two survivors.

Coverage gaps
~~~~~~~~~~~~~

The lines and branches that no run reaches are listed below. The first three cannot be reached by any input, and
the fourth not within any simulation, so these four are proposed as coverage exclusions. With them the band reaches
100% of its lines and branches, and the top 99.4% of its lines and 99.1% of its branches. The last two are reached in
principle, but not within a run of useful length.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Code
     - Reason
   * - ``band_merge``: the branch for a full buffer
     - Each lane yields at most one symbol every two cycles and one symbol leaves every cycle, so the two entries
       never overflow. An assertion checks it in every run.
   * - ``top_queue``: the second entry of a report queue
     - A band reports at most once every 10 cycles, and its queue waits at most 3 cycles behind the bands ahead of
       it, so the head is always free when the next report comes.
   * - ``scrx_top``: the latency checker while ``checks_on`` is 0
     - The checker is simulation code that starts at the first reset, and every run begins in reset.
   * - ``top_power``: saturation of the error power sum and count
     - The sum saturates after about 65,000 reports of one subcarrier and the count after about 4 billion.
   * - ``top_freq``: saturation of a loop integrator
     - A remote's integrator saturates only after thousands of updates with a large residual frequency.
   * - ``eq_cpr`` in the top: the limits of the decision threshold
     - The top runs keep the input at the nominal level. The band bench reaches both limits (``overload``,
       ``tones``).

Not covered
-----------

The benches do not check ``scan_out``, which is 0 until scan is inserted, and APB timing is checked by rule, not
against the model cycle by cycle. A ``LOOP``, ``MAP`` or ``INCREMENT`` write in mid-traffic is not run, because the
model places only ``CONFIG`` writes on a cycle. The bench leaves two ``pclk`` cycles between transfers, so no run
shows a ``CONFIG`` write that the slave takes after the start of its access phase, and no timed write meets a ``clk``
reset. The laser offset runs do not use the nominal channel.

Decisions are checked against the symbols sent only in ``neighbours`` and ``offset_one``, on a clean input, and only
after the subcarriers have locked, so no run checks the decisions while a subcarrier acquires. With other seeds the
-6 dB subcarriers of ``neighbours`` took up to 44 rounds to lock at the reset configuration.

Both loaded runs drive their bands 11.2 to 11.5 dB below full scale, short of the filter bank's input limit (see
its Neighbouring subcarriers), and both check rounds in which the taps are still settling. Their clean windows
therefore rest on their seeds as well as on the design. At the levels of ``neighbours`` and other seeds, the
reference model made 8 of 4.0 million decisions of the -6 dB subcarriers wrong from round 64 on, 5 of them at a clip
(run m1), and within the limit a -6 dB subcarrier keeps the rare wrong decisions that the specification gives for
its level (Equalizer lane, Operating range).
