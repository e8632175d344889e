Cactus-PPU interface
====================

The block ``ppu`` takes eight 14-bit converter channels on ``clk_sample`` (100 MHz
in release 3.0, 75 MHz in release 2.0, with the same behaviour in every cycle),
finds and measures pulses, stores accepted events in a paged store of 2,048 words and
sends them on a 32-bit valid/ready stream. Registers are reached over APB on ``pclk``
(25 MHz), which is asynchronous to ``clk_sample``.

This note gives everything that is seen at the ports and registers. The internal
structure is in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_sample``
     - in
     - 1
     -
     - sample clock, 10.0 ns (release 2.0: 13.333 ns)
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - sample-domain reset, active low, asserted asynchronously
   * - ``adc_data``
     - in
     - 112
     - clk_sample
     - channel c in bits 14c+13 to 14c, unsigned, one sample a cycle
   * - ``ev_data``
     - out
     - 32
     - clk_sample
     - event stream word
   * - ``ev_valid``
     - out
     - 1
     - clk_sample
     - ``ev_data`` holds a word
   * - ``ev_last``
     - out
     - 1
     - clk_sample
     - the word is the last of its event
   * - ``ev_ready``
     - in
     - 1
     - clk_sample
     - the link block takes the word
   * - ``ts_time``
     - in
     - 48
     - clk_sample
     - network time, sampled with every converter sample
   * - ``ext_valid``
     - in
     - 1
     - clk_sample
     - external validation, sampled with every converter sample
   * - ``trig_out``
     - out
     - 1
     - clk_sample
     - local trigger, one cycle for each sample in which a channel triggers
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB-domain reset, active low, asserted asynchronously
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1 and 0 are ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - pclk
     - ends the access phase
   * - ``pslverr``
     - out
     - 1
     - pclk
     - error response, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: reset synchronizers bypassed, clock gates open
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are low. Every output is driven by a
register, except ``scan_out`` in shift mode.

While ``scan_en`` is high, both ports of every store bank are deselected, so a shift
neither writes nor reads the store and every word keeps its content. A capture cycle
(``scan_en`` low, ``test_mode`` high) can write one word into each bank and read one
word from each bank, at the rows that the scan-loaded state selects. When that state
selects one row of a bank on both ports, the bank's read port is deselected at that
edge and the write goes ahead, so no shift or capture edge reads and writes one row
of a macro.

The page manager, the readout and the channels are scan flops, so after a test the
block must be reset before functional use, in this order: ``rst_sample_n`` and
``presetn`` are asserted while ``test_mode`` is high, ``scan_en`` and ``test_mode``
fall while they are held, and the resets are then released. The guard of the read
port acts in test mode only, so a ``clk_sample`` edge after ``test_mode`` falls and
before the reset would run the store from scan-loaded state. After the reset the
store's old words are unreferenced until written again.

Sample numbering
----------------

Rising edges of ``clk_sample`` are numbered from 0 at the first edge at which
``rst_sample_n`` is sampled high. Sample n of a channel is the value on its bits of
``adc_data`` at edge n, and ``ts_time`` and ``ext_valid`` at edge n belong to sample n.
Samples 0 and 1 fall into the release of the internal reset and are ignored, and every
history counts the samples before sample 2 as zero. Every
figure below that depends on history (decimation blocks, filter sums, the baseline) is
defined on this numbering, which a reset of the sample domain starts again.

Pulse processing
----------------

Each channel works on the input ``x[n]``, or ``16383 - x[n]`` when its ``POLARITY``
bit is set. The stored waveform always holds the samples as they arrived.

Fast filter and trigger
~~~~~~~~~~~~~~~~~~~~~~~

With ``L = 2^FAST_LEN`` and ``G = FAST_GAP``::

    f[n] = sum(x[n-i], i = 0..L-1) - sum(x[n-L-G-i], i = 0..L-1)

A channel triggers at sample ``n_t`` when it is enabled and
``f[n_t - 1] <= THRESH < f[n_t]``. The comparison is signed; ``THRESH`` is unsigned.
Every trigger of an enabled channel is a hit for the coincidence unit, whether it is
captured or not, and raises ``trig_out`` for the cycle after edge ``n_t + 3``. Triggers
of several channels in one sample give one cycle of ``trig_out``.

Baseline
~~~~~~~~

