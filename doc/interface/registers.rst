Registers
=========

Every register and memory that you reach over APB lives in the ``clk`` domain. The slave on ``pclk`` passes each
access through a request and acknowledge handshake, so an access that is served ends after about 4 ``pclk`` cycles of
wait states. Addresses are byte addresses on ``apb_paddr[11:0]`` and every register is 32 bits wide. Fields that the
tables do not list read as zero and ignore writes.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 56

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x000``
     - ``ID``
     - read
     - ``0x73637278``
   * - ``0x004``
     - ``STATUS``
     - read
     - bit 0 ready, bit 1 initialization done (both read as 1, because an access is only served once both hold)
   * - ``0x008``
     - ``CONFIG``
     - read, write
     - band configuration
   * - ``0x00C``
     - ``LOOP``
     - read, write
     - frequency loop gains and enable
   * - ``0x100 + 4e``
     - ``MAP[e]``
     - read, write
     - bits 6 to 0: the remote of map entry ``e`` (0 to 63), which is subcarrier ``e mod 16`` of band ``e / 16``
   * - ``0x400 + 8r``
     - ``INCREMENT[r]``
     - read, write
     - remote ``r``'s increment (0 to 127), sign-extended to 32 bits
   * - ``0x404 + 8r``
     - ``INTEGRATOR[r]``
     - read
     - bits 39 to 8 of remote ``r``'s loop integrator
   * - ``0x800 + 8e``
     - ``POWER_SUM[e]``
     - read, write
     - sum of the error power reports of entry ``e``; a write of any value clears the sum and the count
   * - ``0x804 + 8e``
     - ``POWER_COUNT[e]``
     - read
     - number of error power reports of entry ``e``

An access to any other address, a write to a register that is read only, and an access with ``apb_paddr[1:0]``
not zero end with ``apb_pslverr``, return zero and change nothing.

.. list-table:: ``CONFIG``
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 3:0
     - ``lms_step``
     - 9
     - ``cfg_lms_step`` of every band
   * - 7:4
     - ``cpr_gain_p``
     - 3
     - ``cfg_cpr_gain_p`` of every band
   * - 11:8
     - ``cpr_gain_i``
     - 9
     - ``cfg_cpr_gain_i`` of every band

The reset values are the lane's own. A write to ``CONFIG`` drives the new fields to all four bands with ``cfg_valid`` high for one cycle. The top also
sends the reset values in this way once, in the cycle after initialization ends, so that the bands always hold what
``CONFIG`` reads back.

.. list-table:: ``LOOP``
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Function
   * - 3:0
     - ``proportional_shift``
     - 4
     - proportional gain of every remote's loop, as a right shift
   * - 7:4
     - ``integral_shift``
     - 12
     - integral gain, as a right shift
   * - 8
     - ``enable``
     - 1
     - 1 lets reports update the loops. With 0, reports leave the loops unchanged and only the error power is
       accumulated, while an ``INCREMENT`` write still sets and broadcasts the increment.

The map holds entry ``e`` on remote ``e`` after reset. The loop state and the error power are zero after reset.
The sum and the count of ``POWER_*`` saturate at ``0xFFFFFFFF``.

Access timing and errors
------------------------

An access is decoded on ``apb_psel``. If the slave is still leaving its own reset when the setup phase comes, the
access waits with ``apb_pready`` low and is carried out afterwards. While the ready level from the ``clk`` side, as
the slave sees it through its two-stage synchronizer, is low (``clk`` reset, the 128 cycles of initialization, and
until a request left over from before the reset has fallen), every access ends in its first access cycle with
``apb_pslverr``. The slave sees a change of that level from the third rising ``pclk`` edge after the change, or from
the fourth in silicon when the change comes close to an edge. An access that waits when the ready level falls also
ends with ``apb_pslverr``. In both cases nothing is written, even when the ``clk`` domain leaves reset
later, and the read data is zero.

An ``apb_pslverr`` caused by a ``clk`` reset can follow an access that was in fact carried out just before the
reset. The reset then clears whatever that access wrote, apart from the SRAM contents, which the initialization
overwrites.

Accesses that meet the loop
---------------------------

