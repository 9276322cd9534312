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
macro on ASAP7, with four ``fakeram_256x64`` SRAMs. This text describes
release 6.1, whose layouts were made in run r42; figures of earlier layouts
name their release and run. The port list, the ring register map and the outcome of every
collision of requests are in the interface specification.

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
table. The table holds the eight half biases S*k^2 + N(idx), each at the width
that its largest value needs (96 bits in all). Every bias is even and every k
odd, so the eight metrics share their least significant bit, and the metric
registers drop it (16 bits for k = +/-1 and +/-3, 17 bits for k = +/-5 and
+/-7).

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
document. The difference of the two chosen metrics is then a bias difference
less a small multiple of P:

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
load. The level-3 builder loads at the same edge as its lanes' product
registers. The table path and the sample path have the same depth at every
level, and every lane of a level switches tables at the frame-start symbol.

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
and the two comparisons. The multiple is (kb - ka)*P/2: 2P when both
comparisons choose the same end of their pairs, 6P when the bit-0 pair takes
its lower point and the bit-1 pair its upper one, and -2P in the opposite
case. The LLR is ((B(kb) - B(ka))/2 - (kb - ka)*P/2 + 4) >>> 3, saturated,
which equals (d + 8) >>> 4.

At level 3 the builder holds the four half differences
(B(k1) - B(k0))/2 = 16*S*(k1 - 4) + N(j+4) - N(j) for j = b1 + 2*b2 and
k1 = 2*j + 1 (labels j+4 and j), and a candidate LLR is
((B(k1) - B(k0))/2 - 4*P + 4) >>> 3, saturated.

.. list-table:: Table registers of the builders, loaded once a frame
   :header-rows: 1

   * - builder
     - registers
     - bits
   * - level 1 (``u_bias.u_level1_builder``)
     - eight half biases
     - 96
   * - level 2 (``u_bias.u_level2_builder``)
     - four thresholds of 13 bits, eight half differences of 15 bits, the
       priors held for the differences
     - 52, 120, 64
   * - level 2, in ``u_bias``
     - copy of the active level-2 priors
     - 64
   * - level 3 (``u_bias.u_level3_builder``)
     - four half differences of 15 bits
     - 60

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
the latency. Behind its half select each stage has one output register. Stage
1's output then goes through a copy register and the three carry hops to level
2, and stage 2's through a transport register and a copy register to level 3.

Stage 2 has room for one scale and flag a word, so frame starts must be at
least two transfers apart (see Frame starts). At 9 lanes stage 2 would need
139 bits and at 10 lanes 153, so the four memories cap ``LANES`` at 8, and the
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
status bit ``fs_close`` (section Status crossing). Frames are therefore at
least two transfers long. Only a taken frame start blocks the next transfer,
so in three frame starts in a row the third is taken again. ``fs_close`` is
set whether or not the core holds a set.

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
- Whether a set applies at F is decided at the first transfer after F, from
  the pending set and the sets in flight as they stand before that edge:
  pops, clears and copies up to the edge that took F count, and so does a
  copy while F waits in a stall; those at the deciding edge do not.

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
counts and the ring registers. The handshakes of the two crossings have no
reset (sections Ring crossing and Status crossing).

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

The core is in reset at every ``clk`` edge from the second after ``rst_n`` is
sampled low through the first after it is sampled high. The second edge after
``rst_n`` is sampled high is the first that can be a transfer, and like any
other edge it is one only if ``stall`` was low at the edge before. The ring
domain is in reset at every ``ring_clk`` edge from the second after
``ring_rst_n`` is sampled low through the first after it is sampled high, and
the second edge after it is sampled high is the first at which the ring can
shift, capture or take an update.

- While the core is in reset no port of the core accepts a transfer and every
  output valid is low. The stall copies follow the port in reset as at any
  other edge, and each clock gate whose registers take the reset is opened by
  the reset itself, so the synchronous resets reach the gated registers even
  when the decoders hold the stall.
- The core holds ``want`` high from its reset until it copies a set. The ring
  answers with a transfer of its shadow if the shadow holds a set, so a core
  reset alone gets the programmed values back at the first frame start after
  that transfer, whatever came before it.
- ``ring_rst_n`` resets neither the shadow nor its valid flag, and neither
  reset touches the handshake, so a transfer under way completes through a
  reset of either domain and the core always holds one whole set. The flag is
  cleared only while both resets are asserted (``rst_n`` is synchronized into
  ``ring_clk`` for this), which is the case at power-up. A reset of either
  domain alone can therefore never clear it, and a random flag at power-up
  never reaches the core.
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
when the core asks with ``want`` and the shadow holds a set. The ring starts
no transfer while it is in reset. The core copies
the shadow into its pending register at the first ``clk`` edge at which it
sees the request while its acknowledge is low, and the acknowledge follows the
synchronized request at every ``clk`` edge, so the handshake never waits for a
frame start. The ring drops the request once it sees the acknowledge, and the
handshake is idle again when the ring sees the acknowledge low. The shadow is
written only while the handshake is idle, so it holds still from the request
until the acknowledge is seen low again. A ``ring_update`` while the handshake
is not idle is refused and sets the sticky status bit ``refused``.

Neither reset touches the request or the acknowledge. Only the acknowledge
takes the request down, and the acknowledge follows the synchronized request
whether the core is in reset or not, so no reset of either domain, alone or
with the other, in any order and overlap, cuts a transfer, at any ratio of
``clk`` to ``ring_clk`` and with either clock stopped. The core's copy is
masked while the core is in reset.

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
       handshake is idle and the ring is out of its reset, so the core applies
       the programmed set at the first frame start after that transfer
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
``ring_clk`` cycle between two of them. One taken there reaches the core after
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
still hold an older view, which cuts a transfer, and none was found that does
not (design review, row H5, which stays open). A four-state simulation of the
slice therefore holds these thirteen registers at 0 through the first round of
the power-up reset, and the reset check does the same:

- ``u_handshake.request``, ``u_handshake.acknowledge``, and the stages of
  ``u_handshake.u_request_sync`` and ``u_handshake.u_acknowledge_sync``;
- ``u_ctrl.fs_request``, ``u_ctrl.fs_clear``, ``u_ring.fs_acknowledge``, and
  the stages of ``u_ring.u_fs_close_sync`` and
  ``u_ctrl.u_fs_acknowledge_sync``.

Status crossing
~~~~~~~~~~~~~~~

The three sticky status bits clear when a ``ring_capture`` reads them.
``clamped`` and ``refused`` are set and read in the ring. ``fs_close`` is set
in the core, so its events cross into the ring, where the sticky bit lives.
Each bit obeys one rule at every ``ring_clk`` edge outside its reset::

    bit <= (bit & ~(ring_capture & ~ring_reset)) | event

A capture takes the value from before the edge, and an event at the same edge
shows in the next capture. Events merge, so a bit that reads 1 means at least
one event since the capture that last cleared it. For ``fs_close`` the event
is the arrival of a request in the ring, which follows the frame-start errors
that it carries by the latencies below.

The crossing uses the four-phase scheme of the ring crossing in the other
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
     - at least one frame-start error waits to be sent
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

The core marks a frame-start error pending at the transfer that takes it. When
the handshake is idle (request low and the acknowledge seen low) and something
waits, the core raises the request at the next ``clk`` edge and loads the data
bit: a waiting clear goes first, otherwise the errors go, and the mark that
was sent is cleared at that edge. An error at that same edge is marked again.
The core drops the request once it sees the acknowledge, and the handshake is
idle again when it sees the acknowledge low. The core side runs on the
free-running ``clk``, so a stall does not hold it.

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
  0 from the clear's arrival until a later error arrives. A capture during
  the reset or before the clear arrives reads the old value. ``clk`` must make
  4 edges while ``rst_n`` is low, and the ring needs to see nothing of the
  reset.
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
hold check at the fast corner (run r15). In release 6.1 the longest chain
holds 603 flip-flops in both outlines (run r42).

Stall distribution
~~~~~~~~~~~~~~~~~~

The stall port register is replicated four times, each copy fed from the port
and placed within 15 um of the south-edge pin: one for each level's pipeline
and one for the controller, the queues and the SRAM enables. Each copy drives
the enables of the clock gates of its part, not the flip-flops, so the 125
clock gates of release 6.1 take the fanout that its 5,030 flip-flops would
otherwise put on the path (run r42). The data-path gates take the copy of their
level through one AND with the valid bit of their data, formed in the
controller (section Enables by valid).

The registers that are clocked during a stall are the stall copies, the reset
and crossing synchronizers, the core side of the ring handshake with the
pending set and its valid flag, the core side of the status crossing
(``u_ctrl.fs_close``, ``fs_clear_pending``, ``fs_request``, ``fs_clear``), the
capture registers of the delay stages and their read flag (in the cycle after
a read) and the whole ring domain. During a core reset the gates whose
registers take the reset open at every edge as well, whatever the stall.

Vt
~~

LVT is used everywhere by default. SLVT is allowed only on paths that need it,
at most 28% of the logic cells. Flip-flops, clock gates and clock buffers stay
LVT. Synthesis aims at 0.909 ns, and the repair after placement closes
0.800 ns with sizing and SLVT cells. Release 6.1's frozen layout holds 18.1%
SLVT cells at placement and 21.2% routed (5,497 of 25,902), the compact one
19.5% and 19.4% (5,076 of 26,197, run r42). Leakage was 0.07 mW of the logic
at the typical corner in release 5.0 (run r37), so no Vt recovery is run.

Floorplan and clocking
----------------------

The block is an L: a 1.6:1 rectangle with its north-east quarter removed for
the level-1 soft decoder. The data flow fixes the ports (samples on the west
edge, level-1 LLRs and decisions on the notch edges, levels 2 and 3 on the
east edge, clocks, ring and stall on the south edge) and the places of the
SRAM pairs.

- The notch stays empty on every layer, with no cells, wires, straps or pins.
  The hand-off LEF gives the bounding box as its size and puts the L, not the
  notch, under obstructions. The kit's technology LEF has no overlap layer, so
  placers still take the slice as its bounding box (see the integration
  notes, sections Outline and Notch).
- Every SRAM stands upright, and each pair stands back to back, so that the
  pins of each SRAM, all on one long edge, face open rows. A band of 4 um in
  front of the pins is kept free for hold buffers.
