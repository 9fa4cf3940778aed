Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second set of cases came from a
later reading of the plan. Every case below held for the plan as it then
stood. The fix is in the specification (Rangitoto-HAG specification), and the
last column names the test or run that covers it. A row says covered only
when that test exists and passes; otherwise it says open, with the reason.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - At the rated rates three words a cycle enter the store and one leaves,
       so the store fills in about 2,050 cycles. A full ring that held its
       writer would stop the partition, its watermark, and with it the whole
       merged path, capping the store rate at 33% and deadlocking a packed
       ring enabled alone.
     - high
     - A full ring overwrites its oldest word and counts it, a writer waits
       only for bank arbitration, and a disabled ring takes no writes.
     - testbench runs ``workload`` (``store_rate_pct``) and ``overflow``
       (packed ring alone with the raw rings full; lost counts against the
       headers and ``RING_LOST``). Status: covered, the runs pass.
   * - DR-02
     - With the merge at one hit a cycle the packer port is full, so each
       summary, header or full-time word needs an extra cycle. Without a
       ready the packer lost words uncounted. Three sums of up to 31 weighted
       charges need about 87 bits.
     - high
     - Registered ready from the packer back through the sums and the
       coincidence unit to the merge, skid buffers at each stage, a stall
       freezing the coincidence input and table write together. Products are
       rounded to 18 bits and the sums to 23, in two summary words.
     - testbench runs ``coinc`` and ``overflow`` (drops counted only at the
       merge queues and marked by GAP words). Status: covered, the runs pass.
   * - DR-03
     - A strobe while a partition FIFO still holds 600 cycles of older
       records put the slice header ahead of them, with a negative time
       difference after it. Strobes while the packer's gate was closed were
       lost.
     - high
     - Strobe times are queued, and a SLICE item leaves the merge only once
       the frontier has passed the slice time. A pending item opens the
       packer's gate.
     - testbench run ``slices``. Status: covered, the runs pass.
   * - DR-04
     - Partition B hands over record 100 and its watermark then rises to
       120. The top sees B's queue empty with watermark 120 and emits A's
       110 before B's 100.
     - high
     - Each watermark is delayed by the record latency from the pins to the
       merge head, and a record held at the fork counts as the head.
     - Murphi merge model (a variant without the delay is shown to fail) and
       testbench run ``smoke``. Status: covered, the models and the run pass.
   * - DR-05
     - Reads of consecutive words in consecutive cycles land out of order
       when a writer wins one bank first, and a pointer counting landed
       writes exposes a stale word when word 17 lands before word 16.
     - high
     - The readout has fixed priority at every bank and only a queue's head
       requests, so a port's words land in order and the visible pointer
       advances over landed words alone.
     - Murphi store model and testbench runs ``workload`` and ``latency``.
       Status: covered, the runs pass.
   * - DR-06
     - A channel disabled mid-pulse stopped with its pulse flag set and held
       both merges, or emitted a stale record after re-enable. A pedestal
       step froze the baseline for good.
     - high
     - Disable clears the pulse state with the gate open until clear, and
       withdraws the pending start. Hits are suppressed after enable until
       the taps refill. Saturation closes the record, releases the restorer
       and re-arms below threshold.
     - testbench run ``channel``. Status: covered, the runs pass.
   * - DR-07
     - A read of a partition register in flight at a core reset got no
       answer, and the slave saw the core reset only through an
       unsynchronised edge.
     - high
     - The core reset reaches the slave through a two-flop synchroniser on
       ``axi_clk``, the slave answers SLVERR and holds its ready outputs low
       until the partitions report reset done.
     - testbench run ``resets``. Status: covered, the runs pass.
   * - DR-08
     - An AXI reset during a register write could leave a mix of old and new
       bits in a core register, or a clock-gate latch metastable.
     - high
     - Flops that cross to the other clock are reset synchronously in their
       own domain, and the four-phase handshake makes each write whole or
       absent.
     - testbench run ``reset_phase``. Status: covered, the runs pass.
   * - DR-09
     - With the reset synchroniser flops in a scan chain, a shifted zero
       reset the design mid-shift.
     - high
     - Each synchroniser is bypassed by its reset port in test mode, and its
       flops stay out of the chains.
     - scan shift simulation through every chain with zeros at every
       position. Status: covered, ``scan-sim-part`` and ``scan-sim-top``
       pass on the placed netlists with no reset during shift (run record
       007).
   * - DR-10
     - At six taps the outline came to about 7.8 mm2 against 7, and per-bank
       queues would have added about 5,800 flops.
     - high
     - Area budgeted by cell class, ``TAPS`` set from the first synthesis,
       queues per port, read data registered once per bank-port channel.
     - first synthesis cell count and the outline computed from it (run
       records 001, 003 and 006). Status: covered. The outline itself is
       8.05 mm2 since the bank-port channels were sized from their wires
       (run record 014) and stays open in the pending list.
   * - DR-11
     - With only TopMetal2 and Metal5 at the top the horizontal Metal1 rails
       were never joined, so the top's cells floated.
     - high
     - The top grid adds vertical TopMetal1 stripes outside the partitions
       and over the banks, joined to Metal5 and TopMetal2.
     - grid and drop checks of the top's sign-off run and the project's
       electromigration check. Status: covered, the grid and drop checks of
       the top's sign-off run pass (0.09%, run record 014) and the
       electromigration check gives 13.7% of the limit (run record 014).
   * - DR-12
     - The FIFO macro's 6.56 ns read leaves 0.50 ns at the slow corner, so a
       load-enable mux at its output register fails.
     - medium
     - Read data is registered at the pins with no logic in front, and the
       macro clock may be scheduled early.
     - placed and routed slack on the FIFO read paths at the slow corner.
       Status: covered, +0.52 ns placed (run record 002) and
       +1.31 ns routed with the macro clock 1.0 ns early, in a partition
       that passes its sign-off (run records 008 and 013).

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A partition with a 400-record backlog runs 800 cycles late, so every
       light-traffic record of another partition waits at the merge and a
       small merge queue drops most of them, although the merge has spare
       rate.
     - high
     - The fork holds a partition while its merge queue is full and drops
       copies only once its FIFO level reaches ``DROP_MARK``.
     - testbench run ``overflow`` (light partition beside a backlog, no
       drops below the mark). Status: covered, the runs pass.
   * - SR-2
     - An asynchronously asserted reset could pull the AXI ready outputs low
       just after an edge that the master saw as accepting, losing the
       transfer, and could change crossing flops at any time.
     - high
     - Both edges of every reset are clocked through the two synchroniser
       flops, so reset reaches running logic only on its clock's edge, and
       the slave sees the core reset on ``axi_clk`` flops.
     - testbench runs ``resets`` and ``reset_phase``. Status: covered, the
       runs pass. The crossing check of sign-off adds the structure of the
       synchronisers when it runs.
   * - SR-3
     - A consumer that waits for valid before raising ready never saw a word,
       because reads were issued only after ready.
     - high
     - The first waiting word is fetched without ready, and the fetch
       latency is counted from the ready edge to the next word.
     - testbench run ``latency``. Status: covered, the runs pass.
   * - SR-4
     - After the packed ring overwrote a FULL_TIME word, the words after it
       decoded against a stale time base.
     - high
     - The readout replaces packed words by fillers after a loss up to the
       next FULL_TIME or SLICE word, and the packer writes a time-base word
       at least every 64 words. Only a read of the packed ring ends the
       wait for the discard, so a header issued after a filler slot does not.
     - testbench runs ``workload`` (packed stream decoded after its losses)
       and ``header_loss`` (a loss of 757 words while the packed ring's own
       header waits at the output), the store bench's ``margin`` case
       (discard against the cycle model) and the reference model's tests.
       ``overflow`` loses no packed word. Status: covered, the runs and the
       model's tests pass.
   * - SR-5
     - A read in flight to the oldest slot of a full ring could meet a write
       of the same slot and return a record 512 places newer.
     - high
     - The readout keeps 64 slots between its unread words and the writer's
       next word, skipping and counting the oldest words at that margin.
     - Murphi store model (a variant without the margin is shown to fail)
       and testbench run ``overflow``. Status: covered, the runs pass.
   * - SR-6
     - Under round robin the packer lost about one bank cycle in sixteen to
       the writers and the readout, and a lost cycle is never recovered.
     - high
     - The packer has priority over the partition writers, and the readout
       issues no read to the bank of the packer's next write. The readout
       reads up to two words ahead and puts such a read off behind them, or
       passes the word and reads it in the next cycle when the next slot
       would need it at once, so that it loses no slot however often the
       packer restarts on that bank. A slot it holds back counts as offered
       and not taken at its port. The writers on a bank go fullest first, so
       that a writer that lost the bank's cycle to the readout or the packer
       catches up.
     - testbench runs ``workload`` (``store_rate_pct`` = 100 with held slots
       counted), ``writer_rate`` (every port takes every word of the
       sustained workload over 14,012 cycles), ``full_rate`` (a word at the
       port in every one of 4,012 cycles while the packer writes in every
       cycle, held headers counted as offered) and ``packer_pauses`` (a word
       in every cycle while the packer pauses during bursts of a backlogged
       packed ring), and the store bench, whose model never lets a read take
       the packer head's bank. Status: covered, the runs pass.

