Liparite-ACQ interface specification
====================================

Liparite-ACQ captures 2,048-sample windows of complex samples from an
external front end, searches each window for up to 16 user codes over code
phase and Doppler, reports what it finds on the result port and cancels every
detected user from the window before the next search. This document gives
what is seen at the ports and registers of the top level (``acq_top``) and of
the correlator partition (``acq_corr``), the arithmetic that decides every
reported number, and the outcome wherever two requests meet. The reference
model (``model/acq_model.py``) follows it bit for bit.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     - --
     - core clock, 120 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_fclk``
     - in
     - 1
     - --
     - forwarded sample clock, 50 MHz, both edges used; may stop, low or high,
       between bursts
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - receiver reset, active low
   * - ``rx_data``
     - in
     - 4
     - ``rx_fclk``
     - sample lanes, double data rate
   * - ``rx_frame``
     - in
     - 1
     - ``rx_fclk``
     - marks the first nibble of each sample, double data rate
   * - ``cmd_valid``
     - in
     - 1
     - ``core_clk``
     - command word valid
   * - ``cmd_ready``
     - out
     - 1
     - ``core_clk``
     - command word accepted when both are high
   * - ``cmd_data``
     - in
     - 32
     - ``core_clk``
     - command word
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - result word valid
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - result word taken when both are high
   * - ``res_data``
     - out
     - 32
     - ``core_clk``
     - result word
   * - ``scan_clk``
     - in
     - 1
     - --
     - test clock, 25 MHz, used in mode ``shift`` only
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on both trees and bypasses every reset
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable of every scan flop and clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs

Both streams follow the usual valid/ready rules. A word moves on a rising
``core_clk`` edge where valid and ready are both high. ``res_valid`` never
falls and ``res_data`` never changes while ``res_ready`` is low. The command
source may raise and drop ``cmd_valid`` freely between words.

In mode ``func`` the test inputs are held at ``scan_mode = 0`` and
``scan_en = 0``.

Sample port
-----------

A sample is 16 bits, I in the upper byte and Q in the lower byte, both two's
complement. It is sent over four ``rx_fclk`` edges, starting on a rising edge:

.. list-table::
   :header-rows: 1

   * - edge
     - ``rx_data[3:0]``
     - ``rx_frame``
   * - 0, rising
     - I[7:4]
     - 1
   * - 1, falling
     - I[3:0]
     - 0
   * - 2, rising
     - Q[7:4]
     - 0
   * - 3, falling
     - Q[3:0]
     - 0

Each lane is valid from 1.6 ns before to 1.6 ns after every edge at the pins.
The receiver takes a sample when ``rx_frame`` is high on a rising edge and
low on the following three edges. Any other pattern discards the partial
sample, and a frame on a falling edge is ignored together with its nibble.
A complete sample is written into the crossing FIFO on the next rising edge.

A burst is any run of samples with ``rx_fclk`` running. The front end may
stop ``rx_fclk`` between bursts under three rules:

* Before the first sample of a burst, ``rx_fclk`` runs for at least two
  cycles with ``rx_frame`` low (the lead-in). The receiver's capture enable
  and flush are released on ``rx_fclk`` edges, and the lead-in gives them
  the two rising edges they need.
* After the falling edge that carries the last nibble of a burst,
  ``rx_fclk`` runs for at least two more full cycles with ``rx_frame`` low
  (the drain tail). The receiver needs one rising edge to write the last
  sample, and the second cycle is margin.
* The clock stays stopped for at least 400 ns before the next burst.

A burst of exactly 2,048 samples followed by the drain tail forms one whole
window.

The core side takes a sample from the FIFO 3 or 4 ``core_clk`` cycles after
the ``rx_fclk`` edge that writes it. When no sample has reached the core side
for 16 ``core_clk`` cycles the burst has ended, and a partially filled window
is discarded and counted. With both clocks at their nominal rates, a frame
gap (``rx_fclk`` cycles with ``rx_frame`` low between two samples) of up to
4 cycles never ends a burst, and one of 6 or more always does. A burst end
loses no sample: every sample framed properly while ``rx_fclk`` runs is
written, taken and counted.

