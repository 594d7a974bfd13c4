Iasi-RIBS specification
=======================

Iasi-RIBS is the radio-interface synchronization engine of a small-cell timing chip. It searches the downlink of up to 16 neighbour cells for their reference symbols, measures each first-path arrival against the local timebase, and steers the chip's DPLL from the best qualified source. It is one flat sky130hd block (``sky130_fd_sc_hd``) of about 38,000 cells with six SRAM macros, signed off at 80 MHz at ss, 1.60 V, 100 C, and from release 4.0 also at 100 MHz on the same layout (see Speed grades).

Port, register and memory maps are in the interface specification (``doc/interface.rst``). This document gives the function, the clocking, the resets, the floorplan and the test structure.

Data flow
---------

Samples enter at the west edge on ``clk_rx``, are filtered and decimated, and fill one of two window buffers. At the start of a round the buffers swap, and the correlator runs four passes over the full window for each of the 16 sources in turn. Each pass returns one sum per lane, the peak unit finds the first path of the source over its 4N offsets, and the timing unit converts it to an arrival time, logs it and sends it out as an event. At the end of each round the selection unit picks the source that steers the DPLL.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``ribs_clkgen``
     - clk_core
     - Divider clock gates, phase flags, local time counter, clock muxes for scan, reset synchronizers
   * - ``ribs_ingest``
     - clk_rx, clk_div2
     - Half-band decimation, 8-bit scaling, local-time stamp of each sample, Gray-pointer FIFO
   * - ``ribs_window``
     - clk_div2
     - Two 512x32 window buffers, fill, the window's local time, swap at round start, read port
   * - ``ribs_replica``
     - clk_div2
     - One 512x32 replica memory, chip word read port, host port
   * - ``ribs_corr``
     - clk_core
     - ``LANES`` lanes, sample chain, chip broadcast, pass sequencer, unload chain
   * - ``ribs_peak``
     - clk_div2
     - Magnitude, first-path search, parabolic interpolation
   * - ``ribs_timing``
     - clk_div4
     - Arrival time, log write, event hand-off to clk_core
   * - ``ribs_log``
     - clk_div4
     - Two 512x32 memories, 64 entries for each source
   * - ``ribs_srctab``
     - clk_div4
     - One 256x32 source table and the parameter fetch for each search
   * - ``ribs_select``
     - clk_div4
     - Source selection with hysteresis, holdover fit, DPLL port
   * - ``ribs_ahb``
     - hclk
     - AHB-Lite slave, bridges to clk_div2 and clk_div4, control and status registers
   * - ``ribs_switch_record``
     - clk_div4
     - Switch record, from release 1.2
   * - ``ribs_core_resets``
     - hclk
     - Count of ``rst_core_n`` releases, from release 1.2

Speed grades
~~~~~~~~~~~~

One layout serves two speed grades. The 80 MHz grade is the requirements' own. The 100 MHz grade serves a chip whose steered oscillator runs at 100 MHz. Only the clk_core period and the two divided clocks change with the grade. clk_rx, hclk and the scan shift clock are the same in both, and so are the setup uncertainties (0.375, 0.75 and 1.5 ns for clk_core, clk_div2 and clk_div4), which are 3% of the 80 MHz periods and 3.75% of the 100 MHz ones.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_core
     - clk_div2
     - clk_div4
     - R (core cycles a sample)
     - Window constant C
     - 1/64 sample in 1/16 cycle
     - 1/16 cycle
     - ``RATE``
   * - 80 MHz
     - 12.5 ns
     - 25 ns
     - 50 ns
     - 125/12
     - 340,000
     - 125/48
     - 0.78125 ns
     - 0
   * - 100 MHz
     - 10.0 ns
     - 20 ns
     - 40 ns
     - 625/48
     - 425,000
     - 625/192
     - 0.625 ns
     - 1

Local time counts clk_core cycles at either grade, so every time figure of the interface (``core_time``, t_window, T, ``PROP_DELAY``, ``SRC_PERIOD``, the event offset, ``DRIFT`` and the steering word) stays in clk_core cycles or 1/16 of one. At 100 MHz you therefore program ``PROP_DELAY`` and ``SRC_PERIOD`` in units of 0.625 ns. Two constants tie local time to the sample rate: R, the nominal number of core cycles in one 7.68 Msps sample, with C = R times the sum of 0 to 255 in the window time, and R/4 as the conversion of a path position from 1/64 sample to 1/16 cycle in the timing unit. ``RATE`` (``CTRL`` bit 24) selects the pair, and is 0 after ``rst_core_n``, so a block whose host never writes it runs at the 80 MHz grade.

Each window carries its rate. The window writer holds the rate with which it started the window being filled, and forms that window's local time with it. When ``RATE`` differs from the rate that the writer holds, the writer takes the new rate, discards a full window that waits (it is no longer full), and restarts the window being filled, as a reset of clk_rx does (see Windows). This happens in the clk_div2 cycle that begins at the clk_div4 edge at which ``CTRL`` takes the write. In that cycle ``WINDOW_FULL`` and the correlator's full flag already read 0, and the sample that the writer pops is dropped, so the new window starts with the sample popped in the next clk_div2 cycle. A round starts only with a full window of the current ``RATE``. The window that a round searches keeps its rate with its local time through every pass, and the timing unit converts each of its sources' positions with that rate, so no result mixes the constants of two rates. A round that has started always completes. Write ``RATE`` after ``rst_core_n`` and before you set ``RUN``. The interface specification gives the outcome of a write at any other time, in its section Collisions and order.

With ``RATE`` at 0 the block behaves as release 3.0 at its ports and registers, except that a fit loads ``DRIFT`` 3 K + 1 clk_div4 cycles later (see Selection and holdover) and, from release 4.1, at two reset edges: a ``div_sync`` that is high when ``rst_core_n`` ends is not taken (see Clocking), and the clk_div2 side of ``rst_rx_n`` is asserted on clk_div2 edges (see Resets). From release 4.2 the logic at the source table's and the replica's ports, the divider and the ``div_sync`` stages take ``rst_core_n`` on clk_core edges, and the AHB slave's state and the bridges' requests take ``rst_hclk_n`` on hclk edges (see Resets), so the divided clocks start one clk_core edge later after ``rst_core_n`` and the ready flag rises one clk_core cycle later. Three internal changes make the 10 ns grade: the lanes clear their sums after the add, one cycle ahead of a pass's first chip (see Correlation); the fit adds in halves with its decodes in registers; and the window time centres its sum in a register of its own, one clk_div2 cycle before it loads ``window_time``. ``make equiv`` proves the changed units equal to release 3.0 with ``RATE`` held at 0: the register block, the AHB slave, the peak and timing units and the window register by register, the correlator by a sequential proof, and the fit by a miter of every ``DRIFT`` and steering load.

Ingest
~~~~~~

Each clk_rx cycle with ``rx_valid`` high delivers one complex input sample (``rx_i``, ``rx_q``, 12-bit two's complement) at 30.72 Msps. Two half-band stages each halve the rate. Both stages use the same 7-tap filter with coefficients (-1, 0, 9, 16, 9, 0, -1)/32. A stage keeps every second output, the one whose newest input is the second sample of an input pair counted from reset. For input sequence x (the stage's own input) the kept output m is

.. math::

   y[m] = \left\lfloor \frac{-x[2m+1] + 9x[2m-1] + 16x[2m-2] + 9x[2m-3] - x[2m-5] + 16}{32} \right\rfloor

with x of negative index taken as 0 after a reset, and y saturated to the range -2048 to +2047 (12 bits). The floor is arithmetic (towards minus infinity). The second stage takes the first stage's outputs as its x.

The 7.68 Msps output is scaled to 8 bits by a rounding shift of four places with symmetric saturation: s = floor((y + 8) / 16), clipped to -127 to +127. The value -128 never occurs, so a lane term stays within plus or minus 254 (design review R4).

Samples cross to clk_div2 through an eight-entry FIFO with Gray-coded pointers, each with the local-time stamp below. The window writer pops a waiting sample in every clk_div2 cycle, whether it keeps it or not, so the FIFO never fills while both of its sides are out of reset. A sample that finds the FIFO full would be dropped; an assertion checks that this never happens.

Local time
~~~~~~~~~~

Arrivals are measured in local time, the time of clk_core, because clk_core is the clock that the DPLL steers. A count of clk_rx samples would measure a neighbour against the RF interface's clock, and an error of clk_core would never reach the DPLL (design review S1).

``core_time`` is a 32-bit count of clk_core cycles in ``ribs_clkgen``. It is 0 while ``rst_core_n`` is low and until the second clk_core rising edge after ``rst_core_n`` rises, and every later rising edge adds one, modulo 2^32 (a wrap every 53.7 s at 80 MHz and 42.9 s at 100 MHz). For the definitions below, the local time of a moment t between the k-th and the (k+1)-th clk_core rising edge after ``rst_core_n`` rises (k of 2 or more) is l(t) = k - 2 + (t - t_k) / T_core, in clk_core cycles, where t_k is the time of the k-th edge and T_core the clk_core period. ``core_time`` at t is floor(l(t)).

The Gray code of ``core_time`` is registered on clk_core, one cycle behind the count, and crosses into clk_rx through a two-flop synchronizer on each bit. These paths are bounded by set_max_delay -ignore_clock_latency of one clk_core period, so the code that the second stage holds is always one of two adjacent counts. The stamp of an output sample is the binary value of the code that the second stage holds at the clk_rx edge that writes the sample into the FIFO. The FIFO write comes six clk_rx edges after the input register captures the newest input of that output sample from the ``rx_*`` pins, whatever ``rx_valid`` does in between. So, with c the time of that capture and T_rx the clk_rx period,

.. math::

   stamp = \left( \lfloor l(c + 4 T_{rx}) \rfloor - 1 \right) \bmod 2^{32}

