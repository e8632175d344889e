Cactus-PPU plan
===============

Cactus-PPU (level ``ppu``) takes eight 14-bit converter channels at 100 MHz (release
3.0, the speed grade below) or 75 MHz (release 2.0, the same design), finds pulses on
each, measures their energy and constant-fraction time, and keeps the
accepted events in a paged waveform store of 2,048 words. A readout follows the stored
events and sends each as four header words and its waveform on a 32-bit valid/ready
stream to the link block. The store is built from eight 256x32 macros
(sky130_sram_1kbyte_1rw1r_32x256_8) in place of the four 512x32 macros of the
original plan, which the memory release no longer offers. Capacity, read latency,
drain latency and the gapless page link are unchanged by the rebanking.

What is seen at the ports and registers is specified in *Cactus-PPU interface*, and
this note does not repeat its tables, formulas or handshake rules. The block is
hardened flat as one level, so the far-bank paths that carry the risk are timed as
placed and not through abstracts.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - logic on it
   * - sample clock
     - ``clk_sample``
     - channels, coincidence, page manager, store, readout, register file
   * - APB clock
     - ``pclk``
     - APB bridge only, asynchronous to ``clk_sample``

Both periods are given in *Cactus-PPU interface* (Ports). In shift mode both clocks
run at 20 MHz. The only crossing is the register access between the bridge and the
register file, a four-phase request and acknowledge with one ``sync_2ff`` on each
direction. The address, write data, direction, read data and error bit that travel
with it are held stable across the handshake and have no reset, so a reset of one
side does not change what the other side samples.

Each reset asserts asynchronously and is released through its own ``reset_sync``
(two flops) in its own domain. The outcome of every reset case is listed in
*Cactus-PPU interface* (Resets). The implementation behind it is as follows.

- ``rst_sample_n`` alone clears the sample domain. The page manager comes out with
  every page free and then hands one page to each channel. The bridge is not reset.
- The bridge keeps its own copy of the sample reset, a ``reset_sync`` on ``pclk``
  that the ``rst_sample_n`` port sets asynchronously. The copy is read through a
  further ``sync_2ff`` before any bridge logic uses it, so its assertion reaches the
  bridge at a ``pclk`` edge like any other input. The bridge state sees the assertion
  two to three ``pclk`` edges after the port and the release four to five edges after.
- A reset seen within two edges of raising the request began before the request
  rose, so the register file cannot have taken it before the reset, but may take it
  once after, if its own reset ended before the request reached it. From release 1.1
  the bridge then holds the request (``held``) until the sample side has been back
  for three edges (``settle``), long enough for that acknowledge to arrive, and drops
  and raises it again only if none came. If the sample side is still down four edges
  after the request, the access ends with ``pslverr``. A reset first seen later may
  have followed a take whose acknowledge it cleared, so the access ends with
  ``pslverr`` at once and the request is never raised again. Release 1.0 drops and
  raises the request at once in the first case, which lets the register file take
  it twice (*Cactus-PPU design review*, HR-4).
- The register file's request synchronizer and the flop behind it reset to 1, and an
  access is taken on a rising edge of the synchronized request. After a sample reset
  the register file therefore waits to see the request low, and a request raised
  before the reset never runs after it.
- ``presetn`` alone clears only the bridge's request and state. The held address and
  data keep their values, so a cut access either completes whole or has no effect.
  The acknowledge synchronizer resets to 1 and a guard count holds the first new
  request for four edges after the release, so the acknowledge of a cut access is
  seen to fall before another request is raised.

At 10.0 ns an access takes five ``pclk`` cycles, setup included, and six back to
back, because each request waits for the acknowledge of the one before to fall. At
13.333 ns each edge of the acknowledge can just miss a ``pclk`` edge and add a cycle,
so an access takes up to six alone, seven after one idle cycle and eight back to
back. On the sample side the request is taken three edges after it is first seen.

Modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high).
In ``test_mode`` both reset synchronizers and the bridge's copy are bypassed, so the
resets are driven from their ports, and every clock gate is held open.

Every flop is replaced by its scan twin in the floorplan step, and the flops are
stitched into eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) after the first
global placement, as described under the floorplan. No chain ends on the first flop
of a synchronizer. In shift mode both clocks are timed together, in phase, so
chain segments that cross between the domains keep setup and hold. The chains pass
from ``clk_sample`` flops to ``pclk`` flops only, so the shift constraints drop the
hold check from ``pclk`` to ``clk_sample``, whose paths carry no data while every flop
takes its scan input.

Clock gates are the kit's sdlclkp cell behind the ``clock_gate`` wrapper, with
``test_mode | scan_en`` on the test enable. Release 1.3 had 35 in the register file and
one in the bridge (listed below), and one on the energy line of each channel, which
shifts once per decimated block. Release 2.0 adds 154 more for power, which the Power
section lists with their enables. Configuration fields are grouped so that no gate
drives fewer than about a dozen flops, because the tree builder may leave a very
small gated clock without a tree. The bridge's gate holds the request data and uses
``test_mode`` alone as its test enable, which equals ``test_mode | scan_en`` in both
modes. Every gate in the sample domain is held open while the reset is asserted, so
the gated flops also take their reset at a clock edge. A two-state simulation that
starts with the reset already low sees no reset edge and needs this.

.. list-table::
   :header-rows: 1

   * - gated group
     - flops
     - gates
   * - ``THRESH`` of a channel
     - 16
     - 8
   * - ``ENERGY`` of a channel
     - 14
     - 8
   * - ``DECAY`` of a channel
     - 16
     - 8
   * - ``FILTER`` and ``CFD`` of a channel, with hold muxes
     - 15
     - 8
   * - ``CTRL`` and ``TRACE``
     - 18
     - 1
   * - ``COINC``
     - 13
     - 1
   * - read answer to the bridge
     - about 25
     - 1
   * - held request in the bridge
     - 43
     - 1

Timing is signed off at ss_100C_1v60 for setup and hold and at ff_n40C_1v95 for
hold. The derate is 5% on cells and nets and 10% on the macros in every mode, because
their Liberty is typical only. Every figure that rests on the macro timing is marked
as an estimate. Uncertainty, port budgets, drivers and loads are the locked limits of
the level (``signoff/ppu_fast.limits.toml`` for the 100 MHz grade, whose budgets are
under Speed grade). The requirements give no budget for ``ev_ready`` or the APB
outputs, so we hold ``ev_ready`` to the budget of the other north-edge inputs and the
APB outputs to the APB input budget.

The constraints have no multicycle path, clock group or blanket false path. The
resets are bounded by a maximum delay of one sample period to the clear pins, with no
removal check on assertion. The held request and answer words that cross between the
clocks are bounded by one sample period in each direction, which the handshake covers
with at least two periods of either clock.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
     - latency
   * - ``ppu_channel`` (x8)
     - input register, raw line of 32 samples, fast filter, trigger and arming,
       baseline, dead time, pileup flags, counter pulses
     - trigger at edge n_t + 2
   * - ``ch_cfd``
     - constant-fraction signal, zero-crossing search, 8-bit fraction by a restoring
       divider
     - result in cycle n_t + 26 at the latest
   * - ``ch_energy``
     - decimation, line of ``ENERGY_DEPTH`` block sums, trapezoid accumulator, decay
       correction by a shift-add multiplier
     - result in cycle (m_e + 1) D + 18
   * - ``ch_capture``
     - sample packing with catch-up, staging FIFO of 5 words, idle, current and next
       page, header
     - last sample word packed one edge after the last sample arrives
   * - ``ppu_coinc``
     - hit ages, multiplicity over the window, validation, decision, ``trig_out``,
       timestamp of the trigger sample
     - decision in cycle n_t + W + 3
   * - ``ppu_page_mgr``
     - free list and next-page table of 128 entries in flops, reservation count,
       completed-event chain, walker for returned chains
     - reservation granted in the hit cycle
   * - ``ppu_store``
     - slot counter, write crossbar, per-bank write and read-capture registers, eight
       ``sram_256x32`` wrappers
     - macro write two edges after the slot
   * - ``ppu_readout``
     - chain follower, read request register, bank select, skid buffer, ``ev_last``
     - four cycles from read request to ``ev_data``
   * - ``ppu_regs``
     - register file on ``clk_sample`` with clamps and counters
     - request taken three edges after it is first seen
   * - ``ppu_apb``
     - APB bridge on ``pclk``, own copy of the sample reset
     - five ``pclk`` cycles per access at 10.0 ns, up to six at 13.333 ns
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - kit clock gate, two-flop synchronizer with a reset value, reset synchronizer
       with test bypass
     -

Cell counts
~~~~~~~~~~~