The core watches ``rx_fclk`` through a toggle and a two-stage synchronizer.
Once it has seen no rising edge for 8 ``core_clk`` cycles, it takes the clock
as stopped and pulses a flush into the receiver, so no flush comes while
``rx_fclk`` runs. The flush clears the receiver's pending sample
asynchronously and is released after two ``rx_fclk`` rising edges, so a
sample that was held in the receiver because the drain tail was cut short is
dropped when the clock next runs, and never joins the next window. This
holds for a burst of one sample too. The flush does not touch frame
alignment, so a sample framed in the lead-in's wake is taken as usual.

Command port
------------

A command is a packet of one or more 32-bit words. The first word carries the
opcode in bits 31:28. Commands are executed strictly in the order received.
Each waits until the previous one, including a sweep's cancellation pass,
has finished. Once the previous one has finished, a command starts in the
cycle after the one in which its last word is accepted. The decoder holds
one packet, so ``cmd_ready`` falls once a complete packet is waiting behind
a running command. An unknown opcode is dropped as a one-word packet.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - words
     - fields
   * - 0x1
     - ``REG_WRITE``
     - 1
     - [23:16] register address, [15:0] value
   * - 0x2
     - ``CODE_WRITE``
     - 1 + N
     - [20:12] N - 1 (1 to 512), [8:0] first address; then N data words
   * - 0x3
     - ``CAPTURE``
     - 1
     - [0] capture enable
   * - 0x4
     - ``LOAD``
     - 1
     - none
   * - 0x5
     - ``SWEEP``
     - 3
     - word 0: [27:24] user, [23:13] first phase, [10:0] phase count - 1;
       word 1: [31:16] first Doppler word, [15:0] Doppler step;
       word 2: [15:0] threshold
   * - 0x6
     - ``STATUS``
     - 1
     - none
   * - 0x7
     - ``DROPS``
     - 1
     - none

Unused bits are ignored.

``CODE_WRITE`` writes data word i into the code memory of all four
partitions at address (first + i) mod 512. Its data words are accepted one
per cycle once the command is executing. User u occupies addresses
32u to 32u + 31, and chip c of user u (0 to 1,023) is bit c mod 32 of word
32u + c / 32. A bit of 0 is chip +1 and a bit of 1 is chip -1.

``CAPTURE`` starts or stops the receiver. While capture is disabled the
receiver writes nothing into the FIFO. The receiver sees the enable through a
two-stage ``rx_fclk`` synchronizer, and the new setting applies to the FIFO
writes from the third rising ``rx_fclk`` edge after the cycle in which
``CAPTURE`` starts. An edge that comes within the synchronizer's setup time
of the end of that cycle may not count.

``LOAD`` copies the oldest full capture bank into the residual bank (a load
pass of 512 cycles) and frees that capture bank when the pass ends. With a
full bank at its start, the pass ends 518 cycles after the ``LOAD`` starts
and the bank is free from the next cycle. With no full bank it waits until
one fills. If capture is disabled and no bank is full, it ends at once and
loads nothing, and the residual bank keeps its window.

``SWEEP`` runs one sweep on the window in the residual bank (see Search and
cancellation). With no window loaded since reset it emits ``SWEEP_START``
and a ``SWEEP_END`` with the no-window flag and zero passes, and runs no
pass.

``STATUS`` and ``DROPS`` emit one record each.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - description
   * - 0x00
     - ``ENERGY_SHIFT``
     - [4:0]
     - 10
     - right shift from full-width energy to the stored 16-bit energy, and
       left shift of the sweep threshold

Writes to other addresses are ignored.

Result records
--------------