The baseline ``B`` has 14 integer and 6 fraction bits. While the channel is disabled,
``B[n+1] = 64 * x[n]``. While it is enabled::

    B[n+1] = B[n] + floor((64 * x[n] - B[n]) / 2^BL_SHIFT)   when f[n] <= THRESH
    B[n+1] = B[n]                                            otherwise

The header reports ``floor(B[n_t] / 64)``.

Constant-fraction time
~~~~~~~~~~~~~~~~~~~~~~

With ``S = CFD_FRAC + 1`` and ``Dc = CFD_DELAY + 1``::

    c[n] = floor(f[n] / 2^S) - f[n - Dc]

The zero crossing ``n_z`` is the first sample in ``n_t + 1 .. n_t + 15`` with
``c[n_z - 1] > 0`` and ``c[n_z] <= 0``. The fraction is
``min(255, floor(256 * c[n_z-1] / (c[n_z-1] - c[n_z])))`` and the CFD time is
``256 * (n_z - 1 - n_t) + fraction``, a 12-bit value in units of 1/256 sample from the
trigger sample. Without a crossing in that range the CFD time is 0 and the flag
``CFD_VALID`` is clear.

Energy
~~~~~~

With ``D`` the decimation (1, 2 or 4), ``K = RISE`` and ``F = FLAT``, the decimated
sample of block m is ``d[m] = sum(x[mD + j], j = 0..D-1)`` and the trapezoid is::

    T[m] = sum(d[m-i], i = 0..K-1) - sum(d[m-K-F-i], i = 0..K-1)

``K + F`` must not exceed ``ENERGY_DEPTH`` (16 in this release). With
``m_t = floor(n_t / D)`` and ``m_e = m_t + K + floor(F / 2)``, the raw energy is
``T[m_e]``: the sum of K blocks after a gap of F blocks round the trigger, less the sum
of K blocks before it. The decay correction multiplies once per event::

    E = floor(T[m_e] * DECAY / 2^14)

so ``DECAY = 0x4000`` is a gain of one. E is reported as a 32-bit signed value. Every
sample in an event's window is taken with the ``POLARITY`` that the event uses, also
samples that arrived before a change of it.

Dead time and pileup
~~~~~~~~~~~~~~~~~~~~

A channel processes one event at a time. After a captured trigger at ``n_t`` it is busy
up to and including sample ``n_t + BUSY``, where::

    BUSY = max(N - P, (m_e + 1) * D - n_t, W) + 40

with N the trace length, P the pre-trigger and W the coincidence window in force at the
trigger. Within this dead time the event's last sample is stored, its energy is final,
its coincidence decision is made and its header is written (or its pages are returned),
so its closing never depends on slot phases or the readout. A trigger inside the dead
time is not captured and is counted in ``PILEUPS``. A trigger at ``n_t + 1`` to
``n_t + BUSY - 40`` also sets ``PILEUP`` in the event in processing. The header may be
built as soon as that range has passed, so a trigger in the last 40 samples of the dead
time is counted but not flagged.

An event also gets ``PILEUP_BEFORE`` when an earlier trigger ``n_p`` of the same channel,
captured or not, lies within ``(K + 1) * D`` samples before it
(``1 <= n_t - n_p <= (K + 1) * D``). Such a pulse sits
in the energy filter's leading window, which would otherwise give a wrong energy with
no flag.

Capture and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~

A captured event holds samples ``n_t - P`` to ``n_t - P + N - 1``, with
``N = 8 * TRACE_LEN`` (8 to 248) and ``P = PRE_TRIG`` (0 to 23). Its store footprint is
``4 + N/2`` words in ``ceil((4 + N/2) / 16)`` pages. A trigger that finds the channel
free starts a capture only if that many pages can be reserved at once. Otherwise the hit
is dropped, counted in ``DROPS``, and the channel stays free. Triggers of several
channels in one sample reserve in channel order, lowest first.

Coincidence
~~~~~~~~~~~

The multiplicity of a captured hit at ``n_t`` is the number of distinct channels,
itself included, with a hit in ``n_t - W`` to ``n_t + W``. The hit is validated when
``ext_valid`` is high at some sample in ``n_t`` to ``n_t + W``. The event is accepted
when the multiplicity is at least ``MIN_MULT`` and, with ``VAL_EN`` set, it is
validated. A rejected event's pages return to the free list and nothing is sent.