- Signals route up to M7. M8 and M9 carry the supply mesh alone.
- Every signal pin is placed from a table (flow/pins.tcl, written by ``make
  pin-table`` from release 4.0's routed layout), so the pins and their order
  stay those frozen at RTL freeze. The compact outline's table is derived
  from it (section Compact outline).

Outline
~~~~~~~

The outline follows one rule: an L made of a 1.6:1 rectangle less its
north-east quarter, at 53% utilization. Utilization counts standard cells
(flip-flops at the size of their scan twin at the floorplan), taps and SRAMs
over the L-shaped core. Spare cells, decap cells and fill are left out, and
the figures with spares are given beside it (``make check-floorplan`` and
``make check-final``).

The plan estimated 48,000 cells (about 5,800 um2 with scan flip-flops) and
four SRAMs (4 x 16.72 x 42.0 = 2,809 um2), for which 53% gives an L of about
16,200 um2, so a rectangle of about 186 x 116 um. The first synthesis of the
whole RTL gave 31,623 cells at 8 lanes (run r04), well short of the plan, so
``LANES`` stays at 8, the largest count that the stage-2 word allows and the
nearest to the plan. That netlist, with scan flip-flops and taps, sized the
outline at 53% on the L (52.98% at the floorplan, run r04), and the outline
was fixed at RTL freeze.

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

Sign-off holds the die to 182.950 to 182.955 x 114.475 to 114.485 um and
20,944.0 to 20,944.5 um2, and the pins and their order to release 4.0's routed
layout. The floorplan check holds the notch. The floorplan check also holds the utilization at the
floorplan at or under 53.5% and after placement at or under 60%. Release
6.1's netlist is smaller than the netlist that sized the outline, and fills
43.42% of the L at the floorplan, 44.35% placed and 45.30% routed (run r42).

Compact outline
~~~~~~~~~~~~~~~

The compact derivative lays out the same netlist in the outline that the same
rule gives it today, so that a chip whose level-1 decoder fits the smaller
notch can take 17.9% less area a slice. The released macro keeps the frozen
outline. The netlist holds 3,670.8 um2 of cells (flip-flops at the size of
their scan twin) and 2,809.0 um2 of SRAMs. The notch corner is a whole number
of sites (0.054 um) and rows (0.270 um), with its x 1.6 times its y, and the
die is twice the notch corner, so the notch is exactly the north-east quarter.
With the notch corner at (x, y) the L core inside the 1.08 um margin is
(2x - 2.16)(y - 2.16) + (x - 2.16) y. At 192 rows (y = 51.840 um) it holds
12,321.8 um2 and the floorplan fills 53.04% with 56.2 um2 of taps, at 191
rows 53.61%, so we take 192 rows. Release 6.0's netlist, 1.2% smaller in
cells, took 191 rows (165.024 x 103.140 um). ``make OUTLINE=compact`` lays it out into
build/flow_compact with the settings of flow/compact.tcl, and the floorplan
check holds its utilization at 53.0% within 0.5 on either side, its 1.6:1
ratio and its notch.

.. list-table:: The two outlines
   :header-rows: 1

   * - figure
     - frozen outline (released macro)
     - compact outline (derivative)
   * - die (bounding rectangle)
     - 182.952 x 114.480 um, 20,944.3 um2
     - 165.888 x 103.680 um (1.600:1), 17,199.3 um2
   * - notch left for the level-1 decoder
     - 91.476 x 57.240 um, 5,236.1 um2
     - 82.944 x 51.840 um, 4,299.8 um2
   * - core area of the L
     - 15,070.5 um2
     - 12,321.8 um2
   * - utilization at the floorplan
     - 43.42%
     - 53.04%
   * - 64 slices / 57 slices, bounding rectangles
     - 1.340 / 1.194 mm2
     - 1.101 / 0.980 mm2

Pins keep their edge, layer, size, order along the edge and distance from
the edge. Along the edge each pin's place is scaled by that edge's ratio
(0.90673 on the horizontal edges, 0.90566 on the vertical ones), put on the
M4 or M5 track grid (0.048 um, offset 0.012 um), and pushed on where it would
come closer to its neighbour than the frozen edge's least pitch (``make
pin-table-compact`` writes flow/pins_compact.tcl).

.. list-table:: Pins of the compact outline
   :header-rows: 1

   * - edge
     - pins
     - span along the edge
     - least pitch
   * - west (samples)
     - 58
     - y 53.676 to 84.540 um
     - 0.096 um
   * - notch, vertical (level-1 LLRs)
     - 50
     - y 90.828 to 102.588 um
     - 0.240 um
   * - notch, horizontal (level-1 decisions)
     - 8
     - x 83.628 to 86.988 um
     - 0.480 um
   * - east (levels 2 and 3, level-2 decisions)
     - 108
     - y 1.836 to 49.980 um
     - 0.096 um
   * - south (clocks, resets, ring, stall, scan)
     - 44
     - x 3.660 to 82.956 um, ``clk`` at 82.956, ``stall`` at 60.780
     - 0.096 um

The stage-1 pair keeps the frozen outline's rule: the south-east corner of
the north-west leg, 15 um west of the notch, at x 33.424 to 66.864 um and
y 50.784 to 92.784 um. The stage-2 pair stands on the south edge at the west
end of the south-east leg, x 82.944 to 116.384 um, under the notch's corner.
In the middle of the leg, as in the frozen outline, the L's four VDD bumps
left the leg's east half without one, and the pair's 12.7 mW at 0.800 ns came
through the straps from the bump at (91.5, 12.0) um, which dropped the leg's
east end by 5.1% (run r40). At the leg's west end the pair stands over that
bump. Both pairs keep the 4 um keep-outs in front of their pins.

The bumps keep their 40 um array with the first at (11.5, 12.0) um, so the
compact L holds four bumps of each rail against six, and 23% more power for
each um2 of die comes through two thirds of the bumps. The mesh therefore
takes half again the metal of the frozen outline's: straps of each rail on M7
to M9 at 8.1 um (30 rows) in place of 10.8 um, and 2.0 um wide on M8 and M9,
the widest that the layers allow, in place of 1.6 um. A 20 um pad then
touches two or three straps of its rail.

The same 30 um spare grid gives 3 by 4 clusters over the west leg
(27.3 x 25.4 um) and 3 by 2 over the south-east leg (27.3 x 24.8 um), 18
clusters with 288 cells and ties. The decap target is about half of the
5,427 um2 left free after the repairs of the global-route stage at
16.9 fF/um2: 45 pF (frozen outline: 50 pF in about 8,190 um2 free). The stall
copies stay within 15 um of the stall pin, and the farthest clock gate lies
122.8 um from it along x and y at placement (154.1 um in the frozen outline,
run r42).

