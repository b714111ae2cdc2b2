Interface of the noise spectrum estimator
=========================================

The block `nse` has five interfaces: the FEQ input, the covariance export, the bit-swap proposals, the APB
register port and the test port. This page gives every port and register, the number formats seen at them,
and the outcome wherever two requests can meet on one address or resource. Functions and formats are
derived in the specification (the design's own document, "Noise spectrum estimator specification").

Release 1.3 is a power recovery. It keeps every port, register, timing arc and latency of release 1.2, so
everything on this page holds for both releases.

The derivative ``nse2k`` (release 1.5) serves 2,048 tones. Section "nse2k" at the end of this page lists what
it changes, and everything else on this page holds for it as written.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 125 MHz (8.0 ns). Every port below but the APB ports is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserts asynchronously and is released synchronously inside the block.
   * - ``pclk``
     - in
     - APB clock, 50 MHz (20 ns), asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low. Asserts asynchronously and is released synchronously inside the block.
   * - ``test_mode``
     - in
     - High in scan test. It bypasses the reset synchronizers, so both resets act directly. Low in use.

Every output comes straight from a register and every input goes into a register at its pin. The handshake
inputs ``feq_valid``, ``cov_ready`` and ``swap_ready`` also drive a local enable, and ``feq_tone`` also
addresses the tone table.

FEQ input
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``feq_valid``
     - in
     - A tone vector is presented.
   * - ``feq_ready``
     - out
     - Registered. A vector is accepted at a rising edge of ``clk`` at which ``feq_valid`` and ``feq_ready``
       are both high.
   * - ``feq_data[223:0]``
     - in
     - Line l (0 to 7) at bits 28l+27 to 28l. Real part in the low 14 bits, imaginary part in the high 14
       bits, each a signed two's complement sample.
   * - ``feq_tone[9:0]``
     - in
     - Tone index, 0 to 1,023.
   * - ``feq_flags[2:0]``
     - in
     - Bit 0 ``first``: first vector of a symbol. Bit 1 ``hold``: slice only, no statistics and no proposal.
       Bit 2 ``eval``: the monitor judges this vector's updated power.

After an acceptance, ``feq_ready`` is low for the rest of the slot, so two acceptances are at least
S = ceil(36 / LANES) cycles apart (12 cycles at the built LANES = 3). ``feq_ready`` is also held low:

* from a core reset until the memory clear has written its last word (about 515 cycles);
* for up to two cycles when the memory control takes a cycle of the tone table for a test access, and the
  access uses the first;
* at six lanes, while a test access to a power word waits for the word's write-back, from the second cycle
  after the access first finds the word in flight until the cycle after the access takes its cycle (in
  ``nse2k`` also at five lanes for power pair 3, section "When requests meet in nse2k");
* while the covariance snapshot is busy or the export FIFO holds a word, if the last accepted vector was
  the fifteenth tone (tone mod 16 = 14) of a group sum that is open and complete so far. The group's last
  tone is then accepted only when its export can start at once, so the export latency is fixed.

A vector presented while ``feq_ready`` is low waits. ``feq_valid`` may fall again without a transfer. The
vector (``feq_data``, ``feq_tone`` and ``feq_flags``) may change while ``feq_ready`` is low. The block takes
the one presented at the accepting edge. Tones arrive in ascending order within a symbol. The rules for group
sums, order errors and dropped groups are in the specification's section "Group sums".

Covariance export
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cov_valid``
     - out
     - The export FIFO's head word is valid.
   * - ``cov_ready``
     - in
     - The coefficient engine takes the head word at a rising edge where ``cov_valid`` is also high.
   * - ``cov_data[63:0]``
     - out
     - Averaged covariance entry, imaginary part in bits 63 to 32 and real part in bits 31 to 0, each a
       signed 32-bit number with 7 fraction bits in units of the group sum.
   * - ``cov_group[5:0]``
     - out
     - Group number, tone / 16.
   * - ``cov_last``
     - out
     - High on word 27, the group's last word.

A complete group exports 28 words, entry n = 0 to 27 in order, where the entries are the cross-line products
e_i conj(e_j), i < j, in the order (0,1), (0,2) ... (0,7), (1,2) ... (6,7). Groups leave in the order in which
they were completed. No word is lost or repeated when ``cov_ready`` falls, for one cycle or many.

The export latency is 8 cycles: if the group's last tone is accepted at edge 0, ``cov_valid`` is sampled
high with the group's word 0 at edge 8. This holds with any ``cov_ready`` history, since the last tone is
only accepted when the FIFO is empty and the snapshot free.

Bit-swap proposals
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``swap_valid``
     - out
     - The proposal FIFO's head entry is valid.
   * - ``swap_ready``
     - in
     - The loading controller takes the head entry at a rising edge where ``swap_valid`` is also high.
   * - ``swap_data[31:0]``
     - out
     - A proposal, fields below.

.. list-table:: Fields of ``swap_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - tone
     - Tone of the vector that was judged.
   * - 12:10
     - line
     - Line, 0 to 7.
   * - 16:13
     - bits
     - The line's constellation size on that tone, 1 to 15.
   * - 17
     - add
     - 1: the line has margin for one more bit. 0: it should carry one bit less.
   * - 31:18
     - power
     - Bits 15 to 2 of the averaged power after the update, in the 16-bit float format.

For an ``eval`` vector without ``hold``, each line with a size b of 1 or more is judged after its power
update. Let P be the updated power code and D_b and A_b the two thresholds of size b (registers below). The
line proposes one bit less if P > D_b, else one bit more if b < 15 and P < A_b, else nothing. Codes compare
as unsigned numbers. A line with b = 0 is unloaded: its power is not updated and it never proposes.

Lines are judged in pairs as their powers are updated. If the vector is accepted at edge 0, lines 2m and
2m + 1 are judged at edge R + m + 4, where R = 13 at the built LANES = 3 (the specification's section "Pipeline"
gives R for each LANES). The proposals of one vector enter the proposal FIFO one a cycle in ascending line
order, line l's at edge R + floor(l / 2) + 5 at the earliest. A proposal that enters an empty FIFO is shown on
``swap_data`` with ``swap_valid`` from that edge on. At three lanes, for example, a proposal of line 0 enters
at edge 18 and can be taken at edge 19, and a vector whose eight lines all propose enters them at edges 18 to
25.

A proposal that meets a full FIFO (16 entries) is dropped and counted in SWAP_DROPS, even if the head entry
is taken at the same edge. The first pair of an ``eval`` vector without ``hold`` also drops the previous
vector's proposals that are still waiting to enter the FIFO, and counts them, but a proposal that enters the
FIFO at that edge is kept. That needs a slot shorter than 8 cycles, so it happens at LANES = 6 only. Proposals
that do leave the FIFO are in order, so the proposals seen at the port are the model's list with the counted
drops taken out.

Each line's proposals can be switched off in SWAP_ENABLE (release 1.2), for a line that is joining the
vectored group or being retrained. A line whose bit is 0 is still sliced, its power is still updated and
written back, and its covariance entries are unchanged, but it never proposes. Its proposals do not enter the
FIFO, take no place in it and are not counted in SWAP_DROPS. The bit is read at the edge that judges the
line's pair, A + R + m + 4 for lines 2m and 2m + 1 of a vector accepted at edge A (17 + m at three lanes).
The core writes the register before it acknowledges the transfer, so a pair judged before the write's APB
transfer begins uses the old value and a pair judged after the transfer ends uses the new one. Only a pair
judged during the transfer may use either. A transfer lasts longer than a slot, so a vector accepted during
the transfer is commonly judged after it ends and takes the new value. Clearing a bit does not withdraw what
was already judged: that line's proposals that are waiting to enter the FIFO or are in it are still sent.

Release 1.0 judged all eight lines at once, after the last pair's update. Each proposal now reaches the port
up to two cycles earlier or one cycle later than in release 1.0, line by line. Under a full FIFO the proposal
that is dropped can therefore differ from release 1.0's, within the same rules.

APB port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control, AMBA APB protocol with wait states.
   * - ``apb_paddr[11:0]``
     - in
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - High for one cycle of ``pclk`` at the end of every transfer's access phase.
   * - ``apb_pslverr``
     - out
     - Error, valid with ``apb_pready``.

Every transfer is carried across to the core clock, so it has wait states. Counted in cycles of ``pclk`` from
the setup phase to the cycle in which ``apb_pready`` is high (2 for a transfer without wait states), a register
transfer takes 8 or 9 cycles (160 to 180 ns). A memory read or write that finds its macro free takes 9 or 10,
and one that waits for its macro takes more, for example 10 or 11 for a tone-table access while the FEQ is
idle. A transfer ends with ``apb_pslverr`` high and has no effect when its address is not in the map, when a
MEM_COMMAND names a memory select above 8, or when the core is in reset as seen by the APB side. Reads of an
error return zero.

Registers
~~~~~~~~~

Registers sit in the core clock domain and return to their reset values on a core reset. An APB reset alone
leaves them as they are.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4E53_02xx
     - Bits 31 to 16 identify the block. Bits 15 to 8 give the version, 0x02 in releases 1.2 and 1.3 (0x01
       in releases 1.0 and 1.1), so that firmware can tell whether SWAP_ENABLE is there. Release 1.3 keeps
       0x02 because its register map is that of release 1.2. Bits 7 to 0 give LANES.
   * - 0x004
     - CONTROL
     - RW
     - 0
     - Bits 3 to 0: k_pow, the power forgetting exponent. A value above 8 is stored as 8. Bits 6 to 4:
       k_cov, the covariance forgetting exponent, 0 to 7.
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - Bit 0: order error, sticky, cleared by writing 1. An error in the same cycle as the clear keeps it set.
       Bit 1: memory clear in progress (read only).
   * - 0x00C
     - GROUP_DROPS
     - RO, clear on write
     - 0
     - Bits 15 to 0: group sums dropped as incomplete, saturating at 0xFFFF. Any write clears it, and a drop
       in the same cycle as the write is counted after the clear.
   * - 0x010
     - SWAP_DROPS
     - RO, clear on write
     - 0
     - Bits 15 to 0: proposals dropped, saturating at 0xFFFF. Any write clears it, and drops in the same cycle
       as the write are counted after the clear.
   * - 0x014
     - SWAP_ENABLE
     - RW
     - 0x0000_00FF
     - Bit l enables the bit-swap proposals of line l. The reset value keeps the behaviour of release 1.1.
       Added in release 1.2 by an ECO of release 1.1, before which 0x014 ended with ``apb_pslverr``.
   * - 0x040 + 4b, b = 1 to 15
     - THRESHOLD_b
     - RW
     - 0x0000_FFFF
     - Bits 15 to 0: D_b, the remove threshold. Bits 31 to 16: A_b, the add threshold. Both are 16-bit float
       codes. For b = 15 the add threshold is not stored and reads zero.
   * - 0x080
     - MEM_SELECT
     - RW
     - 0
     - Bits 3 to 0: 0 tone table, 1 to 4 power memories 0 to 3, 5 to 8 covariance memories 0 to 3.
   * - 0x084
     - MEM_ADDRESS
     - RW
     - 0
     - Bits 8 to 0: word address.
   * - 0x088
     - MEM_DATA_LOW
     - RW
     - 0
     - Bits 31 to 0 of the word. A read command loads it.
   * - 0x08C
     - MEM_DATA_HIGH
     - RW
     - 0
     - Bits 63 to 32 of the word. A read command loads it.
   * - 0x090
     - MEM_COMMAND
     - WO, reads 0
     - 0
     - Bits 1 to 0: 1 read the word at MEM_ADDRESS into MEM_DATA, 2 write MEM_DATA to it, 3 fill, which
       writes MEM_DATA to all 512 words of the selected memory. 0 does nothing. The transfer ends when the
       access is done.

Bits that a row does not name read zero and ignore writes. Every other address in the 4 KB window ends with
``apb_pslverr``, with the 0x040 slot (b = 0) among them.
Writes to the read-only registers ID and STATUS bit 1 are ignored without an error. A MEM_COMMAND of 0 does
nothing and gives no error, whatever MEM_SELECT holds.

Memory words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Select
     - Address
     - Word
   * - tone table
     - 0
     - tone / 2
     - Even tone in bits 31 to 0 and odd tone in bits 63 to 32. Line l's size b in bits 4l+3 to 4l of its half.
   * - power m, m = 0 to 3
     - 1 + m
     - tone / 2
     - Even tone in bits 31 to 0 and odd tone in bits 63 to 32. Line 2m's power code in the low 16 bits of its
       half and line 2m+1's in the high 16 bits.
   * - covariance m, m = 0 to 3
     - 5 + m
     - group x 8 + n / 4, for entries n with n mod 4 = m
     - Real part in bits 31 to 0, imaginary part in bits 63 to 32. Words with address bits 2 to 0 equal to 7
       are not used by the datapath.

Test port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Also the test enable of every clock gate. Low in use.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs. The RTL ties them low; scan insertion connects them.

When requests meet
------------------

The datapath always has the memories first. A test access (MEM_COMMAND) takes a cycle that the datapath
leaves free on that macro, and the results below follow.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Test access during the memory clear after a core reset
     - The access waits until the clear has ended, then runs. A test write made right after a reset is never
       erased by the clear.
   * - Test access to the tone table while vectors arrive
     - The memory control holds ``feq_ready`` low for up to two cycles and uses the first. When a slot already
       holds it low, the access takes one of those cycles and adds none. A fill holds it low until one cycle
       after its last word is written. A vector accepted after the command's transfer ended sees the new
       word. One accepted before the transfer began sees the old word. In between, either.
   * - Test write or read of a power word that a read-modify-write is updating
     - The test access lands before the update's read or after its write-back, never in between. An access
       that finds its word in flight, from the update's read to its write-back, waits for the write-back. A
       test write then comes last, and a test read returns the updated word. A test write that lands before
       the read gives the word that the update starts from, and a test read there returns the word before
       the update. At six lanes the next vector reads the word at the edge after the write-back, so the
       access holds ``feq_ready`` low while it waits (section "FEQ input"). The vectors already accepted
       finish, and the access takes its cycle at most R + m + 7 cycles (15 to 18) after it first finds the
       word in flight. A fill does the same at each word that it finds in flight.
   * - Test access to another word of a power memory while vectors arrive
     - The datapath holds the macro only at its read and write edges, so the access lands in a free cycle
       between them, also under a steady stream at six lanes. It does not change the update in flight.
   * - Test access to a covariance memory while a group is being averaged
     - The access waits from edge 3 after the acceptance of the group's last tone until entry 27 is written
       back, then runs. A test write therefore comes after the group's update. An access that lands earlier
       comes before the group's update.
   * - Two APB transfers
     - APB is one transfer at a time. The next transfer starts only when the core has finished the last one.
   * - APB transfer during a short core reset
     - A core reset that the APB side does not see may end before the bridge raises its request, and the core
       then performs the transfer after the reset, where its effect stays. A transfer that ends with
       ``apb_pslverr`` had no effect. One that ends normally was performed either before the reset, which then
       cleared it, or after the reset, where it stays.
   * - Register write while vectors arrive
     - Counting edges from a vector's acceptance, the vector takes k_pow at edge R - 1 (12 at three lanes) and
       lines 2m and 2m + 1 take their thresholds at their judge edge R + m + 4. A complete group takes k_cov at
       edge 2 after the acceptance of its last tone. A use before the write's transfer begins sees the old
       value, a use after the transfer ends sees the new one, and a use during the transfer may see either.
       Vectors accepted before the transfer began can therefore take a new k_pow or threshold. A change at an
       exact symbol boundary needs the transfer to begin after the symbol's last vector has been judged (edge
       R + 7 after its acceptance, 20 at three lanes) and to end before the next symbol's first vector is
       accepted.

