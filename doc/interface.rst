Chinaberry-ACQ interface
========================

Chinaberry-ACQ searches one GPS L1 satellite at a time. You send it a
configuration packet and then the samples of the search on the west link, and it
returns one result packet on the north link. This document gives everything that
can be seen at the ports, and the arithmetic exactly, so that a testbench or a
model can be written from it alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``acq_clk``
     - in
     - 1
     - clock, 81.84 MHz in mode ``func``, 20 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, released through a two-flop synchronizer
   * - ``in_data``
     - in
     - 32
     - configuration and sample words
   * - ``in_valid``
     - in
     - 1
     - ``in_data`` holds a word
   * - ``in_ready``
     - out
     - 1
     - the block takes the word when ``in_valid`` and ``in_ready`` are both high at a rising edge
   * - ``res_data``
     - out
     - 32
     - result words
   * - ``res_valid``
     - out
     - 1
     - ``res_data`` holds a word
   * - ``res_ready``
     - in
     - 1
     - the receiver takes the word when ``res_valid`` and ``res_ready`` are both high at a rising edge
   * - ``done``
     - out
     - 1
     - the last search has ended and every word of its result packet has been taken
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in normal operation
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizer for test, held low in normal operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Every output comes from a register. ``in_data`` and ``in_valid`` go straight
into registers. ``res_ready`` drives only the load enable of the north output
registers, so a word is never repeated or withdrawn: once ``res_valid`` is high,
``res_data`` holds until the word is taken.

Both links follow the usual valid/ready rules. A sender may raise ``in_valid``
at any time and must hold the word until it is taken. ``in_ready`` may be low
for any number of cycles, because the block stalls the link when its 32-word
queue fills.

Reset
-----

While ``rst_n`` is low, ``in_ready``, ``res_valid`` and ``done`` are low.
``rst_n`` clears all three at once, at no fixed time within the cycle. Its
release passes through two flops of ``acq_clk``, and its path to them is
bounded to 5 ns. ``in_ready`` therefore rises on the third rising edge after
``rst_n`` rises when ``rst_n`` rises at least 5 ns before an edge, and otherwise
on the third or the fourth. A word that you offer from the first cycle after
the release is taken as soon as ``in_ready`` is high, and no word is lost.

A reset of the block alone ends any search without a result packet, and drops
a result packet that was being sent. To reset the block alone while its
neighbours run, hold ``in_valid`` and ``res_ready`` low and ignore ``done`` while
``rst_n`` falls, or reset their link registers with the block. A neighbour that
samples ``in_ready`` or ``res_valid`` as it falls can otherwise take the word in
some of its registers and not in others, or go metastable, and nothing resets
those registers. After any reset the block discards every
word until it has received the alignment sequence below, in four consecutive
words. Send the sequence once after each reset, before the first packet. A
sample word can equal any header, so the block doesn't look for headers before
the sequence has arrived.

.. list-table:: Alignment sequence
   :header-rows: 1

   * - Word
     - Value
   * - 0
     - ``0xCB5A0003``
   * - 1
     - ``0x9E3779B9``
   * - 2
     - ``0x7F4A7C15``
   * - 3
     - ``0xF39CC060``

Word 0 is also a valid header (an alignment packet with three payload words), so
you may send the sequence again at any packet boundary. After alignment the
block ignores the payload of an alignment packet.

West link packets
-----------------

Every packet starts with a header word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - sync code, ``0xCB5A``
   * - 15:12
     - type: 0 alignment, 1 configuration, 2 samples
   * - 11:0
     - number of payload words

A header is valid when its sync code is ``0xCB5A`` and it is an alignment
packet of length 3, a configuration packet of length 6, or a sample packet of
length 1 to 4095. Where a header is expected, a word that is not a valid header
is discarded and counted, and the next word is examined as a header. The
payload of a packet is taken after its header, whatever its content.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Payload word
     - Bits
     - Field
   * - 0
     - 4:0
     - ``prn_index``: the satellite's PRN number less one (0 to 31)
   * - 0
     - 15:8
     - ``window_ms`` W: coherent window length in milliseconds (1 to 255, 0 is read as 1)
   * - 0
     - 23:16
     - ``windows`` N: number of coherent windows in the search (1 to 255, 0 is read as 1)
   * - 0
     - 27:24
     - ``coh_shift``: right shift applied to each rotated 1 ms sum (0 to 15)
   * - 1
     - 31:0
     - ``carrier_step``: carrier phase step per sample, in units of 2\ :sup:`-32` cycle
   * - 2
     - 31:0
     - ``code_rate``: code phase step per sample, in units of 2\ :sup:`-32` chip (nominal ``0x7FE00000``)
   * - 3
     - 9:0
     - ``start_chip``: integer chip of the code phase at generator index 0 (0 to 1022, 1023 is read as 0)
   * - 4
     - 31:0
     - ``start_frac``: fraction of that code phase, in units of 2\ :sup:`-32` chip
   * - 5
     - 4:0
     - ``nc_shift``: right shift applied to each power before noncoherent combining (0 to 31)
   * - 5
     - 15:8
     - ``tag``: echoed in the result header

