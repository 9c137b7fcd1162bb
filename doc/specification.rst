hanko-scrx specification
========================

hanko-scrx is the subcarrier receiver slice of a point-to-multipoint coherent hub DSP. It sits between the front end
and the FEC. Four band segments enter at 1.35 GS/s, each already compensated for bulk dispersion. Each segment is split
into 16 subcarriers of 67.5 MBd, and every subcarrier is equalized, derotated and phase-locked before its 16QAM soft
symbols leave for the FEC. The slice is built for ASAP7 at 1.35 GHz on the derived SRAM release, which lacks the
single-port 64x256 shape.

The design has two levels. Four copies of the hardened partition ``scrx_band`` do the per-band work. The top,
``scrx_top``, registers the spine pins, closes one frequency loop per remote over all four bands, and holds the
subcarrier-to-remote map and the APB3 port.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells planned
     - Cells, corrected
     - SRAM macros
   * - partition
     - ``scrx_band``
     - ``u_band0`` to ``u_band3``
     - 74,000 at ``LANES = 2``
     - about 110,000 (109,427 synthesized in run r8)
     - 4 ``fakeregfile_128x64`` (corner turn), 6 ``fakeram7_128x64`` (context store, 3 a lane)
   * - top
     - ``scrx_top``
     - 1
     - 28,000 of its own
     - about 11,300 (11,265 synthesized in run r8)
     - 2 ``fakeregfile_128x64`` (loop state, error power)

The requirements estimate about 324,000 cells and 42 SRAM macros for the whole slice. The corrected sizes give
about 445,000 cells. ``LANES`` sizes the partition. The release build uses ``LANES = 2``, because one lane yields
only 10 symbols in 20 cycles against the required 16. ``LANES = 1`` still builds as a reduced variant that serves
subcarriers 0 to 9 and drops the rest.

The band's size was corrected after its first synthesis (run s1). Each lane's filter, tap update and rotations are
needed in full at 24 filter products a cycle, and one lane cannot reach 16 symbols per 20 cycles, so the band
holds two full lanes.

The top's size is corrected from the same synthesis. The top holds the spine's registers (sample capture, symbol
retiming and launch for four bands), one frequency loop pipeline shared by all 128 remotes, the error power
accumulator, the 64 map entries in flip-flops, the register file and the APB3 slave. Each remote's loop state and
error power stay in the two SRAMs, so the loop is built once and not for each remote. The eight lanes report at
most one burst each in 20 cycles, and the arbiter passes one report a cycle into that pipeline. Its first synthesis gave 9,371 cells (run s1), and
11,265 once the loop's wide additions were sliced for the clock (run s2), of which 3,149 are registers. Nothing in
the requirements asks for more logic in the top, and logic is never added to reach a size.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - every band, the spine and the frequency loop
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - the APB slave only, asynchronous to ``clk``

Timing is closed at SS, 0.63 V, 100 C, with an uncertainty of 22 ps for setup and 8 ps for hold in both modes. Cells
and nets carry a 5% derate early and late. The SRAM macros have a typical view only, so they carry 10%.

``func`` is the functional mode. ``shift`` holds ``scan_en`` at 1 and runs both clocks at 100 MHz. Scan capture is not
a mode of this release.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are asynchronous at the top's pins. Each
passes a two-stage synchronizer in its own domain, so that it is asserted and released on a clock edge. Every flip-flop
has a synchronous reset or none, because ASAP7's scan flip-flops have no asynchronous reset. Each band receives a
registered copy of the synchronized ``clk`` reset. What a reset of one domain alone does is given in
:doc:`interface`.

Data flow in a band
-------------------

A band is a pipeline of seven units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``band_pfb``
     - 16-channel polyphase filter bank decimating by 10, per polarization: 16 subcarrier samples per 10 valid input
       cycles, at two samples per symbol
   * - ``band_ct``
     - corner turn in four ``fakeregfile_128x64`` banks: regroups the filter bank's frames into per-subcarrier bursts
       of 16 samples (8 symbols)
   * - ``band_sched``
     - starts a round of 16 bursts each time a half of the corner turn is complete, and assigns the bursts to the lanes
   * - ``band_ctx``
     - context store: each lane's subcarrier contexts (taps, loop state and one history sample, 576 bits) in three
       ``fakeram7_128x64`` beside the lane
   * - ``eq_lane``
     - time-shared equalizer: 3-tap T/2-spaced 2x2 filter, decision-directed tap update, frequency derotation, 16QAM
       carrier phase recovery and the burst's error report
   * - ``band_frq``
     - the 16-entry table of derotation increments, written by the top's frequency loop
   * - ``band_out``
     - merges the lanes' symbols onto the output port through a two-entry buffer

The units are specified in :doc:`units/band_pfb`, :doc:`units/band_control` and :doc:`units/eq_lane`.

Throughput
~~~~~~~~~~

A frame of 10 valid input samples gives one sample of each of the 16 subcarriers, which is half a symbol each. So a band
delivers 8 symbols per 10 cycles at full input rate, or 16 symbols per 20 cycles. A half of the corner turn holds 16
frames, so it fills in 160 cycles. A round reads that half as 16 bursts of 8 symbols, 128 symbols per 160 cycles. With
two lanes, lane 0 takes the even subcarriers with a burst every 20 cycles and lane 1 the odd ones 10 cycles later. Each
lane reads for 16 cycles of every 20, so it is busy 80% of the time, and the last burst of a round ends 166 cycles after
the round starts.

