======================
Mimetite-IMD interface
======================

Mimetite-IMD is seen at the pins of its top level ``mimetite``, and each amplifier-model partition
``amp_model`` at its own pins. Carriers enter on ``car_data``, each port's model output leaves on
``out_data``, reference samples for the LMS fit enter on ``ref_data``, and the settings are written
and read over an 8-bit configuration ring on a separate clock. This document gives the rules that a
testbench needs at either level.

Edges are rising edges of ``clk`` unless the text names ``ring_clk``. A pin "sampled at edge X" has
the value that it holds just before X. A register "held after X" has the value that it takes at X
and keeps until the next edge. ``floor(v / 2^n)`` is an arithmetic right shift, so it rounds toward
minus infinity. ``sat12`` clamps to [-2048, 2047] and ``sat16`` to [-32768, 32767]. Every rule on a
complex value applies to I and Q alike unless it is written per component.


Ports
=====

Top level ``mimetite``. Port ``p`` (0 to 3) uses bits ``[24p+23:24p]`` of ``ref_data`` and
``out_data`` and bit ``p`` of ``ref_valid`` and ``out_valid``. External delays are those of mode
``func``. In mode ``shift`` every data, ring and scan port has an external delay of 20 ns. Each input
is driven by an ``sg13g2_buf_4`` and each output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - External delay
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     -
     - sample clock, 7.518 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     -
     - ring clock, 40 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     -
     - reset of the ``clk`` domains of all levels, active low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - north
     -
     - reset of the ring domains of all levels, active low
   * - ``car_data``
     - in
     - 144
     - ``clk``
     - west
     - input 3.4 ns
     - six lanes, lane ``l`` in ``[24l+23:24l]``
   * - ``car_valid``
     - in
     - 1
     - ``clk``
     - west
     - input 3.4 ns
     - a beat is present
   * - ``ref_data``
     - in
     - 96
     - ``clk``
     - south
     - input 4.1 ns
     - reference sample of each port
   * - ``ref_valid``
     - in
     - 4
     - ``clk``
     - south
     - input 4.1 ns
     - a reference sample is present
   * - ``out_data``
     - out
     - 96
     - ``clk``
     - east
     - output 3.0 ns
     - model output of each port
   * - ``out_valid``
     - out
     - 4
     - ``clk``
     - east
     - output 3.0 ns
     - a model output is present
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - north
     - input 20 ns
     - ring bytes into the head node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - north
     - output 20 ns
     - ring bytes from the tail register
   * - ``scan_en``
     - in
     - 1
     - constant in each mode
     - north
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - constant in each mode
     - north
     -
     - selects the raw resets in place of the synchronized ones
   * - ``scan_in``
     - in
     - 9
     - mode ``shift``
     - north
     - input 3.6 ns (chains 0 to 7), 20 ns (chain 8)
     - scan chain inputs (see the specification, section Scan)
   * - ``scan_out``
     - out
     - 9
     - mode ``shift``
     - north
     - output 3.6 ns (chains 0 to 7), 20 ns (chain 8)
     - chain outputs

Partition ``amp_model``. The top drives the raw ``rst_n`` and ``ring_rst_n`` to each partition. The
partition's port budgets are given in the specification, section Partition port budgets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 1 each
     -
     - as at the top
   * - ``in_data``, ``in_valid``
     - in
     - 24, 1
     - ``clk``
     - the port's combined sample
   * - ``ref_data``, ``ref_valid``
     - in
     - 24, 1
     - ``clk``
     - the port's reference sample
   * - ``out_data``, ``out_valid``
     - out
     - 24, 1
     - ``clk``
     - the model output
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - ring bytes to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - constant in each mode
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - mode ``shift``
     - scan chains (see the specification, section Scan)

Every partition data input and output is registered at the boundary. An output holds its last value
while its valid is low, and after reset the data outputs are 0 and the valids low. In the RTL
``scan_out`` is tied to 0 and ``scan_in`` is not read, because the chains are stitched in the layout
(see the specification, section Scan).

``in_valid`` of a partition is never high at two consecutive edges, because the top gives each port
at most one sample every two edges. A partition testbench must keep to that rule too.


Number formats
==============

