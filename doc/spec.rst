Noise spectrum estimator specification
======================================

The noise spectrum estimator (NSE) sits behind the frequency-domain equalizer (FEQ) of a VDSL2 vectoring
line card and serves eight lines. For every tone it slices each line's received sample to the nearest point
of that tone's QAM constellation, and forms the 36 entries of the outer product of the eight decision errors:
28 cross-line entries e_i conj(e_j) with i < j, and 8 powers \|e_l\|^2. Powers are averaged per tone and line
and checked against bit-loading thresholds, which yields bit-swap proposals. Cross-line entries are summed
over groups of 16 tones, averaged per group and exported to the vectoring coefficient engine.

The block `nse` is built flat on IHP SG13G2 at 125 MHz (8.0 ns) at the slow corner (1.08 V, 125 C). The same
RTL is synthesized on sky130 at 80 MHz as a reference, and both netlists give cycle-identical output traces.
Ports, registers and the outcome of meeting requests are in "Interface of the noise spectrum estimator".
The derivative ``nse2k`` for 2,048 tones is built from the same RTL (section "nse2k, a 2,048-tone
derivative").

Data flow
---------

A vector is accepted at most once per slot of S = ceil(36 / LANES) cycles. LANES is a package parameter from
3 to 6, and the block is built with LANES = 3, so S = 12 and 125 / 12 = 10.42 M vectors/s are accepted,
against the 4.1 M vectors/s that 1,024 tones at 4,000 symbols/s need. LANES was set by a trial at 3, 4 and 5
lanes, whose placed counts all lie far above the 31,000-cell estimate, so the smallest count is the nearest.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Input stage
     - ``nse_input``
     - Handshake, input register, slot sequencer, tone-table read, group tracking
   * - Slicers
     - ``nse_slicer`` (8)
     - Decision and error for b = 1 to 15, error 0 for b = 0
   * - Lanes
     - ``nse_lane`` (LANES)
     - Operand select from the eight errors, complex multiply in two stages
   * - Partial sums
     - ``nse_accum``
     - 28 group sums and the snapshot bank that holds a finished group
   * - Power update
     - ``nse_power``, ``nse_power_port`` (4)
     - One two-line read-modify-write datapath shared by the four power memories, updated powers to the
       monitor
   * - Covariance averager
     - ``nse_cov``
     - One entry a cycle from the snapshot and the covariance memories, export FIFO
   * - Monitor
     - ``nse_monitor``
     - Threshold compare of one line pair a cycle, 16-entry proposal FIFO, drop counter
   * - APB bridge, registers
     - ``nse_apb``, ``nse_regs``
     - APB slave on ``pclk``, request and acknowledge across to ``clk``, register bus
   * - Memory control
     - ``nse_memctl``
     - Clear after reset, test access, fill, per-macro arbitration
   * - Technology wrapper
     - ``nse_sram_512x64``, ``nse_clock_gate``, ``nse_sync``
     - One file set for each kit under rtl/tech/

Number formats
--------------

Samples
~~~~~~~

Each line's sample is a complex number with 14-bit signed real and imaginary parts (feq_data). Constellation
points lie on a fixed grid for every constellation size: each coordinate is an odd multiple of d = 32 LSB.
We write a point as 32 (x, y) with x and y odd integers. The largest coordinate, 191 at b = 15, is then
6,112 LSB, inside the 14-bit range. Since the grid does not depend on b, errors of all sizes share one unit,
the sample LSB, and a 16-tone sum over mixed sizes adds like quantities. The FEQ must scale its output to this
grid, which is the usual arrangement of a decision-directed VDSL2 receiver.

Constellations
~~~~~~~~~~~~~~

The point sets follow the constellation encoder of ITU-T G.993.2 and are listed here in full, in grid units.

.. list-table::
   :header-rows: 1

   * - b
     - Points (x, y)
   * - 0
     - Line unloaded. No decision, the error is 0.
   * - 1
     - (1, 1) and (-1, -1)
   * - 2
     - x, y in {-1, 1}
   * - 3
     - (1, 1), (1, -1), (-1, 1), (-1, -1), (-3, 1), (1, 3), (3, -1), (-1, -3)
   * - even, 4 to 14
     - x, y odd with \|x\|, \|y\| <= 2^(b/2) - 1
   * - odd, 5 to 15
     - x, y odd with \|x\|, \|y\| <= 3 * 2^((b-3)/2) - 1, without the corners where both \|x\| and \|y\| exceed
       M = 2^((b-1)/2)

Slicer
~~~~~~

The slicer's decision is exact and simple to build. For every size but b = 3 it is the nearest point, ties
aside. At b = 3 a sample whose coordinates both round to 3 in magnitude takes the member that the map in
step 4 gives, which is not always the nearest one.

1. Each coordinate r (a 14-bit sample) is rounded to an odd grid value u = 2 floor(r / 64) + 1. In bits, the
   point is r with its low six bits replaced by 100000. A sample exactly between two points rounds up.
2. u is clipped to the constellation's largest coordinate: 1 for b = 1 and 2, 3 for b = 3, 2^(b/2) - 1 for even
   b, and 3 * 2^((b-3)/2) - 1 for odd b from 5.
3. b = 1 decides on the sign of r_re + r_im: (1, 1) if the sum is 0 or more, else (-1, -1).
4. b = 3 maps the eight grid points outside its set to a member: (3, 3) to (1, 3), (-3, 3) to (-3, 1),
   (-3, -3) to (-1, -3), (3, -3) to (3, -1), (3, 1) to (3, -1), (-1, 3) to (1, 3), (-3, -1) to (-3, 1), and
   (1, -3) to (-1, -3). The map turns with the constellation by quarter turns.
5. Odd b from 5: if both \|u_re\| and \|u_im\| exceed M, the coordinate whose sample has the smaller magnitude
   moves to sign(u)(M - 1). On equal magnitudes the imaginary one moves. Magnitudes are of the 14-bit samples,
   so \|-8192\| = 8192.

The error is e = r - 32 u for each part, saturated to the 10-bit range -512 to 511. Inside the constellation
the error lies in -32 to 31; saturation acts only beyond the outer points.

Products and sums
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Format
   * - Cross entry n, 0 to 27
     - e_i conj(e_j) = (a_i a_j + b_i b_j) + j (b_i a_j - a_i b_j), e = a + j b, pairs (i, j) in the order (0,1),
       (0,2) ... (0,7), (1,2) ... (6,7)
     - 2 x 21 bits signed
   * - Power entry 28 + l
     - \|e_l\|^2 = a_l^2 + b_l^2
     - 20 bits unsigned, at most 2^19
   * - Group sum S_n
     - sum of cross entry n over the 16 tones of a group
     - 2 x 25 bits signed
   * - Covariance C_n
     - average of 2^7 S_n
     - 2 x 32 bits signed, 7 fraction bits

The sums cannot overflow: each part of a cross entry is at most 2^19 in magnitude, so 16 of them are at most
2^23 and fit in 25 bits.

Power float
~~~~~~~~~~~

A power is stored as a 16-bit code {E[4:0], M[10:0]}. Its value, in units of u = 2^-22, is M for E = 0 and
(2048 + M) 2^(E-1) for E >= 1. The relative step is 2^-11 from 2^-11 up to the largest value,
4,095 x 2^8 = 1,048,320, so every power of up to 2^19 is held to 2^-12 of its value. Codes are monotonic, so
they compare as unsigned integers. Zero is code 0.

Averaging
---------

Both averages use x <- x + (s - x) 2^-k with a forgetting exponent k set in CONTROL.

Power. For each accepted vector without ``hold`` and each line with b >= 1, s = \|e\|^2 of the line and x is
the value of the stored code. The new value y = x + (s - x) 2^-k_pow is computed exactly (in units of 2^-30,
since k_pow <= 8) and rounded to the nearest code value, with a tie going to the larger value. y always lies
between x and s, so it never leaves the code's range. The stored value stops moving once
\|s - x\| 2^-k_pow is below half a step, which is at most 2^(k_pow - 12) of the value. k_pow is limited to 8,
so the band is at most 1/16 of the value (0.26 dB).

Covariance. For each complete group and each cross entry n, with s = 2^7 S_n and x the stored C_n, each part
becomes C + ((s - C + h) >> k_cov), where h = 2^(k_cov - 1) for k_cov >= 1 and 0 for k_cov = 0, and >> is an
arithmetic shift (rounding down) of the 33-bit difference. The result lies between C and s. With 7 fraction
bits and k_cov <= 7 the band where C stops short of s is under half a sum LSB.

Example. With k_pow = 4 and a cleared power (code 0), a line whose \|e\|^2 is 100 every tone reaches 6.25 after
the first update (exact, E = 14, M = 1,152) and 12.109375 after the second (E = 15, M = 1,052). Near 100 the
step is 1/32, so the value stops moving once \|s - x\| / 16 is below 1/64, and it settles at 99.78125 after
about 100 updates.

Group sums
----------

The input stage follows group sums with an open flag, a complete flag, the group number g and the previous
tone. For each accepted vector with tone t and flags first, hold and eval:

1. A new sum is due when ``first`` is set, when t mod 16 = 0, when no sum is open, or when t / 16 differs from
   g. A sum still open at that point is dropped and counted in GROUP_DROPS. A ``hold`` vector then opens no
   sum. Any other vector opens one for group t / 16 with its products, complete only if t mod 16 = 0.
2. Otherwise the vector continues the open sum. A ``hold`` vector adds nothing and marks the sum incomplete.
   Any other vector adds its products, and marks the sum incomplete unless t is the previous tone plus 1.
3. When an open sum reaches t mod 16 = 15 it closes. A complete sum goes to the snapshot and is averaged and
   exported. An incomplete one is dropped and counted.

One vector can drop two sums, and both are counted: ``first`` at tone 31 while group 1 is open drops the open
sum and then closes its own new, incomplete one.

The order error in STATUS is set when a vector without ``first`` has a tone that is not above the previous
accepted vector's tone. The first vector after a core reset never sets it.

These rules give one export for a group sent twice by a symbol restart, and none for a repeated tone.

* Tones 16 to 23, then a restart with ``first`` at 16 and tones 16 to 31: the first run is dropped and
  counted at the restart, the second exports group 1 once, from its own 16 tones.
* Tones 16 to 31 and then tone 31 again: group 1 exports at the first tone 31. The repeated tone opens an
  incomplete sum that closes at once and is counted. The order error is set.
* A restart at tone 20 in mid-symbol: the open sum is dropped, and the new sum from tone 20 is incomplete and
  dropped at tone 31.

Monitor
-------

The monitor takes each line's updated power code P from the power update. For an ``eval`` vector without
``hold``, a line with b >= 1 proposes one bit less if P > D_b, else one bit more if b < 15 and P < A_b. The
thresholds reset to D_b = 0xFFFF and A_b = 0, so nothing is proposed until software sets them. The fields of a
proposal are in the interface document.

The power update hands the monitor the two codes of one memory a cycle, those of lines 2m and 2m + 1 in the
cycle after stage 2 has registered them, together with the two lines' sizes. Each of the two lines selects
its remove and add thresholds by its size, and the result sets the pair's pending flags at edge R + m + 4
(R is defined in section "Pipeline", and is 13 at three lanes, so the pairs are judged at edges 17 to 20).
The monitor keeps each pair's power fields, sizes and add flags in its bank, and the tone with the first
pair. Pending proposals enter the 16-entry proposal FIFO one a cycle, the lowest line first, so a vector's
proposals leave in ascending line order, from edge R + 5 at the earliest. A proposal that meets a full FIFO
is dropped and counted.

The first pair (memory 0) of an ``eval`` vector without ``hold`` replaces whatever the previous vector left
pending, and those proposals are dropped and counted too. A vector's lines are judged within four cycles and leave within eight, so this can
only happen when the slot is shorter than 8 cycles, which is the case at LANES = 6 alone. ``nse_monitor``
asserts that nothing is left pending at slots of 8 cycles or more, and that a later pair never finds its own
lines still pending.

From release 1.2, SWAP_ENABLE holds one bit a line, and a line whose bit is 0 is judged but its result is
not kept. The bit is read at the pair's judge edge A + R + m + 4 of a vector accepted at edge A, so the
monitor masks the pair's pending flags with it at the edge that sets them. Nothing else of the line changes:
it is sliced, its power is updated and written back, and its covariance entries are unchanged. Proposals
already pending or in the FIFO when a bit is cleared are still sent, since a line can't be pending from an
earlier pair at the edge that judges it. A disabled line takes no FIFO place and is never counted as a drop.
A register write over APB lasts 160 to 180 ns (the interface, section "APB port"), longer than the 12-cycle
slot (96 ns) at three lanes, so a vector is accepted during every write. Its pairs are judged 17 to 20 edges
later, in the transfer's last cycles or after it has ended. The interface document gives the rule that
software relies on.

A line with b = 0 is unloaded. Its error is forced to 0, so an average would decay to zero whatever the real
noise, and an add proposal would rest on noise that was never measured. Such a line is therefore neither
updated nor judged. After a core reset every tone is unloaded until software fills the tone table.

Pipeline
--------

Edges count from the acceptance edge, 0. In slot cycle c = 0 to S - 1, lane k computes entry q = c LANES + k;
lanes with q >= 36 are idle in the slot's last cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Input register loads. The tone table reads word tone / 2 from the port, enabled by the handshake.
   * - 1
     - Tone-table word registered beside the macro.
   * - 2
     - Half select and slicers, error and size registers.
   * - 3 + c
     - Lane operand registers, after the eight-way select.
   * - 4 + c, 5 + c
     - Multiply with pre-adders, product register.
   * - 6 + c
     - Accumulate. At a complete group's last tone, sum plus product goes to the snapshot instead.
   * - R - 1 to R + m + 5
     - Power update of memory m, in the table of the power update below.
   * - 5 + n, 6 + n, 7 + n, 8 + n
     - Covariance entry n of a finished group: C read, C registered, result into the export FIFO, C written.

The first export word is valid after edge 7 and sampled at edge 8, so the latency is 8 cycles against the
specification's 9. The spare cycle is kept for the averager, whose stage is close to the period at the slow
corner. The averager issues its reads one a cycle while the export FIFO (8 words) has room for every entry in
flight, counted from its registered fill level, so a stalled engine never loses a word.

Power update
~~~~~~~~~~~~

One datapath of two lines serves the four power memories in turn. Memory m holds lines 2m and 2m + 1, and the
datapath computes the update of section "Averaging" exactly as release 1.0 did, so every code it writes is
bit-identical to release 1.0's. A lane registers line l's power at edge 5 + floor((28 + l) / LANES). R, the
read edge of memory 0, is the smallest edge at which the powers of lines 2m and 2m + 1 are registered by edge
R + m + 1 for every m. Memory m then goes through these steps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - R - 1
     - The vector's side information (tone, sizes, hold and eval flags, k_pow) loads into the bank of its
       parity, once for all four memories.
   * - R + m
     - The macro of memory m samples the read of word tone / 2.
   * - R + m + 1
     - The word is registered in the port's read register, beside the macro.
   * - R + m + 2
     - Stage 1 selects memory m's word, the tone's half of it and the powers of lines 2m and 2m + 1, and
       registers both exact sums in the two sum registers.
   * - R + m + 3
     - Stage 2 rounds both sums into the two code registers.
   * - R + m + 4
     - The codes, the word address and the half enter the write register in memory m's port. The monitor
       registers its judgement of the pair.
   * - R + m + 5
     - The macro samples the write of the tone's half.

A vector on hold reads and writes none of the four memories, and a pair whose two lines are both unloaded
leaves its memory alone.

At three lanes the powers are registered at edge 14 (lines 0 and 1), 15 (lines 2 to 4) and 16 (lines 5 to
7), so R = 13. The memories read at edges 13, 14, 15 and 16 and write at 18, 19, 20 and 21, and the next
vector reads memory 0 at edge 25.

.. list-table::
   :header-rows: 1

   * - LANES
     - Slot S
     - R
     - Reads
     - Writes
   * - 3
     - 12
     - 13
     - 13 to 16
     - 18 to 21
   * - 4
     - 9
     - 11
     - 11 to 14
     - 16 to 19
   * - 5
     - 8
     - 9
     - 9 to 12
     - 14 to 17
   * - 6
     - 6
     - 8
     - 8 to 11
     - 13 to 16

Each memory's window, from its read to its write-back, spans six edges, and a slot is at least 6 cycles at
every LANES from 3 to 6. The next vector's read of the same memory therefore comes after the write-back, and
a repeated tone needs no forwarding. Only one memory is at each step in any cycle, so the steps share one set
of selects. A further register stage would stretch the window to seven edges, longer than the slot at six
lanes. The sum and code registers load through clock gates that follow the schedule. The RTL asserts that a
lane's power is not overwritten before its stage 1, that each read comes after the write-back of the word
before, and that each write goes to the word that was read.

A vector's steps run from edge R - 1 to R + 8, longer than a slot at five and six lanes. At six lanes, with
vector A accepted at edge 0 and vector B at edge 6, memory 1 writes A's word at edge 14 while memory 0 reads
B's. The side information is therefore kept in two banks, which alternate vectors load at edge R - 1. A
parity bit travels with each vector on the slot timer, and every step and the monitor's judgement use their
own vector's bank. The write register in each port holds the word address and half that it writes, and the
port also keeps the address of the word in flight, from its read to its write-back, for the memory control.

The write register beside each macro keeps the shared datapath register to register at both ends, from a
read register to the sum registers and from the code registers to the four write registers. The datapath
uses a memory's macro only at its read and write edges (R + m and R + m + 5), and the memory control sees the
memory busy at those two edges alone.

Memories
--------

All nine memories are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind ``nse_sram_512x64``, whose pins are clock,
enable, write, address[8:0], write data[63:0], read data[63:0] and a write enable for each 32-bit half. A read
at an edge gives its word after that edge, held until the next read, and a write leaves the read data as it
was. The BIST inputs are tied inactive and A_DLY is tied high. On sky130 each wrapper holds two
``sky130_sram_2kbyte_1rw1r_32x512_8``, one for each half, using only the read-write port.

On IHP the wrapper drives A_WEN and A_REN only together with A_MEN. A write raises A_MEN and A_WEN, a read
raises A_MEN and A_REN, and an idle macro sees all three low. The macro's Liberty charges clock energy at
every edge where either select is high, even with A_MEN low, and release 1.2 drove A_REN from the inverted
write select, so its idle macros paid it. The accesses are the same as before, and the sky130 wrapper is
unchanged.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Address
     - Word
   * - Tone table
     - ``u_mem_tone``
     - tone / 2
     - 4 bits a line, even tone in bits 31 to 0, odd tone in bits 63 to 32
   * - Power
     - ``u_mem_power_0`` to ``_3``, memory m for lines 2m and 2m + 1
     - tone / 2
     - 16 bits a line, even tone in bits 31 to 0, odd tone in bits 63 to 32
   * - Covariance
     - ``u_mem_cov_0`` to ``_3``, memory m for entries n mod 4 = m
     - group x 8 + n / 4, 448 words used
     - real in bits 31 to 0, imaginary in bits 63 to 32

Each power memory is read once and written once a slot, at edges R + m and R + m + 5 (section "Pipeline"),
with only the half of the accepted tone written. After each core reset the memory control writes zero to every
word of all nine memories in 512 cycles, with ``feq_ready`` low. Test access goes through an indirect window
(select, address, 64-bit data, command), because the APB window spans 4 KB. It takes a cycle that the datapath
leaves free on that macro. For the tone table it holds ``feq_ready`` low for up to two cycles and uses the
first, because its request to the input stage is a register that still holds ``feq_ready`` low in the cycle
after the access. Every test access waits for the memory clear to end.

A power memory is busy for the datapath only at its read and write edges, so under a steady stream at six
lanes four edges of every six are still free for test access. A test access to the word whose
read-modify-write is in flight, from the update's read to its write-back, waits until the write-back has
landed. A test write to that word therefore comes last, and a test read returns the updated word. At six
lanes the window fills the slot, and a steady stream of one tone reads the word again at the edge after each
write-back, so the word would never be free. The memory control therefore raises a request when an access
finds its word in flight, and the input stage then holds ``feq_ready`` low until the access has been
granted. The vectors already accepted finish, and the cycle after the last write-back is free (the
interface gives the bound, section "When requests meet"). The request is built only for a memory whose
window is as long as the slot, so at three to five lanes the block has no such logic. Test
accesses to other words of the same memory may land between the two edges. A test read never takes the
datapath's read edge, so the word that stage 1 takes from the read register is always the datapath's. On the
covariance memories a test access waits while the averager works on a group, until the group's last entry
is written back, so there too a test write is never lost and comes last.

The SRAM's clock-to-output is about 6.6 ns at the slow corner. Every read word therefore goes straight into a
register placed within 100 um of the macro pins, with no logic in between. Input hold at the macros is 0.85 to
1.05 ns at the slow corner, so every macro input needs hold margin in the layout.

Clocks, resets and crossings
----------------------------

``clk`` and ``pclk`` are unrelated. The APB bridge runs on ``pclk`` and the registers and memory control on
``clk``. Each transfer crosses as a four-phase handshake.

1. In the access phase the bridge captures address, write flag and write data, and raises its request level.
   It does so only when the core's busy level, through the bridge's synchronizer, reads low and the core is
   running as seen through another synchronizer. If the core is in reset the transfer ends at once with
   ``apb_pslverr``.
2. The core synchronizes the request in two flip-flops, raises busy, performs the access on its register bus,
   holds the read data and error flag, and raises its acknowledge.
3. The bridge sees the synchronized acknowledge, returns the held read data with ``apb_pready``, and drops its
   request. The core sees the request fall, drops the acknowledge, and drops busy.

Address, write data, write flag, and the core's held read data and error flag cross as qualified data: they
are stable while the level that qualifies them is seen, and the paths are bounded by set_max_delay of 8 ns.
These holding registers have no reset. The bridge loads its words when a transfer starts, and the core loads
its read data and error flag when its access completes. A reset in the other domain then cannot change them
while they are being sampled, so a write happens correctly or not at all.

The bridge's busy synchronizer resets to busy. After an APB reset the bridge therefore waits until the core
has dropped busy for the transfer it was doing, and an old acknowledge can never complete a new transfer. This
relies on ``clk`` being faster than ``pclk``: a request cut short by the APB reset is low for at least two
``pclk`` cycles before the bridge first samples busy, and a core that caught it is busy by then.

A core reset can end before the bridge raises a request, yet reach the bridge through its synchronizer only
afterwards. The core therefore treats a request that is already high when its reset ends as stale. It answers
it with an error acknowledge and does not perform it, and it reports itself running to the bridge only after
it has seen the request low once. The bridge ends a raised request early with ``apb_pslverr`` when it sees
the core in reset once the request has been up for five ``pclk`` cycles. An earlier sample can still show a
reset that ended before the request rose, after which the core may perform the request. A later one shows a
reset after the request rose, and the stale-request rule then keeps the core from performing it. A long core
reset therefore does not hold the APB bus, and a transfer that ends with ``apb_pslverr`` is never performed.

Each reset asserts asynchronously and is released through ``nse_sync``. ``test_mode`` bypasses the reset
synchronizers, so the resets act directly in scan test.

Clock gating and scan
---------------------

Each clock gate is an instance of ``nse_clock_gate`` in the RTL, which holds ``sg13g2_slgcp_1`` on IHP and
``sky130_fd_sc_hd__sdlclkp_1`` on sky130. Its test enable is ``scan_en``, so a shift clocks all flip-flops.
The gates stay in the wrapper, so synthesis keeps their instance names. A gate's enable is the load condition
of its group, taken from flip-flops or a short decode of them. The gate sits ahead of its group's leaf
buffers, so its clock pin sees an earlier edge than the group's, and the enable must meet the gate's setup
check against that edge.

Release 1.2 gates the datapath's groups that load together under one enable, 74 gates in its RTL: the input
register, the error registers, the running sums and the snapshot bank (a gate for each slot cycle), the power
update's banks, sums and codes, the memory ports' registers, the monitor's banks and proposal FIFO, and the
averager's stages and export FIFO. Release 1.3 adds 24 gates in front of the low-rate groups that ran free,
982 bits in all. Each enable is the old load condition of its group, with the exceptions described after
the table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register group
     - Bits
     - Clock
     - Gates
     - The gate opens on
   * - Register file
     - THRESHOLD_b, D_b and A_b (no A_15)
     - 464
     - ``clk``
     - 1 for the page
     - a write to any THRESHOLD_b, or the core reset
   * - Register file
     - MEM_DATA
     - 64
     - ``clk``
     - 2, one for each half
     - a finished read command, or a write to that half
   * - Register file
     - read data and error of the register bus
     - 33
     - ``clk``
     - 1
     - each register access
   * - Register file
     - GROUP_DROPS
     - 16
     - ``clk``
     - 1
     - a write to it, or a dropped group while the count is below 0xFFFF
   * - Register file
     - SWAP_DROPS
     - 16
     - ``clk``
     - 1
     - a write to it, or a cycle in which the monitor drops proposals
   * - Register file
     - SWAP_ENABLE
     - 8
     - ``clk``
     - 1
     - a write to it, or the core reset
   * - Register file
     - MEM_ADDRESS
     - 9
     - ``clk``
     - 1
     - a write to it
   * - Register file
     - settings: CONTROL, MEM_SELECT and the command kind
     - 13
     - ``clk``
     - 1
     - any accepted register write
   * - APB bridge
     - hold words: address, write flag and write data
     - 43
     - ``pclk``
     - 1
     - the start of a transfer
   * - APB bridge
     - reply: ``apb_prdata`` and ``apb_pslverr``
     - 33
     - ``pclk``
     - 1
     - the end of a transfer, with ``apb_pready``
   * - APB bridge
     - transfer words into the core
     - 43
     - ``clk``
     - 1
     - the core taking a request
   * - APB bridge
     - result held for the bridge: read data and error
     - 33
     - ``clk``
     - 1
     - a finished or refused access
   * - Input stage
     - group state: open and complete flags, group, previous tone, modes, group number
     - 29
     - ``clk``
     - 1
     - the group decision at edge 1 of an accepted vector
   * - Covariance averager
     - group number and k_cov of the group being averaged
     - 9
     - ``clk``
     - 1
     - the start of a group
   * - Memory control
     - word counter of the clear and of fills
     - 9
     - ``clk``
     - 1
     - each step of the clear, or a granted fill access
   * - Lanes
     - power registers, 20 bits a line
     - 160
     - ``clk``
     - 8, one for each line
     - the lane's product cycle of entry 28 + l

Four enables are not the old load condition of their group. The settings clock runs on any accepted write,
and CONTROL, MEM_SELECT and the command kind keep their own load conditions behind it. The threshold page has
one gate that any threshold write opens, and each THRESHOLD_b keeps its own load condition behind it. With a
gate for each size, the fifteen small trees spread over channel A and took their registers up to 1.1 ns past
the rest of the clock tree after routing. The input stage's group number loads only when a group finishes,
behind the gate of the whole group state. SWAP_DROPS used to add the monitor's drop count in each cycle, and
its gate now opens only on a write or a drop, the cycles that can change it. For these four the RTL asserts
that the registers hold their value whenever the gate is closed.

Groups that load in each cycle stay free-running, because a gate would save nothing there. These are the
lanes' operand, multiplier and product registers and the sums' pick registers. The rest of the control state
is a few bits a group and also runs free, and synchronizer flip-flops are never gated.

SWAP_ENABLE and the remove thresholds D_b reset to ones, so their gates are also open while the core reset
is asserted. A two-state simulation starts all registers at zero, and a reset held low from time zero has
no falling edge, so these registers take their reset value only at a clock edge during the reset. Behind a
closed gate they would leave the reset at zero. In silicon the reset acts asynchronously anyway, and the open
gate costs only the clock edges of the reset. The two gates take the reset from a flip-flop of the register
file that the core reset sets and the first clock edge after it clears, not from the reset net, whose tree
would otherwise lie on their enable paths. These registers keep their own load conditions, so the edge after
the release loads nothing.

A gate stops the clock pins of its group but not the D pins, and the lane totals change from cycle to
cycle. Each lane total (2 x 25 bits) reaches nine or ten running sums and as many snapshot entries. The
totals therefore reach both banks through an AND with a load window, and outside the window the banks' D
pins sit at zero.

* The snapshot bank sees the totals only in the ten sum cycles of a vector that finishes a group.
* The running sums are split into two halves by slot cycle. Entries 0 to 14 (cycles 0 to 4) see the totals
  only in those cycles of a vector that writes the sums, and entries 15 to 27 (cycles 5 to 9) only in theirs.
* Each lane's power registers see the real part of its product only in the product cycles that load one of
  them, which fall in cycles 9 to 11 of the slot at three lanes.

Each window covers all cycles in which its gates open, so each load takes the same value as before. The RTL
asserts that each sum, snapshot and power gate opens only inside its window.

Full scan uses 8 chains of balanced length. Flip-flops are swapped for scan flip-flops after the floorplan
and stitched by location after a first global placement. The ``pclk`` flip-flops sit in one chain behind a
lockup latch, and no chain ends on the first stage of a synchronizer.

Floorplan
---------

The floorplan script sizes the core from the synthesized netlist. It counts each flip-flop at the size of
the scan flip-flop that replaces it, which gives 724,764 um2 of cells, and the nine memories (784.48 x
191.34 um each) take 1,350,922 um2. At the 53% starting utilization the core needs (724,764 + 1,350,922) /
0.53 = 3,916,389 um2, and at 1.5:1, snapped to the 0.48 um site and the 3.78 um row, it is 2,423.52 x
1,617.84 um. The ring is a whole number of sites and rows of at least 20 um (20.16 and 22.68 um), so the die
is 2,463.84 x 1,663.20 um, or 4,097,858 um2 against the goal of at most 4,100,000 um2. Nothing is added for
the ties and buffers that placement inserts, because the goal is derived without them, so the placed design
reads about 54.7%. Each memory has all its signal pins on one long edge, and Metal1 to Metal4 are blocked over
it. Pin edges face the logic channels, and the other edges face each other, the die edge, or logic that has no
business with them.

The eight power and covariance memories form two columns against the east side, 20 um from the core edge
and 160 um apart. Their bands are placed from the north edge down, each position snapped to the rows, and the
south region takes what is left. The figures below are those of the final layout's floorplan log (core
coordinates from the die origin).

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - y (um)
     - Height (um)
     - Contents
     - Memory pins
   * - North band
     - 1,428.84 to 1,620.18
     - 191.34
     - power 0, power 1
     - south
   * - Channel A
     - 1,177.92 to 1,428.84
     - 250.92
     - power update, monitor's judge and thresholds, power memory ports, swap pins at its east end
     -
   * - Band 2
     - 986.58 to 1,177.92
     - 191.34
     - power 2, power 3
     - north
   * - Band 3, back to back with band 2
     - 786.24 to 977.58
     - 191.34
     - covariance 0, covariance 1
     - south
   * - Channel B
     - 505.08 to 786.24
     - 281.16
     - averager, register file, proposal FIFO, export FIFO, export pins at its east end
     -
   * - Band 4
     - 313.74 to 505.08
     - 191.34
     - covariance 2, covariance 3
     - north
   * - South region
     - 22.68 to 313.74
     - 291.06
     - partial sums, APB bridge, memory control, APB and scan pins
     -

