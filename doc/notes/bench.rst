Testbench
=========

``hag_tb`` drives ``hag`` at its ports only and checks what comes out of the
readout and the AXI port against a reference that the bench computes itself
from the Rangitoto-HAG specification and the Rangitoto-HAG interface. The
design stands once, as ``dut``, with its parameters untouched. The same runs
serve the partition, which is tested where it stands (``dut.u_part0``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/hag_tb.sv``
     - ports, clocks, the cycle process that drives ``adc_i``, ``time_i``,
       ``time_slice_i`` and ``ro_ready_i``, and one process per run
   * - ``tb/hag_tb_model.svh``
     - register mirror, channel model, coincidence and packer model,
       pulse scheduling
   * - ``tb/hag_tb_readout.svh``
     - burst framing, ring comparison, checks for runs that lose words
   * - ``tb/hag_tb_axi.svh``
     - AXI4-Lite master and its protocol monitor
   * - ``tb/hag_tb_tests.svh``
     - the twelve runs

How the bench works
-------------------

Both clocks rise together at time zero, ``clk_i`` at the period given by
``+period_ns`` and ``clk_axi_i`` at twice it. Inputs change and outputs are
sampled at the falling edge of ``clk_i``, half a cycle from every edge the
design acts on. The AXI master acts at the falling ``clk_i`` edge just ahead
of each ``axi_clk`` edge. ``time_i`` is a 48-bit counter that advances by one
every cycle from a start value that is not zero, and several runs start it
close to a wrap of its low 32 bits.

Every sample that the bench puts on ``adc_i`` also goes through its own model
of the channel (Channel section): the restorer with its 16-bit accumulator,
the discriminator states with the dead time, the weighted charge over
``TAPS`` samples with 18-bit saturation, and the time over threshold with the
saturated flag. The time stamp of a record is ``time_i`` in the cycle of the
crossing sample. At a checkpoint, with every pulse of the run so far closed,
the records are sorted by time and channel. This gives each raw ring in order
(Partition, Merge), and with the slice strobes it gives the merged stream,
which runs through the coincidence table, the direction sums and the packer
(Top, Coincidence to Packer) into the packed ring's words.

The readout consumer parses every burst header (tag, zero bits, count of 1
to 32) and sorts the data words by ring. Each ring is compared word for word
with its reference, and a run fails at the first difference with both words
decoded. Runs that lose words by design check invariants instead: every raw
record that comes out is the next one in the reference order, every packed
HIT decodes to a reference record in time order, and after a loss the packed
words are fillers up to the next FULL_TIME or SLICE word.

The bench fails on a watchdog of cycles per run and of simulated time, on an
AXI transfer that does not end, on a response without a transfer, and on a
ready or valid output that stays high in a reset.

Readings of the specification
-----------------------------

We check against these readings, which the specification and the unit
notes now state:

- A sample is frozen when it starts a pulse or adds to its time over
  threshold. The closing sample and the saturating sample are tracked.
- A crossing needs an index of at least ``n0 + TAPS``.
- A sample still over threshold when the count is 255 closes the record with
  the saturated flag, so a pulse of exactly 255 samples is not flagged.
- The packer writes FULL_TIME before a HIT once 63 words or more follow the
  last time base, and the difference is unsigned.
- The coincidence difference ``t - t_j`` is unsigned modulo 2\ :sup:`32`.
- Records of equal time from different partitions leave the merge the lower
  partition first (specification, Four-way merge); no exact run has two
  partitions cross in one cycle.
- Unused partition offsets answer SLVERR, and writes to read-only registers
  answer OKAY and change nothing (Top, resets and register access, Address
  map decisions).

Rules for exact runs
--------------------

The reference is exact only where the outcome does not depend on the
design's latencies. The stimulus of the exact runs keeps to these rules:

- Every pulse is closed by a sample exactly at the pedestal, and pedestals
  settle before the first pulse.
- Configuration changes while the channel inputs are flat and the stream has
  drained.
- A pulse longer than three samples keeps the other lanes of its partition
  quiet until it closes, because a lane holds only one finished record while
  the partition merge waits.
- No FIFO reaches ``DROP_MARK`` or ``THR_HIGH``, or the pulses stand so far
  above threshold that a throttle offset cannot change a record.
- After a channel is disabled in mid-pulse, its input returns to the pedestal
  from above, so the restorer of the design and of the model meet again
  whatever cycle the disable took effect.

The ``channel`` run breaks the third rule on purpose in two places, where the
outcome is still exact. Behind a holder lane every other lane loses a known
number of records, and in the lower bound cases the partition notes'
pipeline depths make the waiting record leave in the very cycle in which the
next one completes. Before a shift is changed, shift 0 brings every
accumulator to its pedestal exactly, so the write's timing does not matter.

Runs
----

Each run is selected by ``+test=NAME``. The design review cases are those of
the project's design review table. Sign-off allows no more than twelve
runs, so the later tests follow a run that also names them, each from a new
reset after the run's own checks: ``packed_base`` after ``slices``,
``full_rate`` and ``packer_pauses`` after ``latency``, ``writer_rate`` and
``writer_ties`` after ``workload``, ``weights`` after ``axi`` and
``header_loss`` after ``overflow``. Each can also run alone.

.. list-table::
   :header-rows: 1
   :widths: 10 46 22 10 12

   * - run
     - what it checks
     - specification
     - review
     - figures
   * - ``smoke``
     - Random pulses of 1 to 12 samples on ten channels in all partitions,
       with changed weights, thresholds and shifts, across a wrap of the low
       32 time bits. Every raw ring and the packed ring exactly, the
       ``BASELINE`` read-back, zero loss and drop counters. A sweep in which
       a 24-sample pulse holds one partition's watermark while a later short
       pulse of another partition is already complete, in both directions.
     - Channel, Partition, Four-way merge, Packer, Readout
     - DR-04
     -
   * - ``workload``
     - All 31 channels fire every 6 to 9 cycles, every PMT a neighbour of
       every other, ``ro_ready_i`` high, the throttle stopped and
       ``DROP_MARK`` at 64. ``PERF_CTRL`` opens a window of about 10,000
       cycles. Each writer must offer at least one word every two cycles
       and the packer one every cycle. Every raw record delivered is the
       next reference record, every packed HIT decodes to a reference record
       in time order, fillers run up to a time base after each loss, and
       every ring reports losses. ``THR_OFFSET`` stays 0 with the throttle
       stopped. After the drain one last record of each partition gives
       every ring a header after its last loss, and the header counts must
       then add up to ``RING_LOST`` for all five rings.
     - Port statistics, Hit store, Readout, Fork
     - DR-01, DR-02, DR-05, SR-4, SR-6
     - ``store_rate_pct``
   * - ``idle``
     - Rings enabled, channels disabled while their inputs still pulse on
       a noisy pedestal (Noisy pedestal), ``ro_ready_i`` low, time running, AXI reads and writes every 200
       cycles. ``ro_valid_o`` must stay low and nothing may come out once
       ready rises.
     - Clock gating, Register file
     -
     -
   * - ``latency``
     - One record at a time into raw ring 0 until all sixteen banks have been
       read. The fetch latency from the edge that first samples
       ``ro_ready_i`` high after the waiting header to the edge that shows the
       data word, at most 7. Then 70 records waiting in ring 0 are read while
       the other three writers compete for the banks, and each burst must
       deliver a word every cycle. Then a consumer that raises ready only
       after it sees valid, and one with random ready.
     - Readout, Hit store
     - DR-05, SR-3
     - ``ro_latency_cycles``
   * - ``resets``
     - Core reset in mid-traffic for 16 ``clk`` cycles, AXI reset in
       mid-traffic for 8 ``axi_clk`` cycles with the streams still exact
       across it, both together, each followed by an access at the first
       ``axi_clk`` edge. Defaults after a core reset. A core reset right
       after the address of a partition read, a partition write, a write and
       read offered together, and a status read must end each with SLVERR.
     - Resets, Register file and AXI slave
     - DR-07, SR-2
     -
   * - ``reset_phase``
     - An AXI reset in every ``clk`` cycle of a write to ``COINC_WINDOW``,
       ``NEIGHBOUR[7]`` and a partition ``THRESHOLD``, at both ``clk``
       phases of the ``axi_clk`` period: the register holds the old or the
       new value whole, a completed write is never lost, and the value does
       not change afterwards. A core reset in every cycle of a read or write
       of a top and a partition register: the transfer ends, read data is the
       default, and a write answered after the reset has taken effect.
     - Resets, Register file and AXI slave
     - DR-08, SR-2
     -
   * - ``axi``
     - Every reset value, every read-write register with all ones and two
       patterns, every read-only register after a write, all partition
       registers of all four partitions, weights above ``TAPS`` reading 0,
       channel 31's enable held at 0, SLVERR and read data 0 for unmapped top
       addresses, 0xC00 to 0xFFF and unused partition offsets, SLVERR for
       every partial ``WSTRB``, byte addresses, a write and a read of one
       register offered in one cycle (the read returns the new value),
       address before data and data before address, slow ``BREADY`` and
       ``RREADY``.
     - Register file and AXI slave; interface, Top registers and Partition
       registers
     -
     -
   * - ``coinc``
     - Pairs of neighbours at every difference from 0 to 7 with a window of
       5, records one cycle apart from two partitions, chains, the own bit
       in a mask, a second hit on one PMT, one-way masks, every PMT in turn,
       then a window of 40 with all PMTs neighbours and a window of 0.
       Finally every PMT is hit in turn inside one window with all PMTs
       neighbours, three times with new random direction weights and
       full-scale channel weights, so that every table entry joins the sums
       and every product bit is used. COINC_A and COINC_B words exactly.
     - Coincidence, Direction sums, Packer
     - DR-02
     -
   * - ``channel``
     - First every lane is enabled straight from reset, and again after a
       disable in idle, each time with its input already over threshold. The
       crossing must come as many cycles after the write response the second
       time as the first (warm-up). Then shifts 0 to 7, thresholds of 3,
       200 and 1023, pulses of up to 30 samples, time over threshold of
       254, 255 (not flagged), 256 and 300 (flagged) in partitions 0 to 2,
       charge saturating high and low,
       crossings exactly ``TAPS`` apart and an over-threshold sample inside
       the dead time, a channel of partition 0 and one of partition 1
       disabled 50 cycles into a 200-sample pulse while a neighbour lane
       keeps sending, then enabled again, a quick disable and enable, and a
       pedestal step of 200 during a pulse that must give one saturated
       record and re-arm on the new pedestal. Then, on every lane of every
       partition, two crossings exactly ``TAPS`` apart and a 300-sample
       pulse that saturates. A 200-sample pulse on lane 3 and then on lane 4
       of every partition holds its merge while every other lane keeps one
       record and loses two, so ``CH_DROPS`` must grow by 14 in each round
       (12 in partition 3). For every lane, a 12-sample pulse on the next
       lane holds the merge, the lane after that has a record waiting and
       completes its next one in the cycle in which the first leaves, and
       the lane itself crosses two cycles before. By the partition's pipeline
       depths that pop falls in the first cycle in which the lower bound must
       report the new crossing from its register, so a late report loses a
       record. Lane 5 of partition 0 then loses a single record behind lane
       3, which leaves that partition's ``CH_DROPS`` at an odd count of 29.
       Last, every lane at shifts 1, 2 and 3 takes a pedestal step of
       one count, which leaves the accumulator a fraction short of the new
       pedestal, and every ``BASELINE`` is read back.
     - Channel, Partition
     - DR-06
     -
   * - ``slices``
     - Strobes in a quiet period, in the cycle of a hit, one cycle after a
       hit, four in consecutive cycles. Then a 220-sample pulse holds the
       frontier while partition 0 builds a backlog of over 100 records and
       six strobes arrive: four SLICE words in place and ``SLICE_DROPS`` at
       2. Then strobes every 97 cycles under steady load. Every hit lands
       in the right slice. Each partition then crosses one and two cycles
       before a strobe at all sixteen phases of the low time bits. Last, a
       strobe in every cycle overruns the packed ring with SLICE words, with
       the readout stalled and then with random ready. SLICE words are never
       discarded, so every filler is a fallen slot. Words delivered plus
       ``RING_LOST[4]`` must equal the strobes taken, fillers may not
       outnumber ``RING_LOST[4]``, the header counts must add up to it, and
       after one stall in the middle of a full burst, with the writer
       stopped, exactly one filler may come out.

       Then ``packed_base``, with the packed ring decoded from the words
       that it delivered rather than against the reference packer. First
       the start-up sequence of the integration notes with a strobe 30
       cycles after reset done and ``CTRL`` still 0: the ring's first word
       must be a time base, and every record must come out as a HIT. Then,
       under load on all 31 channels, ``CTRL`` at 0x10F for 400 cycles with
       a strobe inside, and six short disables. No HIT of the long disable
       may come out, ``RING_LOST[4]`` stays 0, and a consumer that keeps its
       time base across every switch must decode each HIT to a reference
       record. Last, an enable with the packer idle must be followed by a
       time base.
     - Four-way merge, Packer, Hit store, Readout
     - DR-03, SR-7
     -
   * - ``overflow``
     - A light partition beside a backlog of about 200 records below
       ``DROP_MARK``: no copy dropped and the streams exact, with each of the
       four partitions as the heavy one in turn. With
       ``DROP_MARK`` at 40 only partition 0 copies go missing, and GAP words
       and ``MERGE_DROPS[0]`` count them exactly. The throttle with a step
       of 40 must pass 40 and 63 on the way up and 23 on the way down to 0,
       with quiet partitions at 0. With the readout stalled, ring 0 is
       overwritten (``THR_CTRL.ring`` raises its offset), then only the packed
       ring is enabled while the raw rings are full, and the packed stream
       must go on exactly. Then ring 0 is read out: records delivered plus
       ``RING_LOST[0]`` equal the records written, and the header counts add
       up to ``RING_LOST[0]``. Last, after a reset, ``MERGE_DROPS[1]`` to
       ``[3]`` are driven to saturation (see below): read every 2,000
       cycles, each must never fall, never rise by more than one every two
       cycles, rise by at least one every four cycles below 65,535, reach
       65,535 within 140,000 cycles and still read 65,535 2,000 cycles
       later.
     - Fork, Occupancy throttle, Hit store, Readout; interface, Top
       registers
     - DR-01, SR-1, SR-5
     -
   * - ``model``
     - Replays the case in ``tests/cases``: the register writes after
       reset, zero samples until line 0, then one line a cycle with the
       listed strobes and ``time_i`` meeting the case time at line 0, and
       compares every ring with the case's expected words. A missing or
       empty file fails the run. Note that the case holds one tie of two
       partitions (channels 7 and 8 at line 3500), which leave the merge
       the lower partition first, as the case expects.
     - all of the above at light load
     -
     -

Results
-------

The figures come from the sign-off command's bench check on the current
RTL, with ``TAPS`` at 2. All twelve runs take about 3.4 s of processor time
together, of which the drop counter saturation in ``overflow`` takes 1.7 s.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - processor time (s)
     - result
   * - ``smoke``
     - 4,839
     - 0.09
     - pass
   * - ``workload``
     - 18,827
     - 0.44
     - pass, ``store_rate_pct`` 100
   * - ``idle``
     - 4,095
     - 0.07
     - pass
   * - ``latency``
     - 5,149
     - 0.06
     - pass, ``ro_latency_cycles`` 6 for every bank
   * - ``resets``
     - 5,677
     - 0.10
     - pass
   * - ``reset_phase``
     - 10,437
     - 0.17
     - pass
   * - ``axi``
     - 11,967
     - 0.10
     - pass
   * - ``coinc``
     - 8,413
     - 0.17
     - pass
   * - ``channel``
     - 19,051
     - 0.24
     - pass
   * - ``slices``
     - 15,369
     - 0.24
     - pass
   * - ``overflow``
     - 146,524
     - 1.88
     - pass, ``MERGE_DROPS`` of partitions 1 to 3 at 65,535 after 132,340
       cycles
   * - ``model``
     - 9,601
     - 0.19
     - pass

In the workload window every writer offered 5,006 words in 10,012 cycles and
the packer 10,003, and the store took all of them. The runs also pass with
other seeds of ``$urandom`` and with random initial values.

Over all runs the RTL reaches 99.4% of its lines and 97.6% of its branches
at the top (run 025).
What is left is the saturation of the gap counter, an unused partition
register block, one branch of the packer's output stage, the test-mode
reset bypass and three cases of the readout: a passed word read while its
slot waits for the consumer, which the store bench's ``stall`` case reaches
(43 times with seed 1), a filler that passes its resume word, and a read
in a cycle in which its ring drops a word.

The mutants check of sign-off catches 29 of 30 general and 19 of 20
control mutants at the top (run 025), and 28 of 30 general and all 20
control mutants in the partition (run 023). The survivors are described
below. In run 025 one more survived at first, the round-robin term of
the store's arbitration stuck at 1 for writers 0 and 2, which stops both
when their queues are equal; ``writer_ties`` now catches it.

Survivors
---------

Of the three survivors that the top had, the first is now caught and the
other two are proved to change no output under the stimulus that the
specification allows. A fourth appeared with the gated prefetch slots of
the hit FIFO and is proved the same way. The partition's clock gates at the
roots of its hit path and register bus and the load enables on its bus
registers left two more in the partition, one now caught and one proved.
The sign-off check still lists the proved ones as survivors, since its own
proof allows any inputs, core resets shorter than the specification's
included, and gives up after about a minute.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - mutant
     - outcome
     - how
   * - Bit 13 of the saturation constant of partition 2's merge drop
       counter (``hag_fork``), which then stops at 57,343
     - caught by ``overflow``
     - the first poll after the counter stops, about 118,000 cycles into
       the saturation phase, fails
   * - Bit 2 of ``burst_ring`` stuck at 0 in the comparison with ring 2
       that selects ``burst_resume`` in ``hag_readout``
     - proved equivalent
     - ``readout`` proof, below
   * - The lost reset of partition 2's reset-done shift register
     - proved equivalent with resets of the specified lengths
     - ``reset_done_gates`` and ``reset_done_reads`` proofs, below
   * - The lost reset of a prefetch slot (``pf_data_q``) in partition 1's
       hit FIFO
     - proved equivalent
     - ``hit_fifo`` proof, below
   * - Bit 12 of the drop counter's sum after lane 4 inverted
       (``hag_part_regs``), which toggles that bit of ``CH_DROPS`` on every
       drop
     - caught by ``channel``
     - every count checked before was even, and after the single drop
       ``CH_DROPS[0]`` reads 0x101D instead of 0x1D
   * - The lost reset of the hit FIFO's output valid (``out_valid_o``)
     - proved equivalent with resets of the specified lengths
     - ``hit_valid`` proof, below
   * - The test-mode bypass of the store writer's reset stage stuck on
       (``hag_reset_sync``), so that the queue leaves reset a cycle early
     - caught by the stage bench
     - ``make stage-bench`` checks each unit's reset stage
   * - The low restorer gate's step term stuck at 1
       (``base_step_o[0]``), and the high restorer gate's reset term stuck
       at 1 (``u_base_high_gate``), which open a gate more often
     - proved equivalent
     - ``base_gate`` proof, below, with both gates open on every edge

Drop counter saturation
~~~~~~~~~~~~~~~~~~~~~~~

A partition sends at most one record every two cycles, so a 16-bit drop
counter needs at least 131,070 cycles to saturate and the mutant's value is
reached after 114,688. The stimulus drops at nearly that rate. Every lane of
partition 0 crosses once in eight cycles, twice what the partition can send,
so its FIFO stays full and its records reach the merge about a thousand
cycles late. Partitions 1 to 3 cross on four lanes each, one record every two
cycles, and with ``DROP_MARK`` at 0 and the rings off every copy that finds
its merge queue full is dropped and counted. Their queues stay full because
the merge takes their records only once partition 0's backlog has passed
their time, about two records per thousand cycles. All three counters
saturate after 132,340 cycles.

The phase takes 1.7 s of the bench's 3.3 s on RTL. Gate-level sign-off runs
every run of the design's bench eight times, and at about 1,800 cycles a
second on the final netlist each repetition of ``overflow`` now takes about
80 s. The sign-off command can run an extra bench in the coverage and
mutants checks alone (``[[extra_bench]]``), which would keep it out of
gate-level simulation, but an extra bench does not count at a release and
the design's bench already has its twelve runs, so the phase stays in
``overflow``.

Formal proofs
~~~~~~~~~~~~~

Each proof compares the RTL with a mutated copy in SymbiYosys: both copies
start from zeros, see the same inputs and must give the same outputs in
every step. The engine is ABC's signal correspondence followed by PDR, with
``multiclock`` on, so the clock gates keep their latches. Each job also runs
a control, a copy that differs for real, and passes only if the control
fails. ``make formal`` runs all six jobs, four solvers side by side; the
reset-done jobs take most of its time (about five minutes in run 023).

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - job
     - compared
     - control, which must fail
   * - ``readout``
     - ``hag_readout`` against the mutant, with free inputs, clock and
       reset. Both copies also assert that ``burst_ring`` is below 5, so
       ring number 6 is never reached.
     - the same bit stuck at 1, which never selects ring 2
   * - ``reset_done_gates``
     - the top against a copy whose partition 2 clock gates take the
       reset-done flag from a register without reset
     - the same copy without the record term in the hit-path gate
   * - ``reset_done_reads``
     - that copy against the mutant, in which the flag lost its reset
       everywhere
     - core resets of one cycle
   * - ``hit_fifo``
     - ``hag_hit_fifo`` against each of three mutants, one for each slot,
       behind a real hit-path gate with a free enable. Every input changes
       at a rising ``clk`` edge, reset is asserted at the start, and the
       macros are cut out.
     - slot 0 without reset and the output register's gate always open
   * - ``hit_valid``
     - ``hag_hit_fifo`` against the mutant, behind a hit-path gate that has
       a free enable and, as in the partition, stays open until four cycles
       after reset. The core reset lasts at least 16 cycles and the
       partition's reset follows it one cycle later. The valid is compared
       through a fork register in the core reset domain with a free ready,
       every other output directly, and the macros are cut out.
     - the gate without its reset-done term, and core resets of one cycle
   * - ``base_gate``
     - ``hag_channel`` behind its two restorer gates as the partition builds
       them, against a copy whose gates are open on every edge. Every input
       changes at a rising ``clk`` edge and the reset is asserted at the
       start.
     - both gates closed throughout, so that the accumulator never follows
       the input

Both reset-done jobs run the top inside an environment that gives
``axi_clk`` as every second ``clk`` edge, holds each reset for at least its
minimum length from the Resets section of the specification (16 ``clk`` and
8 ``axi_clk`` cycles, asserted at start-up), ties ``test_mode_i`` and
``scan_en_i`` to 0 and leaves every other input free. The data path is cut
out: the inputs of every cut block and register become compared outputs and
its outputs become inputs that both copies share, so the proof covers any
behaviour of the cut logic. What stays is the reset synchronisers, the
reset-done registers, the register file's control, the AXI slave and
partition 2's register block, and for the gates job partition 2's hit path
without its data registers.

The flag reaches the register file and ``PART_STATUS`` only in accesses
that the slave lets through, and the slave opens only once every partition
reports reset done. It closes two ``axi_clk`` edges after the synchronised
core reset asserts, while the register file and the partitions are held for
at least sixteen ``clk`` cycles, so no access made before the reset is
answered by a register file out of reset. With a reset of one cycle this
no longer holds, and the control finds a counterexample. A reset of two
cycles no longer does since the register file has its own reset stage and
leaves reset with the partitions. Before that, a read of partition 2's
``PART_STATUS`` that straddled a two-cycle reset returned bit 16 set.

In the gates the flag only opens the bus and hit-path clocks during a reset
and the four cycles after it, when the registers behind them hold their
values, apart from the registered ``hit_ready_i``, which is sampled again
at the first gated edge before any record can leave.

Without its reset the output valid falls at the first gated edge of the
partition's reset, because the output register is empty then and the gate
stays open until reset done. This holds from any start state. Until that
edge the valid can still be high at the partition's pin, but the fork, which
alone reads it, has been in reset since the cycle before. The gate control's
counterexample shows the fork taking a record after reset that was never
written, and the short-reset control's a record taken in the cycle after a
one-cycle core reset.

Design faults found
-------------------

.. list-table::
   :header-rows: 1

   * - run and cycle
     - expected
     - seen
     - specification
     - status
   * - ``smoke``, cycle 4,524, ring 1 word 0 (every run with records of
       partitions 1 to 3 failed the same way)
     - record of channel 10 (``fffff36f5001a602``)
     - channel field 2 (``fffff36f1001a602``): bits [31:30] of the channel
       left at zero in the raw rings and the merged stream
     - Fork: the fork sets bits [31:30] to the partition number
     - fixed in the top, all runs pass since

Not covered
-----------

- The scan shift (DR-09) and everything physical are outside this bench.
- The fetch latency is measured with the packer idle. The extra cycle of a
  read that waits for the packer's bank is not measured on its own.
- Channel output-register drops under load and ring overwrites are checked
  as invariants, not word for word, because where they fall depends on
  cycle timing. Only the drops behind a holder lane and the lower bound
  cases in the ``channel`` run are predicted exactly.
- The warm-up is checked as equal after reset and after a disable, not
  against an absolute cycle, because the bench does not see the cycle in
  which a ``CH_ENABLE`` write takes effect.

Coincidence count
-----------------

``COINC_COUNT`` (Rangitoto-HAG specification, Coincidence count) is checked
by ``patches/tb_1_coinc_count.patch``. Sign-off allows no more than the
twelve runs, so each check sits in the run whose set-up it needs.

The patched bench expects ``ID`` at 0x4841_4703 (``tb_2``) in the reset
values and in ``idle`` and ``axi``. ``COINC_COUNT`` joins the reset values and the
read-only registers of ``axi``, and 0x058 replaces 0x028 among the unmapped
addresses.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - case
     - run
     - expected
   * - ``run`` set before the traffic
     - ``coinc``
     - After the pairs, chains and every PMT in turn, the count equals the
       bench model's coincidences. It does again after the sums section,
       which starts with a restart.
   * - the model case
     - ``model``
     - ``run`` is set after the case's writes, and the count must equal the
       case's 30 COINC_A words.
   * - a write of 1 while ``run`` is 1
     - ``coinc``
     - The count is unchanged.
   * - a write of 0, then of 1
     - ``coinc``
     - The count keeps its value through the zero-window section, whose
       pairs hold coincidences, and reads 0 after the write of 1.
   * - a coincidence held at the output
     - ``coinc``
     - Sixteen hits in consecutive cycles from all four partitions, every PMT
       a neighbour, with the readout stalled. The packer writes three words
       for each coincidence, so the coincidence unit's output holds each
       later one for two cycles or more. The count must equal the model's.
   * - reads while counting
     - ``coinc``
     - ``COINC_COUNT`` is read back to back during 150 random pulses. No
       value may be below the one before it or above the count after the
       drain, which must equal the model's.
   * - the write that starts the count
     - ``coinc``
     - Below, start of the count.
   * - read timing
     - ``coinc``
     - Below, read timing.
   * - saturation
     - ``coinc``
     - Below, saturation.
   * - GAP items
     - ``overflow``
     - With no PMT a neighbour, the count stays 0 while the merge queue
       drops copies and GAP items pass.
   * - core reset alone while counting
     - ``resets``
     - With every PMT a neighbour and traffic on eight channels, the count
       is read above 0 and ``rst_ni`` is pulsed for 16 cycles with
       ``rst_axi_ni`` high. A read offered at the first ``axi_clk`` edge
       after the release must answer OKAY with 0 and take longer than a
       plain read, and ``PERF_CTRL`` must read 0. Traffic with coincidences
       then leaves the count at 0 until ``run`` is written, and after that
       the count equals the model's.

Start of the count
~~~~~~~~~~~~~~~~~~

The bench does not see the cycle in which a register write takes effect,
so we locate it with the port statistics, which restart in the same cycle as
the count. Each of 16 trials stops the count and sends one coincidence: a
slice strobe, a hit on PMT 5 and, 20 cycles later, one on PMT 12. The strobe
keeps FULL_TIME words out. The write of 1 to ``PERF_CTRL`` is offered at the
same ``axi_clk`` phase in every trial, and the pair moves one cycle later
from trial to trial.

By the pipeline of the merged stream (Merged stream units, Pipeline), a hit
that leaves the coincidence unit in cycle L is offered to the store as its
HIT, COINC_A and COINC_B words in cycles L+4 to L+6. With the write in cycle
W, ``PERF_OFFERED[4]`` counts the words offered after W. It reads 1, 2 and 3
in the trials with W = L+5, L+4 and L+3, and 3 after them. ``COINC_COUNT``
must read 0 up to the trial with W = L, the fifth after the first nonzero
``PERF_OFFERED[4]``, and 1 from the next one on.

Read timing
~~~~~~~~~~~

A read returns the count of the cycle in which the slave takes the answer.
Each of 18 offsets runs the same trial twice, once reading ``COINC_COUNT``
and once ``PERF_OFFERED[4]``, so that both reads are decoded in the same
cycle R against the hit. ``PERF_OFFERED[4]`` returns its value in R. The
register file samples the request at the ``clk`` edge after the slave's
``axi_clk`` edge, so its decode edge is an ``axi_clk`` edge and the slave
takes the answer at the next one, two cycles later (Top, resets and register
access, Register file). The count then holds the coincidences up to R+1. The
count is restarted before each trial, early enough that the strobe's and the
first hit's words are always counted. ``PERF_OFFERED[4]`` therefore reads 5
and falls to 4, 3 and 2 in the trials with L = R-6, R-5 and R-4.
``COINC_COUNT`` must read 1 up to the trial with L = R+1, the seventh after
the first fall, and 0 from the next one on.

Saturation
~~~~~~~~~~

The packer writes three words for each coincidence, so the count needs at
least 196,605 cycles to saturate. Channels 0, 4, 8, 16 and 24 cross once in
16 cycles each at fixed phases, with every PMT a neighbour and
``COINC_WINDOW`` at 65535, so every hit after the first is a coincidence.
Five in 16 cycles stays below the packer's 21 coincidences in 64 cycles
(three words each and a FULL_TIME word after 63), so no record is lost and
the bench model counts exactly. The traffic runs in stretches of up to
24,000 cycles with a read in the middle of each. After each stretch the
count must equal the model's count, capped at 65535. One stretch must end
within 40 below the limit, and the two after it must read 65535.

Results
~~~~~~~

The figures come from the sign-off command's bench check of run 021, on
release 1.4's patched RTL and, for release 1.3, on the unpatched RTL, both
at ``-j 8``. The runs not listed keep their cycles.

.. list-table::
   :header-rows: 1

   * - run
     - cycles, 1.3
     - cycles, 1.4
     - processor time, 1.4 (s)
     - result, 1.4
   * - ``resets``
     - 5,677
     - 8,846
     - 0.16
     - pass, 84 counted before the reset, the first read after it takes 21
       cycles against 10
   * - ``reset_phase``
     - 10,437
     - 10,449
     - 0.41
     - pass
   * - ``axi``
     - 11,967
     - 12,003
     - 0.18
     - pass
   * - ``coinc``
     - 8,413
     - 239,027
     - 5.84
     - pass, 43 reads while counting from 57 to 206, 65,518 just below the
       limit, then 65,535 with 66,774 coincidences after 214,978 cycles
   * - ``overflow``
     - 146,524
     - 146,548
     - 3.25
     - pass
   * - ``model``
     - 9,601
     - 9,611
     - 0.22
     - pass, 30 coincidences
   * - all twelve
     -
     -
     - 11.9
     - pass (release 1.3: 5.8 s)

The checks failed on changed copies of release 1.4's RTL, run one by one
(run 021):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - first failure
   * - count on the output valid without the ready
     - ``coinc`` and ``model``: the count exceeds the model's and the case's
   * - count every item that leaves
     - ``coinc``, ``model``, ``resets`` and ``overflow``
   * - clear one cycle after the write
     - ``coinc``: the start step comes one trial late
   * - count a coincidence of the write's own cycle
     - ``coinc``: the start step comes one trial early
   * - count taken in the decode cycle
     - ``coinc``: the read step comes two trials early
   * - count taken one cycle before the slave's take
     - ``coinc``: the read step comes one trial early
   * - no saturation (wraps to 0)
     - ``coinc``: 609 where the model counts 66,145
   * - saturation at 0xFFFE
     - ``coinc``
   * - ``ID`` left at release 1.3's 0x4841_4701
     - ``idle``, ``resets``, ``reset_phase`` and ``axi``
   * - count not cleared by the core reset
     - ``resets``: the first read after the reset returns the old count
   * - a write of 1 while ``run`` is 1 clears
     - ``coinc``
   * - a write of 0 clears
     - ``coinc``
   * - count whatever ``run`` reads
     - ``coinc`` and ``resets``
   * - ``COINC_COUNT`` writable
     - ``axi``: it reads 0xFFFF after a write

The mutants check of sign-off on release 1.4's RTL caught 28 of 30 general
and 19 of 20 control mutants. Two survivors are the lost resets of partition
1's prefetch slot and of partition 2's reset-done shift register, both
proved equivalent above. The third holds the test-mode bypass of the
store's reset stage on, so that the store leaves reset a cycle early. No
port shows this, and the stage bench fails on such a bypass.

Notes on these checks:

- ``ro_ready_i`` low cannot hold the coincidence unit's output, because a
  full ring overwrites rather than waits. The stall comes from the packer,
  which takes three cycles for each coincidence.
- The start and read timing checks take the depth of the merged stream
  after the coincidence unit from the unit notes. A change of that depth
  fails them although the count itself may still be right.
- Gate-level sign-off runs every run eight times, four times each on the
  synthesized and the final netlist. A repetition of ``coinc`` now takes
  about 19 s on the synthesized netlist and 117 s on the final one, against
  12 s and 74 s for ``overflow`` (run 021).

Noisy pedestal
--------------

``patches/tb_5_idle_noise.patch`` gives the ``idle`` run a pedestal that is
drawn afresh for every channel in every cycle from ``ped[c] - 1`` to
``ped[c] + 1``, so that the restorers and pin registers of the disabled
channels work as they would on a real input. The pulses keep their heights
above the nominal pedestal, and every other run keeps its steady pedestal,
so the workload run and its power are as before.

The baseline then moves while a ``BASELINE`` read is in flight, and the
exact compare with the model's value at the response fails (baseline 40
read, 39 expected, at cycle 399 of ``idle``). Under the noisy pedestal the
bench keeps the model's baseline of every channel for the last 64 cycles,
and the value read must be one that the model held between the request and
the response. With a steady pedestal the compare stays exact.

