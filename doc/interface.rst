Iasi-RIBS interface specification
=================================

This document gives everything that is seen at the block's ports and registers. The function behind it is in the specification (``doc/plan.rst``). Times are at the slow corner, counted from the mean clock arrival at the port registers. The block runs at one of two speed grades, 80 MHz and 100 MHz (specification, section Speed grades). Port budgets are in ns and are the same at both. Every time figure at the registers and at ``evt_offset`` and ``dpll_steer`` is in clk_core cycles or 1/16 of one, so its unit in ns follows the grade: 1/16 cycle is 0.78125 ns at 80 MHz and 0.625 ns at 100 MHz.

Ports
-----

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF.

.. list-table:: Signal ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Budget
     - Description
   * - ``rx_i``, ``rx_q``
     - in
     - 12 each
     - West
     - clk_rx
     - input 13.0 ns
     - Complex sample, two's complement, 30.72 Msps
   * - ``rx_valid``
     - in
     - 1
     - West
     - clk_rx
     - input 13.0 ns
     - Sample on ``rx_i``/``rx_q`` is valid in this cycle
   * - ``evt_offset``
     - out
     - 32
     - East
     - clk_core
     - output 5.6 ns
     - Arrival time T of the last event in local time, 1/16 clk_core cycle
   * - ``evt_source``
     - out
     - 4
     - East
     - clk_core
     - output 5.6 ns
     - Source of the last event
   * - ``evt_valid``
     - out
     - 1
     - East
     - clk_core
     - output 5.6 ns
     - High for one clk_core cycle when a new event is on ``evt_offset`` and ``evt_source``
   * - ``div_sync``
     - in
     - 1
     - East
     - clk_core
     - input 5.0 ns
     - Divider phase pulse from the chip. Only its rising edge counts, and rising edges must be at least 64 clk_core cycles apart. A ``div_sync`` that is already high when ``rst_core_n`` ends is not taken, and the block waits for its next rising edge (specification, section Clocking)
   * - ``dpll_steer``
     - out
     - 32
     - East
     - clk_div4
     - output 22.5 ns
     - Arrival T of the selected source (1/16 clk_core cycle), or the drift D in holdover (1/4096 cycle per symbol period)
   * - ``dpll_stratum``
     - out
     - 4
     - East
     - clk_div4
     - output 22.5 ns
     - Stratum of the selected source at its last steering update; from release 2.1 never 15
   * - ``dpll_holdover``
     - out
     - 1
     - East
     - clk_div4
     - output 22.5 ns
     - The block is in holdover, and ``dpll_steer`` holds the drift
   * - ``dpll_lock``
     - in
     - 1
     - East
     - clk_div4
     - input 20.0 ns
     - The DPLL is locked
   * - ``dpll_phase_err``
     - in
     - 24
     - East
     - clk_div4
     - input 20.0 ns
     - The DPLL's phase error, for status
   * - ``ahb_*``
     - in/out
     - see below
     - South
     - hclk
     - 9.0 ns each way
     - AHB-Lite slave
   * - ``scan_mode``
     - in
     - 1
     - South
     - none (static)
     - 40% of 50 ns in shift
     - Test mode: 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - South
     - clk_core in shift
     - 40% of 50 ns
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - South
     - clk_core in shift
     - 40% of 50 ns
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - South
     - clk_core in shift
     - 40% of 50 ns
     - Scan chain outputs, ANDed with ``scan_mode``, so 0 in ``func``

.. list-table:: Clock and reset ports (South)
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - 80 MHz or 100 MHz (the speed grade) from the DPLL-steered oscillator; 20 MHz in ``shift``
   * - ``clk_rx``
     - 30.72 MHz from the RF interface, asynchronous to ``clk_core``
   * - ``hclk``
     - 50 MHz fabric clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - Active low, asynchronous assertion, except for the port logic of the source table and the replica (cleared on the fourth or fifth clk_core edge after it falls) and the divided clocks (whose last edge comes on the third or fourth); minimum 32 clk_core cycles, with clk_core running
   * - ``rst_rx_n``
     - Active low, asynchronous assertion; minimum 16 clk_rx cycles
   * - ``rst_hclk_n``
     - Active low, asynchronous assertion, except for the slave's state and the bridges' requests, which are cleared on the first hclk edge after it falls; minimum 16 hclk cycles