The channel heights come from what each channel holds. Channel A holds the cells that the placement script
binds to its region: the power update (3,413 cells at synthesis), the monitor's judge and the 464 threshold
registers with their logic cones, 106,327 um2 in all. At 50% over the 166 um between the two port bands the
region is 1,279 um long, centred on the column gap, which leaves the rest of the channel's 1,729 um for
other cells. Each power memory's port takes a 40 um band along its pin edge (107 read and write registers,
about 11,000 um2 with their select logic), so channel A is 166 + 2 x 40 = 246 um, 250.92 um on the rows.
Channel B holds the averager (5,283 cells, about 91,000 um2), the four covariance ports (about 28,000 um2),
the rest of the register file and the proposal FIFO (about 100,000 um2), 45% of its 281 x 1,729 um. Both
heights are those of release 1.0, which the new counts confirm. A channel A of 280 or 300 um with the FIFO
bound at its east end overflowed the global routes more (run record "Area recovery"). The south region takes
the remaining 291 um, above its minimum of 150 um.

The west column runs from x 694.56 to 1,479.04 um and the east column from 1,639.20 to 2,423.68 um, so the
gap between them is 160.16 um and the region west of the columns is 674.40 um wide, what the core width
leaves beside the two columns and the gap. There the tone table stands upright at the north end against the
west edge with its pins east, and the input register, slicers (4,328 cells), lanes (6,819) and most of the
partial sums (4,977) fill the rest. FEQ pins take the west edge below the tone table, with the tone index at
their north end. Products run east into channel B and powers north-east into channel A.