Results leave as records of 32-bit words. Bits 31:28 of the first word give
the type. The words of one record leave back to back in the order listed.
Bits that the tables do not name are 0.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - words
     - contents
   * - 0x1
     - ``SWEEP_START``
     - 1
     - [27:24] user, [23:13] first phase, [10:0] phase count - 1
   * - 0x2
     - ``DETECTION``
     - 7
     - see below
   * - 0x3
     - ``SWEEP_END``
     - 1
     - [27:24] user, [23:12] passes, [1] no window, [0] detected
   * - 0x4
     - ``CANCEL_END``
     - 1
     - [27:24] user, [10:0] phase
   * - 0x5
     - ``STATUS``
     - 2
     - word 0: [1:0] bank A state, [3:2] bank B state, [4] window loaded,
       [5] capture enabled, [6] receiver overflow since the last status,
       [12:8] ``ENERGY_SHIFT``; word 1: sample count
   * - 0x6
     - ``DROP_COUNT``
     - 2
     - word 0: [15:0] partial windows discarded; word 1: samples dropped

A bank state is 0 free, 1 filling, 2 full or 3 loading. The drop counts
saturate and are cleared when reported. The receiver overflow flag is set
when the receiver completes a sample while the FIFO is full, and is cleared
when reported.

The ``DETECTION`` record:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - [31:28] 0x2, [27:24] user, [23:22] partition, [21] low neighbour
       saturated, [20] high neighbour saturated, [10:0] phase
   * - 1
     - window start count
   * - 2
     - [31:16] Doppler word of the partition, [9:0] energy[41:32]
   * - 3
     - energy[31:0]
   * - 4
     - I sum, sign-extended
   * - 5
     - Q sum, sign-extended
   * - 6
     - [31:16] stored energy at phase + 1, [15:0] stored energy at phase - 1

A sweep emits ``SWEEP_START`` when its first pass starts, then at its
decision a ``DETECTION`` (if detected) followed by ``SWEEP_END``, and, if
detected, ``CANCEL_END`` after the cancellation pass's last residual write.
A record is queued only when the result FIFO (32 words) has room for all of
it, and the engine waits for that room before it moves on.

Capture and windows
-------------------

Each sample that the core side takes from the FIFO is counted by a 32-bit
sample counter, cleared by core reset, whether it is stored or dropped. The
count before a window's first sample is latched as the window start count.
It travels with the bank into the residual bank and is reported in every
detection, so that a phase stays tied to the sample stream when samples have
been dropped.

The core side fills the free capture bank (A whenever both are free,
otherwise the free one) with 2,048 samples. A full bank waits for ``LOAD``.
When a sample arrives and no bank is free it is dropped and counted. A bank
that is being loaded is not free until its load pass ends, so capture never
writes into it.

Window memory layout: word w (0 to 1,023) holds sample 2w in bits 15:0 and
sample 2w + 1 in bits 31:16. Even words lie in the even macro of a bank at
address w / 2 and odd words in the odd macro.

Search and cancellation
-----------------------

A sweep command gives user u, first phase P, phase count N (1 to 2,048),
first Doppler word F, step D and threshold T. Partition k (``u_corr0`` to
``u_corr3``) uses the Doppler word f = (F + k * D) mod 65536.

Phases are half chips (0 to 2,047). The sweep computes the span of
S = min(N + 2, 2048) phases starting at P - 1 (mod 2,048), which adds one
guard phase on each side of the commanded range. A sweep has
ceil(S / LANES) passes. Lane j of pass i computes phase
(P - 1 + i * LANES + j) mod 2048 if i * LANES + j < S, and is idle
otherwise. A phase is commanded if (phase - P) mod 2048 < N.

For a sample index n (0 to 2,047) and Doppler word f, the oscillator phase
is theta = (f * n) mod 65536 and its table index is k = theta[15:10]. The
table is T[k] = floor(127 * sin(2 * pi * k / 64) + 0.5):

``0 12 25 37 49 60 71 81 90 98 106 112 117 122 125 126 127 126 125 122 117
112 106 98 90 81 71 60 49 37 25 12`` for k = 0 to 31, and T[k + 32] = -T[k].
The sine is S = T[k] and the cosine is C = T[(k + 16) mod 64].

Search arithmetic for a partition with word f, sample (i, q) at index n:

* wipe: wi = (i * C + q * S) >> 7 and wq = (q * C - i * S) >> 7, where >> is
  an arithmetic shift (floor), giving 9-bit values;
* code: chip(n, p) is the chip of user u with index ((n - p) mod 2048) / 2;
* lane at phase p: I = sum of wi * chip(n, p) and Q = sum of wq * chip(n, p)
  over n = 0 to 2,047 (21-bit signed);