A complex sample is 24 bits, with I in ``[23:12]`` and Q in ``[11:0]``, each a 12-bit two's
complement integer of value ``int / 2048``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width and type
     - Value
   * - sample component ``x``, basis ``phi``, estimate ``y``
     - 12, signed
     - ``int / 2048``
   * - faded component ``f``
     - 13, signed
     - ``int / 2048``
   * - combiner sum ``s``
     - 15, signed
     - ``int / 2048``
   * - fading gain ``g``
     - 16, unsigned
     - ``g / 32768`` (0x8000 is 1.0)
   * - ``drive_gain``
     - 16, unsigned
     - ``g / 4096`` (0x1000 is 1.0)
   * - ``m2``, ``m4`` (powers of the magnitude)
     - 13 and 14, unsigned (0 to 4096, 0 to 8192)
     - ``int / 2048``
   * - coefficient component ``a``
     - 16, signed
     - ``a / 8192`` (0x2000 is 1.0)
   * - error component ``e``
     - 13, signed
     - ``int / 2048``

Arithmetic rules, per component where not written otherwise:

* Fading: ``f = floor((x * g + 2^14) / 2^15)``. A gain of 32768 gives ``f = x`` exactly.
* Combining, with shift ``sh`` (0 to 3): ``s = f_a + f_b + f_c`` and
  ``y = sat12(floor((s + r) / 2^sh))``, where ``r = 2^(sh-1)`` for ``sh > 0`` and ``r = 0`` for
  ``sh = 0``.
* Drive scaling: ``xd = sat12(floor((x * drive_gain + 2^11) / 2^12))``.
* Magnitudes: ``m2 = floor((xdI^2 + xdQ^2 + 2^10) / 2^11)`` and ``m4 = floor((m2 * m2 + 2^10) / 2^11)``.
* Basis: ``phi0 = xd``, ``phi1 = sat12(floor((xd * m2 + 2^10) / 2^11))``,
  ``phi2 = sat12(floor((xd * m4 + 2^10) / 2^11))``.
* Estimate: ``accI = sum(aI * pI - aQ * pQ)`` and ``accQ = sum(aI * pQ + aQ * pI)`` over all
  coefficients, exact, then ``y = sat12(floor((acc + 2^12) / 2^13))``.
* Error: ``e = d - y_hat``, exact in 13 bits.
* Product with the conjugated basis: ``PI = eI * pI + eQ * pQ`` and ``PQ = eQ * pI - eI * pQ``.
* Step, with ``mu = mu_shift`` (0 to 15): ``delta = floor((P + 2^(8+mu)) / 2^(9+mu))`` and
  ``a = sat16(a + delta)``.


Carrier path
============

Ingest
------

A beat is an edge, from edge R on (see Resets), at which ``car_valid`` is sampled high. Its phase is
1 if the previous edge took a phase-0 beat, and 0 otherwise. So the first beat after an idle edge or
after reset is phase 0, and one idle edge re-aligns the phases. Lane ``l`` of a phase-0 beat is
carrier ``l``, and lane ``l`` of a phase-1 beat is carrier ``l+6``. A phase-0 beat and the phase-1
beat after it form a pair.

Delay
-----

Number the samples of carrier ``c`` written since ``rst_n`` as ``n = 0, 1, 2, ...``. Each pair loads
the active delay of all twelve carriers from the delay registers when its phase-0 beat is written (at
``B+1`` below), and both beats of the pair use those values. With ``d`` the delay active for sample
``n``, the delay line gives ``x_c(n - d)`` if ``n - d >= 0``, and 0 otherwise. A delay of 127 reads
the oldest sample held. When the delay of a carrier changes from ``d1`` to ``d2`` at sample ``n``,
output ``n - 1`` is ``x(n - 1 - d1)`` and output ``n`` is ``x(n - d2)``, so a decrease skips
``d1 - d2`` samples and an increase repeats ``d2 - d1`` samples.

Fading
------

Table ``t`` (0 to 2) serves lanes ``2t`` and ``2t+1``. A table word holds four gains: bits
``[15:0]`` for carrier ``2t``, ``[31:16]`` for ``2t+1``, ``[47:32]`` for ``2t+6`` and ``[63:48]``
for ``2t+7``. Gain index ``g`` (0 to 3) of a ring address selects bits ``[16g+15:16g]``.