Without fences the placer splits level 1 between the two quarters of the west
leg (51.7% of its registers in the south-west), puts level 2 about the
stage-2 pair and the bias unit (50.1% in the south-west, 32.2% in the
south-east) and level 3 in the south-east corner by the east pins (97.8%,
run r42).
The floorplan check holds level 1 to at least 45% and level 2 to at least 40%
in the south-west, and level 3 to at least 90% in the south-east. Level 3
then lies about 80 um east of the bias unit, whose scale register feeds its
products across the south leg; that path closes at sign-off with the others.

.. figure:: ../runs/floorplan-units-compact.png
   :width: 600

   Routed layout of the compact outline coloured by unit, with spares,
   decaps, the SRAMs and the pins by interface (``make unit-picture`` on the
   compact layout of record, run r42).

The notch left for the level-1 decoder is 82.944 x 51.840 um, 8.532 um
narrower and 5.400 um lower than the frozen one, and the level-1 LLR pins
start 38.988 um above the notch corner instead of 43.044 um. Nothing else
differs from the released macro: the netlist, function, latencies, ports,
port budgets and pin order are the same.

Regions
~~~~~~~

In the frozen outline the L is three quarters of the die's bounding box,
split at the notch corner (91.476, 57.240): north-west, south-west and south-east, each with about
5,000 um2 of core. The stage-1 pair stands in the south-east corner of the
north-west quarter, 15 um off the notch. The stage-2 pair stands on the south
edge in the middle of the south-east quarter (its west edge at
x = 119.954 um). The flow sets no fence, and the region table below is drawn
from the unfenced placement of the layout of record. Fences have placed
longer in every trial: by 5 to 12% for release 2.0's arrangements (run r21),
and by 15%, with 0.3 mW more logic at line rate, for release 5.0's level 1
fenced in the north-west (trial g50b, run r37).

.. list-table:: Region table, cells and macros at placement by cell centre (layout of record, run r42)
   :header-rows: 1

   * - region
     - holds
     - area
     - share of its core
   * - north-west
     - stage-1 pair and most of its logic, an eighth of level 1
     - 1,793 um2 (level 1 196, stage 1 119, pair 1,405)
     - 35.7% of 5,016 um2
   * - south-west
     - most of level 1, most of the bias unit and queues, a third of level
       2, controller and stall copies, ring and crossings
     - 2,183 um2 (level 1 1,213, bias 435, level 2 165, ring 116,
       controller 77, stage 1 64)
     - 43.0% of 5,076 um2
   * - south-east
     - level 3, most of level 2, the rest of the bias unit, stage-2 pair and
       its logic
     - 2,757 um2 (level 3 485, level 2 467, stage 2 193, bias 115, pair
       1,405)
     - 55.4% of 4,979 um2

After the clock tree, repair, hold buffers and spares the quarters hold 36.3%,
44.2% and 56.4% of their core, decaps aside (``make unit-picture``, run r42).
The placed design holds each level's registers to its region: level 1 at
least 85% in the south-west, level 2 at least 45% in the south-east, level 3
at least 95% in the south-east (flow/config.tcl). The floorplan check fails
below these shares (89.5%, 52.1% and 100% at placement of the layout of
record). Level 1 therefore lies mostly away from the notch where its LLRs
leave, and level 3 lies beside the stage-2 pair that feeds it and the east
pins that take its LLRs. Release 5.0's netlist placed level 3 half in the
south-west and level 2 82.1% in the south-east (run r37). The pipeline
carries these distances with the latencies of section Pipeline.