The gap is the only way north and south for wires between the east column's channels, because Metal5, the
one layer free over a memory, runs east and west. The plan's 40 um gap was oversubscribed two to three
times and the router's detours set the block's margin, so it was widened to 160 um (run record "Column gap
and the power update's setup class"). A soft blockage keeps logic out of the gap beside the memories,
while clock and repair buffers may still use it.

The region is built by flow/regions.tcl from the power memories' pin edges. It takes every register of the
power update, of the monitor but for its FIFO, and the threshold registers, and adds the clock gate and the
logic cone in front of each, back to the first register, memory or port. The region is not exclusive, so
other cells may share channel A. The floorplan check confirms on the placed design that every bound cell
lies inside it and that every read and write register of a power memory's port lies within 100 um of its
pins (at most 37 um in the final layout).

.. figure:: placement_units.png
   :width: 100%

   Placed cells of the final layout by unit, drawn by ``make placement-picture-doc`` (scripts
   placement_units.py and placement_picture.py) from build/flow/3_place.def. The power update, the
   monitor's judge and the register file's thresholds sit in channel A between the power memories' pins.
   The proposal FIFO sits at the east end of channel B and reaches the swap pins through the strip east of
   the memory columns.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, TopMetal1 straps north-south over the whole
block as the supply pins, and Metal5 straps east-west over each memory that cross its Metal4 supply pins.
TopMetal2 is left to the chip.

The clock pin sits on the south edge below the gap between the memory columns. A spine runs north in that
gap, with branches along channel A, channel B and the south region. Every sink must be reached within 2.7 ns
at the slow corner. In the release run the latest, a read register of power memory 3's port, is reached at
2.389 ns (run record "Release 1.1 sign-off").

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Setup uncertainty
     - 0.24 ns (clk), 0.6 ns (pclk), 1.2 ns (shift)
     - 3% of each period
   * - Hold uncertainty
     - 0.05 ns
     -
   * - OCV
     - 5% early and late on cells and nets
     -
   * - FEQ pins to input register, tone index to tone table
     - 3.86 ns
     - 8.0 - 3.9 - 0.24
   * - Export registers to east pins
     - 2.96 ns
     - 8.0 - 4.8 - 0.24
   * - Proposal registers to east pins
     - 4.26 ns
     - 8.0 - 3.5 - 0.24
   * - SRAM read to register
     - about 0.6 ns of wire and clock lateness
     - 8.0 - 0.24 - 6.74 (6.42 with the 5% late derate) - 0.1 to 0.46 setup
   * - APB crossings, reset inputs
     - 8 ns
     - set_max_delay
   * - Clock insertion, skew on clk
     - 2.7 ns, 0.6 ns
     - every corner, macro clock pins included
   * - Static IR drop
     - 36 mV per rail
     - 3% of 1.2 V at the typical corner
   * - Export latency
     - 8 cycles
     - limit 9

Every port delay counts from the mean clock arrival at the port registers. Drivers are ``sg13g2_buf_2`` and
loads 10 fF.

Size
----

The estimate is 31,000 placed cells: lanes with partial sums 17,000, slicers 3,600, and the averaging,
monitor, APB and control 10,000. The input stage's 1,200 come on top, so the units add up to 31,800. No lane
count comes near the estimate. The trial synthesis at three lanes gave 43,602 to 43,819 cells, as the
synthesis report counts them with the nine memories (run records "Lane trial" and "Three lanes"). Release 1.0
was planned at 44,000 synthesized cells, and its release run (run record "Release 1.0 sign-off") holds 43,810,
41,443 of them without buffers and ties. Most of the excess sat in the power update and the monitor, which
built all eight lines side by side (section "Cells by unit").

Release 1.1 shares both units over the slot. Its planned size is 34,000 synthesized cells, which replaces the
estimate, and the goal of the locked limits holds the count to at most 36,000. The sign-off command allows
1.5 times the plan, but the goal is the tighter bound. Sign-off counts 34,690 cells in the synthesized
netlist of release 1.1 (34,699 with the nine memories, as the synthesis report counts them).
The kit has no full-adder cell, so adders cost four to five cells a bit. LANES is set within 3 to 6 to the
value whose placed count comes nearest 31,000, and the counts are kept in the run records.

The outline follows from the size, as section "Floorplan" derives it. Release 1.0's 43,810 cells took
814,377 um2 with each flip-flop counted at the size of its scan twin, and its core was sized for 3% more,
for the buffers and ties of placement, which gave a die of 2,529.60 x 1,704.78 um (4,312,411 um2) against
its limit of 4,340,000 um2. Release 1.1's cells take 724,764 um2. The limits hold its die to at most
4,100,000 um2, the 53% outline with no allowance for placement, and the die is 2,463.84 x 1,663.20 um
(4,097,858 um2).

Cells by unit
~~~~~~~~~~~~~

The synthesized netlist is flat, and most of its combinational cells have generated names. So ``make
size-by-unit`` synthesizes the same RTL once more with the same script and settings, but keeps every module
and builds it where it stands. No logic is then optimized across a module border, and each cell belongs to the
module that holds its logic. For release 1.0 that cost 1,260 cells, or 2.9%, since the run gave 45,070 cells
against the 43,810 of the flat netlist, and it gave the same 7,482 registers, unit by unit, since registers
keep their names in both netlists. The release 1.0 column was written at commit ``1937522``, whose RTL is
that of the freeze. The release 1.1 column comes from the same target on the shared power update and
monitor, and its registers again match the flat netlist's. The table leaves out the nine memories.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Estimate
     - Release 1.0 cells
     - Release 1.1 cells
     - Release 1.1 registers
   * - Lanes (3)
     - ``nse_lane``
     - 10,000 (4 lanes)
     - 6,946
     - 6,819
     - 595
   * - Partial sums
     - ``nse_accum``
     - 7,000
     - 4,974
     - 4,977
     - 2,955
   * - Lanes with partial sums, together
     -
     - 17,000
     - 11,920
     - 11,796
     - 3,550
   * - Slicers (8)
     - ``nse_slicer``
     - 3,600
     - 4,367
     - 4,328
     - 160
   * - Input stage
     - ``nse_input``
     - 1,200
     - 637
     - 640
     - 340
   * - Power update
     - ``nse_power``
     - 2,500
     - 9,493
     - 3,413
     - 269
   * - Covariance averager
     - ``nse_cov``
     - 2,500
     - 5,307
     - 5,283
     - 725
   * - Monitor
     - ``nse_monitor``
     - 2,500
     - 6,472
     - 3,433
     - 692
   * - APB bridge, registers
     - ``nse_apb``, ``nse_regs``
     - 1,500
     - 3,410
     - 3,414
     - 792
   * - Memory control
     - ``nse_memctl``
     - 1,000
     - 692
     - 729
     - 14
   * - Memory ports (9)
     - ``nse_mem_port``, and ``nse_power_port`` in release 1.1
     -
     - 2,223
     - 2,473
     - 797
   * - Top level, resets, memory wrappers
     - ``nse``, ``nse_reset_sync``, ``nse_sram_512x64``
     -
     - 549
     - 311
     - 4
   * - Averaging, monitor, APB and control, together
     -
     - 10,000
     - 28,146
     - 19,056
     - 3,293
   * - All units
     -
     - 31,800
     - 45,070
     - 35,820
     - 7,343
   * - Sign-off synthesis, flat
     -
     -
     - 43,810
     - 34,690
     - 7,343

The lanes, the partial sums and the input stage come in under their estimates. The lane estimate was made for
four lanes, 7,500 cells at three, and each lane takes about 2,300. In release 1.0 the power update and the
monitor built all eight lines side by side and took 9,493 and 6,472 cells. Release 1.1 shares both over the
slot, which takes 9,119 cells out of the two units. The power update now holds 3,413 cells against the about
3,000 planned for it, and the monitor 3,433 against about 3,000. The memory ports grow by 250 cells, because
each power memory's port now holds the write register and the address in flight. The averaging, monitor, APB
and control still take 1.9 times their estimate. Their cells are held as follows in release 1.1.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Estimate
     - What holds the cells
   * - Power update
     - 3,413
     - 2,500, about 3,000 planned
     - One datapath of two lines serves the four memories. Each line's stage 1 shifts the 12-bit mantissa by
       k and then by the exponent (up to 31 places) into a 52-bit sum, with a 20-bit subtractor and a 52-bit
       adder, and its stage 2 finds the leading one of the 51-bit sum, shifts a 13-bit window out of it and
       rounds. That line datapath took about 1,100 cells in release 1.0. Four-way selects bring memory m's
       word and its two lines' powers to it. Of the 269 registers, the two 51-bit sums, the two 16-bit codes
       and the two banks of side information take 230.
   * - Monitor
     - 3,433
     - 2,500, about 3,000 planned
     - The two lines of a pair pick their remove and add thresholds by size out of 15 and 14 registered
       16-bit values, 928 multiplexer inputs, and compare their codes with both. The 16-entry proposal FIFO
       of 32-bit words holds 512 of the 692 registers, and each entry has a 32-bit shift multiplexer.
   * - Covariance averager
     - 5,283
     - 2,500
     - A 28-way select of the 2x25-bit snapshot entries, for each part a 40-bit adder of three terms
       between shifters by k, a 4-way select of the 64-bit memory word, and the 8-entry export FIFO of
       71-bit words, which holds 568 of the 725 registers.
   * - APB bridge, registers
     - 3,414
     - 1,500
     - 792 registers, of which the 29 thresholds take 464 and the memory window's data 64, and a 32-bit
       read multiplexer over every register word.
   * - Memory control and memory ports
     - 3,202
     - 1,000
     - Each of the nine ports has a 64-bit read register and selects 76 bits between the datapath and the
       test side. Each of the four power ports also holds a write register (32 bits of codes, the word
       address and the half) and the address of the word in flight, 53 registers more than release 1.0's
       port. The memory control selects one of the nine 64-bit read words for the window, and compares the
       test address with the four addresses in flight.
   * - Slicers
     - 4,328
     - 3,600
     - About 540 cells a slicer for 20 registers: two 14-bit magnitudes and their comparison, a 15-bit sum,
       two 15-bit error subtractors with saturation, and the clip and corner comparisons of both
       coordinates.

Release 1.2, an ECO of release 1.1
----------------------------------

Release 1.1 was signed off and handed over before SWAP_ENABLE was asked for, and the chip has placed it. So
release 1.2 is an ECO of release 1.1's routed layout. In its commit, ``2dfff61``, release 1.1's RTL,
testbench, model, constraints and layout scripts stay as they are, and make still builds release 1.1 from
them. The change is a patch in ``eco/`` that make applies to a copy of the sources, and a scripted layout
stage that edits release 1.1's final database. The patched RTL is synthesized only to be compared: the equivalence check proves the ECO's
layout netlist equal to it, register by register.

No tool computes the gate-level patch, so the stage adds it by hand, at the D inputs of the registers whose
next state changes. Every tap is found from a register or instance name that synthesis keeps. With A5 and
A0 the decodes of word addresses 0x005 and 0x000 from the register bus's address register, rd5 and rd0 those
decodes with ``reg_valid``, we5 = rd5 with ``reg_write``, and j_m the enable of pair m's bank clock gate
(``judge_valid`` for memory m), the patch is:

.. list-table::
   :header-rows: 1

   * - Register
     - Next state after the ECO
   * - ``u_regs.swap_enable[l]`` (new, stores the inverse, reset 0)
     - we5 ? ~reg_write_data[l] : itself
   * - ``u_regs.reg_read_data[7:0]``
     - rd5 ? swap_enable : as before
   * - ``u_regs.reg_read_data[8]``, ``[9]``
     - as before and not rd0, as before or rd0 (ID version 0x01 to 0x02)
   * - ``u_regs.reg_error``
     - as before and not rd5
   * - ``u_monitor.pending[l]``
     - as before and not (j_{l/2} and not swap_enable[l])

The eight new registers are stored inverted because the kit's scan flip-flop has a reset and no set, as
synthesis maps every register that resets to 1. They are scan flip-flops on the core clock and join one
core-clock segment of a chain as one run between two core-clock flip-flops, never the APB segment, whose
hand-over to the core clock needs the lockup latch. Bits 31 to 8 of the read data need no change, because
release 1.1 already returned zero at an unmapped address.

The patch is planned at about 70 cells: the eight flip-flops, about 40 gates of decode, read multiplexer and
gating, and the buffers and diodes that repair the tapped nets. Many of the register bus's nets already drive
the Liberty's fanout limit of 8. Its own goals are no release 1.1 cell moved, at most 200 cells added and at
most 200 nets rerouted. The run record "Release 1.2 ECO" gives the figures of the layout.

Release 1.3, power recovery
---------------------------

Release 1.3 lowers the block's power on the sustained workload at the typical corner, and changes nothing
that the chip sees. It is built from the RTL, in which release 1.2's SWAP_ENABLE change now stands in place,
so the ECO's patch and layout stages have left the build. Release 1.2 is still built from its own commit.

The power measures are all in the RTL. We put 24 clock gates in front of 982 bits of low-rate registers that
ran free, and let the running sums, the snapshot bank and the lanes' power registers see their data only
inside their load windows (section "Clock gating and scan"). The IHP memory wrapper holds both selects low on
an idle macro (section "Memories"). The floorplan no longer sizes the core from the netlist. It takes release
1.2's die of 2,463.84 x 1,663.20 um as given, so the memories stand where release 1.2 has them.

Every output port gives release 1.2's value in every cycle, and ``make release-compare`` compares the two
RTLs on the sustained workload and the SWAP_ENABLE test. Ports, registers, the export latency of 8 cycles and
the constraints are those of release 1.2. The register map does not change, so the ID keeps version 0x02.
The chip has placed the block, so the layout keeps release 1.2's outline, macro placement and pin positions,
and the mean clock arrival at each interface's port registers must stay within 100 ps of release 1.2's at
each corner. The power figures before and after, by unit and by class, are in the README and in the run
records "Release 1.3 power measurement", "Release 1.3 layout" and "Release 1.3 sign-off".

nse2k, a 2,048-tone derivative
------------------------------

The line card's next product carries lines with up to 2,048 upstream tones. The block ``nse2k`` (release 1.5)
serves them with the same RTL as ``nse``, built with the define ``NSE2K``, as the kit is chosen at build time.
The define widens the tone index to 11 bits and the group number to 7, and keeps the tone table, the powers and
the covariance sums for twice the tones in 17 memories instead of nine. The RTL's top module stays ``nse``, and
every hand-off view of the derivative is named ``nse2k``. Without the define the RTL elaborates as release
1.4's, and ``nse`` keeps release 1.4's function, netlist and layout. Both blocks build and sign off from one
commit.

This section lists what changes. What is not listed as changed is ``nse``'s: number formats, slicers, lanes,
averaging, group sums, the monitor's rules, pipeline edges, resets, crossings, clock gating and scan. The interface document gives the ports, proposal fields and registers that change in its
section "nse2k".

Tones, throughput and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tones run from 0 to 2,047 and groups from 0 to 127, with 16 tones a group, so tone t belongs to group t / 16
and the rules of section "Group sums" apply unchanged. ``nse2k`` is built with LANES = 3, so it accepts a vector
every 12 cycles, 10.42 M vectors/s at 125 MHz, against the 8.19 M vectors/s that 2,048 tones need at 4,000
symbols/s.

The export latency is 8 cycles, as in ``nse``, and the ``feq_ready`` rule that holds a group's last tone keeps
it fixed under back-pressure. The new bank and memory selects land in release 1.4's closest timing classes, so
at most one stage may take the spare cycle, which makes the latency 9, at the limit. The value is fixed at RTL
freeze from the class table of the first placement. If a stage takes the cycle, every edge after that stage
in section "Pipeline" moves one later, the monitor's judge edges too when the stage lies ahead of the power
update, and this section then gives the latency and the edges that moved. Until then the latency is 8 and
every edge is ``nse``'s.

Memories of nse2k
~~~~~~~~~~~~~~~~~

Only the 512x64 macro meets 125 MHz. The 1024x64's clock-to-output is 7.27 to 7.44 ns at the slow corner, and
7.64 to 7.81 ns with the 5% derate, against the 7.76 ns that the period leaves after its uncertainty, before
any setup or wire. ``nse2k`` therefore uses 17 ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind ``nse_sram_512x64``,
each with its own read register at its pins, and splits the tone table and the powers into two banks by tone
bit 10.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Holds
     - Address
     - Word
   * - Tone table
     - ``u_mem_tone_0``, ``u_mem_tone_1``, bank b
     - tones with tone[10] = b
     - tone[9:1]
     - as in ``nse``, even tone in bits 31 to 0, odd tone in bits 63 to 32
   * - Power
     - ``u_mem_power_<m>_<b>``, pair m = 0 to 3, bank b = 0, 1
     - lines 2m and 2m + 1 of the tones with tone[10] = b
     - tone[9:1]
     - as in ``nse``
   * - Covariance
     - ``u_mem_cov_0`` to ``u_mem_cov_6``, memory k
     - entries n with n mod 7 = k
     - {group[6:0], n div 7}, that is group x 4 + n div 7, all 512 words used
     - as in ``nse``

Covariance memory k holds entries k, k + 7, k + 14 and k + 21 of every group. Memory 3, for example, holds
entries 3, 10, 17 and 24 of group g at addresses 4g to 4g + 3. ``nse`` keeps ``u_mem_tone``,
``u_mem_power_0`` to ``_3`` and ``u_mem_cov_0`` to ``_3``.

A vector reads the tone table and reads and writes each power pair in the bank of its own tone, and leaves
the other bank idle, with its enable, write and read selects low. The accesses per vector, and so the memory
power, are those of ``nse``. Each macro's read word goes straight into the 64 read registers at its pins. The
bank select follows them in the next stage, beside the tone table's half select or the power update's first
select, and is taken from a registered copy of tone[10] that travels with the vector.

After each core reset the memory control writes zero to every word of all 17 memories together, one address a
cycle, in 512 cycles with ``feq_ready`` low.

Schedules of nse2k
~~~~~~~~~~~~~~~~~~

Tone table. At edge 0 the bank named by ``feq_tone[10]`` at the port reads word ``feq_tone[9:1]``, gated by
the handshake, and the other bank stays idle. Edge 1 registers the word beside that bank, and edge 2 selects
the bank and the half ahead of the slicers. A test access takes the tone table as in ``nse``, by holding
``feq_ready`` low for up to two cycles and using the first, whichever bank it names, so it never meets the
port's read.

Power update. The steps of section "Power update" stand, with R = 13 at three lanes, except that the side
information, k_pow with it, loads at edge R - 3 (10) instead of R - 1. Lines 2m and 2m + 1 are judged at edge
R + m + 4 (17 to 20). Pair m reads at edge R + m and writes at R + m + 5, both in the bank of the vector's
tone, and the write goes to the macro and word that were read. The window of six edges is shorter than the
12-cycle slot, so a vector's write-back lands before the next vector reads the same pair, in either bank, and
a repeated tone needs no forwarding. The change of bank between tones 1,023 and 1,024 makes two successive
vectors use different macros of each pair, which never meet. If the layout puts a register stage on a pair's
route to the shared datapath, the pair reads one edge earlier and writes one edge later, so its stage 1 and
its judge edge stay where they are, and its window of eight edges is still shorter than the slot. At five
lanes that window is as long as the slot, and the memory control requests cycles for that pair as it does
for every pair at six lanes (section "Memories"). The side
information loads early so that such a pair finds its tone when it sends its read ahead. The assertions of
section "Power update" hold for each of the eight macros.

Covariance averager. Entry n of a finished group is read at edge 5 + n from memory n mod 7, registered at
6 + n, and enters the export FIFO at 7 + n, and the average is written back at 8 + n. At edge 5 + n the
averager therefore reads entry n and writes entry n - 3. 3 mod 7 is not 0, so the write never meets the
read's memory. When the averager holds its reads for the export FIFO, a write still belongs to the read three
edges before it, with at most two reads in between, so the entries written and read at one edge are 1 to 3
apart in the order of issue. That order carries on from one group to the next, and 28 is a multiple of 7, so
the rule also holds across groups. If the averager's stage takes the spare cycle, the write moves to 9 + n and
the entries are 1 to 4 apart, still never a multiple of 7. Export word n is entry n, read from memory n mod 7,
and ``cov_group`` carries the 7-bit group.

Test access. A test access takes a cycle that the datapath leaves free on its macro, as in ``nse``. An access
to a power word whose read-modify-write is in flight waits for its write-back, and an access to a covariance
memory waits for the group being averaged to be written back, so a test write always comes last. The
interface document gives the outcome of each case.

The units that the define changes are these.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change under ``NSE2K``
   * - Input stage
     - 11-bit tone and 7-bit group, the tone table's bank at the port and its bank select after the read
       registers
   * - Power update
     - Eight macros in four pairs of two banks, the bank carried with the vector's side information
   * - Covariance averager
     - Seven memories, a seven-way select by entry, address group x 4 + n div 7
   * - Monitor
     - Proposal fields for the 11-bit tone
   * - Registers
     - ID, MEM_SELECT up to 11, 10-bit MEM_ADDRESS
   * - Memory control
     - Clear of 17 memories, test access to both banks, fills of 1,024 words
   * - Top level
     - 17 memory instances under the names above

Size of nse2k
~~~~~~~~~~~~~

Against release 1.4's 34,984 synthesized cells, the derivative adds 512 read registers for the eight more
macros, about 320 bits of bank multiplexers, the covariance select widened from four to seven ways, and one
more bit in the tone and group registers. That is about 1,100 cells if the two banks of each power pair share
one write side, and up to about 3,600 if every macro gets a port of ``nse``'s size (about 530 cells for a
power port and 420 for a covariance port), so the estimate is 36,100 to 38,600 cells. The planned size is
37,000 synthesized cells and the goal at most 39,000. The size check allows 1.5 times the plan, so the goal is
the tighter bound. The cells by unit (section "Cells by unit") are counted at the first synthesis, and the
planned size is corrected from that count at RTL freeze.