and on average a stamp is L = 4 T_rx / T_core - 1.5 cycles later than the local time of the capture (8.917 cycles, 142.7 units of 1/16 cycle, at 80 MHz and 30.72 MHz, and 11.521 cycles, 184.3 units, at 100 MHz). The newest input of decimated sample j (counted from 0 after a reset of clk_rx) is input sample 4j + 3, counted among the inputs with ``rx_valid`` high from the third clk_rx rising edge after ``rst_rx_n`` rises, since the input register leaves reset through the two-flop synchronizer.

The stamp crosses to clk_div2 with its sample, and the window writer computes the window's local time from the stamps of the window's first 256 samples, in 1/16 clk_core cycle (0.78125 ns):

.. math::

   S = \sum_{i=0}^{255} \left( (stamp_i - stamp_0) \bmod 2^{32} \right), \qquad
   t_{window} = \left( 16 \, stamp_0 + \left\lfloor \frac{S - C}{16} \right\rfloor \right) \bmod 2^{32}

C is R times the sum of 0 to 255 at the window's rate (see Speed grades): 340,000 with R = 125/12, the ratio of 80 MHz to 7.68 Msps, and 425,000 with R = 625/48 at 100 MHz. Each difference is taken modulo 2^32, so a wrap of ``core_time`` inside a window does no harm (T2). With ``rx_valid`` high in every clk_rx cycle a difference is below 2,700 at 80 MHz and below 3,400 at 100 MHz, at any rate within 1% of the nominal ones. S is 20 bits wide and exact while it stays below 2^20. ``rx_valid`` must be high in at least two clk_rx cycles of three, at either grade. At that lowest duty the first 256 samples span 1,530 clk_rx cycles, 3,984 core cycles at 80 MHz and 4,980 at 100 MHz, and S is about 510,000 and 637,000. An assertion checks that no difference reaches 2^20 and that S never passes 2^20 - 1 (design review G4). The floor is arithmetic. Averaging 256 stamps takes out most of their quantization, since the stamp's fraction steps through twelve values of 1/12 cycle at 80 MHz and 48 values of 1/48 cycle at 100 MHz. The window's local time is that of its sample 0, extrapolated from the centre of the average (sample 127.5) with the nominal R.

Accuracy. With rx_valid high in every clk_rx cycle, R_true = 4 T_rx / T_core the true ratio and its relative error epsilon = R_true / R - 1 within 800 ppm, a path at position tau samples in the window (tau = pos / 64, see Timing and log) is reported within

.. math::

   |T - T_{true}| \le 16 \, |\tau - 127.5| \, R \, |\varepsilon| + b

units of 1/16 cycle, with b = 2 at 80 MHz and b = 2.05 at 100 MHz, where T_true = 16 (l(c_0) + L + tau R_true) - PROP_DELAY, with c_0 the capture time of the newest input of the window's sample 0. R is the grade's, the first term is the cost of the nominal R (0.21 cycle at 80 MHz and 0.26 cycle at 100 MHz, at 200 samples from the centre and 100 ppm), and b covers the roundings and the residual of the stamps' quantization. At 100 MHz R is 13 + 1/48, so the 256 stamps of a window hold 5 1/3 cycles of their fraction, and the leftover third moves their mean by up to half a unit. Over every window phase this gives up to 2.043 units beyond the first term (at -549.675 ppm, for example, with sample 0 captured at a local-time fraction of 0.4950 to 0.4956), hence the larger b. The host calibrates L, the half-band filters' delay (9 clk_rx cycles) and its own path to the ``rx_*`` pins out as one constant, measured with a source of known timing.

No sample whose stamp can come from a cleared or settling count is accepted. The FIFO accepts samples only from the fourth clk_rx edge after the later of the two releases as clk_rx sees them (``rst_rx_n`` and ``rst_core_n``, each through its synchronizer), so every stamp in a window comes from one run of ``core_time``.

Windows
~~~~~~~

A window is 512 + 4N consecutive samples (832 at N = 80), stored two samples a word: sample 2w in bits 15:0 of word w and sample 2w+1 in bits 31:16, with I in the upper byte of each half and Q in the lower byte. The window's local time is t_window above.

The writer fills the free buffer from the FIFO. It starts a window with the first sample it pops while the buffer is free, so a window is always consecutive samples. Once the window holds 512 + 4N samples it is marked full, and the writer pops and drops samples until a buffer is free again, so the FIFO never holds up the clk_rx side. A full window waits until the correlator starts a round. At round start the full buffer becomes the read buffer and the other buffer becomes free and starts to fill with the sample after the one popped on the swap edge. After reset buffer 0 fills first, and only one full window ever waits, so the local time of every window after the first depends on when the rounds start. Read it from ``WINDOW_TS``. If the writer is in the middle of a window when a reset of clk_rx (``rst_rx_n``) reaches clk_div2, the partly filled window is discarded and restarted after the reset, and its local time is computed again from its new first 256 samples (R10). A window whose last word is written before that clk_div2 edge is marked full with every word written, since all its samples were in the FIFO before ``rst_rx_n`` fell, so the full flag and the last word's write always agree (see Resets). A full window that waits, the read buffer and their local times are kept.

A change of ``RATE`` restarts the window being filled in the same way, and also discards a full window that waits, since its local time was formed at the other rate (see Speed grades, design review G1).

Correlation
~~~~~~~~~~~

For source s with replica c (512 QPSK chips, each chip ci + j cq with ci, cq in {+1, -1}) and window samples x[t] = I[t] + jQ[t], lane k of pass p (k = 0 to N-1, p = 0 to 3) accumulates

.. math::

   A_p[k] = \sum_{n=0}^{511} x[pN + n + N - 1 - k] \cdot \overline{c[n]}

so the real part is the sum of ci I + cq Q and the imaginary part the sum of ci Q - cq I. Lane k holds offset tau = pN + N - 1 - k of the source, and the four passes cover offsets 0 to 4N - 1. Every sum is within plus or minus 130,048 and is kept in 18 bits. A chip bit of 1 means -1 (ci is bit 2n+1 and cq bit 2n of the replica, see the interface specification).

A pass streams samples pN to pN + 510 + N through the sample chain, one per core cycle: N - 1 cycles fill the chain, 512 cycles accumulate, and the pass ends with one cycle that copies every lane's sums into its unload register, so a pass takes 512 + N core cycles. From release 4.0 each lane clears its sums in the last fill cycle, after its add, with a group flag one cycle ahead of the first chip, so the flag's fanout runs beside the carry chain. The array advances only in core cycles that deliver a sample. The window is read one word (two samples) per clk_div2 cycle, so a clk_div2 cycle that a ``div_sync`` re-phase lengthens delivers two samples in three core cycles, and the lane clock gates, the chip pipeline and the sample chain hold for the missing cycles (R3). A pass then takes one more core cycle for each re-phase inside it that lengthens a clk_div2 period (p of 0 or 2 in the table under Clocking). A re-phase with p of 1 or 3 leaves the pass's length unchanged.

The unload registers shift towards ``ribs_peak`` one lane per clk_div2 cycle, lane N - 1 (offset pN) first, so the peak unit receives the offsets of a source in ascending order, 0 to 4N - 1, across its four passes. The unload of one pass overlaps the next pass.

A round is 16 sources, each searched with four passes, back to back. Every source is searched, enabled or not. The correlator starts a round when the ``RUN`` bit is set and a full window of the current ``RATE`` is waiting, and a round that has started always completes its 64 passes. The round length reported in ``ROUND_CYCLES`` is counted in core cycles from the round's start to the start of the next round, or to the end of the last pass if no round follows at once.

A round takes 64 (512 + N) + 6 core cycles at either grade (37,894 at N = 80, 35,846 at N = 48). It is longer only by one core cycle for each re-phase that lengthens a clk_div2 period, and by the waits for a parameter fetch described below. A re-phase lengthens clk_div2 only when it comes an odd number of clk_core cycles after the one before it, so with the rising edges of ``div_sync`` at least 64 cycles apart (interface specification, section Ports) such re-phases come at least 65 cycles apart and add at most 593 cycles at N = 80. That is well inside the 1,018 cycles between 37,894 and the round's bound of 64 (512 + N) + 1,024 core cycles (38,912 at N = 80).

Each search takes ``REPLICA`` and ``THRESHOLD`` of its source from the source table, which fetches them one search ahead. A host write of word 0 or 1 of a source makes the table drop that source's fetched parameters and fetch them again. A search therefore takes ``REPLICA`` as it stands at its first replica word and ``THRESHOLD`` as it stands when its first offset reaches the peak unit, so a write that ends up to about a pass into the search is still used by it. A write that lands in the clk_div4 cycle in which the source's prefetched parameters are taken up makes the search wait for the new fetch. That search and every later result of the round then come 12 core cycles late, and ``ROUND_CYCLES`` reads 10 to 12 more (37,904 or 37,906 instead of 37,894 at N = 80). A write of the table takes effect from the next round at the latest, and may already be used in the current one.

First path and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The magnitude of an offset is m = max(abs(AI), abs(AQ)) + floor(min(abs(AI), abs(AQ)) / 2), 18 bits unsigned. Let tau0 be the first offset with m > THRESHOLD of the source. The first path is the first local maximum at or after tau0: the smallest tau >= tau0 with m[tau + 1] <= m[tau]. The search ends with no path found if no offset exceeds the threshold, or if the first path would be offset 0 or offset 4N - 1, which have no neighbour on one side.

The position of the first path is interpolated from the parabola through the first path's magnitude mc and its neighbours ml (tau - 1) and mr (tau + 1). With num = mr - ml and den = 2 (2 mc - ml - mr), the fraction in 1/64 sample is

.. math::

   f = \mathrm{sign}(num) \left\lfloor \frac{64 |num| + \lfloor den/2 \rfloor}{den} \right\rfloor

which lies between -32 and +32. A fit with non-negative curvature (den <= 0) is rejected, and the search then reports no path. With the rule above den is always positive; the check is kept because it protects the divider. The position of the path in the window is 64 tau + f, in 1/64 sample.

Timing and log
~~~~~~~~~~~~~~

For a source whose search found a path at position pos = 64 tau + f (in 1/64 sample, always positive), the arrival time in local time is, modulo 2^32, in 1/16 clk_core cycle,