Bits not listed are ignored.

The nominal ``code_rate`` is 1,023 chips in 2,048 samples. To keep the code
aligned with a satellite whose carrier has a Doppler shift of f\ :sub:`d`,
scale it by (1 + f\ :sub:`d` / 1,575.42 MHz). A search of 255 windows of 255 ms
has 2,048 × 65,025 samples, about 0.99 × 2\ :sup:`27`. Holding the peak within
one lane (half a chip) therefore needs the rate within about 2\ :sup:`-28` chip
per sample, and 32 fraction bits give a margin of 16.

Sample packet
~~~~~~~~~~~~~

Each payload word holds eight samples, the earliest in bits 3:0.

.. list-table:: Sample j of a word (j = 0 to 7)
   :header-rows: 1

   * - Bit
     - Meaning
   * - 4j + 3
     - I sign (1 for negative)
   * - 4j + 2
     - I magnitude (1 for 3, 0 for 1)
   * - 4j + 1
     - Q sign
   * - 4j
     - Q magnitude

The samples of a search are numbered n = 0, 1, 2, ... in the order of the words
that carry them, across packet boundaries. A search takes exactly
2,048 × N × W samples. Sample words that arrive while no search is taking
samples, including those after the last sample of a search, are discarded and
counted.

When a search starts and when configurations wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every word passes through the queue, and packets are parsed in order at its
output. A configuration header at the head of the queue waits there, with the
words behind it, while either of these holds:

* a search has taken its last sample and its result packet has not been taken
  completely;
* a result packet (normal or aborted) is waiting or being sent.

``in_ready`` then falls once the queue is full. The queue holds 32 words, a
waiting configuration header among them. Otherwise the configuration is
taken at once. If a search is still taking samples, it is aborted: operations on
the memories that are in flight complete, and the search sends an aborted
result packet. The new search starts when the last payload word of its
configuration has been taken. Every configuration that is taken therefore gives
exactly one result packet, and configurations are answered in order.

Because samples are queued with the headers, a configuration that aborts a
search never sees samples of the search before it.

Search arithmetic
-----------------

All values below are integers, and the results are exact.

Samples
~~~~~~~

A sample's I and Q are each +1, +3, -1 or -3.

Carrier wipe-off
~~~~~~~~~~~~~~~~

The carrier phase of sample n is θ\ :sub:`n` = n × ``carrier_step`` mod
2\ :sup:`32`. Its top three bits i = θ\ :sub:`n`\ [31:29] select

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos(i)
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin(i)
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

and the wiped sample is

* WI\ :sub:`n` = I × cos(i) + Q × sin(i)
* WQ\ :sub:`n` = Q × cos(i) - I × sin(i)

which lies in ±12.

Code replica
~~~~~~~~~~~~

CA\ :sub:`p`\ [0..1022] is the C/A code of PRN p as the GPS interface
specification (IS-GPS-200, section 3.3.2.3) defines it: G1 with taps 3 and 10,
G2 with taps 2, 3, 6, 8, 9 and 10, both starting at all ones, and the PRN's two
G2 phase-select taps. Chip 0 is the first chip after the G1 epoch.

The code generator's phase at index m = 0, 1, 2, ... is

  P\ :sub:`m` = ``start_chip`` × 2\ :sup:`32` + ``start_frac`` + m × ``code_rate``, mod 1,023 × 2\ :sup:`32`

and its bit is c\ :sub:`m` = CA\ :sub:`p`\ [P\ :sub:`m` div 2\ :sup:`32`]. The code
value is +1 for a bit of 0 and -1 for a bit of 1.

Correlation
~~~~~~~~~~~

The engine has L lanes (L = 104). Lane k (0 to L - 1) correlates sample n with
generator index n + L - 1 - k, so lane k sees the code delayed by k samples
relative to lane 0. Millisecond t of the search covers samples 2,048 t to
2,048 t + 2,047, and lane k's sums for it are