The plan put the block at about 37,000 cells at ``ENERGY_DEPTH`` = 24, about 18,000
of them flops, with ``ENERGY_DEPTH`` to be set within 16 to 32 from the first
synthesis. The whole block was synthesized at depths 16, 24 and 32, and the counts by
unit are in the run record *Synthesis at energy-filter depths 16, 24 and 32*. No
depth comes near 37,000. Depth 16 is the nearest, so ``ENERGY_DEPTH`` is set to 16,
which *Cactus-PPU interface* (Energy) states for this release, and the planned size
is replaced by the measured one. On the current RTL the block has 58,950 cells and
15,519 flops at depth 16 (sign-off's count, run record *Whole sign-off, third run*).
Nothing was added or cut to reach a size.

The flop count is close to the plan, and the excess is combinational logic outside
the energy line, about 1.6 times the plan. It comes from a few places:

- The page manager's two tables of 128 x 7 bits take 1,792 flops, each behind a hold
  mux because enable flops are not used, and two 128:1 lookups.
- ``ch_capture`` selects a pair of samples from 28 entries of the raw line for the
  catch-up, and latches 62 bits of header fields.
- The channel's own logic holds the raw line (448 flops) with its tap muxes, and the
  filter, baseline, dead-time and pileup arithmetic.
- ``ppu_coinc`` carries 144 flops of timestamp alignment that the plan did not count.
- The register file holds 519 configuration flops and 26 counters, with their read
  mux.

The energy line itself costs about 30 cells and 16 flops per entry and channel, below
the 45 cells that the plan allowed, and the fixed part of ``ch_energy`` is about 500
cells where the plan had 350.

Channel pipeline
~~~~~~~~~~~~~~~~

Edges are numbered as in *Cactus-PPU interface* (Sample numbering), and cycle k is
the cycle after edge k.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - n
     - input register (raw line entry 0) holds sample n
   * - n + 1
     - fast filter value f[n]
   * - n + 2
     - constant-fraction value c[n], baseline B[n + 1]
   * - n_t + 2
     - trigger, hit, reservation asked and granted, settings taken
   * - n_t + 3
     - ``trig_out``, counter pulses, capture started
   * - n_t + 4
     - dead-time count loaded
   * - n_t + W + 3
     - coincidence decision, one cycle
   * - at most n_t + 26
     - CFD time final (n_t + 18 when there is no crossing)
   * - (m_e + 1) D + 18
     - energy final, at least 22 cycles before the dead time ends

Capture starts at edge n_t + 3 with sample n_t - P in entry P + 3 of the raw line,
at most entry 26. It packs one word a cycle from two adjacent entries until it has
caught up with the arriving samples, and then one word every two cycles. Packing
stalls while the staging FIFO is full or the next page is not yet held, and the
samples then wait in the line. The lag stays within 27 entries (asserted), so the
32 entries leave room for the pre-trigger limit of 23. The catch-up packs the last
sample word one edge after the last sample arrives, whatever the pre-trigger.

The baseline is frozen while f is above threshold, so the value in the hit cycle is
the one that the header reports. ``ch_cfd`` and ``ch_energy`` start on every trigger
that finds the channel free, not on the granted capture, which keeps the grant out of
their control paths. A dropped hit starts them too, and the next hit restarts them. A
captured hit is not restarted, because the channel is busy. Both hold their result
from its done pulse until the next hit, and ``ch_capture`` reads it from there when
it writes the header. A hit clears the capture's seen flags even when a done pulse
of a dropped hit's measurement falls in the hit cycle.

The dead-time count is loaded one cycle after the hit with the settings taken in the
hit cycle, which are the ones that ``ch_capture`` takes. A trigger at sample s is
inside the dead time when n_t < s <= n_t + ``BUSY``. An assertion in
``ppu_channel`` checks that ``ch_capture`` is idle whenever the dead time has ended,
and one in ``ppu_coinc`` that no channel has two hits pending. Every assertion is
checked in functional use only, since in test mode the registers hold scanned-in state
until the next reset and every clock gate is open.

Signal processing
-----------------

The processing follows the structure described in *White Rabbit Time Synchronization
for Radiation Detector Readout Electronics*, section II.B (Firmware Design): a trigger
on the rising edge, trapezoidal filter sums for the pulse height, a correction for the
exponential decay computed from those sums, waveform capture, and constant-fraction
timing. The exact formulas are given in *Cactus-PPU interface* (Pulse processing).
Here we describe how they are built.

- Fast filter. f is a running sum over the raw line, updated every sample by the
  newest sample and three taps chosen by ``FAST_LEN`` and ``FAST_GAP``. Polarity is a
  sign on the taps, because the offset of inverted samples cancels in every
  difference, so the raw line holds the samples as they arrived. The 18-bit
  arithmetic wraps and is exact.
- Filter restart. A running sum keeps a constant error when L, G or the polarity
  change. On any change of ``FAST_LEN``, ``FAST_GAP`` or ``POLARITY`` the filter
  restarts from an all-zero history and the channel behaves as disabled for the time
  that *Cactus-PPU interface* (Registers) gives, until every value of f that the
  trigger and the CFD can read is built from real samples.
- Baseline. A running average with a shift of ``BL_SHIFT``, frozen while f is above
  threshold. The difference is formed as two shifted terms less a borrow from the low
  bits, so the shifts and the compare run side by side and the loop closes in one
  cycle.
- Constant fraction. c[n] is formed every sample from f and a line of 8 past values
  of f. The crossing is searched for in the fixed range after the trigger, and the
  8-bit fraction comes from a restoring divider, one bit per cycle, once per event.
- Energy. The input is summed over blocks of 1, 2 or 4 samples, and the block sums
  enter one line of ``ENERGY_DEPTH`` entries of 16 bits, which shifts once per block
  under a clock gate. Every block the difference between the newest sum and the one
  at the tap K + F - 1 is registered, and the K differences of the event's window are
  added in a per-event accumulator, which gives the trapezoid at block m_e. No
  running sum is kept, so a change of K, F or polarity needs no refill. The line's
  length is where the limit on K + F comes from. A captured hit's measurement keeps
  D, K, F, ``DECAY`` and the polarity of its trigger, from which the dead time is
  formed, so a change while the channel is disabled cannot stretch it. A dropped
  hit's measurement, whose result is never read, and the time between measurements
  follow the registers, so the line's blocks and tap take a new setting at once, or at
  the end of a captured event's measurement.
- Decay correction. The trapezoid is multiplied by ``DECAY`` once per event, in 16
  shift-add steps, least significant bit first.
- Pileup. ``PILEUP`` is set by every trigger inside the dead time. ``PILEUP_BEFORE``
  uses a saturating count of samples since the channel's last trigger, captured,
  dropped or piled up, and is taken at the hit.

``ENERGY_DEPTH`` is set to 16, the depth nearest the planned size (see Cell counts).
At depth 16 and decimation 4 the longest rise time is 16 x 4 x 13.33 ns = 0.85 us at
75 MHz (0.64 us at 100 MHz), against about 1.3 us (1.28 us, 0.96 us at 100 MHz) at
the planned depth of 24. The range of 16 to 32
that the requirements accept allows it, and every depth in that range was at least
58,000 cells, so the deeper filters would have cost area without bringing the block
nearer its planned size.

Waveform store
--------------

A page is 16 words (32 samples), so the store holds 128 pages. Word k of page p is in
bank k mod 8 at row 2p + k[3], and every page therefore covers each bank twice. Port 0
of each macro only writes and port 1 only reads. The full map, the event layout and
the macro placement are in *Cactus-PPU bank map*.

Write pipeline
~~~~~~~~~~~~~~

Writes use fixed time slots. In cycle t channel c owns bank (c + t) mod 8, so each
bank has one owner in every cycle and two writes cannot meet. A channel writes
the word at the head of its staging FIFO when it owns that word's bank.

.. list-table::
   :header-rows: 1

   * - step
     - when
   * - word pushed into the staging FIFO
     - edge n_t + 4 at the earliest
   * - slot of the word's bank (write acknowledge)
     - 0 to 7 cycles after the word reaches the head of the FIFO
   * - bank write register loaded
     - edge after the slot
   * - macro samples the write register and writes at the falling edge
     - next edge

Consecutive words go to consecutive banks, and a channel owns consecutive banks in
consecutive cycles, while it produces one word every two cycles. Over all phases a
word waits at most 7 cycles and at most 4 words are staged, inside the FIFO of 5. An
overflow of the FIFO is an assertion failure. The crossbar mux is placed in the
centre and drives one bus of row, data and enable to each bank's write register.

The four header words bypass the FIFO and are written straight to banks 0 to 3 in
order, in row 2p of the event's first page.

Read pipeline
~~~~~~~~~~~~~

The readout makes one read request per cycle, banks 0 to 7 in turn, along the chain
of pages.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - r
     - read request register loaded (page, word, one-hot bank enable)
   * - r + 1
     - macros sample the request, data leaves after the falling edge
   * - r + 2
     - bank's read-capture register
   * - r + 3
     - 8:1 bank select register
   * - r + 4
     - head of the skid buffer, word on ``ev_data``

The read latency is four cycles. The requirements allow five, and we kept the fifth
for a repeater stage on the read address or the read data to the far banks. The
placements show no need for it (see Budgets). The read data leaves the macro
after the falling edge, so its path to the capture register has half a cycle.

At word 15 of a page the next request takes the next page from the 128:1 lookup of
the next-page table in the same cycle, and the row select closes in that cycle into
the central request register. The broadcast of that register to the banks has a
cycle of its own. At the end of an event the next request takes the next event's
first page in the same way. A page link or an event boundary therefore costs no
cycle. A request that waits for room in the skid buffer keeps the page that it looked
up in a hold register and leaves the lookup to the walker until it issues, so a stall
on ``ev_ready`` never holds the lookup. The event length is taken from header word 0 in bank 0's capture register,
two cycles after its request and before word 7 can be requested.

Skid buffer and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skid buffer is the ``ev_data`` register and four places behind it. The readout
counts the words requested and not yet sent, and makes a request whenever that count
is below five or a word leaves at the same edge. ``ev_ready`` low therefore never
stops a read while the buffer has room for every word in flight, and ``ev_valid``
never waits for ``ev_ready``. A link block that waits for ``ev_valid`` before it
raises ``ev_ready`` cannot hang the stream, and a stall at any word, header and page
link included, loses and repeats nothing.

Note that the word leaving at the same edge must count as room. With four registers
from the request to ``ev_data`` and a count on registered state alone, the stream
drops one cycle after a stall is released, which the pipeline model found. ``ev_ready``
therefore enters the request enable without a register, within its input budget
(4.5 ns of the 10.0 ns period in release 3.0, 6.0 of 13.333 in release 2.0). Two other forms keep the count registered and the stream gapless in the
model, a sixth place or ``ev_data`` loaded straight from the bank select. We use the
combinational term because it keeps the five places and the four pipeline registers
of the plan.

Page protocol
-------------

Every page is in one place at any time: the free list, a channel (as its idle,
current or next page), the chain of an event in capture, the completed-event chain,
the list of returned pages, or the readout.

- After reset the free count is 128 with eight pages counted as reserved, one for
  each channel's idle page. Pages 0 to 127 are first handed out from a counter, which
  stands for the initial content of the free list, so the list itself needs no reset.
  Freed pages join the tail of the list.
- Each enabled channel holds one idle page, so triggers on every channel at once do
  not wait for the allocator. Allocation is one page per cycle, lowest channel first.
- At a hit the channel reserves R pages from the free count, the pages its trace
  needs beyond the idle page plus the next idle page. The trace length is global, so
  every channel asks for the same R, and the grant goes to the lowest channels whose
  requests fit. A hit that cannot reserve is dropped and counted, which is the
  back-pressure on capture. A reserved page is always there when it is asked for, so
  the free list cannot run dry in the middle of an event.
- A capturing channel always holds the page after its current one, so a page
  boundary does not wait for the allocator. It asks for the following page when it
  writes the first word of a page. The page manager keeps each channel's last page
  and links it to the new one in the next-page table.
- The header is written only after the last sample word has left the FIFO, the CFD
  time and energy are final, the coincidence decision is in and no allocation is
  pending, plus one cycle so that a trigger at the last sample of the trace still
  sets ``PILEUP``. From the last sample word to the completion takes at most about 29
  cycles (last write 8, header 11, completion arbitration 7, and settling). The
  margin of 40 in the dead time of *Cactus-PPU interface* (Dead time and pileup)
  covers this, so a channel is never reused before its event is closed, and a
  trigger inside the dead time is counted as pileup and is not captured. A trigger
  that comes after the header is written is still counted in ``PILEUPS`` but cannot
  set ``PILEUP`` in that header.
- An accepted event asks to complete in the cycle after its last header write.
  Completions are taken one per cycle, lowest channel first, so two requests of one
  cycle are a cycle apart and leave in that order. Up to and including the cycle in
  which the readout requests the last word of the chain, a completion is linked
  behind the tail, the chain stays open and the event follows with no idle cycle.
  Later, the readout takes the event's first page directly, in the same cycle when it
  has room, else from a holding register, and the stream then has as many idle cycles
  as the read latency still needs. This is the only bypass of the next-page table.
  The readout's first read of an event is at least one cycle after its last header
  write reaches the macro.
- The readout frees a page when it requests the first word on another page, or, with
  nothing waiting, at the request of the chain's last word. The lookup of the next
  page is thus always made while the page is still held. The free is registered.
- The next-page table has one write port, shared by the allocation links and the
  splices of completed and returned chains. Allocation waits in a cycle in which a
  splice uses it. The free list takes at most one page in and one page out per cycle.
  When a page is allocated and another freed in one cycle, the list keeps its length
  and ``FREE_PAGES`` rises by one, as *Cactus-PPU interface* (Where requests meet)
  states. An allocation never finds the list empty, because every allocation has a
  reservation behind it.

Special cases:

- A rejected event flushes its staging FIFO in the cycle after the decision. The
  channel then waits for any pending allocation, returns the pages it has used, keeps
  the last allocated page as its new idle page, and gives the unused part of its
  reservation back to the free count. A word acknowledged before the flush is already
  in a bank write register and reaches the macro at the next edge. A returned page
  reaches the free list one edge after the return is accepted at the earliest, and a
  new owner writes it at least two edges later, so the old write always lands first.
  This order holds by timing alone, and the message model shows the fault when a
  return overtakes the write.
- Returned chains are spliced into one list, so a return is accepted within a few
  cycles however many pages wait. A walker moves one page a cycle from that list to
  the free list whenever the readout is neither freeing a page nor using the lookup.
  A stalled readout does neither, and a streaming readout leaves it at least six
  cycles in eight. A returned page counts in ``FREE_PAGES`` and for reservations once
  the walker has put it back, so a single rejected event's pages are back within its
  dead time, while the pages of several events rejected together follow at a page a
  cycle.
- No link is ever written into a page that is freed or being freed. This is asserted
  in the page manager, with double frees, list overflow and underflow, and a
  reservation above the free count.
- A ``TRACE`` write can land on a trigger. The page manager takes the reservation
  size from the register file's ``TRACE_LEN`` a cycle ahead of the channels, so it is
  registered on the same edge as the channels' copy of the trace settings, and the
  reservation always matches the trace length that the channel takes. An earlier
  form followed the channels' requests one cycle late, granted nothing in the cycle
  after a change and dropped a hit there.

Model checking
--------------

The page protocol is the block's main memory protocol, so it is model-checked in
Murphi with two models (``make model``, outside CI). Both run at the smallest size
at which requests collide: two channels, four pages and one readout. Pages are a
symmetric type, and idle fields (free pages' words and links, message fields, idle
channel registers) are left undefined.

.. list-table::
   :header-rows: 1

   * - model
     - level
     - states
     - rules fired
     - time
   * - ``page_protocol``
     - messages
     - 535,065
     - 2,033,577
     - 11 to 16 s
   * - ``readout_pipeline``
     - one rule per clock edge
     - 1,121,642
     - 11,560,304
     - 39 s

Both pass, and every cover is reached (a cover that is never reached fails the
model). The run used four threads with a limit of 300 s per model.

- The message model has the channels, the page manager and the readout exchange
  every request and reply through a one-entry slot, and a message that the receiver's
  state does not expect is an error. It checks ownership (each page has one ghost
  place and every transfer asserts its source), data and order (each store word
  carries its event, generation and index, and the readout checks every word against
  the header and the completion order), and progress (from every state the system can
  drain to all idle, and no deadlock).
- The pipeline model follows the page manager and readout as built, cycle by cycle,
  with ``ev_ready`` and each channel's action as inputs. Besides ownership, data and
  order it checks that no link is written into a free page, no page is freed twice,
  no read touches a free page, the skid buffer does not overflow, there is no idle
  cycle inside the stream, and waiting work reaches ``ev_valid`` within 5 cycles.

What the models leave out:

- The message model has no cycle timing, priorities, write slots or counters, and a
  return waits while the walker is busy instead of being spliced.
- The pipeline model uses pages of 2 words and events of 1 or 2 pages, with the real
  pipeline depth. It leaves out packing, staging and write slots, changes of
  ``TRACE_LEN`` and the fetch of the event length. Its liveness proof took
  270 s, close to the limit, and was replaced by the 5-cycle progress bound, while
  the message model keeps the liveness.
- Neither covers more than two channels, four pages, 16-word pages or status
  counters.

The committed models give no counterexample. Each was seen to fail on a changed copy,
and these copies decided the points above:

.. list-table::
   :header-rows: 1

   * - change
     - failure
     - decided
   * - return no longer waits for the write register
     - a write lands in a page its event no longer holds
     - order of a reject's last write and its return
   * - chain closed at its last request despite a completion in that cycle
     - read of a freed page
     - completion at the last request is linked
   * - walker pushes while the readout frees
     - a returned page is lost
     - readout free wins the push
   * - progress bound of 4
     - waiting work misses ``ev_valid``
     - drain into an idle readout takes 5 cycles from the completion
   * - request count on registered state only, four registers, five places
     - idle cycle inside the stream after a stall
     - departing word counts as room

The testbench runs each of these cases. The stall run releases a full skid buffer
with one-page events queued. The link run sweeps a second completion across the last
request and completes into an idle readout, which must raise ``ev_valid`` 5 cycles
later. The coinc run reads out pages that a new owner rewrote after a reject left a
word in a write register, and returns long rejected chains while the readout frees
pages at links. The workload run allocates and frees a page in one cycle. Each case
has a cover on the design's signals that fails its run when it stays at zero. The
covers reach inside the design, which the sign-off bench must not, so they are built
only with ``PROTOCOL_COVERS`` by ``make sim-covers``, which CI runs.

Floorplan
---------

Outline
~~~~~~~

The core height is set by the two rows of macros with their halos and bands, and the
core width by the cell area at a starting utilization of 45% of the rows that the
keep-outs leave. The plan estimated 0.62 mm2 of cells and a core of 3.25 x 1.08 mm.
The figures below are from the floorplan of the block at depth 16 (run record
*Placement at depth 16*).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - basis
   * - standard cells after the scan swap
     - 0.772 mm2
     - each scan twin is 6.26 um2 larger than its flop
   * - rows outside the keep-outs
     - 1.715 mm2
     - cells at 45.0%
   * - keep-out of a group
     - 1,079.6 x 960.5 um
     - two columns, their channel and one halo across, two rows, their inner channel
       and two halos up
   * - core
     - 3,373.18 x 1,123.36 um
     - 3.789 mm2
   * - bands beside the groups
     - 83.7 um south, 79.1 um north
     - 77 um of rows, and the macro edges snapped to the routing grid
   * - centre zone
     - 1,213.98 um wide, full height
     - core width less both keep-outs
   * - die
     - 3,413.66 x 1,145.12 um, 2.98:1
     - core plus 20.24 um west and east, 10.88 um south and north

Release 4.0 derives a compact outline of its own (see Compact outline). This is the
outline that the RTL frozen at commit 0171c54 gives by the 45% rule: a die
of 3,413.66 x 1,145.12 um (3.909 mm2) around a core of 3,373.18 x 1,123.36 um
(3.789 mm2), 2.98:1. It is the outline proposed as a limit.

We kept 3:1 by growing the bands beside the groups from the plan's 60 um. At depth 24
the same derivation gave a die of 3,453.68 x 1,158.72 um with bands of 86 to 91 um.
The outline is derived again whenever the cell area moves by more than a few
percent. The inset between core and die on the short edges is routing room for the
outer columns' side pins, which face the die edge.

Macros
~~~~~~

The banks stand in two groups of 2x2, flush with the short core edges, with banks 0
to 3 at the west end and 4 to 7 at the east end. The logic fills the centre, so the far
banks are about 1.5 mm from the middle of the die, where a row of eight would put
them 2.5 mm from one end. The flow finds the macros by their master and reads the
bank number from the instance name, and it stops unless it finds banks 0 to 7. The
position and orientation of each bank and every pin side are in *Cactus-PPU bank
map*.

- In R0 every read-port control lies at the macro's east side and the write port at
  its south-west corner. The west group is placed R0 below and MX above, and the east
  group MY below and R180 above. The read data of both rows then faces the inner
  channel, every read-control side faces the centre (directly for the inner column,
  through the column channel for the outer one), and the write ports face the bands
  and the outer end of the group.
- The macro top edges lie 0.8 um above a line of the 6.9 um global-routing grid.
  Offsets of 2.5 and 3.6 um overflowed in global routing.
- ``addr1[1:7]`` lie near the write side of each macro and are routed along the band
  with the write bus.
- Each group has one placement blockage over its macros plus 40 um, which covers the
  halos and both channels. Rows and taps are kept under it. The blockage is hard
  through global and detailed placement and turns soft at the end of the placement
  stage, so only buffers added by later repair are placed in it. Global placement
  alone leaves cells in a blockage up to its overflow target, mostly read-data logic
  pulled towards ``dout1``, and the hard blockage at detailed placement moves them
  out.
- ``dout1`` can drive only 27.6 fF, so each read bus is buffered inside the inner
  channel by that repair.

Centre zone and bands
~~~~~~~~~~~~~~~~~~~~~

The centre zone lies between the two keep-outs over the full core height. The
converter pins of each channel lie in order under one of eight equal slices of the
zone, channel 0 to 7 from west to east. The bands south and north of each group were
meant for the bank-local write and read-capture registers and the write buses. The
south band of the west group carries the APB inputs, two write buses, the read
addresses and scan, about 180 wires.

The plan also placed each channel's logic in its own slice running north from its
pins. We tried this once with one placement region per channel, and it cost 60% more
wire and 1.6 ns of slack (run record *First placement, depth 24*), so the flow places
the centre zone without regions. Each channel's input register still lands near its
pins. The density by zone at the first global placement is in the run records, and
no 100 um bin of the centre zone is above 70%. The placer also fills the bands with
logic other than the bank-local registers, and their wires run back into the centre
through the band mouths, which is where global routing is most crowded (see
Routing).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports and position
   * - south
     - met2
     - ``adc_data``, each channel's 14 bits in order under its slice. ``clk_sample``
       at the middle of the centre zone and ``rst_sample_n`` beside it.
   * - north
     - met2
     - ``ev_data``, ``ev_valid``, ``ev_last``, ``ev_ready``, ``ts_time``,
       ``ext_valid``, ``trig_out``, over the centre zone
   * - west
     - met3
     - APB inputs, ``pclk`` and ``presetn`` beside the south band, APB outputs beside
       the north band
   * - east
     - met3
     - ``scan_en``, ``test_mode`` and ``scan_in`` beside the south band, ``scan_out``
       beside the north band

The APB inputs run through the band south of the west group and the outputs through
the band north of it, to the register file. They are timed at 25 MHz and need only
buffering.

Power grid
~~~~~~~~~~

The grid is sized from the current of the sustained workload. The sign-off power
run gives 142.9 mW at ss_100C_1v60 (run record *Whole sign-off, second run*), which
is 89 mA on each rail at 1.60 V. Of it, 63.1 mW (39 mA) is the macros' estimate and
enters their own met4 ``vccd1`` and ``vssd1`` rings where the met5 straps cross
them. The other 49.9 mA is drawn by the logic over the 1.65 mm2 of core outside the
macros and halos, 30 mA/mm2 on average. We size for four times that density
(0.12 uA/um2), which covers the clock buffers and the densest rows.

The specification allows 3% (48 mV) per rail for the block and the chip grid
together, since their drops add. The block keeps 0.5% (8 mV), from its met5 pins
down to the cell rails, and the chip gets 2.5% (40 mV) up to those pins (see
*Cactus-PPU integration notes*, Power).

.. list-table:: Static drop of the block's share at four times the mean density
   :header-rows: 1

   * - part
     - rule
     - at a met4 pitch of 111.12 um
   * - met1 rail between met4 straps
     - 0.48 um rail, 0.26 ohm/um, 0.66 uA/um (two half rows), fed from both ends:
       i R P\ :sup:`2` / 8
     - 0.27 mV
   * - via stack at each rail crossing
     - 73 uA through 5 via, 4 via2 and 4 via3 cuts, 1.8 ohm
     - 0.13 mV
   * - met4 strap between met5 straps
     - 1.6 um, 0.029 ohm/um, 13.5 uA/um, 27.2 um between feeds
     - 0.04 mV
   * - via4 at each met4 and met5 crossing
     - 0.37 mA through 2 cuts of 0.8 um
     - below 0.01 mV
   * - total
     -
     - about 0.45 mV (0.03%)

Sheet and via resistances are the kit's, as the flow's RC setup gives them. The
met1 term grows with the square of the pitch and is the largest. The stock pitch of
27.14 um left it at 0.02 mV and gave the met4 straps 12% of met4, the upper of the two
vertical signal layers, which the long horizontal buses need where they turn at the
macro pins and in the centre. A pitch of about 110 um keeps the static drop under a
tenth of the block's share and every cell within 56 um of a strap of each net, so the
dynamic drop, which the static analysis leaves out, stays local. Current density is
far from the kit's limits: 15 uA per via cut against 290, and 0.19 mA per via4 cut
against 2.49.

The rows in the channel between the two columns of each macro group are only 70 um
long, so the pitch is fitted to the floorplan: ``flow/pdn.tcl`` takes the distance
between the two column channels (2,333.58 um), divides it into the whole number of
pitches nearest 108.56 um (21 of 111.12 um) and sets the offset so that one VSS and
one VDD strap stand a quarter pitch either side of each channel's centre.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - met1
     - rails along the rows
     - 0.48 um
     -
   * - met4
     - vertical straps over the logic, stopping 5 um from each macro
     - 1.6 um
     - 111.12 um (VSS and VDD half a pitch apart)
   * - met5
     - horizontal straps over the whole die, block supply pins
     - 3.2 um
     - 27.2 um

The met5 straps are the block's supply pins, 41 for each net, and the macros block
met1 to met4, so the straps that cross a macro drop vias onto its ring. Met5 carries
no signal, so its width costs nothing inside the block. It matters to the chip: met5
is the kit's top layer, so the chip can join the straps only at the west and east
edges of the block, and each strap then carries its share of the block's current
(about 2.2 mA) from both ends. At 3.2 um a strap is 30.4 ohm end to end and drops
8.4 to 9.8 mV at its middle, against 17 to 20 mV at the stock 1.6 um. Signals use
met1 to met4 only.

Clock and scan
~~~~~~~~~~~~~~

``clk_sample`` enters at the south centre. Its tree drives both clock pins of every
bank as ordinary sinks, balanced with the flops, and the flow stops if a macro clock
pin is left off the tree. ``pclk`` enters on the west edge and clocks only the
bridge. The clock slew is held to 0.18 ns at ss on the clock paths.

.. list-table:: Clock trees of release 1.0's routed block, with extracted parasitics (run record *Whole sign-off, third run*, ``make check_clocks``)
   :header-rows: 1

   * - clock
     - sinks
     - register arrival at ss
     - skew at ss
     - register arrival at ff
   * - ``clk_sample``
     - 15,454
     - 3.92 to 4.28 ns
     - 0.36 ns
     - 1.48 to 1.61 ns
   * - ``pclk``
     - 82
     - 2.01 to 2.04 ns
     - 0.03 ns
     - 0.76 to 0.77 ns

The tree builder is held to 0.2 ns of skew. Unbounded, it spent skew on data paths
that it judged would gain from a later tree and spread the ``clk_sample`` arrivals
over 2.1 ns, which sign-off accepted but the project's clock check (0.5 ns at 13.333 ns,
0.375 ns in the 100 MHz grade) did not.
The 16 bank clock pins arrive 3.71 to 4.11 ns at ss, on average 0.23 ns before the
registers.

