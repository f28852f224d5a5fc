Reference model and test cases
==============================

The reference model (``model/hpd_model.py``) computes, bit for bit, the
estimate and history records that the block gives from an NCO start onwards.
It is written from the *Estevan-HPD interface specification* alone, in plain Python with
the standard library, and follows its sections in order: NCO with the
quarter-wave table, mixer sums and dump words, ``>>> 10`` into section 1,
both moving-average sections with fill counts, restart rules and a 32-word
SECDED delay line per lane, the 18-step CORDIC, the combiner with
``wrap40``, and the record formats. The testbench compares the block against
case files that the model writes, and the model's own unit tests live in
``model/test_model.py``.

Scope
-----

A run starts with an NCO start at epoch E. That epoch carries the restart
mark, so every lane of both sections restarts and nothing from before E
reaches a record. The model takes the sections, combiner and records from a fresh
state at E: fill counts at zero, delay lines unwritten, combiner unlocked.
A delay-line read of a word that was never written raises an error, so the
fill rules are checked on every run.

The model leaves out the clock crossings, the dump FIFO (``lost`` is always
0), the register port and the history window. It has no notion of cycles,
only of epochs. The sequence bits and the lost bit of the estimate status
depend on what happened before E, so the model writes them as 0.

Two hooks serve the error tests. An ``Injection`` (section, lane, epoch,
word bits) inverts bits of that lane's new-sample write in that epoch, as
``ECC_INJECT`` does. ``writeback_last=True`` moves the write-back of a
corrected word after the new-sample write, which is the order that finding
R3 of the *Design review* rules out.

Stimulus
--------

The samples are a pulse train as seen through the photodetector, with the
fundamental at 5/64 of the ADC rate:

.. code-block:: text

   x(s) = sum over the lane harmonics m of  A_m cos(2 pi (5 m s / 64 + m tau(s) + psi_m))  +  noise

``tau(s)`` is the true arrival time in fundamental cycles, ``A_m`` and
``psi_m`` are the detector's amplitude and phase at harmonic m, and the noise
is Gaussian with a standard deviation of 16 LSB. The waveform is scaled to a
peak of 1,800 LSB and rounded to 12 bits. Each NCO increment is
``m * 5 * 2^26`` and each NCO offset is ``psi_m``, so the offsets cancel the
detector phase. The detector phases are rounded to 1/256 cycle because the
sine table only sees ``theta[31:24]``, and the cancellation is then exact.

With this sign the combiner's time follows ``+tau``. Note that a pulse that
arrives later by ``t`` shifts every harmonic by ``-m t``, so the block reports
a later pulse as a smaller time.

Cases
-----

``python3 model/gen_cases.py`` writes every case into ``tests/cases``. It
is seeded and rewrites the same bytes each time. Every case has H = 6 lanes
and starts the NCOs at epoch E = 40.

.. list-table::
   :header-rows: 1

   * - Case
     - Harmonics
     - N1, N2
     - Records
     - Size (bytes)
     - Checks
   * - ``workload``
     - 1 to 6
     - 8, 8
     - 136
     - 72,486
     - Sustained tracking of a drifting time, with 121 records after the acquisition record. Epoch 140 has three clipped samples with ``adc_ovr`` high.
   * - ``acquire``
     - 1, 20, 21, 23, 25, 27
     - 8, 8
     - 40
     - 30,726
     - The acquisition epoch resolves every cycle count at a constant time of 0.3 cycles.
   * - ``long32``
     - 1 to 6
     - 32, 4
     - 112
     - 62,046
     - N = 32 in section 1, where the read and the new-sample write share one address. Used with single-error injection.
   * - ``bad_record``
     - as ``acquire``
     -
     - 40
     - 30,726
     - Negative case for the case check: bit 0 of record 20 is inverted.

The ``workload`` time starts at 0.2 cycles and drifts by
``2.5e-4 e + 0.004 sin(2 pi e / 120)`` cycles at epoch e, so the rate moves
between about 0.4e-4 and 4.6e-4 cycles per epoch. The detector is first
order with its corner at a quarter of the ADC rate, which gives amplitudes
from 1.0 down to 0.49 and phases from -12/256 to -44/256 cycle over the six
harmonics. ``long32`` uses the same detector with a time that starts at
-0.1 cycles, so the acquisition has to pick negative cycle counts.

In ``acquire`` the signal holds only the six lane harmonics, at equal
amplitude. Lane 0 has a time gain of 0.02 and the other lanes 0.25, with no
rate gain. Without the acquisition epoch the combiner would start from 0,
move only to 0.006 cycles after lane 0, and give lane 1 (m = 20) the count
0 instead of 6. The unit tests show this on the combiner alone.