Readout runs
------------

``patches/tb_4_readout.patch`` adds two runs for the readout's behaviour at
the packer's bank and after a packed loss. Both stay off the exact reference
for the rings they overrun and check invariants instead.

.. list-table::
   :header-rows: 1
   :widths: 12 56 20 12

   * - run
     - what it checks
     - specification
     - review
   * - ``header_loss``
     - ``CTRL`` 0x110, every PMT a neighbour of every other,
       ``COINC_WINDOW`` 4, throttle stopped. A hundred one-sample hits on
       rotating PMTs five cycles apart are read as they come. With
       ``ro_ready_i`` low, one more hit makes a header of the packed ring
       (no loss, one word) wait at the output, and 900 hits three cycles
       apart, each a coincidence of three packed words, overrun the ring
       behind it. After ready rises, every packed HIT must decode to a
       reference record in time order, packed words after each loss must be
       fillers up to the next FULL_TIME or SLICE word, and the header counts
       must add up to ``RING_LOST[4]``.
     - Readout
     - SR-4
   * - ``full_rate``
     - All 31 channels pulse one sample 300 over the pedestal every 8 to 12
       cycles, every PMT a neighbour of every other, ``COINC_WINDOW``
       0xFFFF, ``DROP_MARK`` 64, throttle stopped, ``ro_ready_i`` high.
       After 2,000 cycles every ring holds hundreds of unread words and the
       packer writes in every cycle. In a window of about 4,000 cycles
       ``ro_valid_o`` must be high in every cycle. The packer and the readout
       must each offer a word in all but 16 cycles of the window, and the
       store must take every one (``PERF_TAKEN[4]`` and ``[5]`` equal to
       ``PERF_OFFERED[4]`` and ``[5]``).
       Then raw ring 0 alone gets a record about every other cycle, so that
       headers wait for the one before them. ``PERF_OFFERED[5]`` must exceed
       ``PERF_TAKEN[5]``, which must match the words at the port within 16.
       Last, ring 2 alone gets a record about every other cycle while ready
       is high in three cycles of ten, so that burst slots fall and bursts
       resume behind fillers. Every record of ring 2 must be the next
       reference record, and the record after a filler may not be the
       reference's next after the record before it.
     - Port statistics, Readout
     - SR-6