While ``fade_enable[t]`` is 0, every gain of table ``t`` is 32768, so ``f = x``, and its pair and
step counters are held at 0. While it is 1, pairs are numbered ``q = 0, 1, 2, ...`` in the order in
which their phase-0 beats are written, and pair ``q`` uses step ``s(q) = floor(q / L) mod 256``,
where ``L`` is ``step_length``. The table keeps a step number and a count of the pairs taken in the
step, both 0 at the enable. A pair reads the table at the step number when the count is 0, the first
pair after the enable always and later pairs only while ``L > 0``. After each pair, with ``L`` as it
is then, the count returns to 0 and the step number advances by one if the count plus one is at
least ``L > 0``. Otherwise the count increases by one, or returns to 0 while ``L = 0``. For a
constant ``L`` this gives ``s(q)``, and ``L = 0`` from the enable keeps step 0 for ever. A 0 written
later keeps the step reached.

The table is read only when a pair starts a step, as above. For a pair whose phase-0 beat is taken
at edge ``Bq``, the read is latched at ``Bq+1``, captured at ``Bq+2``, and the gain register loads at
``Bq+3``. Both beats of that pair and every later pair of the step use that gain register. A ring
write to a word therefore reaches the gains only the next time its step is read.

Combining and output
--------------------

Port ``p`` sums carriers ``3p``, ``3p+1`` and ``3p+2``. Ports 0 and 1 take phase-0 beats (lanes 0 to
2 and 3 to 5), and ports 2 and 3 take phase-1 beats (the same lanes). The shift of port ``p`` is
register 0x0018+p. The combined sample goes to the port's partition, and the partition's output
appears on ``out_data`` with ``out_valid`` high for one cycle per sample. While ``out_valid`` is low,
``out_data`` holds its last value.

Clip flags
----------

From Release 1.2, bit 2 of ``shift[p]`` (address 0x0018 + p) is the clip flag of port ``p``. A
component clamps when ``floor((s + r) / 2^sh)`` (see Number formats) lies outside -2048 to 2047, so
that ``sat12`` gives 2047 or -2048 instead of it. The combiner's sample register loads the result of
a beat at edge ``B+7`` (see Carrier pipeline). At every edge of ``clk``, in this order:

1. If the sample register loads, at this edge, a valid combined sample of port ``p`` in which the I
   component, the Q component or both clamp, at either limit, the flag is 1 after the edge.
2. Otherwise, if a ring write to ``shift[p]`` with data bit 2 at 1 is applied at this edge, the flag
   is 0 after the edge.
3. Otherwise the flag keeps its value.

A clamp and a clearing write at the same edge therefore leave the flag at 1. A write with data bit 2
at 0 leaves the flag as it is, and either write loads bits 1:0 as before. ``rst_n`` clears the flag.
A read of ``shift[p]`` applied at edge ``R`` returns, in bit 2, the flag as it stood after edge
``R-1``, beside the shift in bits 1:0. Edges at which no beat's sample is loaded set nothing. A
carrier whose delay line is still filling adds 0 to its port's sum (see Delay), and that sum is
flagged like any other if it clamps.

A shift written at edge ``W`` applies to the sums formed from edge ``W+1`` on. The port's sample that
is loaded at ``W`` or ``W+1`` was summed with the old shift, and can still set the flag. To change the shift and start a fresh flag, write the new shift first, and clear the flag
with a second write. A read, change and write back of ``shift[p]`` must write bit 2 as 0, or it clears
a flag that it has just read as 1.

The flag is one bit, so it tells whether a clamp happened, not how many. A clamp that lands between
the edge of a read and the edge of the clearing write that follows it is cleared unseen. The edge at
which a ring command is applied lies between the command's start and its applied status (see Where
requests meet), and two commands are applied some tens of ``clk`` cycles apart. To learn whether a
port clamped over an interval, stop the carriers, clear the flag, start the carriers, stop them after
the interval, and read the flag.

Carrier pipeline
----------------