.. math::

   T = t_{window} + \left\lfloor \frac{125 \, pos + 24}{48} \right\rfloor - PROP\_DELAY \quad (80 \, \mathrm{MHz}), \qquad
   T = t_{window} + \left\lfloor \frac{625 \, pos + 96}{192} \right\rfloor - PROP\_DELAY \quad (100 \, \mathrm{MHz})

where t_window is the local time of the window that the source was searched in, and 125/48 or 625/192 converts 1/64 sample to 1/16 cycle at the nominal R of that window's rate. ``PROP_DELAY`` is in 1/16 cycle too. T wraps every 2^32 / 16 cycles (3.36 s at 80 MHz, 2.68 s at 100 MHz). The window's local time travels with the source's passes, so the last source of a round, whose result comes after the buffers have swapped, is timed against its own window (R6).

The timing unit writes T into the source's next log entry and sends an event (``evt_offset`` = T, ``evt_source`` = s, ``evt_valid`` for one core cycle). A search that finds no path writes nothing and sends no event. ``ENABLE`` and ``STRATUM`` play no part in this, so a disabled source, or from release 2.1 a source of stratum 15, is logged and sent as an event whenever its search finds a path. The log keeps the last 64 arrivals of each source in a circular buffer, with a 6-bit write pointer and an entry count (0 to 64) for each source. Both are cleared by ``rst_core_n``.

Selection and holdover
~~~~~~~~~~~~~~~~~~~~~~

A source is qualified in a round if it is enabled and its search found a path, and from release 2.1 only if its stratum is also below 15. At the end of each round the candidate is the qualified source of lowest stratum, the lowest source number among equals. The selected source changes to the candidate only after the candidate has been the same source, different from the selected one, at the end of ``HYST`` consecutive rounds (``HYST`` = 0 is taken as 1). Taking the candidate is a steering update, and so is a round in which the selected source is qualified.

From release 2.1 the block enters holdover at the end of the ``HYST``-th consecutive round without a steering update, and leaves it when a source is selected again. The count of such rounds (``quiet_rounds``, saturating at 15) restarts at every round with a steering update, so a selected source that is lost or turned to stratum 15 is always left within ``HYST`` rounds, for a challenger or for holdover. In release 2.0 the count restarted at every round that had a candidate, and the block entered holdover only after ``HYST`` consecutive rounds with no qualified source. A challenger found in some rounds but never in ``HYST`` of them in a row then kept a lost selection and its frozen steering word for ever (design review Y1). The two holdover rules give the same result wherever the selected source is qualified in every round, or one challenger is the candidate in every round from the first round without a steering update on.

.. list-table:: Selection rules by release
   :header-rows: 1

   * - Rule
     - Release 2.0
     - Release 2.1
   * - Qualified source
     - enabled and found
     - enabled, found and of stratum below 15
   * - ``quiet_rounds`` restarts at a round
     - with a candidate
     - with a steering update (candidate taken, or selected source qualified)
   * - Holdover is entered after
     - ``HYST`` consecutive rounds with no qualified source
     - ``HYST`` consecutive rounds with no steering update

Entering holdover clears the selection, so a source that returns must again be the candidate for ``HYST`` rounds before it is selected and holdover ends, and rounds in which it was already the candidate before holdover count. SELECTED keeps the source that was selected last. After ``rst_core_n`` no source is selected, SELECTED is 0 and the block is in holdover. At the end of a round the selection is updated first, so a source that becomes selected in a round steers with that round's arrival and is fitted in the same round.

At each steering update, the steering word ``dpll_steer`` becomes the arrival T of the selected source in that round (1/16 cycle) and ``dpll_stratum`` its stratum. In holdover, ``dpll_steer`` carries the drift D predicted by the fit below, ``dpll_stratum`` keeps the last stratum, and ``dpll_holdover`` is high. Otherwise the outputs hold their values. From release 2.1 ``dpll_stratum`` therefore never shows 15.

The selection takes ``ENABLE`` and ``STRATUM`` from the ``SRC_CONTROL`` word that the timing unit reads in its lookup of the source, once for each source in each round, after that source's search. The lookups of a round come in source order, about one source search (four passes) apart. The source table's single port serves the correlator's parameter fetch first, then the lookup, then the host, so a host write of ``SRC_CONTROL`` is used in the round of the write only if it is served before the lookup of its source reads that word. A write that meets the lookup waits until the lookup's last read. The interface specification gives the outcome for each order in its section Collisions and order.

A write that ends with OKAY in round r is therefore used from round r + 1 at the latest, and may already be used in round r. Where the write changes whether a source s that was found is qualified, ``FOUND[16 + s]`` of round r shows which.

At the end of each round with a steering update, the selection unit fits the drift of the selected source from the last K = min(count, 64) log entries of that source, in age order e_0 (oldest) to e_K-1. With P the source's symbol period (``PERIOD``, in 1/16 cycle), it takes each gap between consecutive entries and accumulates the whole periods and the residuals from the oldest entry on:

* g_i = e_i - e_i-1 modulo 2^32, as an unsigned number, for i = 1 to K - 1
* m_i = floor((g_i + floor(P/2)) / P), the whole periods in the gap
* n_0 = 0 and n_i = n_i-1 + m_i, the periods from the oldest entry
* r_0 = 0 and r_i = r_i-1 + g_i - m_i P, the signed residual from the oldest entry

and fits r against n by least squares. The drift is

.. math::

   D = \mathrm{trunc}\left( \frac{256 \left(K \sum n_i r_i - \sum n_i \sum r_i\right)}{K \sum n_i^2 - \left(\sum n_i\right)^2} \right)

in 1/16 cycle per symbol period with eight fraction bits (1/4096 cycle), truncated towards zero and saturated to 32 bits. Working on gaps keeps the wrap of T out of the fit even where the entries span more than 2^32 units, which a source caught once in many rounds does (T1), and fitting against the number of periods keeps missed symbols from biasing it (a source missed twice, logged at 0, P, 2P and 5P, gives D = 0). The fit runs only if K is at least ``MIN_COUNT``, P is at least 65,536 (4,096 cycles, 51.2 us) and the denominator is positive, otherwise the last drift holds. After ``rst_core_n`` the drift is 0.

From the clk_div4 edge at which a steering update starts it to the edge that loads ``DRIFT``, a fit of K entries in release 4.0 takes 41 K + b(n_1) + ... + b(n_K-1) + b(K) + b(n_1 + ... + n_K-1) + 133 clk_div4 cycles, where b(x) is the number of bits of x (0 for 0), when each log read is answered two cycles after its request. A host access or a timing write that delays a read adds its cycles. Each entry takes its read (3 cycles), one cycle to round its gap, the division (34), two cycles to add its residual in halves, and one cycle for each bit of n_i plus one. The two products then take b(K) + 1 and b(sum of n) + 1 cycles, one cycle completes the sums, and the final division takes 129. A fit of 64 entries takes at most 4,241 cycles, 212 us at 80 MHz and 170 us at 100 MHz. The fit is pipelined for the 40 ns clk_div4 of the 100 MHz grade and takes 3 K + 1 cycles more than in release 3.0, whose fit of 64 entries took at most 4,048 cycles, with the same results.

A gap is exact only below 2^31 units (1.68 s at 80 MHz, 1.34 s at 100 MHz), so a source whose log has not been written for that long starts a new history. Each source has an age of 0 to 15, counted in steps of 2^21 clk_div4 cycles (0.105 s at 80 MHz and 0.084 s at 100 MHz, 2^27 units). Writing a source's entry sets its age to 0, also in the cycle of a step, and the entry is counted. A free-running 21-bit count of clk_div4 cycles, cleared by ``rst_core_n``, advances the age of every source by one, saturating at 15, each time it wraps. When a source's age becomes 15, its entry count is cleared (the write pointer is kept). The count is thus cleared between 14 and 15 steps (1.47 to 1.57 s at 80 MHz, 1.17 to 1.26 s at 100 MHz) after the last entry, and two consecutive entries that the fit uses were written less than 15 x 2^27 units (2.01 x 10^9 < 2^31) apart. A round's arrival is written within a round (0.49 ms) of its window, so their gaps stay below 2^31 too. The step length is the parameter ``AGE_STEP_BITS`` (21) of ``iasi_ribs``; only 21 is signed off.

Cases of release 2.1
^^^^^^^^^^^^^^^^^^^^