With release 2.0's clock gates the tree builder balances the gated branches on
estimated wires, and routing moves them apart: the first release layout of 2.0 read
0.512 ns of register skew at ss on sign-off's parasitics, the falling-edge arrival at
a bank clock pin earliest and a leaf of the register file's threshold gates latest.
A skew repair on the routed block (``make skew``, between the ECO round and the
finish) therefore extracts with sign-off's slow-corner rules, takes the arrivals as
the clock check does, and steps one tree cell on the path of each pin outside a
0.40 ns window (0.30 ns in the 100 MHz grade, see Speed grade): a clock delay cell (``clkdlybuf4s15_2``) in place of a clock buffer
on an early branch, and a buffer one size larger on a late one. A step is taken only
where the cell's branch holds no pin near the window's other edge and the slew at
every pin that it drives stays within the tree's 0.18 ns. The window lies 0.1 ns
inside the target for the fill, which the finish adds after the repair, and for the
functional constraints that the check reads. On release 2.0's release layout it
stepped 13 cells in four rounds, and the skew at ss fell to 0.405 ns on sign-off's
parasitics, with the setup and hold slacks unchanged (run record *Release 2.0*).

The long latency comes from the width of the die. Port budgets count from the mean
clock arrival at the registers, so they follow it. In shift mode the shorter
``pclk`` tree makes hold critical on the crossings, so the flow repairs hold in both
modes. Before the tree every switching port gets a buffer of its own, because the
electrical check asks for a buffer or pad at every port.

The chains are stitched after the first global placement. The ``clk_sample`` flops
are cut by x into eight strips of equal count. The ``pclk`` flops join the strip
nearest to them behind a lockup latch, and that strip takes fewer ``clk_sample``
flops so the chains stay even. Each chain snakes over row bands of 30 um from south
to north, and ``scan_out`` has its own buffer. In release 3.0 the chains hold 1,942 or
1,943 flops each (chain 0 with the 82 ``pclk`` flops), and no ``scan_en`` net drives
more than 24 loads.

Routing
-------

Signals are routed on met1 to met4. Global routing is first made with every track of
those layers, and the flow stops if any routing cell overflows. The route that
detailed routing follows is then made with layer margins (met1 and met2 0.30, met3
0.15, met4 0.10), and the tracks it puts over those margins are reported by zone.
Antennas are repaired with diodes after global routing and cured by the router
after detailed routing. The routed figures here and under Budgets come from flow runs
after the two recorded placements, and those runs have no record of their own yet.

.. list-table:: Tracks over the layer margins by zone
   :header-rows: 1

   * - zone
     - depth 24
     - depth 16
   * - centre zone
     - 63
     - 110
   * - west group and its halos
     - 5
     - 35
   * - mouths of the west group's bands
     - 4
     - 43
   * - south band of the west group
     - 1
     - 18
   * - inner mouth of the east group
     - 26
     - 17
   * - south band of the east group
     - 78
     - 2
   * - mouth of the south band of the east group
     - 122
     - 18
   * - south mouth of the east column channel
     - 50
     - 2
   * - all zones
     - 206
     - 189

On both outlines the route at full capacity has no overflow in any zone, and
detailed routing ends with no violation. The crowding is horizontal (met1 and met3)
and is spread thinly over the zones. An earlier run on the depth-16 outline, with an
older copy of the flow's constraints, left 3,511 tracks over the margins, most of
them in the north band of the west group, where the APB outputs and the register
file's wires run. That band is the one to widen first if the crowding returns, before
any change to the logic.

