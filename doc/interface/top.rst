Top ports and spine
===================

``scrx_top`` has two clock domains. Everything that carries samples, symbols, reports and loop state runs on
``clk``. Only the APB3 slave runs on ``pclk``, and it reaches the registers through a handshake into ``clk``. The four
bands, ``u_band0`` to ``u_band3``, are instances of ``scrx_band`` with ``LANES = 2``. Band ``K`` takes stream ``K``
of the sample pins and drives stream ``K`` of the symbol pins.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - datapath clock, 1.35 GHz in ``func``
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, any rate up to 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - asynchronous reset of the ``pclk`` domain, active low
   * - ``smpK_valid``, ``smpK_data``
     - in
     - 1, 32
     - ``clk``
     - samples of band segment ``K`` (X I, X Q, Y I, Y Q from bit 31 down, 8-bit signed each)
   * - ``symK_valid``, ``symK_data``, ``symK_index``
     - out
     - 1, 32, 4
     - ``clk``
     - soft symbols of band ``K`` and their subcarrier
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - in
     - 12, 1, 1, 1, 32
     - ``pclk``
     - APB3 requester side (the slave decodes on ``apb_psel`` and needs no ``apb_penable``, because the access
       phase always follows the single setup cycle)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB3 completer side, all driven by flip-flops
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     -
     - bits ``8K+7`` to ``8K`` are band ``K``'s chains, bits 35 to 32 the top's own chains (``scan_out[35:32]``
       is tied low until scan is inserted)

Timing at the pins
------------------

The sample pins have 300 ps of input delay and the symbol pins 335 ps of output delay, both against ``clk`` in
``func``. The APB pins have 4 ns against ``pclk``. Every sample pin goes straight to a capture flip-flop and every
symbol pin comes straight from a launch flip-flop, so each pin path is one wire and one flip-flop.

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
     - Registers
   * - ``smpK_*`` at the pins to band ``K``'s ``smp_*`` port
     - 1 cycle
     - capture (``u_spine/sample_*``)
   * - band ``K``'s ``sym_*`` port to ``symK_*`` at the pins
     - 2 cycles
     - retiming stage (``u_spine/symbol_*``), then launch (``u_spine/launch_*``)

The symbol path has a retiming stage so that the launch flip-flops can sit on an early branch of the clock tree.
With the bands' full insertion delay on the launch clock, the 335 ps output delay would leave too little of the
period for the launch flip-flop and the pin wire. The retiming stage takes the bands' balanced clock, and the path
from it to the launch flip-flop absorbs the skew. The capture flip-flops form their own stage in the same way, and the
clock tree can give them the branch that suits the 300 ps input delay.

``symK_data`` and ``symK_index`` are copies of band ``K``'s ``sym_data`` and ``sym_index`` taken two cycles late
in every cycle, whether ``symK_valid`` is 1 or not, because the spine registers carry no enable and no reset. The
band holds its output data while it sends no symbol and clears it in reset. Outside a reset the pins therefore hold
the last symbol while ``symK_valid`` is 0. After ``rst_n`` falls, ``symK_valid`` is 0 from the third ``clk`` edge,
but the data can still change until the seventh edge brings zero: 2 edges in the synchronizer, 1 for the bands'
reset copy, 2 in the band (its reset register and its output register) and 2 in the spine. The data then stays zero
until the first symbol after the reset. Before the first reset the values are unknown.

Resets
------

