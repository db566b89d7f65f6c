==========================
Mimetite-IMD design review
==========================

The plan was reviewed against the requirements alone, before any design work, in three independent
passes: ordinary operation, limits, errors and mode changes, and the budgets. Each pass worked
concrete cases through the plan by reading and recomputing, and ran no tool. It showed five faults,
R1 to R5. A second review worked cases through the LMS, ring and reset rules of the specification and
showed six more, R6 to R11. Each fix below is part of the specification, and the last column names
the runs that cover it.

Tests are named by their run: ``mimetite_tb +test=NAME`` is a run of the top testbench,
``amp_model_tb +test=NAME`` a run of the partition testbench, and ``tests/NAME`` a test of the
project's own. Every run of both testbenches compares the data outputs with the reference model after
every ``clk`` edge, and the top testbench also compares ``ring_out`` with its own ring model after
every ``ring_clk`` edge, so each run below also checks the traffic it drives.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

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
     - ``tests/lms_latency`` at depth 2 and at depth 3: steady references on both parities,
       references one edge before each sweep, and gaps in both streams, with the coefficients
       compared with the model at every edge. A coefficient may change only in its own slot of a
       sweep, every sweep with a trainable reference must end within ``3 * MEMORY_DEPTH + 5`` edges
       of it, and in steady traffic every sweep must find a reference. The worst case measured is
       11 edges at depth 2 and 14 at depth 3.
   * - R2
     - Ring results in their own packet. The address is complete at the third byte, and the request,
       two ``clk`` synchronizer stages, the access and two ``ring_clk`` stages put the result at the
       sixth to eighth byte, after the data bytes have left the node. No read could return data and
       no write could report applied.
     - high
     - Split transactions. A write or read leaves with status pending, the node keeps the result, and
       a later fetch returns it. A command while a result is pending is answered busy (interface,
       section Configuration ring).
     - ``mimetite_tb +test=ring_status``: on every node, none before any command, the reset values
       and register widths, a register and a fading gain or coefficient written and read back,
       unmapped addresses refused, busy for a write and a read sent while a write is held pending by
       a stopped ``clk``, commands refused during ``rst_n``, and a pending write ended refused by
       ``rst_n``. ``amp_model_tb +test=status``: the same statuses at the partition pins, and busy
       and refused commands leave the stored result alone.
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
     - ``mimetite_tb +test=delay_fill``: ``d = 127`` and ``align_delay = 255`` from reset with the
       LMS on, 127 zero samples on every port and then data, followed by ``rst_n`` in mid-traffic, 20
       pairs and a delay increase to 100, which must give zeros and no sample from before the reset.
       ``amp_model_tb +test=align_reset``: ``align_delay = 255`` from reset. The four-state
       benches ``tests/four_state_mimetite_tb.sv`` and ``tests/four_state_amp_model_tb.sv``: no output
       unknown after reset.
   * - R4
     - Beat parity as the only phase marker. A mid-traffic ``rst_n`` releases on one of two edges, so
       the first beat taken can be the source's phase 1. Carriers 6 to 11 then take the delays, gains
       and ports of 0 to 5 until the next reset. A lost beat does the same.
     - medium
     - The first beat after an idle cycle or after reset is phase 0, so one idle cycle re-aligns, and
       the swapped outcome until then is stated (interface, section Ingest).
     - ``mimetite_tb +test=reset_traffic``: a source that keeps streaming across ``rst_n``, released
       on each of the two source phases, then one idle cycle, and dropped beats followed by one idle
       cycle. The stated swap and the recovery are checked at the ports.
   * - R5
     - Alignment pairing without the slot B pipeline. The estimate for a sample written at cycle
       ``c`` exists about 11 cycles later, so with a small ``align_delay`` the error needs an
       estimate that does not exist yet. With a larger one, the RTL would pair the reference with a
       sample about 5 samples older than the definition, and model and RTL would disagree.
     - medium
     - The reference pairs with the model input written ``align_delay + K`` samples earlier, with
       ``K = 7`` the lag of the slot B path (interface, section LMS).
     - ``amp_model_tb +test=align``: the fit converges against a known amplifier at ``align_delay``
       0 and 255, with the model checked at every edge and the coefficients read back.
       ``amp_model_tb +test=lms``: the same at ``align_delay = 37``.
   * - R6
     - Pairing that depends on the sweep phase. A sweep that took the reference of the cycle before
       its start read ``y_hat`` and the taps at its start. ``y_hat`` moves on every second edge, so the
       reference met the estimate of its own aligned sample or of the next one depending on where the
       sweep fell against the sample stream. At depth 3 that alternates from sweep to sweep, so half
       the steps used an error and a basis that do not belong together.
     - high
     - The reference, ``y_hat``, the aligned taps and the trainable flag are stored together one edge
       after the reference is sampled, whichever sweep then takes them (interface, section LMS).
     - ``amp_model_tb +test=ref_parity``: reference streams on both parities and at every offset
       from the sweep start, against the model. ``tests/lms_latency``: coefficients against the
       model at every edge, on both parities, at depth 2 and 3.
   * - R7
     - Training after a carrier pause. When the carriers resume after a pause, the aligned taps and
       the ``y_hat`` pipeline still hold samples from before it, and the alignment SRAM reads into
       the earlier burst. With ``align_delay = 255`` at depth 2, up to the first 264 references after
       every pause were paired with stale estimates and taps, and each of their steps moved the
       coefficients away from the fit.
     - high
     - A run count, cleared by two idle edges, and a reference is trainable only when the run holds
       at least ``align_delay + 7 + MEMORY_DEPTH`` samples. An edge that clears the count and takes
       a sample sets it to 1. An untrainable reference gives a zero step (interface, section LMS).
     - ``amp_model_tb +test=gaps``: bursts of 1 to 40 samples around the trainable length, with
       spacings that do and do not clear the count, at ``align_delay = 1``, then random input.
       ``tests/lms_latency``: gaps in both streams. A pause at ``align_delay = 255`` can occur only in
       the top testbench runs that draw ``align_delay`` at random (``random``, ``reset_minimum`` and
       ``ring_framing``).
   * - R8
     - Ring framing after reset. A node leaving ring reset while a packet passes counts bytes from the
       middle of the packet and takes an address or data byte for a header. A byte of 0x41, for one,
       reads as a write to hop 1, and the bytes that follow become its address and data, so a
       register changes with no command sent.
     - high
     - After a ring reset a node forwards nothing until it has seen valid low for one cycle. The flop
       that tracks the previous valid has no reset, so a low during the reset counts (interface,
       section Framing).
     - ``mimetite_tb +test=ring_framing``: ``ring_rst_n`` in mid-traffic while the host streams
       packets, with the idle cycle in four places. No packet sent while unframed may be forwarded or
       executed, the first packet after the idle must start at the planned edge, and every register
       reads back unchanged. ``amp_model_tb +test=ring_reset``: valid held high through a ring reset.
   * - R9
     - ``rst_n`` corrupts the fading tables. The reset is asynchronous and can fall while a table SRAM
       is in a read or write cycle, so its enable and address inputs change inside the cycle and the
       word can be damaged. Nothing in the design can clear an SRAM, and after reset fading would
       apply the damaged gains from step 0.
     - medium
     - The tables' contents are not specified after ``rst_n``. ``fade_enable`` resets to 0, so the
       gains are unity until the host reloads a table and enables it (interface, section Resets).
     - ``mimetite_tb +test=fading_reload``: random tables with fading on, ``rst_n`` with the carriers
       stopped, unity gains until the reload, then the reloaded gains and ``step_length`` 0. The
       reset falls during table reads only in ``mimetite_tb +test=reset_minimum`` rounds whose random
       draw streams through the reset with fading enabled.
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
     - ``mimetite_tb +test=reset_sweep_clk`` and ``+test=reset_sweep_ring``: a write or read on each
       node with one reset of 240 ns asserted in 7 ns steps across the command's crossing, each
       status and register value checked against the allowed outcomes.
       ``mimetite_tb +test=reset_minimum`` (seeds 1 and 2): random settings and traffic with
       commands in flight, then each reset alone, both together and both overlapping, at 240 ns.
       ``amp_model_tb +test=reset`` and ``+test=ring_reset``: each reset at 32 and 16 offsets
       across a write's handshake.
   * - R11
     - A ring write lost between the updater's read and write. If the updater read a coefficient in
       one cycle and wrote it back later, a ring write landing in between was overwritten by the old
       value plus the step, although the ring reported it applied.
     - medium
     - The updater reads, steps and writes a coefficient at one edge. The register block holds a ring
       write or read of coefficient ``k`` until the updater's write edge for ``k``, so a ring write
       always wins that edge and that sweep's update is lost (interface, section Where requests
       meet).
     - ``amp_model_tb +test=collision`` (seeds 6 and 7, coefficient 0 and the last one): ring writes
       aimed at every phase of the sweep on both input parities, each followed by a read. The
       outcome must match the model for a landing at some edge while the command is in flight. The
       bench reports the edge it resolves but does not require it to be the updater's write edge.