Budgets
-------

The paths on which the rebanked store was planned, measured on the routed block with
the sign-off extraction (``make handoff_reports``, run record *Whole sign-off, third
run*). Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, in the functional mode.
Figures marked (est.) run through a macro, whose timing view is typical only, and
are estimates.

.. list-table::
   :header-rows: 1

   * - path
     - plan estimate at ss
     - setup slack at ss
     - hold slack at ff
   * - page-link lookup and row select into the read request register
     - 9.5 ns of 13.33
     - +1.53 ns (``u_page_mgr.waiting_q`` to ``u_readout.page_q``, arriving 14.71 ns
       after the edge with about 4 ns of clock insertion)
     - +0.28 ns
   * - read request to the farthest banks' pins (banks 0, 2, 5 and 7, 1.45 mm from
       the centre)
     - 3 ns with setup
     - +6.65 ns bank 0, +7.61 bank 2, +9.53 bank 5, +8.51 bank 7 (est.)
     - +0.32 ns, bank 6 ``csb1`` (est.)
   * - macro read data after the falling edge to its capture register
     - 2.2 ns of 6.27
     - banks 0 to 7: +3.51, +4.07, +4.31, +4.81, +4.86, +4.34, +4.94, +4.33 ns
       (est.)
     - +6.95 ns, bank 5 (est.)
   * - write data, mask and enables to the farthest bank
     - 8 ns
     - +7.13 ns, bank 2 ``addr0`` (est.)
     - +0.32 ns, bank 4 ``din0`` (est.)
   * - converter input to its first register, after 4.7 ns outside
     - 1 ns of 8.2
     - +4.73 ns (``adc_data[22]``)
     - +0.13 ns
   * - event stream and trigger outputs, 5.3 and 6.0 ns outside
     -
     - +4.82 ns (``trig_out``)
     - +0.29 ns (``ev_data[18]``)

The read data of bank 0, the far bank of the west group's lower row, has the least
slack of the store paths, and still half of its half cycle is left. The read request
reaches the far banks with more than half a cycle to spare, so the repeater stage that
the fifth cycle of drain latency was kept for is not needed. The worst setup path of
the block is register to register inside a channel's energy filter (+0.29 ns), and
the worst hold path is in shift mode at ff, from ``scan_in[1]`` (+0.08 ns).

.. list-table:: Worst slack through the layout flow
   :header-rows: 1

   * - stage
     - depth 24, setup at ss
     - depth 24, hold
     - depth 16, setup at ss
     - depth 16, hold
   * - after the clock tree and repair
     - +0.990 ns
     - +0.150 ns
     - +0.146 ns
     - +0.150 ns
   * - global route, after repair
     - +0.313 ns
     - +0.151 ns
     - -0.075 ns
     - +0.150 ns
   * - routed, flow extraction
     - +0.863 ns
     - +0.108 ns
     - +0.192 ns
     - +0.136 ns
   * - routed, sign-off
     - +0.944 ns
     - +0.12 ns
     - +0.287 ns
     - +0.094 ns

The depth-16 columns are the layout of the run record *Whole sign-off, second run*,
before the store was held idle in shift and before the derived power grid. Hold is
the worst of the four scenes (both modes at ss and ff), at sign-off in shift mode at
ff. Except for the last row, the figures are the flow's own timing with its copy of
the constraints, which gives the test controls an input delay where sign-off holds
them by case analysis. Paths from ``scan_en`` to the ``pclk`` flops under the
crossing bound fail in the flow alone, since sign-off holds ``scan_en`` at 0 in the
functional mode. Hold repair keeps a margin of 0.15 ns, because routing costs about
50 ps of hold slack.

The whole sign-off runs on the depth-16 layouts are recorded in runs/ and summarized
in the README. The depth-24 layout was checked only as far as LVS, which passed, and
DRC, which found 13 npc.2 markers where an and2_0 cell abutted an o21ai_0 or buf_1
cell. Those cells are padded since. On the depth-24 layout the slack check had failed
only on paths from ``scan_in`` and to ``scan_out``, whose port delays against
``pclk`` fell under the bound of the clock crossing, and the constraints were changed
for it.

- The macro's Liberty puts a 0.04 ns transition limit on ``addr0``, ``addr1`` and
  ``wmask0``, which no cell meets. Only these three are listed as macro pins with
  that reason. The flow reads a copy of the Liberty without that limit, and the
  constraints hold them, like every other pin, to the design limit of 1.0 ns.

Power
-----

Release 2.0 keeps release 1.3's function at every port and register, cycle for cycle,
and cuts the sustained workload's power from 145.1 mW to at most 130 mW at
ss_100C_1v60. The breakdown of release 1.3 is in run record *Release 1.3: where the
workload's power goes*. Almost all of the saving comes from clocks that run in cycles
where nothing is loaded: the macro clock pins (23.0 mW, 7% of their edges used), the
page manager's tables and the store's bank registers. Each change is a clock gate of
the ``clock_gate`` wrapper on a group whose load enable the RTL already has, so a gated
register holds in exactly the cycles where release 1.3's register held, and the gates
follow the rules of the existing ones (see Clock and scan).

Gated groups
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - flops or pins behind each
     - enable (the gated clock runs at edge t when it was true before t)
     - workload duty
   * - macro write port (``clk0``)
     - 8, one a bank
     - 1 macro pin
     - the bank's write valid (``bank_valid_q``, which also drives ``csb0``) in this
       cycle or the one before, or the sample reset
     - about 13%
   * - macro read port (``clk1``)
     - 8, one a bank
     - 1 macro pin
     - the bank's read request (``request_bank_q``, which also drives ``csb1``) in this
       cycle or the one before, or the sample reset
     - about 13%
   * - bank write register (row and data)
     - 8
     - 40
     - the crossbar acknowledges the owner's write of the bank (the term that loads
       ``bank_valid_q``), or the sample reset
     - 6.8%
   * - bank read-capture register
     - 8
     - 32
     - the bank was read at the last edge (``read_select_q``), or the sample reset
     - 6.6%
   * - free list, four entries
     - 32
     - 28
     - a page is put on the list and the tail points into the four entries
     - 0.14%
   * - next-page table, four entries
     - 32
     - 28
     - the table's write port is used and its target is one of the four entries
     - 0.17%
   * - pages held by the channels (page manager)
     - 1
     - 64
     - any channel asks for a page, or the sample reset
     - 4.6%
   * - event header of a channel (capture)
     - 8
     - 78
     - a hit, the CFD or energy result, or a decimated sample, or the sample reset
     - 0.7%
   * - current and next page of a channel (capture)
     - 8
     - 54
     - a page grant, a hit, or capture in progress, or the sample reset
     - 10.2%
   * - staging FIFO of a channel (capture)
     - 8
     - 140
     - a word is packed or leaves the FIFO, or the sample reset
     - 8.6%
   * - CFD search and divider of a channel
     - 8
     - 61
     - the search starts, runs or ends, or the divider runs, or the sample reset
     - 2.8%
   * - energy trapezoid and correction of a channel
     - 8
     - 53
     - the filter starts or runs, or its result is out, or the sample reset
     - 8.2%
   * - trace and energy spans of a channel
     - 8
     - 27
     - a hit, or the sample reset
     - 0.2%
   * - coincidence windows
     - 1
     - 184
     - a trigger on any channel, or any hit still pending, or the sample reset
     - 17.7%
   * - skid buffer entry (readout)
     - 4
     - 33
     - a word is written into the entry, or the sample reset
     - 13.2%
   * - hit, pileup and drop counters (register file)
     - 3
     - 128
     - a pulse of that kind on any channel or a write that clears the counters, or the
       sample reset
     - 1.5%, 0.1%, 0%
   * - accepted and rejected totals (register file)
     - 1
     - 32
     - an accept or reject, or a write that clears a total, or the sample reset
     - 1.5%

The duties were counted over the workload's steady window in simulation. Behind these
154 gates and the 44 of release 1.3 lie 9,101 of the 15,531 flops and the 16 macro
clock pins. Every flop group keeps its release 1.3 load conditions inside the gated
block, so its gate only removes edges in which the group held. The coincidence gate
opens on any trigger rather than on a captured hit, because the captured hit arrives
late through the page grant and left the enable 0.74 ns of slack before layout; a
captured hit always follows a trigger, so the gate is open whenever a window loads.
The counters of the register file had no load enable in release 1.3 (a counter adds a
pulse that is usually zero), and their gates open on any pulse or clearing write, so
their values are unchanged in every cycle.

Why each is safe
~~~~~~~~~~~~~~~~

- Macro ports. A deselected port ignores its clock edge: the write port writes only
  with ``csb0`` low, and the read port drives ``dout1`` after the falling edge only
  when ``csb1`` was low at the rising edge. ``csb0`` keeps its release 1.3 logic,
  ``scan_en`` included, and ``csb1`` adds the test-mode guard of Scan, test and
  resets below.
- Every access is followed by one deselected edge. The macro registers the chip
  select at the rising edge and holds the word line of the accessed row on while the
  clock is low and the registered select is set. A port whose clock stopped low after
  an access would keep that row open until its next access, and a write of the same
  row through the other port, which the page protocol allows once the page is freed
  and given out again, would meet the open row. The edge after each access registers
  the select high and closes the row, as every edge did in release 1.3, so the gate's
  enable is the select of this cycle or of the one before. The gates are also held
  open while the sample reset is asserted, like every gate of the sample domain, so
  the macros see deselected edges throughout a reset. In a gated cycle there is no
  edge, and ``dout1`` keeps the last word read in the project's model of the macro.
- Read capture. The register took ``dout1`` at every edge in release 1.3. In the
  project's model ``dout1`` changes only after a read, so the register loads the same
  word at the edge after the read and holds it until the next read of the bank, as
  before. The kit's own model of the macro drives ``dout1`` unknown after every rising
  edge of ``clk1``, selected or not, so under that model the capture register of
  release 1.3 loads an unknown value in the cycles after the one that is used, where
  release 2.0 holds the word. Only the cycle after a read is used (see Read pipeline),
  so the difference never reaches the bank select.
- Bank write register. It loads exactly when ``bank_valid_q`` is set for the next
  cycle, which is the only cycle in which the macro reads it. In idle cycles it now
  holds the last write's row and data where release 1.3 took the owner channel's
  unused bus. Nothing reads it then, because the port is deselected, so the
  difference never reaches a port. With the read-capture registers under the kit's
  model, these are the registers whose idle values change, and the lockstep
  comparison of every port covers them.
- Page tables. Every entry loads in the same cycles with the same value as in release
  1.3. The lookup and the list head read them as before.
- A bank written and read in the same cycle has one gate on each port, each with its
  own enable, so both edges arrive as in release 1.3.
- Back-pressure. ``ev_ready`` low stops new read requests, so the read gates stay shut
  while the skid buffer holds the words in flight, which are past the capture
  registers. No request is dropped, because the read gate opens whenever a request is
  made.
- Read latency. The request register loads at edge r, the read gate is open for edge
  r + 1 where the macro samples it, the capture gate for edge r + 2, and the word is
  on ``ev_data`` at r + 4, as in release 1.3.

Enable timing
~~~~~~~~~~~~~

The gate's latch is open while its clock is low and closes at the rising edge, so the
enable is timed like a flop's data input, to the gate's clock pin. The gate sits ahead
of its flops in the tree, so its edge arrives some tenths of a nanosecond earlier than
theirs, and setup at ss loses that much against a flop at the same place. Every enable
comes from registers through at most a few gates:

- The macro gates sit beside their macro. ``bank_valid_q`` is a bank-local register,
  and ``request_bank_q`` reached the far banks of release 1.3's layout with 6.65 ns or
  more to spare at 13.333 ns (see Budgets), about 3.3 ns at 10 ns. The enable adds one OR of that select, its copy one cycle late and the
  reset term, all from registers.
- The write register's enable is the crossbar's acknowledge term, which already loads
  ``bank_valid_q`` in the same cycle, with the 8 ns crossbar budget of the write path.
- The table gates decode the tail pointer or the write target, each from registers.

Hold at ff is checked at the gate's latch like any other endpoint and repaired by the
flow in both modes. A launching flop whose clock arrives before the gate's is the
hold-critical case (a gate deep in the tree fed from a flop near the root), and the
repair sees it.

The macro gates drive one pin each. Left to placement, a gate of a pin that faces the
inner channel would sit outside the group's keep-out, up to 470 um of wire from its
pin, too far for the 0.18 ns clock slew. The floorplan therefore fixes each macro gate
in the halo 5 um off its pin (``flow/macro_gates.tcl``), as the tree's leaf buffers
already are, and the floorplan check admits exactly these gates in the halos. The gate
adds its delay to the macro pin's insertion, about 0.3 to 0.5 ns at ss, which the
read-data path (+3.51 ns or more at 13.333 ns, see Budgets, about 1.8 ns at 10 ns with
its half cycle of 5.0 ns) and the write pins' setup absorb, and which helps hold into
the macro.

Scan, test and resets
~~~~~~~~~~~~~~~~~~~~~

- Every new gate has ``test_mode | scan_en`` on its test enable, so in shift and in
  test capture every gated flop is clocked in every cycle and every chain shifts. The
  scan shift check runs on the final netlist.
- The macro gates are also open in shift, and ``csb0`` and ``csb1`` are held high by
  ``scan_en`` as before, so the store is deselected in every shift cycle (HR-1).