Review of the store's write path change
---------------------------------------

Run 016 missed the outline, and its denser trials missed setup on the far
banks' write data and the groups' read data. The proposed change registered
the outer banks' write data beside each bank, loaded in the arbitration
cycle from the queue heads in the arbiter's order, with the bank still
writing at E3. A reviewer with no part in it worked the cases below through
the specification and the RTL and ran the locked testbench on a copy of the
change (24,265 far-bank writes, none different from the grant stage's
drive). Read after write at one slot, a ring wrap at the margin, the
packer's bank rule, the skid buffer under toggling ready, a reset in
mid-write, writers and the packer on one far bank, a disabled ring and idle
power all held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - WR-1
     - The write data's channel crossing moves into the arbitration cycle
       behind the queue heads' read and the select, and ends at a flop
       (setup 0.2 to 0.5 ns) in place of the bank's data pins (setup -0.94 to
       -0.20 ns). The crossing keeps logic in its cycle.
     - high
     - Register the far banks' whole drive at the grant stage in the central
       column, so that the crossing is wire alone. A second variant
       registered every port's head word and decoded bank at the grant stage
       (407 flops), leaving one AND-OR level before the channel.
     - Neither variant was taken. At global route both raised the overflow
       (47,459 and 30,321 tracks against 15,342 without) and the setup miss
       (-7.257 and -1.952 ns against -1.313 ns), and the floorplan of
       release 1.1 with its ECO closes the crossings without them (runs 017
       and 018). Status: closed, no RTL change.
   * - WR-2
     - The far banks' address and enables still cross in the grant cycle, and
       the earlier bank clock that the read side needs takes 1.0 ns of it.
     - high
     - As WR-1.
     - Sign-off timing of run 018 on the banks' address and data pins.
       Status: closed by run 018.
   * - WR-3
     - Hold into a bank's data pins (0.32 to 1.05 ns of hold time) from a
       register beside it fails unless the bank is clocked at least 0.65 ns
       early: a register that reloads at the write edge would store another
       writer's word.
     - medium
     - As WR-1. No register stands beside a bank.
     - Not applicable, the change was not taken.
   * - WR-4
     - The eight new clock gates, centred on their registers beside the far
       banks, take their enables across the channel, and the flow expects 51
       planned gates.
     - medium
     - As WR-1.
     - Not applicable, the change was not taken.
   * - WR-5
     - 512 more flops make the top's clk chains 1,571 flops long, over the
       floorplan check's limit of 1,500.
     - medium
     - As WR-1. The storage audit took 245 flops out instead.
     - ``make check-floorplan`` on run 017's placement. Status: covered.
   * - WR-6
     - The change's cells (about 44,700 um2 with the second read of each
       queue) take about half the area that the denser floorplan saves.
     - medium
     - Count every cell of a change in the area plan before taking it.
     - The area plan in the physical design note. Status: covered.