AHB-Lite slave
--------------

.. list-table:: AHB ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``ahb_hsel``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 13
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hwrite``
     - in
     - 1
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hready``
     - in
     - 1
   * - ``ahb_hreadyout``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32
   * - ``ahb_hresp``
     - out
     - 1

The slave registers an address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are high. IDLE and BUSY transfers get a zero-wait OKAY. Only word transfers are supported. A transfer is answered at once with a two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high), and has no effect, when

* ``ahb_hsize`` is not 2 (word) or ``ahb_haddr[1:0]`` is not 0,
* the address is not mapped, or is a write to the log,
* the clk_div2 and clk_div4 domains are in reset (``rst_core_n``), or the slave was in reset during the address phase.

Every other transfer is carried to the clk_div2 domain (replica) or the clk_div4 domain (registers, source table, log) by a request/acknowledge handshake, with ``ahb_hreadyout`` low until the access is done; it then completes with OKAY. A transfer takes about 13 hclk cycles to a register, 15 to 17 to the replica, 18 to the log and 21 to 27 to the source table, with the clocks at their nominal periods. ``ahb_hrdata`` is valid in the last cycle of a read and is 0 otherwise. Writes to read-only registers are ignored and complete with OKAY.

While ``rst_hclk_n`` is low, ``ahb_hreadyout`` is low and ``ahb_hresp`` high. The cycle after the slave leaves reset has both high, which ends any transfer that the master started during the reset in ERROR. The slave accepts a new address phase from that cycle on.

Memory map
----------

Addresses are byte addresses on ``ahb_haddr``.

.. list-table::
   :header-rows: 1

   * - Range
     - Content
     - Access
   * - 0x0000 to 0x00FF
     - Control and status registers
     - see below
   * - 0x0100 to 0x03FF
     - Unmapped
     - ERROR
   * - 0x0400 to 0x07FF
     - Source table, 16 words a source
     - read/write
   * - 0x0800 to 0x0FFF
     - Replica memory, 32 words a replica
     - read/write
   * - 0x1000 to 0x1FFF
     - Log, 64 words a source
     - read only

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52494253
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - LANES, 16, 64
     - [7:0] LANES, [15:8] sources (16), [23:16] log entries a source (64)
   * - 0x008
     - ``CTRL``
     - RW
     - 0x0004_0200
     - [0] RUN, [11:8] HYST, [22:16] MIN_COUNT, [24] RATE (0: 80 MHz, 1: 100 MHz; from release 4.0)
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_0020
     - [3:0] SELECTED, [4] SELECTED_VALID, [5] HOLDOVER, [6] PHASED (a rising edge of ``div_sync`` taken since ``rst_core_n``), [7] WINDOW_FULL, [8] ROUND_ACTIVE, [31:16] ROUND_COUNT. In holdover SELECTED keeps the source selected last
   * - 0x010
     - ``ROUND_CYCLES``
     - RO
     - 0
     - Core cycles of the last completed round
   * - 0x014
     - ``FOUND``
     - RO
     - 0
     - [15:0] path found in the last completed round, whatever ENABLE and STRATUM are; [31:16] qualified in it (enabled and found, and from release 2.1 of stratum below 15)
   * - 0x018
     - ``STEER``
     - RO
     - 0
     - Value on ``dpll_steer``
   * - 0x01C
     - ``DRIFT``
     - RO
     - 0
     - Last drift D, 1/4096 clk_core cycle per symbol period, signed
   * - 0x020
     - ``DPLL_STATUS``
     - RO
     - 0
     - [23:0] ``dpll_phase_err``, [24] ``dpll_lock``, as sampled
   * - 0x024
     - ``EVENT_COUNT``
     - RO
     - 0
     - Events sent since reset
   * - 0x028
     - ``WINDOW_TS``
     - RO
     - 0
     - Local time t_window of the window that the current or last round searches, 1/16 clk_core cycle
   * - 0x02C
     - ``SWITCH_COUNT``
     - RO
     - 0x0001_0000
     - [11:0] COUNT, changes of the selection since ``rst_core_n``, wraps; [19:16] CORE_RESETS, releases of ``rst_core_n`` since ``rst_hclk_n``, wraps
   * - 0x040 + 4s
     - ``LOG_STATE[s]``
     - RO
     - 0
     - [6:0] entry count, [13:8] write pointer, [19:16] age of source s
   * - 0x080 + 8k
     - ``SWITCH_SEL[k]``
     - RO
     - 0
     - [3:0] SELECTED, [4] SELECTED_VALID after the last change n with n mod 4 = k
   * - 0x084 + 8k
     - ``SWITCH_TIME[k]``
     - RO
     - 0
     - Time of that change, 16 ``core_time`` in 1/16 clk_core cycle, modulo 2^32; [3:0] read 0

