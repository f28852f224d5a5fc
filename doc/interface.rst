Estevan-HPD interface specification
===================================

Estevan-HPD takes the board ADC's 12-bit samples of a photodetector on
clk_adc, demodulates H comb harmonics (H is the package parameter
``HARMONICS``, 4 in this build), and gives one 48-bit arrival-time record per
epoch of 64 samples on clk_sys. A 144-bit link bus passes through on clk_sys
with a latency of two cycles. Firmware reaches the block through a
request/acknowledge register port on clk_reg. This document gives everything
that is seen at the ports and registers, with the arithmetic exact to the
bit, so that a testbench and a reference model can be written from it alone.

Notation: ``a >>> b`` is an arithmetic right shift (floor division by 2^b),
``wrap40(v)`` keeps the low 40 bits of v and reads them as two's complement,
and all other arithmetic is exact integer arithmetic. Signed fields are two's
complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_sys
     - in
     - 1
     -
     - main clock, 142.86 MHz (7.0 ns)
   * - clk_adc
     - in
     - 1
     -
     - ADC forwarded clock, 100 MHz, asynchronous to clk_sys
   * - clk_reg
     - in
     - 1
     -
     - register port clock, 25 MHz, asynchronous
   * - clk_scan
     - in
     - 1
     -
     - scan shift clock, 25 MHz; held low in function mode
   * - rst_sys_n, rst_adc_n, rst_reg_n
     - in
     - 1 each
     - async
     - domain resets, active low
   * - link_in_data
     - in
     - 144
     - clk_sys
     - link bus from the west neighbour
   * - link_out_data
     - out
     - 144
     - clk_sys
     - link bus to the east neighbour
   * - adc_data
     - in
     - 12
     - clk_adc
     - ADC sample, two's complement
   * - adc_ovr
     - in
     - 1
     - clk_adc
     - ADC over-range flag for the same sample
   * - est_valid
     - out
     - 1
     - clk_sys
     - high for one cycle with each record
   * - est_data
     - out
     - 48
     - clk_sys
     - estimate record ``{status[7:0], time[39:0]}``, held until the next record
   * - reg_req, reg_we
     - in
     - 1 each
     - clk_reg
     - request, write when high
   * - reg_addr
     - in
     - 8
     - clk_reg
     - register address
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - acknowledge, one cycle
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - read data, valid with reg_ack
   * - test_mode, scan_en
     - in
     - 1 each
     - static / clk_scan
     - both 0 in function mode
   * - test_shot, test_shot_sel
     - in
     - 1 each
     - async / static
     - capture trigger and domain select (1 selects clk_sys)
   * - scan_in, scan_out
     - in / out
     - 8 each
     - clk_scan
     - scan chains; scan_out is low in function mode

Test ports are used only in the shift and capture modes. In function mode
test_mode, scan_en and test_shot are held at 0 and clk_scan is held low.

Test modes
----------

In shift (``test_mode`` = 1, ``scan_en`` = 1) every scan flop is clocked by
clk_scan, and the chains run from ``scan_in`` to ``scan_out``. In capture
(``test_mode`` = 1, ``scan_en`` = 0) the clk_sys and clk_adc domains are
clocked only by their on-chip clock controllers, and the clk_reg domain by
clk_scan. In both test modes each domain's reset comes straight from its
pin. The tester holds clk_scan low while ``scan_en`` changes.

A rising edge of ``test_shot`` in capture fires the controller that
``test_shot_sel`` selects (1 for clk_sys, 0 for clk_adc). That controller
passes exactly two full pulses of its functional clock, the first of them
on the third to fifth rising edge of that clock after ``test_shot`` rises,
and then stays closed until ``test_shot`` has been low and rises again.
The other controller passes nothing. ``test_shot_sel`` must be static while
``test_shot`` is high, and ``test_shot`` is ignored while ``scan_en`` is
high.

Link pass-through
-----------------