``B`` is the edge at which a beat is sampled from ``car_data``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register stage
   * - ``B``
     - pin register (data, valid, phase)
   * - ``B+1``
     - delay-line write at the carrier's write pointer (half 0 for phase 0, half 1 for phase 1), write
       pointer and fill count of the carrier advance, active delays load on a phase-0 beat
   * - ``B+2``
     - delay-line read of the carrier written at ``B+1``
   * - ``B+3``
     - read data captured, forced to 0 if the sample does not exist
   * - ``B+4``, ``B+5``
     - fading multiply
   * - ``B+6``
     - combiner sum, with the rounding constant
   * - ``B+7``
     - combiner shift and ``sat12``, the first transport stage, and the clip flags (see Clip flags)
   * - ``B+8``
     - transport, drives the partition's ``in_data`` and ``in_valid``
   * - ``B+9`` to ``B+22``
     - partition, ``E = B+9`` (see Partition pipeline)
   * - ``B+23``
     - hub register
   * - ``B+24``
     - ``out_data`` and ``out_valid`` port register

So the result of a beat is on ``out_data`` from edge ``B+24``, 25 cycles after the cycle in which the
beat was on ``car_data``. A phase-0 beat gives ports 0 and 1, and the phase-1 beat one edge later
gives ports 2 and 3. With a delay ``d``, the output carries the sample that arrived ``d`` samples
earlier (``2d`` cycles in steady traffic).

References at the top
---------------------

``ref_data`` and ``ref_valid`` of port ``p`` are sampled by a pin register at edge ``F``, pass a hub
register at ``F+1``, and are sampled by partition ``p`` at ``F+2``.


Amplifier model
===============

Coefficient ``k = o * MEMORY_DEPTH + t`` multiplies basis order ``o`` (0 for ``x``, 1 for
``x|x|^2``, 2 for ``x|x|^4``) of tap ``t`` (0 is the newest sample). The model output for sample
``n`` is the estimate ``sum_k a_k * phi_o(n - t)``, where ``phi_o(n - t)`` is the basis of sample
``n - t``, computed and rounded as in Number formats. The forward taps and the aligned taps start at
zero after ``rst_n``, shift once per sample of their slot, and are not cleared by gaps in traffic.
After ``rst_n`` the coefficients are ``a_0 = 1.0`` and all others 0, and ``drive_gain`` is 1.0, so
the model passes its input unchanged.

Partition pipeline
------------------

``E`` is the edge at which ``in_data`` and ``in_valid`` are sampled into the boundary register. Each
sample passes the shared pipeline twice, as slot A (the forward sample) and as slot B (the aligned
sample). ``T`` is the edge at which a slot enters stage 1, the drive scaling register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``E``
     - input boundary register
   * - ``E+1``
     - slot A enters stage 1 (``T = E+1``), and the raw sample is written to the alignment SRAM at its
       write pointer, which then advances, and the fill count (saturating at 256) counts it
   * - ``E+2``
     - alignment SRAM read at word ``(write pointer of the write - align_delay) mod 256``
   * - ``E+3``
     - read data captured, forced to 0 if ``align_delay >= fill count`` (counted after the write),
       giving ``x_al(n) = x(n - align_delay)``
   * - ``E+4``
     - slot B enters stage 1 (``T = E+4``), or at ``E+5`` if a slot A enters at ``E+4``
   * - ``T+4``
     - basis triple ready
   * - ``T+5``
     - the slot's tap line shifts (forward taps for slot A, aligned taps for slot B)
   * - ``T+9``
     - estimate registered, from the coefficients and taps held after ``T+5``
   * - ``T+10``
     - slot B: ``y_hat`` register loads
   * - ``E+13`` (``T+12`` of slot A)
     - ``out_data`` and ``out_valid`` boundary register

So the partition's output for the sample taken at ``E`` leaves its boundary register at ``E+13``, 14
register stages after entry, and it uses the coefficients held after ``E+6``.

LMS
---

Run count. The run count ``r`` (9 bits, saturating) is cleared by ``rst_n``. At an edge at which
``in_valid`` was sampled low at both of the two edges before it, ``r`` is cleared, and at an edge
that takes a sample ``r`` increases by 1. When both apply at one edge, ``r`` becomes 1. So a run is
a stretch of samples exactly two edges apart, and ``r`` counts the samples of the current run, the
newest included.