.. figure:: ../runs/floorplan-units.png
   :width: 600

   Routed layout of record coloured by unit, with spares, decaps, the SRAMs
   and the pins by interface; spares in use would be boxed, and none is
   (``make unit-picture`` on release 6.1's layout, run r42).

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
a straight line from the middle of a cluster.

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
layout's constraint check allows by name. No spare is in use in release 6.1.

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

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid has rails on M1 and M2, straps on M5 to M7 and a mesh on M8 and M9,
which carry nothing else. In the frozen outline the straps of each rail on
M7 to M9 stand at a pitch of 10.8 um, 1.6 um wide on M8 and M9 (section
Compact outline gives the compact outline's mesh). Each SRAM is taken as its Liberty view's power plus 2.5 mW
(2.85 mW in the 1.25 GHz grade), and the static IR drop stays within 3% per
rail. Release 6.1 drops 1.94% on VDD and 2.14% on VSS at 0.800 ns over the
line-rate window, and 1.69% and 1.86% at 0.909 ns (run r42).

The supplies come from the chip's micro-bumps, which stand on a 40 um array
over the whole die with VDD and VSS alternating in a checkerboard. The slice's
signals all leave at its edges to the neighbouring blocks, so every bump over
it is a supply bump. Each bump lands on a 20 um pad that touches the M9 straps
of its own rail beneath it, which at the strap pitch of 10.8 um are two
straps, and the static drop is taken with three feed points along each of
them. With the first bump at (11.5, 12.0) um, the L holds six bumps of each
rail, one for every 2,500 um2 of core.

Clock tree and SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pin sits on the south edge near the middle, and its trunk runs to
the inner corner, near the centroid of the L, where the root buffer stands
(run r11). The tree is built from BUFx12 and BUFx12f cells, with BUFx12 at
the leaves, whose slew aims at 45 ps (run r35), and a skew bound of 25 ps.
Sign-off allows the port registers a skew of 5% of the period from their mean
(40 ps at 0.800 ns). Release 6.1's tree has 271 clock buffers (182 of them
named as leaves) and 125 clock gates, and its port registers lie within
7.2 ps of their mean at SS (run r42).

The SRAM clocks are tapped from the upper, ungated nets of the tree so that
they arrive ahead of the registers. They lead the mean arrival at the
registers by 80 ps at the slow corner, within 12 ps either way at the clock
tree stage. Each tap is a buffer on one of the tree's first two levels, and
the clock tree stage picks each tap's net, buffer size and place by trial
(flow/cts.tcl). The clock report gives the routed arrivals of all four SRAMs
at SS, TT and FF. The budgets of run r11, whose SRAM clocks arrived with the
registers, give the lead:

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
15 ps of hold margin that the flow kept then (10 ps since run r35), the lead must be at least 41 ps at the
fast corner, where the tree's insertion is 0.59 times that at the slow corner,
so at least 70 ps at the slow corner. The read-data hold caps the lead at
about 140 ps at the fast corner and the write setup at about 480 ps at the
slow corner. We aim at 80 ps, near the low end, because a larger lead would
need a tap ahead of the root. Release 6.1's SRAM clocks lead by 78.3 to
82.1 ps at SS in the compact outline and by 74.2 to 103.2 ps in the frozen
one (clock report, run r42). The tree stage placed every lead within 12 ps
of 80 ps, and the routed frozen layout clocks ``u_stage1.u_ram_lo`` 103.2 ps
ahead. The frozen layout keeps +556.2 ps on the SRAM reads and +289.7 ps on
the writes at 0.800 ns (``make grade-budget``, run r42).

Decoupling
~~~~~~~~~~

Decap cells go in after the clock tree and the repairs of the global-route
stage and before detailed routing, so that the router sees their metal. The
layout tool places them where its drop analysis of VDD finds the largest
drop. That analysis is fed over the whole top layer, so that the drop follows
the local current and not the distance to a bump, which puts the decaps beside
the clock buffers, registers and lanes. None stays in the bands kept for the
SRAMs' hold buffers. The flow places 50 pF of decap (flow/config.tcl).

.. list-table:: Capacitance between the rails, TT models at 0.7 V and 1.1 GHz, every input at a rail (``make decap-capacitance``)
   :header-rows: 1

   * - cell
     - capacitance
   * - DECAPx1
     - 0.566 fF
   * - DECAPx2
     - 1.146 fF
   * - DECAPx4
     - 2.215 fF
   * - DECAPx6
     - 3.284 fF
   * - DECAPx10
     - 5.420 fF (16.9 fF/um2)

The need follows from the charge that one cycle draws. We allow a droop of 5%
of VDD (35 mV) within one cycle, beside the 3% of static drop that the limits
allow, so that the two stay inside the 10% by which the slow corner's 0.63 V
lies under the supply. At 1.25 GHz over the line-rate window the logic draws
20.65 mW of dynamic power, which is Q = P / (V f) = 23.60 pC a cycle, and the
SRAMs an estimated 28.65 pC more. If the capacitance on the die alone
supplied a cycle's charge, the logic would need C = Q / dV = 674 pF.

The cells decouple the supply with every node that holds still in a cycle.
Sign-off's switching power (8.05 mW) charges 26.3 pF a cycle, which against
78.6 pF of net capacitance (wire and input pins) is a mean activity of 0.33,
so 67% of the cells' and wires' capacitance is idle in a cycle: 48.0 pF. The
14,143 decap cells placed hold 47.27 pF (2,937.6 um2). With them the die
holds 95.3 pF, which keeps the droop within 35 mV for 14.1% of a cycle's
logic charge, so the grid and the bumps must deliver the rest within the
cycle. Filling every free site would give 123.7 pF of decap and 25.5%, so no
fill of the free area meets the one-cycle budget. We therefore stop at the
50 pF target, under half of the free rows, and keep the rest for the buffers
of later changes and for fill. At 1.1 GHz the logic draws 22.00 pC a cycle,
and the die holds 35 mV for 15.5% of it. The figures are from ``make
decap-budget`` on both sign-off runs of run r37.

Sign-off checks the static drop only, so the dynamic droop rests on this
derivation, and the derivation shows that on-die capacitance does not bound
it. The droop within a cycle depends on the impedance of the grid, the bumps
and the package at the clock frequency, which nothing here analyses, and it
stays open.

Power
-----

A coherent DSP carries a symbol in every cycle, so the power of record is the
line-rate figure: sign-off's power check over the window of the bench's
``workload500`` run in which every level's output valid is high in every
cycle, in func mode at the typical corner with extracted parasitics, and with
each SRAM at its Liberty view's power plus the 2.5 mW of the limits (2.85 mW
in the 1.25 GHz grade). scripts/line_rate_window.py finds the window from RTL
runs of the bench, 4 cycles inside the span where all three valids are high,
and writes signoff/line_rate_window.toml (``make line-rate-window``). ``make
line-rate-window-check`` holds the windows of the sign-off configurations
equal to that table, and scripts/line_rate_check.py confirms from the sign-off
run's own activity that each valid is high in every cycle of the window
(``make line-rate-check``). The check fails on the whole workload run, whose
valids are high in 73.7% of it (``make line-rate-check-selftest``).

.. list-table:: Line-rate windows (signoff/line_rate_window.toml)
   :header-rows: 1

   * - grade
     - period
     - window
     - cycles
   * - 1100
     - 0.909 ns
     - 1,283.053 to 3,995.509 ns
     - 2,984
   * - 1250
     - 0.800 ns
     - 1,171.600 to 3,558.800 ns
     - 2,984

The chip's demapper budget of 2.88 W gives 45.0 mW a slice at 1.1 GHz (64
slices) and 50.5 mW at 1.25 GHz (57 slices). The SRAMs take 22.5 and 25.6 mW
of that, so the logic may draw 22.5 and 24.9 mW.