Resets
------

A core reset alone (``rst_n`` low) clears the whole core: the pipeline, the group sums, both FIFOs and every
register. ``cov_valid`` and ``swap_valid`` fall, and export words and proposals in flight are lost. After the
reset is released the memory control writes zero to every word of all nine memories (512 cycles), with
``feq_ready`` low, and then every tone is unloaded until software fills the tone table. An APB transfer while
the core is in reset, as seen through a synchronizer on the APB side, ends with ``apb_pslverr`` and has no
effect. So does a transfer whose request the core finds already raised when its reset ends. A transfer that the
core has already taken when the core reset arrives ends normally or with ``apb_pslverr``, and in both cases the
reset then returns the registers and memories to their reset contents. A transfer that ends with
``apb_pslverr`` never has an effect.

An APB reset alone (``presetn`` low) resets the bridge and leaves the core running: vectors, exports,
proposals and register contents go on. A transfer that the core had already taken completes in the core,
while the APB side never sees its end. After the reset, the bridge starts a transfer only when the core has
finished the old one, so the old acknowledge can never complete a new transfer. A transfer begun in the first
``pclk`` cycle after ``presetn`` rises waits for that and is then carried out correctly.

No port accepts a transfer while the logic behind it is in reset: ``feq_ready`` is low, ``cov_valid`` and
``swap_valid`` are low, and ``apb_pready`` is low while the bridge is in reset.