Pairing. ``K = 7``. In steady traffic, ``y_hat`` held after an edge ``E0`` is the estimate for
aligned sample ``j = n - 7``, where ``n`` is the newest sample taken at or before ``E0``. Its taps
are ``phi(x_al(j))`` down to ``phi(x_al(j - MEMORY_DEPTH + 1))``. A reference therefore pairs with
the model input that was written ``align_delay + 7`` samples before the newest one.

Capture. When ``ref_valid`` is sampled high at edge ``E0``, the partition stores at ``E0+1`` the set
of the reference ``d``, ``y_hat`` as held after ``E0``, the aligned basis taps that produced that
``y_hat``, and the flag ``trainable``. The set is trainable if ``r`` as held after ``E0`` is at least
``align_delay + 7 + MEMORY_DEPTH``, which is when all taps come from the current run. An
untrainable set gives a zero step.

Sweeps. Sweep ``i`` starts at edge ``T_i = R + 3 * MEMORY_DEPTH * i``, where R is the partition's
first active edge (see Resets), and sweeps run without pause whatever the traffic. Sweep ``i`` uses
the set of the reference sampled at ``T_i`` if there is one, else the set of the reference sampled at
``T_i - 1``, else none, which gives a zero step. Older references are discarded. The sweep writes
coefficient ``k`` at edge ``T_i + 5 + k``, with ``delta`` computed from the set's ``e = d - y_hat``
and ``phi_k``, the basis of order ``o`` at aligned tap ``t``. Each coefficient is read, stepped and
written at that one edge.

Enable. While ``lms_enable`` is 0, sweeps write nothing, so the coefficients are frozen, and the
sweeps keep their phase.


Configuration ring
==================

Packet
------

A packet is exactly 8 bytes with valid high on all 8, and packets may follow back to back.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: ``[7:6]`` opcode, ``[5]`` executed, ``[4:0]`` hop count
   * - 1, 2
     - address ``[15:8]``, ``[7:0]``
   * - 3 to 6
     - data ``[31:24]`` down to ``[7:0]``
   * - 7
     - status

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Meaning
   * - 00
     - no-op
     - passes all nodes unchanged
   * - 01
     - write
     - write the data to the address of the target node
   * - 10
     - read
     - read the address of the target node
   * - 11
     - fetch
     - return the result of the target node's last write or read

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0x00
     - none
     - no write or read since the ring reset
   * - 0x01
     - pending
     - the command has started and its result is not ready
   * - 0x02
     - applied
     - the command was executed
   * - 0x03
     - refused
     - the address is not mapped, or the node's ``clk`` domain was in reset
   * - 0x04
     - busy
     - the node's last command is still pending, and this one was dropped

Send 0x00 in the status byte. Nodes overwrite it only in the packets that they execute.

Ring order and nodes
--------------------

The ring runs from the ``ring_in`` pins through the head node (hop 0, the top's registers),
``u_amp0`` (hop 1), ``u_amp1`` (hop 2), ``u_amp2`` (hop 3), ``u_amp3`` (hop 4) and the tail register
to the ``ring_out`` pins. Each node and the tail is one register stage, so a byte taken at ``ring_in``
at one ``ring_clk`` edge is on ``ring_out`` six cycles later.

A node passes a no-op, or a packet with executed set, unchanged. For any other packet, a node that
sees hop count 0 is the target. It sets executed and keeps hop 0. Any other node decrements the hop
count. A packet whose hop count is 5 or more leaves the ring with executed clear and its hop count
reduced by 5.

The target of a write or read forwards the address and data bytes unchanged and takes them in. At the
status byte it replaces the status with:

* busy, if its last command is still pending
* refused, if its ``clk`` domain is in reset as seen from the ring side
* pending otherwise, and the command starts

A busy or refused command does nothing, and the node's stored result stays as it was.

The target of a fetch reports the status held when the fetch's header byte passes the node (none,
pending, applied or refused) in byte 7. While that status is none or pending, bytes 1 to 6 are 0.
Once a result exists, bytes 1 and 2 hold the command's address and bytes 3 to 6 its data, which is
the read data for an applied read. For a write, and for any refused command, the data is the
command's own data bytes as they were sent, without the register's width mask. A fetch is never
busy.