Event stream
------------

An accepted event is sent as four header words and ``N/2`` sample words, with
``ev_last`` on the last. Events leave in the order in which they complete. Two events
that complete in the same cycle leave in channel order, lowest first. An event
completes within the last 40 samples of its dead time, at a cycle that depends on the
write slots, so two events of different channels leave in either order when each
could complete before the other.

.. list-table:: Header
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:29
     - channel
   * - 0
     - 28:25
     - multiplicity, 1 to 8
   * - 0
     - 24
     - reserved, 0
   * - 0
     - 23
     - ``VALIDATED``: ``ext_valid`` seen in the window
   * - 0
     - 22
     - ``CFD_VALID``
   * - 0
     - 21
     - ``PILEUP_BEFORE``
   * - 0
     - 20
     - ``PILEUP``
   * - 0
     - 19:8
     - CFD time
   * - 0
     - 7:0
     - words in the event, header included (8 to 128)
   * - 1
     - 31:0
     - energy E, signed
   * - 2
     - 31:18
     - baseline
   * - 2
     - 17:16
     - reserved, 0
   * - 2
     - 15:0
     - ``ts_time[47:32]`` of sample ``n_t``
   * - 3
     - 31:0
     - ``ts_time[31:0]`` of sample ``n_t``

Sample word j (word 4 + j of the event) holds sample ``n_t - P + 2j`` in bits 13:0 and
the next sample in bits 29:16. Bits 31:30 and 15:14 are zero.

Handshake
~~~~~~~~~

A word moves at an edge where ``ev_valid`` and ``ev_ready`` are both high. ``ev_valid``
never waits for ``ev_ready``: a waiting event is fetched and offered whatever the state
of ``ev_ready``, and once high ``ev_valid`` stays high, with ``ev_data`` and ``ev_last``
unchanged, until the word moves. With ``ev_ready`` held high, an event leaves one word a
cycle with no idle cycle inside it, across page links included, so a 32-sample event
takes 20 cycles from its first to its last word. The next waiting event follows the last
word with no idle cycle.

The skid buffer holds five words, the one on ``ev_data`` included. When ``ev_ready`` has
been low long enough for it to fill and is high at edge T, the five held words leave at
edges T to T + 4. A read is requested whenever the skid buffer has room for every word
in flight, counting the place that a word leaving at the same edge frees. The word
leaving at edge T frees a place, so the readout loads its next read request at that
same edge. The word read is on ``ev_data`` from edge T + 4 and leaves
at edge T + 5, so the stream stays gapless. The four cycles from the read request to the
word at the port are the drain latency, within the five that the specification allows.

Registers
---------

Registers are 32 bits wide; unlisted bits read as zero and ignore writes. A clamped
field reads back the value in force (a ``TRACE_LEN`` of 0 reads as 1). An access to
an address that is not in the map ends with ``pslverr`` high and ``prdata`` zero, and
has no effect. Writes to read-only registers are ignored without an error, except that a
write to a counter clears it. Counters are 16 bits and wrap. A count in the cycle of
the clearing write is kept, so the counter then reads 1. A write that ends without
``pslverr`` returns on ``prdata`` the register's contents before the write, so a write
to a counter returns the count that it clears.

.. list-table:: Global registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5050_0001
     - block identifier and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [7:0] ``CH_ENABLE``, one bit a channel. Clearing a channel's bit stops its
       triggers, and an event already triggered completes as usual.
   * - 0x008
     - ``TRACE``
     - RW
     - 0x0000_0804
     - [4:0] ``TRACE_LEN`` (N/8, 0 taken as 1); [12:8] ``PRE_TRIG`` (above 23 taken as 23)
   * - 0x00C
     - ``COINC``
     - RW
     - 0x0000_0100
     - [7:0] ``WINDOW`` W in samples; [11:8] ``MIN_MULT``; [16] ``VAL_EN``
   * - 0x010
     - ``STATUS``
     - RO
     -
     - [7:0] ``FREE_PAGES`` (pages neither reserved nor held); [15:8] ``EVENTS_WAITING``
       (completed events whose first word the readout has not yet requested); [16]
       ``READOUT_BUSY`` (set while the readout has not yet requested the last word of the
       event that it reads, or a requested word has not yet left the port)
   * - 0x014
     - ``ACCEPTED``
     - counter
     - 0
     - events accepted
   * - 0x018
     - ``REJECTED``
     - counter
     - 0
     - events rejected by the coincidence unit

