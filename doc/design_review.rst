Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below came with a failing
case, and the plan was changed before the RTL was written. A second reading of the plan later added the findings S1
to S4, which were settled in the RTL and the specification. Closing both levels to sign-off added C1 to C4, found
in the sign-off runs and in the mutant check, and runs of a fully loaded band added C5. The last column names the
bench run, assertion or flow run that covers each finding. The bench runs are described in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The error report carried the burst's mean CPR phase error. A second-order CPR loop settles to zero mean phase
       error under a constant offset, so the top's loop never moved and each subcarrier's CPR integrator kept the
       offset.
     - high
     - The report carries the burst mean of the CPR integrator, which is the residual frequency, and the top drives it
       to zero.
     - top bench runs ``offset_one``, ``offset_gain`` and ``offset_all`` (the increment converges and the reports return
       near zero)
   * - R2
     - One shared context store with fixed slots: a round start moved by 12 idle cycles put one lane's fetch on the
       other lane's write-back, so a fetch waited or a context was lost.
     - high
     - Each lane has its own context banks, fetches take the port first, and the write-back waits in a register.
     - band bench run ``gaps``; assertions on the 6-cycle fetch and on one user per SRAM port
   * - R3
     - One lane gives 10 symbols per 20 cycles against 16.
     - medium
     - The release uses ``LANES = 2``; ``LANES = 1`` remains a reduced build.
     - band and top ``workload`` runs print ``FIGURE symbols_per_20_cycles``
   * - R4
     - A filter bank emitting the pair (k, k+8) in one cycle puts both words into one corner-turn bank.
     - medium
     - The two words of one cycle are always subcarriers 2m and 2m+1, which lie in adjacent banks.
     - assertion on every corner-turn write port, every run
   * - R5
     - A lane whose clock gate stayed closed through reset kept random valid and report flops, and a gap could freeze
       a burst's tail inside a lane.
     - high
     - The gate is open while the lane has a burst or data in flight, during reset and initialization, and in
       ``shift``.
     - band bench runs ``tail`` and ``reset_early``, top bench run ``tail``; lane unit test from random, all-ones and
       four-state starts
   * - R6
     - The top's SRAMs started random, so a remote's first report broadcast a random increment.
     - high
     - ``top_init`` writes both SRAMs in 128 cycles after reset; reports before it ends are dropped.
     - top bench run ``first_increments``; gate-level runs from random starts
   * - R7
     - A configurable lane map such as {0,1,4,5,...} against {2,3,6,7,...} put both lanes on one corner-turn bank for
       6 cycles in 20.
     - medium
     - The even and odd assignment is fixed in the design.
     - assertion that the lanes never read one bank in one cycle, every run, including ``gaps``
   * - R8
     - Nothing told the ``pclk`` side that ``clk`` was in reset, so an access pending at ``rst_n`` hung
       ``apb_pready`` or completed after reset.
     - medium
     - A synchronized ready level ends such accesses with ``apb_pslverr``, a request pending at reset exit ends with
       ``apb_pslverr``, and transfers are decoded on ``apb_psel``.
     - top bench runs ``reset_access``, ``reset_traffic``, ``preset_access`` and ``preset_traffic``
   * - R9
     - The context (512 bits of taps and state plus the FIR history) did not fit a 512-bit store.
     - high
     - The FIR window is centred so that a burst needs one history sample; a context is 576 bits in three 192-bit
       words.
     - first placement counts 42 macros; fetch assertion
   * - R10
     - With one context store shared by both lanes, about 640 nets had to pass the ends of the macro column.
     - medium
     - Each lane's banks stand beside its own tap datapath; the corner-turn banks face a central channel.
     - global route of the placed band without overflow at the macros
   * - R11
     - A core sized from the synthesized area at 62% ends at 70 to 79% once scan, the clock tree and repair are in.
     - medium
     - The core is sized from the routed cell area, and utilization is measured on the routed band.
     - routed band utilization, the project's floorplan check
   * - R12
     - At 740 ps with two-stage multipliers, SLVT would reach about 30% of cells.
     - medium
     - Multipliers take three stages where the loop delay allows, LVT and RVT first, SLVT only for repair.
     - SLVT share of the placed band, the project's floorplan check
   * - S1
     - The top's IR-drop analysis had no load for the four bands: the top could pass 2.0% with only its own strip
       loaded.
     - high
     - The top's static drop analysis draws each band's power, taken from the band's own sign-off run on its sustained
       workload with 2 mW for each SRAM (158.7 mW), and feeds the grid at the package's bumps. Sign-off draws it
       at the centre of each rectangle of the band's supply pins; the abstract draws one rectangle for each via of
       the band's grid on its pin straps (see C2).
     - top sign-off ``ir``, run r5; ``make check-ir-spread``, run r5
   * - S2
     - With a fixed loop gain, a remote with all 64 subcarriers moves its increment by 4f a round and oscillates, while
       a remote with one subcarrier converges.
     - high
     - Each correction is scaled by the remote's subcarrier count: the loop adds ``ceil(log2 n)`` to the proportional
       shift and twice that to the integral shift, with ``n`` counted from the map in the loop's pipeline.
     - top bench runs ``offset_one`` and ``offset_all``; top unit test ``loop_count64``
   * - S3
     - An APB access caught by a ``clk`` reset kept ``apb_pready`` low for the whole reset, and a request issued just
       before ``pclk`` saw ready fall could land during initialization.
     - medium
     - A waiting access ends with ``apb_pslverr`` when the synchronized ready level falls, and the ``clk`` side discards
       every request that arrives while it is not ready and clears the handshake before it takes another.
     - top bench run ``reset_access``; top unit tests ``clk_reset_access`` and ``pclk_reset_access``
   * - S4
     - Balancing the symbol launch registers to the bands' insertion delay could use up the 384 ps left of the
       symbols' output budget.
     - medium
     - The port budgets count from the mean clock arrival at the port registers, as the specification's limits define
       them, so the insertion delay that the launch registers share with the bands is not spent from the budget. The
       symbol path also has a retiming register ahead of the launch registers, which leaves room for an early branch
       if the budget is ever referred to the clock pin. On the routed top the symbols meet their output delay with
       90.7 ps of setup and 51.7 ps of hold slack, and the port registers lie within 14.3 ps of their mean arrival.
     - top sign-off ``slack`` and ``clocks`` on the routed top (run r1)
   * - C1
     - Sign-off's DRC checks a fifth of the band's windows, drawn anew for each seed. The band's own draw passed, while
       every copy of the band held 27 vias of its M5 VSS strap 37 nm from the router's M4 wires at the pin edge of
       the three lane 0 context banks (M4.S.2 needs 40 nm). The top's draw found 20 of them in two copies (run r3).
     - high
     - Each macro is placed with its signal pin edge 0.3 um from every M5 strap, and a check after the grid stops
       the flow where a supply via lands within 0.3 um of a macro's signal pin, at both levels. Further draws of the
       band's windows with other seeds, with the top's windows over the four copies, measure how much of the band
       DRC has seen.
     - ``flow/strap_check.tcl`` in every flow run (fails on the r3 grid); the band's DRC draws of run r4 (see the
       run record)
   * - C2
     - The top's drop check read 5.73% on VDD and 4.72% on VSS against 2.0% (5.41% and 5.34% in r4). Sign-off's own
       current file shows that it loaded each band at one node on each of its 25 across pin straps, all in the
       band's centre column, so that each strap carried its share along thin M6 to the top's nearest vias. It draws
       a block's current at the centre of each pin rectangle, and the abstract drew each strap as one rectangle,
       while a band draws its current through every via between its M5 straps and those pin straps.
     - high
     - The band's abstract draws each pin strap as one rectangle for each via of the band's grid, overlapping by
       one via pitch so that the top's vias onto the pins keep their full width. On the same routed top sign-off's
       check reads 1.43% on VDD and 1.49% on VSS, and the tool rows are removed. ``scripts/ir_spread.py`` splits the
       drop between the top's own load and the bands' as a cross-check.
     - top sign-off ``ir``, run r5; ``make check-ir-spread``, run r5
   * - C3
     - Two control mutants of the top survived because no top run wrote ``CONFIG`` during traffic: the interface
       did not say in which cycle a write reaches the lanes, so the model could not predict its effect on a burst.
     - medium
     - The interface document gives the cycle, counted from the access phase, in which a ``CONFIG`` write reaches
       each band's lanes, and which burst takes it when that cycle meets a ``burst_start``. The model follows the
       same rule.
     - top run ``config_traffic`` (15 writes during traffic at several phases against the bursts)
   * - C4
     - Sign-off's ``rtl`` check of the band passed on the r3 gates and failed on those of r4 to r6, which the
       equivalence check proved equal. Its points list named 2,192 registers without a partner on either side: the
       lanes' ``u_fir.product``, the filter bank's ``u_pfb.capture`` and the branches' ``increment``. The check's
       reading of the RTL named them by the first index and the bit of the rest (``u_pfb.capture[3][174]``), and
       synthesis by element (``u_pfb.capture[3][15][9]``), so the earlier pass had rested on the check's search by
       behaviour.
     - high
     - The inner dimensions of the three arrays are packed words (commit ``95c2bca``), so every reader names each bit
       alike. That RTL was proved equal to that of ``8529a80`` (``make equivalence-freeze FREEZE_COMMIT=8529a80`` at
       ``95c2bca``).
     - band sign-off ``rtl``, runs r7 and r8 (every register paired by name)
   * - C5
     - With every subcarrier of a band on, 16QAM decisions went wrong: 7 to 14 of 8,000 with all 16 at 0 dB, and
       56 to 258 of 800 for a subcarrier at -6 dB between two at +3 dB. The prototype, a sinc cut off at 50 MHz, passed
       the near band edge of each neighbour (-10 dB at 54 MHz). That part lies below the output Nyquist frequency, and
       the lane's three T/2 taps cannot remove it. The response table gave only the neighbour's centre and the alias
       band, so it did not show the leakage.
     - high
     - The prototype is a least-squares design that weights the neighbours 12 dB above the wanted subcarrier. It
       passes -42.6 dB of an adjacent subcarrier's power (root-raised-cosine, roll-off 0.15), and the filter bank
       section gives that figure and the input level that a band of weak and strong subcarriers needs.
     - band run ``neighbours`` and top run ``offset_one``, whose decisions are checked against the symbols sent; run r8