* SI(k, t) = Σ WI\ :sub:`n` × code(c\ :sub:`n+L-1-k`)
* SQ(k, t) = Σ WQ\ :sub:`n` × code(c\ :sub:`n+L-1-k`)

Each lies within ±24,576.

A satellite whose code phase at sample 0 is P\ :sub:`L-1-k` gives its peak in
lane k. With the nominal rate, the lanes span 52 chips, and lane k is
(L - 1 - k) / 2 chips after ``start_chip``.

Doppler bins
~~~~~~~~~~~~

Bin b (0 to 7) is centred (b - 3.5) × 50 Hz from the carrier set by
``carrier_step``, from -175 Hz to +175 Hz. Its phase for millisecond t is

  φ(b, t) = t × step(b) mod 2\ :sup:`16`, with step(b) = (2b - 7) × 1,638

and j = φ(b, t)[15:10] selects C(j) and S(j), the nearest integers to
127 × cos(2πj / 64) and 127 × sin(2πj / 64). The rotated sums are

* RI(k, b, t) = sat16((SI × C(j) + SQ × S(j)) >> ``coh_shift``)
* RQ(k, b, t) = sat16((SQ × C(j) - SI × S(j)) >> ``coh_shift``)

where >> is an arithmetic shift (rounding towards minus infinity) and sat16
limits to -32,768 and +32,767.

Coherent windows and sets
~~~~~~~~~~~~~~~~~~~~~~~~~

Window w (0 to N - 1) covers milliseconds w × W to w × W + W - 1, and belongs to
set w mod 2. A GPS data bit lasts 20 ms, so with W = 10 every bit edge falls in
windows of one set, and the other set never straddles an edge.

The coherent sum of cell (k, b) in window w is accumulated one millisecond at a
time, from zero:

  AI ← sat16(AI + RI(k, b, t)),   AQ ← sat16(AQ + RQ(k, b, t))

A strong signal therefore saturates at the limits rather than wrapping.

Noncoherent sums
~~~~~~~~~~~~~~~~

When window w of set s ends, each cell's power is

  E(k, b) = min((AI² + AQ²) >> ``nc_shift``, 65,535)

and the set's noncoherent sum of the cell becomes E in the first window of the
set (w < 2), and min(NC + E, 65,535) in later windows.

Peaks and the winning set
~~~~~~~~~~~~~~~~~~~~~~~~~

Cells are visited in the order c = 0 to 8L - 1, with lane k = c div 8 and bin
b = c mod 8. In the last window of each set, a list of four peaks (power, lane,
bin) starts as four entries of power 0, lane 0, bin 0. Each cell's new
noncoherent sum is compared with the list in order, and it is inserted before
the first entry whose power is strictly smaller, the last entry dropping out. On
equal power the earlier cell comes first.

Set 0 sums ceil(N / 2) windows and set 1 sums floor(N / 2). The winning set is
set 1 when its first peak × ceil(N / 2) is strictly larger than set 0's first
peak × floor(N / 2), and otherwise set 0. With N odd, set 0's noncoherent sums
hold one window more than set 1's, so comparing the sums directly would favour
set 0, and a set whose windows straddle data-bit edges could win on its extra
window. For even N the two weights are equal. With N = 1, set 1 has no window
and set 0 wins.

North link packets
------------------

.. list-table:: Result packet
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:16
     - ``0xCB5A``
   * - 0
     - 15:12
     - type: 8 for a result, 9 for an aborted search
   * - 0
     - 11:8
     - number of words that follow: 6 for a result, 2 for an aborted search
   * - 0
     - 7:0
     - ``tag`` of the search's configuration
   * - 1 to 4
     - 31:16
     - peak power, strongest first (result only)
   * - 1 to 4
     - 14:8
     - peak lane
   * - 1 to 4
     - 2:0
     - peak bin
   * - last two
     - see below
     - status

.. list-table:: Status words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - status 0
     - 31
     - 1 for an aborted search
   * - status 0
     - 30
     - winning set (0 for an aborted search)
   * - status 0
     - 29:24
     - late-dump count: windows whose dump could not start when the window
       ended, because the previous window's dump had not finished, saturating
       at 63 (level ``chinaberry_acq-fast-m1`` only, 0 for an aborted search)
   * - status 0
     - 23:16
     - windows whose samples were all taken (N for a result)
   * - status 0
     - 15:0
     - words discarded after the previous configuration was taken (or after reset) and before this one, saturating at 65,535
   * - status 1
     - 31:16
     - milliseconds of samples taken (N × W for a result)
   * - status 1
     - 15:0
     - cycles in which the correlator waited at a millisecond boundary, saturating at 65,535