In the whole workload run the bench drives 4,000 transfers without gaps and
then stops while the delay stages drain, and it drives random samples while
``smp_valid`` is low. That figure has no goal. ``make workload-power``
measures it in a configuration that differs from the release's only in the
window (from 20 ns to the bench's ``workload_end_ns``).

.. list-table:: Power of release 6.1, frozen outline (run r42)
   :header-rows: 1

   * - figure
     - 0.800 ns
     - 0.909 ns
   * - power at line rate (goal)
     - 46.33 mW (50.5)
     - 39.59 mW (45.0)
   * - logic at line rate, the total less the SRAMs' 25.6 and 22.5 mW (limit)
     - 20.7 mW (24.9)
     - 17.1 mW (22.5)
   * - chip at line rate
     - 2.64 W (57 slices)
     - 2.53 W (64 slices)
   * - whole workload run
     - 41.57 mW
     - 36.04 mW

The compact outline draws 46.66 and 39.82 mW at line rate and 41.84 and
36.24 mW over the workload (run r42).

The two grades' windows hold the same priors and stage delays but different
samples and scales, because the ring's set reaches the core at a different
cycle at each period (``make window-symbols``). The logic switches 16.6 pJ a
cycle at 0.800 ns and 15.5 pJ at 0.909 ns (run r37).

``make power-budget`` (scripts/power_budget.py) splits a sign-off run's figure
by cell group, unit, clock-tree level, clock gate, register and long net
(runs/power-budget-5.0-1250-line.rst and runs/power-budget-5.0-1100-line.rst
for release 5.0). ``make power-estimate`` gives the power at a layout stage
over the line-rate window. The estimate at global route reads higher than
sign-off (run r31), so a change is judged by the difference of two estimates
at the same stage, and a goal by sign-off's figure alone.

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

Left on the stall enable are the decision port and repeater registers (their
symbol's valid is known one transfer ahead, but they hold 24 bits and would
save 0.1 mW at most, run r31), the delay stages' write assembly, which writes
a word with its control bits every second cycle, the capture registers, which
must take every read, the scale port register, which loads at a taken frame
start, and every control register.

Line rate
~~~~~~~~~

At line rate every lane register is clocked in every cycle, so each flip-flop
costs its own power and that of the clock tree above it, and the lanes hold
only what their arithmetic needs. Levels 2 and 3 form no metrics (section
Levels 2 and 3): the returned level-1 bit picks the pairs before any metric,
two comparisons with frame-static thresholds pick the points, and both
level-3 candidates are one adder from the product. The thresholds, bias
differences and priors copies of the level-2 and level-3 builders (360 bits)
load once a frame and are clocked only then.

.. list-table:: Lane flip-flops of release 5.0
   :header-rows: 1

   * - level
     - registers of a lane (bits)
     - a lane
     - 8 lanes
   * - 1
     - product 14, metrics 132, minima 32, LLR 6
     - 184
     - 1,472
   * - 2
     - product 14, select bits 3, selected multiple 17, LLR 6
     - 40
     - 320
   * - 3
     - product and level-1 bit 15, candidates 12, LLR 6
     - 33
     - 264

The level-2 LLR goes from the lane to the east output register in one
transfer, and level 3 takes two repeaters to the east edge (section Levels 2
and 3). The slice holds 5,030 flip-flops (run r37).

.. list-table:: Logic at line rate by unit, release 5.0 (mW, run r37)
   :header-rows: 1

   * - unit
     - 0.800 ns
     - 0.909 ns
   * - level-1 lanes
     - 8.30
     - 6.39
   * - level-2 lanes
     - 2.90
     - 2.37
   * - level-3 lanes
     - 1.96
     - 1.63
   * - clock tree (``clk``)
     - 3.09
     - 2.72
   * - port and transport registers
     - 2.53
     - 2.19
   * - delay stages, controller, bias unit, ring
     - 1.93
     - 1.70
   * - logic
     - 20.71
     - 17.01

Level 1 is unchanged from release 4.0 and takes 40% of the logic. Two
measures for it were weighed and not taken, since the budget is met without
them. A cut inside its minimum trees (pair minima by threshold, four sums in
place of eight metrics) would remove 528 flip-flops and about 1.8 mW, but adds
a 2:1 multiplexer to the product-to-metric path or a cycle of latency (7 to
8). Metrics bounded by the saturated LLR would fit 9 bits relative to the
quadratic term of the sliced point, for the same 528 flip-flops and 1.8 mW,
but the reference costs a third adder in the metric stage.

Speed grade
-----------

The chip demaps 563.2 G real dimensions a second (140.8 GBd, two
polarizations, two real dimensions each), which is 512 dimensions a cycle at
1.1 GHz (64 slices of 8 lanes) and 450.56 at 1.25 GHz (57 slices). The
1.25 GHz grade keeps everything but the period of ``clk`` in ``func``, the
SRAM power that sign-off adds and the power goal: the slow corner (SS,
0.63 V, 100 C), 27 ps of setup and 8 ps of hold uncertainty, 5% OCV, the port
delays in ps, ``ring_clk`` at 10 ns, scan shift at 10 ns, the stall rule, the
SLVT cap, the layers, the IR limit, the outline and the pins.

.. list-table:: Speed grades
   :header-rows: 1

   * - figure
     - 1.1 GHz (grade 1100)
     - 1.25 GHz (grade 1250)
   * - ``clk`` in ``func``
     - 0.909 ns
     - 0.800 ns
   * - slices in the chip
     - 64
     - 57
   * - SRAM power added by sign-off
     - 2.5 mW each
     - 2.85 mW each (2.5 mW scaled to 1.25 GHz)
   * - power at line rate, goal
     - 45.0 mW
     - 50.5 mW
   * - sign-off configuration
     - signoff/mld_slice.toml
     - signoff/mld_slice_1250.toml
   * - mode files
     - mld_slice_func.sdc, mld_slice_shift.sdc
     - mld_slice_1250_func.sdc, mld_slice_1250_shift.sdc
   * - decoder latencies of 64 to 500 transfers, without stalls
     - 58.2 to 454.5 ns
     - 51.2 to 400 ns

One routed layout serves both grades. It is built for 0.800 ns and signed off
twice, against each grade's limits. Both configurations include
signoff/mld_slice_common.toml, which holds the bench runs, the macro's model,
scan and the crossings, so the two cannot differ there. constraints/mld_slice.sdc
sets the functional period of ``clk`` in one place for each grade (800 ps for
grade 1250 and 909 ps for grade 1100) and stops with a message when no grade
or an unknown one is given. Each mode file only names its mode and grade. The
crossings' bound of one core period follows the grade's functional period in
both modes, so shift mode differs between the grades only there. The bench of
record runs unchanged at both periods, since sign-off passes each clock's
period to every run.

Latency in cycles stays within the limits of section Pipeline at both grades
(level 1 at most 8, decision to LLR at most 7), and both keep 7, 5 and 5,
which sign-off's goals hold exactly. Synthesis aims at 0.909 ns, and the
repairs after placement close 0.800 ns with sizing and SLVT cells (section
Vt). The repairs keep no setup margin and 10 ps of hold margin at the clock
tree, at global route and on the routed wires, and scan flip-flops are taken
up to x2 only (run r35).

.. list-table:: Worst slack of release 5.0 by class of endpoint, func/SS on sign-off's parasitics (``make grade-budget``, run r37)
   :header-rows: 1

   * - class
     - 0.800 ns
     - 0.909 ns
   * - level-1 lane arithmetic
     - +12.3 ps
     - +121.3 ps
   * - level-2 lane arithmetic (select bits to LLR)
     - +12.5 ps
     - +121.5 ps
   * - level-3 lane arithmetic (product to candidates)
     - +22.7 ps
     - +131.7 ps
   * - bias table broadcast
     - +16.7 ps
     - +125.7 ps
   * - paths into level-1, 2 and 3 lanes
     - +26.9, +33.6, +37.5 ps
     - +135.9, +142.6, +146.5 ps
   * - level-1 decision return (repeater to the threshold select)
     - +86.6 ps
     - +195.6 ps
   * - level 2 and 3 to the east pins
     - +141.3 ps
     - +250.3 ps
   * - stall, port to copies and copies to enables
     - +128.7, +308.6 ps
     - +237.7, +417.6 ps
   * - SRAM read and write
     - +563.6, +398.6 ps
     - +672.6, +507.6 ps

Sign-off reads worst setup +15.3 ps at 0.800 ns and +124.3 ps at 0.909 ns,
hold +9.8 ps at FF in both modes, and shift-mode setup +644.0 ps and
+753.0 ps on the frozen outline, and +14.0 ps, +123.1 ps, +9.9 ps, +642.2 ps
and +751.2 ps on the compact one (run r42). The stall path has no exception, and its setup
at SS and hold at SS and FF must stay at or above 0 ps.

Verification
------------

The reference model (tb/mld_model_pkg.sv) is a SystemVerilog package that
works symbol by symbol, with the parameter sets, the frame rules and the drops
above. The self-checking testbench drives random PAM-8 samples with noise,
plays the two decoders with fixed latencies and random decisions, and compares
every LLR with the model. It also judges every status capture: ``clamped``
and ``refused`` against the model, and ``fs_close`` against the two capture
rules and the reset rules of section Status crossing. The bench figures
``throughput_pct``, ``latency_l1_cycles``, ``latency_l2_cycles`` and
``latency_l3_cycles`` are printed only by stall-free runs, and the two
workload runs also print ``workload_end_ns`` for the whole-workload power
window. The bench of record is held unchanged: tb/ with eco/tb.patch and
eco/2.2/tb.patch, applied by ``make bench`` to a copy, and sign-off's lock
check compares all three files. It runs at both periods.

Sign-off runs the bench with coverage and a mutant draw. Its limits ask for
90% of lines and branches, 100% throughput, and 85% of all mutants and 70%
of those in control logic caught, and its goals hold the latencies at exactly
7, 5 and 5. Release 6.1 reaches 100% of lines and branches and catches 96.7%
and 90.0% of the mutants (run r42).

The bench sees the ports alone. Besides the runs of the function, these runs
judge the crossings:

.. list-table:: Bench runs of the crossings
   :header-rows: 1

   * - run
     - cases
   * - ``ring``, ``frames``, ``resets``, ``reset_sweep``
     - the status sequences, from seeds of their own in the sign-off
       configuration
   * - ``short_overlap``
     - ``ring_clk`` at two ``clk`` edges a cycle, the resets overlapping
       briefly in both orders and at every ``clk`` offset, with errors in the
       first cycles after the core reset; two core resets a few edges apart
       under a short ring reset, with ``ring_clk`` held for two cycles
   * - ``slow_start``
     - ``clk`` stopped through the power-up reset and then slower than
       ``ring_clk``, again in later resets of both domains, and the ring
       reset released and applied again while ``clk`` is held
   * - ``ring_reset_sweep``, ``core_reset_sweep``
     - an update, one domain reset alone at each ``ring_clk`` and ``clk``
       edge of the transfer that follows, and a second update in the first
       ``ring_clk`` cycle after the reset, at ratios of ``clk`` to
       ``ring_clk`` of 1/4, 0.45, 1/2, 1, 2, 2.5, 3 and 11
   * - ``clk_stop_sweep``
     - ``clk`` held across a ring reset at each ``clk`` edge of the transfer
       and started again at several points around the second update

After each sweep case the checker reads the ring back and runs a frame through
the model for each set the core could hold: the core must hold the newest set
that the ring took, and an update that was not taken must have set
``refused``. The sweeps run their ratios with ``clk`` at 0.909 ns at either
period, so the grade's ratio of 12.5 is reached by the proofs and the ring
crossing's simulation alone. An error lost at the ``clk`` edge that raises a
status request looks at the ports the same as one merged into it, since that
request sets the ring's bit anyway, and a torn copy of the ring's set is
whole in a zero-delay simulation, so ``core_reset_sweep`` passes on release
2.1's handshake. The proofs and the simulation below cover both cases.

A formal proof over both clocks (tests/formal/status_crossing.sv, ``make
formal-status``) follows one chosen error from its pending mark to the
arrival that sets the ring's bit. It runs by property-directed reachability,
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
short overlap of the resets.

The proof of the ring crossing (tests/formal/ring_crossing.sv, in the same
``make formal-status``) runs the handshake and the ring on free clocks that
may stop, with synchronizers that may resolve one edge late, each reset alone
or both at any time, every low period of a reset at least 4 edges of its own
clock, and a random start state. It proves that the ring never writes the
shadow while the core's request synchronizer or acknowledge is high, that
every accepted set reaches the core unless a core reset comes after it or the
ring sees both resets, that every update not taken outside the ring reset
sets ``refused``, that after the power-up reset the core copies only a set
that the ring took, and that the side that moves next in the handshake does
so within 4 of its own edges once the other has had its turn.

Each proof has self-tests that must fail (``make formal-status-selftest``).
For the status crossing they are a copy of the controller that loses an
error at a sending edge, release 2.0's ring, and one round of the power-up
reset. For the ring crossing they are release 2.1's handshake (an update
lost, a write during a copy, and a write during a copy with the core reset
alone after the power-up reset, finding H4), a ring that takes an update
while the acknowledge is still up, one round of the power-up reset, and two
handshakes that take a value from the resets (section Ring crossing).

