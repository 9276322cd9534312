mld_slice specification
=======================

``mld_slice`` is one slice of the multilevel soft demapper of a 1.6T coherent
optical DSP. Each real dimension of the dual-polarization shaped 64-QAM signal
is PAM-8 with set-partition labelling, and its three bits are demapped in turn.
Level 1 works on the sample alone, level 2 on the sample and the decoded
level-1 bit, and level 3 on the sample and both decoded bits. Samples wait in
two SRAM delay stages while the external decoders work, and the decoders return
their bits at a fixed latency that is programmed through a register ring.

The slice handles ``LANES`` real dimensions per cycle at 1.1 GHz, and at
1.25 GHz in its faster speed grade. ``LANES`` is a parameter of the RTL (6 to
8, default 8). At 8 lanes the sample and LLR buses are 48 bits wide and the
chip needs 64 slices for 140.8 GBd (512 real dimensions per cycle) at
1.1 GHz, or 57 at 1.25 GHz (section Speed grade). The block is one flat hard
macro on ASAP7, with four
``fakeram_256x64`` SRAMs.

The port list, the ring register map and the outcome of every collision of
requests are given in the interface specification. This
document gives the function, the pipeline, the memories, the clocking and the
floorplan.

Metric and formats
------------------

We number the amplitudes by k in {-7, -5, -3, -1, 1, 3, 5, 7}, so the
constellation level is a = 4k. The label is idx = (k+7)/2, with b1 = idx[0],
b2 = idx[1] and b3 = idx[2]. This natural order is the set-partition labelling.

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - code
     - meaning
   * - sample y
     - 6-bit two's complement
     - levels at +/-4, 12, 20, 28
   * - scale S
     - unsigned 8 bits
     - s = S/256 (Q0.8)
   * - prior N(idx)
     - unsigned 8 bits, one per amplitude
     - -ln P(a) = N/16 (Q4.4)
   * - LLR
     - 6-bit two's complement, -31 to +31
     - units of 1/2 nat, positive means bit 0

With these codes the max-log metric of amplitude k is

.. code-block:: text

   M(k) = B(k) - S*y*k        B(k) = 2*S*k^2 + 2*N(idx)

which is 32*(s*(y-a)^2 - ln P(a)) less the term S*y^2/8 that every candidate
shares. The unit is 1/32 nat, the finest in which every term is an integer.
S*y needs 14 bits signed, B(k) 15 bits unsigned (at most 25,500), M(k) 18 bits
signed and a difference of two metrics 19 bits signed.

The LLR of a bit is d = (least M over the candidates whose bit is 1) minus
(least M over those whose bit is 0). The output is (d + 8) >>> 4 (arithmetic
shift, which rounds to nearest with ties toward positive), saturated to
[-31, +31].

.. list-table:: Candidate sets
   :header-rows: 1

   * - level
     - known bits
     - bit = 0
     - bit = 1
   * - 1
     - none
     - {-7, -3, 1, 5}
     - {-5, -1, 3, 7}
   * - 2
     - b1 = 0
     - {-7, 1}
     - {-3, 5}
   * - 2
     - b1 = 1
     - {-5, 3}
     - {-1, 7}
   * - 3
     - b1 = 0, b2 = 0
     - -7
     - 1
   * - 3
     - b1 = 0, b2 = 1
     - -3
     - 5
   * - 3
     - b1 = 1, b2 = 0
     - -5
     - 3
   * - 3
     - b1 = 1, b2 = 1
     - -1
     - 7

Worked example
~~~~~~~~~~~~~~

S = 16, N = (40, 24, 12, 8, 8, 12, 24, 40) for idx 0 to 7, and y = 3.

- B = (1648, 848, 312, 48, 48, 312, 848, 1648).
- M(-7..7) = (1984, 1088, 456, 96, 0, 168, 608, 1312).
- Level 1: d = 96 - 0 = 96, LLR = 104 >>> 4 = 6.
- Level 2: with b1 = 0, d = 456 - 0 = 456, LLR = 29. With b1 = 1,
  d = 96 - 168 = -72, LLR = -64 >>> 4 = -4.
- Level 3: (b1, b2) = (0, 0) gives d = 0 - 1984, LLR = -31 (saturated);
  (0, 1) gives 608 - 456 = 152, LLR = 10; (1, 0) gives 168 - 1088 = -920,
  LLR = -31; (1, 1) gives 1312 - 96 = 1216, LLR = 31.

Lane i uses bits [6i+5:6i] of every sample and LLR bus and bit i of every
decision bus.

Transfers and stall
-------------------

``stall`` is registered at the port. A transfer happens at a rising edge of
``clk`` only if ``stall`` was low at the edge before. Every interface follows
this rule: the sample port accepts, the decision ports are read, and the LLR
outputs are taken by the decoders, all at transfer edges only. The sample
source and the decoders see the same port signal and obey the same rule. The
registered stall freezes every pipeline enable, SRAM enable and pointer at the
next edge, as a single-cycle path with no timing exception.

All counts of cycles in this document are counts of transfers. Without stalls
every edge is a transfer.

Pipeline
--------

A latency of N cycles means that a sample taken at transfer t has its LLR taken
at transfer t+N. The same holds from a decision to the LLR that it selects.

.. list-table:: Latencies
   :header-rows: 1

   * - path
     - latency
     - limit
   * - sample in to level-1 LLR out
     - 7
     - 8
   * - level-1 decision in to level-2 LLR out
     - 5
     - 7
   * - level-2 decision in to level-3 LLR out
     - 5
     - 7

The decoders return decisions at a fixed, programmed latency D1 and D2 (64 to
500). The decision for a symbol whose level-1 LLR is taken at transfer u is
taken at transfer u + D1, and its level-2 LLR at u + D1 + 5. Likewise the
level-2 decision is taken D2 transfers after its level-2 LLR. A decision that
belongs to an LLR with valid low is ignored.

Level 1
~~~~~~~

.. list-table:: Level-1 stages (sample taken at edge t)
   :header-rows: 1

   * - edge
     - register
   * - t
     - port registers: sample, valid, frame start, scale
   * - t+1
     - lane product S*y, bias table of the level-1 builder, stage-1 write assembly
   * - t+2
     - eight metrics
   * - t+3
     - two minima
   * - t+4
     - LLR
   * - t+5
     - repeater toward the notch
   * - t+6
     - output register, taken by the decoder at t+7

The level-1 bias builder sits beside the port registers and loads its table at
the same edge as the lane product register, from the scale and priors that
apply to that sample. The frame-start symbol is therefore demapped with its own
table.

Levels 2 and 3
~~~~~~~~~~~~~~

Each level-2 and level-3 candidate set holds two amplitudes eight apart (or
one at level 3), so the lanes never form the metrics themselves. For a pair
k and k+8,

.. code-block:: text

   M(k) - M(k+8) = 8*P - (B(k+8) - B(k))        P = S*y

so M(k) <= M(k+8) exactly when P <= T, with the threshold
T = floor((B(k+8) - B(k))/8) = 4*S*(k+4) + floor((N(i+4) - N(i))/4), where
i = (k+7)/2 is the label of k and N is indexed by label, as everywhere in this
document. The
difference of the two chosen metrics is then a bias difference less a small
multiple of P:

.. code-block:: text

   level 3:  d = B(k1) - B(k0) - 8*P                      k1 = k0 + 8
   level 2:  d = B(kb) - B(ka) - (kb - ka)*P              kb - ka in {-4, 4, 12}

where ka is the chosen point of the bit-0 pair and kb that of the bit-1 pair.
The bias differences and thresholds depend on the scale and the priors alone,
so each level's builder computes them once a frame, and a lane holds the
product, a few select bits and one sum.

- Level 3 forms both candidate LLRs from the product before the decision
  arrives, one adder each, and the returned bit selects one of them.
- Level 2 uses the returned level-1 bit first. It chooses the pair of each
  subset, compares the product with the two thresholds of that pair, and
  registers the multiple of the product that the two comparisons select with
  the three select bits. The next stage adds the selected bias difference,
  rounds and saturates.

.. list-table:: Level-2 and level-3 stages (decision taken at edge y)
   :header-rows: 1

   * - edge
     - level 2
     - level 3
   * - y-6 or earlier
     - stage-1 read, capture register
     - stage-2 read, capture register
   * - y-1
     -
     - lane product, level-3 table
   * - y
     - decision port register, third sample hop
     - both candidate LLRs, decision port register
   * - y+1
     - lane product, level-2 thresholds, decision repeater
     - select
   * - y+2
     - comparisons and selected multiple, level-2 bias differences
     - repeater toward the east edge
   * - y+3
     - LLR
     - second repeater toward the east edge
   * - y+4
     - output register, taken at y+5
     - output register, taken at y+5

The level-2 lane takes its sample and scale from the last of the three hops
that carry the sample to stage 2, so it starts in step with its decision and
no register is added to the sample path. Its builder loads the thresholds at
the same edge as the lane product, from the scale in that hop and a copy of
the level-2 priors taken two transfers earlier (the active set can change two
transfers after a frame start, so the copy holds the frame's set for its
builder edge). The same edge takes a second copy of those priors, and the
bias differences load one transfer later, with the comparisons, from that
second copy and the scale then in the hop, which belongs to the frame's second
symbol and so to the same frame. Without the second copy a frame start two
transfers behind, with a new set, would reach the differences before they
load. The level-3 builder loads
at the same edge as its lanes' product registers, as before. The table path
and the sample path have the same depth at every level, and every lane of a
level switches tables at the frame-start symbol.

.. list-table:: Level-2 table, for a returned bit b1 (pairs k, k+8)
   :header-rows: 1

   * - entry
     - b1 = 0
     - b1 = 1
   * - bit-0 pair and threshold
     - (-7, 1), T = -12*S + floor((N(4) - N(0))/4)
     - (-5, 3), T = -4*S + floor((N(5) - N(1))/4)
   * - bit-1 pair and threshold
     - (-3, 5), T = 4*S + floor((N(6) - N(2))/4)
     - (-1, 7), T = 12*S + floor((N(7) - N(3))/4)
   * - half bias difference (B(kb) - B(ka))/2
     - S*(kb^2 - ka^2) + N(ib) - N(ia), four entries
     - four entries

Here ia and ib are the labels of ka and kb, and the entry is selected by b1
and the two comparisons. The multiple is (kb - ka)*P/2: 2P when both comparisons choose the same end
of their pairs, 6P when the bit-0 pair takes its lower point and the bit-1
pair its upper one, and -2P in the opposite case. The LLR is
((B(kb) - B(ka))/2 - (kb - ka)*P/2 + 4) >>> 3, saturated, which equals
(d + 8) >>> 4.

At level 3 the builder holds the four half differences
(B(k1) - B(k0))/2 = 16*S*(k1 - 4) + N(j+4) - N(j) for j = b1 + 2*b2 and
k1 = 2*j + 1 (labels j+4 and j), and a candidate LLR is
((B(k1) - B(k0))/2 - 4*P + 4) >>> 3, saturated.

Memories
--------

Each delay stage is a pair of ``fakeram_256x64`` side by side, addressed
together as one 128-bit word. A word holds two cycles of data, so the pair
writes one word every second transfer and reads one in the transfers between.
256 words hold 512 cycles, which covers a decoder latency of 500 plus the
pipeline offset.

.. list-table:: Word layout
   :header-rows: 1

   * - stage
     - each half (one transfer)
     - once a word
     - bits used
   * - 1
     - 6L samples, valid, frame start, new-set flag, scale (8)
     -
     - 2 x 59 = 118 of 128
   * - 2
     - 6L samples, L level-1 decisions, valid, frame start
     - scale (8) and new-set flag of the half with the frame start
     - 2 x 58 + 9 = 125 of 128

From the least significant bit, a stage-1 half holds valid, frame start, new
set, samples and scale. A stage-2 half holds valid, frame start, samples and
level-1 bits, and the stage-2 word holds the low half, the high half, the
scale and the new-set flag. Unused bits are written 0.

Stage 1 delays its input by D1+3 transfers and stage 2 by D2+1. A word is read
K words after its write, with K = (D1-1)>>1 in stage 1 and (D2-3)>>1 in stage
2, and its low half is used 2 or 3 transfers after the read, by the parity of
the latency. Each stage has a select register and one transport register
before its lanes.