Review of release 1.4
---------------------

The coincidence count and its ECO on release 1.3's top were reviewed by a
reviewer who had no part in them, with the specification, the interface,
the RTL patch, the patch cells and the physical design note. The reviewer
found no fault in the patch cells' equivalence with the patched RTL (from
every register state, reachable or not), the resets of the new flops, the
start of the count against the port statistics, saturation, or a core or
AXI reset in mid-read.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14-1
     - The patch's route moved the wires of a release 1.3 net into a bank's
       write data (``_082116_`` to ``rebuffer20612``), whose slew came out
       2.566 ns against 2.507 ns at sign-off. The ECO's rounds saw it and
       ignored it as a start net, and the physical design note said the
       sessions started clean.
     - high
     - Start nets over a slew or capacitance limit are opened to repair, and
       a round ends clean only with no violation anywhere.
     - Sign-off of ``hag_eco1`` in run 021, electrical. Status: covered.
   * - R14-2
     - A read of ``COINC_COUNT``: the count can change after the register
       file raises its acknowledge and before the slave takes the data two
       cycles later, while the specification promised read data held with
       the acknowledge.
     - medium
     - The specification names the exception. The slave takes its answer at
       a fixed cycle, so the value is well defined.
     - Testbench run ``coinc``, read timing. Status: covered, the run passes.
   * - R14-3
     - The top's unit notes still listed 0x028 as unmapped, read counters in
       the decode cycle only, and lacked the new flops among the crossing
       and storage registers.
     - medium
     - Notes updated.
     - Not a test: the documents.
   * - R14-4
     - The clock gating section lacked the count's two gates, whose enable
       decodes the address and compares the count, against the rule of
       registered enables.
     - medium
     - Gates listed, with the exception and its slack.
     - Sign-off timing of runs 021 and 023. Status: covered.
   * - R14-5
     - The new gates hang on the free tree and switch in idle; the idle ratio
       of the ECO's layout had not been measured.
     - low
     - Measured on the ECO's routed netlists.
     - ``make simchecks``, idle power: 13.6% against at most 15% with a
       steady pedestal (run 021), 19.9% with the noisy pedestal of release
       1.5 (run 024). Status: open, the idle target is missed (closure
       report, Idle power).
   * - R14-6
     - The new flops were chained by distance alone: 11 of 18 new scan links
       crossed between clock branches, against the chains' rule.
     - low
     - They follow each other on one branch before they cross.
     - ``make simchecks-eco1``, scan shift, and sign-off hold in run 021.
       Release 1.5 chains the flops with the flow's own stitching (run 023).
       Status: covered.

