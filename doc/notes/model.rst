Reference model
===============

The reference model (``model/hag_model.py``) follows every sample from
``adc_i`` to the words that the readout delivers for each ring. It is written
from the Rangitoto-HAG specification and the Rangitoto-HAG interface alone, so
that it can disagree with the RTL. It counts in sample lines, not in clock
cycles. For a run at light load (no drops, no overwrites, readout always
ready) the ring contents do not depend on the pipeline latencies, and the
model gives them exactly. The testbench compares each ring's sequence after
stripping the burst headers.

``TAPS`` is read from the package, so that the model and the RTL change
together. The integrator depth is not given in the specification, and the
model takes it from the package's ``INTEG_STAGES``. It only moves the enable
guard and the completion line of a record, never a field of a word.

What the model computes
-----------------------

- Channel: the restorer's 16-bit accumulator with the 17-bit signed
  difference and arithmetic shift, the discriminator's IDLE, PULSE and REARM
  states with the dead time of ``TAPS`` samples, the weighted charge over the
  ``TAPS`` window saturated to 18 bits, time over threshold with the
  saturated flag, and enable and disable with the guard after an enable.
- Partition order: records by time stamp, the lower lane on a tie.
- Four-way merge: records by time, the lower partition on a tie, and each
  SLICE item after every record earlier than its time and ahead of every
  record at or after it.
- Coincidence: the last-hit table with neighbour masks, the window compare
  and the own bit ignored, the products ``(w * q) >>> 8`` and the 23-bit
  direction sums.
- Packer: FULL_TIME, HIT, COINC_A, COINC_B, SLICE and GAP words with the time
  base and the 28-bit difference.
- Store and readout: rings of 512 and 2048 words with the 64-word margin,
  overwrite of the oldest words, fillers in the packed ring up to the next
  FULL_TIME or SLICE word, and bursts of up to 32 words in ring order 0 to 4.
- Register decode of every register that the data path reads, the ``ID``
  value of releases 1.3 to 1.5, and ``COINC_COUNT`` (from release 1.4) after a
  run at light load with ``PERF_CTRL.run`` set before the first hit
  (``Result.coinc_count``).

The throttle is not modelled. Its offsets can be given to the channels line by
line, and they stay at 0 at light load with the reset settings.

Timing and invariants
---------------------

Drops at the channel output registers, merge-queue drops and GAP items,
slice-queue drops, ring overwrites and fillers inside a burst depend on
cycle timing, which the model leaves out. For these we check invariants on
what the testbench captures:

.. list-table::
   :header-rows: 1

   * - function
     - what it checks
   * - ``deframe``
     - every header carries tag ``0xA0`` plus a ring number, zero in bits
       39:16 and 1 to 32 words, and no burst runs past the stream
   * - ``compare_rings``
     - each ring's words against the expectation, first difference and length
   * - ``check_raw_ring``
     - records of the ring's own partition, no channel 31, time order with
       lanes ascending on a tie
   * - ``check_packed``
     - word types, non-decreasing times, a time base before every HIT, a
       FULL_TIME before a HIT once 63 words follow the last time base, COINC_A
       and COINC_B in pairs after a HIT with the hit's own PMT in the mask,
       and slices in order between the hits
   * - ``check_counts``
     - words written equal words delivered plus words lost for each ring, and
       the header counts equal ``RING_LOST``

``light_load_hazards`` estimates, from the completion line of every record,
where a real run could still drop. A record waits in its channel's output
register until every earlier record of its partition has left, one a cycle,
and a slice waits until every earlier record is complete. The case generator
refuses a case for which this reports anything, and also keeps every ring
below its margin, so that the expectations hold even if the readout were
slow.

The case
--------

``model/gen_cases.py`` writes one case into ``tests/cases/`` from a seed
(default 1). ``model_summary.txt`` gives its size, the counts per ring, the
drain cycles and a list of its designed events.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model_cfg.hex``
     - register writes in order, 3 hex digits of address and 8 of data
   * - ``model_adc.hex``
     - ``adc_i`` for every cycle from line 0, 78 hex digits
   * - ``model_time.hex``
     - ``time_i`` in the cycle of line 0, 12 hex digits
   * - ``model_slice.hex``
     - line of every ``time_slice_i`` strobe, 8 hex digits
   * - ``model_expect.hex``
     - ring number and 64-bit word, in ring order for each ring
   * - ``model_summary.txt``
     - counts, drain cycles, designed events and reading dependencies

The expectations rest on these conditions in the testbench:

- ``adc_i`` is zero from reset until line 0, and holds the last line after
  it. The restorer tracks while the channels are configured, and with zero
  samples its accumulator stays at exactly 0 whatever the shift, so its state
  at line 0 does not depend on the length of the configuration phase.