The word present on ``link_in_data`` at a rising edge of clk_sys appears on
``link_out_data`` after the following rising edge, so it is sampled by the
east neighbour two edges after it was launched by the west one. The two
register stages reset to zero with the clk_sys domain, and nothing else
touches the bus.

ADC samples and epochs
----------------------

``adc_data`` and ``adc_ovr`` are sampled at every rising edge of clk_adc.
The clk_adc domain leaves reset at the second rising edge of clk_adc after
``rst_adc_n`` rises. The value at the pins at the third rising edge is
sample 0, the next edge gives sample 1, and so on without gaps. Epoch e
holds samples 64e to 64e + 63. An epoch counter (register ``ADC_EPOCH``)
counts epochs from the reset. ``ADC_OVR_COUNT``, ``ADC_EPOCH`` and
``DUMP_LOST_COUNT`` count a sample or an epoch at most 8 clk_adc cycles after
it was at the pins.

NCO and mixer
-------------

Each lane k (0 to H-1) has a 32-bit phase accumulator ``acc_k``, an increment
``inc_k`` and an offset ``ofs_k``. For the sample s the lane's phase is
``theta = (acc_k + ofs_k) mod 2^32``, and ``acc_k`` then advances by
``inc_k`` modulo 2^32. Reset clears ``acc_k``, ``inc_k`` and ``ofs_k``.

Firmware writes new increments and offsets into shadow registers
(``NCO_INC_k``, ``NCO_OFS_k``), which change nothing by themselves. A write
of 1 to ``NCO_START`` makes a start pending. At the first epoch boundary
after the write has landed in the clk_adc domain, every lane loads its shadow
increment and offset and clears its accumulator, so the first sample of that
epoch uses ``theta = ofs_k``. That epoch is marked as a restart (see the
moving-average sections), and the pending bit clears. The block's own
epoch boundary lies at most 8 clk_adc cycles after the boundary at the pins,
so a write whose request rises at least 8 cycles after an epoch's first
sample was at the pins, and whose acknowledge comes before that epoch's last
sample, applies at the next epoch.

The cosine and sine come from a quarter-wave table of 65 entries,
``T[i] = floor(2047 * sin(pi * i / 128) + 0.5)`` for i = 0 to 64 (T[0] = 0,
T[64] = 2047). With ``p = theta[31:24]``, quadrant ``q = p[7:6]`` and index
``i = p[5:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - T[i]
     - T[64 - i]
   * - 1
     - T[64 - i]
     - -T[i]
   * - 2
     - -T[i]
     - -T[64 - i]
   * - 3
     - -T[64 - i]
     - T[i]

For the sample x (signed 12 bits) the lane adds ``x * cos`` to its I sum and
``x * sin`` to its Q sum. The sums start at zero with the first sample of
each epoch, and after the 64th sample the epoch's dump is
``I_k = sum(x * cos)`` and ``Q_k = sum(x * sin)``, each exact in 30 signed
bits. ``adc_ovr`` high on any sample of an epoch marks that epoch as over
range.

Dump FIFO
---------

Each epoch's dumps are written into the two dump memories (32 slots of H
lanes) and read on clk_sys, in epoch order. A dump is stored as
``{restart, lost, I_k[29:0]}`` and ``{overrange, Q_k[29], Q_k[29:0]}``. The
flag ``restart`` is set for the first epoch after a clk_adc reset and for
the epoch at which an NCO start applies. When that epoch is not written, the
next epoch written carries ``restart`` instead. The flag ``lost`` is set for
the first epoch written after one or more epochs were not written.

An epoch is not written, and ``DUMP_LOST_COUNT`` counts it, when all 32 slots
hold unread epochs (which needs clk_sys to be stopped or held in reset) or
when it ends after a clk_adc reset and before the clk_adc side has answered
the restart. Epochs that a restart empties from the FIFO are not counted.