Timing of a result. With the ``clk`` domain running and no other request at the register, a
command's result leaves pending 6 or 7 ``ring_clk`` cycles after the edge at which the node took its
status byte. A coefficient access waits up to ``3 * MEMORY_DEPTH - 1`` ``clk`` cycles for its slot
(see Where requests meet), and a table access one ``clk`` cycle behind a step read, which can delay
the result by one or two cycles. Every result leaves pending within 12 cycles. So a fetch that
follows its command with at most 5 idle cycles between them returns pending, and one whose header
reaches the node more than 12 cycles after the status byte returns applied or refused. Poll with
fetches until the status is no longer pending.

Framing
-------

A node takes a packet start at a valid byte whose previous cycle had valid low, or at the byte after
a complete 8-byte packet while valid stays high. A low valid inside a packet abandons it. Nothing is
executed, and the bytes already forwarded stay as they were forwarded. The header of an abandoned
packet was processed as usual when it passed, so its hop count was decremented, or its executed bit
set at the target, even though nothing executes.

A valid byte sampled before R counts as valid for framing, so a packet whose first byte comes before
R is dropped whole, with the packets that follow it until valid has been low for one cycle.

After a ring reset a node is unframed. It forwards nothing (its valid output stays low) until it has
seen its ``ring_in_valid`` low for one cycle. Cycles during the reset count, so a source that holds
valid low during the reset can send its first packet at the ring's first active edge. A source that
streams across a ring reset loses everything until it leaves one idle cycle.


Registers
=========

Every address that is not listed is refused. Bits above a register's width are ignored on a write and
read as 0. All registers listed can be read and written.

Top, hop 0:

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Width
     - Reset
     - Meaning
   * - 0x0000 + c, c = 0 to 11
     - ``delay[c]``
     - 7
     - 0
     - delay of carrier ``c``, in samples
   * - 0x0010 + t, t = 0 to 2
     - ``step_length[t]``
     - 16
     - 0
     - pairs per step of table ``t`` (0: step 0 for ever)
   * - 0x0014
     - ``fade_enable``
     - 3
     - 0
     - bit ``t`` enables table ``t``
   * - 0x0018 + p, p = 0 to 3
     - ``shift[p]``
     - 3
     - 2 (bit 2: 0)
     - Bits 1:0 hold the combiner shift of port ``p``. Bit 2 is the clip flag of port ``p`` from
       Release 1.2. It reads 1 once the port's combiner has clamped since the flag was last cleared,
       and a write with bit 2 at 1 clears it (see Clip flags).
   * - 0x1000 + t * 0x400 + s * 4 + g, t = 0 to 2, s = 0 to 255, g = 0 to 3
     - fading gain
     - 16 (``data[15:0]``)
     - not specified
     - gain ``g`` of step ``s`` of table ``t``

Partition, hop 1 to 4:

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Width
     - Reset
     - Meaning
   * - 0x0000
     - ``lms_enable``
     - 1
     - 0
     - 1 lets the sweeps write coefficients
   * - 0x0001
     - ``mu_shift``
     - 4
     - 8
     - step size ``2^-mu_shift``
   * - 0x0002
     - ``align_delay``
     - 8
     - 0
     - alignment delay, in samples
   * - 0x0003
     - ``drive_gain``
     - 16
     - 0x1000
     - drive scaling, unsigned, 0x1000 is 1.0
   * - 0x0100 + k, k = 0 to ``3 * MEMORY_DEPTH - 1``
     - coefficient ``k``
     - 32
     - k = 0: 0x2000_0000, others 0
     - ``data[31:16]`` real (I), ``data[15:0]`` imaginary (Q)


Resets
======

First active edge
-----------------

Both resets are asserted asynchronously and released through two synchronizer flops in each level.
With the raw reset released between two edges of its domain's clock, the synchronized reset rises at
the second edge after the release, and the domain's registers first load at the third. That edge is
called R. R is the first edge at which the domain accepts a transfer. A beat, reference, partition
input sample or ring byte sampled before R is ignored. With ``test_mode`` high the synchronizers are
bypassed and the raw resets act directly.