* energy: E = I * I + Q * Q, 42 bits unsigned;
* stored energy: min(E >> ``ENERGY_SHIFT``, 65535), written into the
  partition's energy memory at that phase for every computed phase.

Each partition keeps the largest E over the commanded phases of the sweep,
in the order in which they are computed (pass, then lane). The first
commanded phase starts the maximum and a later phase replaces it only with a
strictly larger E. After the last pass the partition rereads the stored
energies at peak phase - 1 and + 1 (mod 2,048) and reports the peak. The
neighbour saturation flags are set where the stored value is 65535.

The sequencer takes the partition with the largest E, the lowest index on a
tie. The sweep detects when E >= T * 2^``ENERGY_SHIFT``, compared at full
width.

Cancellation of a detection at phase p with sums (I, Q), word f and user u,
for n = 0 to 2,047:

* ui = I * C - Q * S and uq = I * S + Q * C, with C and S from the table at
  sample n;
* vi = (ui + 2^17) >> 18 and vq = (uq + 2^17) >> 18 (arithmetic shift);
* with chip(n, p) = -1 both are negated;
* residual sample: i' = sat(i - vi), q' = sat(q - vq), where sat clips to
  -128 to 127.

The cancellation pass writes the result over the residual window in place,
so the next sweep searches what is left.

Reset
-----

Each reset port is asserted asynchronously at the pins.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``core_rst_n``
     - every core register, the four partitions, the result FIFO,
       ``ENERGY_SHIFT``, the bank states (all free, no window loaded),
       capture enable, the counters, and the whole receiver with the FIFO
     - memory contents (codes, stored energies, window samples). Code words
       accepted up to the first rising ``core_clk`` edge after
       ``core_rst_n`` falls are written, and later ones may not be.
     - 4 ``core_clk`` cycles
   * - ``rx_rst_n``
     - the receiver and the FIFO on both sides, and the partial window of
       the filling bank (counted as discarded)
     - full banks, the residual bank, sweeps and cancellations, capture
       enable, every core register
     - 4 ``core_clk`` cycles

The core domain asserts and releases its reset on ``core_clk`` edges through
a two-stage synchronizer, so that neighbours that keep running on the same
clock and the SRAM inputs never see an asynchronous change. The partitions
receive that reset through one more register stage. ``rx_rst_n`` reaches the
core side only through a two-stage ``core_clk`` synchronizer, against three
stages in the FIFO pointer synchronizers, so the read side is cleared no
later than a cleared write pointer can arrive. The receiver is cleared
asynchronously by either reset and released after two ``rx_fclk`` rising
edges, so it takes no sample framed on the first two rising edges after
release. A stopped ``rx_fclk`` never holds the core side in reset.

The core reset takes effect on the second rising ``core_clk`` edge after
``core_rst_n`` falls. From then until ``core_rst_n`` rises again,
``cmd_ready`` and ``res_valid`` are low, so no port takes a transfer while
the logic behind it is in reset. A transfer on one of the first two edges
completes at the port and is then lost to the reset, except that a code word
accepted on the first of them is still written. The first command word
accepted after the reset starts a packet, and the rest of a record cut by the
reset is not sent. ``cmd_ready`` rises no later than 8 ``core_clk`` cycles
after ``core_rst_n`` rises, and a command word offered on that first cycle is
accepted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ``CODE_WRITE`` while a sweep runs
     - waits until the sweep and its cancellation have ended; no sweep sees
       a partly written code
   * - ``SWEEP`` while a cancellation runs
     - waits until the cancellation has ended, so it searches the residual
       without that user
   * - ``REG_WRITE`` during a pass
     - waits until the sweep has ended; ``ENERGY_SHIFT`` is constant over a
       sweep
   * - capture into a bank that is being loaded
     - impossible; the bank is not free until the load pass ends, so the
       sample goes to the other bank if free and is dropped otherwise
   * - both banks full
     - the sample is dropped and counted; the sample counter still counts it
   * - ``STATUS`` with results backed up
     - the status record is queued behind every earlier record
   * - ``LOAD`` with no full bank
     - waits until a bank fills; later commands wait behind it. With capture
       disabled it ends at once and loads nothing
   * - result FIFO full at a decision
     - the sequencer waits for room for the whole record before it starts
       the cancellation; the decision path bound applies only without this
       wait
   * - burst end with a partial window
     - the partial window is discarded and counted, and the bank is free
   * - ``rx_rst_n`` during a window
     - the partial window is discarded and counted; capture resumes with a
       new window once the receiver is out of reset