Stage 2 has room for one scale and flag a word, so frame starts must be at
least two transfers apart (see Frame starts). At 9 lanes stage 2 would need
139 bits and at 10 lanes 153, so the four memories cap LANES at 8, and the
range of lanes that the requirements accept (6 to 10) meets the memory only
at 6 to 8.

- The SRAM model shipped with the kit ORs each write into an array that
  starts unknown, so it can't serve as a delay line. We use our own model with
  the same pins (tb/models/fakeram_256x64.sv): a write overwrites, a read in a
  write cycle returns the old word, and the output is unknown after a cycle
  without chip enable. Every simulation uses it, and the sign-off configuration
  names it as the macro's model.
- A real memory need not hold its output. Each stage therefore has two 128-bit
  capture registers, loaded by alternate reads in the cycle after each read,
  whether or not a stall has begun. A half-word select that moves only at
  transfer edges picks the half that the level reads. A stall that starts just
  after a read then finds the new word in the second register while the old
  one is still in use, and both parities of the delay work without a further
  hold register.
- The controller owns one phase bit and one word counter for both stages. Each
  stage's read address trails the write address by its own offset, derived
  from its decoder latency.
- The read access of 218 ps (typical view only, derated by 10% at sign-off)
  plus the wire to the capture register is the first register stage after a
  read. The capture registers stand beside the SRAM pins.

Parameters and frames
---------------------

A parameter set holds the eight priors N(idx) and the two decoder latencies D1
and D2. It comes from the register ring (see the interface specification). The
scale comes with the samples.

Frame starts
~~~~~~~~~~~~

A frame starts where a sample is taken with ``smp_fs`` and ``smp_valid`` both
high, unless the transfer just before carried a frame start. Such a second
frame start is taken as an ordinary sample (its scale is not used and its
``llr*_fs`` is low), and it is a frame-start error, which sets the sticky
status bit ``fs_close`` (section Status crossing). Frames are
therefore at least two transfers long. Only a taken frame start blocks the
next transfer, so in three frame starts in a row the third is taken again.
``fs_close`` is set whether or not the core holds a set.

The scale on ``smp_scale`` is taken with the frame-start sample and applies
from that sample on, on every lane of every level. The scale travels with the
samples through both delay stages, so a frame of any length from two
transfers up gets its own scale at every level.

Parameter sets
~~~~~~~~~~~~~~

The core keeps the newest set from the ring in a pending register. A set is
applied at a frame start F when a set is pending and fewer than two sets are
in flight across both stages. Otherwise the pending set waits for a later
frame start, and a newer set from the ring replaces it.

- Level 1 uses the new priors and D1 from F on. The set is pushed into the
  stage-1 queue, and F is stored with the new-set flag.
- When F leaves stage 1, its set pops into level 2's active priors and D2,
  and is pushed into the stage-2 queue. Stage 2 uses the new D2 from F on.
- When F leaves stage 2, its priors pop into level 3's active priors.
- Each queue has two entries. A set is in flight from its push into the
  stage-1 queue until its pop from the stage-2 queue.
- Decoder 1 must use the new D1 from F's level-1 LLR on, and decoder 2 the new
  D2 from F's level-2 LLR on.

Every output valid stays low after a core reset until the core holds a set and
a frame start has applied it. Samples before then are dropped.

Latency changes and drains
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage drains when a set changes its latency and after a core reset. A
symbol s that was taken before F keeps its level-2 and level-3 LLRs only if
its level-1 decision is due before F's level-1 LLR is taken, that is, if its
level-1 LLR was taken more than D1old transfers before F's. A symbol whose old
decision falls on the transfer that takes F's LLR is dropped. Otherwise its
level-2 and level-3 valid bits are low. Stage 2 follows the same rule with D2
and F's level-2 LLR. Frames that were dropped pop no set, and their queue
entries are cleared: stage-1 entries older than F when F's level-1 LLR is
taken, stage-2 entries older than F when F's level-2 LLR is taken. A set whose
frame was dropped never applies, but the next set carries every parameter in
full.

- A stage drains only when its latency changes (D2 is compared with the last
  set that reached level 2), and always for the first set after a core reset.
  With several changes in flight, each symbol's own decision time decides.
- A set leaves flight when the level-2 decision of its frame start is taken,
  or when it is cleared.
- Whether a set applies at F is decided at the edge after F is taken. Pops and
  clears of that same transfer count, and a set that reaches the pending
  register while F waits in a stall counts as well.

An out-of-range latency is clamped to 64 or 500 when the ring takes it, and
the sticky status bit ``clamped`` is set.

Clocks, resets, modes and scan
------------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
   * - ``clk``
     - port, south edge
     - 0.909 ns, or 0.800 ns in the 1.25 GHz grade
     - 10 ns
   * - ``ring_clk``
     - port, south edge
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes, with 5%
OCV derates. The modes are ``func`` and ``shift`` (``scan_en`` and
``test_mode`` high).

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are active low. Each is synchronized into its own
clock domain by a two-stage synchronizer, for assertion as well as release, so
no flip-flop sees an asynchronous reset and a reset can never tear a register
group in the middle of a load. Behind the synchronizer the resets are
synchronous, and only control state is reset: valid bits, pointers, queue
counts, the stall copies and the ring registers. The handshakes of the two
crossings have no reset (sections Ring crossing and Status crossing).

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - every pipeline valid, pointers, queues, drains, the pending and active
       sets' valid bits, the core's levels ``live`` and ``pending``, the
       pending frame-start error, and ``fs_close`` through the status
       crossing, and it raises ``want``
     - the ring domain, the shadow and its valid flag, the handshakes of both
       crossings
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - the byte chain, ``clamped`` and ``refused``
     - the shadow and its valid flag, ``fs_close``, the handshakes of both
       crossings, the whole core
   * - both together
     - at power-up, low together for two rounds of 4 ``clk`` edges followed
       by 4 ``ring_clk`` edges, while ``clk`` may be stopped or slow; later,
       each reset at its own length and in any overlap
     - all of the above, the shadow's valid flag and ``fs_close``
     - the handshakes of both crossings

The core is in reset from the second ``clk`` edge after ``rst_n`` is sampled
low up to the second edge after it is sampled high. The first sample can be
taken in the cycle after that, and the first edge after a core reset is a
transfer whatever the stall, because the stall copies were held at 0. The ring domain behaves the same way on
``ring_clk``.

- While the core is in reset no port of the core accepts a transfer, every
  output valid is low, and the stall copies are held at 0 so that every clock
  gate is open and the synchronous resets reach the gated registers even when
  the decoders hold the stall.
- The core holds ``want`` high from its reset until it copies a set. The ring
  answers with a transfer of its shadow if the shadow holds a set, so a core
  reset alone gets the programmed values back at the first frame start after
  that transfer, whatever came before it.
- ``ring_rst_n`` resets neither the shadow nor its valid flag, and neither
  reset touches the handshake, so a transfer under way completes through a
  reset of either domain and the core always holds one whole set. The flag is
  cleared only while both resets are
  asserted (``rst_n`` is synchronized into ``ring_clk`` for this), which is the
  case at power-up. A reset of either domain alone can therefore never clear
  it, and a random flag at power-up never reaches the core.
- The core's levels ``live`` and ``pending`` reach the ring through
  synchronizers and are sampled at ``ring_capture``. ``rst_n`` clears them
  and ``ring_rst_n`` does not. Frame-start errors cross as events into the
  sticky bit ``fs_close`` in the ring, and ``rst_n`` clears that bit through
  the same crossing (section Status crossing).

Ring crossing
~~~~~~~~~~~~~

The crossing is a four-phase request and acknowledge on levels, each through a
two-stage synchronizer. The ring writes the shadow and raises the request at
the same edge for an accepted ``ring_update``, and raises it without a write
when the core asks with ``want`` and the shadow holds a set. The core copies
the shadow into its pending register at the first ``clk`` edge at which it
sees the request while its acknowledge is low, and the acknowledge follows the
synchronized request at every ``clk`` edge, so the handshake never waits for a
frame start. The ring drops the request once it sees the acknowledge, and the
handshake is idle again when the ring sees the acknowledge low. The shadow is
written only while the handshake is idle, so it holds still from the request
until the acknowledge is seen low again. A ``ring_update`` while the handshake
is not idle is refused and sets the sticky status bit ``refused``.

From release 2.2 neither reset touches the request or the acknowledge. Only
the acknowledge takes the request down, and the acknowledge follows the
synchronized request whether the core is in reset or not, so no reset of
either domain, alone or with the other, in any order and overlap, cuts a
transfer, at any ratio of ``clk`` to ``ring_clk`` and with either clock
stopped. The core's copy is masked while the core is in reset.

.. list-table:: Resets during a transfer
   :header-rows: 1

   * - reset
     - outcome
   * - ``ring_rst_n`` alone, at any ``ring_clk`` or ``clk`` edge of a
       transfer
     - the transfer goes on through the reset and completes, and the core
       copies the set written at the request unless the core is in reset. A
       ``ring_update`` during the reset is neither taken nor refused. In the
       first ``ring_clk`` cycle after the reset one is taken if the handshake
       is idle and refused otherwise. With ``clk`` stopped across the reset
       the request waits, and updates are refused until the core has
       acknowledged and the handshake is idle again
   * - ``rst_n`` alone, at any edge of a transfer
     - the core reset clears the core's pending and active sets. The transfer
       completes, with a copy if the core sees the request outside its reset
       and without one otherwise. The core holds ``want`` high from its reset
       until it copies a set, and the ring sends its shadow again whenever the
       handshake is idle, so the core applies the programmed set at the first
       frame start after that transfer
   * - both, in any order and overlap
     - the ring clears the shadow's valid flag while it sees both resets. A
       transfer under way completes, and the core takes its set if it sees
       the request outside its reset. Otherwise the core holds no set until
       the next accepted update

In every case the core keeps its old set or takes the complete set that the
ring held still from the request to the copy, and an update that the ring does
not take outside its reset sets ``refused`` (section Verification). While both
clocks run the handshake is idle again at most 8 T + 7 R after the request,
with ``T`` the ``clk`` period and ``R`` the ``ring_clk`` period (77.3 ns at
the nominal clocks): the core sees the request at its second or third edge and
acknowledges at the next, the ring sees that at its second or third edge and
drops the request at the next, and the same for the fall, each side's edges
counted after the other's.

While the core is in reset it holds ``want`` high, so the ring sends its
shadow again each time the handshake goes idle with the shadow holding a set,
and the core acknowledges each such transfer without a copy. A
``ring_update`` in that time is refused unless it comes in the one idle
``ring_clk`` cycle between two of them; one taken there reaches the core after
its reset.

The power-up reset of section Status crossing, two rounds of 4 ``clk`` edges
and 4 ``ring_clk`` edges, also keeps this crossing from copying a set that the
ring never took. With one round, the ring can start a transfer of its random
shadow at its first edges, before its own reset synchronizer has taken the
reset, if its random state holds the shadow's valid flag and ``want`` seen,
and the core copies that set after it leaves its reset. A request synchronizer
that resolves late gives the same.

The request, the acknowledge and the four synchronizer stages between them
have no reset, like the status crossing's request, data bit, acknowledge and
their synchronizers. In silicon any power-up value drains within the power-up
reset, and the proof starts from a random state. A four-state simulation,
which starts them unknown, keeps them unknown, because each follows the other.
A reset that gave them a value would act in one domain while the other can
still hold an older view, which is the cut that release 2.2 removes, and none
was found that does not (design review, row H5, which stays open). A
four-state simulation of the slice therefore holds these thirteen registers
at 0 through the first round of the power-up reset, and the reset check does
the same:

- ``u_handshake.request``, ``u_handshake.acknowledge``, and the stages of
  ``u_handshake.u_request_sync`` and ``u_handshake.u_acknowledge_sync``;
- ``u_ctrl.fs_request``, ``u_ctrl.fs_clear``, ``u_ring.fs_acknowledge``, and
  the stages of ``u_ring.u_fs_close_sync`` and
  ``u_ctrl.u_fs_acknowledge_sync``.