The interface also gives these rules that no run checks: that bytes 1 to 6 of a fetch are 0 while
the status is none or pending, the forwarded header of an abandoned packet, and that a fetch within
5 idle cycles of its command reads pending (``mimetite_tb +test=ring_status`` accepts pending or
applied there).

The first review also checked these against the plan's estimate and found them to close: the
floorplan arithmetic (partition utilization 55.9%, die 2,715 by 1,810 um at 3:2), the pin faces in
all four orientations, the SRAM clock-to-output at the slow corner with about 1.4 ns left, the
26-cycle latency sum, the scan and port counts, the channel tracks against the signals per arm, and
the top's IR drop and current density with TopMetal2 fed at both edges. The floorplan has since been
derived again from the first synthesis (partition core 961.44 by 903.42 um, die 3,038.4 by
2,032.38 um, SRAM column in facing R0 and MX pairs), and those figures, which the specification
gives, were not reviewed again.


RTL freeze
==========

The RTL is frozen at commit 0f394f6, which connected the partitions' scan chains in the top's RTL.
The first full pass (synthesis to GDS and the sign-off command at both levels, in both modes and at
every corner, and flat timing across the levels) called for no other RTL change. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, and its commit message must name
that reason.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``amp_tap_line``
     - The operands of the next slot are registered in the tap line, a cycle ahead of the array,
       in place of a select behind the two lines. No cycle is added.
     - Sign-off run S3, partition setup at the slow corner: +0.071 ns on every path from
       ``u_tap_line.taps_slot_b`` into ``u_mac_array``. Of its 6.7 ns, 0.72 ns was the select's
       buffer tree to 144 multiplexers and about 0.5 ns the multiplexer and operand fanout.


