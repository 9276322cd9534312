mld_slice interface
===================

This is what the slice shows at its ports and in its ring registers. L is
``LANES`` (8 in the chip). Lane i uses bits [6i+5:6i] of every sample and LLR
bus and bit i of every decision bus. Every data port is sampled or driven on
the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge of the macro
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south, near the middle
     - core clock, 1.1 GHz, or 1.25 GHz in the faster grade
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low
   * - ``stall``
     - in
     - 1
     - ``clk``
     - south
     - global stall from the decoders
   * - ``smp_data``
     - in
     - 6L
     - ``clk``
     - west
     - samples, 6-bit two's complement per lane
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - west
     - the samples are valid
   * - ``smp_fs``
     - in
     - 1
     - ``clk``
     - west
     - frame start (with ``smp_valid``)
   * - ``smp_scale``
     - in
     - 8
     - ``clk``
     - west
     - scale S of the frame, read at the frame start
   * - ``llr1_data``
     - out
     - 6L
     - ``clk``
     - notch, vertical edge
     - level-1 LLRs
   * - ``llr1_valid``, ``llr1_fs``
     - out
     - 1 each
     - ``clk``
     - notch, vertical edge
     - valid and frame start of ``llr1_data``
   * - ``dec1_bits``
     - in
     - L
     - ``clk``
     - notch, horizontal edge, near the inner corner
     - decoded level-1 bits
   * - ``llr2_data``, ``llr3_data``
     - out
     - 6L each
     - ``clk``
     - east
     - level-2 and level-3 LLRs
   * - ``llr2_valid``, ``llr2_fs``, ``llr3_valid``, ``llr3_fs``
     - out
     - 1 each
     - ``clk``
     - east
     - valid and frame start of each
   * - ``dec2_bits``
     - in
     - L
     - ``clk``
     - east
     - decoded level-2 bits
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring reset, active low
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8 each
     - ``ring_clk``
     - south
     - byte chain in and out
   * - ``ring_shift``, ``ring_update``, ``ring_capture``
     - in
     - 1 each
     - ``ring_clk``
     - south
     - chain commands
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - south
     - scan shift and test mode, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - ``clk`` (0 to 7), ``ring_clk`` (8)
     - south
     - scan chains; ``scan_out`` is gated by ``scan_en`` and stays low in
       functional use

Every input is budgeted for a BUFx4_ASAP7_75t_L driver and every output for a
5 fF load. The input and output delays are those of the sign-off limits.

Transfers
---------

A transfer happens at a rising edge of ``clk`` only if ``stall`` was low at the
edge before. At a transfer edge the slice takes ``smp_*``, ``dec1_bits`` and
``dec2_bits``, and the decoders take ``llr*``. Between transfers every output
holds its value. A core in reset takes nothing and drives every ``llr*_valid``
low. ``llr*_data`` and ``llr*_fs`` are not defined while their valid is low.

Decision return
---------------

.. list-table::
   :header-rows: 1

   * - event
     - transfer
   * - sample of symbol s taken
     - t
   * - its level-1 LLR taken
     - t + 7
   * - its level-1 decision taken
     - t + 7 + D1
   * - its level-2 LLR taken
     - t + 12 + D1
   * - its level-2 decision taken
     - t + 12 + D1 + D2
   * - its level-3 LLR taken
     - t + 17 + D1 + D2

D1 and D2 are the decoder latencies in the ring (64 to 500). ``dec*_bits``
for a symbol whose LLR had valid low are ignored. ``llr2_fs`` and ``llr3_fs``
mark the same symbols as ``llr1_fs``.

Register ring
-------------

The ring is a chain of 13 byte registers on ``ring_clk``. Address 0 drives
``ring_out``. At an edge with ``ring_shift`` high, every byte moves one address
down and ``ring_in`` enters at address 12, so a full write shifts in the byte
for address 0 first.

.. list-table:: Commands (sampled at the rising edge of ``ring_clk``)
   :header-rows: 1

   * - command
     - action
   * - ``ring_shift``
     - the chain shifts by one byte
   * - ``ring_update``
     - if the handshake is idle, the shadow takes addresses 0 to 11 (latencies
       clamped), its valid flag is set and a transfer to the core starts;
       otherwise the update is refused and ``refused`` is set
   * - ``ring_capture``
     - the chain takes the shadow at addresses 0 to 11 and the status byte at
       address 12, and every sticky status bit that it took as 1 is cleared

Every command acts on the values from before the edge. With ``ring_shift`` and
``ring_capture`` both high the capture wins. With ``ring_update`` and
``ring_capture`` both high, the shadow takes the old chain and the chain the
old shadow. The chain resets to 0. The shadow is not reset.

.. csv-table:: Register map and status byte
   :file: ring_map.csv
   :header-rows: 1

The core levels ``live`` and ``pending`` reach the ring through two-stage
synchronizers, so they show in a capture 2 to 3 ``ring_clk`` cycles after they
change. The sticky bits ``fs_close``, ``clamped`` and ``refused`` each mean at
least one event since the capture or the reset that last cleared them. A
capture takes a sticky bit's value from before its edge and clears it, and an
event at that same edge shows in the next capture. For ``clamped`` and
``refused`` the event is the update that sets them. For ``fs_close`` it is the
arrival in the ring of a frame-start error. With ``R`` the ``ring_clk``
period and ``T`` the ``clk`` period, the arrival follows the error by at least
3 R + T and at most 13 R + 8 T (3 to 14 ``ring_clk`` cycles at 1.1 or 1.25 GHz and
100 MHz), so at the ports two rules hold while both clocks run and no reset
comes (specification, section Status crossing):

