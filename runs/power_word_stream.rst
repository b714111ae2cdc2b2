Streamed power word
===================

At six lanes a test access to a power word that a steady stream of one tone keeps updating never got a
cycle, so its APB transfer lasted as long as the stream. A power memory's window runs from its read at
R + m to its write-back at R + m + 5, six edges, and the slot at six lanes is also 6 cycles. The next vector
therefore reads the same word at the edge after each write-back. The memory control grants a power access
only in a cycle where the macro is idle and the word is not in flight, and the word had no such cycle until
the stream stopped. At three to five lanes the slot (12, 9 or 8 cycles) leaves free edges after each
write-back, which is why ``nse`` and ``nse2k`` never showed it. Review row R11 had freed the other words of
the memory, and the six-lane bench kept its accesses half a symbol away from the stream's tone.

Fix
---

The memory control now raises ``power_request`` from the cycle after an access first finds its word in
flight until the access is granted, and the input stage holds ``feq_ready`` low while it is high (commit
``f99156a``). The vectors already accepted finish, and the cycle after the last write-back is free. The
request is generated only for a memory whose window is at least as long as the slot: every power memory at
six lanes and, in ``nse2k``, the relayed pair 3 at five lanes, whose window is eight edges. At three lanes it
is a constant zero.

The bound follows from the handshake. An access that first finds its word in flight in the cycle ending at
edge e raises the request at e, so ``feq_ready`` is low from the cycle ending at e + 2 and the last vector is
accepted at e + 1 at the latest. That vector reads memory m at e + 1 + R + m and writes back at
e + R + m + 6, so the access is granted by edge e + R + m + 7. At six lanes R is 8, which gives 15 to 18
cycles.

Runs
----

Synthesis of the RTL of ``f99156a`` and of ``43ab292`` before it, at the built three lanes, with 4 threads:

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``43ab292``
     - ``f99156a``
   * - ``nse``, IHP
     - 34,993 cells, 7,352 registers
     - byte for byte the same
   * - ``nse2k``, IHP
     - 38,559 cells, 8,291 registers
     - byte for byte the same
   * - ``nse``, sky130
     - 29,858 cells, 7,937 registers
     - byte for byte the same
   * - ``nse2k``, sky130
     - 34,296 cells, 9,396 registers
     - byte for byte the same
   * - ``nse``, IHP, LANES = 6
     - 42,421 cells, 7,927 registers
     - 42,232 cells, 7,928 registers
   * - ``nse2k``, IHP, LANES = 5
     - 43,437 cells, 8,673 registers
     - 43,424 cells, 8,674 registers

The cell counts are synthesis's own. The one added register at six or five lanes is the request, and the
other differences come from synthesis's choices on the changed logic. ``make nse-netlist-release`` and the new
``make nse2k-netlist-release`` hold the IHP netlists to release 1.4's and release 1.5's in CI. Both layouts were
built again from ``f99156a`` on this machine (``make layout-all`` for each level, 9 min 35 s together), and
their final DEFs came out byte for byte those of the releases (sha256 652c897e... for ``nse`` and
471cc4b2... for ``nse2k``).

A probe of the six-lane copy, not kept, watched the memory control under a stream of tones 100 and 101 with
test reads and writes of word 50 in every power memory. The longest waits from the first cycle in flight to
the grant were 15, 15, 15 and 17 cycles for memories 0 to 3, within R + m + 7.

The six-lane bench now runs eight streams of one power word with a test read in each power memory, test
writes in memories 1 and 2, and fills of memories 0 and 3 (verification plan, section "Runs outside CI").

.. list-table::
   :header-rows: 1

   * - Six-lane bench, seed 1 unless given
     - RTL of ``43ab292``
     - RTL of ``f99156a``, seeds 1 to 8
   * - Test read or write of the streamed word
     - 163 to 164 pclk cycles (407 to 410 clk), ended only with the stream
     - 14 to 16 pclk cycles (35 to 40 clk)
   * - Fill of the streamed memory
     - 510 and 594 pclk cycles, ended only with the stream
     - 318 to 320 pclk cycles
   * - Stream held by one access
     - 0 cycles
     - 10 to 13 cycles
   * - Verdict
     - FAIL (the limits are 17 to 19 pclk cycles and 325 or 326 for a fill)
     - PASS