nse2k
-----

``nse2k`` has the interfaces, clocks, resets, handshakes, port budgets and rules of ``nse``. It differs in the
tone and group widths, the proposal fields, four registers, the memory words and the length of a fill. What
is not listed as changed below is ``nse``'s. The export latency and the edges at which lines are judged are
given in the specification's section "nse2k, a 2,048-tone derivative", under "Tones, throughput and
latency".

Ports of nse2k
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``feq_tone[10:0]``
     - in
     - Tone index, 0 to 2,047. Bit 10 also selects the bank of the tone table that the port reads.
   * - ``cov_group[6:0]``
     - out
     - Group number, tone / 16, 0 to 127.

A group still exports 28 words, word n being entry n, and every other port is as in ``nse``.

Proposal fields of nse2k
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Fields of ``swap_data`` in ``nse2k``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - tone
     - Tone of the vector that was judged.
   * - 13:11
     - line
     - Line, 0 to 7.
   * - 17:14
     - bits
     - The line's constellation size on that tone, 1 to 15.
   * - 18
     - add
     - 1: the line has margin for one more bit. 0: it should carry one bit less.
   * - 31:19
     - power
     - Bits 15 to 3 of the averaged power after the update, in the 16-bit float format.

The power field is one bit shorter than in ``nse``. The judgement still compares the whole 16-bit code with
the thresholds.