Release 2.1 reset the request with the ring reset and the acknowledge with the
core reset, so a reset of one domain alone during a transfer cut the
handshake while the other side's synchronizer still held its level. With
``clk`` at half the rate of ``ring_clk`` or slower, a ring reset alone could
lose the update that followed it, and with ``clk`` stopped during a ring
reset, or at two to three ``clk`` edges a ``ring_clk`` cycle with a core reset
alone, the core could copy the shadow in the cycle that the ring wrote it.
Release 2.1 therefore required a reset of one domain alone to start only while
the handshake was idle. Release 2.2 drops that rule (design review, rows H3
and H4).

Status crossing
~~~~~~~~~~~~~~~

From release 1.1 the three sticky status bits clear when a ``ring_capture``
reads them. ``clamped`` and ``refused`` are set and read in the ring.
``fs_close`` is set in the core, so its events cross into the ring, where the
sticky bit now lives. Each bit obeys one rule at every ``ring_clk`` edge
outside its reset::

    bit <= (bit & ~(ring_capture & ~ring_reset)) | event

A capture takes the value from before the edge, and an event at the same edge
shows in the next capture. Events merge, so a bit that reads 1 means at least
one event since the capture that last cleared it. For ``fs_close`` the event
is the arrival of a request in the ring, which follows the frame-start errors
that it carries by the latencies below.

The crossing reuses the four-phase scheme of the ring crossing in the other
direction, with one data bit held under the request: 0 sets the ring's bit, 1
clears it.

.. list-table:: Status crossing registers
   :header-rows: 1

   * - register
     - clock
     - reset
     - function
   * - ``u_ctrl.fs_close``
     - ``clk``
     - 0 by the core reset
     - at least one frame-start error waits to be sent (the name of the
       sticky bit of release 1.0, kept by the ECO)
   * - ``u_ctrl.fs_clear_pending``
     - ``clk``
     - 1 by the core reset
     - a clear of the ring's bit waits to be sent
   * - ``u_ctrl.fs_request``
     - ``clk``
     - none
     - request, through ``u_ring.u_fs_close_sync`` into ``ring_clk``
   * - ``u_ctrl.fs_clear``
     - ``clk``
     - none
     - the request's data bit, loaded with the request
   * - ``u_ctrl.u_fs_acknowledge_sync``
     - ``clk``
     - none
     - synchronizer of ``u_ring.fs_acknowledge``
   * - ``u_ring.fs_acknowledge``
     - ``ring_clk``
     - none
     - the synchronized request one edge later, and the acknowledge
   * - ``u_ring.fs_close``
     - ``ring_clk``
     - 0 while both resets are asserted
     - the status bit

The core marks a frame-start error pending at the transfer that takes it, as
release 1.0 set its sticky bit. When the handshake is idle (request low and
the acknowledge seen low) and something waits, the core raises the request at
the next ``clk`` edge and loads the data bit: a waiting clear goes first,
otherwise the errors go, and the mark that was sent is cleared at that edge.
An error at that same edge is marked again. The core drops the request once it
sees the acknowledge, and the handshake is idle again when it sees the
acknowledge low. The core side runs on the free-running ``clk``, so a stall
does not hold it.

In the ring, the synchronized request seen high while ``fs_acknowledge`` is
still low is the arrival. ``fs_close`` then takes the inverse of the data bit,
whatever a capture does at that edge. The data bit was loaded with the request
and holds until the core sees the acknowledge, and the ring reads it two edges
after its synchronizer first sees the request. ``fs_acknowledge`` follows the
synchronized request, so each request arrives exactly once.

The request has no reset. Only the acknowledge takes it down, so a reset of
either domain never cuts a handshake. ``fs_acknowledge`` follows the
synchronized request and nothing else, so the acknowledge never rises for a
request that the ring has not taken, and the core never retires a request
before its arrival. While the ring sees both resets asserted it clears
``fs_close``, and an arrival in that time is acknowledged but sets nothing.

Errors come at most at every second transfer, because a frame start right
after a taken one is not taken. A handshake takes far longer, so the errors of
one handshake's time merge into one pending mark, and every error arrives with
the request that starts after it. With ``T`` the ``clk`` period and ``R`` the
``ring_clk`` period, a synchronizer shows a level at the second or third
receiving edge after it changes, which gives these bounds while both clocks
run and no reset comes:

.. list-table:: Status crossing latency
   :header-rows: 1

   * - from
     - to
     - at most
   * - the request rises
     - arrival
     - 4 R
   * - an error, handshake idle
     - the first capture that can read it
     - 5 R + T (50.9 ns)
   * - an error, handshake busy
     - the first capture that can read it
     - 13 R + 8 T (137.3 ns)
   * - the end of a core reset
     - the first capture that reads the clear
     - 13 R + 8 T (137.3 ns)

An error that follows a core reset can wait for the clear and then for its own
request, so its bound is 21 R + 12 T (221 ns). No capture reads an error
earlier than 3 R + T after it: the request rises one ``clk`` edge after the
error at the soonest, the synchronizer takes two more ``ring_clk`` edges, the
arrival a third, and only the capture after the arrival reads it. Two rules
follow that a testbench can check at the ports, with captures at c1 < c2:

- Completeness: after an error at time t, some capture in the interval from t
  to the first capture at or after t + 13 R + 8 T reads ``fs_close`` as 1.
- Soundness: if the capture at c2 reads 1, an error came between
  c1 - 13 R - 8 T and c2 - 3 R - T.

Resets act on the status crossing as follows, at any ratio of ``clk`` to
``ring_clk``.

- ``rst_n`` alone clears the pending mark and marks a clear, so errors that
  had not raised the request are dropped. A request under way completes
  during and after the reset, and then the clear is sent. ``fs_close`` reads
  0 from the clear's arrival until a later error arrives, which keeps release
  1.0's rule that ``rst_n`` clears it. A capture during the reset or before
  the clear arrives reads the old value. ``clk`` must make 4 edges while
  ``rst_n`` is low, and the ring needs to see nothing of the reset.
- ``ring_rst_n`` alone touches neither ``fs_close`` nor the crossing, which
  goes on through the reset. The chain captures nothing during it, so nothing
  is cleared, and a capture in the first cycle after it reads ``fs_close`` as
  it stands.
- Both together, seen by the ring, clear ``fs_close``. Errors taken before
  the core reset may be dropped. An error that the core takes after leaving
  its reset is never lost, whatever the order, overlap and length of the two
  resets and the ratio of the clocks, and even if the ring still sees both
  resets when the core leaves its own.
- At power-up every register starts in any state, and ``clk`` may be
  stopped or slow while both resets are low. The core's first two edges can
  then raise a request, and the synchronizers can hold stale levels, so a
  stale acknowledge can still be on its way when the core leaves its reset.
  Both resets must therefore stay low for two rounds of 4 ``clk`` edges
  followed by 4 ``ring_clk`` edges (counted in that order, each round after
  the one before). One round is not enough once a synchronizer takes a
  change at its third edge rather than its second: a stale acknowledge then
  retires the core's clear and, one handshake out of step, the first error.
  After two rounds a capture reads ``fs_close`` as 1 only after an error
  that the core took out of its reset, and no such error is lost.

The bound on errors taken after the core reset follows from the order of the
handshake. The core's first request after its reset is the clear, and an
error goes only in a later request, which the core raises after it has seen
the clear's acknowledge. The ring sees ``rst_n`` high by its third edge after
``rst_n`` rises, so it clears ``fs_close`` for the last time at that edge or
earlier. The clear arrives at that third edge at the soonest, and the error's
request cannot arrive before the clear's acknowledge has risen and fallen
again. A clear that arrives while the ring still sees both resets is
acknowledged as usual.

If ``ring_clk`` stops, the request waits and new errors merge into the pending
mark, so nothing is lost, and they arrive once the clock runs. If ``clk``
stops, an error already marked waits with it, and the ring side waits.

Release 2.0 held ``fs_acknowledge`` at 1 while the ring saw both resets and
for one edge more (register ``u_ring.fs_flush``). That hold could retire a
request that the ring never took: with ``clk`` at two edges per ``ring_clk``
cycle and a short overlap of the resets, or with ``clk`` slower than
``ring_clk`` during the power-up reset, an error taken after the core reset
was lost, and release 2.0 was specified for ``clk`` at least three times as
fast as ``ring_clk`` and running during the power-up reset. Release 2.1 drops
the hold and both conditions. The ECO leaves ``u_ring.fs_flush`` in place on
the ring's scan chain, where it drives nothing.

Scan
~~~~

Full scan uses eight chains on ``clk`` and one on ``ring_clk``
(``scan_in[8:0]``, ``scan_out[8:0]``), with ``scan_en`` and ``test_mode``.
The synchronizer flip-flops stay off the chains, and ``test_mode`` bypasses
the reset synchronizers. Scan flip-flops (SDFH, QN only) are swapped in after
the floorplan and stitched by placement, so the RTL ties ``scan_out`` low.
Clock gates are ICG cells behind a wrapper, with SE on ``scan_en``, so shift
clocks every flip-flop. In capture each gate follows its functional enable, so
a data register loads only when its valid bit or the stall allows it.

The chains are ordered by clock group before placement fixes the tree. The
flops behind one clock gate (or behind none) follow one another in a
serpentine over their own area, and the groups follow in the serpentine order
of their centres, so that a shift hop rarely crosses between two gated
branches of the tree. Such a hop carries the skew between the branches into a
hold check at the fast corner, and before this order was used 1,942 of the
4,012 hold buffers sat on scan hops across clock gates (runs r11 and r15).

Stall distribution
~~~~~~~~~~~~~~~~~~

The stall port register is replicated four times, each copy fed from the port
and placed beside the south-edge pin: one for each of the three regions and
one for the controller and the SRAM enables. Each copy drives the enables of
the clock gates of its region, not the flip-flops, so about 200 gates take the
fanout that 8,000 flip-flops would otherwise put on the path. From release 3.0
the data-path gates take the copy of their level through one AND with the
valid bit of their data, formed in the controller (section Power).

The registers that are clocked during a stall are the stall copies, the reset
and crossing synchronizers, the core side of the ring handshake, the core side
of the status crossing (``u_ctrl.fs_close``, ``fs_clear_pending``,
``fs_request``, ``fs_clear``), the capture registers of the delay stages (in
the cycle after a read) and the whole ring domain.

Vt
~~

LVT is used everywhere by default. SLVT is allowed only on paths that need it,
at most 28% of cells. Flip-flops and clock buffers stay LVT.

In release 3.0 synthesis maps 3,786 cells to SLVT (4,000 in release 2.2), and
the routed layout holds 4,359, 12.4% of the logic cells (8.7% in release 2.2).
The repair after the clock tree, which sizes all cells together, added 1,198
of them, where release 2.2's took 263 back. It started from 13 failing
endpoints against 2. Leakage stays 0.07 mW of the logic at the typical
corner, so no Vt recovery was run.

Release 4.0's layout holds 8,772 SLVT cells, 24.7% of the logic cells (run
r35). Synthesis aims at 0.909 ns, so the repair after placement buys most of
the 109 ps of the faster grade with SLVT: 5,262 cells of the synthesized
netlist end with another size or Vt. Flip-flops, clock gates and clock
buffers stay LVT.

Floorplan and clocking
----------------------

The outline is a 1.6:1 rectangle with its north-east quarter removed for the
level-1 soft decoder. At 48,000 cells (about 5,800 um2 with scan flip-flops)
and four SRAMs (4 x 16.72 x 42.0 = 2,809 um2), 53% utilization gives an L of
about 16,200 um2, so the rectangle is about 186 x 116 um. Utilization counts
standard cells, taps and SRAMs over the L-shaped core. The outline is fixed at
RTL freeze from the synthesized area.

The first synthesis of the whole RTL gave 31,623 cells at 8 lanes, well short
of the planned 48,000, so ``LANES`` stays at 8, the largest count that the
stage-2 word allows and the nearest to the plan. The synthesized netlist with
scan flip-flops and taps then sized the outline by script (flow/config.tcl) at
53% on the L.

.. list-table:: Outline, fixed at RTL freeze
   :header-rows: 1

   * - figure
     - value
   * - die (bounding rectangle)
     - 182.952 x 114.480 um (1.598:1), 20,944.3 um2
   * - notch (north-east quarter)
     - from (91.476, 57.240) to the upper right corner, 5,236.1 um2
   * - die area of the L
     - 15,708.3 um2
   * - core area of the L
     - 15,070.5 um2, inside a 1.08 um margin
   * - utilization at the floorplan
     - 52.98% (run r05); 53.00% in release 2.0, see below