.. list-table:: Channel registers, at 0x100 + 0x20 * c
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``THRESH``
     - RW
     - 0x0000_0100
     - [15:0] trigger threshold on f
   * - 0x04
     - ``FILTER``
     - RW
     - 0x0000_0412
     - [1:0] ``FAST_LEN``; [6:4] ``FAST_GAP``; [11:8] ``BL_SHIFT``; [12] ``POLARITY``
   * - 0x08
     - ``CFD``
     - RW
     - 0x0000_0001
     - [2:0] ``CFD_DELAY``; [5:4] ``CFD_FRAC``
   * - 0x0C
     - ``ENERGY``
     - RW
     - 0x0004_0800
     - [1:0] ``DECIM`` (0: 1, 1: 2, 2 and 3: 4, and 3 reads as 2); [13:8] ``RISE`` (0 taken as 1); [21:16] ``FLAT``
   * - 0x10
     - ``DECAY``
     - RW
     - 0x0000_4000
     - [15:0] decay correction, 0x4000 is a gain of one
   * - 0x14
     - ``HITS``
     - counter
     - 0
     - triggers that started a capture
   * - 0x18
     - ``PILEUPS``
     - counter
     - 0
     - triggers inside the dead time
   * - 0x1C
     - ``DROPS``
     - counter
     - 0
     - triggers dropped for lack of pages

After reset every channel holds one page, so ``FREE_PAGES`` reads 120 once the
allocation has settled. ``THRESH``, ``FILTER``, ``CFD``, ``ENERGY`` and ``DECAY`` must
change only while the channel is disabled. A change of ``FAST_LEN``, ``FAST_GAP`` or
``POLARITY`` restarts the fast filter, so the channel does not trigger for the next 31
samples. An event in processing keeps the ``ENERGY`` and ``DECAY`` settings and the
``POLARITY`` of its trigger, so a change while its channel is disabled applies from the
next trigger. Its CFD time is formed from the fast filter and the ``CFD`` settings of
the 15 samples after its trigger. After a change of ``DECIM``, ``RISE`` or ``FLAT`` the
energy is exact for triggers at least ``(K + F + 1) * D`` samples later, with K, F and
D the new settings, counted from the change or from the end of the dead time of an
event in processing, whichever is later. Trace, pre-trigger and coincidence settings are taken at each trigger.

APB access
~~~~~~~~~~