``full_rate`` follows ``latency`` and ``header_loss`` follows ``overflow``
in the bench's twelve entries. The figures below are run 023's.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - processor time (s)
     - result
   * - ``header_loss``
     - 6,919
     - 0.17
     - pass, ``RING_LOST[4]`` 757 and equal to the header counts, 36
       fillers, 741 hits decoded
   * - ``full_rate``
     - 19,109
     - 0.73
     - pass, a word in each of 4,012 cycles, ``PERF_OFFERED[5]`` and
       ``PERF_TAKEN[5]`` both 4,012, then 2,012 offered and 1,408 taken
       with waiting headers, then 60 fillers of ring 2, each after a
       missing record
   * - ``workload``
     - 18,829
     - 0.98
     - pass, ``store_rate_pct`` 100, the readout offered and took 10,012
       words in 10,012 cycles

Store rate runs
---------------

``patches/tb_7_store_rates.patch`` adds three runs for the store's rates
under load. Each drives its pulses from a fixed schedule (channel ``c``
every ``period[c]`` cycles from ``first[c]``) and counts the cycles without
a word at the port in a process of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 56 20 12

   * - run
     - what it checks
     - specification
     - review
   * - ``packer_pauses``
     - ``CTRL`` 0x110, every PMT a neighbour of every other,
       ``COINC_WINDOW`` 0xFFFF. Channel ``c`` pulses one sample 300 over the
       pedestal every 90 + (17c mod 41) cycles from cycle 16c mod 97, for
       14,000 cycles, so that the packer writes in about seven cycles of
       eight with pauses of a cycle or two. ``ro_ready_i`` is low for the
       first 3,000 cycles, which fills the packed ring to its margin, and
       high from then on. In an 8,000-cycle window from cycle 3,200
       ``ro_valid_o`` must be high in every cycle, and so from 16 cycles
       after ready rises to the end of the pulses, and the store must take
       every word of the packer and the readout. Every packed HIT must then
       decode to a reference record.
     - Readout, Port statistics
     - SR-6, F14-3, F15-1
   * - ``writer_rate``
     - The sustained workload: ``CTRL`` 0x11F, every PMT a neighbour of
       every other, ``COINC_WINDOW`` 0xFFFF, ``DROP_MARK`` 64, ready high.
       Channel ``c`` pulses every 8 cycles from cycle ``c`` mod 8 for
       19,000 cycles, so each writer offers a record every other cycle and
       the packer a word in every cycle. In a 14,000-cycle window from cycle
       2,000 every port must take every word it offers, each writer must
       offer at least every other cycle, and the port must show a word in
       every cycle.
     - Hit store, Port statistics
     - SR-6, F15-2
   * - ``writer_ties``
     - From reset, ``CTRL`` 0x005 and only partitions 0 and 2 enabled, with
       the same pulses every 8 cycles, so that their writers offer in the
       same cycles at the same ring positions and meet on every bank with
       queues of equal length. Both must take every record over 4,000
       cycles.
     - Hit store
     - F15-2