Release 1.2 change review
=========================

The clip flag change of Release 1.2 (specification, section Release 1.2: clip flags) was reviewed
before the ECO by a reviewer who had no part in it and got only the specification, the interface
document and the change. The review worked cases through the interface text and the RTL patch, ran
the patched combiner over every reachable sum at every shift and the register block against a model
of the text, and showed seven faults, C1 to C7. None was in the RTL. Each fix below is in the
interface document or the specification, or in the patch's comments.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The draft said that beats of a carrier forced to 0 set nothing. With ``delay[0] = 100``,
       ``shift[0] = 0`` and carriers 0 to 2 at I = -2047, 2047 and 2047, carrier 0 adds 0 during its
       fill, so the sum is 4094 and clamps. The flag is set, and ``out_data`` carries the clamped
       value.
     - medium
     - A carrier still in its fill adds 0 to a sum that is flagged like any other. Edges without a
       loaded sample set nothing (interface, section Clip flags).
     - ``mimetite_tb +test=clip_flag``: after ``rst_n``, loud carriers on port 1 with ``d = 127``
       set nothing while all three carriers are forced to 0, and set the flag once they are filled.
       The model computes the flags from its own combined samples, fills included, and the workload
       and random runs compare every port's flag with it.
   * - C2
     - With ``shift[0] = 0`` and port 0 clamping, a write of 0x7 (shift 3 and clear) applied at edge
       ``W`` leaves the flag at 1, because the port's sample loaded at ``W`` or ``W+1`` was summed
       with the old shift. The draft did not say from which edge a shift applies.
     - medium
     - A shift written at ``W`` applies to sums formed from ``W+1`` on. A host changes the shift and
       then clears the flag with a second write (interface, sections Clip flags and Where requests
       meet).
     - ``mimetite_tb +test=clip_flag``: on ports 0 and 3, a write of a new shift with bit 2 set,
       applied while every sample clamps, must leave the flag at 1, and on every port a write with
       bit 2 clear and a new shift keeps the flag.
   * - C3
     - A read returns 0x5 with shift 1 and a clamp. Software that writes the read value back with
       bits 1:0 replaced writes 0x4 and clears the flag unseen.
     - low
     - A read, change and write back must write bit 2 as 0 (interface, section Clip flags).
     - Documented only. The testbench writes bit 2 as asked in each case.
   * - C4
     - The draft said that no clamp is lost and that a host gets a clean count. A clamp between a
       read and the next clearing write is cleared unseen, and one bit counts nothing.
     - low
     - The text says what a read at edge ``R`` returns, drops the count, and gives the sequence that
       tells whether a port clamped over an interval, with the carriers stopped before the read.
     - ``mimetite_tb +test=clip_flag``: reads after stopped traffic on every port, and on ports 0
       and 3 clearing writes with the last clamp one edge before, at and one edge after the write's
       edge.
   * - C5
     - The specification had every spare flop that a fix uses take its cluster's mux as a scan mux
       and join a chain. The change did not say whether the four flags are on a chain or how the
       checks treat them.
     - medium
     - The flags stay off the chains, so that Release 1.1's chains and patterns hold. The
       specification gives the reason and how each check treats them (sections Spare cells and
       Release 1.2: clip flags).
     - ``make scan-shift-mimetite_clip_flag`` on the patched top with Release 1.1's chain reports,
       and sign-off ``equiv`` and ``rtl``, which compare the flags.
   * - C6
     - The carrier pipeline table showed the combiner at ``B+6`` and transport at ``B+7``, while the
       shift, ``sat12`` and the flags are in the sample register at ``B+7``.
     - low
     - The table gives the sum at ``B+6`` and the shift, ``sat12`` and flags at ``B+7`` (interface,
       section Carrier pipeline).
     - ``mimetite_tb +test=clip_flag``: the edge sweep places the last clamp by the sample
       register's edge ``B+7``.
   * - C7
     - The register table cell and the patch's comments joined facts with colons and semicolons.
     - low
     - Plain sentences in the table, and short labels that begin with a verb in the patch.
     - Not a test item.