Utilization counts standard cells (flip-flops at the size of their scan twin
at the floorplan), taps and SRAMs over the L-shaped core. Spare cells, decap
cells and fill are left out, and the figures with spares are given beside it
(``make check-floorplan`` and ``make check-final``).

.. list-table:: Utilization of release 2.0 (runs r22 and r23)
   :header-rows: 1

   * - stage
     - without spares
     - with spares
   * - floorplan
     - 53.00%
     - 53.32%
   * - placement
     - 53.99%
     - 54.32%
   * - routed, after clock tree, repair and hold buffers
     - 55.51%
     - 55.84%

Regions
~~~~~~~

The L is three quarters of the die's bounding box, split at the notch corner
(91.476, 57.240): north-west, south-west and south-east, each with about
5,000 um2 of core. The data flow fixes the ports (samples on the west edge,
level-1 LLRs and decisions on the notch edges, levels 2 and 3 on the east
edge, ring and stall on the south edge) and the places of the SRAM pairs.
The stage-1 pair stands in the south-east corner of the north-west quarter,
15 um off the notch; its east SRAM faces the notch and its west SRAM faces
the level-1 lanes. The stage-2 pair stands on the south edge in the middle of
the south-east quarter, with the level-2 lanes on both sides.

.. list-table:: Region table, cells and macros at placement by cell centre (layout of record, runs r22 and r23)
   :header-rows: 1

   * - region
     - holds
     - area
     - share of its core
   * - north-west
     - sample port registers, level-1 lanes and builder, level-1 outputs on
       the notch, stage-1 pair and its logic
     - 2,884 um2 (level 1 1,173, stage 1 141, pair 1,405)
     - 57.5% of 5,016 um2
   * - south-west
     - level-3 lanes and builder, bias unit and queues, controller and stall
       copies, ring and crossings, the west strip of level 1 and the west
       edge of level 2
     - 2,329 um2 (level 3 995, bias 429, level 2 324, level 1 262, ring
       114, controller 84)
     - 45.9% of 5,076 um2
   * - south-east
     - level-2 lanes and builder, decision-1 registers at the inner corner,
       stage-2 pair and its logic, level-2 and level-3 output registers
     - 2,973 um2 (level 2 1,265, stage 2 194, pair 1,405)
     - 59.7% of 4,979 um2

The table adds up to 8,186 um2 at placement. After the clock tree, repair and
hold buffers the quarters hold 58.8%, 47.7% and 61.1% of their core
(``make unit-picture``). The placed design holds each level's registers to its
region: level 1 at least 75% in the north-west, level 2 at least 70% in the
south-east, level 3 at least 90% in the south-west. The floorplan check fails
below these shares (measured 79.2%, 74.8% and 100% in r23).

The plan before release 2.0 put level 3 with the stage-2 pair and level 2's
outputs in the south-east. With level 2 there too, that quarter would have
held about 4,230 um2, 84% of its core, while the west leg stayed near half
that density, and the placer, which had no region to keep to, put level 3 in
the south-west. We tried three arrangements with fences for the lanes of each
level (a fence holds the level's registers and the gates of their input
cones, and serves global placement only) against the unfenced placement, all
to placement and one of them to detailed routing (run r21):

.. list-table:: Arrangements tried (run r21, ``make region-trials``)
   :header-rows: 1

   * - arrangement
     - wire at placement
     - first-pass overflow
     - worst setup at placement
   * - unfenced: level 2 south-east, level 3 south-west (layout of record)
     - 244,700 um
     - 3,930 tracks
     - +44.3 ps
   * - data flow: level 2 south-west; level 3 and the stage-2 pair, moved to
       the inner corner, south-east
     - 259,400 um
     - 2,067 tracks
     - +43.7 ps
   * - level 3 south-west beside the stage-2 pair, moved there
     - 257,459 um
     - 3,354 tracks
     - +43.7 ps
   * - the unfenced arrangement held by fences
     - 273,784 um
     - 1,068 tracks
     - +26.3 ps