- ``time_i`` advances by one every cycle, also before line 0.
- ``ro_ready_i`` is high throughout.

The pedestal of every channel ramps up from zero over 800 lines, slowly enough
for the slowest restorer to follow below threshold, and stays flat for 700
lines before the first pulse. The low 32 bits of the time wrap at line 3050,
inside the designed coincidences. Pulses return to their pedestal exactly on
the sample that closes them, so that the closing sample changes nothing in the
restorer and the case does not depend on interpretation 1 below except where
it is meant to.

The generator runs the model again under the other reading of
interpretations 1, 2, 3 and 5 below, and lists in the summary the ones that
change the expectations.

Interpretations
---------------

These are the points where the specification left us a choice. Each names the
section of the Rangitoto-HAG specification and the model's reading. The
Channel partition notes take the same readings for 1 to 4.

1. Baseline restorer. A sample is frozen "when the discriminator is in (or
   enters) a pulse with it". We freeze exactly the samples that count in the
   time over threshold. The sample at or below threshold that closes a pulse
   updates the restorer, and so does the sample that closes a pulse at the
   limit. The case depends on this at the second dead-time pulse of channel 6
   (line ``3250 + TAPS``).
2. Discriminator. "When the count reaches 255 and the sample is still over
   threshold" is read as: a sample over threshold that arrives when the count
   is already 255 closes the record with the saturated flag and moves to
   REARM. A pulse of exactly 255 samples therefore closes normally with time
   over threshold 255 and the flag clear. The other reading flags the 255th
   sample itself. The case depends on this at channel 20, line 2420.
3. Discriminator. "At least ``TAPS`` samples have passed since the previous
   pulse's crossing" is read as a crossing at line ``n`` being allowed when
   ``n - n0 >= TAPS``, so that the charge windows of two records never
   overlap. The case has crossings at exactly ``TAPS`` and at ``TAPS - 1``
   after a crossing on channel 6.
4. Enable and disable. The guard of "``TAPS`` plus the integrator's pipeline
   depth samples" needs a depth that the specification does not give. The
   model uses the package's ``INTEG_STAGES``. The case enables its channels
   before line 0 and does not depend on it.
5. Packer. The count for "63 words have been written since the last FULL_TIME
   or SLICE word" includes HIT, COINC_A, COINC_B and GAP words, and a FULL_TIME
   precedes a HIT once the count is 63 or more. Without coincidences the time
   base words then come every 64 words. A HIT with a coincidence can take the
   count from 62 to 65, so time-base words can lie 66 words apart, while the
   package describes ``TIME_BASE_EVERY`` (64) as a maximum. One of the two
   should change.
6. Packer. A difference "fits in 28 bits" when ``(stamp - base) mod 2**32`` is
   below ``2**28``, read as unsigned. Records arrive in time order, so a
   negative difference can only come from a fault.
7. Coincidence. ``t - t_j`` is taken modulo ``2**32`` as an unsigned number.
   Table entries stay valid until a core reset, so an entry can be older than
   ``2**31`` cycles (17 s). A signed compare would then read it as negative
   and match it. The specification should say that the difference is
   unsigned, or let entries expire.
8. Four-way merge. The tie rule applies among record heads, and a watermark
   is a time "below which" no record follows, so a record at ``t`` can leave
   while a lower partition still builds a record at ``t``. The stream is then
   in time order, but not in (time, partition) order. The model orders ties
   by partition. The case has one such tie (channels 7 and 8 at line 3500,
   identical pulses in a quiet stretch), where both records reach the heads
   in the same cycle. The specification should say whether the partition
   order on a tie is guaranteed.
9. Fork and four-way merge. With ``CTRL.merge_en`` low no copy is made, and
   the model still passes slice strobes to the packer, so that the packed
   ring holds SLICE words only. The specification does not say.
10. Readout. The fillers that replace packed words after a loss, up to the
    next FULL_TIME or SLICE word, are not counted as lost, since those words
    were not overwritten. GAP and COINC words are replaced as well. The
    specification should state both.

Note that the 23-bit direction sums cannot overflow. A product is at most
``2**16`` in magnitude (``-128 * -131072 >>> 8``), and 31 of them stay below
``2**22``.

Running
-------

``python3 -m pytest tests/test_model.py -q`` runs the unit tests of the model
against values worked by hand from the specification, and fails when the
committed case differs from what the generator writes.
``python3 model/gen_cases.py`` rewrites the case, and must be run again after
``TAPS`` or ``INTEG_STAGES`` changes. A captured readout stream, one 16-digit
word a line, is compared with the expectation by
``python3 model/hag_model.py check tests/cases/model_expect.hex STREAM``.