On release 1.5's RTL ``packer_pauses`` fails with 4 cycles without a word
(8,008 of 8,012 readout words taken) and ``writer_rate`` with 7,005 of
7,006 records of writer 2. ``writer_ties`` passes there and catches a
mutant that stops both writers when their queues are equal (run 025).

.. list-table::
   :header-rows: 1

   * - run
     - result (run 025)
   * - ``packer_pauses``
     - pass, a word in every cycle, 8,012 of 8,012 readout words and 6,992
       of 6,992 packer words, ``RING_LOST[4]`` 610
   * - ``writer_rate``
     - pass, 7,006 of 7,006 records of each writer, 14,012 of 14,012 words
       of the packer and of the readout, a word in every cycle
   * - ``writer_ties``
     - pass, 2,006 of 2,006 records of writers 0 and 2

Store bench
-----------

``store_tb`` (``sim/store_tb.sv``, with its model in
``sim/store_tb_model.svh``) drives ``hag_store`` alone at its ports, with the
kit's behavioural bank models, and compares every output in every cycle
with a cycle model of the store. The model is written from the sections
Hit store, Port statistics and Readout of the specification and from the
store's unit notes. It holds the writer and packer queues, the per-bank
arbitration (fullest writer first, round-robin pointers among equal
queues), the grant stage, the visible write pointers, the readout engine
(ready sample, reserved count, burst and header state, ring margin,
fillers, packed-word discard, the packer's bank rule, the reads ahead of
their slots and the passed words) and the skid buffer as a queue of words
in issue order.