The frequency loop takes at most one item a cycle into its pipeline. An item is an error report or an APB access,
and an access is taken only in a cycle in which no report waits, so accesses never delay a report. Every item
follows the one taken before it, and each one sees the effects of all items taken earlier, because the pipeline
forwards a remote's state and an entry's error power from later stages. The outcome of an access therefore follows
from its place in that order.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Access
     - Outcome
   * - write ``MAP[e]``
     - Reports taken before the write use the old remote of ``e`` for their update and for their mask. Reports taken
       after it use the new remote. A report taken just before the write can still update the old remote and write
       that increment into the table of the moved subcarrier, up to 8 cycles after the write took effect. After
       you move an entry, write the new remote's increment or wait for its next report.
   * - write ``LOOP``
     - Reports taken after the write use the new gains and enable.
   * - read ``INCREMENT[r]`` or ``INTEGRATOR[r]``
     - Returns remote ``r``'s state after every report taken before the read and before none taken after it.
       The two words are read by separate accesses, so a report can fall between them.
   * - write ``INCREMENT[r]``
     - Sets the increment to bits 23 to 0 of the data, clears the integrator, and sends the new increment to every
       band with the mask of the remote's subcarriers, as a report's update does. A report taken before the write
       is overwritten, and one taken after it starts from the written state.
   * - read ``POWER_SUM[e]`` or ``POWER_COUNT[e]``
     - Returns the entry after every report taken before the read. Read the count, the sum and the count again, and
       use the pair when both counts agree.
   * - write ``POWER_SUM[e]``
     - Clears sum and count. Reports taken after the write are counted from zero, and no report is lost.
   * - write ``CONFIG``
     - All four bands take the new fields in one cycle, and each lane uses them from a later burst on. The next
       section gives both cycles.

When a CONFIG write takes effect
--------------------------------

A ``CONFIG`` write reaches the bands a fixed number of ``clk`` edges after the slave takes its request, plus one
edge for every cycle in which reports hold the access back. The slave takes the request at the rising ``pclk`` edge
that starts the access phase. When the transfer before it ended less than two ``pclk`` cycles earlier, the slave
takes it at the second rising ``pclk`` edge after that end instead, once the acknowledge of that transfer has fallen.
Count ``clk`` edges from the first rising ``clk`` edge after the ``pclk`` edge that takes the request (edge 1), and
call the cycle that follows edge ``k`` cycle ``k``. Let ``d`` be the number of consecutive cycles, from
cycle 4 on, in which a band's report waits for the loop. A report that a band sends in cycle ``t`` waits from cycle
``t + 1`` until the loop takes it, one report a cycle in band order. ``d`` is 0 when no report waits, and at most 4,
because each band reports at most once every 10 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - 1, 2
     - the request passes the two-stage synchronizer into ``clk``
   * - 3
     - the ``clk`` side of the slave takes the request
   * - 4
     - the register sequencer asks the loop for a slot, which it gets in the first cycle from cycle 4 on in which
       no report waits
   * - 5 + d
     - ``CONFIG`` holds the new fields, and ``cfg_valid`` stands at all four bands for cycle 5 + d
   * - 6 + d
     - each band's port register takes them
   * - 7 + d
     - each band's configuration register takes them, and holds them from cycle 7 + d on

Edges 1 to 4 hold for every access that the decode accepts, so each such access takes its loop slot in the first
cycle from cycle 4 on in which no report waits.

A lane copies the band's configuration register in the cycle before each ``burst_start`` and keeps the copy for
the whole burst. Which burst of a lane first runs with the new fields therefore depends only on where cycle 7 + d
falls against that lane's ``burst_start`` cycles, which the band interface gives for every lane.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Cycle 7 + d, against a ``burst_start`` in cycle ``b``
     - Fields of that burst
   * - ``b - 1`` or earlier
     - new
   * - ``b`` (the ``burst_start`` cycle itself) or later
     - old, and the lane's next burst, 20 cycles later, takes the new ones

A write applies to a burst exactly when its ``burst_start`` is in cycle 8 + d or later. The write that lands in the
cycle just before a ``burst_start`` therefore still reaches that burst, and one that lands in the ``burst_start``
cycle itself reaches only the next one. All four bands take the write in the same cycle.

The counts hold for the RTL in simulation, where the synchronizer takes a request at the first ``clk`` edge after it
changes. In silicon a request that changes close to that edge can be taken one edge later, and every event above
then moves one cycle later.