Either domain's reset restarts the FIFO empty. The clk_sys side makes the
request after its own reset ends, or at its next slot boundary after it has
seen a clk_adc reset. When clk_sys was stopped for the whole clk_adc reset,
that is the first slot boundary after clk_sys runs again. The request is
held until the clk_adc side answers, so a reset of any length from the
minimum up is seen. The clk_adc side answers between two epochs' writes, so
an epoch's lanes are never split, clears its write pointer, and writes on
from the first epoch that ends after the answer. The clk_sys side reads nothing from the request until the
answer. The first epoch written after the restart carries ``lost``.

Moving-average sections
-----------------------

Each lane's dump enters section 1 as a 20-bit sample pair
``x = (I_k >>> 10, Q_k >>> 10)``. Section 1's output feeds section 2, and
section 2's output feeds the CORDIC. Both sections work alike, with their own
length N (1 to 32, register ``MA1_LENGTH`` or ``MA2_LENGTH``), a delay line of
32 words per lane, a tap pointer t (0 to 31, common to all lanes), and per
lane a running sum pair S (25 signed bits each) and a fill count f (0 to 32).

For each lane in ascending order, each epoch:

1. The lane restarts if it is the first sample since reset, if the input
   is marked restart, or if N was written since the lane's last sample.
   Section 1 passes the input's restart mark on to section 2, so with
   N = 1 in section 1 section 2 still restarts.
2. In section 2, if the input from section 1 is marked filling, the lane is
   held: ``S = 0``, ``f = 0``, nothing is read.
3. Otherwise, on a restart or with ``f = 0``: ``S = x``, ``f = 1``, nothing is
   read. With ``0 < f < N``: ``S = S + x``, ``f = f + 1``, nothing is read.
   With ``f >= N``: the word at address ``(t - N) mod 32`` is read and
   decoded. With no error or a corrected single error, ``S = S + x - x_old``.
   After a double error, ``S = x`` and ``f = 1``, so the bad word is never
   subtracted.
4. In every case x is encoded and written at address t.
5. The output is ``y = (S_I >>> 5, S_Q >>> 5)``, 20 bits each, and it is
   marked filling when the lane was held or ``f < N`` after the step.

The tap pointer advances by one after the last lane of each epoch. So with
N = 32 the read and the write use the same address, and the read comes
first.

Delay-line words and SECDED
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A delay-line word holds the 40 data bits ``D = {x_I[19:0], x_Q[19:0]}`` as an
extended Hamming (47,40) code with the layout of the reference (13,8) wrapper
(*Wrap a RAM in a (13,8) SECDED code*, table of positions and table of rules),
widened to 6 check bits. Word bit j is code position j for j = 0 to 46, and
bit 47 is written 0 and ignored on read.

- Check bits sit at positions 1, 2, 4, 8, 16 and 32. Data bit D[i] sits at
  the i-th remaining position counted upwards from 3 (D[0] at 3, D[1] at 5,
  D[2] at 6, D[3] at 7, D[4] at 9, up to D[39] at 46).
- Check bit pk is the XOR of the data positions p with ``p AND k`` not 0.
- Position 0 is the overall parity, the XOR of positions 1 to 46, so the 47
  stored bits have even parity.
- On a read, the syndrome s (6 bits) is the XOR of the positions p of all
  set bits among positions 1 to 46, and the parity check is the XOR of all
  47 bits. Parity odd with ``s <= 46``: one error at position s (position 0
  when s = 0), corrected. Parity odd with ``s > 46``, or parity even with
  ``s != 0``: a double error. Parity even and ``s = 0``: no error.

Each corrected single error is written back, with the corrected word, in the
cycle after the decode and before the new sample is written. A double error
writes nothing back. Each SRAM has a single-error and a double-error counter
(16 bits, saturating), which count only reads that step 3 makes.

CORDIC
------

The phase of lane k is taken from section 2's output ``(yI, yQ)`` as the
angle of the vector ``(yI, -yQ)``, in cycles, 20 bits unsigned. It is
computed exactly as follows, in 26-bit signed x and y and 21-bit signed z:

1. ``x0 = 8 * yI``, ``y0 = -8 * yQ``, ``z0 = 0``. If ``x0 < 0``:
   ``x0 = -x0``, ``y0 = -y0``, ``z0 = 2^19``.
