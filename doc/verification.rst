Verification of the noise spectrum estimator
============================================

The block is verified at its ports by one self-checking testbench, ``nse_tb``, against a reference model,
``nse_model_pkg``. Both were written from "Noise spectrum estimator specification" and "Interface of the
noise spectrum estimator" alone, without looking inside the RTL units. The bench drives random and directed
traffic on all four interfaces, predicts every export word, proposal and register read with the model, and
fails on the first difference. It is run once for each entry of its run list, and each run seeds its own
random numbers from ``+seed``, so a failing run repeats exactly.

Reference model
---------------

The model is untimed. It takes the accepted vectors in the order in which the bench sees them at
``feq_valid`` and ``feq_ready``, and each APB transfer at the cycle where it ends, and it updates registers
and all nine memories exactly as the specification describes. It is bit-exact wherever a value leaves the
block.

.. list-table::
   :header-rows: 1

   * - Function
     - What the model does
   * - Slicer
     - Grid rounding with ties up, clipping, the b = 1 sign rule, the b = 3 map, the corner rule of odd b
       from 5, error saturation to 10 bits, and error 0 for b = 0
   * - Products and sums
     - The 28 cross entries in pair order, the 8 powers, and the group sums
   * - Group rules
     - New, continued, closed and dropped sums, GROUP_DROPS, the order error, and the first vector after a
       core reset
   * - Power
     - The update computed exactly in units of 2^-30 and rounded to the nearest code, a tie to the larger,
       with k_pow stored as at most 8
   * - Covariance
     - C + ((s - C + h) >> k_cov) on each part, into memory and the export list
   * - Monitor
     - Remove above D_b, else add below A_b for b below 15, in ascending line order, for ``eval``
       vectors without ``hold``
   * - Registers
     - The map, reset values, W1C and clear-on-write bits, saturation of k_pow, error responses and zero
       read data on errors
   * - Memory window
     - Read, write and fill on the tone table, power and covariance memories, in the word layouts of the
       datapath
   * - Core reset
     - Registers and group state to their reset values, both FIFOs emptied, every memory word zero

The model does not decide which proposals a full FIFO drops. The bench accepts the proposals at the port
when they are the model's list with some entries taken out, in order, and the number taken out equals
SWAP_DROPS. Where the interface leaves an order free, the bench either keeps the two requests apart (the
configuration changes only while no vector is in flight) or accepts each outcome that the interface allows
and carries the one it saw into the model. This is done for the test accesses that meet a power or
covariance read-modify-write, and for the transfers that meet a reset.

Bench
-----

Each run resets both domains, reads LANES from the ID register, and then runs one test sequence. The
block's inputs change 1 ns after a clock edge, and the outputs are sampled at the edge, so the bench never
races the design's registers. ``pclk`` runs at 20 ns with a phase taken from the seed, and ``clk`` at the
period that the run list passes in ``+period_ns``.

These checks run in every run, whatever the test sequence.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Export words
     - Each word taken at ``cov_valid`` and ``cov_ready`` equals the model's next word in data, group and
       ``cov_last``. No word is missing, repeated or unexpected.
   * - Export latency
     - Word 0 of every group is sampled with ``cov_valid`` high 8 cycles after the acceptance of the
       group's last tone, under any ``cov_ready`` history.
   * - Proposals
     - The port's proposals are the model's list with exactly SWAP_DROPS entries taken out, in order. With
       ``swap_ready`` high and LANES below 6 none may be missing.
   * - Register reads
     - Every read equals the model. Errors occur exactly where the map says, and a read that ends in error
       returns zero. GROUP_DROPS, SWAP_DROPS and STATUS are compared after each stretch of traffic.
   * - Slot
     - ``feq_ready`` stays low for S - 1 cycles after each acceptance.
   * - Reset ports
     - While ``rst_n`` is low, ``feq_ready``, ``cov_valid`` and ``swap_valid`` are low. While ``presetn``
       is low, ``apb_pready`` is low, and it is never high outside an access phase.
   * - Memory clear
     - After a core reset ``feq_ready`` stays low for at least 512 cycles and rises within 600, and
       STATUS bit 1 reads 1 while the clear runs.
   * - Time-outs
     - An APB transfer that takes 4,000 ``pclk`` cycles, or a run that passes its watchdog, fails.

Runs
----

Runs are named as the sign-off bench names them, by their plusargs. The review findings R1 to R12 and the
second review's cases S1 to S5 are those of "Design review". Release 1.1 (commit ``16ab5ee``) passes all
twelve runs at three lanes with the bench and model of release 1.0 unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - What it does and checks
     - Covers
   * - test=workload,seed=1
     - Three symbols of 1,024 tones at full rate with both ready inputs high, on a tone table whose even
       and odd tones differ on every line, then tones repeated beside neighbours that share a power word.
       Checks every interval at S = ceil(36 / LANES) and the latency against the limit of 9, and prints the
       figures.
     - Throughput, R4
   * - test=backpressure,seed=2
     - Four phases of 512 tones with single-cycle, long and random drops of ``cov_ready`` and
       ``swap_ready``, with gaps, tone jumps, and ``feq_valid`` falling while it waits. Many proposals meet a
       full FIFO.
     - R1, R7 (hold-off)
   * - test=tonetable,seed=3
     - Tone-table write, read and fill with ``feq_valid`` low, then at full rate: a write between two visits
       of its tones, reads during traffic, a fill under vectors on hold, then traffic that uses the new words.
     - R2
   * - test=convergence,seed=4
     - The specification's power example at k_pow = 4 (codes 0x7480 and 0x7C1C), then 800 updates at
       k_pow = 8 (written as 15) and k_cov = 7, with errors from 1 up to the saturated 2^19. Each power ends
       within 2^(k_pow - 12) of its target and each covariance within half a sum LSB, equal to the model.
     - R3
   * - test=groups,seed=5
     - Tone 0 without ``first`` after the reset, a repeated tone 31, a restart within group 1, a restart at
       tone 20, tone jumps, ``hold`` inside a group and at its first tone, order errors with W1C, the export
       hold-off across three group ends with ``cov_ready`` low, and 1,500 vectors of random jumps, repeats
       and restarts.
     - R7, S2
   * - test=slicer,seed=6
     - Samples at, beside and between the points of every constellation, at the clip limits, past the
       corners of odd b, with equal magnitudes and at -8192 and 8191, starting with b = 4 and a real part of
       +96. k_pow and k_cov are 0, so every power and group sum is seen exactly, and line 0 carries a unit
       error on one tone of each group.
     - S1
   * - test=collisions,seed=7
     - Test writes and reads of power words swept across the read-modify-write of a vector on the same word,
       and test writes of covariance words swept across the averaging of their group. Each outcome must be
       one that the interface allows, and memory must agree with the export that was seen.
     - R6, R11 at three lanes
   * - test=apbreset,seed=42
     - An APB reset while a tone-table write is held by the memory clear, then a write begun in the first
       ``pclk`` cycle after ``presetn`` rises, which must land after the held one. Then 24 APB resets swept
       across a write crossing to the core, each followed in the first cycle by a write of other data to
       another register. The first register holds its old or its new value, and no other register changes.
       Both outcomes must occur. Last, APB resets in mid-traffic.
     - R5, S3
   * - test=resets,seed=27
     - Core resets in mid-symbol, one while a register write is in flight. Transfers during the reset end
       with ``apb_pslverr``. After each reset, a vector, an APB transfer and both ready inputs in the first
       cycle, a tone-table write to word 511 made during the clear, and tone 0 without ``first``. Then 16
       core resets swept across a register write in flight, and 32 resets of about one cycle timed from the
       transfer's setup phase in steps of 2.5 ns, so that some end just after its request rises. Each
       transfer must end. After an error end the register holds its reset value, after a normal end its
       reset value or the written one, and every other register keeps its reset value. Writes performed
       after the reset and writes left without effect must both occur. Then core resets 0 to 11 cycles after
       a group's last tone, unloaded lines with thresholds set, lines unloaded after averaging, and a reset
       with words waiting in both FIFOs.
     - R7 (reset in mid-symbol), S4, S5
   * - test=registers,seed=36
     - Reset values, writes and reads of every register with address bits 1 and 0 set, k_pow saturation,
       unmapped addresses, memory commands with a select above 8, writes, reads and fills of all nine
       memories, the drop counters and order error with their clearing rules, and the depth of the proposal
       FIFO (24 proposals with ``swap_ready`` low leave 16 and drop 8). Then 8,200 vectors of eight
       proposals with ``swap_ready`` low drive SWAP_DROPS to its saturation at 0xFFFF, and thresholds one
       code above, equal to and one below the updated power are set for every line and size.
     - Register map, thresholds
   * - test=random,seed=11
     - Six rounds of random configuration, tone tables, flags, jumps, gaps and ready patterns, with APB
       resets and a core reset in mid-traffic. Then core resets shorter than a cycle at each of 12 cycles
       after a group's last tone, whose export must be lost.
     - All of the above at random
   * - test=random,seed=12,test_mode=1
     - As the previous run, from another seed, with ``test_mode`` high, so both resets bypass their
       synchronizers and act directly. A reset shorter than a cycle then reaches the core's registers
       without being stretched to whole cycles.
     - All of the above at random, direct resets