The table gives what you see with the rules of release 2.1. Round r is the first round whose lookup reads stratum 15 for the selected source S, or in which S is not found, and C is a challenger. A selection left for holdover shows SELECTED = S, SELECTED_VALID = 0 and HOLDOVER = 1 in ``STATUS``, adds one to COUNT, and writes a slot with SELECTED_VALID 0 and S. The DPLL port then shows ``dpll_holdover`` high, ``DRIFT`` (S's last fit) on ``dpll_steer`` and S's last stratum below 15 on ``dpll_stratum``. Until the selection is left, ``STATUS`` shows S selected, and the DPLL port holds S's arrival and stratum of round r - 1 with ``dpll_holdover`` low. With ``HYST`` = 1 every case below ends in round r.

.. list-table::
   :header-rows: 1
   :widths: 18 46 22 14

   * - Case
     - What you see
     - Release 2.0
     - Ends within
   * - S turned to stratum 15, C found in some rounds but never ``HYST`` in a row
     - ``FOUND[15:0]`` keeps S's bit and ``FOUND[31:16]`` drops it from round r on. Holdover comes at the end of round r + ``HYST`` - 1 and stays while C keeps its pattern, with C's bit in ``FOUND[31:16]`` in its rounds. A C found in ``HYST`` consecutive rounds is taken instead (a change to C, steered from that round)
     - Stratum 15 is an ordinary stratum. S stays selected and steers with ``dpll_stratum`` at 15
     - ``HYST`` rounds
   * - S turned to 15 or lost, two challengers that take turns
     - As above. Every round has a candidate, but each is new, so none is taken while they alternate. With ``HYST`` = 1 each is taken in its own round, and COUNT moves every round
     - S is never left, since every round has a candidate
     - ``HYST`` rounds
   * - S lost, C found in some rounds
     - As in the first case, except that S's bit is also clear in ``FOUND[15:0]``, and S sends no event and writes no log entry
     - S is never left while C is found at least once in every ``HYST`` rounds. The steering word stays frozen and ``dpll_holdover`` low (Y1)
     - ``HYST`` rounds
   * - Every source at stratum 15
     - ``FOUND[31:16]`` is 0 and ``FOUND[15:0]`` shows every path found. Holdover comes at the end of round r + ``HYST`` - 1 and stays until a stratum below 15 is written and that source is the candidate for ``HYST`` rounds. From reset in this state no source is selected and COUNT stays 0
     - The lowest-numbered source found is the candidate, as for any equal strata
     - ``HYST`` rounds
   * - A source of stratum 15, selected or not
     - Every round in which it is found sends its event on ``evt_*`` (``EVENT_COUNT`` counts it), writes its log entry (``LOG_STATE`` count up to 64, write pointer on, age 0) and sets its bit of ``FOUND[15:0]``. It is never the candidate and never in ``FOUND[31:16]``. While selected it has no steering update, so it is not fitted and ``DRIFT`` holds. A stratum below 15 written back before holdover makes it steer again from the round whose lookup reads it, with no change in the record
     - It is qualified like any other source
     - the round whose lookup reads 15
   * - Stratum written in mid-round
     - The round whose lookup reads the new word counts as round r, which is the round of the write or the next (see above). A write that meets the lookup of its own source, in the cycle of its ``SRC_CONTROL`` read or during its other two reads, is used from the next round. ``FOUND[16 + s]`` of the round of the write shows which
     - The same lookup order, so an ``ENABLE`` written in mid-round takes effect in the same way
     - ``HYST`` + 1 rounds from the round in which the write ends
   * - ``rst_core_n`` in mid-round, S selected at stratum 15 (rounds r to r + ``HYST`` - 2, with ``HYST`` of 2 or more)
     - The round in progress never completes. ``STATUS`` shows SELECTED 0, SELECTED_VALID 0, HOLDOVER 1 and ``ROUND_COUNT`` 0, ``FOUND`` is 0, COUNT and every slot read 0, and CORE_RESETS is one more. The DPLL outputs are 0 until the first rising edge of ``div_sync`` that the block takes after the reset, and then ``dpll_holdover`` is high with ``dpll_steer`` and ``dpll_stratum`` at 0. The log counts restart from 0. The table keeps S at 15, so S is not selected while it stays there. Another source is selected at the end of the ``HYST``-th consecutive completed round in which it is the candidate, as change 1
     - S is qualified, so it can be selected again after ``HYST`` rounds as the candidate
     - at once

DPLL port
~~~~~~~~~

The DPLL ports are timed on clk_div4, since the DPLL's own divider is phased by the same ``div_sync``. After ``rst_core_n`` the DPLL outputs keep their reset values (all zero) and the inputs ``dpll_lock`` and ``dpll_phase_err`` are ignored until the first rising edge of ``div_sync`` that the block takes after the reset has re-phased the dividers (R13, see Clocking). From then on the inputs are sampled on every clk_div4 edge into ``DPLL_STATUS``.

Switch record
~~~~~~~~~~~~~

The switch record lets the host see every change of the selected reference and when it took effect. ``STATUS`` shows only the current selection, and a round lasts about 0.47 ms at 80 MHz (0.38 ms at 100 MHz), so a change and its return can both fall between two polls (design review W1). The record and its registers exist from release 1.2, which added them by ECO to the routed layout of release 1.1, where their addresses are unmapped. From release 2.0 the record is part of the design like any other unit. Its 182 flops (177 on clk_div4 and 5 on hclk) are ordinary registers, placed with the rest of the logic from synthesis and clocked and scanned in the ordinary clock trees and chains.

A change is a selection update at the end of a round after which SELECTED_VALID differs from its value before the update, or after which both values are 1 and SELECTED differs. Entering holdover and leaving it are changes, so the first selection after ``rst_core_n`` is change 1. An update that leaves the selection as it was is no change, even if the steering word moved.

COUNT is a 12-bit count of the changes since ``rst_core_n``, which wraps from 4,095 to 0. Change n is written into slot n mod 4 of a ring of four slots, so the slots hold the last four changes. Each slot holds the selection after its change, as ``STATUS`` shows it from then on, and the time of the change. In the slot of a change into holdover SELECTED_VALID is 0 and SELECTED keeps the source that was selected before. COUNT and the slot of a change are written at the same clk_div4 edge. After ``rst_core_n`` COUNT and every slot read 0.

Update and capture edges
^^^^^^^^^^^^^^^^^^^^^^^^

Let E be the clk_div4 edge at which a round's update reaches the selection registers. SELECTED, SELECTED_VALID and HOLDOVER of ``STATUS`` take the round's values at E, together with ``ROUND_COUNT`` and ``FOUND``. E is the second clk_div4 edge after the timing unit hands over the result of source 15. ``dpll_steer``, ``dpll_stratum`` and ``dpll_holdover`` are registered from the selection registers, so they take the update's values one clk_div4 edge later, at E + 1, and only once ``phased`` is high.

The record keeps a copy of SELECTED and SELECTED_VALID that is one clk_div4 cycle old, and sees a change in the clk_div4 cycle after E, when the two differ. It writes COUNT and the slot at E + 1, the edge at which the DPLL outputs change.

The time of a change is 16 times the value that ``core_time`` holds in the clk_core cycle that ends at E, modulo 2^32, in 1/16 clk_core cycle. Bits 3:0 of a time read 0, and the time wraps every 3.36 s at 80 MHz (2.68 s at 100 MHz), as the arrivals do. With the local time l of the section Local time and t_E the clk_core edge on which E falls, the time is 16 (l(t_E) - 1) modulo 2^32. The DPLL outputs change at E + 1, which is 80 units (five clk_core cycles) after that time, or up to 128 units when a ``div_sync`` re-phase lengthens the clk_div4 period after E.

The time is that of the update, not the local time of the window that the round searched. Under sustained work the window lies about 0.95 ms before the update, and after a round in which no source is found no event carries that round's window at all (W3).

A 32-bit clk_div4 register samples ``core_time`` at every clk_div4 edge, and the slot takes the sample of edge E. Note that this path does not follow the first rule under Unit interfaces, because ``core_time`` changes on every clk_core edge. The sample is still exact, since the path is a plain single-cycle path at the clk_core period, timed with no exception like every other path among the synchronous clocks. It is listed with the other crossings.

Count of core resets
^^^^^^^^^^^^^^^^^^^^

CORE_RESETS is a 4-bit count of the releases of ``rst_core_n``, which wraps from 15 to 0. It is kept in hclk and cleared by ``rst_hclk_n`` alone, so it survives the reset that it counts. A release is a rising edge, seen in hclk, of the synchronized ready flag with which the AHB slave answers ERROR while the core domain is in reset. The flag counts as low while ``rst_hclk_n`` is asserted, so CORE_RESETS reads 1 after both resets end together and after ``rst_hclk_n`` alone, and every ``rst_core_n`` alone moves it by one. It moves within two hclk cycles of the flag's rise, long before a read that the slave accepts after the rise returns its data. The slave puts CORE_RESETS into bits 19:16 when it returns the read data of ``SWITCH_COUNT``.

Reading the record
^^^^^^^^^^^^^^^^^^

You read the record in passes:

#. Read ``SWITCH_COUNT``.
#. Read the slots of the changes that you have not seen, oldest first. These are the changes after the last COUNT of your previous pass up to the new COUNT, or the last four of them.
#. Read ``SWITCH_COUNT`` again. If it differs from the first read, start the pass again.

COUNT and a slot are written at one edge, so the slots of a pass whose two reads of ``SWITCH_COUNT`` agree hold exactly the changes that COUNT names. The transition of change n goes from the selection in the slot of change n - 1 to that of change n, so the record alone gives every transition, even one that falls between your reads (W2).

If COUNT moved by more than four since your previous pass, the changes before the last four are lost, and their number is the difference less four. The difference is exact if you run a pass at least every 1.5 s (see Sizes and margins).

A CORE_RESETS that differs from your previous pass means that ``rst_core_n`` restarted the record (W4). COUNT then counts from that reset, every time after it belongs to a new run of ``core_time``, and the changes before it that you had not read are lost. An ERROR on any read means that the core domain is in reset, and you start the pass again once the reads succeed.

Structure
^^^^^^^^^

The record is two modules, ``ribs_switch_record`` on clk_div4 and ``ribs_core_resets`` on hclk, which read only registers of the other units: SELECTED and SELECTED_VALID in ``ribs_select``, ``core_time`` in ``ribs_clkgen``, the word address of the read that the register block serves, and the clk_div4 bridge's synchronized ready flag. This is the form in which release 1.2 could add the record to a routed layout without changing the logic around it. The record's read data is 0 outside its own addresses and is ORed onto the register block's read data, which is 0 at those addresses. The slave's address decode is widened by an OR in the same way.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Used by
   * - clk_core
     - port ``clk_core``
     - 12.5 ns (80 MHz grade) or 10.0 ns (100 MHz grade)
     - correlator, event outputs, phase counter
   * - clk_div2
     - divider gate on the clk_core trunk
     - 25 ns, high 6.25 ns (20 ns, high 5 ns, at 100 MHz)
     - ingest read side, window, replica, peak
   * - clk_div4
     - divider gate on the clk_core trunk
     - 50 ns, high 6.25 ns (40 ns, high 5 ns, at 100 MHz)
     - timing, log, source table, selection, registers, DPLL port
   * - clk_rx
     - port ``clk_rx``
     - 32.552 ns, asynchronous
     - ingest write side
   * - hclk
     - port ``hclk``
     - 20 ns, asynchronous
     - AHB slave

Each divided clock is the output of an ``sdlclkp`` clock gate on the clk_core trunk, so the divider adds no register to the clock path (R1). A gate passes the clk_core pulse that follows a core cycle in which its enable is high. The enables come from a 2-bit phase counter p in the main clk_core tree: clk_div2 passes the edge after each cycle with p odd, clk_div4 the edge after each cycle with p = 3, so clk_div4 edges always coincide with clk_div2 edges. Both clocks keep the high phase of clk_core, which gives them 25% and 12.5% duty and puts the SRAMs' falling edge 6.25 ns after the rising edge.

``div_sync`` is sampled by clk_core in two register stages in the main tree, and only its rising edge counts. Let S be the clk_core edge that takes a rising edge, the first edge that samples ``div_sync`` high after a low sample on the edge before. The counter is loaded so that both divided clocks rise together on edge S + 5, and every second (clk_div2) or fourth (clk_div4) edge after it. A re-phase never shortens a period: a clk_div4 edge that would fall on S + 2 is suppressed, and a clk_div2 edge is never passed on two consecutive clk_core edges. So one period of clk_div2 is lengthened by at most one core cycle and one period of clk_div4 by at most three, and none is shortened. A ``div_sync`` that is already in phase (both clocks would rise on S + 5 anyway) changes nothing. ``phased`` is high from edge S + 2.

``rst_core_n`` sets both sample stages high. Let R be the clk_core edge on which the phase counter and the sample stages leave reset, which is the third rising edge after ``rst_core_n`` rises, or the fourth when ``rst_core_n`` rises within the setup and hold window of the first (see Resets). The first sample is taken on edge R + 1 and only sets the level, so S is R + 2 or later. A ``div_sync`` that is high on edge R + 1 is not taken, whether it rose during the reset or during the release, and the block waits for its next rising edge. Until then ``phased`` stays 0, the DPLL outputs keep their reset values and the DPLL inputs are ignored, as after any ``rst_core_n`` without ``div_sync``. A ``div_sync`` that is low on edge R + 1 and rises later is taken on the first edge S that samples it high, and the divided clocks rise together on S + 5 as the table below gives.

The DPLL's divider is not reset with the block. It must phase on every rising edge of ``div_sync``. Its clk_div4 then rises on edge S + 5, where S is the first clk_core edge that samples ``div_sync`` high, and on every fourth edge after. Both dividers then rise on the same edges from the first rising edge that the block takes, after every sequence of ``div_sync`` and ``rst_core_n`` that the interface specification allows.

.. list-table:: Divider phase after a div_sync sampled on edge S
   :header-rows: 1

   * - p in the cycle after edge S
     - clk_div2 edges
     - clk_div4 edges
     - clk_div4 period that holds the re-phase
   * - 0
     - S, S + 2, S + 3 suppressed, S + 5
     - S, S + 5
     - 5 core cycles
   * - 1
     - S + 1, S + 3, S + 5
     - S - 1, S + 5
     - 6 core cycles
   * - 2
     - S, S + 2, S + 3 suppressed, S + 5
     - S - 2, S + 2 suppressed, S + 5
     - 7 core cycles
   * - 3
     - S + 1, S + 3, S + 5
     - S + 1, S + 5
     - 4 core cycles (in phase, unchanged)

The table is the normative behaviour; ``ribs_clkgen`` computes it from registered state alone. Crossings among the three synchronous clocks are timed single-cycle at the faster clock with no exception. Each is enabled by a registered phase flag from ``ribs_clkgen`` (a clk_core cycle that ends on a clk_div2 or clk_div4 edge, or begins on one), or is a level that is held for many cycles and handed over with a toggle.

In ``shift`` the divider gates pass every clk_core pulse (their test enable is ``scan_mode``), the clk_rx and hclk muxes select clk_core, and ``scan_mode`` holds every reset off, so every flop is clocked from the ``clk_core`` pin at 20 MHz.

Clock insertion and skew targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at ss
     - Skew
   * - clk_core
     - 3.0 to 3.5 ns, aim 3.2 ns
     - 0.6 ns
   * - clk_div2, clk_div4
     - at most 4.0 ns from the clk_core port, divider included, mean within 0.6 ns of clk_core's
     - 0.6 ns
   * - clk_rx, hclk
     - no target
     - 0.6 ns

The clk_core trunk starts at the south port with delay cells, the last one sized to the aim, and a ``clkbuf_16`` start stage that drives two ``clkbuf_16`` stages beside it. One drives the run of about 860 um to a hub stage at the centroid of the lane gates, which feeds ten ``clkbuf_16`` branch stages for the gates in twelve regions. The other drives the run to a stage between the two divider gates, which clocks both and nothing else, so each divider gate sits as deep below the port as a branch stage, the divided clocks pass trunk stages alone, and their gate delay plus own tree equals the rest of clk_core's tree. No trunk stage drives more than one long run or one cluster of inputs, so every trunk pin sees an edge no slower than the branch stages' at ss, and the delay that the window needs comes from the delay cells at the port, each of which drives only the next. Every clock gate is placed at the centroid of its registers, and each SRAM clock pin has a buffer of its own beside it. From release 3.0 the register clock gates behind a divider gate or a clock mux hang on ``clkbuf_16`` branch stages beside it, at most 12 gates within 500 um on each, so that each gate starts a root of its own. The tree stage balances every root of the trunk to the latest with pad cells, the roots behind each mux first among themselves, so a gate takes the place of the pad cells that a free root of its domain needs. The muxes' clk_core inputs take the trunk's first stage, since in shift each passes clk_core to a tree of about 2 ns with gates in it. The tree is built and judged on wires calibrated to the extraction (see the run record "Clock trees inside the insertion window"), so the tree stage refuses a tree that misses the targets, and a scripted ECO on the routed layout trims the trunk on sign-off's extraction. A buffer tree at ff runs at about 0.37 of its ss delay, and no cell of the kit keeps more than 0.44 of its ss delay at ff, so a clk_core tree inside 3.0 to 3.5 ns at ss misses the 3.0 ns floor at ff (R2; run record "Clock insertion at the fast corner"). The latency script checks both corners, and that miss stays listed with its figure.

The SRAM views are typical-only (tt, 1.8 V, 25 C), and every one of their tables is flat across the input slew, so they model no dependence on the input edge and every SRAM timing figure is an estimate. Every SRAM input pin, the clock pins included, is held to the views' default limit of 0.5 ns at every corner.

Clock gating
~~~~~~~~~~~~

From release 3.0 the registers that load under an enable and hold their value otherwise are clocked through clock gates instead of holding through logic on D, to save the power of their clock pins and of the clock leaves that drive them. A group of registers of one unit and one clock that load under one enable shares one ``clock_gate`` instance (``sdlclkp_1``, ``_2`` or ``_4`` by the wrapper's ``DRIVE``), whose name says its group, and the register then loads on every edge of the gated clock. A gate serves at least 8 flops, and smaller groups keep their hold logic. A synchronous clear or load of a constant is part of the gate's enable. A register whose reset value is not 0 stays off the gates (``CTRL`` and the window's buffer select), because a simulator that starts with its reset already low sees no reset edge and, behind a closed gate, would keep its power-on 0 until the first load.

These registers are never gated: synchronizer stages, the reset synchronizers, the divider's phase counter and the phase flags of ``ribs_clkgen``, ``core_time`` and its Gray register, and the registers behind the log gate, which already has its own gate. Every gate takes its test enable from ``scan_en``, like the lane and log gates, so in ``shift`` every flop shifts, and in capture the functional enable holds.

The enable of a gate is met at the gate's own clock pin, which sees the edge earlier than the flops behind it by the gate's delay and the tree below it. Sign-off times these clock-gating checks in both modes at every corner, with no exception. The tree stage places each gate at the centroid of its registers and builds each domain through its gates, so a gate takes the place of a buffer stage (see Clock insertion and skew targets).

The gated design of release 3.0 was proved equal to the release 2.1 RTL register by register, with the library clock gates read as enables and ``scan_en`` and ``scan_mode`` held at 0 (design review Z2). Release 4.0 adds the gates of the pipelined fit and of the window time's centred sum, and is proved equal to release 3.0 at ``RATE`` 0 (``make equiv``, see Speed grades). The table gives every register clock gate, its enable and the share of its clock's edges that it passes in the sustained workload run (its duty).

.. include:: clock_gates.rst

Resets
------

Each domain has its own reset input, asserted asynchronously and released through a two-flop synchronizer in every domain that it clears. Some registers are cleared on clock edges instead, because they drive state that their reset leaves alone: the clk_div2 side of ``rst_rx_n``; under ``rst_core_n`` the logic that drives the ports of the source table and the replica memory, with the phase counter of the divided clocks and the sample stages of ``div_sync``; and under ``rst_hclk_n`` the AHB slave's state and the bridges' requests, which open the gates of the bridges' held registers.

.. list-table:: Resets
   :header-rows: 1

   * - Input
     - Clears
     - Minimum length
   * - ``rst_core_n``
     - clk_core, clk_div2 and clk_div4 logic, ``core_time`` (which restarts from 0 when the reset ends), the FIFO's clk_rx side through a synchronizer, the log pointers, counts and ages, the selection, the switch record and the DPLL outputs, all at once. The phase counter (the divided clocks stop), the sample stages of ``div_sync`` and the logic of the source table's and the replica's ports on clk_core edges, as described below
     - 32 clk_core cycles (400 ns at 80 MHz, 320 ns at 100 MHz)
   * - ``rst_rx_n``
     - clk_rx logic (filters, the ``core_time`` synchronizer, FIFO write side), and the FIFO's clk_div2 side and the partly filled window through a synchronizer that asserts and releases on clk_div2 edges, so they are cleared on the second or third clk_div2 edge after ``rst_rx_n`` falls and never between edges. clk_div2 runs while ``rst_rx_n`` is low, and ``rst_core_n`` clears this synchronizer with the core domain
     - 16 clk_rx cycles (521 ns)
   * - ``rst_hclk_n``
     - the AHB slave, the hclk side of both bridges and the count of core resets. The slave's state and the bridges' requests are cleared on the first hclk edge after it falls, the slave's outputs at once
     - 16 hclk cycles (320 ns)

The lengths cover every handshake that a reset must clear. The divided clocks have their last edge on the third or fourth clk_core edge after ``rst_core_n`` falls, and the hclk side sees the clk_div2 and clk_div4 domains as not ready within three hclk cycles (a synchronized ready flag). A bridge request in flight is then dropped and answered with ERROR. After ``rst_hclk_n`` alone, a new request is raised only when the target side's acknowledge, synchronized back, is low, so an access right after the reset can never take an old acknowledge (R9). The minimum ``rst_hclk_n`` length lets the clk_div4 side see the dropped request and lower its acknowledge in that time.

The source table and the replica memory keep their words through ``rst_core_n``, so the registers that drive their select, write enable and address must not change near an edge of their clock (clk_div4 for the table, clk_div2 for the replica). These are the table's fetch, lookup and held host-access registers, the replica's held host request, the correlator's replica read request, and on each bridge's target side the request, the busy flag and the request's synchronizer. They take a reset of their own, made from ``rst_core_n`` taken through a two-flop synchronizer on clk_core. On the clk_core edge after the synchronizer takes the reset, which is the third after ``rst_core_n`` falls, or the fourth when it falls within the setup and hold window of the first, the phase counter and the sample stages of ``div_sync`` are cleared, so the last divided edge comes on that edge at the latest. On the next edge a register clears the ports' logic, while both divided clocks are stopped. The rest of the core domains are in reset from the fall of ``rst_core_n`` on. In between, a host request that a bridge has already synchronized can still start, and an access that has started or is held can still finish, always at its own address with its own data, because the bridges' target registers load only on clock edges. A finished access can be repeated once with the same address and data. Every other request behind the ports is in reset and starts nothing. A write in flight therefore either takes effect at its own address or not at all, and every other word of the table and the replica is kept. The phase counter is cleared on clk_core edges alone, so that no divided pulse is cut at its gate or shortened. The table's address of a timing lookup and the replica's address of a chip read keep the reset of their domains, since they only ever address reads.

When ``rst_core_n`` rises, the clk_core logic leaves reset on the second rising edge after it, or the third when it rises within the setup and hold window of the first. The correlator's replica read request, the phase counter and the sample stages of ``div_sync`` follow one edge later, on edge R as Clocking defines it. The ports' logic on clk_div2 and clk_div4 leaves reset on the same divided edge as the rest of its domain, through synchronizers of its own. The phase counter counts from edge R + 1 on, so the first divided edges come on R + 2 (clk_div2) and R + 4 (both clocks).

After ``rst_core_n`` rises, the clk_core reset synchronizer takes the release in one to two clk_core cycles, the first clk_div4 edge follows five clk_core cycles later, the clk_div4 reset synchronizer takes two clk_div4 edges, and the bridge's ready flag sets on the third. The hclk synchronizer then sees it in two to three hclk cycles. So the flag is seen high in hclk between 14 clk_core cycles plus 2 hclk cycles and 15 clk_core cycles plus 3 hclk cycles after the release, and each ``div_sync`` re-phase in that time adds up to three clk_core cycles.

.. list-table:: Ready flag after ``rst_core_n`` rises, hclk at 50 MHz, no ``div_sync`` re-phase
   :header-rows: 1

   * - Grade
     - Seen high in hclk
     - An access is answered
   * - 80 MHz
     - 215.0 to 247.5 ns after the release
     - with ERROR if the slave samples its address phase before 215.0 ns, and normally (OKAY) if at 247.5 ns or later
   * - 100 MHz
     - 180.0 to 210.0 ns after the release
     - with ERROR before 180.0 ns, and normally at 210.0 ns or later

The table holds for the registers, the source table and the log, which lie behind the clk_div4 bridge. The replica lies behind the clk_div2 bridge, whose flag sets about six clk_core cycles earlier, so an access to it at the later bound is answered normally too.

The samples that ingest accepts must all be taken after both the clk_rx and the core side have left reset, with a stamp from the new run of ``core_time``. So ``rst_core_n`` also clears the FIFO's write side through a synchronizer, and the FIFO accepts samples only from the fourth clk_rx edge after the later of the two synchronized releases (see Local time). The filters are reset by ``rst_rx_n`` alone and keep running through ``rst_core_n``. A window whose samples span either reset is never marked full, and a round never searches a window whose stamps span a restart of ``core_time``.

The AHB slave leaves reset as if it ended an ERROR response (``HREADYOUT`` low and ``HRESP`` high while in reset, then one cycle of ``HREADYOUT`` high with ``HRESP`` high), so a transfer whose address phase came while the slave was in reset ends in ERROR and is never acknowledged with OKAY.

Floorplan
---------

The macros fill most of the outline, and the data flow runs from west to east, so the block is built as two macro columns with the logic in a central channel.

.. list-table:: Macro placement
   :header-rows: 1

   * - Column
     - Macros, north to south
     - Orientation
   * - West
     - ``u_window0``, ``u_replica``, ``u_window1`` (512x32, 683.1 x 416.54 um)
     - MY, so port 0's west edge faces the central channel
   * - East
     - ``u_log0``, ``u_log1`` (512x32), ``u_srctab`` (256x32, 479.78 x 397.5 um)
     - R0

Channels of at least 60 um separate the macros of a column, and every macro edge that faces the die boundary keeps at least 25 um of routing margin for the tie-offs on port 1. The central channel holds the lane array, with the sample chain starting at the window column, then ``ribs_peak``, ``ribs_timing`` and ``ribs_select`` towards the east column, and ``ribs_ahb`` and ``ribs_clkgen`` at the south. Signals route on met1 to met4; met4 straps in the channels and met5 straps over the whole core carry VPWR and VGND, joined to each macro's ``vccd1`` and ``vssd1``.

Port 0's data pins lie on each macro's south edge, so the bottom macro of each column also keeps a 60 um channel below it. Each macro's top edge sits 1.2 um above a multiple of the 6.9 um routing grid, which turns the 60 um channels into 66.46 um.

A soft blockage covers each channel between two macros from its mouth to the core edge, so global placement leaves these channels to the routes that pass through them, and only the port buffers and a few repair cells are legalized into them. The channels below the columns reach the die edge and are blocked for 50 um from their mouths. Cells placed further into a channel send all their nets out through its mouth, which overflowed at global route while the blockages reached only 50 um into every channel (run record "Channel blockages").

Outline
~~~~~~~

The outline was frozen with the first RTL freeze, and the floorplan takes the die and core as fixed. Their sizes are derived under "Sizes and margins", and release 2.0 widens the central channel by 27.60 um (see Footprint). Starting utilization is the standard-cell area of the netlist as placed (scan flops and spare cells in) over the core area outside the macros, which is 1,179,014 um2 at the first outline and 1,218,877 um2 at release 2.0's. It is a result of each netlist: the floorplan reports it, and the floorplan check fails when it is more than 2 points from 46%. Placement then adds port buffers, ties and the rebuffering that timing-driven placement keeps, about 0.85 points, which the check reports without judging.

The table gives the figures of the first RTL freeze, from which the outline was derived. The netlist of releases 1.0 and 1.1 starts at 47.44% at the same outline (run record "Fixed outline").

.. list-table:: Outline at LANES = 80, first RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1,983.98 x 1,498.72 um, 2,973,431 um2 (aspect 1.32)
   * - Core
     - 1,933.38 x 1,444.32 um
   * - Macros
     - 1,613,405 um2
   * - Central channel
     - 567.18 um
   * - Standard cells, scan flops in
     - 542,290 um2 at the floorplan, 550,075 um2 placed
   * - Utilization outside the macros
     - 46.00% at the floorplan (run record "Fixed outline"), 46.66% placed (run record "Channel blockages")
   * - Room to 48% after placement
     - 15,852 um2, about 1,140 cells of the placed mean of 13.87 um2, or 590 scan flops

Footprint
~~~~~~~~~

Release 2.0 was planned to keep the footprint of release 1.1, so that the chip floorplan takes the block without change. The footprint is the outline, every pin's shape, layer, side and order, the macro places and orientations, and the supply straps. The switch record and the spare cells take release 1.1's start of 47.44% to about 48.6% (see Sizes and margins), over the 48% limit, so release 2.0 recovers area from the logic off the critical paths, and removes no function, pipeline stage or scan flop. The footprint was binding until three different, well-founded recovery attempts had missed 48%, after which the 46% target wins over it (design review X3).

The three attempts reached 48.27% at best with the spare cells in (run record "Area recovery to the frozen outline"), so the outline was derived again at 46%. 46.00% needs 58,303 um2 more outside the macros, 40.4 um of core width. The central channel is widened by 27.60 um (60 sites), because the met4 straps run as a pair of nets every 27.60 um from the core's west edge and the east column keeps its straps on their nets only when it moves by a whole pitch. One pitch gives 46.70% and two give 45.22%, and one pitch is the nearer. The die is then 2,011.58 x 1,498.72 um and the core 1,960.98 x 1,444.32 um (4,263 sites), with 1,218,877 um2 outside the macros. The east column, its pins and its straps move east by 27.60 um with their order and spacing kept. The floorplan places every pin from the table of release 1.1's footprint moved so, and the floorplan check compares the outline, the pins, the macro places and the straps with it and fails on any difference (run record "Frozen footprint"). The die is larger than the die-area goal of the sign-off limits, which is listed as open with this derivation.

Spare cells
~~~~~~~~~~~

About 40 clusters of spare cells are kept for metal-only ECOs. They lie on a regular grid over the free rectangles between the macros, which are the central channel and the macro channels, so that every logic cell has a cluster within 150 um (see Sizes and margins). Each cluster holds the cells below, named ``spare_NN_`` and their role (``spare_07_nand1``, for example).

.. list-table:: Cells of a cluster
   :header-rows: 1

   * - Cell (``sky130_fd_sc_hd__``)
     - Count
     - Connection
   * - ``sdfrtp_2``
     - 2
     - Scan flop with reset, D tied, clock, reset and scan as an ordinary register
   * - ``mux2_2``
     - 1
     - Inputs tied, output open
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 2 each
     - Inputs tied, output open
   * - ``a21oi_2``, ``o21ai_2``, ``xor2_2``
     - 1 each
     - Inputs tied, output open
   * - ``buf_4``
     - 1
     - Input tied, output open
   * - ``conb_1``
     - 1
     - Tie cell of the cluster, its LO and HI outputs drive every tie

Every spare gate input and the D input of each spare flop is tied to an output of the cluster's own ``conb_1``, and every gate output is left open. Each flop's D is tied low, and a gate's inputs alternate between LO and HI in pin order, so that no two inputs of one cell share a net (two mcons of one xor2's tied inputs were once routed 0.17 um apart, under the 0.19 um rule). A metal change then only has to cut one tie and wire the input. Sign-off's structure check reports no constant output on the spare cells, since their gate outputs drive no net and each flop's output drives the next scan input, so the sign-off configuration lists none. An entry that matches no finding fails that check, so one is added only when the check reports a spare cell.

The spare flops are ordinary registers (design review X1). Each takes the clock tree of the logic around its cluster, which is the tree of most of the flops within 150 um of the cluster's centre in a trial placement that the stage then discards, where that tree has at least 20 flops so near. Any other cluster takes clk_core, whose trunk gives each spare cluster a root of its own, because a far sink added to a tree built from its gate stretches that whole tree. The result is clk_core in the lane channel and in the macro channels far from other logic, clk_div4 beside the logic of the east column, and clk_rx along the south edge of the west column. The flop is clocked from that tree's root net when it is placed, and the tree stage then hangs it on a leaf like every other sink. It is reset by the synchronized reset from ``ribs_clkgen`` that most flops of that tree take (see Unit interfaces), and it is stitched into that tree's scan chain. Sign-off times it in both modes like every other register. With D tied, the flop loads 0 in every functional cycle, and in shift it passes the chain's data on.

The clusters are placed and fixed by a layout stage of their own after the power grid and before global placement, so that the placed design that the landing checks read holds them, and their area counts in the starting utilization (X2). A fixed cluster inside a blocked macro channel is allowed, since a soft blockage only keeps the placer's movable cells out. The spare check (``make check_spares``) holds every spare input to its tie and every spare flop to its leaf, reset and chain. The integration notes give the table of clusters and the way to use a spare.

Test
----

The block has full scan with eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain lies within one clock tree, and a lockup latch joins it to the next tree where a chain must cross. No chain ends on the first stage of a synchronizer. In ``shift`` every flop is clocked from the ``clk_core`` pin at 20 MHz (see Clocking), and each ``scan_out`` is ANDed with ``scan_mode``, so it is 0 in ``func``. The lane and log clock gates take their test enable from ``scan_en``.

From release 2.0 the switch record's flops are scan flops in the ordinary chains, the 177 clk_div4 flops in chains of the clk_div4 tree and the 5 hclk flops in a chain of the hclk tree. The spare flops are stitched into the chain of the tree that clocks them, with D tied (see Spare cells). Full scan thus covers every register of the block.

The scan shift simulation (``make scan_sim``, which ``make signoff`` runs on the routed netlist) shifts a pattern through every chain from its scan input to its scan output, and the spare check holds each spare flop to its place in its chain.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Core height
     - 1,444.32 um, 531 rows of 2.72 um
     - The west column takes three macros of 416.54 um, two channels of 66.46 um and 61.16 um below it (at least 60 um, with each top edge on the routing grid), 1,443.70 um in all, rounded up to whole rows
   * - Core width
     - 1,933.38 um, 4,203 sites of 0.46 um
     - (542,290 / 0.46 + 1,613,405) / 1,444.32 = 1,933.30 um rounded up to whole sites, for 46% at RTL freeze, which leaves a central channel of 1,933.38 - 2 x 683.10 = 567.18 um
   * - Core inset
     - 25.30 um west and east, 27.20 um south and north
     - 55 sites and 10 rows, the first whole steps over the 25 um routing margin
   * - Utilization tolerance
     - 46% within 2 points
     - room for the port buffers, ties and repair that placement adds, and for RTL changes after freeze
   * - Spare cells
     - 40 clusters of 14 cells, 6,156 um2, 0.52 points of utilization
     - Two ``sdfrtp_2`` of 32.53 um2, a ``mux2_2`` of 11.26, two each of ``nand2_2`` and ``nor2_2`` of 6.26 and ``inv_2`` of 3.75, an ``a21oi_2`` and an ``o21ai_2`` of 8.76, an ``xor2_2`` of 16.27, a ``buf_4`` of 7.51 and a ``conb_1`` of 3.75 make 153.9 um2 a cluster, over the 1,179,014 um2 outside the macros
   * - Spare grid
     - pitch 200 um, every logic cell within 150 um of a cluster's centre
     - A free rectangle of w by h gets round(w / 200) by round(h / 200) clusters, at least one, at the centres of equal tiles, and a tile of 200 um on a side has its corners 141 um from its centre. Rectangles lower than 20 um get none. The spare check measures the distance from every logic cell to the nearest centre
   * - Area to recover in release 2.0
     - about 13,700 um2 for 47.44%, at least about 7,000 um2 for 48%
     - Release 1.1 starts at 47.44%, 559,324 um2. The switch record adds 6,351 um2 in synthesis (run record "Switch record RTL on a patched copy") and 1,140 um2 when its 182 flops become scan flops (6.26 um2 more for each ``sdfrtp_1`` than its ``dfrtp_1``, 7.51 for the one ``sdfstp_1``), about 7,500 um2 or 0.64 points. With the spare cells the start would be 48.60%
   * - Lanes
     - LANES = 80
     - Synthesis at the slow corner gave 32,804 cells at 64 lanes and 37,744 at 80, about 1,230 cells for each group of eight lanes, so 80 comes nearest the planned 38,000
   * - Lane sum
     - 18 bits signed
     - 512 x 254 = 130,048 < 2^17
   * - Lane term
     - 9 bits signed
     - symmetric saturation to 127 gives 127 + 127 = 254
   * - Magnitude
     - 18 bits
     - 1.5 x 130,048 = 195,072 < 2^18
   * - Window
     - 256 + 2N words
     - 512 + 4N samples, 416 words at N = 80 (of 512)
   * - Round
     - at most 38,912 core cycles at N = 80
     - 64 (512 + N) + 1,024
   * - Window fill
     - 108 us at N = 80
     - 832 samples at 7.68 Msps, well inside the 486 us round at 80 MHz and the 389 us round at 100 MHz
   * - Arrival wrap
     - 3.36 s at 80 MHz, 2.68 s at 100 MHz
     - 2^32 units of 1/16 cycle
   * - Window local-time sum
     - 20 bits
     - S below 2^20 = 1,048,576. At the lowest ``rx_valid`` duty (two cycles in three) S is about 510,000 at 80 MHz and 637,000 at 100 MHz. With ``rx_valid`` high in every cycle each difference is below 2,700 at 80 MHz (255 R = 2,656 plus quantization) and 3,400 at 100 MHz (255 R = 3,320)
   * - Window constant
     - 20 bits
     - C = R x 32,640: 340,000 at 80 MHz, 425,000 at 100 MHz
   * - Fit widths
     - m 17 bits, n 23, sum of n 28, sum of n^2 50, r 38 signed, sum of r 43 signed, sum of n r 49 signed; numerator below 2^55, denominator below 2^56
     - P of 2^16 or more and gaps below 2^32 give m below 1.5 x 2^16, n_i below 63 m, abs(r_i) at most i P/2, and n_i abs(r_i) at most i^2 (2^31 + P/4); so 256 times the numerator fits a signed 64-bit dividend
   * - Log age
     - 4 bits a source, 21-bit step count
     - 15 steps of 2^27 units stay below 2^31
   * - Switch record
     - 177 clk_div4 flops and 5 hclk flops
     - COUNT 12, four slots of 5 selection and 28 time bits (bits 3:0 of a time are 0), the selection's one-cycle copy 5 and the 28 bits of the ``core_time`` sample that a time uses, on clk_div4. CORE_RESETS 4 and its copy of the ready flag 1, on hclk
   * - COUNT
     - 12 bits
     - 4,096 changes take at least 4,096 rounds of 37,888 core cycles, 1.94 s at 80 MHz and 1.55 s at 100 MHz, so a pass every 1.5 s sees every loss at either grade

Unit interfaces
---------------

The top level (``rtl/iasi_ribs.sv``) connects the units by the signals below. Three rules hold for every crossing among the synchronous clocks:

* A clk_core register that a clk_div2 or clk_div4 register samples changes only in a clk_core cycle whose phase flag (``div2_next`` or ``div4_next``) is high, and a strobe to such a domain is high for exactly that one clk_core cycle. The one exception is the switch record's sample of ``core_time`` (see Switch record).
* A clk_core register that samples a clk_div2 register uses ``div2_first`` (high in the clk_core cycle that begins on a clk_div2 edge) to tell new data from old.
* Results that cross rarely (one per source search) are held in registers and announced by a toggle, which the receiving domain compares with its own copy on every edge.

.. list-table:: Phase flags from ``ribs_clkgen`` (clk_core registers)
   :header-rows: 1

   * - Signal
     - High in the clk_core cycle that
   * - ``div2_next``
     - ends on a clk_div2 rising edge (the clk_div2 gate enable)
   * - ``div4_next``
     - ends on a clk_div4 rising edge (the clk_div4 gate enable)
   * - ``div2_first``
     - begins on a clk_div2 rising edge
   * - ``div4_first``
     - begins on a clk_div4 rising edge
   * - ``phased``
     - follows the first re-phase after ``rst_core_n``, from the first rising edge of ``div_sync`` that the block takes (stays high)

.. list-table:: Resets from ``ribs_clkgen`` (active low, asserted asynchronously, released on the named clock, held high by ``scan_mode``)
   :header-rows: 1

   * - Signal
     - Asserted by
     - Released on
   * - ``rst_core_sync_n``
     - ``rst_core_n``
     - clk_core
   * - ``rst_div2_n``
     - ``rst_core_n``
     - clk_div2
   * - ``rst_div4_n``
     - ``rst_core_n``
     - clk_div4
   * - ``rst_rx_sync_n``
     - ``rst_rx_n``
     - clk_rx
   * - ``rst_hclk_sync_n``
     - ``rst_hclk_n``
     - hclk
   * - ``rst_rx_div2_n``
     - ``rst_rx_n`` on a clk_div2 edge, and ``rst_core_n``
     - clk_div2
   * - ``rst_core_rx_n``
     - ``rst_core_n``
     - clk_rx

.. list-table:: Data paths between units
   :header-rows: 1

   * - Signals
     - From, to
     - Protocol
   * - ``core_gray``
     - clkgen (clk_core) to ingest (clk_rx)
     - Gray code of ``core_time``, a clk_core register one cycle behind the count; each bit enters its own two-flop synchronizer on clk_rx, bounded by set_max_delay -ignore_clock_latency of one clk_core period (12.5 or 10.0 ns)
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_stamp``, ``smp_pop``
     - ingest FIFO read side to window (clk_div2)
     - ``smp_*`` show the oldest FIFO entry while ``smp_valid`` is high; ``smp_pop`` high on a clk_div2 edge removes it
   * - ``round_start``
     - corr (clk_core) to window
     - Strobe in a ``div2_next`` cycle; allowed only while ``win_full`` is high. The full buffer becomes the read buffer on that clk_div2 edge
   * - ``win_full``
     - window to corr
     - A full window waits (clk_div2 register)
   * - ``win_rd_en``, ``win_rd_addr``, ``win_rd_data``
     - corr to window and back
     - Address and enable are clk_core registers that change only in ``div2_next`` cycles. The word addressed at clk_div2 edge E is on ``win_rd_data`` (a clk_div2 register) from edge E + 1 (the next clk_div2 edge) until the next read's word replaces it
   * - ``win_time``
     - window to peak
     - Local time t_window of the read buffer's window, stable from ``round_start`` to the next
   * - ``rep_rd_en``, ``rep_rd_addr``, ``rep_rd_data``
     - corr to replica and back
     - As the window read port; ``rep_rd_addr`` = 32 x replica + word. At most one read in any two clk_div2 cycles
   * - ``rep_h*``
     - ahb (clk_div2 side) to replica
     - ``rep_hreq`` is a one-cycle clk_div2 strobe with address, write flag and data held until ``rep_hdone``, a one-cycle strobe with ``rep_hrdata`` valid in its cycle
   * - ``cur_source``, ``par_valid``, ``par_source``, ``par_replica``, ``par_threshold``
     - corr to srctab and back
     - ``cur_source`` (clk_core register) names the source being searched and changes before its first pass. srctab presents that source's parameters with ``par_source`` = ``cur_source`` and ``par_valid`` high, and fetches the next source's meanwhile. The correlator waits at the start of a source until they match
   * - ``unl_valid``, ``unl_i``, ``unl_q``, ``unl_source``, ``unl_first``, ``unl_last``
     - corr (clk_core) to peak (clk_div2)
     - One offset per clk_div2 cycle while ``unl_valid`` is high; the signals change only in ``div2_next`` cycles. Offsets of a source arrive in ascending order, ``unl_first`` with offset 0 and ``unl_last`` with offset 4N - 1
   * - ``res_toggle``, ``res_source``, ``res_found``, ``res_pos``, ``res_time``, ``res_last``
     - peak (clk_div2) to timing (clk_div4)
     - Toggle; ``res_pos`` = 64 tau + f (signed), ``res_time`` the window's local time, ``res_last`` for source 15
   * - ``tl_*``
     - timing to srctab
     - ``tl_req`` strobe with ``tl_source`` held; ``tl_done`` strobe with words 0, 2 and 3 of that source
   * - ``lw_*``
     - timing to log
     - ``lw_req`` strobe; the log writes ``lw_data`` into the source's next slot in that cycle or the next
   * - ``lr_*``, ``ls_*``
     - select to log
     - ``lr_req`` strobe with source and physical slot held; ``lr_done`` strobe with ``lr_data``. ``ls_count`` and ``ls_wptr`` show the state of ``ls_source`` combinationally
   * - ``lh_*``, ``lq_*``
     - ahb (clk_div4 side) to log
     - As ``lr_*`` and ``ls_*``, for host reads and ``LOG_STATE``
   * - ``tr_*``
     - timing to select
     - ``tr_valid`` strobe, one for every source search, in source order; ``tr_last`` marks source 15 and ends the round for selection. ``tr_qualified`` is the qualification of Selection and holdover, with the stratum rule from release 2.1
   * - ``st_h*``
     - ahb (clk_div4 side) to srctab
     - As ``rep_h*``
   * - ``cfg_*``, status signals
     - ahb registers to the units and back
     - clk_div4 registers, or registers of other synchronous domains that change at most once per source search

The window's local time is computed in ``ribs_window_time``, a module of its own inside ``ribs_window``, so that it can be simulated alone (T2). It is clocked by ``clk_div2`` and has an active-low asynchronous reset ``rst_n``.

.. list-table:: Ports of ``ribs_window_time``
   :header-rows: 1

   * - Port
     - Direction, width
     - Function
   * - ``sample_valid``
     - in, 1
     - A sample of the window being filled is written on this clk_div2 edge
   * - ``sample_first``
     - in, 1
     - With ``sample_valid``: the sample is sample 0 of a new window, and the sum starts again
   * - ``sample_stamp``
     - in, 32
     - The sample's stamp, valid with ``sample_valid``
   * - ``time_valid``
     - out, 1
     - High from at most four clk_div2 edges after sample 255 was written until the next ``sample_first``
   * - ``window_time``
     - out, 32
     - t_window in 1/16 cycle, valid while ``time_valid`` is high

RTL freeze
----------

The RTL was first frozen at commit ``04441c0``, and the outline of that RTL at 46% starting utilization was frozen with it: a die of 1,983.98 x 1,498.72 um (2,973,431 um2) and a core of 1,933.38 x 1,444.32 um, which the floorplan now takes as fixed. The RTL was changed after that freeze for local time (design review S1, with T1 to T4), because arrivals counted in clk_rx samples never showed a clk_core error to the DPLL that steers clk_core. It was frozen again at commit ``449a74c``, the RTL of releases 1.0 and 1.1, and equivalence, the four-state reset check and the flow were run again on it. Its netlist starts at 47.44% utilization at the frozen outline, within the floorplan check's 46% plus or minus 2 points (run record "Fixed outline"). A later RTL change needs a reason from a report, a review or a failing test, and goes into the commit that makes it.

Release 1.2 added the switch record by ECO to release 1.1's routed layout, with the RTL change as a patch on a copy of the frozen sources. Release 2.0 takes that patched RTL into ``rtl/`` unchanged at commit ``bd965f5`` (two new modules, ``ribs_switch_record`` and ``ribs_core_resets``, and edits to ``iasi_ribs``, ``ribs_ahb`` and ``ribs_clkgen``), and the bench of release 1.2 into ``tb/``. The equivalence check compares the 2.0 netlist with that RTL. The 2.0 layout is built again from synthesis at the widened outline (see Footprint), and release 1.2's ECO flow is no longer part of the project. Releases 1.1 and 1.2 are rebuilt from their release commits, which the README names.

Release 3.0 takes the 2.1 RTL into ``rtl/`` at commit ``dc39b10``, proved equal to its synthesized netlist before any gate was added (commit ``ac9e62e``), and adds the register clock gates (see Clock gating). The 3.0 RTL froze at commit ``5bbac95``, whose RTL the gating proof shows equal to the 2.1 RTL register by register. A later change needs a reason from a report, a review or a failing test.

Release 4.0 adds the rate field, the lanes' clear after the add, the pipelined fit and the window time's centred sum (see Speed grades). The 4.0 RTL froze at commit ``36e7444``, with the locked bench, the gating bench and the grade bench passing, mutants at 90% and 90% and coverage at 99.5% of lines and 98.8% of branches in the 80 MHz configuration's functional checks, and the changed units proved equal to release 3.0 at ``RATE`` 0 (``make equiv``). A later change needs a reason from a report, a review or a failing test.

Release 4.1 changes the 4.0 RTL at two reset edges of the clock crossings, each for a fault that a new bench run shows on release 4.0 (design review R10 and R13): the two sample stages of ``div_sync`` reset high, and the clk_div2 synchronizer of ``rst_rx_n`` takes the reset as data, so that it asserts on clk_div2 edges. The change is commit ``10a4edb``.

Release 4.2 changes the 4.1 RTL so that no reset clears, between clock edges, a register that drives a port of the source table or the replica memory, which keep their words through the resets (design review R14 and P1 to P5). ``rst_core_n`` is also taken through a synchronizer on clk_core, which clears the divider and the ``div_sync`` stages on clk_core edges and the ports' logic one edge later from a register, and ``rst_hclk_n`` clears the AHB slave's state and the bridges' requests on hclk edges. The changes are commits ``f8de26e`` and ``364c80d``.

Release 2.1
-----------

Release 2.1 was a metal-only ECO on the routed layout of release 2.0. It changed the two rules of selection in the table "Selection rules by release": a source of stratum 15 ("do not use") is never qualified, and holdover is counted from the last steering update. The ports, the register map, the timing and the footprint stayed as in release 2.0.

Its RTL change was a patch on a copy of the 2.0 sources. In ``ribs_timing`` the qualification that the selection reads became ``tr_qualified = result_found && enabled && tr_stratum != 15`` (design review Y2), and in ``ribs_select`` both the holdover decision and the restart of ``quiet_rounds`` took the steering update (``steer_update``) where release 2.0 took the candidate (``candidate_valid``). Release 3.0 takes the 2.1 RTL, bench and test vectors into the design, so the rules of release 2.1 are the block's rules, and the 2.0 column of the table is kept as history. The 2.1 ECO flow is no longer part of the project, and releases 2.0 and 2.1 are rebuilt from their release commits, which the README names.

The reference model applies the rules of either release. Its selection traces for the 2.1 scenarios of the testbench are generated with the 2.1 rules, one word a round (see "Reference model", section "Selection traces").