- after a frame-start error, a capture no later than the first one
  13 R + 8 T after it reads 1;
- a capture reads 1 only if an error came between 13 R + 8 T before the
  previous capture and 3 R + T before itself.

``rst_n`` clears ``fs_close`` through the same crossing, so a capture reads the
clear up to 13 R + 8 T after the core reset ends. Release 1.0 cleared no
sticky bit at a capture.

From release 2.1 no frame-start error that the core takes after its reset is
lost, at any ratio of ``clk`` to ``ring_clk`` and with the two resets in any
order and overlap, as long as each reset is as long as the specification's
section Resets requires. After the power-up reset a capture reads ``fs_close``
as 1 only after such an error. Errors taken before a core reset may be
dropped.

From release 2.2 a reset of either domain, alone or with the other, may come at
any point of a transfer of the shadow to the core, at any ratio of ``clk`` to
``ring_clk`` and with either clock stopped. The core keeps its old set or takes
a complete set that the ring held, and an update that is not applied sets
``refused`` (rows below). Release 2.1 asked that a reset of one domain alone
start only while that handshake was idle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``ring_update`` while a transfer to the core is under way
     - refused, ``refused`` set, the shadow and the core keep their sets
   * - ``ring_update`` during a ring reset
     - neither taken nor refused
   * - ``ring_update`` in the first ``ring_clk`` cycle after a ring reset
     - taken if the handshake is idle; refused, with ``refused`` set, if a
       transfer that went on through the reset is still under way
   * - ring reset alone, at any edge of a transfer, at any ratio of ``clk``
       to ``ring_clk``
     - the transfer completes through the reset; the core takes the set
       written at the request, never a mix, or keeps its old set if it is in
       reset itself
   * - ring reset during a transfer with ``clk`` stopped
     - the request waits; updates are refused until the core has acknowledged
       and the handshake is idle again
   * - core reset alone, at any edge of a transfer
     - the transfer completes, with a copy only outside the core reset; the
       core holds ``want`` high through the reset and gets the shadow again
       after it
   * - ``ring_update`` while the core is in reset
     - refused, with ``refused`` set, while the ring sends its shadow again
       to the core; taken in the idle ``ring_clk`` cycle between two such
       transfers, and then applied after the core reset
   * - both resets during a transfer, in any order and overlap
     - the transfer completes; the core takes its set only if it sees the
       request outside its reset, and otherwise holds no set until the next
       accepted update; the shadow's valid flag is cleared
   * - two updates before a frame start
     - the newer set replaces the pending one; the last set that reached the
       core before the frame start applies
   * - a pending set at a frame start with two sets in flight
     - the set waits for a later frame start
   * - frame start in the transfer after a frame start
     - not a frame start: its scale is ignored, ``llr*_fs`` low, and a
       frame-start error is sent to ``fs_close``
   * - ``ring_capture`` and a status event at the same ``ring_clk`` edge
     - the capture reads the bit's old value and clears it, and the event
       sets it again, so the next capture reads 1
   * - ``ring_capture`` while a frame-start error is on its way to the ring
     - a capture before the request arrives reads ``fs_close`` as it was; the
       arrival sets it, and the next capture reads 1. Errors that come while a
       request is under way go with the next request. The two capture rules
       above hold for every sequence
   * - frame-start errors at every second transfer, with captures at any
       rate
     - the errors merge into few requests; the two capture rules above hold,
       so no error is lost, and a capture reads 1 only for a recent error
   * - ``rst_n`` alone while an error is on its way
     - a request already raised arrives; errors not yet in a request are
       dropped; then the core's clear arrives and ``fs_close`` reads 0 until
       a later error arrives
   * - ``ring_rst_n`` alone while an error is on its way
     - the crossing goes on; the error arrives during or after the ring
       reset and is read by the first capture after its arrival
   * - both resets together, at the lengths of the specification's section
       Resets, while an error is on its way
     - the error is dropped, or, where ``clk`` is slow, it can still raise
       its request before the core enters its reset and arrive after the ring
       has left its own; ``fs_close`` reads 0 after the resets unless an error
       arrived after the ring left its reset
   * - ``rst_n`` and ``ring_rst_n`` overlapping for less than 4 ``ring_clk``
       cycles
     - the ring sees both together at some edges or at none; errors taken
       before the later reset may be dropped, errors taken after the core
       reset are never lost, and ``fs_close`` may keep its value
   * - ``ring_capture`` in the first ``ring_clk`` cycle after a reset
     - after ``ring_rst_n`` alone: ``fs_close`` as it stands, ``clamped`` and
       ``refused`` 0; after ``rst_n`` alone: all three as they stand (the
       clear of ``fs_close`` arrives later); after both: ``clamped`` and
       ``refused`` 0, and ``fs_close`` 0 unless an error arrived after the
       ring left its reset (one taken after the core left its reset, or, with
       a slow ``clk``, one taken just before the core entered it)
   * - ``ring_clk`` stopped
     - the request waits, errors merge, and they arrive once the clock runs
   * - latency change with frames in flight
     - symbols whose old decision is due before the new frame start's LLR
       keep their outputs, later ones are dropped (valid low) at the next
       level; see the specification, section Latency changes and drains
   * - core reset in mid-traffic
     - every output valid low from the reset on, until a set is applied again
       at a frame start
   * - ring reset in mid-traffic
     - the core keeps running with its set
   * - stall held high across a core reset
     - the reset acts in full. The first edge after the reset is a transfer
       only if ``stall`` was low at the edge before, as at any other edge, so
       a sample held on the port through the stall is taken once, at the
       first transfer after the stall ends