Every level has its own synchronizers. All five levels share one R when the release reaches every
level's synchronizers between the same two clock edges. The timing constraints bound the raw reset
path within each level to one ``clk`` period (7.518 ns) but not the difference between the levels,
so a release close to a ``clk`` edge can give a partition an R one or two edges apart from the top's.
For ``ring_rst_n`` the levels' R can differ by one ``ring_clk`` edge at most. The data path does not
notice, because the first sample reaches a partition nine edges after the top's R, but that
partition's sweeps then start that many edges apart. The margin from a clock edge that a release
needs to reach all levels at one edge will come from flat timing.

``rst_n`` alone
---------------

* All ``clk``-domain registers of the top and the partitions take their reset values, including
  the register maps above, and the pipelines are emptied. ``out_valid`` is low and ``out_data`` is 0.
* Fill counts, write pointers, pair and step counters, taps and run counts return to 0, the ingest
  phase restarts at phase 0, and the sweeps restart from the new R. Delay-line and alignment SRAM
  words written before the reset read as zero until they are written again.
* The fading tables' contents are not specified after ``rst_n``. Because ``fade_enable`` returns to
  0, the gains are unity until you enable a table. Reload each table that you enable.
* The ring keeps running. A write or read whose status byte reaches any node while the ``clk``
  domains are in reset is refused, in its own packet or, in the first three ``ring_clk`` periods
  plus two ``clk`` periods after ``rst_n`` falls at the pin, as pending followed by refused. A
  command that was pending when ``rst_n`` fell ends refused, unless the ring side saw its
  acknowledge before it saw the reset, in which case it ends with its normal result. Either way the
  registers take their reset values.
* A write or read whose status byte reaches a node less than 150.1 ns (four ``clk`` periods plus
  three ``ring_clk`` periods) after ``rst_n`` rises at the pin can be refused, and one that reaches it
  later is not refused for the reset. The raw reset takes up to one ``clk`` period to reach a
  partition's pin and one more to reach its synchronizers, as the constraints bound it within each
  level (see First active edge), so these windows hold from the pin for every level.

``ring_rst_n`` alone
--------------------

* All ring-domain registers take their reset values. ``ring_out_valid`` is low and ``ring_out_data``
  is 0, packets in flight are lost, the nodes are unframed, and all stored results are none.
* A command that was pending is dropped without a result. A write among them takes effect if the
  ``clk`` side had already seen its request, and not otherwise, so repeat it after the reset.
* The ``clk`` domains keep running with their settings unchanged.

Minimum length
--------------

Hold ``rst_n`` and ``ring_rst_n`` each low for at least 240 ns (six ``ring_clk`` periods), alone or
together. The slower clock sets this length, and it also covers more than 31 ``clk`` periods. Four
``ring_clk`` periods would just cover the request in flight (below), with about 7 ns to spare in the
worst synchronizer settling, so two more periods are added as margin.

