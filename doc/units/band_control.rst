Band control units
==================

The band's control path carries the filter bank's output to the lanes and the lanes' results to the ports. The
corner turn (``band_ct``) regroups frames into bursts, the scheduler (``band_sched``) decides when each burst is read
and which lane takes it, the context store (``band_ctx``) gives each burst its subcarrier's taps and loop state, the
increment table (``band_frq``) holds the derotation steps, and the output merge (``band_out``, built from two
``band_merge`` buffers) joins the lanes. ``scrx_band`` holds the port registers, the configuration registers and one
clock gate per lane. The port timing that results is given in the band interface section.

Corner turn
-----------

The corner turn is four ``sram_regfile_128x64`` banks, 512 words in all, which hold two halves of 16 subcarriers by
16 samples. Frame ``n`` (0 to 15) of half ``h`` holds sample ``n`` of every subcarrier. The word of subcarrier ``s``
and sample ``n`` is placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - bank
     - ``(s + n) mod 4``
   * - address bit 6
     - ``h``
   * - address bits 5 to 2
     - ``s``
   * - address bits 1 to 0
     - ``n[3:2]``

A frame's 16 writes therefore fall 4 in each bank. The filter bank writes subcarriers ``2m`` and ``2m + 1`` in one
cycle, and these always lie in adjacent banks, so each bank's write port has at most one user. The write path has no
register. The bank and address are formed from the filter bank's output flip-flops and the frame counter, and the
write takes effect at the end of that cycle.

The frame counter advances on ``out_frame_end``. After frame 15 the half flips and a completion flag is raised for one
cycle, which the scheduler takes. The counters are only cleared by reset, so a half that stops filling keeps its
position and continues when input resumes.

Each lane has its own read request (subcarrier, sample, half). The request goes to the bank that holds the word, and
a bank's read port takes whichever lane addresses it. Read data is registered twice. The bank output goes straight
into a bank register, because the macro's clock-to-output of 218 ps leaves no room for logic in the same cycle. In the
next cycle each lane's register selects its bank with the bank number delayed by two cycles. A sample is therefore at
the lane 3 cycles after its read request.

Scheduler
---------

A round reads one complete half as 16 bursts. It starts when a half is complete, and also only when both of these
hold:

- at least 160 cycles have passed since the previous round started, and
- the distance to the previous start is a multiple of 4 cycles.

The first round after reset starts as soon as half 0 is complete. A counter of the cycles since the last start runs to
163 and then wraps to 160, so it keeps its value modulo 4 for as long as the input stops.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``LANES``
     - Lane 0
     - Lane 1
   * - 2
     - subcarriers 0, 2, ..., 14, bursts at ``S + 20j``
     - subcarriers 1, 3, ..., 15, bursts at ``S + 20j + 10``
   * - 1
     - subcarriers 0 to 9, bursts at ``S + 16j``
     - none

Each lane has its own sequencer (active flag, phase within the burst period, burst count). Lane 1 starts 10 cycles
after lane 0 by a small down-counter. In phase 0 a sequencer requests the context fetch of its burst, and in the next
16 cycles it issues the corner-turn reads of samples 0 to 15. Three delay stages carry the burst controls alongside
the read data, so ``burst_start``, ``burst_index`` and ``sample_valid`` reach the lane together with sample 0.

The two lanes never address one bank in one cycle. At a time ``t`` inside a round, lane 0 reads bank
``(t - S + 2j0) mod 4`` and lane 1 bank ``(t - S + 3 + 2j1) mod 4``, where ``j0`` and ``j1`` are their burst numbers.
The difference is odd, so it is never 0. Across rounds, the tail of lane 1's last burst overlaps lane 0's first burst
of the next round, and their banks differ by ``(D + 1) mod 4`` for a start distance ``D``, which is 1 because ``D`` is
a multiple of 4. This proof holds for the fixed even and odd assignment only, which is why the assignment is not
configurable.