- In a capture cycle the bank's write valid, write row, read request and read row
  are scan-loaded and can name one row on both ports. ``csb1`` is therefore also held
  high while ``test_enable`` is high, the write port is selected and its row equals
  the read row, and the write goes ahead. An 8-bit compare per bank does it. In the
  functional mode ``test_enable`` is low and the slot schedule keeps the ports apart,
  so the term never acts there (*Cactus-PPU interface*, Ports).
- Every gate of flops with a reset, and every macro gate, is held open while the
  sample reset is asserted, as the existing gates are, so the gated flops also take
  their reset at a clock edge in a simulation that starts with the reset low, and the
  macros see deselected edges throughout a reset. The page tables' gates are not,
  because their entries have no reset and nothing is written during a reset. The enables come from registers that
  the sample reset clears (``bank_valid_q``, ``request_bank_q``, the list pointers) or
  from write strobes that are low after it, so in the first cycle after the reset ends
  no gate runs that did not run in release 1.3.
- ``presetn`` alone touches no sample-domain gate. The bridge's own gate is unchanged.

Judging the levers
~~~~~~~~~~~~~~~~~~

Each lever is judged at placement with a power estimate of the placed netlist on the
workload's activity of that netlist's own simulation (``make power-estimate``), so the
gated clock nets carry their real toggle rates. The placed estimate has no clock tree,
so it is compared with release 1.3's placed netlist by the same method, never with the
routed figure, and then sign-off's power of the routed run is compared with release
1.3's. The figures, run by run, are in run record *Release 2.0: power recovery*.

The macro saving is an estimate. The macro's Liberty is typical only (1.80 V, 25 C) and
charges a flat 9.59 pJ on every rising and falling clock edge, selected or not, and
sign-off uses it unscaled at ss_100C_1v60. The deselected edges that the gates remove
cost the real macro less than that, since only its clock buffers and input registers
switch, so the Liberty's 19 to 20 mW saving is an upper bound on the silicon's. The
records give the macros' saving and the logic's saving apart.

Speed grade
-----------

Release 3.0 is release 2.0's design closed at 100 MHz, for a product that pairs the
block with a 100 MS/s converter. It keeps release 2.0's function at every port in
every cycle, and its ports, pins and pin order, APB and shift clocks, modes, outline,
macro places and power grid, so that it takes release 2.0's place in the chip top.
Release 2.0 stays the 75 MHz product and is rebuilt from its own commit.

.. list-table:: Sample-clock budgets of the grade (the functional constraints)
   :header-rows: 1

   * - item
     - release 2.0
     - release 3.0
   * - ``clk_sample`` period, setup and hold uncertainty
     - 13.333 ns, 0.4 and 0.05 ns
     - 10.0 ns, 0.4 and 0.05 ns
   * - ``adc_data`` input
     - 4.7 ns
     - 3.5 ns
   * - ``ts_time``, ``ext_valid`` and ``ev_ready`` input
     - 6.0 ns
     - 4.5 ns
   * - ``ev_data``, ``ev_valid`` and ``ev_last`` output
     - 5.3 ns
     - 4.0 ns
   * - ``trig_out`` output
     - 6.0 ns
     - 4.5 ns
   * - scan ports in the functional mode
     - 6.7 ns
     - 5.0 ns
   * - resets and the held words between the clocks
     - 13.333 ns
     - 10.0 ns

The port budgets keep release 2.0's share of the period, rounded to 0.5 ns (the
converter's 3.5 ns is 35.0% against 35.25%, the event stream's 4.0 ns 40.0% against
39.75%). The APB budgets, the shift
mode, the drivers and loads are unchanged. The workload at 100 MHz must draw at most
130 mW at ss_100C_1v60, the rail budget of the 75 MHz product.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Release 2.0's routed block misses 10 ns by 3.16 ns over 2,822 endpoints (run record
*Release 2.0 timed at 10 ns*). The paths fall into four kinds:

- Logic depth in the channels (CFD, energy, trigger, capture), the coincidence unit,
  the page manager, the readout and the register file: 16 to 30 cells, with at most
  0.13 ns of wire on any of them. The netlist was mapped for 13.333 ns, with chains of
  full adders and cells sized for area.
- The reset release, one net from the synchronizer to about 12,000 clear pins and
  clock gate enables, which repair laid out as a chain of 42 buffers.
- The held APB address decoded into the register file's answer and counter clears
  under the one-period crossing bound.
- The scan inputs, timed in the functional mode at half the period, into chain heads
  up to 1.2 mm from their ports.

No read address, read capture or bank write path of the store misses by more than
1.3 ns, and none of them is bound by wire.

Synthesis
~~~~~~~~~

The logic classes are fixed first by synthesis at the grade's clock, with the same
settings as release 2.0 (the 5% of extra late derate for placement's wires among
them). On release 2.0's RTL it meets 10.0 ns by its own estimate with 0.03 ns to spare
and maps the adders for speed: 61,649 cells against 58,753 (+4.9%), 15,539 flops as
before. Placed with ideal clocks the block then misses by 0.116 ns on 12 endpoints, 11 of
them on the reservation path below and one at a bank's read clock gate. No other setting of synthesis
or placement is changed, because no path calls for one.

RTL
~~~

After synthesis at 10 ns the worst class is the reservation path. A channel's hit
(``trig && !busy``, with ``busy`` from the dead count) fans out inside the channel to
its clock gate enables, the CFD and energy starts and the capture, and reaches the
page manager as the reservation request. There the popcount of the requests ranks
them, the grant follows from ``fits[rank]``, and the grant goes three ways: into the
free count ``available_q``, back to the channel as ``started`` into the capture state
and the page request, and as ``hit_captured`` into the coincidence unit's ``seen`` and
``remaining``. It takes about 24 cells and 9.0 of the 9.6 ns.

Three changes that keep every port cycle were built and measured:

- the hit as a register loaded from the trigger's and the dead count's next values,
  with a copy that drives only the reservation (``trig`` is the rising edge of
  ``above`` and never holds for two cycles, so a hit's own start need not mark the
  next cycle busy), 16 flops;
- the energy filter's tapped line entry registered a cycle early, behind its own clock
  gate, 128 flops and 8 gates;
- the readout's pending flag as a register loaded from the next waiting count's zero
  test, one flop.

Each was held to the expression it replaces by an assertion in every cycle, and the
lockstep with release 2.0 found no difference on the twelve bench runs. Placed, the
block then met 10 ns with +0.28 ns (the reservation class at +0.75 ns or more). Routed,
it did not gain: with these changes sign-off's slack check read +0.091 ns, against
+0.383 ns for release 2.0's RTL with the same flow (run record *Release 3.0: closing
the 100 MHz grade*). The placed gain went to placement noise of 0.3 to 1.0 ns on the
same paths between runs, and the first layout with the changes also lost its reset
release (below). Release 3.0 therefore keeps release 2.0's RTL unchanged, every unit
still pairs register for register with release 2.0's, and the logic classes are
closed by synthesis at 10 ns and by the flow's repair. The baseline's loop (shift,
borrow compare, carry-in) and the register file's fanout of ``polarity``, ``bl_shift``
and ``fast_gap`` into the channels start the worst placed paths after the reservation
path. The CFD divider would need more cycles, which would move ``cfd_done`` and with
it the header, so it stays as it is.

Resets, crossings and ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The reset release reaches about 12,000 clear pins and clock gate enables (the reset
  term that holds each gate open during a reset) from one register. Repair lays that
  net out as a chain of buffers along the strip: 42 in release 2.0, and 35 in the
  first layout with the RTL changes above, which left the store's and channels' gate
  enables 1.87 ns short after global route. Eleven copies of the synchronizer's second
  stage, one for each region and all loaded from the one first stage, were tried next.
  Placement put every copy beside the first stage at the die centre, since it gives
  nets of thousands of loads little weight, so the store's copy still reached both
  macro groups and its gate enables were 1.26 ns short before repair at global route.
  The copies were taken out with the rest of the RTL changes. With release 2.0's
  netlist the chain falls where the routed block meets 10 ns, which the flow's repair
  and the ECO round's setup margin keep, and the known weaknesses list it.
- The crossing bound stays one sample period, now 10.0 ns. The held words are loaded
  in the bridge before the request rises and are taken by the register file one
  ``clk_sample`` edge after the synchronized request is seen, so they are used at
  least two periods after launch and one after the bound, a margin of a whole period.
  The decode meets the bound at sign-off after synthesis at 10 ns.
- The scan input budget in the functional mode is half the period, as the limits ask
  of every port. The chain heads stay where the stitch puts them, and the port wires
  are buffered by repair. Sign-off's extraction read these long wires, and the reset's
  paths to the clock gates, 0.12 ns slower than the flow's on the first layout, so the
  ECO round on the routed block repairs setup to a margin of 0.15 ns.
- A tie cell's net is constant, so the flow's timing gives it no slew, while
  sign-off's electrical check measures the slew on it as on any net. Repair merges tie
  cells that stand close and can buffer the merged net across the block. The ECO
  round therefore replaces each buffer on a tie's net that drives logic by a tie cell
  in its place, takes out the other buffers and keeps later repair from merging ties.

Floorplan
~~~~~~~~~

Four classes are bound by distance rather than logic: the reset release, the
crossing's decode, the register file's counters and the scan inputs, which reach 1.2
to 2.0 mm through repeaters (up to 42 buffers, run record *Release 2.0 timed at 10
ns*). None of them ends at a far bank, and each is a net that repair buffers. The
store's far-bank paths meet 10 ns on release 2.0's placement. With the same outline,
pins, macro places and grid, the second 10 ns layout met every timing check at
sign-off, so they stay as release 2.0's, which the layout record check holds them to.

Clock
~~~~~

At 10 ns release 2.0's register skew of 0.405 ns would take 4% of the period. Its
0.5 ns target took 3.75% of 13.333 ns, and the grade keeps that share: the
``clk_sample`` register skew at ss, over the register clock pins, must stay within
0.375 ns on sign-off's parasitics (``make check_clocks``, which reports the bank
clock pins apart, as in release 2.0). The skew repair on the
routed block keeps its method. Release 2.0 kept its window 0.1 ns inside its target
for the fill and the functional constraints, of which they took 0.014 ns, and the
grade scales that allowance with the period, so its window is 0.30 ns.

