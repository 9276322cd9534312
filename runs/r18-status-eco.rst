r18: the ECO of release 1.1
===========================

Release 1.1 makes the three sticky status bits clear at a ``ring_capture`` that reads them and carries
frame-start errors from the core into the ring through a four-phase crossing (specification, section
Status crossing). The change is an ECO on the routed layout of release 1.0: the RTL, constraints and bench
changes are the patch set in eco/, and ``eco/layout.tcl`` edits the database of release 1.0. This record
covers the crossing's reviews, how the edit was derived, and the layout trials. All runs here are on
a build of release 1.0 from this checkout, whose routed DEF equals that of r15 and r17 byte for byte, and
whose ``make signoff`` passed in 11 min 44 s.

Reviews
-------

The first revision of the crossing cut the request when the core saw both resets and cleared
``fs_close`` only when the ring saw both resets. Its review found six faults (design review, C1 to C6),
two of them in what a reset does: a core reset of 4 cycles inside a ring reset let the core take a stale
acknowledge for its next request and lose that request's error (C1), and ``fs_close`` no longer cleared
with ``rst_n`` (C2). The second revision has no reset on the request, lets only the acknowledge take it
down, holds the acknowledge up while the ring sees both resets, and sends a clear ahead of later errors
after a core reset. Its review found that an acknowledge forced at a single edge let a request arrive
after the core had retired it (D1); the acknowledge now stays up one edge longer (``u_ring.fs_flush``).
The reviewer's own four-state simulation of the crossing found no failure with that fix.

Derivation of the edit
----------------------

The patched RTL was synthesized with the flow's own script and compared with the synthesized netlist of
release 1.0 by ``make eco-compare`` (``scripts/compare_netlists.py``, register by register, on the set of
registers and ports that each D input reads and on each register's clock)::

    registers: 6903 before, 6911 after
    added    u_ctrl.fs_clear / fs_clear_pending / fs_request, u_ctrl.u_fs_acknowledge_sync.stage1/2,
             u_ring.fs_acknowledge / fs_close / fs_flush
    clock    u_ctrl.fs_close  u_ctrl.u_level1_gate.u_icg -> clk
    reads    u_ctrl.fs_close  gains u_ctrl.fs_clear_pending, u_ctrl.fs_request, u_ctrl.stall_copy_l1,
             u_ctrl.u_fs_acknowledge_sync.stage2; loses none
    reads    u_ring.chain[12][0]  gains u_ring.fs_close; loses u_ring.u_fs_close_sync.stage2
    reads    u_ring.clamped  gains port ring_capture; loses none
    reads    u_ring.refused  gains port ring_capture; loses none
    reads    u_ring.u_fs_close_sync.stage1  gains u_ctrl.fs_request; loses u_ctrl.fs_close

(The lines of added registers are shortened here.) Nothing else changed, so the edit is those eight
registers and the inputs of five. ``eco/layout.tcl`` makes it by query: it finds the registers by name and
the gates that feed the changed inputs by walking back from them, checks that each has the form it has in
release 1.0 (for example the AO32 that feeds ``u_ctrl.fs_close`` with the frame-start input on A3), and
stops on any other form. The pending mark ``u_ctrl.fs_close`` keeps its cell and moves to the nearest
ungated ``clk`` leaf; the synchronizer of release 1.0's status level, ``u_ring.u_fs_close_sync``, becomes
the request's synchronizer by moving the input of the inverter in front of it. The new logic uses the
kit's LVT cells and is named ``eco11_*``.

Layout trials
-------------

================================ =========================================================================
trial                            outcome
================================ =========================================================================
first edit                       43 cells, 65 nets, no DRC; sign-off's netlist reader refused the netlist,
                                 because new cells and nets shared names
names kept apart                 whole run without the bench (``--only logic,timing,layout,decks,project``):
                                 equivalence, RTL, crossings, slack, LVS and routing passed; frozen failed
                                 only on an exception for fill, which sign-off does not count as a change
acknowledge held one edge more   45 cells; the floorplan check failed: the three new core scan flops made
                                 one clk chain 840 long against 836 to 837
chains kept balanced             hold at the fast corner on the flow's extraction 7.1 ps at
                                 ``u_ctrl.fs_request``/SI and 10.5 ps at ``u_ctrl.fs_close``/SI, whose
                                 clock moved to the free leaf, under the flow's margin of 15 ps
hold buffers on touched inputs   47 cells (45 and two hold buffers), 72 nets routed again, no DRC; worst
                                 hold back to 13.8 ps on the flow's extraction
================================ =========================================================================

A hold estimate on placement parasitics had shown 13.8 ps at ``u_ctrl.fs_request``/SI and missed
``u_ctrl.fs_close``/SI, whose routed clock leaf changed. The ECO therefore checks the touched inputs on
the extracted wires after routing, buffers those under the margin and routes the buffers' nets again.

The last layout through sign-off without the bench (``build/signoff/eco_try3``)::

    PASS  frozen       5 of 5 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  rtl          7 of 7 items passed, 336 s
    PASS  crossings    6 of 6 items passed, 83 s
    figures: ... cell_area_um2=5497.9 wire_length_um=1.8624e+05 power_mw=48.731 setup_slack_ns=0.037188 hold_slack_ns=0.013472 ...

with ``cells_added`` 47, ``cells_moved``, ``cells_removed`` and ``cells_resized`` 0, and ``nets_rerouted``
71 (the ECO routed 72 again; sign-off counts 71 as changed). Goals and record failed there only because
the bench was not run and the configuration had no record yet. On the same layout ``make eco-after`` passed:
the ECO stage found nothing to repair (setup 36.6 ps, hold 13.5 ps), the scan shift passed through all nine
chains (longest 838), the reset check, the proof that the edited netlist equals the patched RTL,
the floorplan check, the hand-off check (13 of 13), and release 1.1's abstract equalled
release 1.0's.

=========================== ============== ==============
figure                      release 1.0    this trial
=========================== ============== ==============
setup, func/SS              +37.2 ps       +37.2 ps
hold, func/FF               +13.5 ps       +13.5 ps
cell area                   5,492.1 um2    5,497.9 um2
wire length                 185,824 um     186,241 um
workload power              48.72 mW       48.73 mW
static IR drop, VDD         2.14%          2.14%
=========================== ============== ==============

Not run here
------------

The bench, coverage and mutants of release 1.1 and the whole sign-off run with ``--record`` come with the
release run (r19).

Moved from the specification
----------------------------

The core register ``u_ctrl.fs_close`` keeps the name of release 1.0's sticky bit, which the ECO kept. Since
the ECO it marks the frame-start errors that wait to be sent to the ring. The specification gave this note
until release 5.0.