Bits not listed are 0. The discard count includes each invalid header word,
each payload word of a sample packet outside a search (not its header), and
each sample word after a search's last sample. It doesn't include words
received before the alignment sequence is complete, nor the payload of an
alignment packet. A reset clears it. In an aborted packet, the windows are
floor(samples / (2,048 W)) and the milliseconds floor(samples / 2,048), and the
discard count is the one reported for the aborted search's own configuration. A
configuration taken before any sample of the search it aborts gives 0 windows
and 0 milliseconds. The wait count depends on how fast samples
arrive and on the memory schedule, so it is not part of the exact result. With
windows of 2 ms or more and samples offered at full rate it is 0.

The late-dump count is sent only by revision M1, level
``chinaberry_acq-fast-m1``. Every other level, the speed grade included,
sends 0 in bits 29:24. The count clears when a search starts and rises by
one for each late window of that search. It can't change while
its packet is sent, because the next configuration waits until the packet
has been taken. Like the wait count, it depends on how fast samples arrive.
Its value at full rate is given under Throughput.

``done``
--------

``done`` rises in the cycle after the last word of a normal result packet is
taken. It falls when the parser accepts a configuration header at the head of
the queue, and is low from the second cycle after that. It is low from reset
until the first search has ended. Note that a configuration that waits at the
head of the queue while a result packet is sent is accepted once that packet's
last word has been taken, so ``done`` is then high for only a few cycles (three
in the design). A header's time at the port says nothing about when it is
accepted, because the words ahead of it in the queue go first. On an idle
block with an empty queue, ``done`` is low from the third rising edge after the
one that takes the header.

Throughput
----------

The correlator takes two samples a cycle, so a millisecond of samples needs
1,024 cycles. With windows of 2 ms or more, a search that is offered its samples
at full rate takes its sample words at 1,024 cycles a millisecond, counted at
the west link in steady state from the sample word that starts the search's
second millisecond to its last sample word, where the queue is full at both
ends. The first words of a search fill the queue faster than that. The search then
needs an overhead for its final drain, its last dump and the result packet,
from its last sample word to its last result word. With windows of 2 ms or more
and the result link ready, the overhead is at most 1,211 cycles, whatever the
packet sizes and sample rate. It is less when fewer words are queued at the
last sample word (1,146 cycles with sample packets of one word at full rate).
The plan estimated about 1,300 cycles. The testbench's ``workload`` run
measures 1,210 cycles at 104 lanes with 10 ms windows (sign-off run
make-signoff-1).

With 1 ms windows the dump of each window needs 832 slots of a bank while a
millisecond leaves 816, so the dumps fall slowly behind. At full rate the
correlator starts to wait at millisecond boundaries in the 66th window on B1
and the levels built on it, and in the 68th on A0. The link then sees
``in_ready`` low, and the wait count in status 1 rises (on B1, 5 cycles for
N = 66 and 855 for N = 100). Results stay exact. With 1 ms windows the overhead
grows by about 25 cycles a window, from about 1,230 cycles at N = 2 to about
2,850 once the correlator waits (about 2,900 on A0), and stays there.

Revision M1's late-dump count shows the dumps falling behind from the start.
With windows of 2 ms or more it is 0 however the samples arrive, because a
dump then has at least 1,632 free slots of each bank (two milliseconds less
two drains) before the next window ends, and needs 832. With 1 ms windows at
full rate, B1's rule gives each running dump one slot in five of the next
drain, so the dumps of the first two windows finish before the next window
ends, and every window from the fourth on is late. A search of N windows of 1 ms
therefore reports N - 3 (0 for N of 3 or less), which holds at 63 from N = 66
(reference model, ``make model-test``). Samples that arrive slower than full
rate can give a lower count, never a higher one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a configuration while a search takes samples
     - the search is aborted and sends an aborted packet, then the new search runs
   * - a configuration after a search's last sample, or while a result packet waits
     - the configuration waits in the queue until the result packet has been taken
   * - sample words outside a search
     - discarded and counted, in order with the other words
   * - a word that is not a valid header where a header is expected
     - discarded and counted
   * - reset during a packet
     - the rest of the packet is discarded until the alignment sequence
   * - the accumulate and dump streams on one memory bank
     - the order is fixed by the memory schedule (see the specification) and never changes the results