Release 2.0 needed that repair because routing spread the branches that the tree
builder had balanced: its tree read 0.10 ns of skew by the builder's estimate and
0.51 ns once routed and extracted. We compared the two sink by sink. Routing made
every sink later by 0.20 ns on average, almost all of it in the tree's cells driving
more capacitance than estimated (the wires' own RC delay rose by a uniform 0.03 ns),
and 70 to 77% of the spread lay in the cells of the shared trunk, the rest in the
gated branches and leaves. The change along each path followed the capacitance that
the estimate had missed (correlation 0.96) and the routed met4 length on the path
(0.66), not the met3 length:

- The builder prices the wires above the leaves by the layers they will be routed on,
  and the platform's table gives met4 0.148 fF/um. Sign-off's extraction of the routed
  tree gives about 0.19 fF/um on met4 (met3 agrees with the table's 0.215), so the
  branches that run far on met4, to the channels and the register file, came out up
  to 0.37 ns late and the banks, on short met4 runs, 0.05 ns.
- Coupling to signal wires was a third of the trunk's and the gated branches'
  capacitance and ranged from 0.03 to 0.08 fF/um between nets. The top nets that
  already had the builder's spaced rule matched their estimate.

The tree stage therefore prices met4 at 0.19 fF/um and routes every level above the
leaves with the spaced rule. On the 10 ns layout without the ECO round and repair
the register skew at ss fell from 0.393 to 0.336 ns, for 181 more tree cells (5,186)
and no overflow at full capacity (304 tracks over the layer margins against 159).
Pricing met4 as met3 gave 0.329 ns but three more tree levels, 0.5 ns more latency and
12% more tree cells, so it was left out. The repair on the routed block stays, now
with less to do. ``make clock_drift`` compares the tree stage's estimate with the
routed block by net class, gated group and sink.

Timing by mode in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow reads the functional constraints exactly as sign-off does, with ``scan_en``
held low, and times scan shift in scenes of its own from the clock tree on. Release
2.0's flow left ``scan_en`` free in the functional constraints, so that repair would
see the scan paths, and it reported the paths from ``scan_en`` into the ``pclk`` flops
as failing under the crossing bound, which sign-off never times in the functional
mode. Repair leaves a constant net alone, so the electrical repair of every stage sets
``scan_en`` free in both modes while it runs and holds it again for the timing that
follows. Without that, the first 10 ns layout kept slews of up to 3.4 ns on the scan
enable tree and the clock gates' test enables.

Power
~~~~~

The workload's activity per cycle is unchanged, so the dynamic power of release 2.0
scales by 4/3. The macros' estimate (8 x 5 mW) and the leakage do not.

.. list-table:: Expected power at 100 MHz (mW), from release 2.0's sign-off breakdown
   :header-rows: 1

   * - group
     - release 2.0 at 75 MHz
     - scaled to 100 MHz
   * - clock tree
     - 20.03
     - 26.71
   * - sequential
     - 26.47
     - 35.29
   * - combinational
     - 8.23
     - 10.97
   * - macros (Liberty)
     - 3.02
     - 4.03
   * - macro estimate (8 x 5 mW)
     - 40.00
     - 40.00
   * - leakage
     - 0.64
     - 0.64
   * - total
     - 98.38
     - 117.64

That leaves 12.4 mW for what the timing fixes add. What each costs:

- Synthesis at 10 ns adds 2,896 cells, mostly faster adders and larger drives. The
  placed estimate of release 2.0's RTL synthesized at 10 ns (90.35 mW with no tree)
  equals release 2.0's placed estimate at 75 MHz with its dynamic part scaled by 4/3
  (90.7 mW), so the faster netlist costs no power that the placement shows.
- The clock tree fix adds 181 tree cells (3.8% of the tree's cell area) and its clock
  wire capacitance falls by 6%, so the tree's power stays near the scaled 26.7 mW.
- The second layout at 10 ns drew 116.0 mW at sign-off, 1.6 mW under the scaled
  figure.

Compact outline
---------------

Release 4.0 is release 3.0's design at 10.0 ns in an outline of at most 3.5 mm2,
10.5% less than release 3.0's 3,909,050 um2, for a chip that gives the block less
room. The RTL, the ports, the pin edges and the order of the pins along each edge, the
clocks, the modes and the locked limits stay as they were. The outline, the keep-outs,
the pin coordinates, the macro places, the grid straps and the spare places are
derived again here from the area account of release 3.0's release layout (run record
*Release 3.0: area account*).

The requirements ask for a starting utilization of 45% of the rows left by the macros
and halos. With the keep-outs below that needs 1.73 mm2 of rows and a die of about
3.8 mm2, so it cannot hold within 3.5 mm2. Release 4.0 starts at 56.1%, and the
pending list carries the 45% rule with this reason. Release 3.0 keeps the 45% outline
for the chip that keeps its place.

Outline
~~~~~~~

The account shows where the 409,050 um2 can come from. The macros are fixed at
479.78 x 397.5 um. The keep-outs less their macros took 548,212 um2, held by the 40
um halo and the channel settings rather than by what they carry: cells covered 2% of
their rows and the channels used less than half of their tracks. The centre zone was
set by the 45% rule alone. The south bands and their mouths carried most of the 305
tracks over the layer margins.

The wires along a band also run over the halo beside it, so the corridor that the
write ports' wires use is the band and its halo together. The first compact layout
took the halo down to 25 um on every face. Its global route put 2,713 tracks over the
margins, most of them in the bands beside the inner banks' write ports (run record
*Release 4.0: compact outline*, run 1). The halo towards the bands therefore stays at
40 um, and the saving comes from the halo towards the centre, the two channels and
the centre zone.

.. list-table:: Outline of release 3.0 and release 4.0 (um)
   :header-rows: 1

   * - part
     - release 3.0
     - release 4.0
     - what sets it in release 4.0
   * - halo towards the bands
     - 40.0
     - 40.0
     - The write ports' wires along the band (corridor of band and halo 116.8 um south
       and 118.1 um north, against 123.7 and 119.1 um).
   * - halo towards the centre
     - 40.0
     - 25.0
     - The inner column's read controls and the repair buffers beside them. The halos
       held 379 repair buffers and 129 tree cells on 2.1% of their rows, and 25 um
       still holds 36 met3 and 54 met2 tracks along the face.
   * - column channel, between the two columns of a group
     - 80.04
     - 70.38
     - One VSS and one VDD met4 strap a quarter pitch (26.9 um) either side of its
       centre, each 5 um clear of the macros, which needs 65.4 um. Release 3.0's
       channels carried 65 to 117 nets on 14 to 33 of 174 met2 tracks.
   * - inner channel, between the two rows of a group
     - 85.5
     - 71.7
     - The read data. 284 and 290 nets a group ran along it on 33 to 36 of 126 met3
       and 42 to 45 of 251 met1 tracks, and 71.7 um gives 105 and 210. The macro top
       edges stay 0.8 um above a line of the 6.9 um routing grid, so the channel moves
       in steps of 6.9 um.
   * - band, south and north of each group
     - 83.7 and 79.1
     - 76.8 and 78.1
     - 76.8 um of rows, and the grid snap on the north side.
   * - centre zone width
     - 1,213.98
     - 964.76
     - The rest of the width at the die area.
   * - insets, west and east, south and north
     - 20.24, 10.88
     - 20.24, 10.88
     - As before.
   * - core
     - 3,373.18 x 1,123.36
     - 3,074.64 x 1,101.60
     -
   * - die
     - 3,413.66 x 1,145.12
     - 3,115.12 x 1,123.36
     - 3,499,404 um2, 2.77:1.

Up the die that is 10.88 + 76.82 + 40 + 397.5 + 71.7 + 397.5 + 40 + 78.08 + 10.88 um,
and across it 20.24 + 2 x (479.78 + 70.38 + 479.78 + 25) + 964.76 + 20.24 um. Each
group's keep-out is 1,054.94 x 946.7 um. Coordinates here are the die's.

The rows outside the keep-outs come to 1,389,600 um2, so the 779,316 um2 of cells
after the scan swap start at 56.1%. Release 3.0 gained 3.6 points in placement, mostly
the placer's own repair buffers, and 4.8 more by the finish, which puts release 4.0
near 60% placed and 65% finished, under the 68% that routed clean on this kit on met1
to met4. By zone the centre zone is the fuller: at the first global placement it holds
62.4% and its fullest 100 um bin 67.7%, under the flow's bin limit of 70%, and the
bands 54.9%. The target density of global placement rises from 0.55 to 0.65 to stay
above the centre zone's fill. The floorplan check holds the placed block to 60% within
5 points, the aspect to 2.7 to 3.3 and the die to 3.5 mm2.

Pins, macros and scan
~~~~~~~~~~~~~~~~~~~~~

Every signal pin stays on its release 3.0 edge and layer and in release 3.0's order
along it. The floorplan reads release 3.0's outline, keep-outs, macros and pins from
``eco/layout_3_0.txt`` and carries each pin's place over piecewise linearly: along the
long edges release 3.0's centre zone maps onto the new one, so each channel's bits
stay under its slice, and along the short edges the stretch beside the macro rows maps
onto the new one. Each pin is then snapped to a track of its layer and kept at least
two tracks after its neighbour. ``make check-release-layout`` holds the finished
layout to release 3.0's edges and order, and ``make layout-record`` writes release
4.0's coordinates to ``eco/layout_4_0.txt`` for the chip top.

.. list-table:: Pins of release 4.0
   :header-rows: 1

   * - edge
     - pins
     - layer
     - pitch
     - span (um)
   * - south
     - 114
     - met2
     - 0.92 um within each channel's 14 bits, each group under its slice of 120.6 um
     - 1,085.4 to 1,936.4
   * - north
     - 85
     - met2
     - 0.92 um at the closest
     - 1,347.1 to 2,030.2
   * - west
     - 83
     - met3
     - 1.36 um at the closest, inputs below the lower macro row and outputs above the
       upper one
     - 1.7 to 1,063.2
   * - east
     - 18
     - met3
     - 1.36 um at the closest, the same split
     - 1.7 to 1,011.5

The data flow is unchanged, so the macros keep release 3.0's arrangement and
orientation: banks 0 to 3 in the west group, 4 to 7 in the east group, each group
flush with its short core edge, R0 and MX in the west and MY and R180 in the east.
The lower row stands at y = 127.7 um and the upper row at 596.9 um, the inner columns
at x = 570.4 and 2,064.94 um and the outer columns on the core edges. The farthest bank
edge is then 1,537.3 um from the middle of the die, against 1,686.6 um.

The eight chains are stitched as before, by strips of equal flop count from west to
east, each snaking from south to north, so each chain's head lies at the south end of
its strip and the west chains' heads are the farthest from ``scan_in`` on the east
edge, about 300 um nearer than in release 3.0.

Power grid
~~~~~~~~~~

The grid keeps its layers and widths. The met4 pitch is fitted to the column channels
as before: their centres lie at 535.21 and 2,579.91 um, 2,044.70 um apart, which takes
19 pitches of 107.62 um (111.12 um in release 3.0) at an offset of 57.59 um from the
core edge. The met5 straps keep their 27.2 um pitch.

The static drop follows the current density and the square of the met4 pitch. At 100
MHz the logic draws about 45 mA a rail (release 3.0's 72.8 mA less the macros' 27.6
mA) over 1.39 mm2 of rows, 33 mA/mm2, against 30 mA/mm2 at 75 MHz. Sized at four times
that density, as in Power grid above, the block's share comes to about 0.45 mV at 5 mW
a macro, far inside its 8 mV. The first strap of each net lies 57.6 um (VSS) and 111.4
um (VDD) in from the west core edge, so the VDD rails at the west end are fed from one
side over up to 111 um, which drops about 1.1 mV there at the sizing density, still far
inside the share. At the east end both nets lie within 58 um of the edge. ``make
check_layout`` measures the drop at ff on the finished layout.

Spare clusters
~~~~~~~~~~~~~~

The clusters keep their kinds and their pattern: a diamond lattice of 135 um over the
centre zone, a line at 180 um along the middle of each band and the extra clusters at
the medians of the units. The first compact layout left no gap wide enough for a spare
flop within 50 um of the lattice points next to the converter pins, so the places are
now held free through detailed placement by a blockage of 28 x 10.88 um each, and the
spares are placed right after it, before the tree and its repair can fill the holes.
The lattice alone guarantees 135 um only inside its 20 um edge margin, so near the
long core edges a place can be up to about 170 um from a point. The spare report
measures the reach on every finished layout and fails over 150 um.

Reset release
~~~~~~~~~~~~~

We build a buffer tree on the release net in the flow rather than copies of the
release register in the RTL. The RTL then stays release 3.0's, and every unit still
pairs with release 3.0's register for register, where copies would have moved the
reset into the units and needed another proof. Release 3.0's trial copies failed
because placement puts a register with thousands of loads at the die centre. A buffer
placed by query among its own loads has no such pull.

- Global placement keeps the buffers of its own repair, so the release nets are held
  untouched through it and left out of its timing, and the placer weights the real
  worst paths.
- After the scan stitch, each release net of more than 600 loads is cut into regions
  of at most 400 loads by halving the region with the most loads at the median of its
  longer side. Synthesis leaves one such net, of 11,788 clear pins and gate enables,
  which becomes 32 regions of 368 or 369 loads.
- A ``buf_8`` stands at the centre of each region's loads and keeps its place and size
  through every later repair. A region that wraps round the corner of a macro group
  can have its centre on a macro, and such a buffer moves to the nearest edge of the
  keep-out inside the core. Repair then builds only the trunk from the synchronizer to
  the 32 region buffers and each region's local tree.

The slack of the release at placement, after global route and routed is reported by
every run (``*_reset_release.rpt``) and recorded in the run records.

Timing
~~~~~~

Release 3.0's routed block met 10 ns with +0.088 ns at sign-off, so the new outline
must not cost more than that on any class. We expect:

- The distance-bound classes gain. The die is 299 um narrower and the centre zone 249
  um, so the crossing's decode from the bridge near the west edge to the register
  file, the register file's counters, the scan inputs from the east edge and the far
  banks all get shorter wires, by up to about 0.1 ns at the repeated long wires' rate
  of about 0.4 ns/mm.
- The reset release no longer depends on where a chain falls. At placement its worst
  path should keep more than 1 ns, against release 3.0's release repaired into a chain
  of 42 buffers.
- The centre zone gets denser, 62% at the first global placement against 52%, so the
  logic-depth classes in the channels and the page manager see more detours and the
  repair has less room. These classes met 10 ns with 0.1 to 0.4 ns to spare in
  release 3.0, and the placed timing must stay within 0.5 ns of the period before the
  block is routed.

Power
~~~~~

The activity and the cells are unchanged, so the power stays near release 3.0's 116.5
mW. The tree and the data wires get shorter with the die, which saves a little of the
clock tree's 26 mW and the nets' share, and the denser centre adds none. We expect
about 115 mW, against the goal of 130 mW.


Low-power clock
---------------

Release 5.0 is release 4.0's design in release 4.0's outline, with its clock
distribution designed again to draw at most 112 mW on the sustained workload, 4 mW
under release 4.0's 115.96 mW. The RTL, the function at every port, the outline, the
pin boxes, the macro places, the keep-outs, the straps and the locked limits stay as
release 4.0 has them, and so does the skew target of 0.375 ns at ss. Placement, the
clock trees, the gates' places, routing and the timing models change.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The run record *Release 4.0's clock trees* splits release 4.0's clock power on its
finished layout. The tree draws 25.6 mW: 10.5 mW inside its 4,571 cells, 7.5 mW in its
wires and 7.2 mW in the pins that it drives. The flops' own clock share, 28.9 mW, is a
property of the flops and their count. The tree is deep for three reasons that the
record measures.

- The leaves aim at 0.139 ns at ss and hold 4.9 registers on average, so there are
  3,286 of them and 1,250 cells above them.
- A gate stands where its enable logic pulled it. The answer gate is 1 mm from its
  registers, so the builder runs the clock out to it and back and pads every other
  branch to match: the mean register path holds 3.5 delay cells and 6.1 repeaters.
- The builder roots the tree at the middle of all sinks and reaches the bands south
  of the macro groups through the channels, 2,505 um of tree for 1,022 um of distance
  on the mean path. The ``pclk`` pin is on the west edge, 982 um from 32 of its
  registers, and 26 of its 76 cells only add delay.

Cells and slew
~~~~~~~~~~~~~~

From the ss Liberty (``scripts/liberty_slew.py`` for the loads, the cells'
internal-power tables for the energy), the energy that a cell spends inside itself
and in its own input, for each fF that it drives at a 0.14 ns edge, is 0.60 fJ for
clkinv_4, 0.92 fJ for clkbuf_4, 1.17 fJ for clkbuf_16 and 1.49 fJ for buf_16. At
drive 4 a plain buffer costs the same as a clock buffer (0.90 fJ), and the large plain
buffers cost most, so the tree is built from the clock buffers and clock inverters
alone. The builder still picks more buffers than inverters (947 against 379 in the
trial), since an inverter's input loads the level above three times as much.