2. For i = 0 to 17: if ``y >= 0``:
   ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + A[i]``;
   otherwise ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z - A[i]``.
3. ``phi = z18 mod 2^20``.

``A[i] = floor(atan(2^-i) / (2 pi) * 2^20 + 0.5)``: 131072, 77376, 40884,
20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1.

Combiner
--------

Firmware loads per lane the harmonic number ``M_k`` (6 bits, unsigned), the
scale ``C_k`` (25 bits, unsigned, 24 fraction bits, nominally 2^24 / M_k), and
the gains ``KT_k`` and ``KR_k`` (16 bits, unsigned, 16 fraction bits). Lanes
are loaded in ascending harmonic order, lane 0 the lowest. Time is counted in
fundamental cycles with 24 fraction bits, in 40 signed bits.

The state is the time ``tau``, the rate ``rho`` (both 40 signed bits, reset
0) and ``locked`` (reset 0). For each epoch, with the lane phases ``phi_k``
and their filling marks:

.. code-block:: text

   acquire = (not locked) or (lane 0 filling) or (lane 0 restart)
   tau_p   = 0 if acquire else wrap40(tau + rho)
   for k in 0 .. H-1:
       P     = (M_k * tau_p) >>> 4                 # harmonic cycles, 20 fraction bits
       n_k   = (P - phi_k + 2^19) >>> 20           # nearest whole cycle
       F     = n_k * 2^20 + phi_k
       T_k   = wrap40((F * C_k) >>> 20)            # lane time
       e_k   = wrap40(T_k - tau_p)                 # innovation
       if acquire:
           tau_p = T_k
       else:
           tau_p = wrap40(tau_p + ((e_k * KT_k) >>> 16))
           rho   = wrap40(rho + ((e_k * KR_k) >>> 16))
   tau = tau_p
   if acquire: rho = 0
   locked = not (any lane filling)

An acquisition epoch sets the time from each lane in turn with gain 1, so
each higher harmonic resolves its cycle count from the time given by the
lanes below it, and nothing from before the restart is used. A reset or an
NCO start refills both sections of every lane, and a length write refills its
own section, and section 2 as well when the new N1 is above 1. Every epoch of
a refill and the first one after it are acquisition epochs, whatever the lock
state before. An epoch whose dump carries ``restart`` is an acquisition epoch
even when no lane fills (N = 1 in both sections), because the NCO phases
have moved. A length write moves no phase, so at N = 1 it starts no
acquisition. The firmware gains apply from the epoch after the first one
with no filling lane.

A lane above lane 0 that restarts alone after a double error is filling while
lane 0 is not. The epoch in which this starts is still tracked with the gains
and its record is marked filling without acquire, and the epochs after it
acquire until the lane is full again. The combiner decides at the first
lane of an epoch because the later lanes may not have reached it yet.

The time follows the phase: a signal
``x(s) = A cos(2 pi m f0 s / fs + 2 pi m tau)`` at harmonic m gives
``phi = m tau`` (modulo one cycle), so the estimate follows tau, and a pulse
that arrives later, with a phase lag, gives a smaller time.

Estimate record
---------------

After the last lane, ``est_data`` takes ``{status[7:0], tau[39:0]}`` and
``est_valid`` is high for one clk_sys cycle. Records come one per epoch, in
epoch order, so their mean interval is 640 ns. A record follows the last
sample of its epoch at the pins by less than 1,500 ns, except for epochs kept
in the FIFO across a clk_sys stop. Once clk_sys runs again, the first two of
these records come within 700 ns each, and the rest at least one every
600 ns, until the records have caught up.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - filling
     - any lane of either section is marked filling in this epoch
   * - 1
     - acquire
     - this is an acquisition epoch
   * - 2
     - lost
     - the epoch's dump carries ``lost``, or this is the first record after a clk_sys reset
   * - 3
     - corrected
     - a single error was corrected in either section in this epoch
   * - 4
     - uncorrectable
     - a double error was found in either section in this epoch
   * - 5
     - overrange
     - ``adc_ovr`` was high on a sample of this epoch
   * - 7:6
     - sequence
     - record count modulo 4, starting at 0 after a clk_sys reset