Every fenced arrangement placed 5 to 12% longer, at the same setup slack or
less. Routed, the data-flow
arrangement came out 8% longer than the unfenced one, with 3.5 ps less setup
and 2.5 ps less hold slack (trial layouts of r21 before spares and decaps, by
the layout tool's own timing). The first-pass overflow of the unfenced
placement is the highest, but its global route ends with 1 overflowing track
and detailed routing with none. The table above is therefore drawn from the
unfenced placement, and the flow sets no fence. Level 3 then stands about
90 um from the stage-2 pair that feeds it and from its east pins; the
pipeline carries that distance, and the bench measures 5 cycles from a
level-2 decision to its level-3 LLR against the 7 allowed.

The fourth stall copy serves the controller's pointers and the SRAM enables,
as section Stall states, and all four stand beside the stall pin.

Spare cells
~~~~~~~~~~~

Spare cells let a later change be made in metal only. They are placed at the
floorplan stage in clusters, one at the middle of each cell of a grid over
each leg of the L whose cells are at most 30 um on a side: 4 by 4 over the
west leg (22.33 x 28.08 um) and 4 by 2 over the south-east leg
(22.87 x 27.54 um). Where that middle falls on an SRAM pair or its hold bands,
the cluster stands at the nearest side of the pair in the core. A point of the
core is then within half a diagonal of a cluster, 18 um in a straight line and
25 um along the routes. The floorplan check holds every register to 20 um in
a straight line from the middle of a cluster (17.75 um in r23).

.. list-table:: Spare cluster
   :header-rows: 1

   * - cells
     - for
   * - 2 INVx2, 1 BUFx4
     - inversions, a buffer on a long new net
   * - 2 NAND2x1, 2 NOR2x1
     - any two-level function of a few inputs
   * - 1 AOI22x1, 1 OAI22x1
     - a sum of products in one stage
   * - 1 AO22x1, 1 XOR2x1
     - a multiplexer (with an inverter on the select), a compare
   * - 2 SDFHx1
     - new registers, scan flops of the core's own kind
   * - 3 TIELOx1
     - the cluster's ties, at most 12 inputs each

24 clusters hold 312 spare cells and 72 ties, 48.6 um2 in all, every one LVT.
Every input, the flops' clock, data, scan enable and scan input included, is
tied low by the cluster's own ties, and outputs are left open. The spares are
fixed, kept from repair, named ``spare_*`` and left off the scan chains. They
are in the netlist that sign-off reads and in the hand-off netlist. Size and
utilization targets are judged without them, and the SLVT share counts logic
cells only. The spare flops are the only registers without a clock, which the
layout's constraint check allows by name.

A new register is made from a spare SDFHx1 by moving its clock from the tie to
a leaf net of the clock gate that serves its neighbours (or to an ungated
leaf, with the stall and enable held by the cluster's AOI22 in front of D). It
has QN only, so a NAND2 or an inverter of the cluster gives Q. Because the
block has full scan, it joins the nearest chain in metal: its SE goes to that
chain's enable, its SI to the scan input of the flop that it is put in front
of, and its QN to that flop's SI. The chain is one longer and inverts once
more, which the scan shift check follows from the chain report, and that check
is run again on the changed netlist. A synchronizer's first stage never joins
a chain.

Release 2.1 used one spare. Its change (section Status crossing) makes the
ring's acknowledge take the synchronized request alone, and the synchronizer's
second stage gives that request inverted, on QN. One inverter between that QN
and the acknowledge's D is all that the change needs: no register, so no chain
or clock changes. The ECO picks the free inverter nearest to the two flops.

.. list-table:: Release 2.1 on the spares
   :header-rows: 1

   * - function
     - spare
     - joins
     - distance
   * - the request, true, into the acknowledge
     - ``spare_05_INVx2_0`` (cluster 5, at 31.86, 43.34 um)
     - A to ``u_ring.u_fs_close_sync.stage2``/QN, Y to
       ``u_ring.fs_acknowledge``/D
     - 13.0 um and 15.2 um

Clusters 5 and 4 are in reach, 15.7 and 16.8 um from the acknowledge, with two
inverters each, and 311 spares stay free. The gates of release 2.0's hold
(an AND3 and its inverter) and the flop ``u_ring.fs_flush`` stay in place and
drive nothing. Rewiring that AND3 would have needed no spare, but it would
change an existing gate, where the spare leaves every gate of release 2.0 as
it was and moves only the acknowledge's D.

Release 2.2 used four spares, all from cluster 4 (at 33.4, 15.1 um), about 15
um south of the handshake's flip-flops. Its change (section Ring crossing)
takes both resets off the handshake. The ring's request keeps release 2.1's
gate, whose output the ring reset forces low, and a spare AND-OR adds the term
that holds a raised request through the ring reset until its acknowledge is
seen: D = old | (request & ~acknowledge_seen & ring_reset), with a NAND2 and an
inverter for the last two factors. The core's acknowledge takes the
synchronized request alone from a spare inverter, as release 2.1's status
acknowledge did, and release 2.1's NOR2 stays in place for the copy, which
keeps its core reset. No register is added, so no chain or clock changes.

.. list-table:: Release 2.2 on the spares
   :header-rows: 1

   * - function
     - spare
     - joins
     - farthest pin
   * - not (acknowledge low seen and ring reset)
     - ``spare_04_NAND2x1_0``
     - A to ``u_handshake.u_acknowledge_sync.stage2``/QN, B to the true ring
       reset
     - 14.5 um
   * - its inverse
     - ``spare_04_INVx2_0``
     - to the AND-OR's B1
     - 3.3 um
   * - the request's next value
     - ``spare_04_AO22x1_0``
     - A1 and A2 to release 2.1's next value (after its hold buffer), B2 to
       the true request, Y to ``u_handshake.request``/D
     - 17.5 um
   * - the request, true, into the acknowledge
     - ``spare_04_INVx2_1``
     - A to ``u_handshake.u_request_sync.stage2``/QN, Y to
       ``u_handshake.acknowledge``/D
     - 16.0 um

307 spares stay free. Twelve nets are routed again on M2 and M3 with their
vias (run r27).

Decoupling
~~~~~~~~~~

Decap cells go in after the clock tree and the repairs of the global-route
stage and before detailed routing, so that the router sees their metal. The
layout tool places them where its drop analysis of VDD finds the largest
drop. That analysis is fed over the whole top layer, so that the drop follows
the local current and not the distance to a bump, which puts the decaps beside
the clock buffers, registers and lanes. None stays in the bands kept for the
SRAMs' hold buffers.

We measured the capacitance between the rails of each decap cell and of the
most used logic cells in ngspice, from the kit's extracted netlists with the
TT models at 0.7 V and 1.1 GHz, with every input at a rail
(``make decap-capacitance``): DECAPx1 0.566 fF, DECAPx2 1.146, DECAPx4 2.215,
DECAPx6 3.284 and DECAPx10 5.420 fF (16.9 fF/um2).

The need follows from the charge that one cycle draws. Sign-off's workload
power at the typical corner gives the logic 24.96 mW of dynamic power, which is
Q = P / (V f) = 32.4 pC a cycle at 0.7 V and 1.1 GHz, and the SRAMs an
estimated 28.6 pC more. We allow a droop of 5% of VDD (35 mV) within one
cycle, beside the 3% of static drop that the requirements allow, so that the
two stay inside the 10% by which the slow corner's 0.63 V lies under the
supply. If the capacitance on the die alone supplied a cycle's charge, the
logic would need C = Q / dV = 926 pF.

The cells decouple the supply with every node that holds still in a cycle.
Sign-off's switching power (9.25 mW) charges 34.3 pF a cycle, which against
108.6 pF of net capacitance (wire and input pins) is a mean activity of 0.32,
so 68% of the cells' and wires' capacitance is idle in a cycle: 67.5 pF. The
decap cells placed hold 48.6 pF (15,874 cells, 3,052 um2). With them the die
holds 116 pF, which keeps the droop within 35 mV for 12.5% of a cycle's logic
charge, so the grid and the bumps must deliver the rest within the cycle.
Filling every free site would give 94 pF of decap and 17.5%, so no fill of the
free area meets the one-cycle budget. We therefore stop at about half of the
free area and keep the rest for the buffers of later changes and for fill.
The figures are those of the layout of record (``make decap-budget``, run
r23).

The speed grade changes the charge a cycle little and the charge a
nanosecond by the clock (``make decap-budget`` on both sign-off runs of run
r35). On release 4.0's layout the logic draws 26.49 pC a cycle at 1.1 GHz and
28.07 pC at 1.25 GHz (29.1 and 35.1 pC/ns), and its 15,895 decap cells
(47.8 pF) with the idle capacitance of the cells and wires hold 35 mV for
16.3% and 15.1% of a cycle's logic charge. The densest fill of the free area
would reach 22.3% and 20.8%, so the grade needs no other decap target, and
the conclusion below stands at both grades.

Release 5.0 switches less charge a cycle, and we derived the decap again from
its sign-off runs at line rate (``make records``, run r37): the logic draws
23.60 pC a cycle at 1.25 GHz, and its 14,143 decap cells (47.27 pF, the same
50 pF target in more free area) with the idle capacitance of the cells and
wires hold 35 mV for 14.1% of that charge. The densest fill of the free area
would reach 25.5%, so the target stays.

Sign-off checks the static drop only, so the dynamic droop rests on this
derivation, and the derivation shows that on-die capacitance does not bound
it. The droop within a cycle depends on the impedance of the grid, the bumps
and the package at the clock frequency, which nothing here analyses, and it
stays open.

.. figure:: ../runs/floorplan-units.png
   :width: 600

   Placement of the layout of record coloured by unit, with spares, decaps,
   the SRAMs and the pins by interface; the spares in use are boxed
   (``make unit-picture`` on release 2.2's layout, run r27).

- The notch stays empty on every layer, with no cells, wires, straps or pins.
  The hand-off LEF gives the bounding box as its size and puts the L, not the
  notch, under obstructions. The kit's technology LEF has no overlap layer, so
  placers still take the slice as its bounding box (see the integration
  notes, sections Outline and Notch).
- The SRAM pins are all on one long edge, which faces the logic that uses
  them, with a halo for hold buffers.
- Power uses M1 rails, intermediate straps and a mesh on M8 and M9, which
  carry nothing else. Signals route up to M7. Each SRAM is taken as 2.5 mW,
  and the static IR drop stays within 3% per rail.
- The clock pin sits on the south edge near the middle, and its trunk runs to
  the inner corner, near the centroid of the L, where the root buffer stands.
  The SRAM clocks are tapped from the upper, ungated nets of the tree so that
  they arrive ahead of the registers, as derived below.

The SRAM clocks lead the mean arrival at the registers by 80 ps at the slow
corner, within 12 ps either way at the clock tree stage. The budgets of
run r11, whose SRAM clocks arrived with the registers, give the reason:

.. list-table:: SRAM budgets with the SRAM clock at the register mean (r11 sign-off)
   :header-rows: 1

   * - path
     - worst slack
     - a lead L of the SRAM clock changes it by
   * - write, register to SRAM input, setup at SS
     - +491.6 ps
     - -L
   * - read, SRAM output to capture register, setup at SS
     - +582.9 ps
     - +L
   * - read, SRAM output to capture register, hold at FF
     - +154.9 ps
     - -L
   * - write, register to SRAM input, hold at FF, before hold repair
     - -26.2 ps (187 inputs below zero)
     - +L

The SRAM's 50 ps hold time is what binds. To clear the worst input with the
15 ps that hold repair keeps in hand, the lead must be at least 41 ps at the
fast corner, where the tree's insertion is 0.59 times that at the slow corner,
so at least 70 ps at the slow corner. The read-data hold caps the lead at
about 140 ps at the fast corner and the write setup at about 480 ps at the
slow corner. We aim at 80 ps, near the low end, because each tap is a buffer on
one of the tree's first two levels, and a larger lead would need a tap ahead of
the root. The clock tree stage picks each tap's net, buffer size and place by
trial (flow/cts.tcl), and the clock report gives the routed arrivals of all
four SRAMs at SS, TT and FF.

The supplies come from the chip's micro-bumps, which stand on a 40 um array
over the whole die with VDD and VSS alternating in a checkerboard. The slice's
signals all leave at its edges to the neighbouring blocks, so every bump over
it is a supply bump. Each bump lands on a 20 um pad that touches the M9 straps
of its own rail beneath it, which at the strap pitch of 10.8 um are two
straps, and the static drop is taken with three feed points along each of
them. With the first bump at (11.5, 12.0) um, the L holds six bumps of each
rail, one for every 2,500 um2 of core.

Power
-----

Power is sign-off's figure for the workload: the bench's ``workload500`` run
on the final netlist, activity counted from 20 ns to the bench's
``workload_end_ns``, func mode at the typical corner with extracted
parasitics, and each SRAM at its Liberty view's power plus the 2.5 mW of the
sign-off limits. In this run the bench drives 4,000 transfers without gaps and
then stops while the delay stages drain, so each level's output valid is high
in 73.7% of the window, and the bench drives random samples while
``smp_valid`` is low. ``make power-budget`` (scripts/power_budget.py) splits a
sign-off run's figure by cell group, unit, clock-tree level, clock gate,
register and long net.

Budget of release 2.2
~~~~~~~~~~~~~~~~~~~~~

Release 2.2 signs off at 47.57 mW a slice, 3.04 W for the chip's 64 slices
(run r28). The SRAMs take 22.54 mW of it (12.54 from their views and 10.00
added) and the logic 25.03 mW, of which leakage is 0.07 mW.

.. list-table:: Release 2.2, logic by group (mW, release 2.2's sign-off run)
   :header-rows: 1

   * - group
     - cells
     - dynamic
     - leakage
     - total
   * - flip-flops
     - 6,911
     - 11.69
     - 0.02
     - 11.71
   * - clock buffers
     - 423
     - 4.52
     - 0.00
     - 4.53
   * - clock gates
     - 129
     - 0.34
     - 0.00
     - 0.34
   * - combinational cells
     - 26,051
     - 8.05
     - 0.04
     - 8.10
   * - hold buffers
     - 1,436
     - 0.36
     - 0.00
     - 0.36
   * - logic
     -
     - 24.96
     - 0.07
     - 25.03

.. list-table:: Release 2.2, logic by unit (mW; combinational cells go to the unit whose registers they feed)
   :header-rows: 1

   * - unit
     - flip-flops
     - combinational and hold
     - clock tree serving it
     - total with its clock tree
   * - level-1 lanes
     - 3.30
     - 3.07
     - 1.10
     - 7.55
   * - level-2 lanes
     - 3.85
     - 2.55
     - 1.35
     - 7.84
   * - level-3 lanes
     - 1.70
     - 1.82
     - 0.58
     - 4.17
   * - port and transport registers
     - 1.66
     - 0.57
     - 0.68
     - 2.95
   * - delay stage 1 and stage 2 logic
     - 0.94
     - 0.41
     - 0.43
     - 1.80
   * - controller and stall copies
     - 0.20
     - 0.03
     - 0.19
     - 0.43
   * - bias unit and queues, ring and crossings
     - 0.05
     - 0.01
     - 0.12
     - 0.19

The lanes' totals include their clock gates (0.24 mW), and the clock tree's
power is split over the units by the clock pins it drives. Every leaf buffer
is a BUFx12 or BUFx12f and drives about 18 clock pins.

.. list-table:: Release 2.2, the ``clk`` tree by level from the port
   :header-rows: 1

   * - level
     - buffers
     - clock gates
     - wire capacitance (fF)
     - power (mW)
     - clock pins driven
   * - 1 (root)
     - 1
     - 0
     - 20
     - 0.02
     - 0
   * - 2
     - 5
     - 0
     - 60
     - 0.11
     - 2
   * - 3
     - 16
     - 0
     - 90
     - 0.28
     - 2
   * - 4
     - 9
     - 70
     - 140
     - 0.36
     - 0
   * - 5
     - 114
     - 55
     - 459
     - 1.35
     - 1,853
   * - 6
     - 269
     - 4
     - 709
     - 2.73
     - 4,851
   * - all
     - 414
     - 129
     - 1,484
     - 4.85
     - 6,708

The lanes' flip-flops are cut as the pipeline tables above give them: per
lane 184 bits at level 1 (product 14, metrics 132, minima 32, LLR 6), 228 at
level 2 (product 14, metrics 132, minima 64, candidates 12, LLR 6) and 99 at
level 3 (product and first bit 15, metrics 66, candidates 12, LLR 6). The
metric registers hold 2,640 of the lanes' 4,088 bits and take 5.53 of their
8.85 mW.

The longest signal nets are the bias broadcasts to the level-1 lanes (130 to
180 um), which switch only at frame starts. The level-3 lanes, in the
south-west, reach the stage-2 pair and the east pins over 923 nets with
12,599 um and 1.89 pF of wire, which switch 0.32 mW. That is the wire that
level 3's place costs, and it is too small to pay for a move that run r21's
fenced arrangements showed to place longer.

The generated budgets of both releases are in runs/power-budget-2.2.rst and
runs/power-budget-3.0.rst (``make power-budget``).

The budget shows where the clock power goes. Every unit gates its registers,
but every gate of the lanes, the port registers and the transport registers
had the registered stall alone as its enable, so in the workload these gates
were open in every cycle. In the 26.3% of the window in which a level carries
no valid sample, its lanes and transport registers were clocked and loaded
random data. The bias unit's and the queues' gates are open in 1% of the
cycles, and the delay stages' in 43%.

Target of release 3.0
~~~~~~~~~~~~~~~~~~~~~

Release 3.0 keeps the function, the cycle timing at the ports, the clock, the
limits and the abstract of release 2.2, and brings the workload's figure to
45.0 mW or less, which is the logic at 22.46 mW or less, 10.3% under release
2.2's. The SRAM terms stay as they are.

.. list-table:: Release 3.0 target by unit (mW)
   :header-rows: 1

   * - unit
     - release 2.2
     - target
     - measure
   * - lanes of the three levels
     - 19.56
     - 15.0
     - enables qualified by valid
   * - port and transport registers
     - 2.95
     - 2.4
     - enables qualified by valid
   * - delay stage logic, controller, bias unit, ring
     - 2.42
     - 2.4
     - none
   * - SRAM clock taps and the ``ring_clk`` tree
     - 0.09
     - 0.1
     - none
   * - logic
     - 25.03
     - 20.0 (at most 22.46)
     -

.. list-table:: Release 3.0 target by group (mW)
   :header-rows: 1

   * - group
     - release 2.2
     - target
   * - flip-flops
     - 11.71
     - 9.3
   * - clock buffers and gates
     - 4.86
     - 4.0
   * - combinational cells
     - 8.10
     - 6.3
   * - hold buffers
     - 0.36
     - 0.4
   * - logic
     - 25.03
     - 20.0

Measures
~~~~~~~~

Each measure was chosen from the budget with its expected gain and judged at
global route with the workload's activity (``make power-estimate``) before it
was kept. The records give each trial's figures.

- Data-path enables qualified by valid (kept). Each data register of the
  lanes, the port registers, the carry chain, the transport registers and the
  delay stages' output data loads only at a transfer that brings it valid
  data, by the valid bit that the controller already pipelines beside the
  data. Expected gain about a quarter of the lanes' and transport registers'
  flip-flop, combinational and leaf-clock power, 4 to 5 mW.
- Smaller leaf buffers in the clock tree (dropped). Every leaf buffer is a
  BUFx12 for about 18 clock pins, and BUFx4 leaves were expected to save
  0.5 to 1 mW of their internal power. The tree builder then made 991
  buffers for 418, in clusters of about 7 pins, with 594 more hold buffers,
  and the estimate at global route rose by 0.34 mW (run r31).
- A narrower pipeline cut was weighed and not tried. Merging a level-2 lane's
  132-bit metric register with its minima and moving a register to the 6-bit
  sample would save about 1,000 flip-flops, but the product-to-metric path is
  already the slice's worst setup path (+41.5 ps, in a level-3 lane), and the
  merged stage would add a 17-bit compare and select to it.
- Sizing and Vt: leakage is 0.07 mW of the logic at the typical corner, so
  Vt gains nothing, and the hold buffers take 0.36 mW.

Result of release 3.0
~~~~~~~~~~~~~~~~~~~~~

Release 3.0 signs off at 43.04 mW a slice, 2.75 W for 64 slices, with the
logic at 20.52 mW, 18.0% under release 2.2's (run r32). The SRAM terms read
22.52 mW, 0.03 mW under release 2.2's, because their Liberty view's power
follows the activity of their pins.

.. list-table:: Logic by group, release 2.2 (r28) and release 3.0 (r32), mW
   :header-rows: 1

   * - group
     - release 2.2
     - target
     - release 3.0
   * - flip-flops
     - 11.71
     - 9.3
     - 9.37
   * - clock buffers and gates
     - 4.86
     - 4.0
     - 3.95
   * - combinational cells
     - 8.10
     - 6.3
     - 6.88
   * - hold buffers
     - 0.36
     - 0.4
     - 0.32
   * - logic
     - 25.03
     - 20.0
     - 20.52

.. list-table:: Logic by unit with the clock tree serving it, release 2.2 (r28) and release 3.0 (r32), mW
   :header-rows: 1

   * - unit
     - release 2.2
     - release 3.0
   * - level-1 lanes
     - 7.56
     - 5.82
   * - level-2 lanes
     - 7.87
     - 6.40
   * - level-3 lanes
     - 4.18
     - 3.68
   * - port and transport registers
     - 2.95
     - 2.38
   * - delay stage 1 and stage 2 logic
     - 1.79
     - 1.60
   * - controller and stall copies
     - 0.44
     - 0.43
   * - bias unit and queues, ring and crossings
     - 0.20
     - 0.19

The lanes' gates are now open in 73.7% of the cycles, as their levels' valid
is. The flip-flops fell by 20%, the clock tree by 19% and the combinational
cells by 15%. The routed layout holds more SLVT cells than release 2.2's
(section Vt).

Power at line rate
~~~~~~~~~~~~~~~~~~

In the chip every slice carries data in almost every cycle: 57 slices carry
450.56 dimensions a cycle in 456 lanes at 1.25 GHz, a valid share of 98.8%,
and 64 slices 512 in 512 lanes at 1.1 GHz. The workload's figure leaves out
that load, so the power at line rate is measured too, with sign-off's power
check in a configuration that differs from the release's only in the power
window (``make line-rate-power``): a window of the same workload run in which
every level's output valid is high in every cycle. scripts/line_rate_window.py
finds it from RTL runs of the bench (signoff/line_rate_window.toml, 2,984
cycles from 1,283.053 to 3,995.509 ns at 0.909 ns and from 1,171.6 to
3,558.8 ns at 0.800 ns), and scripts/line_rate_check.py confirms from the
sign-off run's own activity that each valid is high in all 2,984 cycles. The
check fails on the release's window, whose valids are high in 73.7% of it
(``make line-rate-check-selftest``).

.. list-table:: Power a slice and for the chip, workload and line rate (runs r35, r32)
   :header-rows: 1

   * - layout and period
     - workload
     - line rate
     - logic at line rate
     - static drop at line rate, VDD and VSS
     - chip at line rate
   * - release 3.0, 0.909 ns
     - 43.04 mW
     - 48.68 mW
     - 26.14 mW
     - 2.05%, 1.71%
     - 3.12 W (64 slices)
   * - release 4.0, 0.909 ns
     - 43.02 mW
     - 48.64 mW
     - 26.10 mW
     - 2.02%, 1.71%
     - 3.11 W (64 slices)
   * - release 4.0, 0.800 ns
     - 50.22 mW
     - 58.10 mW
     - 32.52 mW
     - 2.41%, 2.05%
     - 3.31 W (57 slices)

At the workload the chip draws 2.75 W at 1.1 GHz (64 slices) and 2.86 W at
1.25 GHz (57 slices), within the 2.88 W from which the grade's goal of
50.5 mW was derived. At line rate it draws 3.11 and 3.31 W, so the 1.25 GHz
grade saves no chip power over the 1.1 GHz grade, and neither fits 2.88 W at
line rate. The goals of both configurations are workload figures, and the
chip's demapper budget at line rate is left to the chip.

Enables by valid
~~~~~~~~~~~~~~~~

Each enable is ``~stall_copy & v``, formed in the controller, where ``v`` is
the valid bit of the data at the register's input. Two stages that share a
gate keep it and open it on the OR of their valid bits, so a register holds
the right symbol whenever the stage after it has valid data, and no new paths
between gated branches appear. The stall still reaches every gate from its
copy in one cycle with no exception.

.. list-table:: Data registers and the valid bit that opens their gate
   :header-rows: 1

   * - registers
     - loaded from
     - opened by
   * - ``sample_port``
     - ``smp_data``
     - ``smp_valid`` (port)
   * - level-1 lane product
     - ``sample_port``
     - ``sample_valid``
   * - level-1 lane metrics
     - product
     - ``level1_valid[2]``
   * - level-1 lane minima and LLR
     - metrics, minima
     - ``level1_valid[3]`` or ``[4]``
   * - ``level1_repeat``, ``llr1_data``
     - lane LLR, ``level1_repeat``
     - ``level1_valid[5]``, ``[6]``
   * - delay stage output data and shared field
     - selected half
     - bit 0 of the half, its valid bit before the mask
   * - ``stage1_sample``, ``stage1_scale``
     - stage 1
     - ``stage1_returned[0]``
   * - ``carry_sample``, ``carry_scale`` (three hops)
     - ``stage1_sample``
     - ``level2_valid[0]``, ``[1]`` or ``[2]``
   * - level-2 priors copy
     - active level-2 set
     - ``level2_fs[1]``
   * - level-2 thresholds and second priors copy
     - scale in ``carry_scale[2]``, priors copy
     - ``level2_fs[3]``
   * - level-2 half bias differences
     - scale in ``carry_scale[2]``, second priors copy
     - ``level2_late_fs[4]``
   * - level-2 lane product
     - ``carry_sample[2]``, ``carry_scale[2]``
     - ``level2_valid[3]``
   * - level-2 lane comparisons, selected multiple, select bits
     - product, ``decision1_repeat``, thresholds
     - ``level2_late_valid[4]``
   * - level-2 lane LLR, ``llr2_data``
     - selected multiple and difference, lane LLR
     - ``level2_late_valid[5]``, ``[6]``
   * - ``transport_sample``, ``transport_level1_bits``, ``transport_scale``
     - stage 2
     - ``stage2_returned[0]``
   * - ``stage2_sample``, ``stage2_level1_bits``
     - transport registers
     - ``transport_valid``
   * - level-3 lane product, candidates, LLR
     - ``stage2_sample``, product, candidates
     - ``level3_valid[0]``, ``[1]``, ``[2]``
   * - ``level3_repeat``, ``level3_east``, ``llr3_data``
     - lane LLR, ``level3_repeat``, ``level3_east``
     - ``level3_valid[3]``, ``[4]``, ``[5]``

The valid indices count as the controller's pipelines do: level 1 from the
port register (the product is stage 2), level 2 from the copy of stage 1's
output (stage 0) and level 3 from the transport register. Stage 1's output
data is 56 bits (48 sample bits and the scale), stage 2's 56 bits with a
9-bit shared field (scale and new-set flag), which loads only with the half
that carries the frame start.

Left on the stall enable: the decision port and repeater registers (their
symbol's valid is known one transfer ahead, but they hold 24 bits and would
save 0.1 mW at most), the delay stages' write assembly, which writes a word
with its control bits every second cycle, the capture registers, which must
take every read, the scale port register, which loads at a taken frame start,
and every control register.

Line rate
~~~~~~~~~

A coherent DSP carries a symbol in every cycle, so from release 5.0 the power
of record is the line-rate figure: sign-off's power check over the window of
the workload run in which every level's output valid is high in every cycle
(signoff/line_rate_window.toml, written by scripts/line_rate_window.py), in
both configurations. The chip's demapper budget of 2.88 W gives 45.0 mW a
slice at 1.1 GHz (64 slices) and 50.5 mW at 1.25 GHz (57 slices). The SRAMs
take 22.5 and 25.6 mW of that, so the logic may draw 22.5 and 24.9 mW.
The workload figure over the old window is still measured, by a
configuration that differs from the release's only in the window
(``make workload-power``).

.. list-table:: Logic at line rate, release 4.0's layout (mW, runs r35 and power-budget-4.0-*-line)
   :header-rows: 1

   * - unit
     - flip-flops
     - at 0.909 ns
     - at 0.800 ns
     - target at 0.800 ns
   * - level-1 lanes
     - 1,472
     - 6.58
     - 8.56
     - 8.6
   * - level-2 lanes
     - 1,824
     - 7.11
     - 9.30
     - 2.5
   * - level-3 lanes
     - 792
     - 4.27
     - 5.37
     - 2.0
   * - clock tree (``clk``)
     -
     - 4.08
     - 4.64
     - 3.8
   * - port and transport registers
     - 720
     - 2.30
     - 2.66
     - 2.6
   * - delay stages, controller, bias unit, ring
     - 2,102
     - 1.74
     - 1.98
     - 2.1
   * - logic
     - 6,910
     - 26.10
     - 32.51
     - 21.6 (limit 24.9)

Flip-flops and the clock tree take 57% of the logic, and a lane flip-flop
costs about 2.7 uW at 1.25 GHz plus 0.7 uW of tree. The lanes' metric
registers alone are 2,376 of the 6,910 flip-flops, and levels 2 and 3 form
both decision hypotheses, so half of their metrics are thrown away in every
cycle.

.. list-table:: Measures weighed (estimates from the budget at 0.800 ns, before layout; each flip-flop counted once)
   :header-rows: 1

   * - measure
     - flip-flops
     - estimated gain
     - timing at 0.800 ns
     - latency
     - decision
   * - level 3 from bias differences (section Levels 2 and 3): both
       candidates are one adder from the product, no metrics
     - -528 in the lanes (99 to 33 a lane)
     - -3.6 mW, with three quarters of the lanes' adders
     - removes the product-to-metric path (+13.5 ps, the worst class);
       new path product to candidate about 550 ps
     - none
     - kept
   * - level 2 on the returned bit, with pair thresholds: the decision
       picks the pairs, two comparisons pick the points
     - -1,504 in the lanes (228 to 40 a lane)
     - -7.8 mW
     - removes the level-2 metric and minimum paths (+18.3 ps); new paths
       about 450 and 650 ps; the decision repeater now drives the
       threshold select, about 250 ps
     - none, the lane starts at the third sample hop
     - kept
   * - level 2 on the returned bit, with four metrics and two minima
     - -864 in the lanes
     - -4.8 mW
     - a decision-controlled negation in the metric adder
     - none
     - dropped for the thresholds, which save 3 mW more
   * - level 1 with a cut inside the minimum trees (pair minima by
       threshold, four sums instead of eight metrics)
     - -528
     - -1.8 mW
     - a 2:1 mux on the product-to-metric path (+15 ps now), or a cycle
     - 0 or +1 (7 to 8)
     - dropped, the budget is met without it
   * - metric widths bounded by the saturated LLR
     - -528 at level 1
     - -1.8 mW
     - metrics relative to the quadratic term of the sliced point fit
       9 bits (none is below it, the least is at most 510 above it, and
       any value clamped at 999 above it changes no LLR), but the reference
       costs a third adder in the metric stage
     - none
     - dropped; levels 2 and 3 no longer register metrics
   * - transport: level-2 repeater removed (the lane's LLR reaches the east
       output register in one transfer), level-3 decision repeater removed,
       a second level-3 repeater added
     - -8
     - none
     - lane to east edge in one transfer, about 150 um
     - none
     - kept
   * - builders: level-2 thresholds (52), half differences (120) and two
       priors copies (128) for 96 half biases; level 3 60 for 96
     - +168, each loaded once a frame
     - none
     - none, the tables are static within a frame
     - none
     - kept, with the lane measures
   * - clock tree and flip-flop sizes at line rate
     - none
     - the tree follows the flip-flops (about 0.7 uW each); leaves at
       45 ps and scan flip-flops up to x2, as release 4.0
     - none
     - none
     - kept as release 4.0's settings, judged at global route

The two lane measures come to -11.4 mW and 1,864 fewer flip-flops clocked in
every cycle, so the logic should draw about 21.1 mW at 0.800 ns and 17.6 mW
at 0.909 ns. The unit targets in the table above (21.6 mW) leave 0.5 mW for
the estimate's error.

Each measure is judged at global route with the power estimate at line rate,
by the difference of two estimates at the same stage, and detailed routing
starts only when 0.800 ns is nearly met there.

Result of release 5.0
~~~~~~~~~~~~~~~~~~~~~

Both lane measures went in as planned, and the layout of record signs off at
both periods over the line-rate window (run r37):

.. list-table:: Release 5.0 at line rate against release 4.0 (runs r35, r37)
   :header-rows: 1

   * - figure
     - 4.0 at 0.800 ns
     - 5.0 at 0.800 ns
     - 4.0 at 0.909 ns
     - 5.0 at 0.909 ns
   * - sign-off power (goal 50.5 and 45.0 mW)
     - 58.10 mW
     - 46.30 mW
     - 48.64 mW
     - 39.55 mW
   * - logic (limit 24.9 and 22.5 mW)
     - 32.51 mW
     - 20.71 mW
     - 26.10 mW
     - 17.01 mW
   * - level-1, level-2 and level-3 lanes
     - 8.56, 9.30, 5.37 mW
     - 8.30, 2.90, 1.96 mW
     - 6.58, 7.11, 4.27 mW
     - 6.39, 2.37, 1.63 mW
   * - clock tree
     - 4.64 mW
     - 3.09 mW
     - 4.08 mW
     - 2.72 mW
   * - flip-flops
     - 6,910
     - 5,030
     - the same layout
     - the same layout
   * - chip at line rate
     - 3.31 W (57 slices)
     - 2.64 W (57 slices)
     - 3.11 W (64 slices)
     - 2.53 W (64 slices)

The lanes' measures took 11.8 mW at 0.800 ns against the 11.4 mW estimated,
and every unit but level 1 and the transport registers fell under its target.
Setup is +12.6 ps at 0.800 ns (level-1 metrics to minima and level-2 select
bits to LLR) and +121.6 ps at 0.909 ns, and hold +9.9 ps. The decision's
path from its repeater to the threshold select has +86.6 ps at 0.800 ns.

Speed grade
-----------

Release 4.0 adds a 1.25 GHz speed grade of release 3.0's function. The chip
demaps 563.2 G real dimensions a second (140.8 GBd, two polarizations, two
real dimensions each), which at 1.25 GHz is 450.56 dimensions a cycle, so the
chip needs 57 slices of 8 lanes where the 1.1 GHz grade needs 64. The grade
keeps everything but the period of ``clk`` in ``func``: the slow corner (SS,
0.63 V, 100 C), 27 ps of setup and 8 ps of hold uncertainty, 5% OCV, the port
delays in ps, ``ring_clk`` at 10 ns, scan shift at 10 ns, the stall rule, the
SLVT cap, the layers, the IR limit, the outline and the pins. Its limits take
each SRAM as 2.85 mW (the 2.5 mW estimate scaled to 1.25 GHz) and hold the
workload's power to 50.5 mW, the chip's demapper budget of 2.88 W (64 slices
at 45.0 mW) over 57 slices.

One routed layout serves both grades. It is built for 0.800 ns and signed
off twice: by signoff/mld_slice_1250.toml against the grade's limits, and by
signoff/mld_slice.toml against the specification's limits at 0.909 ns, where
release 3.0's goal of 45.0 mW still applies. Both include
signoff/mld_slice_common.toml, which holds the frozen abstract, the bench runs,
the macro's model, scan and the crossings, so the two cannot differ there. The
constraints are one set for each mode, and constraints/mld_slice.sdc sets the
functional period of ``clk`` in one place for each grade: 800 ps for grade
1250 and 909 ps for grade 1100. mld_slice_1250_func.sdc and mld_slice_func.sdc
only name the mode and the grade. The crossings' bound of one core period
follows the grade, and shift mode is the same at both. The bench of record
runs unchanged at both periods, since sign-off passes each clock's period to
every run.

Latency in cycles stays within the specification's (level 1 at most 8,
decision to LLR at most 7), so level 1 could take one more cycle and levels 2
and 3 two more. Release 4.0 keeps release 3.0's 7, 5 and 5, because no class
of path below calls for a pipeline cut, and the RTL is release 3.0's.

Budget of release 3.0 at 0.800 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's routed layout was timed at 0.800 ns with sign-off's parasitics
at SS (run r34, ``make grade-budget-3.0``), and at 0.909 ns, where the same
script reads sign-off's +39.6 ps. Every endpoint is classed by its start and
end (scripts/grade_budget.tcl). 658 of 14,373 endpoints fail, all in the
lanes or on their way in, by 54 to 69 ps at each class's worst.

.. list-table:: Release 3.0 timed at 0.800 ns, setup at SS by class of endpoint (run r34)
   :header-rows: 1

   * - class
     - endpoints
     - failing at 0.800 ns
     - worst at 0.800 ns
     - worst at 0.909 ns
   * - level-1 lane arithmetic
     - 2,376
     - 350
     - -56.3 ps
     - +52.7 ps
   * - level-2 lane arithmetic
     - 2,825
     - 81
     - -55.9 ps
     - +53.1 ps
   * - level-3 lane arithmetic
     - 1,393
     - 99
     - -69.4 ps
     - +39.6 ps
   * - into level-1 lanes
     - 119
     - 17
     - -61.8 ps
     - +47.2 ps
   * - into level-2 lanes
     - 120
     - 18
     - -60.9 ps
     - +48.1 ps
   * - into level-3 lanes
     - 143
     - 20
     - -60.3 ps
     - +48.7 ps
   * - bias table broadcast
     - 1,144
     - 73
     - -54.1 ps
     - +54.9 ps
   * - controller, bias unit and ring
     - 2,349
     - 0
     - +5.2 ps
     - +114.2 ps
   * - level 2 and 3 to the east pins
     - 292
     - 0
     - +37.4 ps
     - +146.4 ps
   * - clock-gate enables
     - 21
     - 0
     - +66.6 ps
     - +175.6 ps
   * - delay stage logic
     - 1,364
     - 0
     - +121.0 ps
     - +230.0 ps
   * - stall, port to copies
     - 4
     - 0
     - +161.7 ps
     - +270.7 ps
   * - stall, copies to enables
     - 118
     - 0
     - +295.0 ps
     - +404.0 ps
   * - level 1 to the notch pins
     - 146
     - 0
     - +300.6 ps
     - +409.6 ps
   * - level-1 decision return
     - 49
     - 0
     - +458.0 ps
     - +567.0 ps
   * - out of level-1 lanes
     - 55
     - 0
     - +523.3 ps
     - +632.3 ps
   * - out of level-2 lanes
     - 57
     - 0
     - +560.3 ps
     - +669.3 ps
   * - out of level-3 lanes
     - 54
     - 0
     - +569.1 ps
     - +678.1 ps
   * - SRAM write
     - 279
     - 0
     - +374.5 ps
     - +483.5 ps
   * - SRAM read
     - 486
     - 0
     - +562.5 ps
     - +671.5 ps
   * - transport to level 3
     - 193
     - 0
     - +599.7 ps
     - +708.7 ps
   * - input ports
     - 86
     - 0
     - +73.4 ps
     - +182.4 ps
   * - other
     - 700
     - 0
     - +481.3 ps
     - +590.3 ps

The failing classes are each one cycle of lane arithmetic: the 8 x 6 product
from a port or stage register into the product register, the multiple of the
product and the bias into the metric registers, and the minima, candidates
and LLR. Their worst paths miss by 54 to 69 ps, and the 658 endpoints by
anything from under 0.1 ps to 69.4 ps. The bias builders keep +5.2 ps, the
east outputs +37.4 ps and everything else more. In shift mode the worst path
is the status crossing's data bit, whose bound of one core period follows the
grade's functional period in both modes, so it reads 109 ps less at either
grade than in release 3.0.

Plan by class
~~~~~~~~~~~~~

No class is more than 9% of the new period short, and release 3.0's synthesis
and repairs had sized the lane logic for 0.909 ns with 12.4% SLVT cells. The
plan by class was:

- Lane arithmetic, the paths into the lanes, the bias table broadcast and the
  bias builders: sizing and SLVT within the cap, by the layout's repairs at
  0.800 ns. Retiming within the present cycles (the multiple of the product
  folded into the bias subtraction as one sum of three terms) was held in
  reserve, and a pipeline cut behind it. A cut costs about 300 flip-flops a
  level. At level 1 it would take the sample-to-LLR latency from 7 to 8, the
  limit. At levels 2 and 3 the failing paths lie before the decision, so a
  cut there would cost a cycle of the delay stage's read-ahead, not of the
  decision-to-LLR latency. Neither was needed.
- SRAM reads and writes, the stall, the decision return, the transport, the
  ports and the clock-gate enables pass at 0.800 ns on release 3.0's layout
  by 37 ps or more, and the new layout keeps them with the same floorplan.
- Clock tree: the same structure, skew bound and 80 ps lead of the SRAM
  clocks. No useful skew is used.
- Power, which the budget of setup does not show: at 0.800 ns the SRAMs take
  25.55 mW of the 50.5 mW (their view's 14.15 mW, almost all of it the clock
  pin's 2.69 pJ a cycle, and 4 x 2.85 mW), which leaves 24.95 mW for the
  logic. Release 3.0's logic, 20.52 mW at 1.1 GHz, is 23.3 mW at 1.25 GHz by
  frequency alone, so the repairs for 0.800 ns may add at most about 1.6 mW.

Release 4.0
~~~~~~~~~~~

The first layout, with release 3.0's flow and synthesis aimed at 0.800 ns, met
timing at once (+27.1 ps) but drew 51.22 mW, 0.72 mW over the goal (run r35).
Its repairs had added 2.3 mW of logic on top of the frequency, in larger and
more cells, not in SLVT cells, which draw what LVT cells do. Five changes to
the flow, each judged at global route with the workload's power estimate,
brought it to 50.22 mW (run r35):

- Synthesis aims at 0.909 ns, and the placement's repair closes 0.800 ns with
  sizing and SLVT. Aimed at 0.800 ns, synthesis gave 2% more cell area, a
  floorplan utilization of 53.94% (outside the outline's 53.0 +/- 0.5%) and
  0.5 mW more logic.
- The repairs keep no setup margin, since routing gained 7 ps or more on
  every layout, and a hold margin of 10 ps at the tree, at global route and
  on the routed wires (15, 15 and 13 ps before).
- Scan flip-flops are taken up to x2 only. An x3 or x4 drew 1.6 times an
  x1's power in the workload.
- The tree's leaves aim at a slew of 45 ps (the builder's own pace was
  32 ps), which took 89 buffers out of the tree.

.. list-table:: Release 4.0 against release 3.0 (runs r32, r35)
   :header-rows: 1

   * - figure
     - release 3.0 at 0.909 ns
     - release 4.0 at 0.909 ns
     - release 4.0 at 0.800 ns
   * - worst setup, func/SS
     - +39.7 ps
     - +122.7 ps
     - +13.7 ps
   * - worst hold, func/FF
     - +13.9 ps
     - +9.3 ps
     - +9.3 ps
   * - worst setup, shift/SS
     - +760.4 ps
     - +653.0 ps
     - +653.0 ps
   * - workload power
     - 43.04 mW
     - 43.02 mW
     - 50.22 mW
   * - logic power
     - 20.52 mW
     - 20.51 mW
     - 24.67 mW
   * - static IR drop, VDD and VSS
     - 1.85%, 1.61%
     - 1.83%, 1.61%
     - 2.10%, 1.85%
   * - SLVT share of logic cells
     - 12.4%
     - 24.7%
     - 24.7%
   * - utilization at the floorplan, placed
     - 53.00%, 55.47% routed
     - 53.00%, 55.70%
     - 53.00%, 55.70%
   * - clock buffers and gates
     - 563
     - 476
     - 476

The class budget of the new layout at 0.800 ns, timed as in run r34 on
sign-off's parasitics (``make grade-budget``), has no failing endpoint. The
level-3 lanes' product to metric path is still the worst, at +13.5 ps, then
level 1's minima (+15.4 ps), level 2's candidates (+18.3 ps), the bias table
broadcast (+24.9 ps), the paths into the lanes (+31.5 to +35.1 ps) and the
bias builders (+44.2 ps). At 0.909 ns the worst path has +122.5 ps.

.. list-table:: Known risks at 0.800 ns
   :header-rows: 1

   * - risk
     - release 3.0 (r34)
     - budget
     - release 4.0 (r35)
   * - registered stall, port to its four copies
     - +161.7 ps
     - +50 ps at SS, hold met at SS and FF
     - +156.3 ps; hold +49.2 ps (SS), +16.1 ps (FF)
   * - registered stall, copies to every enable across both legs
     - +295.0 ps
     - +100 ps at SS
     - +225.0 ps; hold +23.9 ps (FF)
   * - broadcast bias table into the lanes' metric registers
     - -54.1 ps
     - met
     - +24.9 ps
   * - level-1 decision return across the notch to the level-2 lanes
     - +458.0 ps
     - +200 ps, after its 320 ps input budget
     - +505.9 ps
   * - SRAM reads, 218 ps of access plus wire
     - +562.5 ps
     - +300 ps, with the SRAM clocks' lead kept
     - +562.1 ps; writes +320.1 ps; leads 77 to 101 ps at SS
   * - SLVT share
     - 12.4% (r32)
     - at most 28%, flip-flops and clock buffers LVT
     - 24.7%, no flip-flop or clock buffer


The same layout draws 20.51 mW of logic at 0.909 ns and 24.67 mW at 0.800 ns,
1.20 times, where the frequency gives 1.136. Sign-off's activity shows why:
the workload run toggles 8.4% more nets a cycle at 0.800 ns (the lanes 5%
more, ``llr1_data`` 13.5% more), because the ring's clock keeps its 10 ns, so
the bench's parameter set reaches the core at a later frame start (343
against 301) and the run demaps a different mix of frames. The output valids
are high in 73.0% of the window at 0.800 ns and 73.7% at 0.909 ns. The goal
is judged on that run as it stands.

Release 3.0's known risks keep their margins in release 4.0 at 0.800 ns. The
SLVT share doubles, because synthesis no longer sizes the lanes for the
period and the repair after placement buys the 109 ps with SLVT cells; it
stays under the cap with 3.3 points to spare.

Verification
------------

The reference model (tb/mld_model_pkg.sv) is a SystemVerilog package that
works symbol by symbol, with the parameter sets, the frame rules and the drops
above. The self-checking testbench drives random PAM-8 samples with noise,
plays the two decoders with fixed latencies and random decisions, and compares
every LLR with the model. From release 1.1 it also judges every status
capture: ``clamped`` and ``refused`` against the model, and ``fs_close``
against the two capture rules and the reset rules of section Status crossing.
The bench figures ``throughput_pct``, ``latency_l1_cycles``,
``latency_l2_cycles`` and ``latency_l3_cycles`` are printed only by stall-free
runs. In release 1.1 the two workload runs also print ``workload_end_ns``,
where the workload of release 1.0 ends, for the power window. From release
3.0 the bench of record is release 2.2's and is held unchanged: tb/ with
release 2.1's and release 2.2's patches (eco/tb.patch, eco/2.2/tb.patch),
applied by ``make bench`` to a copy, and sign-off's lock check compares all
three files.

The bench sees the ports alone, and an error lost at the ``clk`` edge that
raises a status request looks there the same as one merged into it, since
that request sets the ring's bit anyway. A formal proof over both clocks
(tests/formal/status_crossing.sv) follows one chosen error from its pending
mark to the arrival that sets the ring's bit. From release 2.1 it runs on the
patched RTL, and from release 3.0 on rtl/ (``make formal-status``), by property-directed reachability,
with free clocks that may stop or run at any rate, with resets in any order
and overlap, and with synchronizers whose first stage may take a change one
edge late, so that each shows a level at its second or third edge. It assumes
only the reset lengths of section Status crossing: each reset low for 4 edges
of its own clock, and at power-up both low for two rounds of 4 ``clk`` edges
and 4 ``ring_clk`` edges. It proves that the chosen error reaches the ring's
bit, that no request that carries it is retired before it arrives, and that
after the power-up reset the bit reads 1 only after an error that the core
took out of its reset. Covers reach an error at the very edge that raises a
request, and the chosen error's arrival after ``clk`` ran slower than
``ring_clk``, after ``clk`` stood still in the power-up reset and after a
short overlap of the resets. A second proof (tests/formal/ring_crossing.sv)
shows that after the power-up reset the core copies only a set that the ring
took. Four self-tests must fail (``make formal-status-selftest``): the
status property on a copy of the controller that clears such an error, on
release 2.0's ring, which shows the cases that release 2.0 lost, and with one
round of the power-up reset, and the copy property with one round. Release
2.0's own proof assumed both clocks running, at least
two ``clk`` edges in every ``ring_clk`` cycle, every overlap that the ring
sees 4 ``ring_clk`` cycles long, and synchronizers that always take two edges.

Release 2.1 adds two bench runs for those cases. ``short_overlap`` runs
``ring_clk`` at two ``clk`` edges a cycle and overlaps the resets briefly, in
both orders and at every ``clk`` offset, with errors in the first cycles after
the core reset; it also gives two core resets a few edges apart under a short
ring reset, with ``ring_clk`` held for two cycles. ``slow_start`` holds ``clk``
stopped through the power-up reset and then runs it slower than ``ring_clk``,
repeats that in later resets of both domains, and also releases and applies
the ring reset again while ``clk`` is held. At the ports release 2.0 loses an
error only in the last kind of case of each run: where ``clk`` and
``ring_clk`` both run, a request that the hold retired early is still sampled
once and sets the bit late. Both runs fail on release 2.0's RTL with four lost
errors each (release 2.1's ``make eco-on-2.0``) and pass from release 2.1 on, from the seeds in
the sign-off configuration and from random and all-ones start states.

Release 2.2's proof of the ring crossing (tests/formal/ring_crossing.sv, ``make
formal-status``) runs the handshake and the ring on free clocks that may stop,
with synchronizers that may resolve one edge late, each reset alone or both at
any time, every low period of a reset at least 4 edges of its own clock, and a
random start state. It proves that the ring never writes the shadow while the
core's request synchronizer or acknowledge is high, that every accepted set
reaches the core unless a core reset comes after it or the ring sees both
resets, that every update not taken outside the ring reset sets ``refused``,
that after the power-up reset the core copies only a set that the ring took,
and that the side that moves next in the handshake does so within 4 of its own
edges once the other has had its turn. Its self-tests must fail (``make
formal-status-selftest``): release 2.1's handshake (an update lost, a write
during a copy, and a write during a copy with the core reset alone after the
power-up reset, finding H4), a ring that takes an update while the acknowledge is still up,
one round of the power-up reset, and two handshakes that take a value from the
resets (section Ring crossing). The status crossing's proof passes on the
patched RTL as well.

Release 2.2 adds three bench runs. ``ring_reset_sweep`` and
``core_reset_sweep`` take an update, reset one domain alone at each
``ring_clk`` and ``clk`` edge of the transfer that follows, and take a second
update in the first ``ring_clk`` cycle after the reset, at ratios of ``clk``
to ``ring_clk`` of 1/4, 0.45, 1/2, 1, 2, 2.5, 3 and 11. ``clk_stop_sweep``
holds ``clk`` across a ring reset at each ``clk`` edge of the transfer and
starts it again at several points around the second update. After each case
the checker reads the ring back and runs a frame through the model for each
set the core could hold: the core must hold the newest set that the ring took,
and an update that was not taken must have set ``refused``. On release 2.1's
RTL ``ring_reset_sweep`` and ``clk_stop_sweep`` fail (release 2.2's ``make eco22-on-2.1``);
``core_reset_sweep`` passes there, because the copy that H4 describes takes a
whole set in a zero-delay simulation and is torn only in silicon, which the
data checker cannot see. All three and every earlier run pass on release 2.2's
RTL.

The ring crossing's simulation (tests/ring_sim, ``make ring-sim``) judges
the copy by its timing instead. It runs the handshake, the ring and the three
reset synchronizers on two free clocks whose ratio of ``clk`` to ``ring_clk``
is drawn from 1/4, 0.45, 1/2, 1, 2, 2.5, 3 and 11, detuned by up to 5% so that
the edges drift through every phase, with synchronizers whose first stage
takes a change one edge late at random, and 2,000 clock settings a run. After
the two-round power-up reset, resets of the core alone, of the ring alone or of
both at random come at random points of transfers, each 4 to 8 edges of its
own clock long, with the other domain's clock held still in a quarter of them,
while the ring takes updates at random. A copy less than one ``clk`` period
after a write of the shadow, or a write less than one ``clk`` period after a
copy, is a torn copy, since nothing orders the two edges in silicon; a write
while the core's request synchronizer or acknowledge is high fails as in the
proof. Each of the three runs passes on release 2.2's RTL, and each fails on
release 2.1's with torn copies (``make ring-sim-on-2.1``, on a copy of rtl/
with tests/faults/release21_handshake.patch), the core reset alone among them
(H4).

Release 2.2's mutant draw leaves one survivor more than release 2.1's: mutant
109, the shadow copy without its mask in the core reset. In release 2.2 the
acknowledge follows the request in the core reset, so such a copy loads only
the pending set's data, which the reset has marked not valid, and no port
shows it. tests/formal/mutant109.sby proves the control part equal to the
mutant but for that data by k-induction, and its self-test, which also holds
the data equal, fails (release 2.2's ``make eco22-formal-mutants``, with the
other survivors).

Release 3.0's draw leaves mutants 8, 92, 94 and 109. The first three are the
mutations that earlier draws left and keep their proofs. Mutant 109 opens
stage 2's new data gate on every unstalled edge, which the ports cannot show,
since the transport registers load only a valid half. tests/formal/mutant109.sby
proves each level-3 lane's LLR, valid and frame start equal to the mutant's by
k-induction, one lane a run, and its self-test, which compares stage 2's output
data, fails. The survivors' proofs assume that a frame start leaves each stage
with its valid bit high. ``make formal-mutants`` and ``make
formal-mutants-selftest`` run them all. The four-state reset check also fails
on an unknown ``llr*_data`` bit while its valid is high.

Release 5.0's draw leaves mutants 7, 92 and 94 (29 of 30 caught, 18 of 20 in
control logic). Mutant 7 is the change that release 3.0's draw numbered 8, and
release 3.0's 109 is not drawn. The three proofs follow the new lanes and
builders: the control part asserts the level-2 thresholds, the level-2 and
level-3 bias differences and the level-2 lane's scale equal where a valid bit
reads them, and the level-2 lane part assumes exactly those (run r37). The
lanes themselves are proved equal to release 4.0's by ``make
lane-equivalence``: flip-flops become wires, so each level's lanes and tables
read as one combinational function of the scale, the priors, the sample and
the decided bits, and the prover takes one scale at a time (below a scale of
64 at level 2, one scale and sample at a time), 4,288 level-2 and 256 level-3
cases, all proved. A level-2 multiple kept at 2P and a level-3 sum one less
are each found (``make lane-equivalence-selftest``).

RTL freeze
----------

The RTL was frozen at commit b8f910b, the RTL of the signed-off layouts of
runs r07 and r11. From then on an RTL change needs a reason from a report, a review or a
failing test, and comes with its own run record.

Release 1.1 changed the RTL after the freeze for a requirement of the ring's
users: the sticky status bits clear when a capture reads them (section Status
crossing). It was made as a functional ECO on release 1.0's routed layout,
with the RTL change as a patch applied to a copy. Release 2.0 folds that patch
into the sources of record, so the RTL of release 2.0 is release 1.1's, and
no other RTL change came with it. Release 2.1 changes the ring's acknowledge
of the status crossing for finding G4 of the design review, again as a patch
applied to a copy and as a metal-only ECO on release 2.0's routed layout, so
rtl/ stays release 2.0's. Release 2.2 takes both resets off the ring
crossing's handshake for findings H3 and H4, as a patch on top of release
2.1's and a metal-only ECO on release 2.1's routed layout. The outline, pins
and pin order stay those frozen at RTL freeze.

Release 3.0 folds releases 2.1 and 2.2 into rtl/, so rtl/ holds release 2.2's
function, and changes the enables of the data-path clock gates for the power
figure of section Power (47.57 mW against the target of 45.0 mW), after the
review of rows K1 to K11 (run r31). No other RTL change came with it.
