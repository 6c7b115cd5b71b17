Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had
only the requirements and the plan. They worked concrete cases through it and reported
faults with their failing cases. A second round read the plan and the requirements
again for cases that the first had missed. The table keeps each finding that held,
with the fix now in the specification and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-cycle stall at cycle t loses word t-1 and reads word t twice, because
       the macro takes the held address at the stalled edge while the word already in
       flight is dropped. The canceller then writes word t's result into row t-1.
     - serious
     - During a stall each read port takes the address and chip select that it took
       at the previous edge, through a mux on ``pass_stall`` beside the macro.
     - ``test=stall_cancel``: stalls of 1, 2 and 7 cycles on read words 511, 512, 528,
       1023, 1024, 1535 and 1560, the pass end and the write-back of words 511, 1535
       and 2047, results checked against the model. ``test=stall_load``: the
       previous symbol's decisions released with gaps of 0 to 9 cycles while a load
       pass is throttled. ``test=stall_threshold`` (revision B's bench): the previous
       symbol's eight decisions released in bursts from 200 cycles after the load
       pass starts, at STALL_THR 0, 1 and 3, with the cycle in which each of the first
       24 window words is written checked against the stall rule. A load pass sends
       no soft symbol, so the throttle holds it only while the previous symbol's
       decisions are in flight, and it moves at most one cycle for each of them.
       Stalls later in a load pass cannot occur
   * - R2
     - At 16 lanes the last search pass covers offsets 496 to 511, and its results
       are drained only during the next pass, so a strongest user at offset 500 has no
       soft symbol, decision or code state when the first cancellation pass starts.
     - serious
     - A turnaround of at most one pass slot drains the last results, sends the soft
       symbols, sweeps the seeder and waits for the first decisions. A sweep also runs
       after reset. The budget counts S + 41 slots, 73 at 16 lanes and 63 at 24.
     - ``test=budget``: users at offsets 511 and 2, both rebuilt in the first
       cancellation pass, and a full symbol's period against S + 41 slots (63 at 24
       lanes)
   * - R3
     - Twenty passes from the load pass are all search passes at every lane count, so
       the reference trace would hold no soft symbol, decision or stall.
     - serious
     - SEARCH_PASSES register (1 to S, reset S). The sustained workload uses four
       search passes and crosses the turnaround.
     - ``test=workload`` and the trace match, whose trace holds soft symbols,
       decisions and stalls of each kind
   * - R4
     - After ``rst_n`` alone the decoder still holds soft symbols of tag 0. Their
       decisions match the next symbol's first users, and the in-flight count wraps
       below zero, so every later pass stalls.
     - serious
     - ``fec_flush`` during reset and four cycles after it. Decisions that match no
       queued user are dropped and counted. The in-flight count saturates at zero.
     - ``test=reset_flight``, with a decoder that honours ``fec_flush`` and one that
       ignores it
   * - R5
     - With both halves of the bridge cleared by either reset, ``apb_presetn`` clears
       clk-side flops at any point of the clk cycle, and a write of 40 over 20 can
       leave 60 in the cancellation count.
     - serious
     - Each reset clears only its own domain. The halves use a four-phase handshake,
       the APB half sees the clk reset through a synchronizer, and a transfer that
       meets it ends with ``apb_pslverr``.
     - Sign-off's crossing check, and ``test=apb_reset`` with each reset in every cycle
       of a write and a read
   * - R6
     - The SRAM address and write-mask pins carry a 0.04 ns slew limit. At ss a buf_12
       into the bare pin gives 42.4 ps, so all 176 pins fail.
     - serious
     - The pins are listed as macro pins with that reason, the SDC sets a limit that a
       buffer beside each pin meets, and the flow reads a run-time Liberty copy
       without the 0.04 ns figure.
     - Sign-off's electrical check at every corner and mode, and our own slew report
       at tt
   * - R7
     - A 6-bit cancellation count written as 63 gives 95 passes, 196,080 cycles a
       symbol. A write during a symbol to a count below the current pass runs until
       the counter wraps.
     - minor
     - Values above 40 read back as 40, and settings are shadowed at each load pass.
     - ``test=registers``
   * - R8
     - An entry takes two or more APB reads about 11 clk cycles apart, and an insertion
       between them pairs one user's offset with another's amplitude.
     - minor
     - Reading word 0 copies the entry into a holding register, and STATUS counts
       table updates.
     - ``test=registers``: table read word by word during search passes
   * - R9
     - A late decision for entry 0 of symbol N cannot be told from symbol N+1's
       entry 0.
     - minor
     - Soft symbols and decisions carry the entry and a 4-bit symbol tag.
     - ``test=registers``: late decision for the previous symbol, dropped and counted
   * - R10
     - "512 offsets" read as chips would leave a terminal at chip 300 unsearched.
     - minor
     - Offsets count samples, covering code phases 0 to 255.5 chips.
     - ``test=budget``: users at sample offset 511 and at odd offsets
   * - R11
     - The Liberty charges about 4.4 mW a macro at 80 MHz, and the plan adds 4 mW on
       each of the eight macros, so macro power is counted twice.
     - minor
     - None to the numbers. The addition stays as a deliberate pessimism, and the
       specification says so.
     - Sign-off's power and IR figures, recorded in the run records
   * - S1
     - A user with gain +100 sends -1. Its table amplitude is -100, and rebuilding with
       amplitude times decision gives +100, so subtraction doubles the user for about
       half of all symbols.
     - serious
     - The decision is applied relative to the sign of the amplitude's real part, so
       the symbol's sign counts once.
     - ``test=budget``: a user with symbol -1 is removed and measured again
   * - S2
     - Pass C1's results show user U at full strength. C2 rebuilds and frees U, then
       drains C1's hit on U and queues it again as a new user. The last cancellation
       pass's hits also enter the next symbol's table.
     - serious
     - A drained hit within one sample of a user being rebuilt in the current pass is
       ignored, and results drained in a load pass are discarded.
     - ``test=budget`` (a queued user's old result ignored) and ``test=cases``
       (the last pass's results stay out of the next table)
   * - S3
     - At offsets 9 and 11 a user at offset 10 still measures about half its amplitude,
       so one user takes three entries and is subtracted three times.
     - serious
     - A hit within one sample of an entry belongs to the same user. In search the
       stronger one is kept, and in cancellation only a hit at the entry's own offset
       measures it again.
     - ``test=cases``
   * - S4
     - With no FIFO depths stated, a decoder that holds eight and blocks while its
       output is blocked, an eight-deep decision FIFO and a four-deep soft FIFO hang a
       pass that must send a new soft symbol.
     - serious
     - The decision FIFO holds 32, more than the 24 users that can wait, and stale
       decisions are dropped at the head without waiting for a pass.
     - ``test=deadlock``: 24 users with a decoder that answers only after the
       whole table is sent
   * - S5
     - A user written at the end of C5, while the stall froze the seeder, is rebuilt in
       C6 from a code state of an earlier sweep.
     - serious
     - The seeder sweeps at the start of each pass, and a user is seeded only if its
       entry was written before that sweep started.
     - ``test=cases``: a user found in pass 2 is rebuilt in pass 5, not 4
   * - S6
     - ``apb_presetn`` clears the APB-side address and data just before the clk half
       writes the register, so a mixed value can be written to a wrong address. The
       same holds for read data under ``rst_n``.
     - serious
     - The transfer registers in both directions have no reset and change only while
       the handshake is idle.
     - ``test=apb_reset``