Registers of nse2k
~~~~~~~~~~~~~~~~~~

Four registers change. Every other register, address and rule of section "Registers" is as in ``nse``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description in ``nse2k``
   * - 0x000
     - ID
     - RO
     - 0x4E4B_03xx
     - Bits 31 to 16 read 0x4E4B, which tells firmware that it talks to ``nse2k`` (``nse`` reads 0x4E53).
       Bits 15 to 8 give the register map version 0x03, with the wider MEM_SELECT and MEM_ADDRESS. Bits 7 to 0
       give LANES, so the block reads 0x4E4B_0303.
   * - 0x080
     - MEM_SELECT
     - RW
     - 0
     - Bits 3 to 0: 0 tone table, 1 to 4 power pairs 0 to 3, 5 to 11 covariance memories 0 to 6.
   * - 0x084
     - MEM_ADDRESS
     - RW
     - 0
     - Bits 9 to 0: word address. For the tone table and a power pair, bit 9 selects the bank (tone bit 10)
       and bits 8 to 0 the word (tone bits 9 to 1). For a covariance memory bit 9 is ignored. The register
       keeps bit 9 as written whatever the select.
   * - 0x090
     - MEM_COMMAND
     - WO, reads 0
     - 0
     - As in ``nse``, except that a fill writes MEM_DATA to every word of the selected memory: 1,024 words
       of the tone table or of a power pair, over both banks, and 512 words of a covariance memory. A read,
       write or fill with MEM_SELECT above 11 ends with ``apb_pslverr`` and does nothing.