.. list-table::
   :header-rows: 1

   * - What must be cleared
     - What it needs
     - Time
   * - ``clk``-domain registers, pipelines and synchronizers
     - cleared asynchronously when ``rst_n`` falls
     - none
   * - ring-domain registers and synchronizers
     - cleared asynchronously when ``ring_rst_n`` falls
     - none
   * - the ring side's view of the ``clk`` reset
     - a two-flop ``ring_clk`` synchronizer must take the low level, and a metastable first sample
       can cost one edge
     - 3 ``ring_clk`` periods
   * - a request in flight when ``rst_n`` falls
     - the ring side drops the request at the next edge, before the ``clk`` side leaves reset, so the
       ``clk`` side never executes a command that the ring has reported refused
     - 4 ``ring_clk`` periods, 160 ns, plus 80 ns of margin
   * - an access in flight when ``ring_rst_n`` falls
     - the ``clk`` side takes the request through its synchronizer, finishes the access, raises its
       acknowledge and drops it once it sees the request low, so the ring side's acknowledge
       synchronizer restarts from low
     - up to about 14 ``clk`` periods, 105 ns
   * - both resets together
     - all of the above at once, and neither side holds a request, so either release order is free
     - 240 ns


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - delay-line SRAM
     - port A write and port B read in one cycle
     - They always address different halves (the read is of the carrier written the cycle before),
       so they never meet on a word. With ``d = 127`` the read takes the word that the carrier's
       next write will replace, one pair later.
   * - fading table SRAM
     - step read and ring access in one cycle
     - The step read goes first and the ring access takes the next edge. A ring write to the word of
       the current step reaches the gains the next time that step is read.
   * - alignment SRAM
     - slot A write and slot B read
     - A sample is written at ``E+1`` and read at ``E+2``, and samples are at least two edges apart,
       so the port is never asked twice in one cycle. With ``align_delay = 0`` the read returns the
       sample written the edge before.
   * - shared pipeline stage 1
     - slot A and slot B at one edge
     - Slot A enters, and slot B enters one edge later.
   * - coefficient ``k``
     - ring write and sweep write
     - The register block holds a ring access to coefficient ``k`` until the updater's write edge for
       ``k``, at most ``3 * MEMORY_DEPTH - 1`` edges later. A ring write therefore always lands on
       that edge and wins, and that sweep's update of ``k`` is lost. The next sweep steps the
       written value.
   * - coefficient ``k``
     - ring read and sweep write
     - The read is taken at the updater's write edge for ``k`` and returns the value held just before
       that edge, which is the value that the sweep steps.
   * - ``delay[c]``
     - ring write while carriers stream
     - The new value becomes active at the first pair written after the write, between the command's
       start and its applied status. Samples are skipped or repeated as in Delay.
   * - ``align_delay``
     - ring write while samples stream
     - Each alignment read uses the value held at its edge, so the aligned sequence switches from
       ``x(n - a1)`` to ``x(n - a2)`` at one sample. For the next ``6 + MEMORY_DEPTH`` samples, a
       captured set can hold taps read with either value. Write it with ``lms_enable`` at 0 if that
       matters.
   * - ``fade_enable``, ``step_length``
     - ring write while carriers stream
     - The change takes effect at an edge between the command's start and its applied status. An
       enable or a new ``step_length`` acts from the next pair, and a disable can act between the two
       beats of a pair.
   * - ``shift``, ``drive_gain``, ``mu_shift``, ``lms_enable``
     - ring write while samples stream
     - The change takes effect at an edge between the command's start and its applied status, for
       whole samples.
   * - clip flag (bit 2 of ``shift[p]``)
     - a clamp of port ``p`` at the edge at which a write with bit 2 at 1 is applied
     - The flag is 1 after that edge, because the clamp takes precedence over the clear (see Clip
       flags).
   * - clip flag (bit 2 of ``shift[p]``)
     - a write of a new shift, applied at edge ``W``, while port ``p`` clamps
     - The port's sample loaded at ``W`` or ``W+1`` was summed with the old shift and can set the flag,
       so a write that changes the shift and clears the flag can leave it at 1.
   * - ring node
     - a write or read while its last command is pending
     - Busy. The command is dropped and the stored result is kept. A fetch is answered.
   * - ring node
     - a write or read while its ``clk`` domain is in reset
     - Refused in its own packet, and the stored result is kept.
   * - ring node
     - packets to different nodes
     - Independent, and the order is free.
   * - carrier ingest
     - a lost beat, or a source that streams across ``rst_n``
     - The ingest follows its phase rule literally, so the source's carriers ``l+6`` are taken as
       carriers ``l``, with the delay, gain and port of ``l``, and the other way round, until the next
       idle edge.
   * - ring framing
     - a packet passing when ``ring_rst_n`` rises
     - The node stays unframed and forwards nothing until valid has been low for one cycle, so no
       byte of that packet is taken for a header.
   * - fading tables
     - ``rst_n`` at any time
     - Contents are not specified afterwards, even of words that were not being accessed. Gains stay
       unity until fading is enabled, so reload a table before enabling it.
   * - LMS reference
     - references sampled at ``T_i - 1`` and ``T_i``
     - The one at ``T_i`` is used. A reference that no sweep takes is discarded.