Addresses 0x030 to 0x03F and 0x0A0 to 0x0FF are unmapped, and bits that the table does not list read 0. ``ROUND_COUNT`` counts completed rounds and wraps. ``RATE`` selects the constants of the speed grade at which clk_core runs (specification, section Speed grades). Write it after ``rst_core_n`` and before you set ``RUN``, in the same write or an earlier one. It is 0 after ``rst_core_n``, so write it again after every core reset. In release 3.0 and before, bit 24 of ``CTRL`` reads 0 and ignores writes. ``PHASED`` is set by the first rising edge of ``div_sync`` that the block takes after ``rst_core_n``. A ``div_sync`` that is already high when the reset ends is not taken (specification, section Clocking). ``STATUS`` reset value has HOLDOVER set. All registers are in the clk_div4 domain and are reset by ``rst_core_n``, except CORE_RESETS, which is kept in hclk and reset by ``rst_hclk_n`` alone. The reset value of ``SWITCH_COUNT`` is the one read after both resets.

``SWITCH_COUNT``, ``SWITCH_SEL`` and ``SWITCH_TIME`` (k = 0 to 3) form the switch record. They exist from release 1.2, which added them by ECO, and from release 2.0 they are part of the design like every other register. In release 1.1 and before, 0x02C and 0x080 to 0x09F are unmapped too. The record, its time and the rule by which you read it are in the specification, section Switch record. The record's registers are read only, reading them has no side effect, and writes to them are ignored and complete with OKAY.

Source table
~~~~~~~~~~~~

Source s (0 to 15) owns words 16s to 16s + 15, at byte address 0x0400 + 64s + 4w.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Fields
   * - 0
     - ``SRC_CONTROL``
     - [0] ENABLE, [7:4] STRATUM (0 is the best; from release 2.1, 15 means do not use), [11:8] REPLICA (index of its replica)
   * - 1
     - ``SRC_THRESHOLD``
     - [17:0] magnitude threshold
   * - 2
     - ``SRC_PROP_DELAY``
     - Surveyed propagation delay, 1/16 clk_core cycle, unsigned
   * - 3
     - ``SRC_PERIOD``
     - Symbol period P, 1/16 clk_core cycle; the drift fit runs only for P of 65,536 or more
   * - 4 to 15
     - spare
     - Stored, no function

Bits with no function are stored and read back. The table is not cleared by any reset.

Do-not-use stratum
~~~~~~~~~~~~~~~~~~

From release 2.1 a ``STRATUM`` of 15 takes a source out of selection while you keep watching it. Such a source is still searched and timed every round. Each round in which its path is found sends its event on ``evt_*``, counts in ``EVENT_COUNT``, writes its log entry and sets its bit of ``FOUND[15:0]``. It never sets its bit of ``FOUND[31:16]``, is never the candidate and is never selected. The value matches the quality code 1111 ("do not use") of the synchronization status message (ITU-T G.781, option I). In release 2.0, 15 is an ordinary stratum, the lowest in rank.

When you write 15 to the selected source, the block stops steering from it. ``dpll_steer`` and ``dpll_stratum`` hold their values, and within ``HYST`` rounds of the first round that uses the write the block either takes a challenger that has been the candidate for ``HYST`` rounds or enters holdover. ``STATUS`` and the switch record show that change like any other (see the specification, section Selection and holdover, for each case). If you write a stratum below 15 back before then, the source steers again from the first round that reads it, and the record shows no change. Once the block has left the source, it must again be the candidate for ``HYST`` rounds before it is selected.