Clock and budgets of nse2k
~~~~~~~~~~~~~~~~~~~~~~~~~~

Clocks, modes, uncertainties, port budgets and every figure of section "Budgets" are ``nse``'s at 125 MHz.
Insertion on ``clk`` must stay within 2.7 ns and skew within 0.6 ns at the slow corner over every sink, the 17
memory clock pins included, because the chip balances the FEQ and the coefficient engine on that insertion.
The farthest sinks lie about 3.5 mm of route from a clock pin in the middle of the south edge, against about
2.7 mm in ``nse``. Metal4 runs north and south in this kit and Metal5 east and west, so the trunk runs up a
column gap on Metal4 and along the channels on Metal5. Power must stay at most 38.0 mW on the sustained
workload at the typical corner, both by sign-off and by our memory count. The eight added macros idle with
their selects low, and we expect about 27 mW by sign-off and about 35 mW by the count.

Floorplan of nse2k
~~~~~~~~~~~~~~~~~~

The outline is a rectangle at 1.5:1 with the long side east-west. The FEQ input takes the west edge, export and
proposals the east edge, and APB, scan and the clock the south edge. Signals route on Metal1 to Metal5 and the
grid uses Metal5 and TopMetal1, as in ``nse``. The core starts from the 53% utilization over cells and macros.
The 17 macros take 2.55 mm2 and the synthesized cells with their scan twins about 0.8 mm2, which gives a core
of about 6.3 mm2, about 3,070 x 2,050 um.