Gains and scales are the same in ``workload`` and ``long32``:

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``GAIN_T`` (Q0.16)
     - 3932
     - 5243
     - 6554
     - 9175
     - 11796
     - 15729
   * - ``GAIN_R`` (Q0.16)
     - 59
     - 105
     - 164
     - 321
     - 531
     - 944

The time gains run from 0.06 to 0.24, with more weight on the higher
harmonics, and each rate gain is a quarter of the square of its time gain.
``SCALE_k`` is ``round(2^24 / M_k)`` in every case.

Case files
----------

Every file is plain hex for ``$readmemh``, one word per line, lower case,
with no comments or addresses.

.. list-table::
   :header-rows: 1

   * - File
     - Words
     - Content
   * - ``meta.hex``
     - 12 of 32 bits
     - NS, NW, E, NR, H, then ``ECC_MA1_SINGLE``, ``ECC_MA1_DOUBLE``, ``ECC_MA2_SINGLE``, ``ECC_MA2_DOUBLE`` at the end of the run (0 in every case), N1, N2, and the true time at the first sample of epoch E in the time format, truncated to 32 bits
   * - ``samples.hex``
     - NS of 16 bits
     - ``{3'b0, adc_ovr, adc_data[11:0]}`` from sample 0, NS = 64 (E + NR)
   * - ``regs.hex``
     - NW of 40 bits
     - ``{addr[7:0], data[31:0]}`` in write order: ``NCO_INC_k`` and ``NCO_OFS_k`` lane by lane, then ``HARM_M_k``, ``SCALE_k``, ``GAIN_T_k``, ``GAIN_R_k``, ``MA1_LENGTH``, ``MA2_LENGTH``
   * - ``expect_est.hex``
     - NR of 48 bits
     - ``{status[7:0], time[39:0]}`` of epochs E to E + NR - 1, with status bits 7:6 and 2 written 0
   * - ``expect_hist.hex``
     - NR H of 64 bits
     - history record of every lane, epoch by epoch and lane 0 first

The testbench writes the registers after reset and then ``NCO_START``. At ten
to twelve clk_reg cycles each, the 38 writes take 15 to 18 us (24 to 29
epochs), so the runs start at E = 40 to leave room. The records also assume that epoch E - 1 was still
filling, so that the combiner enters epoch E unlocked. A length write
restarts every lane, and a lane fills for N1 + N2 - 2 epochs after that.
The two length writes must therefore land no earlier than the first sample of
epoch E - 12, which holds for all three cases.

Checks
------

``python3 model/gen_cases.py --check tests/cases/CASE`` reads a case back,
takes the settings from ``regs.hex``, reruns the model on ``samples.hex`` and
compares every record, the error counts and every file length against the
metadata. A missing file, a line of the wrong width or a word that is not hex
fails the check. ``bad_record`` must fail it with one mismatch at record 20.

``python3 -m pytest model`` runs the unit tests:

- SECDED encode and decode for every single-bit and every double-bit error
  position, bit 47 ignored, and odd parity with a syndrome above 46 taken as
  a double error.
- The quarter-wave table values and the sine and cosine of all 256 phases.
- The CORDIC against ``math.atan2``. The allowed error is 8 LSB plus a term
  that falls as the inverse of the vector length, because each of the 18
  steps truncates x and y.
- The fill, restart, hold and restart-mark rules of both sections, and the
  write-back of a corrected word.
- The combiner's acquisition at 0.3 cycles, and the wrong count without it.
- The ``workload`` time within 5e-4 cycles of the true time, and the
  ``long32`` time within 1e-3 cycles, from epoch E + N1 + N2 + 10 on.
  The comparison is against the true time at the centre of the two filter windows,
  (N1 - 1) / 2 + (N2 - 1) / 2 epochs back.
- Error injection and R3, described below.
- The committed cases against the model, ``bad_record`` and truncated files
  against the check, and a fresh generation against the committed files.

Error injection
~~~~~~~~~~~~~~~

A single error injected into ``long32`` in either section is found N epochs
later, when the word is read. It leaves every time, phase, count and
innovation unchanged. The read epoch's record has the corrected bit (status
bit 3) set, the lane's history record has bit 0 set, and the section's
single-error count is 1. A bench run that injects single errors must allow
exactly those bits. A flip of word bit 47 is never seen.

A double error restarts the lane. In ``workload`` the record of the read
epoch has the uncorrectable and filling bits set, the lane fills again for
N1 + N2 - 2 epochs, and then one record is marked acquire. The time is back
within 5e-4 cycles of the true time 10 epochs later.

For R3 a single error is injected into ``long32`` section 1 at epoch E + 36.
With the specified order the records keep their times. With the write-back
after the new-sample write, the corrected old word replaces the new sample,
and the time goes wrong from epoch E + 100 on, when that word is subtracted
32 epochs later.