In every cycle the bench compares ``ro_valid_o`` and ``ro_data_o``, every
writer's ready and ``pk_ready_o``, ``ring_lost_o``, ``raw_lost_event_o`` and
all twelve port statistics. Every word that leaves the port is therefore
checked, headers and fillers included. The model also checks two rules of
the specification on itself, so that a change of timing cannot hide behind
an equal change in the model: a read at its bank edge must find the word of
its own pass round the ring, and the readout may never take a bank from
the packer's head.

Each producer holds its word until the store takes it. Words carry the
port and a sequence number, and packed words a random type, so that the
discard after a packed loss meets FULL_TIME and SLICE words at random.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - case
     - what it does
   * - ``first``
     - One word into each ring alone, then into all five at once. The
       header must leave eight edges after the edge that took the word
       (grant, bank write, decision, then E1 to E6).
   * - ``latency``
     - For each of the 16 banks a header waits with ready low, and the data
       word must show six edges after the edge that samples ready high. For
       banks 0, 1, 9 and 15 the packer is offered a word for the same bank
       in the next cycle, and the word must still show after six, because
       the header's own cycle read it ahead.
   * - ``close``
     - Each ring alone at one word a cycle with ready high, across several
       wraps, then all rings at once. The readout trails the writer and
       reads words in the cycle in which they become visible.
   * - ``margin``
     - Ring 0 at one word a cycle with the readout stalled until it drops
       words, then ready patterns 1, 10, 110 and 1110 from twelve different
       offsets while the writer keeps pace. Then the packed ring past its
       limit of 1,984 words, with the discard up to the next time base.
   * - ``packer``
     - Ring 0 read at full speed while the packer is offered words at 10 to
       100 percent, and a raw word on the next bank of an idle packer.
   * - ``stall``
     - Only the packed ring, held at its limit while the packer writes with
       pauses. Whenever a passed word's slot has to wait, ready stays low
       for 150 cycles, longer than the writer takes to come round to a word
       behind the ring's margin. At least one such wait must occur.
   * - ``skid``
     - All rings hold words while ready follows the patterns 10, 01, 1100,
       110, 100 and 1000000000, random ready at 10, 50 and 90 percent,
       and stalls of 20 to 205 cycles.
   * - ``reset``
     - Core reset of one, two or sixteen cycles in 24 different cycles of
       full traffic, with words queued and in the grant stage, and every
       producer offering a word with ready high in the first cycle after it.
   * - ``roundrobin``
     - With the readout stalled, all four writers start on bank 0, then
       chosen sets of writers and the packer meet on one bank, then random
       traffic.
   * - ``disable``
     - Ring 2 disabled with its queue full, ring 1 during its burst, then
       the packed ring, and all enabled again.
   * - ``perf``
     - Four windows of ``perf_run_i``, whose counts must equal the bench's
       own counts of offers and transfers.
   * - ``traffic``
     - Every writer offers a word every two cycles, the packer one every
       cycle and ready stays high. Over a window of 10,000 cycles
       ``store_rate_pct`` must be 100 and the port must deliver at least
       0.99 words per cycle. Then random rates, random ready and rings
       switched off and on.