The selection reads ``ENABLE`` and ``STRATUM`` once a round, when the timing unit looks up the source after its search. A write that ends with OKAY during a round is used from the next round at the latest, and may already be used by the round in progress (see Collisions and order). To find out which round first used the write, read ``FOUND`` after each round: the source's bit of ``FOUND[31:16]`` is clear from that round on whenever its path was found.

Release 2.1 also counts holdover from the last steering update, so a selected source that is lost is left within ``HYST`` rounds as well. In release 2.0 it stayed selected, with a frozen steering word and ``dpll_holdover`` low, as long as some other source was qualified in at least one of every ``HYST`` consecutive rounds.

Replica memory
~~~~~~~~~~~~~~

Replica r (0 to 15) is words 32r to 32r + 31, at byte address 0x0800 + 128r + 4j. Word j holds chips 16j to 16j + 15: chip 16j + i has ci in bit 2i + 1 and cq in bit 2i, where a bit of 0 means +1 and 1 means -1. The memory is not cleared by any reset.

Log
~~~

Entry e (0 to 63, the physical slot) of source s is at byte address 0x1000 + 256s + 4e. It holds the arrival T that was written there last. The next write goes to slot ``LOG_STATE[s]`` write pointer, which then advances by one, modulo 64. The count saturates at 64, and it is cleared when the source's age reaches 15, about 1.5 s after its last entry (the age rule is in the specification, under Selection and holdover). Neither the entries nor the table are cleared by reset; only the pointers, counts and ages are.