The flops' clock energy barely follows the slew at their clock pin: sdfrtp_1 takes
0.0237 pJ per falling clock edge at a 0.01 ns slew and 0.0229 pJ from 0.08 to 0.22 ns.
A slower leaf edge therefore costs the flops nothing, while each leaf drives more
registers and the tree above it shrinks. Sign-off's clock check holds the clock pins to
0.15 ns at typical. At the register clock pins of the trial the slew at typical is
0.636 of that at ss on average and 0.645 at most (sign-off's extraction at both
corners), so 0.15 ns at typical is 0.23 ns at ss. The builder aims its leaves at 77% of
the clock slew limit, and a limit of 0.26 ns puts them at 0.20 ns at ss (0.129 ns at
typical), which leaves 21 ps for routing, which added 24 ps at ss in the trial. This
is slower than release 4.0's 0.151 ns at the slowest register, and the setup and hold
tables of the flops absorb it in the timing runs. The skew repair after routing keeps
its stepped cells under 0.23 ns.

Trunk
~~~~~

The keep-outs split the core into five regions: the centre zone between the macro
groups and a band south and north of each group. The tree stage finds them from the
two placement blockages, sorts every load of each clock pin into its region, and runs a
trunk from the pin to the median of each region's loads: up or across from the pin
first, then along. ``clk_sample`` enters on the south edge at x = 1,557.8 um, so its
south runs lie in the south band and its north runs go up the pin's column through the
centre zone and then along the north band. ``pclk`` enters on the west edge at
y = 125.5 um and has loads in both west bands and one in the centre zone.

A trunk cell is clkinv_16, one every 400 um and an even number on each run. With
400 um of wire (about 0.07 pF) and the next inverter's 0.038 pF it switches in
0.17 ns at ss with a 0.13 ns edge, against 0.35 ns for clkbuf_16, and the trial's
inner trunk stages took 0.170 to 0.189 ns. The trunk cells and the nets between them
are kept as built, and the router takes them on met3 and met4 like every clock net.
The runs start on the pin's own net, so the builder puts three or four levels of its
own between the pin and the runs' first cells, and balances the runs there: in the
trial the first trunk cells are reached 0.75 to 1.12 ns after the pin at ss and the
north bands' taps at 1.92 and 2.17 ns. One fixed root cell at each pin, which every
run hangs from, would take most of that time off; it is left for a later release.
A run goes up or across first and then along, so ``pclk``'s run to its one load in the
centre zone turns east across banks 0 and 1, and its four cells are legalized into the
channels, up to 143 um off the line.

Gated groups
~~~~~~~~~~~~

A gate whose registers lie in more than one region, or spread over more than 400 um,
gets a copy for each region and each part of that span, so that no gated branch
crosses a macro group or the die. Each copy takes the gate's clock, enable and test
enable, so its registers see the same gated clock in shift and in capture, and
sign-off's equivalence takes copied gates as enables. Release 4.0's 198 gates become
293, 291 on ``clk_sample`` and 2 on ``pclk``. Each gate and copy then stands at the
median of its registers, where its own subtree is shortest, is moved out of a halo if
the legalizer put it there, and is fixed before the builder runs. The bank gates stay
in the halo beside their pins, where the floorplan fixed them.

A gate now stands near the end of the tree, not near its root, so the clock above it
toggles every cycle where release 4.0's gated subtrees only toggled when enabled. What
that costs is less than what the shorter subtrees and the lost padding save, as the
tree-stage estimates below show.

Leaves and branches
~~~~~~~~~~~~~~~~~~~

Below each region's tap the builder makes the branches and leaves with the cells above
under the 0.20 ns leaf aim and a skew bound of 0.1 ns, which keeps a margin for
routing. With the gates beside their registers and the regions reached directly, it
has little to pad. The builder groups the registers into leaves by their places alone
and does not time the data paths. Allowed to time them, on release 5.2's placement it
cut the leaves to 13 registers on average against 16.5 on release 5.1's, in every unit
alike, and drove more of them from clkbuf_8 cells, for 1,813 cells against 1,484 and
1.3 mW more clock power. Setup and hold are repaired after the tree in any case.

Expected figures
~~~~~~~~~~~~~~~~

A trial of the tree stage on release 4.0's placement gives these figures, with the
placement's parasitics, ``make clock-account`` and ``make power-estimate`` on the
stage's own netlist. Routed, the same trial read 3.20 ns at ss and 1.22 ns at ff for
``clk_sample``, 0.281 ns of register skew before the repair, and 111.1 mW at sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0
     - release 5.0, expected
   * - ``clk_sample`` tree cells (trunk, builder), clock gates
     - 4,495, 197
     - about 1,530, 291
   * - ``clk_sample`` levels to the registers
     - 19 to 24
     - 12 to 17
   * - ``clk_sample`` register insertion at ss, tree stage (mean, range)
     - 4.33, 4.26 to 4.39 ns
     - 3.13, 3.02 to 3.25 ns
   * - ``clk_sample`` register insertion at ff, tree stage (mean)
     - 1.73 ns
     - 1.28 ns
   * - ``pclk`` register insertion at ss, tree stage (mean)
     - 2.70 ns
     - 1.69 ns
   * - register skew at ss, routed before the repair
     - 0.354 ns
     - at most 0.30 ns
   * - clock tree group at the tree stage (estimate)
     - 25.2 mW
     - about 20.3 mW
   * - workload power at sign-off
     - 115.96 mW
     - about 111 mW

``pclk`` stays near 1.6 to 1.7 ns, over the 1.5 ns expected. Its four-cell run up the
west edge to the north band takes only 0.47 ns in the trial, and the builder's levels
between the pin and the runs take 1.0 ns, so the root cell above would bring it under
1.5 ns.

What moves
~~~~~~~~~~

- Hold: the registers' skew, not the insertion, sets hold within a clock, and
  reconvergence pessimism removal already takes the derates off the shared part of the
  tree. At ff the tree is 0.43 ns shorter (1.22 against 1.65 ns). Hold is repaired at
  ff in both modes as before, and the trial's worst hold was +0.138 ns (a ``pclk``
  input), +0.145 ns register to register on ``clk_sample``.
- Gate enables: each gate now stands at its registers, up to 1 mm from its enable
  logic. Its clock still arrives ahead of its registers', by 0.75 ns at the median
  against 1.18 ns, but the enable wire is longer. The gate checks' setup at ss fell on
  70 of 293 gates in the trial, and the worst fell from +0.361 to +0.120 ns, at bank
  7's word gate, whose enable from ``u_store.slot_q[1]`` runs 7.76 ns through 15
  cells. Sign-off's slack check times every gate.
- Macro clock pins: the builder balances the bank pins with the registers. Ten pins
  get a leaf of their own; six are driven by their gate directly, with a slew of 0.21
  to 0.22 ns at ss against 0.12 to 0.14 ns through a leaf, within the clock check's
  limit. At the tree stage of the trial the banks lie at 3.06 to 3.30 ns and the
  registers at 3.02 to 3.25 ns; routed, the read path keeps 2.55 ns of slack and the
  write path 4.28 ns. The macro clock check and the timing runs cover both.
- Port budgets count from the mean arrival, so they keep their values, and every port's
  arc in the timing models moves by the change in insertion, about 1.2 ns at ss.

Spare cells
-----------

Clusters of spare cells let a later fix be made in the contacts, metals and vias
alone (mcon and met1 to met4), after the base layers up to li1 are made. The cells'
pins are on li1, so a fix that takes a spare's output or a tie cell's HI adds the mcon
to it. Release 1.2 added them by a stage on release 1.1's final database, on sites
held by fillers. From release 2.0 the flow places them itself, after the clock tree
and before global routing (``flow/spare_place.tcl``, stage ``3_1_spare``): the
clusters take free sites of the placed block without moving any cell, each spare's
inputs are tied, the spares and tie nets are fixed and kept from repair, and the tie
nets are routed with every other net. The pattern, kinds and keep-outs below are
release 1.2's, and the figures that depend on the layout are measured again on each
release (``make spare-report``).

Kinds and drives
~~~~~~~~~~~~~~~~

The kinds follow the fixes that this block is likely to take. The one fix made so far,
HR-4 in release 1.1, replaced the next-state cones of the bridge's request logic with
28 gates and 3 flops:

.. list-table:: Cells of the HR-4 cones (release 1.1)
   :header-rows: 1

   * - kind
     - count
     - kind
     - count
   * - inv
     - 6
     - a21o
     - 2
   * - and3
     - 4
     - a31oi
     - 2
   * - nand2b
     - 3
     - o21ai
     - 2
   * - nor2
     - 3
     - a211oi, nand4, nor3b, o211a, o21bai, or2
     - 1 each
   * - dfrtp (scan twin sdfrtp)
     - 3
     -
     -

The other likely places add a few functions. The register file's write enables and
read selects need multiplexers and AND-OR terms, the counters need XOR and XNOR for
increment and compare, the page manager's pointer compares need XNOR and 3-input
NAND, and the readout's state decode needs NAND, NOR and the AND-OR-invert pair.
Every combinational kit cell without a tristate output can be built from the set
below, and the mapper (see Readiness) builds
the larger ones, such as and3 from nand3 and an inverter, or a31oi from and2 and a21oi.

.. list-table:: Spare cells of one cluster
   :header-rows: 1

   * - kind
     - cell
     - count
     - typical use
   * - inv
     - inv_2
     - 3
     - polarity, the second half of an AND or OR
   * - buf
     - buf_4
     - 1
     - a long net, or a delay for hold
   * - nand2, nor2
     - nand2_2, nor2_2
     - 2 each
     - any small function
   * - and2, or2
     - and2_2, or2_2
     - 1 each
     - enables and merges
   * - nand3
     - nand3_2
     - 1
     - 3-input AND terms, decodes
   * - a21oi, o21ai
     - a21oi_2, o21ai_2
     - 1 each
     - next-state logic
   * - mux2
     - mux2_2
     - 1
     - register write and read selects
   * - xor2, xnor2
     - xor2_2, xnor2_2
     - 1 each
     - counters and compares
   * - flop
     - sdfrtp_2
     - 2
     - a new register
   * - tie
     - conb_1
     - 1
     - holds the cluster's inputs low

Most registers of the block clear to 0 through an asynchronous reset (sdfrtp, 11,585
of them), a few set to 1 (sdfstp, 219) and the held words have no reset (sdfxtp,
3,718). The spare flop is the scan twin with asynchronous clear. A flop that sets is
built from it between two inverters, and a flop without reset takes the tie's HI on
``RESET_B``. The spare flop is a scan flop, so that a fix can put it on a chain.

A spare must drive a wire as long as the reach (150 um), and a fix that joins two
places at the far ends of it can need twice that. We sized for 150 um of wire at
0.2 fF/um plus three loads (38 fF), with an input slew of 0.3 ns at ss_100C_1v60. The
design's slew limit is 1.0 ns, and the flow repairs with a fifth in hand, so a spare
should stay under 0.8 ns:

.. list-table:: Output slew at ss with 150 um of wire (Liberty tables)
   :header-rows: 1

   * - cell
     - drive 1
     - drive 2
   * - inv
     - 0.47 ns
     - 0.29 ns
   * - nand2
     - 0.61 ns
     - 0.33 ns
   * - nor2
     - 1.10 ns
     - 0.68 ns
   * - a21oi
     - 1.23 ns
     - 0.75 ns
   * - o21ai
     - 1.19 ns
     - 0.73 ns
   * - xnor2
     - 1.34 ns
     - 0.78 ns
   * - mux2
     - 0.53 ns
     - 0.33 ns
   * - sdfrtp
     - 0.50 ns
     - 0.31 ns

Drive 1 misses the bound for every NOR-type and complex gate, and drive 2 meets it for
every kind (and2_2, or2_2 and nand3_2 give 0.33, 0.31 and 0.51 ns, xor2_2 0.71 ns).
Where drive 1 passes at 150 um (inv, nand2, mux2, sdfrtp), it fails at 300 um (0.83 to
1.07 ns) while drive 2 stays under 0.6 ns there, so the whole set takes drive 2 and a
fix need not weigh the length of each new net. nor3_2 (1.04 ns) misses the bound, so
the set has no 3-input NOR. The buffer is buf_4, which drives 300 um (68 fF) with
0.31 ns.

Clusters and places
~~~~~~~~~~~~~~~~~~~

A cluster holds 18 spares and its tie cell, 72.7 um of row in all. The centre zone
takes a diamond lattice with a pitch of 135 um (rows of points 270 um apart, the
rows 135 um apart and each offset by half a step), which puts every place of the
zone within 135 um (Manhattan) of a lattice point. Points outside the zone that still reach it are pulled onto its edge,
which brings them no further from any place inside, and then 20 um in, so that the
search starts near rows with room beside the converter pins. Each of the four bands beside the macro groups
takes a line of clusters along its middle at about 180 um, so no place of a band is
more than 42 + 90 um from one. The stage looks for a cluster's sites within 50 um of
its point in x and in y, and the cells end up within 44 um (Manhattan) of the
cluster's centre. The reach is measured to that centre. The lattice and the lines
leave 15 and 18 um of it for the offset between a point and its cluster's centre,
but points near the converter pins, moved in from the edge and then out of the pin
zones, land up to 25 um from their centres (31 um at the bridge), so the rule rests
on the measured reach below and not on the pattern alone.

The pattern is denser where a fix is most likely. Each of these units gets extra
clusters at the medians of equal shares of its cells, cut along the unit's longer
side:

.. list-table:: Extra clusters
   :header-rows: 1

   * - unit
     - clusters
   * - bridge (three in each of its two bands)
     - 6
   * - register file
     - 2
   * - page manager
     - 2
   * - readout arbiter
     - 1
   * - each channel's trigger stage (its own logic outside capture, energy, timing
       and the raw sample line) and timing stage (``u_cfd``)
     - 1 each, 16 in all

The counts follow HR-4, which took 44 spares (see Readiness), 13 of them inverters
and 3 flops, about two and a half clusters' worth. A cluster therefore holds the most
inverters, two each of the general gates and two flops. The bridge gets six clusters,
so that five lie within reach of its request logic. They hold twice as many spares as
HR-4 took, though HR-4 used every nand3, a21oi and mux2 among them.
The register file (3,586 cells) and the page manager (5,317) get two each, the
readout arbiter (804) one, and each channel's trigger and timing stage one, which
puts a full cluster beside each of them on top of the pattern.

The total follows from the reach and the kinds: 77 clusters of the regular pattern and
27 extra ones, 104 clusters of 18 spares, 1,872 spares and 104 tie cells. The spares
are 2.5% of release 1.1's 74,944 logic cells.

The clusters keep out of three kinds of area. No spare overlaps the placement
blockage of a macro group, which covers the halos and channels. None lies within
30 um of a signal pin, where each port's own buffer stands and the pin wires run into
the rows, since a spare there would crowd the wires that every port needs. None lies
within 1 um of a met4 strap (1.6 um wide), because the via stacks from the strap down
to the rails block met2 and met3 over the strap and a margin beside it, and a spare
there would leave a later fix too few tracks to its pins. In release 1.2 only sites
under fillers were taken, and from release 2.0 only free sites of the placed block,
before fill. The stage places the widest cells first at the free spot nearest to the
cluster's point, and keeps the tie cell one site from its neighbours, as placement
does for every tie cell (npc.2).

The reach is measured from every logic cell's centre to the centre of the nearest full
cluster. It is 140.7 um over the 74,037 logic cells outside the blockages. The 907
cells inside the blockages are buffers and inverters, of the read buses and the clock
trees, which the floorplan allows there, and they are up to 600 um
from a cluster, since no cluster may stand in a halo. A fix to one of them would take
a buf_4 from a band, which drives 600 um of wire with about 0.6 ns of slew.

Tie-off
~~~~~~~

Each cluster's ``conb_1`` holds every input of the cluster's spares low through the
net ``spare_cNNN_lo``, and the outputs are left open. A fix cuts the tie wire at the
pins it frees and routes them to their new nets, and the rest of the tie net is
routed again in metal where the cut broke it.

The spare flops have their clock, reset, scan data and scan enable tied low, so they
are held cleared, their outputs are 0 and they do not switch. The clock pin was left
off the tree for three reasons:

- On the tree now, the 208 flops would add their clock pins (2.4 fF each) and about
  15 fF of wire each to the leaf nets, about 3.6 pF that switches with
  ``clk_sample``. That is about 0.7 mW at 75 MHz and 1.60 V, 0.5% of the block's
  145 mW at ss_100C_1v60, and the tree would have to be balanced again, which moves
  and resizes the clock cells of release 1.1.
- Tied off, the spares cost no clock power or skew. A fix that uses a spare flop
  joins its clock pin to the nearest leaf net of the right clock, which adds about
  17 fF to that leaf and delays its other sinks by some 10 to 20 ps at ss. The leaf
  buffer cannot be resized in metal, so the fix's sign-off must show the skew and hold
  slack of that leaf.
- A tied-off flop can serve either clock, and a fix decides which.

Spare flops are outside the scan chains. A fix that uses one can stitch it into a
chain in metal. It cuts one link of a chain of the same clock, from a flop's ``Q`` to
the next flop's ``SCD``, and routes that ``Q`` to the spare's ``SCD`` and the spare's
``Q`` on to the next flop's ``SCD``. The spare's ``SCE`` joins the scan-enable net of
that segment, the chain grows by one flop, and the scan-shift check runs with the new
lengths. Every ``clk_sample`` flop lies within reach of a cluster, so for that clock a
link is near every cluster. The 85 ``pclk`` flops lie at the end of chain 0, in the
bridge's bands, so a ``pclk`` spare far from the bridge cannot be stitched this way.
The mapper leaves new flops off the chains, and a fix lists every new flop that it
does not stitch as untested in its run record.

Names
~~~~~

Every spare is named ``spare_cNNN_KIND_INDEX`` (for example ``spare_c012_nand2_1``),
the tie cell ``spare_cNNN_tie_0`` and its net ``spare_cNNN_lo``, where NNN is the
cluster's number. The pattern ``spare_*`` matches all of them and nothing else of the
block, and the sign-off configuration, the scan checks and the spare-cell report find
them by it.

Readiness
~~~~~~~~~

The mapper (``make spare-map``) is the first half of a metal-only ECO. It reads a
change as the cones that the functional ECO extracts, builds each gate from spare
kinds by its Liberty function (a spare of the same function, one with inputs tied
together or to the tie's HI or LO, or a decomposition into several spares, each
checked against the gate's truth table), and assigns the nearest free spares within
the reach of the cone's anchor. The anchor is the median place of the cells and
ports that the cone joins, so that a few far ends do not pull it into a macro group.
It writes the spare for every gate and the net for every spare pin.

For HR-4 the anchor is (210.4, 55.8) um in the south band beside the bridge, and the
five clusters within 150 um of it (053, 054, 077, 078, 079) hold 90 spares. The 28
gates and 3 flops take 44 of them, the farthest 104.6 um from the anchor (release 1.2's
closing run):

.. list-table:: HR-4 on the spares near the bridge
   :header-rows: 1

   * - kind
     - used
     - within reach
   * - inv
     - 13
     - 15
   * - nand3, a21oi, mux2
     - 5 each
     - 5 each
   * - nor2, o21ai
     - 4 each
     - 10 and 5
   * - and2, flop
     - 3 each
     - 5 and 10
   * - or2
     - 2
     - 5
   * - buf, nand2, xor2, xnor2
     - none
     - 5, 10, 5, 5

Twelve gates map onto a spare of the same function, three nand2b onto a mux2 with one
input tied high, and thirteen gates onto two spares each (and3 as nand3 and an
inverter, nand4 as and2 and nand3, a31oi as and2 and a21oi, and so on). The register
``u_apb.pslverr`` and the leaf ``u_regs.ack_error`` lie in the north band, over 1 mm
from the anchor, and are joined by long nets, which a fix would drive with a buf_4 on
the way. The nand3, a21oi and mux2 within reach are all used, so a second fix of this
size at the bridge would reach for the next clusters or build those functions from
nand2 and nor2.

Metal-only fixes
----------------

A change after the base layers are out must be made in the contacts, metals and vias
alone, with every cell where it is. Release 1.3 makes the first such fix, for ER-2
(*Cactus-PPU design review*), on release 1.2's routed database. The rules below hold
for every such fix, and the stage (``make metal-layout`` in release 1.3's tree, which
``make rebuild-release RELEASE=1.3`` lays out) enforces them. Its scripts
(``flow/metal_edit.tcl``, ``flow/metal_timing.tcl``, ``scripts/metal_changes.py``,
``scripts/spare_map.py``) stay in the main line, and a fix of release 2.0 runs them
from a make include of its own on release 2.0's final database, whose spares the flow
places before the final routing (see Spare cells).

Masks
~~~~~

A fix may change mcon, met1 to met4 and via to via3. Every layer below mcon (wells,
diffusion, implants, poly, licon, li1) belongs to the cells and would take a new wafer
start. met5 and via4 carry only the power grid's top straps and their fill, and
keeping them keeps the grid and its IR drop as signed off. mcon is in the set because
every pin of a kit cell is drawn on li1, so a new connection lands on the pin through a
new contact. Its li1 landing pad lies inside the pin and leaves the li1 mask as it is.
The mask list (``make mask-diff``) compares the two GDS files layer by layer, flat, and
fails on any change outside the set.

Cells
~~~~~

- No cell is added, removed, moved or resized, and no filler is touched, because each
  of these changes the base layers. The stage records every instance (master, place,
  orientation and status), locks every cell while it runs, gives each its status back
  before the database is written, and stops if any differs at the end.
- A cell that the fix replaces stays in place with its output left open. Its inputs
  stay on their driven nets, which needs no new wire and leaves no input floating. A
  freed cell is listed, and can serve a later fix as a spare of its kind.
- Logic is built from free spares only. The spare flop is the block's scan flop with
  asynchronous clear, so a new register takes a spare flop, whose clock pin joins the
  leaf net of the nearest flop of the same clock and reset. That leaf gains one sink,
  and the fix's timing run shows the leaf's skew and slack. The flop is stitched into
  the chain after that neighbour, in metal, because the block is full scan and a flop
  off the chains would be untested. The scan-shift run checks the new chain length.

Change list
~~~~~~~~~~~

The fix is derived from the patched synthesis, not drawn by hand:

- Changed registers. The synthesized netlists of the released and the patched RTL are
  compared on random values of every register output, input and macro output
  (``make metal-registers``, 32 sets of 256 values, since the fix of ER-2 changes the
  next state in one state in 512). The list is committed and the comparison must
  reproduce it.
- Cones. The fan-in of each changed register's D pin in the patched synthesis is
  written out with its leaves (register outputs and ports).
- Rectification point. Every net of the released layout whose function depends on
  the cones' leaves alone gets its exact truth table over them. A net in the present
  cones of all changed registers qualifies when, forced to the right value in each
  state, it gives every changed register its new next state and no other load sees a
  change. The fix then moves that net's loads to a new function of the net and the
  fewest leaves, so every gate after it stays in use. Where no net qualifies, the
  cones are rebuilt and cut wherever the layout already has a net of the same
  function (or its inverse, through an inverter), as long as one more load keeps that
  net within the slew bound below.
- Map. The gates are built from spare kinds by truth table (``make metal-map``, the
  mapper of release 1.2). Each gate takes the free spares nearest to what it joins,
  and farther clusters are taken when near ones fall short. The map fails when the
  layout holds too few spares of a kind.
- Buffers. Each net that the fix makes or extends is judged by its driver's Liberty
  slew at ss_100C_1v60, with a 0.3 ns input slew, its pins' load and the wire of a
  minimum spanning tree over its pins at 0.2 fF/um, against the 1.0 ns limit less a
  fifth (0.8 ns). A net over the bound gets spare buf_4 cells from the driver's side
  towards its far loads, each driving at most 600 um, and the map fails if that does
  not bring every part within the bound. The map report gives each spare's cluster and
  each net's estimated length and slew.

For ER-2 the comparison finds ``u_apb.pready`` and ``u_apb.pslverr`` changed and
``u_apb.overdue`` new. Both changed registers read the bridge's error term through one
and3 output (``eco_net_u_apb_031``), whose single load moves to the AND of that net
with ``overdue``. The fix takes four spares, all in cluster 077 beside the bridge: an
and2 for the rectified net, a nand3 and a mux2 for ``overdue``'s D (the four-input AND
of ``age`` and ``launch_age`` at 3), and a flop. No net is longer than 46 um, so no
buffer is planned, and no cell is replaced.

Routing
~~~~~~~

- Only nets whose pins changed lose their wires, and they are routed again on met1 to
  met4. The router may still move a neighbouring wire to clear a new one. Every net
  whose wires differ from the released DEF is listed, the neighbours apart, each timed
  through its driver before and after (``make metal-summary``), because each moved
  wire is a mask change and changes the coupling on its path.
- Those before-and-after timings use sign-off's extracted parasitics of both DEFs, not
  the flow's own extraction. Release 1.3 timed its two moved neighbours with the
  flow's extraction, and from release 2.0 on every metal-only fix times the changed
  nets and the moved neighbours with sign-off's parasitics.
- Antennas are repaired by routing alone, since a diode would be a new cell. On a
  violation the changed nets are routed again with the global router's jumpers, which
  lift the long run of a net to the layer above, for up to three passes, and a
  violation that is left stops the stage.
- Setup and hold are repaired only with spare buffers and routing, since no cell may
  be resized.
- Metal fill is removed before routing and put back by the finish stage. The fill of
  met5 comes back as it was because nothing under it changed.
- A second run of the stage gives the same DEF byte for byte
  (``make metal-layout-repeat``), so the masks can be made again from the scripts.

Sign-off
~~~~~~~~

The sign-off configuration of a metal-only release compares its final DEF with the
released one: ports, pins, their order, the outline, the placement, the base layers
(the same cells in the same places, fill too) and the clock tree, with only the joined
spare flop excepted, and the wires of met5 and via4. No cell may be added, removed,
moved or resized. The comparison's own reading of li1 counts each new contact's
landing pad as a change, so li1 is left to the mask list. The number of rerouted nets
is bounded by the change list's nets and a margin over the neighbours found.

Readiness after release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same mapper with the slew plan does not carry HR-4 as a metal-only fix
(``make hr4-map-slews``): it stops at the first net it cannot bring within the bound,
the net of ``psel``'s input buffer (a buf_1, 0.94 ns estimated even with a spare
buffer beside it). HR-4 also joins the north band, where ``u_apb.pslverr`` and
``u_regs.ack_error`` lie, to the south band across the west macro group, about 1 mm
with no cluster in between, and a spare buf_4 drives that distance at about 0.9 ns,
over the bound. Release 1.1 drove those nets with a buf_6 and a buffer in the channel
between the macros. A fix of that shape would need the driver's own net cut and
buffered at the band, or a rectification point on the north side, which ER-2 found
in the south.