``make store-bench`` runs every case for the seeds in
``STORE_BENCH_SEEDS`` (1 to 4), one simulation each, and prints one line
with the passes, failures and cycles. It fails on any mismatch, on a
watchdog of 400,000 cycles and on a simulation that ends without its pass
line. ``+case=NAME`` runs one case and ``+trace`` prints the port and the
model in every cycle. ``STORE_BENCH_RTL`` points the bench at another copy
of the store's RTL.

Readings of the store
~~~~~~~~~~~~~~~~~~~~~

Three points were not fixed by the specification, or the RTL departed from
the unit notes, when the bench was written. The model follows the RTL on
each, and the store's unit notes now state them, so a change of any of them
fails the bench.

- A header follows the previous header by five cycles at least, not four
  as the unit notes (Readout engine) state. A burst of one word therefore
  delays the next header by three cycles. Bursts of 32 words are not
  slowed.
- A drop on the ring of a burst makes the next slot whose word is not yet
  read a filler, unless a filler of that burst is issued in the same cycle,
  which then stands for the dropped word too.
- ``PERF_TAKEN[5]`` counts a read or header, and ``PERF_OFFERED[5]`` also a
  held slot, in the cycle after the issue decision, when the slot is in the
  request register.

The packer's queue never holds two words. The packer offers one word a
cycle at most and the packer's bank rule lets it be granted in every cycle
in which it has a head, so the rule's case of two words queued cannot be
reached from the ports.