The arrangement keeps ``nse``'s measured spacing. Every macro lies flat, macro columns stand 160 um apart
(a 40 um gap overflowed the global routes in ``nse``, run record "Column gap and the power update's setup
class"), channels are about 250 to 280 um high, and the macros
keep 20 um from the core edge. Three flat macros abreast then take 2,673 um, and six rows of three around
three channels about 1,970 um, so 17 of the 18 places fit and a strip of about 370 um remains on the west. An
upright macro is 784 um tall, and two of them stacked in that strip would overrun it. The arrangement starts
as follows, north to south.

.. list-table::
   :header-rows: 1

   * - Rows
     - West column
     - Middle column
     - East column
     - Channel between the two rows
   * - 1 and 2
     - power pair 0, banks face to face
     - power pair 1
     - power pair 2
     - A: power update and monitor, proposal FIFO at the east end by the swap pins
   * - 3 and 4
     - tone table banks 0 and 1, face to face, beside the slicers
     - power pair 3
     - covariance 6 and an empty place
     - B: tone read registers and bank select, read and write registers of pair 3
   * - 5 and 6
     - covariance 0 and 1
     - covariance 2 and 3
     - covariance 4 and 5
     - C: snapshot, averager, export FIFO at the east end by the export pins

The west strip holds the FEQ pins, the input register, the slicers and the lanes, and the partial sums reach
into the west end of channel C. The APB bridge, the registers and the memory control go into a channel or the
strip's south end, by the APB pins. The two banks of each memory face each other, so that their read registers
sit together ahead of the bank select.

The arrangement is drawn with coordinates before the first layout, with the route of each critical class from
launch to capture: tone read to the slicers, power read words to the power update, covariance read words to
the averager and the export FIFO, the FIFOs to their pins, and the clock from its pin to the farthest sink. At
placement it is judged against at most two other arrangements by worst slack by class, wire length and
congestion. If no arrangement with ``nse``'s channel widths fits the 53% core, the smallest drawn arrangement
that does sets the outline, with its utilization.

The arrangement above fits the 53% core, and the outline set at RTL freeze follows from it. The synthesized
cells with their scan twins take 811,216 um2 and the macros 2,551,741 um2, so the core at 53% and 1.5:1 is
3,084.96 x 2,056.32 um on the site and row grid, and the die, with whole sites and rows of margin, 3,125.28 x
2,101.68 um (6,568,338 um2). Six rows take 20 + 6 x 191.34 + 314 + 10 + 250 + 10 + 280 um of height, which
leaves 22.7 um below the south row once the rows snap to the row grid. Placement changed two things against
the starting arrangement (run record "nse2k placement"). Channel A, with six power ports, the power update and
the thresholds, overflowed its global routes at 250 um, so it takes 314 um and channel B 250 um. The proposal
FIFO and the swap pins moved to the east end of channel B, beside the empty place, out of channel A. Memory
places, in um from the die's lower left corner, are these.

.. list-table::
   :header-rows: 1

   * - Row
     - y
     - West column, x = 411.36
     - Middle column, x = 1,356.00
     - East column, x = 2,300.64
     - Pins
   * - 1
     - 1,867.32
     - power 0, bank 0
     - power 1, bank 0
     - power 2, bank 0
     - south, channel A
   * - 2
     - 1,360.80
     - power 0, bank 1
     - power 1, bank 1
     - power 2, bank 1
     - north, channel A
   * - 3
     - 1,160.46
     - tone table, bank 0
     - power 3, bank 0
     - covariance 6
     - south, channel B
   * - 4
     - 718.20
     - tone table, bank 1
     - power 3, bank 1
     - empty
     - north, channel B
   * - 5
     - 517.86
     - covariance 0
     - covariance 2
     - covariance 4
     - south, channel C
   * - 6
     - 45.36
     - covariance 1
     - covariance 3
     - covariance 5
     - north, channel C

Power pair 3 lies in channel B, one channel away from the power update, and reaches it through one register
stage each way (RTL parameter ``POWER_RELAY_PAIRS``). The averager's spare-cycle stage (``COV_SELECT_REGISTER``)
is left off, since it gave no slack at the tree stage, so the latency stays 8.