A round's reads end 166 cycles after its start, while the filter bank already refills the other half and may begin on
the half being read. Let ``e`` be the cycle of the last write into the half being read. The start ``S`` is at most
``e + 5``, and the next write into this half cannot come before ``e + 161``, when the other half is complete. From then on
the lanes read only samples 5 to 15, while the filter bank writes sample 0, and sample 1 from ``e + 171`` at the
earliest. A read never meets a word of the current fill. The start bound holds by induction because frames end at
least 10 cycles apart, so halves complete at least 160 cycles apart.

Context store
-------------

Each lane has three ``sram_ram_128x64`` banks, operated in lockstep as one 192-bit word. Bank 0 holds bits 63 to 0 of
a word, bank 1 bits 127 to 64 and bank 2 bits 191 to 128. The 576-bit context of the lane's local subcarrier ``i``
(``s >> 1`` with two lanes, ``s`` with one) is three words.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Address
     - Context bits
   * - ``3i``
     - 191 to 0
   * - ``3i + 1``
     - 383 to 192
   * - ``3i + 2``
     - 575 to 384

The single port has four users, taken in this order: the initialization sequencer, a new fetch, the second and third
reads of a fetch, and the write-back.

A fetch request in cycle ``F`` reads word 0 in ``F``, word 1 in ``F + 1`` and word 2 in ``F + 2``. Each macro output
goes straight into its slot of the prefetch register one cycle after the read, so the full context stands in the
prefetch register from cycle ``F + 4``, which is the lane's ``burst_start``. The limit is 6 cycles. The context holds
until the lane's next fetch replaces word 0, which is from cycle ``F + 22`` on (``F + 18`` with one lane), and the
lane takes it in the ``burst_start`` cycle.

The lane's outgoing context (``ctx_valid``) is captured in a 576-bit write-back register. It is written in the next
three cycles that no fetch uses, one word a cycle, with the register shifting down by 192 bits after each word. A
lane's fetches occupy 3 cycles in every 16 or 20, and contexts arrive at least 16 cycles apart, so the write-back
always ends before the next context arrives. The lane returns a context well within a round, so the write-back of a
subcarrier ends long before its next fetch.

After reset the sequencer writes the lane's ``CONTEXT_INIT`` (from ``eq_pkg``) to every word of the lane, one word a
cycle: 24 words with two lanes and 30 with one. Both lanes run in parallel, and the band takes no samples until both
are done.

Increment table
---------------

The table has 16 entries of 24 bits, reset to 0. The ``frq_*`` port registers write it at the next edge, into every
entry whose mask bit is 1. Each lane has one combinational read port, addressed by the lane's ``frq_index`` register,
so the lane's own pipeline registers the value.

Output merge
------------

``band_merge`` is a two-entry buffer followed by the output port register. In each cycle it moves the head entry to
the port register and appends the lanes' new entries, lane 0 first. Each lane yields at most one entry every two
cycles, so a cycle in which both lanes yield follows one in which neither did. The buffer then holds at most one entry
before such a cycle and two after it, and it never holds more than two. ``band_out`` has one buffer for symbols (36 bits with the index) and one for reports (36 bits).

Clock gates
-----------

Each lane runs on its own ``clock_gate``. Its enable is 1 while the band is in reset, while the context store
initializes, while the scheduler has a burst for the lane (from the fetch request to the last sample at the lane), or
while the lane reports ``busy``. ``scan_en`` is the test enable. The lane therefore sees every reset edge and drains
its last burst, as design review finding R5 requires.

A lane's output flip-flops hold their value while its gate is closed. The band therefore counts a lane's valid outputs
only in a cycle that follows an edge the lane saw, which a flip-flop on the free-running clock records. This keeps a
pulse from being taken twice if a lane drops ``busy`` while a valid output is still 1.

Assertions
----------

These assertions are in the RTL and run in every simulation. They start at the first reset, because a simulation may
begin from random state.