Results
~~~~~~~

Four seeds take 411,822 cycles and about 15 s (run 025). With seed 1 the
bench checks 71,711 words at the port (2,856 headers, 939 fillers and 1,439
discarded packed words among them).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - read latency, every bank
     - 6 cycles
   * - read latency behind the packer, banks 0, 1, 9 and 15
     - 6 cycles
   * - ``store_rate_pct`` in the traffic window
     - 100
   * - words delivered per cycle with ready high, traffic window
     - 1.000
   * - reads made ahead of their slots
     - 67,804
   * - reads put off for the packer with a slot issued
     - 113
   * - words passed over for the packer, read while their slot waited
     - 137, 43
   * - slots held for the packer
     - 0 (52 and 5 with 0 and 1 packer words queued on release 1.5's RTL)
   * - bursts chosen beside the last slot of a burst
     - 2,477
   * - bank cycles with 2, 3 and 4 writer heads
     - 19,730, 119 and 106
   * - resets with words queued and in the grant stage
     - 24

The bench fails on changed copies of the store's RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - first failure
   * - margin skip removed in ``hag_readout``
     - ``RING_LOST[2]`` stays 0 where the model drops a word
   * - round-robin pointer moved two writers on
     - a writer's ready differs from the model while writers meet on a bank
   * - visible raw pointers delayed by one register before the readout
     - the first header comes a cycle late
   * - packer's bank rule removed
     - the packer's ready falls where the model keeps it high
   * - write data taken from the queue head instead of the granted entry
     - the first data word reads back as zero
   * - grant stage not cleared by reset, registers starting at zero
     - a word granted before a reset is written and read out after it
   * - a passed word read only when its slot issues (071646a, with its own
       model)
     - ``stall``: read of ring 4 word 614 finds word 2662 in its slot
       (run 025)

Stage bench
-----------

``stage_tb`` (``sim/stage_tb.sv``) runs the top's RTL and checks two sets of
registers between units that the top-level bench cannot see at the ports.

- The reset of every unit of the core domain (time pipeline, merge,
  coincidence, direction sums, packer, throttle, store, register file and
  the four partitions) must equal, at every falling ``clk_i`` edge in func
  mode, the synchroniser's output one edge earlier. Core resets of 16, 1, 2
  and 5 cycles are applied. In test mode every unit's reset must follow
  ``rst_ni``.
- Each partition's offset register must hold, at the partition's
  ``thr_offset_i`` pins, the throttle's output for that partition one edge
  later. Each of the 24 bits is driven alone high and alone low.

A store reset whose stage is bypassed leaves reset one cycle early without
any effect at the ports, and a stuck bit of an offset register needs the
throttle at a given level, so the top-level bench let both changes through
(mutants 6 and 22 of the mutant run on the RTL of the storage audit). ``make
stage-bench`` fails on both: on a copy of ``hag.sv`` with the store's stage
bypassed it reports 8 errors, and with bit 1 of partition 2's offset held
low 24.

Simulator release
-----------------

The bench runs in Verilator 5.046, the release on ``PATH``. Under Debian's
Verilator 5.032 ten runs (``smoke``, ``workload``, ``idle``, ``latency``,
``resets``, ``reset_phase``, ``coinc``, ``channel``, ``slices`` and
``overflow``) stop at the watchdog, and ``model`` hangs after its 645
expected words, on the RTL and on the netlists of both levels. Only ``axi``
passes. We traced it as follows (run 022).

``model`` draws no random stimulus, so the two releases can be compared
cycle by cycle. Every signal of the bench and of the design to a depth of
three is equal in both from cycle 0 to 9,600. At 76,804 ns, the falling edge
that starts cycle 9,601, 5.046 resumes the test process after its last
checkpoint and ends the run, while 5.032 leaves it suspended in
``request_checkpoint`` and idles to the watchdog at cycle 40,001. The other
runs hang the same way, each at its first checkpoint whose request and
clear fall in the same time step (``smoke`` at cycle 4,370, ``latency`` at
580, ``workload`` at 18,478).

``request_checkpoint`` (``hag_tb_readout.svh``) sets ``checkpoint_req`` and
waits for it to fall, and the cycle process clears it on the same falling
edge after the checkpoint. Where the test process runs first, the clear
comes in the same evaluation pass as the wait. 5.032 takes the value that a
``wait`` compares against once per pass, before it resumes the waiting
process, so it sees the flag low before and after and never wakes the
process. 5.046 samples the value when the process suspends and sees the
change. No legal order of the two processes leaves the wait blocked, so
this is a fault of Verilator 5.032, in ``wait (expression)`` whose operand
another process changes back within the waiter's own pass. The design is
not involved, since the stimulus at its ports is equal in both releases up
to the missed wake-up.

``tests/cases/simulator/wait_same_step.sv`` holds the case in 27 lines.
``make check-simulator`` builds and runs it with the Verilator on ``PATH``,
and the testbench and sign-off targets and CI depend on it. It fails with 5.032 and
passes with 5.046.

The bench itself has an order dependence here: the checkpoint falls in the
cycle of the request or in the next, as the processes are ordered, which
shows as ``register writes done`` at cycle 2,862 under 5.032 and 2,861 under
5.046 in ``model``. No check depends on that cycle. The bench is locked, so
the weakness stands in ``signoff/pending``. Polling at each falling edge
(``do @(negedge clk_i); while (checkpoint_req);``) in place of the ``wait``
removes both. With it all twelve runs pass under both releases on the RTL
of both levels, and under 5.032 on the top's routed netlist.

Note also that ``$urandom`` gives other sequences for the same seed in the
two releases, so a seed does not reproduce a run across releases. In
``smoke`` the ports first differ at cycle 657 for that reason alone.