The review also found correct, by simulation of the patched RTL, the clamp test against
``floor((s + r) / 2^sh)`` for every sum from -12,288 to 12,285 at every shift (45,050 clamps, none at
exactly 2047 or -2048), the port of each combiner phase, the clamp taking precedence over a clearing
write at one edge, reads returning the flag from before their edge, and bit 2 of every other register
unchanged from Release 1.1. It drove the register bus directly rather than through the ring, used unity
gains in the top, and proved nothing formally.

From Release 2.0 the clip flags are registers of the base RTL, and the flow's scan swap and stitch
put them on the top's ``clk`` chains like every other flop, so C5's fix holds for Release 1.2 alone.
The scan shift simulation (``make scan-shift``) and the floorplan and scan check now cover the flags
as scan flops. ``make scan-shift-mimetite_clip_flag`` exists only at the commits of Releases 1.2 and
1.3.


Release 2.0 change review
=========================

Release 2.0 recovers area at the same function. Its one change of the partition's architecture that
was worth a study is a schedule of the multiply-accumulate array that forms only the products that a
sweep can use (specification, section Release 2.0: area recovery). That analysis was reviewed before
any RTL by a reviewer who had no part in it and got only the requirements, the architecture plan and
the changed sections of the specification. The review worked cases edge by edge (a ring write to a
coefficient in mid-sweep, ``rst_n`` in mid-sweep, reference gaps and both reference parities, a
change of ``align_delay``, ``MEMORY_DEPTH`` 3, the first sample after reset) and enumerated sample
sequences and sweep phases with small scripts. It confirmed the decision to keep the array's
schedule and showed seven faults in the argument, G1 to G7. No RTL was changed, so each fix is in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The draft let a product of coefficient k for a slot at edge ``E`` be formed from ``E`` until
       k's next write. At depth 2 with a sweep at 0 and a slot A at -2, k5's product would be formed at
       +3, so ``out_data`` would slip from +5 to +10 (carrier latency 30 against 26), and a slot B at -3
       would reach ``y_hat`` after the reference at +5 that pairs with it.
     - medium
     - A product is formed from k's last write at or before ``E``, once its basis term is in the tap
       line, until ``E``. The older tap's products can be formed a sample period ahead for four of six
       coefficients.
     - Specification text only, as the schedule is not built. The release keeps the array, whose
       latencies the top testbench's ``workload`` run and ``tests/lms_latency`` measure.
   * - G2
     - The draft's burst (samples at -16, -14, -12 and -8, sweep at 0) needed six lanes. Counted
       again, at most five slots are in flight, and an earliest-deadline-first schedule meets every
       deadline on five lanes in 93,750 enumerated cases for each coefficient order, with no copy of
       old coefficient values.
     - medium
     - The specification states that five lanes suffice at depth 2 with products formed ahead, and
       that this needs the newest basis term one edge before ``E``.
     - The reviewer's enumeration. Not built, so no simulation covers it.
   * - G3
     - The draft gave depth 3 6.5 products a cycle. The sweep period of nine edges is odd, so sweeps
       alternate between two estimates and one: 6.0 a cycle in steady traffic, while bursts need seven
       lanes with the specified coefficient order.
     - low
     - 6.0 in steady traffic and seven lanes from bursts.
     - Specification text only.
   * - G4
     - The draft's cost left out the partial sums of slot A, of which up to two are open at once when
       a slot spreads over several cycles. With them, the claimed gain of about 14,000 um2 all but
       disappears.
     - low
     - Added to the cost. The decision stands with a wider margin.
     - Specification text only.
   * - G5
     - Slot B comes at ``t + 9``, or at ``t + 10`` when the next sample follows at ``t + 3``. At a
       spacing of two, a reference at ``t + 14`` pairs with sample ``t``; at a spacing of three
       ``y_hat`` loads at ``t + 15``, so the same reference pairs with the sample before. The lag in
       samples is not fixed.
     - low
     - The specification gives the pairing in edges: a reference sampled at ``T`` pairs with the
       estimate in ``y_hat`` at ``T``. The model and the RTL already pair this way.
     - ``amp_model_tb +test=gaps`` (bursts and gaps of samples) and ``+test=align`` (pairing at
       ``align_delay`` 0 and 255), which compare every output and coefficient read with the model.
   * - G6
     - With ``align_delay`` changed from 10 to 4 between samples n and n+1, the aligned taps become
       (n-3, n-10), both from the current run, so the set is trainable although its older tap should
       be n-4. One sweep applies a wrong step.
     - low
     - None in Release 2.0. The trainable rule is the run count alone in the specified model, which
       the release keeps unchanged, and the next sweeps correct the step. The README lists it.
     - ``amp_model_tb +test=align_reset`` lowers ``align_delay`` in traffic with the LMS on and matches
       the model, which applies the same rule.
   * - G7
     - The architecture plan gives 32,086 partition cells at depth 2 and the specification 32,012.
       5,560,000 um2 is not exactly 10% below 6,175,180 um2 (that is 5,557,662 um2).
     - low
     - The specification says "about 10%" and gives the goal as stated. The cell counts come from two
       different first syntheses, and the specification keeps its own run P1.
     - Not a test item.