The ring crossing's simulation (tests/ring_sim, ``make ring-sim``) judges the
copy by its timing. It runs the handshake, the ring and the three reset
synchronizers on two free clocks whose ratio of ``clk`` to ``ring_clk`` is
drawn from 1/4, 0.45, 1/2, 1, 2, 2.5, 3 and 11, detuned by up to 5% so that
the edges drift through every phase, with synchronizers whose first stage
takes a change one edge late at random, and 2,000 clock settings a run. After
the two-round power-up reset, resets of the core alone, of the ring alone or of
both at random come at random points of transfers, each 4 to 8 edges of its
own clock long, with the other domain's clock held still in a quarter of them,
while the ring takes updates at random. A copy less than one ``clk`` period
after a write of the shadow, or a write less than one ``clk`` period after a
copy, is a torn copy, since nothing orders the two edges in silicon. A write
while the core's request synchronizer or acknowledge is high fails as in the
proof. A fourth run holds every case at the grade's ratio of 12.5. Every run
passes on rtl/, and the first three fail with torn copies on release 2.1's
handshake (``make ring-sim-on-2.1``, on a copy of rtl/ with
tests/faults/release21_handshake.patch), the core reset alone among them.

The four-state reset check (``make reset-check``) holds the thirteen
handshake registers of section Ring crossing at 0 through the first round of
the power-up reset, starts every other register unknown, runs a shadow
transfer and a first frame-start error, and fails on any unknown control
output, status bit or handshake register, and on an unknown ``llr*_data`` bit
while its valid is high.