Faults of release 1.4
---------------------

Four faults of release 1.4's RTL were found after its release, each with a
legal input that the runs of the time did not reach. Release 1.5 mends each
cause, and a bench run that failed on release 1.4's RTL passes on the
mended one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F14-1
     - The packer kept its time base from every word that it issued, while
       the store dropped the words of a disabled packed ring. After a slice
       strobe before ``CTRL`` was written, or after the packed ring was
       switched off and on under load, the ring's first HIT words referred
       to words that it never took, with no loss in the header.
     - high
     - The packer takes ``CTRL.ring_en[4]`` between items and marks each
       word with it, and the store drops by that mark. A disabled ring
       clears the time base, so the first HIT after reset or after an
       enable follows a FULL_TIME or SLICE word.
     - Testbench run ``packed_base`` (after ``slices``): the start-up
       sequence of the integration notes, the packed ring switched off for
       400 cycles and six times briefly under load on all channels, and an
       enable with the packer idle. Every HIT is decoded from the words that
       the ring delivered. Status: covered, the run passes.
   * - F14-2
     - A packed-ring loss while the ring's own header waited at the output
       was followed by data words: the header, issued after a filler slot,
       ended the wait for the discard.
     - high
     - Only a read of the packed ring ends the wait for the discard.
     - Testbench run ``header_loss`` (after ``overflow``). Status: covered,
       the run passes.
   * - F14-3
     - At each burst start that met the packer's bank the readout held its
       read for a cycle, and with ``ro_ready_i`` high the port lost a word
       six cycles later (8 cycles in 4,012 under full load).
     - high
     - The readout reads up to two words ahead in slots that read no bank
       of their own, puts a read that meets the packer's bank off behind
       them, and with one word ahead (none in a header or a filler) passes
       the word on the packer's bank and reads it in the next cycle. A slot
       still held back counts as offered and not taken in the port
       statistics.
     - Testbench runs ``full_rate`` (after ``latency``) and
       ``packer_pauses`` (F15-1): a word in every cycle of the window.
       Status: covered, the runs pass.
   * - F14-4
     - At ``TAPS`` 4 to 8 the AXI slave and the register file kept 31 bits
       of the write data, so bit 31 of ``WEIGHT_LO`` and ``WEIGHT_HI``, the
       sign of tap 3 and tap 7, was lost.
     - medium
     - Write data is kept up to the widest field written at the ``TAPS``
       built (``REG_WDATA_W``).
     - Testbench run ``weights`` (after ``axi``) at ``TAPS`` = 2 and, with
       ``make function-taps8``, at ``TAPS`` = 8. Status: covered, the runs
       pass.

Faults of release 1.5
---------------------

Two faults of release 1.5's RTL were found after its layout, each with a
legal input that the runs of the time did not reach. The mended layout
(run 025) mends each cause, and a bench run that fails on release 1.5's
RTL passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F15-1
     - With the packed ring backlogged and the packer pausing during bursts,
       each restart of the packer on the bank of the burst's next read cost
       a word read ahead, and from the third in a burst a slot was held with
       ``ro_ready_i`` high (7 cycles in 8,000 without a word at the port).
     - high
     - With one word ahead in a data slot, or none in a header or a filler,
       the readout passes the word on the packer's bank, reads the word
       after it and reads the passed one in the next cycle, into the ahead
       buffer when its slot must wait.
     - Testbench run ``packer_pauses`` (after ``full_rate``) and the store
       bench's stalled-consumer case. Status: covered, the runs pass.
   * - F15-2
     - Under the sustained workload partition writers whose heads share a
       bank were granted in turn, no faster than they were fed, and a bank
       that lost two of three cycles to the readout and the packer refused a
       record of the third writer (7,005 of 7,006 taken).
     - high
     - The writers on a bank go fullest first, so that a writer that lost a
       cycle of its bank to the readout or the packer catches up on the
       others.
     - Testbench run ``writer_rate`` (after ``workload``). Status: covered,
       the run passes.