Assertions
----------

The RTL carries assertions, which the simulator checks in every bench run and in the runs outside CI below. A
failing assertion fails the run. Those of the power update, its memory ports and the monitor are listed here.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Assertion
     - Module
     - Rule
   * - ``lane_on_schedule``
     - ``nse_power``
     - Each lane registers line l's power at the slot-timer step that the schedule expects, edge
       5 + floor((28 + l) / LANES).
   * - ``lane_held``
     - ``nse_power``
     - Stage 1 of memory m comes after lines 2m and 2m + 1 are registered and within a slot of it, so the
       next vector has not yet overwritten them.
   * - ``read_word_held``
     - ``nse_power``
     - No test read takes a memory's datapath read edge, so the word that stage 1 takes is the datapath's.
   * - ``slot_length``
     - ``nse_power``
     - The slot is at least 6 cycles, so each write-back comes before the next vector's read.
   * - ``k_pow_range``
     - ``nse_power``
     - k_pow is at most 8.
   * - ``datapath_first``
     - ``nse_power_port``
     - No test access meets a datapath read or write-back on the macro.
   * - ``read_and_write_apart``
     - ``nse_power_port``
     - The datapath never reads and writes back at the same edge.
   * - ``read_after_write_back``
     - ``nse_power_port``
     - A datapath read comes only when no word of that memory is in flight.
   * - ``write_to_word_read``
     - ``nse_power_port``
     - Each write-back goes to the word address that was read (R10).
   * - ``load_after_read``
     - ``nse_power_port``
     - The write register loads only while a word is in flight.
   * - ``no_left_over``
     - ``nse_monitor``
     - At slots of 8 cycles or more, no proposal is left pending when the next vector's first pair is judged.
   * - ``pairs_apart``
     - ``nse_monitor``
     - A vector's later pair never finds its own lines still pending.

Runs outside CI
---------------

Two make targets hold the shared power update of release 1.1 to what the locked bench cannot show at three
lanes. Each builds a design that sign-off does not judge: ``make lanes-six`` a copy of the RTL whose package
sets LANES = 6, and ``make r12-compare`` release 1.0's RTL (commit ``3a5554d``) beside the working tree. Each
has a test target that must see it fail. CI runs ``make lanes-six`` and ``make test-lanes-six`` (15 s
together), as it does ``make lanes-five-nse2k`` and its test below, and ``make r12-compare`` stays outside it.

``make lanes-six`` runs a bench of its own (scripts/lanes_six_tb.sv) against the reference model. It sets
k_pow = 3 and k_cov = 2 and thresholds that differ by size, and fills a tone table of 256 tones in which every
line's size differs between neighbouring tones and about one line in eight is unloaded. It then holds
``feq_valid`` high through six symbols of 256 tones, the later five judged and some tones on hold, and a tail
of repeated tones beside neighbours that share a power word, 1,571 vectors in all. Every interval must be the
6-cycle slot. During the stream it makes test writes and reads to each power memory in turn, half a symbol
away from the stream's tone so that the model's order of updates and accesses is exact. Each memory command
must end within 14 ``pclk`` cycles, and a transfer still open after 400 counts as starved and ends the run.
Every export word with its latency of 8 cycles, every proposal, every test read and SWAP_DROPS are checked
against the model, and after the stream all 512 power words are read back and compared. ``SIM_SEED`` sets the
seed, and ``LANES_SIX_COMMIT`` runs a commit's RTL instead of the working tree's. ``make test-lanes-six`` runs
it on two copies of release 1.0's power update edited by scripts in tests/cases, and requires the expected
failure from each. One keeps each power memory busy for six edges, from the read to the write-back, and a
test write starves. The other writes back to the word of the vector that the input side now holds, and a
power word differs from the model.

At six lanes a memory's window, from its read to its write-back, fills the slot, so the next vector reads a
streamed word at the edge after its write-back. The same run therefore goes on to eight streams of one power
word, after a fill of the tone table with size 4 on every line, so that each vector updates both lines of
every memory. A stream holds ``feq_valid`` high on tone t with ``first`` on every vector, or on tones 2k and
2k + 1 in turn with ``first`` on 2k. Sixteen vectors in, the bench makes one access to word t / 2: a test
read in each of the four power memories and a test write in memories 1 and 2 (80 vectors a stream), and a
fill of power memories 0 and 3 (200 vectors a stream). MEM_SELECT, MEM_ADDRESS and MEM_DATA are written
before the stream starts, so that only the MEM_COMMAND transfer and the reads of MEM_DATA meet it. Each case
checks the following:

* The MEM_COMMAND transfer ends within a memory command's 10 ``pclk`` cycles, plus the wait of at most
  R + m + 7 ``clk`` cycles for the word's write-back (R = 8), plus one cycle for the crossing. That gives
  17, 18, 18 and 19 ``pclk`` cycles for a read or write in memory 0 to 3. A fill also writes one word in
  each of the four edges of six that the stream leaves its macro, 768 ``clk`` cycles, so its limits are 325
  and 326 cycles for memories 0 and 3. The stream must still be running when the transfer ends.
* Outside such a transfer every interval is the 6-cycle slot. Inside it the stream may be held, by at most
  R + m + 7 cycles in all, since ``feq_ready`` is low only while the access waits for its cycle.
* A test read returns the word after a whole number of the stream's updates, at least those that read the
  word before the setup phase and at most those that read it before the transfer ended. The run prints
  which update it matched.
* After a test write and the drain, the streamed word holds MEM_DATA updated by the stream's last j
  vectors. j lies between the number of updates that read the word after the transfer ended and the number
  that read it after the setup phase. The bench replays these updates from the line powers that the model
  computed.
* After a fill the same holds for the streamed word, and all 512 words of the memory are read back. Every
  other word holds MEM_DATA.
* After every stream the streamed word of all four memories equals the model.

During these streams a transfer counts as starved only after 2,000 ``pclk`` cycles, so that an access that
waits for the stream to stop still ends, and its length is printed.

On the RTL of ``43ab292`` each of the eight transfers lasts until its stream stops. ``make test-lanes-six``
also runs the bench on that RTL (``LANES_SIX_STARVED``) and requires the FAIL lines of the read of power
memory 0 and of the fill of power memory 3::

    FAIL cycle 72474: read of power memory 0 word 22 took 163 pclk cycles (407 clk cycles), limit 17
    FAIL cycle 130377: fill of power memory 3 word 155 took 594 pclk cycles (1485 clk cycles), limit 326

We also ran the bench once, with seed 1, on five hand-made faults in copies of the memory control of
``f99156a``, whose power accesses hold ``feq_ready`` low while they wait. Each fault failed at least one of
the checks above. With the request for the in-flight word raised for every power command, the fill of
memory 3 held the stream for 85 cycles, and with the request not dropped at its grant the two fills held it
for 160 and 370 cycles. With it raised for any pending memory command, vectors of the first stream came
7 cycles apart and the fills held the stream for over 500 cycles. With the grant blind to the word in
flight, the write to memory 2 and the fill of memory 0 left words that no count of updates gives, while the
four reads passed. With a read's halves swapped after a wait, all four reads returned words of no update.
These copies are not kept as make targets. Built in Verilator, the bench prints the same lines, cycle for
cycle, as in the simulator on the RTL of ``43ab292`` and of ``79efbc2`` (seed 1).

``make r12-compare`` runs the bench's workload run (``test=workload``) under scripts/trace_tb.sv, which writes
the block's outputs once a ``clk`` cycle, on release 1.0's RTL and on the working tree's, both at the
package's LANES and with ``swap_ready`` high as that run keeps it. Both bench runs must pass, and
scripts/r12_compare.py requires each trace to hold at least 10,000 cycles. It compares the export words
(``cov_valid``, ``cov_data``, ``cov_group``, ``cov_last``) cycle for cycle, the proposals as an ordered list
in which each word must equal release 1.0's and arrive from two cycles earlier to one cycle later, and the APB
transfer ends as an ordered list of read data and error bit. ``feq_ready`` is reported but not judged. A line
it cannot parse, an empty or short trace, or an unknown handshake bit where release 1.0's is known fails the
comparison. ``R12_COMMIT`` compares a commit's RTL instead of the working tree's. ``make test-r12-compare``
requires it to fail on the working trace with one proposal's lowest digit changed, on the trace with a line
cut short, and on an empty trace.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Check
     - Design
     - Result
   * - ``make lanes-six``, seeds 1 to 3
     - ``16ab5ee`` at LANES = 6
     - Pass at each seed: 1,571 vectors, longest test command 10 ``pclk`` cycles, every power word equal to
       the model.
   * - ``make test-lanes-six``
     - release 1.0, the two edited copies
     - Both runs fail as required (a test write still open after 400 ``pclk`` cycles, and wrong power words).
   * - ``make lanes-six``, seed 1
     - ``43ab292`` at LANES = 6
     - Fail: the reads and writes take 163 to 164 ``pclk`` cycles and the fills 510 and 594, each ending
       after its stream's last vector.
   * - ``make lanes-six``, seeds 1 to 8
     - ``79efbc2`` (the RTL of ``f99156a``) at LANES = 6
     - Pass at each seed: 2,451 vectors, reads and writes 14 to 16 ``pclk`` cycles (35 to 40 ``clk``
       cycles), fills 318 to 320 (795 to 800 ``clk`` cycles), the stream held 10 to 13 cycles by each
       access.
   * - ``make test-lanes-six``
     - the two edited copies and ``43ab292``
     - All three runs fail as required, in about 11 s.
   * - ``make r12-compare``
     - ``3a5554d`` against the working tree with the RTL of ``16ab5ee``, LANES = 3
     - Pass: 5,432 export words equal cycle for cycle, 7,256 proposals (7,220 two cycles earlier and 36 one
       cycle earlier) and 148 APB transfer ends equal as lists.
   * - ``make test-r12-compare``
     - edited, cut and empty traces
     - All three fail as required.

Figures
-------

The workload run prints these figures at the built LANES = 3 and a ``clk`` period of 8.0 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Requirement
   * - vector_interval_cycles
     - 12
     - ceil(36 / LANES)
   * - lanes
     - 3
     - 3 to 6
   * - export_latency_cycles
     - 8
     - 9 or less
   * - mvectors_per_s
     - 10.42
     - 4.1 or more

Running the bench
-----------------