Release 6.1's mutant draw leaves mutants 7, 92 and 94, as release 5.0's did
(run r42). Mutant 7
holds the core reset at 0 in stage 1's output control, mutant 92 inverts the
push in the first-entry write of the stage-2 queue, and mutant 94 holds the
core reset at 0 in the sample accept. Formal miters prove each of them equal
to the design at the ports (``make formal-mutants``), and a self-test of each
must fail (``make formal-mutants-selftest``). The miters assume what this
document states for the symbols that leave the delay stages
(tests/formal/slice_rules.svh), among them that a frame start leaves each
stage with its valid bit high, which the bench supports but no proof covers.
The control part asserts the level-2 thresholds, the level-2 and level-3 bias
differences and the level-2 lane's scale equal where a valid bit reads them,
and the level-2 lane part assumes exactly those. Mutant 94 is proved in three
parts (the control part with the scale registers, one level-1 lane and one
level-2 lane). Its proof on two whole slices does not finish within its
budget, so ``make formal-mutant94-whole`` fails and stays in as a listed miss
(run r13).

The lanes of levels 2 and 3 are proved equal to release 4.0's lanes and bias
table by ``make lane-equivalence``: flip-flops become wires, so each level's
lanes and tables read as one combinational function of the scale, the
priors, the sample and the decided bits, and the prover takes one scale at a
time (below a scale of 64 at level 2, one scale and sample at a time), 4,288
level-2 and 256 level-3 cases, all proved (run r38). A level-2 multiple kept
at 2P and a level-3 sum one less are each found (``make
lane-equivalence-selftest``).

RTL freeze
----------

The RTL was frozen at commit b8f910b, the RTL of the signed-off layouts of
runs r07 and r11. Since then an RTL change needs a reason from a report, a
review or a failing test, and comes with its own run record. The outline,
pins and pin order stay those frozen at RTL freeze. The release notes give
the RTL changes of each release. Release 5.0 changes the arithmetic of levels
2 and 3 (section Levels 2 and 3, run r37), reviewed before the RTL work
(design review, rows M1 to M4). Release 6.1 lets the stall copies follow the
port in a core reset (section Resets, run r42), reviewed after the RTL work
(design review, rows P1 to P3).