Collisions and order
--------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Host replica write and the correlator's chip prefetch, same clk_div2 cycle
     - The prefetch is served first; the write follows in the next clk_div2 cycle. A prefetch of the word being written returns the old word
   * - Host replica write during a round, to a replica in use
     - The order is free: a pass uses each word as it was read by the prefetch, so the results of that search may mix old and new chips
   * - Host log read and a timing write, same clk_div4 cycle
     - The write is served first, so a read of the slot being written returns the new arrival
   * - Drift fit reads and a timing write
     - The write is served first; the fit reads its entries after the round's last write
   * - Host source-table access and the parameter fetch
     - The fetch is served first. A write of word 0 or 1 of a source makes the table drop that source's fetched parameters and fetch them again. A search therefore takes ``REPLICA`` as it stands at its first replica word and ``THRESHOLD`` as it stands when its first offset reaches the peak unit, so a write that ends up to about a pass into the search is still used by it. A write that lands in the clk_div4 cycle in which the source's prefetched parameters are taken up makes the search wait for the new fetch. That search and every later result of the round then come 12 core cycles late, and ``ROUND_CYCLES`` reads 10 to 12 more. A write takes effect from the next round at the latest, and may already be used in the current one
   * - Host write of ``SRC_CONTROL`` and the timing unit's lookup of that source
     - The parameter fetch is served first, then the lookup, then the host. A write served before the lookup reads ``SRC_CONTROL`` is used by the selection in that round. A write that is waiting while the lookup reads the source's three words (``SRC_CONTROL``, ``SRC_PROP_DELAY`` and ``SRC_PERIOD``), also one that arrives in the cycle of the ``SRC_CONTROL`` read, is served after the lookup's last read and used from the next round, and so is a write served after the lookup
   * - Window swap and a fill in progress
     - The swap happens only when a full window waits; the writer never writes the read buffer. A fill completes into the free buffer while a round runs
   * - AHB access while ``rst_core_n`` is low
     - Two-cycle ERROR, no effect, from a synchronized ready flag
   * - AHB access in flight when ``rst_core_n`` goes low
     - The request is dropped and the transfer ends in ERROR, unless its acknowledge had already reached the hclk side, in which case it ends OKAY with the data read before the reset. A write may or may not have taken effect. A write to the source table or the replica memory either takes effect at its own address or not at all, and every other word of both memories is kept (specification, section Resets)
   * - AHB access during ``rst_hclk_n``, or in the first cycle after it
     - During: ``ahb_hreadyout`` low, ``ahb_hresp`` high. First cycle after: ERROR ends the transfer. A new address phase in that cycle is accepted normally. A write in flight when ``rst_hclk_n`` goes low may or may not take effect, because ``rst_hclk_n`` does not clear the bridge's held address and data, so the clk_div2 or clk_div4 side may still take the request. If it does, the write goes to its own address with its own data
   * - A write of ``CTRL`` that changes ``RATE``, with no round running and no full window waiting
     - The window being filled is discarded and starts again with the next sample that the writer pops, at the new rate. Its local time is formed from its new first 256 samples
   * - A write of ``CTRL`` that changes ``RATE`` while a full window waits (the first window after a reset is often full before you write ``RATE``)
     - The waiting window is discarded (``WINDOW_FULL`` clears), the window being filled restarts as above, and no round starts until a window at the new rate is full, about 108 us at 7.68 Msps. ``RUN`` set in the same write or later starts the first round on that window (design review G1)
   * - A write of ``CTRL`` that changes ``RATE`` during a round
     - The round completes on its own window with that window's rate, and every result of it uses that rate. A full window that waits is discarded, the window being filled restarts, and the next round starts with the first window full at the new rate
   * - A write of ``CTRL`` that leaves ``RATE`` as it was
     - No effect on the windows
   * - ``rst_rx_n`` during a fill
     - The FIFO's read side and the window fill are cleared on the second or third clk_div2 edge after ``rst_rx_n`` falls, never between edges. A window whose last word is written on that edge or before it is marked full with every word written, since its samples were all in the FIFO before ``rst_rx_n`` fell. Otherwise the partly filled window is discarded and restarts after the reset, and its local time is computed from its new first 256 samples. The full flag and the last word's write always agree
   * - ``rst_core_n`` while samples arrive
     - The FIFO's clk_rx side is held in reset too, and the decimator's output samples of that time are dropped. The first window after it starts with the first output sample accepted from the fourth clk_rx edge after the later synchronized release, whose stamp comes from the new run of ``core_time``. The filters keep running through ``rst_core_n``, so that sample can hold inputs captured at the pins shortly before the release
   * - A change of the selection and a read of ``SWITCH_COUNT``, ``SWITCH_SEL`` or ``SWITCH_TIME`` at the clk_div4 edge that writes the record
     - The read returns the value from before the change, and the next read the new one. A read returns what the registers hold in the clk_div4 cycle in which the register block serves it, which ends at the edge that takes its data. COUNT and the slot are written at the same edge, so a read of COUNT never runs ahead of the slots
   * - A selection update and reads of ``STATUS`` and ``SWITCH_COUNT``
     - ``STATUS`` shows the update in a read whose data is taken at edge E + 1 or later (E being the edge at which the selection registers take it), ``SWITCH_COUNT`` at E + 2 or later. For that one clk_div4 cycle ``STATUS`` can be ahead of the record
   * - A read of ``SWITCH_COUNT`` or a slot while ``rst_core_n`` is asserted
     - Two-cycle ERROR with no data, as for every register behind the slave, from the synchronized ready flag. CORE_RESETS cannot be read until the flag is seen high again
   * - A release of ``rst_core_n`` during a read of ``SWITCH_COUNT``
     - The read ends in ERROR, because the slave accepts a read only while the ready flag is high and ends it in ERROR if the flag is low in any cycle before its data returns. So no read that ends with OKAY spans a release. The first read that the slave accepts after the flag rises returns the new CORE_RESETS
   * - First read of the record after ``rst_core_n`` alone
     - ERROR until the ready flag is seen high in hclk. Then COUNT reads 0 until the first change, every slot 0, and CORE_RESETS one more than before the reset
   * - First read of the record after ``rst_hclk_n`` alone
     - A transfer started during the reset ends in ERROR in the first cycle after it, as above. The next read returns COUNT and the slots as they were, and CORE_RESETS 1
   * - First read of the record after both resets
     - COUNT 0, every slot 0 and CORE_RESETS 1, once the ready flag is seen high

Integration
-----------

Connect ``scan_mode`` to 0 and ``scan_en`` to 0 in functional operation. ``div_sync`` must reach the block and the DPLL in the same clk_core cycle. The DPLL must sample ``dpll_steer``, ``dpll_stratum`` and ``dpll_holdover`` on its own clk_div4, which every rising edge of ``div_sync`` phases (integration notes, section Clocks), and must drive ``dpll_lock`` and ``dpll_phase_err`` from it.