Corner-turn banks
~~~~~~~~~~~~~~~~~

Sample ``n`` of subcarrier ``s`` is held in bank ``(s + n) mod 4``. A frame's 16 writes therefore fall 4 in each bank, and
the filter bank emits the two words of one cycle as subcarriers ``2m`` and ``2m + 1``, which always lie in adjacent
banks. A lane that reads subcarrier ``s`` over 16 cycles steps through the banks in turn. With the fixed even and odd
assignment, lane 1 is always one or three banks away from lane 0, so the read ports never meet. A round starts only a
multiple of 4 cycles after the previous one, which keeps that distance across rounds after an input gap.

Context store
~~~~~~~~~~~~~

A context is 576 bits: 512 bits of taps and loop state and the 64-bit sample that the next burst's first symbol needs.
Each lane owns three single-port banks, read in lockstep as one 192-bit word, so a context is three words and a fetch is
three reads. The fetch request leads the burst, and the context stands in the lane's prefetch register 4 cycles after
the request, against the limit of 6. Fetches take the port first. The outgoing context waits in a write-back register
for cycles that no fetch uses, and since a lane's fetches are 20 cycles apart it never waits long.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``top_spine``
     - capture registers for every sample pin and launch registers for every symbol pin, placed along the south edge
   * - ``top_freq``
     - one second-order frequency loop per remote (128), fed by every band's per-burst error reports
   * - ``top_power``
     - per-subcarrier error power, accumulated in a ``fakeregfile_128x64`` and read over APB
   * - ``top_init``
     - writes the initial state into both top SRAMs after reset
   * - ``top_map``
     - 64 entries of 7-bit remote numbers, one per subcarrier of the slice
   * - ``top_apb``
     - the APB3 slave on ``pclk``, with a handshake into ``clk``

Every remote is loop-timed to the hub, so its laser offset is common to all of its subcarriers. The top therefore
drives the residual frequency that every burst reports to zero by moving it into the remote's derotation increment, and
sends the new increment to every band with a mask of that band's subcarriers on the remote. The top is specified in
:doc:`units/top`, its ports in :doc:`interface` and its registers in :doc:`interface/registers`.

Latency bounds
--------------

Two latencies are fixed and hold without contention.

.. list-table::
   :header-rows: 1

   * - Path
     - Limit
     - Plan
     - Checked by
   * - context fetch request to the full context in the lane
     - 6 cycles
     - 4 cycles
     - assertion in ``band_ctx``, every run
   * - error report at a band's port to the updated increment in every band holding that remote
     - 12 cycles
     - 9 to 12 cycles
     - assertion in ``scrx_top``, every run

The report path is spent as 1 cycle of capture, up to 3 cycles waiting behind other bands' reports of the same cycle, 1
cycle of map compare and loop-state read, 2 of subcarrier count and gain shift, 2 of loop update, 1 of broadcast, and
2 in the band (its port register and the table write). Four bands reporting in one cycle therefore reach the limit
exactly, and the assertion in ``scrx_top`` checks every report against it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - clock
     - 1.35 GHz at SS, 0.63 V, 100 C; ``pclk`` 100 MHz; scan shift 100 MHz
   * - uncertainty
     - 22 ps setup, 8 ps hold
   * - port budgets at the top
     - samples 300 ps input delay, symbols 335 ps output delay, APB 4 ns
   * - partition utilization
     - 62% on the routed band
   * - channels between partitions
     - at most 12 um
   * - SLVT share
     - at most 25% of cells
   * - signal layers
     - M1 to M5 in a band, up to M7 in the top; M8 and M9 carry power only
   * - static IR drop
     - 3% per rail, 1.0% in a band and 2.0% in the top, with 2 mW for each SRAM and each band at its own
       sign-off power; the top is fed at 360 bumps (16 um pads, 21.6 um pitch, VDD and VSS alternating) on M9
   * - throughput
     - 16 symbols per 20 cycles per band
   * - test
     - full scan, 8 chains in a band and 4 in the top's own logic; clock gating

The floorplan and its sizes are derived in :doc:`floorplan`, and the constraints in :doc:`constraints`.

RTL freeze
----------

The RTL is frozen at commit ``a9d6240`` ("Filter bank: design the prototype by least squares against the neighbouring
subcarriers"). Both levels were synthesized, laid out and signed off from it in run r8. Sign-off's ``rtl`` check pairs
every register of the band by name, because the arrays whose bits the readers of the source could name differently
(the lanes' ``u_fir.product``, the filter bank's ``u_pfb.capture`` and the branch accumulators' ``increment``) are
packed words.

A change to the design from here on is made as an ECO on the routed databases, with any RTL or test change as a
patch that the build applies to a copy, so that ``make`` rebuilds the frozen design unchanged. ``make
equivalence-freeze`` proves the band's netlist equal to the RTL of the freeze commit, and must see the proof fail on
a copy whose captured branches are reversed. The routed dies are 251.856 x 135.0 um for ``scrx_band`` and
525.312 x 328.32 um for ``scrx_top`` (run r8). The floorplan sizes them from the synthesized area (see Floorplan).

.. toctree::

   interface
   units/band_pfb
   units/band_control
   units/eq_lane
   units/top
   floorplan
   constraints
   verification
   integration
   design_review
   release