Correlator partition ports
--------------------------

Every input of ``acq_corr`` comes from a top register and every output
leaves from a register, all on ``core_clk``. The reset is asynchronous at
the pins and is released synchronously by the top. A code write with
``code_wr_en`` at least two cycles before the cycle in which ``core_rst_n``
falls is written, and a later one may not be.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock and reset
   * - ``scan_en``
     - in
     - 1
     - shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains
   * - ``cfg_energy_shift``
     - in
     - 5
     - ``ENERGY_SHIFT``, constant during a sweep
   * - ``code_wr_en``, ``code_wr_addr``, ``code_wr_data``
     - in
     - 1, 9, 32
     - code memory write, only while no pass or cancellation runs. A pass
       runs from its ``pass_start`` to its ``pass_done``, and a write may
       come in the cycle of ``pass_done``.
   * - ``code_req``, ``code_req_word``
     - in
     - 1, 5
     - request word ``code_req_word`` of the last sweep's user
   * - ``code_data``, ``code_data_valid``
     - out
     - 32, 1
     - the requested word as it stood in the cycle of ``code_req``, exactly
       4 cycles after it
   * - ``pass_start``
     - in
     - 1
     - one-cycle pulse that starts a pass and qualifies the ``pass_*`` fields
   * - ``pass_user``
     - in
     - 4
     - user code
   * - ``pass_base``
     - in
     - 11
     - phase of lane 0
   * - ``pass_lanes``
     - in
     - 4
     - number of active lanes, 1 to ``LANES``
   * - ``pass_first``, ``pass_last``
     - in
     - 1
     - first and last pass of a sweep
   * - ``pass_range_first``, ``pass_range_count``
     - in
     - 11, 12
     - commanded range (P and N)
   * - ``pass_freq``
     - in
     - 16
     - this partition's Doppler word
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 16
     - sample stream
   * - ``pass_done``
     - out
     - 1
     - one-cycle pulse in the cycle of the pass's last energy write
   * - ``peak_valid``
     - out
     - 1
     - one-cycle pulse with the peak report, after the last pass only
   * - ``peak_energy``
     - out
     - 42
     - full-width energy of the peak
   * - ``peak_phase``
     - out
     - 11
     - peak phase
   * - ``peak_i``, ``peak_q``
     - out
     - 21
     - I and Q sums of the peak
   * - ``peak_nbr_lo``, ``peak_nbr_hi``
     - out
     - 16
     - stored energies at phase - 1 and phase + 1
   * - ``peak_code0``, ``peak_code1``
     - out
     - 32
     - the two code words that hold the chips of samples 0 to 63 at the
       peak phase

Partition timing, with ``pass_start`` in cycle t:

* samples 0 to 2,047 arrive in cycles t + 16 to t + 2,063, one per cycle,
  with ``smp_valid`` high;
* the next ``pass_start`` may come in cycle t + 2,064 at the earliest;
* ``pass_done`` comes in cycle t + 2,077 + L for a pass of L active lanes;
* ``peak_valid`` comes two cycles after the ``pass_done`` of a sweep's last
  pass, and the ``peak_*`` outputs hold until the next report. Where a code
  fetch of a pass that has already started meets one of the report's two
  code reads, the report waits one cycle for each such fetch, so it comes at
  most four cycles after ``pass_done``;
* for the peak phase p, c0 = ((2048 - p) mod 2048) / 2 is the chip of
  sample 0, ``peak_code0`` is word 32u + c0 / 32 and ``peak_code1`` is word
  32u + (c0 / 32 + 1) mod 32;
* ``code_req`` comes only after the peak report and before the next
  ``pass_start`` or code write.