An access is an APB setup phase followed by an access phase that lasts until
``pready``. The register file runs on ``clk_sample``. The bridge passes the address,
data and direction to it by a four-phase request and acknowledge, each through a
two-flop synchronizer. At 10.0 ns an access takes five ``pclk`` cycles, setup included,
and six back to back. At 13.333 ns each edge of the acknowledge can just miss a ``pclk``
edge and add a cycle, so an access takes up to six alone, seven after one idle cycle
and eight back to back. The bridge takes no new access until the acknowledge of the last one has fallen,
and holds ``pready`` low until then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - page allocation and page free in one cycle
     - both take effect. The freed page joins the tail of the free list and the
       allocated page leaves its head. The allocated page was already reserved, so
       ``FREE_PAGES`` rises by one.
   * - several channels trigger in one sample
     - each is a hit. Reservations are made in channel order, lowest first, and each
       channel that gets its pages captures.
   * - two channels' events complete in one cycle
     - both join the chain of completed events, lowest channel first.
   * - an event completes in the cycle in which the readout requests the last word of
       the chain
     - it follows that word with no idle cycle. An event that completes later starts a new
       chain, and the stream may be idle between the two.
   * - coincidence reject while sample words are staged
     - staged and later words of that event are discarded. Its pages return to the free
       list only after the last staged word is written or discarded, so no write ever
       lands in a page that another event holds.
   * - ``ev_ready`` low at a page link or at the header
     - the stream holds its word. Reads stop once the skid buffer is full, and resume
       with no lost or repeated word.
   * - the free list runs dry
     - an event in capture is never affected, because its pages are reserved at its
       trigger. New hits are dropped until pages return.
   * - a register written while a trigger is being taken
     - the trigger takes the old or the new trace and coincidence settings, whole.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_sample_n`` alone
     - clears processing, the page manager (all pages free, then one held by each
       channel), the readout, the register file and the counters. ``ev_valid`` is low
       and converter data is ignored while it lasts, and an event in flight is lost.
       The stream restarts with a whole event.
   * - ``presetn`` alone
     - clears only the bridge's request and state. ``pready`` is low while it lasts.
   * - an APB access whose setup cycle begins at or after the end of ``rst_sample_n``,
       at any phase
     - runs normally: it completes without ``pslverr``, the register file takes it
       exactly once, and ``prdata`` is as for any access. The first access after the
       reset waits with ``pready`` low until the bridge has seen the sample side back,
       up to six ``pclk`` edges after the reset ends (five unless the bridge's
       synchronizer resolves the reset's end late).
   * - ``rst_sample_n`` asserted at the start of an access's setup cycle, or at any
       time after it until the access completes
     - the access either completes normally, with the register file taking it exactly
       once, or ends with ``pslverr`` high, ``prdata`` zero and no write effect left
       after the reset. Which of the two occurs depends on the phase of the reset
       against the bridge's request and is not specified. ``pready`` is asserted at
       most 16 ``pclk`` cycles after ``rst_sample_n`` ends, so the transfer completes
       within 17.
   * - an APB access while the sample domain is in reset
     - completes with ``pslverr`` high, ``prdata`` zero and no write effect.
   * - ``presetn`` during an APB access
     - the access either completes in the register file with its own address and data
       or has no effect. No other register changes. An access in the first ``pclk``
       cycle after ``presetn`` ends runs normally, with ``pready`` low until the cut
       access has been acknowledged and released. The master must end its transfer
       while ``presetn`` is asserted (``psel`` low until ``presetn`` ends), as an APB
       master reset with the bus does. A transfer held across ``presetn`` is started
       again as a new access, and its write can then be taken twice.

From release 1.1, in every case the register file takes a request at most once, and a
write that completes without ``pslverr`` returns in ``prdata`` the register's contents
before that write (for a counter, the count that the write clears). From release 1.3,
the phase of the reset decides the outcome only for an access set up while the reset
is asserted.

The bridge keeps its own copy of the sample reset. It is set asynchronously, and
every bridge flop that uses it reads it through a two-flop synchronizer, so its
assertion is seen at a ``pclk`` edge like any other input. A reset first seen within
two edges of the request began before the request rose, so the bridge holds the
request until the sample side has been back for three edges and raises it again only
if no acknowledge came. A reset still seen four edges after the request, or first seen
later than two edges after it, ends the access with ``pslverr``, and the request is
dropped and never raised again, unless the acknowledge has already been seen, in
which case the access completes normally. An access that has not raised its request
fails only if the sample side is still down four edges after the bridge first saw
the access (three in releases 1.1 and 1.2). For an access set up at or after the end
of a reset, the copy sees the sample side back within three of those edges, or four
when its first stage resolves late, so such an access always waits for it. The sample side's copy of the request comes
out of reset high, so a request that was raised before the reset is never taken as a
new one after it.

Each reset must be asserted for at least 4 ns, so that every synchronizer it clears
sees it.

In release 1.0 a write whose reset ends just before the bridge raises its request, or
that is made in the first ``pclk`` cycle after the reset, can be taken twice by the
register file, because the bridge drops the request when it sees the reset and raises
it again. The register then holds the value written, a counter is cleared a second
time, and ``prdata`` returns the value written instead of the contents before the
write (*Cactus-PPU design review*, HR-4).

Releases 1.1 and 1.2 guarantee a normal run only to an access whose setup cycle
begins at least one ``pclk`` cycle after ``rst_sample_n`` ends, and give the outcome of
the second row to a reset asserted at any time from one ``pclk`` cycle before the
setup cycle. In them, an access whose setup cycle begins within the resolution window
of the bridge's synchronizer after the reset ends can end with ``pslverr``: when the
synchronizer's first stage resolves the end late, the bridge still sees the sample
side down three edges into the access and fails it (*Cactus-PPU design review*,
ER-2). Release 1.3 removes that case.

In ``test_mode`` both reset synchronizers are bypassed, so the resets are controlled
from their ports, and every clock gate is open.