History
-------

Lane k's record of each epoch is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:44
     - ``phi_k``
   * - 43:22
     - ``n_k``, 22 bits signed (wrapped)
   * - 21:6
     - innovation ``e_k >>> 8``, saturated to 16 bits signed
   * - 5:3
     - lane k
   * - 2
     - lane k filling
   * - 1
     - acquire
   * - 0
     - a single or double error on lane k in either section in this epoch

The records of epoch slot ``E`` (the record count modulo 64, 0 after a clk_sys
reset) go to history memory 0 for even lanes and 1 for odd lanes, at address
``{E[5:0], k[2:1]}``, so the last 64 epochs are kept.

Firmware reads the history through a window of registers. ``HIST_CTRL`` bit 0
requests a freeze. The request takes effect only when the combiner starts an
epoch, and ``HIST_CTRL`` bit 1 shows whether a freeze is in effect. While it
is, no record is written, so the 64 slots hold whole epochs. ``HIST_LAST``
gives the slot of the last epoch whose records were all written, and bit 8
is set once any epoch has been written since reset. ``HIST_INDEX`` holds
``{slot[5:0], lane[2:0]}``. A read of ``HIST_DATA_LO`` reads the indexed
record from its memory into a 64-bit holding register and returns bits
31:0. A read of ``HIST_DATA_HI`` returns bits 63:32 of the holding register
and advances the index to the next lane, and from lane H-1 or any higher lane
to lane 0 of the next slot (modulo 64). So a frozen history is read by writing the index
once and then reading LO and HI in turn. A record write by the combiner
wins over the window's read of the same memory in the same cycle, and the
read follows one cycle later. Reads while no freeze is in effect return the
memory as it is at that moment. An index with a lane of H or more reads a
location that is never written.

Register port
-------------

The controller drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
``reg_req``, and holds all four until ``reg_ack``. ``reg_ack`` is high for one
clk_reg cycle, and ``reg_rdata`` then holds the read data (0 for a write)
until the next acknowledge. A request is accepted when ``reg_req`` is high at
a clk_reg edge and the port is idle, and the port accepts the next request
only after it has seen ``reg_req`` low. A local register raises ``reg_ack``
in the cycle after the edge that accepts the request, so the controller
samples it at the second edge after that one. Registers in the clk_sys and
clk_adc banks cross a four-phase handshake with held address and data. A bank
register answers within 8 clk_reg cycles of the accepting edge while its
domain's clock runs and the domain is out of reset, and a request for a bank
whose clock is stopped or whose domain is in reset waits until it can be
served. A bank write lands in its domain between the request and the
acknowledge. An address that no register uses reads 0 and ignores writes,
and is still acknowledged.

``rst_reg_n`` does not break a transfer. A request held through it acts once
and is acknowledged once, after the reset, and a request acknowledged before
the reset is taken again only after ``reg_req`` has been low. This includes
a reset that clears ``reg_ack`` in its cycle, before the controller's next
edge. The port then raises ``reg_ack`` again at the third clk_reg edge after
``rst_reg_n`` rises, with the read data of the access that was already made,
and a SCRATCH write is made again, since the reset cleared SCRATCH after it.
No transfer starts while a bank still holds one, whatever its clock does,
and every acknowledge comes from the bank's service of that transfer. A
request that falls before its acknowledge (the controller reset together
with the port) gets none, and its transfer still completes in the bank.
While all three resets are low together the handshake with the banks is
cleared, and a transfer that a bank has not yet answered is dropped. If its
request is still held after the reset, it is then served from the start. A
request acknowledged before the reset is taken again only after ``reg_req``
has been low, as for ``rst_reg_n`` alone, and an acknowledge that the reset
took away is raised again as above.

Register map
~~~~~~~~~~~~