.. list-table::
   :header-rows: 1
   :widths: 30 15 40 15

   * - Assertion
     - Unit
     - Condition
     - Finding
   * - ``write_port_single_user``
     - ``band_ct``
     - at most one write a cycle into each bank
     - R4
   * - ``read_port_single_user``
     - ``band_ct``
     - at most one lane read a cycle from each bank
     - R7
   * - ``read_before_refill``
     - ``band_ct``
     - no read of a half at a sample that the current fill of that half has reached
     -
   * - ``half_overrun``
     - ``band_sched``
     - no half completes while another waits for its round
     -
   * - ``fetch_within_limit``
     - ``band_ctx``
     - every fetch is complete within 6 cycles of its request
     - R2
   * - ``port_single_user``
     - ``band_ctx``
     - initialization, a new fetch and a fetch in progress never need the port in one cycle
     - R2
   * - ``writeback_overrun``
     - ``band_ctx``
     - no context arrives while the previous write-back is pending
     - R2
   * - ``buffer_overrun``
     - ``band_merge``
     - the merge buffer never holds more than two entries
     -

Reference model
---------------

``ScrxBand(lanes=2)`` in ``scrx_model.band`` is the cycle-exact model of ``scrx_band``. It composes the filter bank
model ``BandPfb`` and one ``EqLane`` per lane, and it steps a lane only in cycles in which its clock gate is open.
``outputs()`` returns the output ports as a dictionary of integers, and ``step(inputs)`` applies one rising edge with
the input ports given as a dictionary (``scan_in`` is not needed). The model checks the same conditions as the
assertions and raises ``AssertionError`` when one fails. It runs about 20,000 cycles in 5 seconds.

Unit test
---------

``tests/unit/band/run.py`` builds the testbench ``band_tb`` with Verilator for each value of ``LANES``, runs the model
on each stimulus, and compares every output port of ``scrx_band`` with the model in every cycle from the third cycle
of reset on. The RTL starts from random register contents. In every case it also checks that no lane clock has an
edge in a cycle after the first reset in which ``scan_en`` is 0 and the lane's gate enable is low, and prints the
edges and closed cycles of each lane. A case fails if a lane's gate never closes. The runner prints each case and ends
with a count of passed and failed cases.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Case
     - ``LANES``
     - Stimulus and extra checks
   * - ``continuous``
     - 2
     - continuous input for 4,000 cycles, increment and configuration writes during bursts; the model gives 16.00
       symbols per 20 cycles over ten rounds
   * - ``corrupted_expectation``
     - 2
     - the continuous case with one expected bit flipped, which must be reported as a mismatch
   * - ``gaps``
     - 2
     - idle runs of 9 to 12 cycles inside halves (R2, R7), alternating with runs of 1 to 5 cycles that make
       consecutive rounds overlap
   * - ``tail``
     - 2
     - input stops 77 samples into the sixth half; exactly 640 symbols and 80 reports leave, and the output is idle
       well before the end
   * - ``reset``
     - 2
     - ``rst_n`` low for 3 cycles in mid-round, then samples from the first cycle after reset, and increment and
       configuration writes in the first cycle after reset and in the first cycle after initialization
   * - ``random``
     - 2
     - samples with 7% random idle cycles, frequent increment and configuration writes
   * - ``single_lane``
     - 1
     - continuous input with two short gaps; no symbol of subcarriers 10 to 15
   * - ``gate_mutant``
     - 2
     - the ``tail`` case on a copy of the RTL with the test enable of lane 0's gate held at 1, which must fail the
       gate check (run only with ``--self-test``)

Each assertion was seen to fail on a design changed on purpose: lane 1 started 11 cycles after lane 0
(``read_port_single_user``), round starts without the multiple-of-4 rule in the ``gaps`` case
(``read_port_single_user``), the filter bank pairing subcarriers ``m`` and ``m + 8`` (``write_port_single_user``), a
fetch that skips its last read (``fetch_within_limit``), and rounds that read the half being filled
(``read_before_refill``).

The gate check was seen to fail on every case when the test enable of lane 0's gate was held at 1 in a copy of the
RTL, with the outputs still equal to the model (see Verification, section Lane clock gates).