Memory words of nse2k
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Select
     - Address
     - Word
   * - tone table, banks 0 and 1
     - 0
     - tone / 2, with bit 9 the bank
     - Even tone in bits 31 to 0 and odd tone in bits 63 to 32. Line l's size b in bits 4l+3 to 4l of its half.
   * - power pair m, m = 0 to 3, banks 0 and 1
     - 1 + m
     - tone / 2, with bit 9 the bank
     - Even tone in bits 31 to 0 and odd tone in bits 63 to 32. Line 2m's power code in the low 16 bits of its
       half and line 2m+1's in the high 16 bits.
   * - covariance k, k = 0 to 6
     - 5 + k
     - group x 4 + n / 7, for entries n with n mod 7 = k, bit 9 ignored
     - Real part in bits 31 to 0, imaginary part in bits 63 to 32. Every word is used by the datapath.

Tone 1,500, for example, is held in bank 1 at word 238 of each memory, and MEM_ADDRESS 750 (0x2EE) names it.
Entry 24 of group 100 is word 403 of covariance memory 3 (select 8).

When requests meet in nse2k
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes of section "When requests meet" hold, with a word named by its memory, bank and address. The cases
below add what the banks and the seven covariance memories bring, and the edge at which a vector takes k_pow.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Test access to either bank of the tone table while vectors arrive
     - The memory control holds ``feq_ready`` low for up to two cycles and uses the first, whichever bank the
       access names. A fill holds it low until one cycle after the last of its 1,024 words is written. The
       rule of ``nse`` for vectors accepted before, during and after the transfer holds.
   * - Test write or read of a power word that a read-modify-write is updating
     - As in ``nse``. The access waits for the write-back, so a test write comes last and a test read
       returns the updated word. The word at the same address in the other bank is another word, and an
       access to it does not wait for this update. The relayed pair 3 reads one edge earlier and writes
       back one edge later, so at five lanes its window fills the slot. An access to its word in flight then
       holds ``feq_ready`` low as at six lanes in ``nse`` and takes its cycle at most R + m + 8 cycles (20)
       after it first finds the word in flight.
   * - Test access to the other bank of a power pair while a vector updates one bank
     - The access lands in a free cycle of its own macro and does not change the update in flight.
   * - Test access to any of the seven covariance memories while a group is averaged
     - As in ``nse``, whichever memory the access names.
   * - Fill of the tone table or a power pair
     - The order in which a fill writes its words, and whether it writes both banks in the same cycle, is
       free. Each word holds MEM_DATA when the transfer ends, unless a vector updated a power word after the
       fill had written it, in which case the word holds that update of MEM_DATA.
   * - Register write while vectors arrive
     - As in ``nse``, except that a vector takes k_pow at edge R - 3 (10 at three lanes).
   * - MEM_COMMAND with MEM_SELECT 12 to 15
     - The transfer ends with ``apb_pslverr`` and no memory is accessed. A MEM_COMMAND of 0 still does nothing
       and gives no error.

A core reset clears all 17 memories in 512 cycles, with ``feq_ready`` low, and every rule of section "Resets"
holds for ``nse2k``.