Lane registers exist for k = 0 to H-1. Their addresses for k of H or more
behave as unused addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Domain
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - clk_adc
     - NCO_START
     - W1 / R
     - 0
     - write bit 0 = 1: start all NCOs at the next epoch boundary; read bit 0: start pending
   * - 0x01
     - clk_adc
     - ADC_OVR_COUNT
     - R / W clears
     - 0
     - samples with ``adc_ovr`` high, 16 bits, saturating
   * - 0x02
     - clk_adc
     - DUMP_LOST_COUNT
     - R / W clears
     - 0
     - epochs not written into the dump FIFO, 16 bits, saturating
   * - 0x03
     - clk_adc
     - ADC_EPOCH
     - R
     - 0
     - epochs completed since the clk_adc reset, 16 bits, wrapping
   * - 0x10 + 2k
     - clk_adc
     - NCO_INC_k
     - RW
     - 0
     - shadow increment, 32 bits
   * - 0x11 + 2k
     - clk_adc
     - NCO_OFS_k
     - RW
     - 0
     - shadow offset, 32 bits
   * - 0x40
     - clk_sys
     - MA1_LENGTH
     - RW
     - 31
     - bits 4:0 = N - 1 of section 1; a write restarts every lane of section 1
   * - 0x41
     - clk_sys
     - MA2_LENGTH
     - RW
     - 31
     - the same for section 2
   * - 0x42
     - clk_sys
     - ECC_MA1_SINGLE
     - R / W clears
     - 0
     - corrected single errors of section 1, 16 bits, saturating
   * - 0x43
     - clk_sys
     - ECC_MA1_DOUBLE
     - R / W clears
     - 0
     - double errors of section 1, 16 bits, saturating
   * - 0x44
     - clk_sys
     - ECC_MA2_SINGLE
     - R / W clears
     - 0
     - the same for section 2
   * - 0x45
     - clk_sys
     - ECC_MA2_DOUBLE
     - R / W clears
     - 0
     - the same for section 2
   * - 0x46
     - clk_sys
     - ECC_INJECT
     - RW
     - 0
     - error injection (below)
   * - 0x48 + k
     - clk_sys
     - HARM_M_k
     - RW
     - 0
     - harmonic number, bits 5:0
   * - 0x50 + k
     - clk_sys
     - SCALE_k
     - RW
     - 0
     - scale C_k, bits 24:0
   * - 0x58 + k
     - clk_sys
     - GAIN_T_k
     - RW
     - 0
     - time gain KT_k, bits 15:0
   * - 0x60 + k
     - clk_sys
     - GAIN_R_k
     - RW
     - 0
     - rate gain KR_k, bits 15:0
   * - 0x68
     - clk_sys
     - EST_COUNT
     - R
     - 0
     - records sent since the clk_sys reset, 16 bits, wrapping
   * - 0x70
     - clk_sys
     - HIST_CTRL
     - RW (bit 1 R)
     - 0
     - bit 0 freeze request, bit 1 freeze in effect
   * - 0x71
     - clk_sys
     - HIST_LAST
     - R
     - 0
     - bits 5:0 last complete slot, bit 8 any slot written
   * - 0x72
     - clk_sys
     - HIST_INDEX
     - RW
     - 0
     - bits 8:0 ``{slot, lane}``
   * - 0x73
     - clk_sys
     - HIST_DATA_LO
     - R
     - 0
     - loads the indexed record, returns bits 31:0
   * - 0x74
     - clk_sys
     - HIST_DATA_HI
     - R
     - 0
     - returns bits 63:32, advances the index
   * - 0xC0
     - clk_reg
     - ID
     - R
     - 0x48504400 + H
     -
   * - 0xC1
     - clk_reg
     - SCRATCH
     - RW
     - 0
     - 32 bits

Addresses 0x00 to 0x3F are served in the clk_adc domain, 0x40 to 0xBF in the
clk_sys domain, and 0xC0 to 0xFF in the clk_reg domain. Unused bits of a
register read 0.