.. code-block:: text

   FAIL cycle 72474: read of power memory 0 word 22 took 163 pclk cycles (407 clk cycles), limit 17
   FAIL cycle 130377: fill of power memory 3 word 155 took 594 pclk cycles (1485 clk cycles), limit 326

``make test-lanes-six`` requires these two lines from the RTL of ``43ab292``, and CI runs it with ``make
lanes-six``.

Sign-off
--------

The whole sign-off ran on the layouts rebuilt from ``f99156a``, one level after the other with 8 threads,
92 min 51 s for both:

.. code-block:: text

   SIGNOFF PASS nse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN nse2k (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

Every figure equals the recorded one (record 21 of 21 on both levels): ``nse`` setup +0.179 ns, hold
+0.110 ns, 25.18 mW, and ``nse2k`` setup +0.008 ns, hold +0.034 ns, 27.31 mW. ``nse2k``'s open group is the
slew row of signoff/pending, unchanged. The mutants draw the same three surviving control mutants on both
levels as before. The RTL check, which compares the final netlist with the new RTL, passed on both.
Our own checks (``make -k checks``) on the same layouts, from commit ``7500869``, passed on ``nse``, the
unit proofs against release 1.4 among them, with the power request tied low in ``nse_input`` and taken off
``nse_memctl``. On ``nse2k`` they passed but for the clock tree at slow, 2.705 ns of insertion against 2.7 ns,
the row ``nse2k_clock_tree`` of signoff/pending. The hand-off views were not written again, since the final
DEFs they come from are unchanged.

In ``nse2k`` at five lanes (slot 8, R = 9) the relayed pair 3 reads at R + m - 1 and writes back at
R + m + 6, so its bound is R + m + 8, 20 cycles. ``make lanes-five-nse2k`` streams tones 1,500 and 1,501,
which share word 238 of bank 1 in every pair, and reads, writes and fills that word of pair 3 and reads and
writes it in pair 0 (verification plan, section "Five lanes of nse2k").

.. list-table::
   :header-rows: 1

   * - Five-lane bench of ``nse2k``
     - RTL of ``43ab292``
     - RTL of ``f99156a``, seeds 1 to 8
   * - Read of pair 3's streamed word
     - 4,752 pclk cycles (11,880 clk), ended after the stream stopped at 1,500 vectors
     - 35 to 45 clk cycles, at most 18 pclk (limit 19)
   * - Read of pair 0's streamed word
     - 11 pclk cycles
     - at most 12 pclk cycles (limit 14)
   * - Fill of pair 3
     - not reached
     - 559 to 560 pclk cycles (limit 566)
   * - Verdict
     - FAIL
     - PASS, intervals of 8 to 21 cycles

.. code-block:: text

   FAIL cycle 13689: read of the streamed word of relayed pair 3 took 4752 pclk cycles (11880 clk cycles), limit 19

``make test-lanes-five-nse2k`` requires that failure and the failures of two edited memory controls, one that
ignores the word in flight and one whose request outlives its grant. CI runs both targets.

Not run or not covered
----------------------

- A test read that lands between an update's read and its write-back would return a word that a read just
  before the update also returns, so the ports do not show it. Only the writes and the fills do.
- The bench's fill limit assumes one word for every free edge and has 6 cycles of margin.
- LANES = 4 and 5 of ``nse`` have no request and were not run with a streamed word. The five-lane bench of
  ``nse2k`` exports no group and judges no vector, and with ``clk`` at 8 ns and ``pclk`` at 20 ns its seeds
  meet only two phase offsets. Its limits hold with little margin (18 of 19 pclk cycles, 560 of 566).