The sign-off command runs every entry of the run list with ``signoff run signoff/nse.toml --only
design,bench``. To run one by hand, build with Verilator from the project's root::

    verilator --binary --timing --timescale 1ns/1ps +define+FUNCTIONAL --top-module nse_tb \
      -Mdir build/tb/obj -o nse_tb rtl/nse_pkg.sv rtl/tech/ihp/*.sv <the other rtl/*.sv> \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      tb/nse_model_pkg.sv tb/nse_tb.sv
    build/tb/obj/nse_tb +test=workload +seed=1 +period_ns=8.0

A run passes when its last line is ``BENCH PASS``. ``+verbose`` prints the steps of a test sequence as
they start. The bench's test sequences are methods of a class, which the simulator compiles once each;
written as module tasks, they were copied into every caller and the build took 18 minutes instead of half
a minute.

Release 1.2
-----------

Release 1.2's bench and model were a patch of release 1.1's, applied to a copy beside the RTL's patch, and
are now tb/ itself, as the RTL holds release 1.2's change. The model holds SWAP_ENABLE, the ID version 0x02 and the
map with 0x014, and gives each proposal its line and judge edge A + R + m + 4. The bench records the window of
each SWAP_ENABLE write, from its setup phase to the edge where ``apb_pready`` is sampled. A pair judged before
the window must follow the old value, one judged after it the new value, and one judged inside it may follow
either. With every line enabled, the old tests print the same lines and cycle counts on the patched RTL as
release 1.1's bench on release 1.1.

The sign-off command takes at most 12 runs, so the four new tests run after four of the old ones in the same
simulation, with ``+next`` and ``+next_seed``, after a core reset and with the stimulus settings at their
defaults. Each also runs alone by ``+test``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=registers,seed=36`` then ``swapregisters,seed=13``
     - SWAP_ENABLE's reset value and read-back at every byte address, bits 31 to 8 after writing ones, each
       bit alone, the ID value 0x4E53_02xx, and no error at 0x014
   * - ``test=apbreset,seed=42`` then ``swapenable,seed=16``
     - About 120 writes of SWAP_ENABLE under a 300-vector stream, each judged pair held to the value at its
       judge edge (review row R15)
   * - ``test=backpressure,seed=2`` then ``swapfifo,seed=14``
     - Lines switched off while the FIFO is full, so that the drops and SWAP_DROPS differ from release 1.1,
       and the 16 entries already in the FIFO still sent
   * - ``test=resets,seed=27`` then ``swapresets,seed=15``
     - A core reset alone in mid-traffic (the register returns to 0xFF), an APB reset alone (it keeps its
       value), APB resets that cut a write, and an access in the first possible cycle after each reset

On release 1.1's RTL all four new tests fail, on the ID read and on ``apb_pslverr`` at 0x014. On the patched
RTL with the monitor's mask taken out all four fail, and ``swapfifo`` reads 32 drops where 20 are due. A mask
read at acceptance fails ``swapenable`` on two seeds of two. Nine more hand-made faults in the new logic (reset
value 0, a wrong write decode, a read of zero, a stuck read bit, 0x014 unmapped, the old ID, shifted data bits,
crossed lines, disabled lines counted as drops) are each caught by at least one new test. These were run once
on copies and are not kept as make targets. ``make lanes-six-swap`` runs the RTL at six lanes with lines 0 to
2 switched off and on while proposals are left over (review row R17), and ``make test-lanes-six-swap`` shows
it failing on the RTL without the mask.

Release 1.3
-----------

Release 1.3 must give release 1.2's value at every output port in every cycle. ``make release-compare``
builds release 1.2's RTL from its commit (``RELEASE_1_2``, by default ``2dfff61``) by unpacking rtl/ and eco/
and applying eco/rtl.patch, which must apply with no offset or fuzz. It then runs ``test=workload`` and
``test=swapenable`` under scripts/trace_tb.sv with the working tree's bench, on that RTL and on the working
tree's, and scripts/trace_compare.tcl requires the two traces of each test to be equal at all 11 output ports,
``scan_out`` included, in every ``clk`` cycle. Every bench run must pass, and the traces must hold at least
40,000 cycles of the workload and 5,000 of ``swapenable``. A missing, empty or short trace, a simulation that
ends with an error or runs past 600 s, or a failing bench run fails the comparison. ``make
test-release-compare`` runs it on a copy of the working tree's RTL whose power update sum gate closes one
cycle early (tests/cases/release_compare_short_enable.sed), so that memory 3's lines lose their sums, and
requires a port difference on both tests.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Check
     - Design
     - Result
   * - ``make release-compare``
     - ``2dfff61`` patched against the RTL of ``eb86b28`` (release 1.2's function)
     - Pass: 41,964 cycles of the workload and 5,688 of ``swapenable`` equal at every port.
   * - ``make release-compare``
     - ``2dfff61`` patched against the RTL of ``4eb2cf7`` (release 1.3)
     - Pass: 41,964 and 5,688 cycles equal at every port.
   * - ``make test-release-compare``
     - the sum gate's enable one cycle short
     - Both tests fail as required. ``swap_data`` first differs in cycle 15,297 of the workload and 1,539 of
       ``swapenable``, and the bench stops each run after 20 failures.

A gate whose enable is too narrow loses a load in some cycle, and a port trace shows only the losses that
reach a port. So each group whose gate is wider than its old load condition asserts in the RTL that its next
value equals its present value whenever the gate is closed: ``settings_held`` and ``thresholds_held`` in the
register file, ``swap_drops_held`` for SWAP_DROPS, which loaded in every cycle before, and
``group_number_held`` in the input stage. ``make gate-holds`` runs the bench runs that reach them (registers
for the first two, backpressure and the workload for the others) in the simulator, which checks concurrent
assertions, and ``make test-gate-holds`` narrows each gate's enable in a copy of the RTL
(tests/cases/gate_holds_*.sed) and requires its assertion to fail. The running sums, the snapshot bank and
the lanes' power registers keep their gates' enables and take their data through an AND with a window.
``sum_window``, ``snapshot_window`` and ``power_in_window`` assert that each gate opens only inside its window,
and ``make test-data-windows`` shortens each window by a cycle in a copy and requires the workload to fail on
it. The sign-off bench builds without assertions, so these runs are our own.

The six-lane runs pass on release 1.3's RTL: ``make lanes-six`` (1,571 vectors, every power word equal to the
model, 2,100 export words right) and ``make lanes-six-swap`` on seeds 1 to 3, outside CI.

Release 1.3's RTL is not proved equal to release 1.2's as a whole. We tried it once, by hand, with the
equivalence checker on release 1.3's synthesized netlist against a reference written from release 1.2's RTL
(scan_en and test_mode held low, both clocks listed). The checker found ``A_WEN`` and ``A_REN`` of all nine
memories unequal, which is the intended change of the memory wrapper. With release 1.3's wrapper taken into
the reference, it found no relation between the registers and gave no answer within 15 minutes, with or
without its option that reads clock gates as enables. Unit by unit, release 1.3's nse_regs, nse_apb,
nse_input, nse_memctl, nse_accum and nse_lane, synthesized alone, were proved equal to release 1.2's units,
and a narrowed SWAP_DROPS gate made nse_regs unequal. nse_cov, whose only change is the gate of the group and
k registers, stayed undecided. These runs are not kept as make targets. The port traces on two tests and the
hold assertions above stand in for the whole-design proof.

Release 1.4
-----------

Release 1.4 runs ``clk`` at 8.0 ns with release 1.3's RTL, which it does not change. The locked bench and
model run at the period that sign-off passes (``+period_ns=8``), on the RTL and both netlists, with coverage
and mutants. ``make release-compare`` now builds release 1.3's RTL from its commit (``RELEASE_1_3``, by
default ``4eb2cf7``) as it stands, runs both RTLs at design.json's period, and requires each log's first line
to show it. On the workload (42,014 cycles) and ``test=swapenable`` (5,684 cycles) every output port holds
the same value in every cycle. ``make test-release-compare`` still fails the short sum gate, and also fails
runs left at the bench's default period.

At 8.0 ns five ``clk`` cycles equal two ``pclk`` cycles, so a run sees ``pclk``'s edge at only two offsets
from ``clk``'s, x and x + 4 ns, with x set by the phase that the bench draws from the run's first seed (review
row R24). Sign-off's APB reset, core reset and register runs now start from seeds 42, 27 and 36, whose edges
fall 1.26, 2.29 and 3.32 ns after ``clk``. With the random runs at 0.24 and 0.62 ns, five of the eight
0.5 ns bins of the 4 ns window are hit in sign-off. ``make crossing-offsets`` runs each of the three cases,
with its SWAP_ENABLE test after it, from nine seeds, the sign-off seed and release 1.3's among them. Each run
dumps ``clk`` and ``pclk`` for its first 200 ns, the offset is read from the dump and compared with the
phase that the bench draws for the seed, and every case must pass on every seed and hit all eight bins.
The record goes to ``crossing_offsets/offsets.tsv`` in the build folder. ``make test-crossing-offsets``
fails a seed list that hits three bins, a missing log and a cut dump.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Check
     - Design
     - Result
   * - ``make crossing-offsets``
     - RTL, 8.0 ns
     - Pass: 27 runs, each case over 8 of 8 bins
   * - ``make release-compare``
     - release 1.3's RTL against the working tree's, 8.0 ns
     - Pass: 42,014 and 5,684 cycles identical
   * - ``make equiv-release-units``
     - the 17 modules of design.json's files and the whole design
     - Every one proved equal to release 1.3's, the whole design in 17 s
   * - ``make test-equiv-release``
     - nse_slicer with the corner tie's ``<`` made ``<=``
     - Unequal, first difference at ``error_im[6]``
   * - ``make lanes-six lanes-six-swap``
     - RTL, LANES = 6, 8.0 ns
     - Pass: 1,571 vectors, and seeds 1 to 3 of the swap run
   * - ``make gate-holds``, ``make test-data-windows``
     - RTL
     - Pass, and each narrowed enable or window fails

``make equiv-release UNIT=name`` synthesizes one module of the working tree alone and proves it equal to a
reference written from release 1.3's same module. Only a proof passes: an unequal verdict, a run out of its
budget (``EQUIV_RELEASE_BUDGET``, 900 s), a crash or a missing file fails. ``make equiv-release-units`` runs
it on every module whose file differs from release 1.3's, and on the whole design when none does. Release 1.4
adds no register, so no duplicate or precomputed register needs a proof or an assertion. The references
take an unknown value in release 1.3's RTL (an array read out of range in nse_regs, nse_memctl and nse_cov)
as free, as ``make equiv`` does. A port that the new module adds is tied low if it is an input and taken off
if it is an output, so ``nse_input`` and ``nse_memctl``, which gained the power request after release 1.5, are
proved for the request at its three-lane value of zero, and the proof of the whole design covers the request
itself. ``make test-equiv-release`` also requires an unequal verdict on a copy of ``nse_input`` that uses the
request the wrong way round.

Release 1.5: nse2k
------------------

The bench and the model take the define ``NSE2K``, as the RTL does, and without it they preprocess to release
1.4's text. ``make bench-release`` runs both files of the working tree and of release 1.4 (``cd5d40d``, from
``git archive``) through the simulator's preprocessor without defines, drops blank lines and requires equal
text (2,265 and 568 lines), apart from the one hunk of the model that section "Judge edges and the export
latency" below gives. ``make test-bench-release`` changes one line of a copy of the model and must see
the check fail. ``make nse-netlist-release`` synthesizes release 1.4's RTL with today's scripts and requires
nse's netlist to be byte-identical to it, and ``make test-nse-netlist-release`` changes one gate and must
see the comparison fail. All four run in CI.

Under ``NSE2K`` the model holds 2,048 tones and 128 groups, the twelve memory selects with 1,024-word tone
and power windows (address bit 9 the bank) and 512-word covariance memories (bit 9 ignored), the seven-way
covariance placement, the 10-bit MEM_ADDRESS, the ID 0x4E4B_0303, the repacked proposal and the export
latency (8), which the bench's latency check reads from the model. ``nse2k``'s bench has
twelve runs, as design_nse2k.json lists them. The workload sweeps tones 0 to 2,047 three times and reads
back the first and last words of both banks of every memory. The groups run is followed by ``test=banks``,
which covers groups 63 and 64 in one symbol, group 127, tone 2,047 followed by tone 0, repeated tones at
1,023 and 1,024, two words at one 9-bit address in both banks, the covariance alias through bit 9, selects 12
to 15 with read, write and fill ending in an error and a command of 0 ending without one, a fill of all twelve
selects, tone-table writes and fills in bank 1 at full rate, power words of one bank written and read while the
other bank is updated, a k_pow or threshold write that begins after a vector's acceptance, a held group end
released by short export bursts, and the clear of every word after a core reset. The other runs are
``nse``'s, with tones and groups over the full range.

``pclk`` runs 0.1% slow in ``nse2k``'s bench (20.02 ns, inside sign-off's 1% rule), so that its edges drift
across ``clk``'s. Each APB reset, core reset and SWAP_ENABLE trial first waits for the next of the eight
0.5 ns offset bins, and the bench fails a crossing case that misses a bin (review row R24). With ``pclk`` at
20.0 ns the APB reset case met one bin of eight.

The registers that ``NSE2K`` adds each carry an assertion that ties them to the value they stand for:
``tone_select_held`` (the tone table's registered bank and half select), ``ring_is_count`` (the covariance
averager's one-hot ring of seven memories against its entry count), ``word_select_held`` (stage 1 of the
power update's one-hot select), ``relay_in_slot`` and ``relay_tone_ready`` (power pair 3's relay stage, whose
window of eight edges must stay inside the slot), and ``threshold_answer_held`` (the threshold word read
beside the thresholds). The last was seen to fail on a copy with its gate narrowed to reads, in a scratch run
that is not kept as a test case.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Check
     - Design
     - Result
   * - ``signoff run signoff/nse2k.toml --only design,bench``
     - nse2k RTL, 8.0 ns
     - Pass: 16 of 16, latency 8 cycles, 10.42 M vectors/s, 84,414 workload cycles
   * - coverage and mutants of nse2k
     - nse2k RTL
     - 100% of lines (817) and branches (347), 30 of 30 mutants, 17 of 20 in control
   * - ``make bench-release``, ``make nse-netlist-release``
     - nse without the define
     - Pass, and both failing cases fail
   * - ``make equiv-release-units``
     - the changed modules and the whole design, against release 1.4
     - Every one proved equal, the whole design in 17 s
   * - ``make LEVEL=nse2k trace-compare``
     - sky130 and IHP netlists of nse2k
     - Pass: 84,414 and 6,200 cycles identical

The three control mutants that survive in ``nse2k``'s draw are those of ``nse`` below (the snapshot busy
flag stuck at 0, ``~finish`` stuck at 1 in the input stage, and the inverted slot-timer tap in the load
enable of side-information bank 1). 288 extra seeded runs and two directed cases gave traces equal to the
unmutated RTL's.

Judge edges and the export latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor judges lines 2m and 2m + 1 of a vector accepted at edge A at A + R + m + 4, and reads
SWAP_ENABLE there. In the RTL the power update counts its steps from the vector's slicer edge, and it takes
R from the edges at which the lanes register each line's power, 5 + floor((28 + l) / LANES). So the judge
edges follow LANES and the depth of the pipeline ahead of the lanes' product registers, and nothing after
them. Neither stage that ``NSE2K`` can switch on lies ahead of them. The averager's select stage
(``COV_SELECT_REGISTER``) sits between the covariance read registers and the export FIFO, which the power
update never passes. Power pair 3's relay stage (``POWER_RELAY_PAIRS``) sends the pair's read one edge
earlier and takes its write one edge later, so its stage 1 and its judge edge stay where they are.

We measured this with scripts/judge_edges_tb.sv, which wraps the bench, records each acceptance of an
``eval`` vector without ``hold`` and each judgement of the power update (``judge_valid``), and compares the
offsets with the model's rule. On the workload every copy of ``nse2k``'s RTL below judged every pair at one
offset in all 4,166 vectors.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Copy of nse2k's RTL
     - Export latency
     - Judge edges, pairs 0 to 3
   * - as built (pair 3 relayed, no select stage)
     - 8
     - A + 17, 18, 19, 20
   * - ``COV_SELECT_REGISTER`` = 1
     - 9
     - A + 17, 18, 19, 20
   * - ``POWER_RELAY_PAIRS`` = 0 and = 4'b1111
     - 8
     - A + 17, 18, 19, 20
   * - ``LANES`` = 4
     - 8
     - A + 15, 16, 17, 18
   * - one register ahead of the slicers (tests/cases/judge_front_stage.sed)
     - 9
     - A + 18, 19, 20, 21

Release 1.4's rule already took LANES from the ID register, but it wrote the product edge as a bare 5, and
``nse2k``'s export latency was a constant of its own. The model now names the product edge ``PRODUCT_EDGE``
(5) and takes both from it: the judge edges as before, and under ``NSE2K`` the export latency as
``PRODUCT_EDGE`` + 3 + ``COV_SELECT_STAGES``. A stage ahead of the lanes is then one change of
``PRODUCT_EDGE``, which moves the export and every judge edge, and the averager's select stage is one change
of ``COV_SELECT_STAGES``, which moves the export alone. The rule deliberately does not read the export
latency, because the select stage raises it to 9 with no judge edge moved.

A judge edge one cycle off can't be seen through SWAP_ENABLE alone, because the register changes 10 or 11
edges after a write's setup phase and the pair's window runs to the end of the transfer (section "Not
covered"). Release 1.4's rule passed the SWAP_ENABLE run on the copy whose edges moved. ``nse2k``'s bench
therefore also holds each proposal to its pair's judge edge J at the swap port. A proposal enters the FIFO at
J + 1 at the earliest and is taken one edge later, so none may be taken before J + 2. A proposal taken just
after an edge at which ``swap_valid`` was low entered the empty FIFO at that edge, and nothing can have held
it back before, since at slots of 8 cycles or more no vector leaves proposals pending for the next. It must
then be taken exactly at J + 2. Each run prints how many proposals met each rule. In the sign-off runs
between 211 and 4,245 proposals a run met the exact rule, except in the collisions run, which makes no
proposal. ``nse``'s bench keeps release 1.4's checks, so this check is ``nse2k``'s only.

``make LEVEL=nse2k bench-latency-nine`` shows both rules on two copies of the RTL at latency 9. One sets
``COV_SELECT_REGISTER`` in a copy of rtl/nse_pkg.sv and ``COV_SELECT_STAGES`` to 1 in a copy of the model.
The other adds a register ahead of the slicers to a copy of rtl/nse_input.sv, delaying the slicers and the
group start together, and sets ``PRODUCT_EDGE`` to 6. Each runs the workload and the SWAP_ENABLE test under
scripts/judge_edges_tb.sv, once with the model as it is and once with release 1.4's rule put back by
tests/cases/judge_rule_old.sed. The target passes only when the model's rule passes all four runs with the
measured edges and latency 9, release 1.4's rule passes the select stage, and it fails the front stage on
both runs with proposals taken three edges after its judge edges and with the measured edges against it.

.. code-block:: text

   bench_latency: select, new rule, workload: BENCH PASS, latency 9, judged at A + 17 18 19 20, rule A + 17 18 19 20 (status 0)
   bench_latency: select, old rule, workload: BENCH PASS, latency 9, judged at A + 17 18 19 20, rule A + 17 18 19 20 (status 0)
   bench_latency: front, new rule, workload: BENCH PASS, latency 9, judged at A + 18 19 20 21, rule A + 18 19 20 21 (status 0)
   bench_latency: front, new rule, swapenable: BENCH PASS, judged at A + 18 19 20 21, rule A + 18 19 20 21 (status 0)
   bench_latency: front, old rule, workload: BENCH FAIL stopped after 20 failures, judged at A + 18 19 20 21, rule A + 17 18 19 20 (status 0)
   BENCH FAIL cycle 28142 (225140.000 ns): proposal 75c5c800 (tone 0 line 1) taken at cycle 28142 from an empty FIFO, 3 edges after its judge edge 28139, not 2
   bench_latency: front, old rule, swapenable: BENCH FAIL stopped after 20 failures, judged at A + 18 19 20 21, rule A + 17 18 19 20 (status 0)
   BENCH FAIL cycle 20664 (165316.000 ns): proposal 68072000 (tone 0 line 4) taken at cycle 20664 from an empty FIFO, 3 edges after its judge edge 20661, not 2
   PASS bench_latency: the bench's rule passes both stages at latency 9, release 1.4's rule passes the select stage and fails the front stage

On a scratch copy of the bench without the proposal edge check, the target failed as it must, because
release 1.4's rule then passed both runs of the front stage. The target runs in CI, after ``nse2k``'s bench.
It takes 11 s, and it is the only run that shows the rule still moving with a stage ahead of the lanes and
the port check still able to catch a rule one edge off, which the bench's own runs at latency 8 can't show.

Without the define, the model's text differs from release 1.4's by the name ``PRODUCT_EDGE`` alone: its
declaration and the one line of the rule that reads it. ``make bench-release`` now compares each file's
difference from release 1.4 with a committed expected patch where one exists
(scripts/bench_release_nse_model_pkg.diff, written by ``make bench-release-patch``). The two must be equal
line for line, so any other difference fails, and so does a missing listed line. The bench has no patch and
must still equal release 1.4's text. We chose this over leaving the rule out of the comparison or keeping
release 1.4's rule for ``nse`` alone behind the define, because either would let ``nse``'s rule drift from
``nse2k``'s without a failing check. ``make test-bench-release`` fails the model whose memory size leaked
from ``nse2k`` (5 differing and 3 listed lines) and the model with release 1.4's rule put back (1 differing
and 3 listed lines), and passes the bench in both.

``make judge-table`` (also run by the target) prints the rule's edges for LANES 3 to 6 from release 1.4's
model, ``nse``'s and ``nse2k``'s, requires the three to be equal, and requires ``PRODUCT_EDGE`` = 6 to move
every edge by one. At LANES = 3 all three give A + 17, 18, 19 and 20. ``nse``'s twelve sign-off runs print
the same lines as at the previous commit, and ``nse2k``'s twelve the same apart from the new count of
proposal edges (compared log by log without the simulator's own closing lines).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Design
     - Result
   * - ``signoff run signoff/nse2k.toml --only lock,design,bench,coverage,mutants``
     - nse2k RTL, 8.0 ns
     - Bench 16 of 16, latency 8, 10.42 M vectors/s. 100% of lines (817) and branches (347), 30 of 30
       mutants, 17 of 20 in control. Lock not applicable in the worktree (no lock folder beside it)
   * - ``signoff run signoff/nse.toml --only lock,design,bench,coverage,mutants``
     - nse RTL, 8.0 ns
     - Bench 16 of 16, latency 8, 10.42 M vectors/s. 100% of lines (749) and branches (333), 30 of 30
       mutants, 17 of 20 in control. Lock as above
   * - ``make LEVEL=nse2k bench-latency-nine``
     - two copies of nse2k's RTL at latency 9
     - Pass, with release 1.4's rule failing the front stage as it must
   * - ``make bench-release``, ``make test-bench-release``
     - nse without the define
     - Pass with the listed hunk, and both failing cases fail

The three surviving control mutants of both levels are those listed above and in section "Not covered". The
port check of proposal edges did not catch them, since none moves a judge edge or a proposal.

Five lanes of nse2k
~~~~~~~~~~~~~~~~~~~

Power pair 3 of ``nse2k`` reaches the power update through its relay stage, so its macro reads at R + m - 1
and writes back at R + m + 6. At LANES = 5 the slot is 8 cycles and R = 9, so under a steady stream of one
power word that window of eight edges leaves the word no free cycle, and the memory control holds
``feq_ready`` low for an access that finds the word in flight (the specification's sections "Memories" and
"Schedules of nse2k"). ``make lanes-five-nse2k`` runs a bench of its own (scripts/lanes_five_nse2k_tb.sv) on a
copy of the package with LANES = 5, built with ``nse2k``'s define and design list. CI runs it and its test,
16 s together, and ``LANES_FIVE_COMMIT`` runs a commit's RTL instead of the working tree's.

The bench fills the tone table with size 4 on every line, sets k_pow = 3 and holds ``feq_valid`` high with
tones 1,500 and 1,501 in turn, ``first`` on 1,500, so that every vector updates word 750 (bank 1, word 238) of
every pair. During the stream it reads that word once from pair 0 and six times from pair 3, fills pair 3,
reads the word and two other words of pair 3, writes the word in pair 3 and in pair 0, and reads it again from
both. The stream ends 24 vectors after the last access, or at 1,500 vectors if an access never ends.

Every memory command must end while the stream still runs, and within a limit counted in ``pclk`` cycles from
the setup phase to ``apb_pready``. An access to a free macro takes 9 or 10, and a wait of D ns in the core
adds at most ceil(D / 20 ns).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Access under the stream
     - Longest wait in the core
     - Limit (``pclk`` cycles)
   * - streamed word of pair 0, or another word
     - 7 ``clk`` cycles, up to the cycle after the write-back
     - 14, with one more for the crossing as in the six-lane run
   * - streamed word of pair 3
     - 21 ``clk`` cycles, R + m + 8 = 20 after the access first finds the word in flight and one at the read
       edge before that
     - 19
   * - fill of pair 3
     - 1,389 ``clk`` cycles, 1,023 words in at least 6 of every 8 cycles and 21 at the streamed word
     - 566

Each interval between acceptances under the stream must be 8 to 21 cycles. The last vector accepted before a
hold writes back 18 cycles (R + m + 6) after its acceptance, the access takes the next cycle, and
``feq_ready`` is high again one cycle later.

Words are checked against the model's power update. The bench keeps the slicer errors that the model computes
for each accepted vector and replays the model's update from the last known content of the word, which is
zero after the clear and then the data of the fill or test write. The read and write-back edges above give
the updates that may have landed before an access began and before it ended, and a test read must return
the word after one of them. A fill or test write restarts the replay from its data after any update of its
own window, so a write that an update's write-back overwrote fails the next read or the read-back. After the
stream the bench reads back all 1,024 words of pair 3, which must hold the fill's data except word 750, which
must be the test write followed by every later update. Word 750 of pair 0 is checked in the same way, that of
pairs 1 and 2 must equal the model, and word 238 in bank 0 of every pair must still hold zero or the fill.

``make test-lanes-five-nse2k`` requires three failures. Commit ``43ab292``, the RTL before the request for a
word in flight, must fail on pair 3's first read, which waits as long as the stream. A copy of the memory
control whose power access no longer waits for a word in flight (tests/cases/lanes_five_flight_ignored.sed)
must lose a test write, and a copy whose request outlives its grant by a cycle
(tests/cases/lanes_five_request_held.sed) must give a longer interval.

.. code-block:: text

   FAIL cycle 13689: read of the streamed word of relayed pair 3 took 4752 pclk cycles (11880 clk cycles), limit 19
   FAIL cycle 13689: read of the streamed word of relayed pair 3 ended after the stream had stopped at 1500 vectors
   FAIL lanes_five_nse2k: 2 failures

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Design
     - Result
   * - ``make lanes-five-nse2k``, seeds 1 to 8
     - RTL of ``f99156a``, LANES = 5
     - Pass at each seed: 357 or 358 vectors, intervals of 8 to 21 cycles with 10 holds, accesses to pair
       3's streamed word 35 to 45 ``clk`` cycles (at most 18 ``pclk`` cycles), to pair 0's 24 to 30 (at most
       12), the fill 559 or 560 ``pclk`` cycles (1,397 or 1,400 ``clk``), and every word equal to the
       replayed model
   * - ``make lanes-five-nse2k LANES_FIVE_COMMIT=43ab292``
     - ``43ab292``, LANES = 5
     - Fail as above. Pair 0's read ended in 11 ``pclk`` cycles, and every interval was 8 cycles
   * - ``make test-lanes-five-nse2k``
     - ``43ab292`` and the two edited copies
     - All three fail as required. The lost fill and test writes show as reads that match no replay, and
       the held request as an interval of 22 cycles

The same bench built with Verilator by hand gave the same figures on seed 1, and the same failure on
``43ab292``. A scratch copy that also watched the memory control on seeds 1, 3 and 7 saw pair 3's accesses
granted up to 20 cycles after they first found the word in flight, which is the bound itself. A test read that lands between an update's read and its write-back returns the word before the
update, which the replay also accepts, so only writes and fills can show that order. With ``clk`` at 8.0 ns a
``pclk`` edge meets ``clk`` at only two offsets in a run, so the eight seeds give two sets of transfer
lengths.

Memory power
------------

Sign-off's power check charges each memory macro's access energy on the rising edge of A_CLK, under
conditions on A_MEN, A_WEN and A_REN, and it takes the probability of each condition as the product of the
three pins' probabilities. Release 1.2's wrapper drove A_REN as the inverted write select, so the product was
close. Release 1.3's wrapper drives A_WEN and A_REN only with A_MEN, so the product undercounts every access
by about the fraction of cycles in which the macro is busy. ``make memory-power`` puts counted edges in place
of that product. It runs ``test=workload`` with seed 1, the run that sign-off's power uses, on the working
tree's RTL under scripts/memory_power_tb.sv, which counts the rising edges of each of the nine macros in each
of the eight states of the three pins. scripts/memory_power.py charges every edge with the energy that the
macro's typical Liberty gives for its state and divides by the run's length. It forms sign-off's A_CLK share
again from sign-off's activity file by the product rule, replaces it with the counted one, and judges the
corrected total against ``MEMORY_POWER_GOAL_MW`` (38.0 mW). ``MEMORY_POWER_SIGNOFF`` names the sign-off
folder (build/signoff/nse by default), and ``MEMORY_POWER_COMMIT`` runs a commit's RTL instead.

The check fails on a missing or unparsed input, a macro without counts, a macro whose edges do not add up to
the run's cycles, more than four edges with a pin unknown (the first edge of the run has them), a Liberty
whose A_CLK lacks one of the eight conditions or draws energy on its falling edge, a run more than 1% longer
or shorter than sign-off's workload, and macro rows of the power table that do not add up to
macro_power_mw. The counts are the same when the pins are sampled at the falling edge before each rising
edge. We checked once, by hand, that the rest of each macro's internal power in sign-off's table is what its
other pins draw, on all nine macros of both layouts below, to 1 nW. ``make test-memory-power`` first
requires the unedited inputs to pass with a goal of 1,000 mW, then a failure on its own line for each case:
a macro left out of the counts, the tone table's read edges set to zero, a counts line cut short, a Liberty
cut off inside A_CLK, a Liberty without the read condition (tests/cases/memory_power_*.sed), a missing
report, and a goal of 1.0 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout and RTL
     - sign-off macros (mW)
     - corrected macros (mW)
     - sign-off total (mW)
     - corrected total (mW)
   * - release 1.2's function, RTL of ``eb86b28``
     - 10.753
     - 10.747
     - 42.538
     - 42.532
   * - release 1.3's first layout, working tree's RTL
     - 2.399
     - 10.246
     - 23.581
     - 31.429

Every run counts 41,964 cycles, against 41,973 in sign-off's run of the netlist. Both RTLs make the same
accesses (for example 3,124 reads and 1,048 writes of the tone table, and 1,360 reads and 1,878 writes of
covariance memory 0). Counted A_CLK power is 9.553 mW on release 1.2's RTL, of which 0.50 mW is idle edges
with A_WEN or A_REN high, against 9.559 mW that sign-off forms. On release 1.3's RTL it is 9.053 mW against
sign-off's 1.205 mW.

Not covered
-----------

* GROUP_DROPS is not driven to its saturation at 0xFFFF. A vector drops at most two sums, and no more than
  one on average over a long run, so it would take about 65,000 vectors, or nearly 800,000 cycles, in every
  pass of the run list. SWAP_DROPS, whose vectors drop eight proposals each, is saturated in the registers
  run.
* The sign-off bench runs only the built LANES = 3. ``make lanes-six`` runs six lanes in CI, where the
  proposal drops that only LANES = 6 can cause with ``swap_ready`` high are counted against SWAP_DROPS, and
  its streams of one word make test reads, writes and fills wait for a write-back. LANES = 4 is run by
  neither. At LANES = 5 only ``make lanes-five-nse2k`` runs, for ``nse2k``, and it exports no group and
  judges no vector.
* A test read of a streamed word that lands between an update's read and its write-back returns the word
  before that update, which a read landing just before the update's read also returns. The ports can't
  tell the two apart, so only a test write or a fill shows such a landing.
* A mask that takes effect up to 8 edges late can't be told apart at the ports. The core writes
  SWAP_ENABLE 10 to 11 edges after the setup phase and the transfer ends 8 to 10 edges after that, so such a
  design still meets the rule of review row R15. Delays of 1 to 8 edges survived the bench, 9 was caught on
  one seed of two, and 10 or more on both. ``nse2k``'s bench holds the judge edge itself to the port through
  the proposals' edges, but a mask whose value is delayed while the judge edge stays is still unseen.
* The rule that proposals already pending when a bit is cleared are still sent can't be seen at the ports:
  a proposal is pending for at most 5 edges, fewer than the 10 before the register changes. The FIFO half of
  the rule is checked.
* Pairs judged during a write's transfer pass with either value, and under back-pressure SWAP_DROPS may
  then read up to that many more than the model until the next read. A SWAP_ENABLE write that overlaps a core
  reset is not modelled, and the tests keep the two apart.
* The sign-off draws of mutants on the patched copy (the default and ``--seed 2``) drew no mutant in the new
  logic, so the new logic rests on the hand-made faults above.
* Thresholds, k_pow and k_cov are changed only between stretches of traffic, because the interface leaves
  free the vector from which a change takes effect.
* ``scan_en`` stays low, and ``test_mode`` is high only in the last random run, which makes no APB transfer
  while the core is in reset. Scan is checked by its own shift simulation.
* Three mutants survive in the sign-off draw of the release run of release 1.1 (commit ``46b4870``, run
  record "Release 1.1 sign-off"), and the same three in CI's draw on that commit, because no port of the
  built design can show them. An earlier draw (``signoff run --only lock,design,bench,coverage,mutants`` on
  commit ``16ab5ee``) listed only the second and third. Its list of mutants was not kept, so whether the
  snapshot mutant was drawn there and caught is not known.

  With the averager's snapshot busy flag stuck at 0, the input stage holds back a group's last tone only
  while the export FIFO holds a word. The snapshot is busy with that FIFO empty only until the group's first
  word arrives, 8 cycles after the group's last tone, and the next complete group reaches its fifteenth tone
  no sooner than 14 slots later. The averager and the input stage are unchanged since release 1.0, where the
  same mutant survived for the same reason.

  With ``~finish`` stuck at 1 in the input stage's sum write, a group's last tone also writes its total into
  the running sums. The group rules close the sum at that tone, so the next vector that adds to the sums
  restarts them, and a ``hold`` vector leaves them alone. This mutant also survived in release 1.0.

  The third inverts the slot timer's tap in the load enable of side-information bank 1, so the bank reloads
  from the input stage in every cycle in which the parity tap reads 1 and no vector is at its bank step. At
  three lanes this only moves a vector's load of bank 1 from edge R - 1 to R - 2, where the input stage
  already holds the same vector, and the next reload comes no sooner than the vector's edge R + 12, well
  after its last step at R + 7. Only k_pow could then differ, and the bench changes it only between
  stretches of traffic. At six lanes under a steady stream the reload falls in the cycle of memory 3's write
  register and judgement, so every second vector writes its lines 6 and 7 to the next vector's tone, and
  ``make lanes-six`` fails on it with 1,295 failures and the assertion ``write_to_word_read``. The RTL is
  correct as it stands, so we leave the design as it is.