``ECC_INJECT`` has bit 0 arm, bit 1 section (0 for section 1), bits 4:2 lane,
bits 10:5 bit a, bits 16:11 bit b, and bit 17 two. While armed, the next
new-sample write of that section and lane has word bit a inverted, and bit b
too when two is set (with a equal to b the two flips cancel). Bit 47 and the
positions above it change nothing that is read. The arm bit then clears. Write-backs are never changed.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Combiner record write and window read of one history memory in one cycle
     - The write goes first and the read follows in the next cycle. The read returns the memory after the write.
   * - Freeze requested or released in mid-epoch
     - Takes effect when the combiner starts its next epoch, so every slot holds one whole epoch.
   * - Window read without freeze
     - Returns the memory as it stands; a record of the epoch in flight may be old or new.
   * - Gain, scale or harmonic number written while an epoch is in flight
     - Each lane step reads the lane's settings when it starts. A write that lands before lane k's step is used from that step, so one epoch can mix old and new values across lanes. Firmware that needs a clean change writes during filling, or accepts one mixed epoch. A write acknowledged before the record of epoch n is sent is used by every lane of epoch n + 1.
   * - ``MA1_LENGTH`` or ``MA2_LENGTH`` written in mid-epoch
     - Every lane of that section restarts at its next sample. Lanes already done in the epoch kept the old N for that epoch.
   * - NCO shadow written in mid-epoch
     - No effect until the next ``NCO_START`` applies.
   * - ``NCO_START`` written twice before it applies
     - One start, at the next boundary, with the shadows as they stand then.
   * - Error counter read while counting
     - Returns the count before or after the increment of that cycle.
   * - Error counter cleared in the cycle of an increment
     - The clear wins, and that error is not counted.
   * - ``ECC_INJECT`` written while armed
     - The new value replaces the old one; at most one injection happens per arming.
   * - Dump FIFO full
     - The epoch is dropped, ``DUMP_LOST_COUNT`` counts it, and the next epoch written carries ``lost``.

Resets
------

Each reset is asserted asynchronously and released through its domain's
synchronizer, two clock edges after the pin rises. Every reset must be held
low for at least 8 clk_reg cycles (320 ns). The resets may be asserted in any
order and may overlap. An rst_adc_n of at least this length is seen on the
clk_sys side whether clk_sys runs during it, runs for part of it or is
stopped throughout.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Effect on the other domains
   * - rst_sys_n
     - dump reader, both sections (sums, fill counts, tap pointers, lengths back to 32), error counters and injection, CORDIC, combiner state, history slot, freeze and index, clk_sys bank settings, ``est_valid``, ``est_data``, the link stages
     - The dump FIFO restarts empty. A register request for the clk_sys bank waits and is served after the reset ends. ``est_valid`` stays low during the reset.
   * - rst_adc_n
     - sample and epoch counters, NCOs with their shadows and pending start, mixers, dump writer, clk_adc bank counters
     - The clk_sys side restarts the dump FIFO at its next slot boundary. The first epoch after the reset carries ``restart``, so every lane refills and the combiner acquires again. A request for the clk_adc bank is served after the reset ends.
   * - rst_reg_n
     - ``reg_ack``, ``reg_rdata``, SCRATCH
     - A transfer under way completes and is answered after the reset (Register port). No other register changes.

No port accepts a transfer while the logic behind it is in reset:
``reg_ack`` stays low during ``rst_reg_n``, and a request held through the
reset, or raised for the first cycle after it, is served after it ends. The
register port's handshake with the banks is cleared only while all three
resets are low together, because a bank may still be finishing a transfer
during any other reset. At power-up all three must therefore be low
together for at least the minimum length. The port also keeps through every
reset whether the request it holds was acknowledged, and learns it afresh
only from ``reg_req`` low, so after power-up ``reg_req`` must be low at one
clk_reg rising edge or more before the first request. A request raised after
that edge and held through the end of the power-up reset is served after
it. After any reset the first records are
marked filling and acquire until both sections of every lane hold N new
samples, then one record is marked acquire alone.
