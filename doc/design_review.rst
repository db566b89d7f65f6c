==========================
Mimetite-IMD design review
==========================

The plan was reviewed against the requirements alone, before any design work, in three independent
passes: ordinary operation, limits, errors and mode changes, and the budgets. Each pass worked
concrete cases through the plan by reading and recomputing, and ran no tool. It showed five faults,
R1 to R5. A second review worked cases through the LMS, ring and reset rules of the specification and
showed six more, R6 to R11. Each fix below is now part of the specification, and the last column names
the test or run that must show it.

Tests are named by their run: ``mimetite_tb +test=NAME`` is a run of the top testbench,
``amp_model_tb +test=NAME`` a run of the partition testbench, and ``tests/NAME`` a test of the
project's own.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - LMS sweeps against the latency bound. At depth 3 sweeps start every 9 cycles while references
       arrive every 2, so every second sweep found its newest reference one cycle old and finished 15
       cycles after it, against 14. At depth 2 a reference stream on the other cycle parity from the
       sweeps gave 12 against 11. Holding a reference that arrived mid-sweep gave up to 16.
     - high
     - The path from the reference pin to the first coefficient takes 5 cycles, and sweeps visit one
       coefficient a cycle without pause. A sweep takes only the reference of its first cycle or the
       cycle before, discards older ones, and applies a zero step when it finds none (interface,
       section LMS).
     - ``tests/lms_latency``: depth 2 with references on both parities, depth 3 with a steady stream,
       and a stream with gaps. Every sweep ends within ``3 * MEMORY_DEPTH + 5`` cycles and every
       coefficient is refreshed every ``3 * MEMORY_DEPTH`` cycles.
   * - R2
     - Ring results in their own packet. The address is complete at the third byte, and the request,
       two ``clk`` synchronizer stages, the access and two ``ring_clk`` stages put the result at the
       sixth to eighth byte, after the data bytes have left the node. No read could return data and
       no write could report applied.
     - high
     - Split transactions. A write or read leaves with status pending, the node keeps the result, and
       a later fetch returns it. A command while a result is pending is answered busy (interface,
       section Configuration ring).
     - ``mimetite_tb +test=ring_access``: writes and reads back a register, a fading gain and a
       coefficient of every node, and checks pending, applied, refused and busy, including a command
       sent while one is pending.
   * - R3
     - Unwritten SRAM words reach the data path. With ``d = 127`` just after reset, the first 127 reads
       of a carrier fetch words never written (unknown in simulation, power-up data in silicon).
       Through the alignment SRAM they reach ``y_hat``, the error and every coefficient, and the
       output stays wrong until the coefficients are rewritten. A delay increase after a mid-traffic
       reset replays samples from before it.
     - medium
     - Fill counts per carrier (saturating at 128) and per alignment SRAM (256), cleared by ``rst_n``.
       A word not written since reset reads as zero (interface, sections Delay and Partition
       pipeline).
     - ``mimetite_tb +test=max_delay``: ``d = 127`` and ``align_delay = 255`` from reset, bit for bit
       against the reference model. ``tests/four_state``: no unknown on any output after reset.
       ``mimetite_tb +test=reset_clk``: ``rst_n`` in mid-traffic followed by a delay increase.
   * - R4
     - Beat parity as the only phase marker. A mid-traffic ``rst_n`` releases on one of two edges, so
       the first beat taken can be the source's phase 1. Carriers 6 to 11 then take the delays, gains
       and ports of 0 to 5 until the next reset. A lost beat does the same.
     - medium
     - The first beat after an idle cycle or after reset is phase 0, so one idle cycle re-aligns, and
       the swapped outcome until then is stated (interface, section Ingest).
     - ``mimetite_tb +test=phase_realign``: a source that keeps streaming across ``rst_n``, a dropped
       beat, then one idle cycle. Checks the stated swap and the recovery.
   * - R5
     - Alignment pairing without the slot B pipeline. The estimate for a sample written at cycle
       ``c`` exists about 11 cycles later, so with a small ``align_delay`` the error needs an
       estimate that does not exist yet. With a larger one, the RTL would pair the reference with a
       sample about 5 samples older than the definition, and model and RTL would disagree.
     - medium
     - The reference pairs with the model input written ``align_delay + K`` samples earlier, with
       ``K = 7`` the lag of the slot B path (interface, section LMS).
     - ``amp_model_tb +test=alignment``: pairing at ``align_delay`` 0 and 255.
       ``amp_model_tb +test=lms_converge``: the fit converges against a known reference amplifier.
   * - R6
     - Pairing that depends on the sweep phase. A sweep that took the reference of the cycle before
       its start read ``y_hat`` and the taps at its start. ``y_hat`` moves on every second edge, so the
       reference met the estimate of its own aligned sample or of the next one depending on where the
       sweep fell against the sample stream. At depth 3 that alternates from sweep to sweep, so half
       the steps used an error and a basis that do not belong together.
     - high
     - The reference, ``y_hat``, the aligned taps and the trainable flag are stored together one edge
       after the reference is sampled, whichever sweep then takes them (interface, section LMS).
     - ``amp_model_tb +test=lms_pairing``: references on both parities against the sweeps, each
       step checked against the model. ``tests/lms_latency``.
   * - R7
     - Training after a carrier pause. When the carriers resume after a pause, the aligned taps and
       the ``y_hat`` pipeline still hold samples from before it, and the alignment SRAM reads into
       the earlier burst. With ``align_delay = 255`` at depth 2, up to the first 264 references after
       every pause were paired with stale estimates and taps, and each of their steps moved the
       coefficients away from the fit.
     - high
     - A run count, cleared by two idle edges, and a reference is trainable only when the run holds
       at least ``align_delay + 7 + MEMORY_DEPTH`` samples. An untrainable reference gives a zero step
       (interface, section LMS).
     - ``amp_model_tb +test=carrier_pause``: pauses of one, two and many sample periods at
       ``align_delay`` 0 and 255. No step before the run is long enough, and the steps after it
       match the model.
   * - R8
     - Ring framing after reset. A node leaving ring reset while a packet passes counts bytes from the
       middle of the packet and takes an address or data byte for a header. A byte of 0x41, for one,
       reads as a write to hop 1, and the bytes that follow become its address and data, so a
       register changes with no command sent.
     - high
     - After a ring reset a node forwards nothing until it has seen valid low for one cycle. The flop
       that tracks the previous valid has no reset, so a low during the reset counts (interface,
       section Framing).
     - ``mimetite_tb +test=reset_ring``: ``ring_rst_n`` released while a source streams packets. No
       register changes, and framing resumes after one idle cycle.
   * - R9
     - ``rst_n`` corrupts the fading tables. The reset is asynchronous and can fall while a table SRAM
       is in a read or write cycle, so its enable and address inputs change inside the cycle and the
       word can be damaged. Nothing in the design can clear an SRAM, and after reset fading would
       apply the damaged gains from step 0.
     - medium
     - The tables' contents are not specified after ``rst_n``. ``fade_enable`` resets to 0, so the
       gains are unity until the host reloads a table and enables it (interface, section Resets).
     - ``mimetite_tb +test=reset_clk``: ``rst_n`` during table traffic, unity gains until the reload,
       then the reloaded gains.
   * - R10
     - One domain's reset changes data in a crossing. With a reset on the ring side's held address and
       data, a ``ring_rst_n`` while the ``clk`` side takes them would change them during the access,
       so a write could land at another address or with other data. A ``rst_n`` that cleared the
       ``clk`` side's read data while the ring side took it would return a wrong read.
     - medium
     - The held request and the returned data and status have no reset and load only when a command
       starts or an access ends. The ring side sees the ``clk`` reset through its own synchronizer and
       ends a pending command refused. Each reset lasts at least 240 ns, which covers the handshake
       (interface, section Resets).
     - ``mimetite_tb +test=reset_crossing``: each reset alone and both together at 240 ns, from a
       random start state, in each cycle of a transfer between the clocks.
   * - R11
     - A ring write lost between the updater's read and write. If the updater read a coefficient in
       one cycle and wrote it back later, a ring write landing in between was overwritten by the old
       value plus the step, although the ring reported it applied.
     - medium
     - The updater reads, steps and writes a coefficient at one edge. A ring write at that edge wins
       and the update is lost, and at any other edge both take effect in order (interface, section
       Where requests meet).
     - ``amp_model_tb +test=coefficient_collision``: ring writes to one coefficient at each edge
       around its sweep write, each outcome checked against the allowed set.

The first review also checked these and found them to close: the floorplan arithmetic (partition
utilization 55.9% on the estimate, die 2,715 by 1,810 um at 3:2), the pin faces in all four
orientations, the SRAM clock-to-output at the slow corner with about 1.4 ns left, the 26-cycle latency
sum, the scan and port counts, the channel tracks against the signals per arm, and the top's IR drop
and current density with TopMetal2 fed at both edges.