Each reset enters through a two-stage synchronizer in its own domain, so it is asserted and released on an edge of
its own clock. ``rst_n`` must be low for at least 4 ``clk`` cycles and ``presetn`` for at least 3 ``pclk`` cycles,
so that the reset reaches the logic while the pin is still low. After a shorter ``presetn`` pulse from an unknown
state, ``apb_pready`` can still show its old value at the first ``pclk`` edge after the release.

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk`` edges after the pin changes
   * - top's ``clk`` logic in reset, ``symK_valid`` low
     - 3 after ``rst_n`` falls (the synchronizer takes 2, the reset itself 1)
   * - top's ``clk`` logic leaves reset
     - 2 after ``rst_n`` rises
   * - bands leave reset (a registered copy of the top's reset)
     - 3 after ``rst_n`` rises
   * - loop state and error power initialized, reports accepted, APB ready in the ``clk`` domain
     - 130 after ``rst_n`` rises

A reset of one domain leaves the other working.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - ``clk`` domain
     - ``pclk`` domain
   * - ``rst_n`` alone
     - The bands, the spine, the map, the registers and the loop pipeline return to their reset state, and the two
       SRAMs are written with zeros in the 128 cycles after the release. Reports at the bands' ports before that
       ends are dropped. A request that arrives from ``pclk`` while the ready level is low is never served, and
       the ``clk`` side waits for the request to fall before it raises the ready level again.
     - Keeps running. An access that waits on the ``clk`` side ends with ``apb_pslverr`` when the synchronized ready
       level falls, and every access ends at once with ``apb_pslverr`` until the level is high again.
   * - ``presetn`` alone
     - Keeps running, with samples, symbols, reports and the loop undisturbed. An access whose request had reached
       the ``clk`` side is carried out there, and its acknowledge falls when the request falls.
     - The slave drops its request and returns to idle. For 8 ``pclk`` cycles after the synchronized release,
       which end at the 10th rising ``pclk`` edge after ``presetn`` rises, and then until the acknowledge from
       ``clk`` is low, it holds ``apb_pready`` low. An access started in that time waits. The slave takes it at the
       first rising ``pclk`` edge after the 10th at which the acknowledge, through its synchronizer, is low, so at
       the 11th at the earliest, and edge 1 of the ``CONFIG`` table (Registers, When a CONFIG write takes effect)
       counts from that edge. An acknowledge of a cut-off access therefore never ends a later one.

Spine pin order
---------------

The 280 sample and symbol pins stand on the south edge in the order below, from west to east. A row is a slot, and the
four pins of a slot are the same bit of streams 0, 1, 2 and 3, placed in that order. The pin of stream ``K`` in slot
``S`` is therefore at position ``4 S + K`` counted from 0 at the west end. The pin-order script reads this table.

.. list-table::
   :header-rows: 1

   * - Slot
     - Stream 0
     - Stream 1
     - Stream 2
     - Stream 3
   * - 0
     - ``smp0_valid``
     - ``smp1_valid``
     - ``smp2_valid``
     - ``smp3_valid``
   * - 1
     - ``smp0_data[0]``
     - ``smp1_data[0]``
     - ``smp2_data[0]``
     - ``smp3_data[0]``
   * - 2
     - ``smp0_data[1]``
     - ``smp1_data[1]``
     - ``smp2_data[1]``
     - ``smp3_data[1]``
   * - 3
     - ``smp0_data[2]``
     - ``smp1_data[2]``
     - ``smp2_data[2]``
     - ``smp3_data[2]``
   * - 4
     - ``smp0_data[3]``
     - ``smp1_data[3]``
     - ``smp2_data[3]``
     - ``smp3_data[3]``
   * - 5
     - ``smp0_data[4]``
     - ``smp1_data[4]``
     - ``smp2_data[4]``
     - ``smp3_data[4]``
   * - 6
     - ``smp0_data[5]``
     - ``smp1_data[5]``
     - ``smp2_data[5]``
     - ``smp3_data[5]``
   * - 7
     - ``smp0_data[6]``
     - ``smp1_data[6]``
     - ``smp2_data[6]``
     - ``smp3_data[6]``
   * - 8
     - ``smp0_data[7]``
     - ``smp1_data[7]``
     - ``smp2_data[7]``
     - ``smp3_data[7]``
   * - 9
     - ``smp0_data[8]``
     - ``smp1_data[8]``
     - ``smp2_data[8]``
     - ``smp3_data[8]``
   * - 10
     - ``smp0_data[9]``
     - ``smp1_data[9]``
     - ``smp2_data[9]``
     - ``smp3_data[9]``
   * - 11
     - ``smp0_data[10]``
     - ``smp1_data[10]``
     - ``smp2_data[10]``
     - ``smp3_data[10]``
   * - 12
     - ``smp0_data[11]``
     - ``smp1_data[11]``
     - ``smp2_data[11]``
     - ``smp3_data[11]``
   * - 13
     - ``smp0_data[12]``
     - ``smp1_data[12]``
     - ``smp2_data[12]``
     - ``smp3_data[12]``
   * - 14
     - ``smp0_data[13]``
     - ``smp1_data[13]``
     - ``smp2_data[13]``
     - ``smp3_data[13]``
   * - 15
     - ``smp0_data[14]``
     - ``smp1_data[14]``
     - ``smp2_data[14]``
     - ``smp3_data[14]``
   * - 16
     - ``smp0_data[15]``
     - ``smp1_data[15]``
     - ``smp2_data[15]``
     - ``smp3_data[15]``
   * - 17
     - ``smp0_data[16]``
     - ``smp1_data[16]``
     - ``smp2_data[16]``
     - ``smp3_data[16]``
   * - 18
     - ``smp0_data[17]``
     - ``smp1_data[17]``
     - ``smp2_data[17]``
     - ``smp3_data[17]``
   * - 19
     - ``smp0_data[18]``
     - ``smp1_data[18]``
     - ``smp2_data[18]``
     - ``smp3_data[18]``
   * - 20
     - ``smp0_data[19]``
     - ``smp1_data[19]``
     - ``smp2_data[19]``
     - ``smp3_data[19]``
   * - 21
     - ``smp0_data[20]``
     - ``smp1_data[20]``
     - ``smp2_data[20]``
     - ``smp3_data[20]``
   * - 22
     - ``smp0_data[21]``
     - ``smp1_data[21]``
     - ``smp2_data[21]``
     - ``smp3_data[21]``
   * - 23
     - ``smp0_data[22]``
     - ``smp1_data[22]``
     - ``smp2_data[22]``
     - ``smp3_data[22]``
   * - 24
     - ``smp0_data[23]``
     - ``smp1_data[23]``
     - ``smp2_data[23]``
     - ``smp3_data[23]``
   * - 25
     - ``smp0_data[24]``
     - ``smp1_data[24]``
     - ``smp2_data[24]``
     - ``smp3_data[24]``
   * - 26
     - ``smp0_data[25]``
     - ``smp1_data[25]``
     - ``smp2_data[25]``
     - ``smp3_data[25]``
   * - 27
     - ``smp0_data[26]``
     - ``smp1_data[26]``
     - ``smp2_data[26]``
     - ``smp3_data[26]``
   * - 28
     - ``smp0_data[27]``
     - ``smp1_data[27]``
     - ``smp2_data[27]``
     - ``smp3_data[27]``
   * - 29
     - ``smp0_data[28]``
     - ``smp1_data[28]``
     - ``smp2_data[28]``
     - ``smp3_data[28]``
   * - 30
     - ``smp0_data[29]``
     - ``smp1_data[29]``
     - ``smp2_data[29]``
     - ``smp3_data[29]``
   * - 31
     - ``smp0_data[30]``
     - ``smp1_data[30]``
     - ``smp2_data[30]``
     - ``smp3_data[30]``
   * - 32
     - ``smp0_data[31]``
     - ``smp1_data[31]``
     - ``smp2_data[31]``
     - ``smp3_data[31]``
   * - 33
     - ``sym0_valid``
     - ``sym1_valid``
     - ``sym2_valid``
     - ``sym3_valid``
   * - 34
     - ``sym0_data[0]``
     - ``sym1_data[0]``
     - ``sym2_data[0]``
     - ``sym3_data[0]``
   * - 35
     - ``sym0_data[1]``
     - ``sym1_data[1]``
     - ``sym2_data[1]``
     - ``sym3_data[1]``
   * - 36
     - ``sym0_data[2]``
     - ``sym1_data[2]``
     - ``sym2_data[2]``
     - ``sym3_data[2]``
   * - 37
     - ``sym0_data[3]``
     - ``sym1_data[3]``
     - ``sym2_data[3]``
     - ``sym3_data[3]``
   * - 38
     - ``sym0_data[4]``
     - ``sym1_data[4]``
     - ``sym2_data[4]``
     - ``sym3_data[4]``
   * - 39
     - ``sym0_data[5]``
     - ``sym1_data[5]``
     - ``sym2_data[5]``
     - ``sym3_data[5]``
   * - 40
     - ``sym0_data[6]``
     - ``sym1_data[6]``
     - ``sym2_data[6]``
     - ``sym3_data[6]``
   * - 41
     - ``sym0_data[7]``
     - ``sym1_data[7]``
     - ``sym2_data[7]``
     - ``sym3_data[7]``
   * - 42
     - ``sym0_data[8]``
     - ``sym1_data[8]``
     - ``sym2_data[8]``
     - ``sym3_data[8]``
   * - 43
     - ``sym0_data[9]``
     - ``sym1_data[9]``
     - ``sym2_data[9]``
     - ``sym3_data[9]``
   * - 44
     - ``sym0_data[10]``
     - ``sym1_data[10]``
     - ``sym2_data[10]``
     - ``sym3_data[10]``
   * - 45
     - ``sym0_data[11]``
     - ``sym1_data[11]``
     - ``sym2_data[11]``
     - ``sym3_data[11]``
   * - 46
     - ``sym0_data[12]``
     - ``sym1_data[12]``
     - ``sym2_data[12]``
     - ``sym3_data[12]``
   * - 47
     - ``sym0_data[13]``
     - ``sym1_data[13]``
     - ``sym2_data[13]``
     - ``sym3_data[13]``
   * - 48
     - ``sym0_data[14]``
     - ``sym1_data[14]``
     - ``sym2_data[14]``
     - ``sym3_data[14]``
   * - 49
     - ``sym0_data[15]``
     - ``sym1_data[15]``
     - ``sym2_data[15]``
     - ``sym3_data[15]``
   * - 50
     - ``sym0_data[16]``
     - ``sym1_data[16]``
     - ``sym2_data[16]``
     - ``sym3_data[16]``
   * - 51
     - ``sym0_data[17]``
     - ``sym1_data[17]``
     - ``sym2_data[17]``
     - ``sym3_data[17]``
   * - 52
     - ``sym0_data[18]``
     - ``sym1_data[18]``
     - ``sym2_data[18]``
     - ``sym3_data[18]``
   * - 53
     - ``sym0_data[19]``
     - ``sym1_data[19]``
     - ``sym2_data[19]``
     - ``sym3_data[19]``
   * - 54
     - ``sym0_data[20]``
     - ``sym1_data[20]``
     - ``sym2_data[20]``
     - ``sym3_data[20]``
   * - 55
     - ``sym0_data[21]``
     - ``sym1_data[21]``
     - ``sym2_data[21]``
     - ``sym3_data[21]``
   * - 56
     - ``sym0_data[22]``
     - ``sym1_data[22]``
     - ``sym2_data[22]``
     - ``sym3_data[22]``
   * - 57
     - ``sym0_data[23]``
     - ``sym1_data[23]``
     - ``sym2_data[23]``
     - ``sym3_data[23]``
   * - 58
     - ``sym0_data[24]``
     - ``sym1_data[24]``
     - ``sym2_data[24]``
     - ``sym3_data[24]``
   * - 59
     - ``sym0_data[25]``
     - ``sym1_data[25]``
     - ``sym2_data[25]``
     - ``sym3_data[25]``
   * - 60
     - ``sym0_data[26]``
     - ``sym1_data[26]``
     - ``sym2_data[26]``
     - ``sym3_data[26]``
   * - 61
     - ``sym0_data[27]``
     - ``sym1_data[27]``
     - ``sym2_data[27]``
     - ``sym3_data[27]``
   * - 62
     - ``sym0_data[28]``
     - ``sym1_data[28]``
     - ``sym2_data[28]``
     - ``sym3_data[28]``
   * - 63
     - ``sym0_data[29]``
     - ``sym1_data[29]``
     - ``sym2_data[29]``
     - ``sym3_data[29]``
   * - 64
     - ``sym0_data[30]``
     - ``sym1_data[30]``
     - ``sym2_data[30]``
     - ``sym3_data[30]``
   * - 65
     - ``sym0_data[31]``
     - ``sym1_data[31]``
     - ``sym2_data[31]``
     - ``sym3_data[31]``
   * - 66
     - ``sym0_index[0]``
     - ``sym1_index[0]``
     - ``sym2_index[0]``
     - ``sym3_index[0]``
   * - 67
     - ``sym0_index[1]``
     - ``sym1_index[1]``
     - ``sym2_index[1]``
     - ``sym3_index[1]``
   * - 68
     - ``sym0_index[2]``
     - ``sym1_index[2]``
     - ``sym2_index[2]``
     - ``sym3_index[2]``
   * - 69
     - ``sym0_index[3]``
     - ``sym1_index[3]``
     - ``sym2_index[3]``
     - ``sym3_index[3]``
