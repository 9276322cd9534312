r15: hold buffers at their cause, and SRAM clocks ahead of the registers
========================================================================

Hold repair added 4,012 buffers to r11, about a tenth of its cells, 3,093 after the clock tree and
919 after global route. This run breaks them down by endpoint and clock relation, fixes the two
largest classes at their cause and moves the SRAM clocks to where the SRAM budgets want them. Both
changes went into one trial build from the same RTL (b8f910b), judged at global route, then routed
and signed off. Its layout is the one that ``make signoff`` now rebuilds.

Breakdown
---------

``make hold-report`` (``scripts/hold_buffers.tcl``) follows each hold buffer forward to the flops,
clock gates or SRAMs that its chain ends on, takes the worst hold path into that endpoint at the fast
corner, and traces both clock pins up the tree. The relation says where the two clocks part: on one
leaf net, behind different clock gates, at the root's own net, lower on one ungated branch, or not at
all because the path starts at a port. On the databases after global route:

============================= =========== =========== =================================================
endpoint class, relation      r11         r15         cause
============================= =========== =========== =================================================
scan SI, across clock gates   1,942       67          chain order cut across the gated branches
scan SI, one branch           291         372         15 ps repair margin and 8 ps uncertainty on a
                                                      direct QN to SI hop
scan SI, same leaf            263         321         as above
scan SI, from port            14          19          input minimum delay of 0 against the mean
SRAM input, across gates      618         46          50 ps SRAM hold with the SRAM clock at the mean
functional D, across gates    582         279         skew between gated branches, about 17 ps
functional D, from port       221         288         input minimum delay of 0 against the mean
functional D, other           3           3
ring, all                     77          75          ring ports and the ring's short shift hops
other (clock gate SE)         1           2           from the ``scan_en`` port
all                           4,012       1,472
============================= =========== =========== =================================================

Before repair, with hold repair left out of the clock tree stage, the same script counts the endpoints
under the margin at the fast corner::

    r11  endpoints under the hold margin of 15 ps at the fast corner: 2433
      SRAM input             across clock gates       227      -7.9     -11.5      50.0
      functional D           across clock gates       239       9.3     -25.6       5.2
      functional D           from port                 80     -13.9    -144.4       4.4
      scan SI                across clock gates      1488       6.4     -20.3       5.5
      scan SI                one branch               235      13.5     -11.2       5.5
      scan SI                same leaf                105      14.6      -8.4       6.0
    r15  endpoints under the hold margin of 15 ps at the fast corner: 818
      functional D           across clock gates       145      11.0     -24.7       4.8
      functional D           from port                 79     -21.7    -147.6       4.3
      scan SI                across clock gates        45       9.2     -21.4       5.3
      scan SI                one branch               336      13.4     -11.2       5.5
      scan SI                same leaf                143      14.7      -8.5       6.2

The columns are count, mean slack, mean clock skew term (uncertainty and CRPR included, so a hop
within one leaf reads about -8 ps) and mean hold time, in ps. At a margin of 0 the r11 tree had 420
endpoints below zero, 187 of them SRAM inputs and 161 scan hops across gates. The r15 tree has 76,
69 of them functional inputs from ports.

Causes and changes
------------------

- Scan hops across gated branches. The chains were cut from one serpentine over all flops, so
  neighbours on a chain were often behind different clock gates, whose branches the tree balances
  only to about 12 ps. Every such hop carried that skew into a hold check. The stitch stage now
  groups the flops by the clock gate that drives them (130 groups on clk, one on ring_clk), takes
  each group in a serpentine, orders the groups by their centres and starts each group at its end
  nearer the last flop. The chains stay balanced (836 to 837 flops and 190).
- SRAM inputs. The SRAM's hold time is 50 ps at every corner, and its clock arrived with the
  registers (0.6 to 5.8 ps after the mean in r11), so most of its write inputs needed buffers. The
  read and write paths have 490 ps and more to spare (specification, section Floorplan and
  clocking), so the clock tree stage now clocks each SRAM 80 ps ahead of the register mean at the
  slow corner, within 12 ps. Each tap is a buffer on an ungated net of the tree's upper levels,
  placed by the driver or by the SRAM pin. The net, the buffer (BUFx4 to BUFx12f) and the place are
  chosen by trial, nearest the target, and the taps are placed again against the new mean until
  every lead lies in its window, because a tap on the root's net slows the whole tree a little.
  This replaces the BUFx4 in front of each pin, which moved the arrival by more than the old window.
- The margin (15 ps at both corners), the uncertainty and the derates are unchanged, so the scan
  hops within one branch and the port inputs keep their buffers. A smaller margin would remove most
  of the first and leave sign-off's hold below r11's, and the port inputs follow from the
  specification's minimum input delay of 0.

The clock tree stage of r15 tapped (estimates at the slow corner)::

    cts: u_stage1.u_ram_hi.u_macro/clk tapped from clk_trunk2223 by BUFx4_ASAP7_75t_L at the pin, 89.1 um away, at 138.9 ps (target 135.5 ps)
    cts: u_stage1.u_ram_lo.u_macro/clk tapped from clknet_2_3__f_clk_trunk2223 by BUFx12f_ASAP7_75t_L at the pin, 98.6 um away, at 136.4 ps (target 135.5 ps)
    cts: u_stage2.u_ram_hi.u_macro/clk tapped from clknet_2_3__f_clk_trunk2223 by BUFx10_ASAP7_75t_L at the pin, 19.9 um away, at 135.0 ps (target 135.5 ps)
    cts: u_stage2.u_ram_lo.u_macro/clk tapped from clknet_2_3__f_clk_trunk2223 by BUFx12f_ASAP7_75t_L at the pin, 53.3 um away, at 135.7 ps (target 135.5 ps)
    cts: round 3, u_stage1.u_ram_hi.u_macro/clk leads the mean register arrival of 215.8 ps by 76.9 ps

A target of 90 ps did not converge in three rounds (16.6 ps off at best), because the taps cannot
start ahead of the root.

The clock report of the routed layout, with sign-off's parasitics, gives the SRAM arrivals and their
leads on the mean arrival at the flip-flops (ps)::

    SRAM clock pin                        SS at   lead    TT at   lead    FF at   lead
    u_stage1.u_ram_hi.u_macro/clk         129.5   73.1     94.5   54.7     74.8   44.8
    u_stage1.u_ram_lo.u_macro/clk         133.6   69.0     99.3   49.9     80.5   39.1
    u_stage2.u_ram_hi.u_macro/clk         134.4   68.2     97.4   51.8     77.1   42.5
    u_stage2.u_ram_lo.u_macro/clk         127.8   74.8     93.4   55.9     74.6   45.0

The routed leads are 3 to 6 ps under the tree stage's estimates, and the worst SRAM input holds by
+17.4 ps at FF, with 46 hold buffers left on SRAM inputs.

Results
-------

Sign-off figures are from the whole runs of r11 and of r15 (``-D flow=build/exp1``), the clock
figures from ``make clock-report`` on each. The r15 run passed every check but ``record``, whose
cell area moved by 3.8%; the figures were recorded afterwards.

========================================== ======================= =======================
figure                                     r11                     r15
========================================== ======================= =======================
hold buffers after the tree                3,093                   1,000
hold buffers after global route            919                     472
hold buffers in all                        4,012                   1,472
design area after global route             8,580 um2               8,365 um2
cell area, sign-off                        5,707.3 um2             5,492.1 um2
routed utilization of the L                56.9%                   55.5%
wire length, sign-off                      182,770 um              185,820 um
power, workload                            49.09 mW                48.72 mW
setup slack, sign-off (func/SS)            +37.0 ps                +37.2 ps
hold slack, sign-off (func/FF)             +13.5 ps                +13.5 ps
SRAM inputs, hold at FF                    +13.8 to +20.2 ps       +17.4 to +26.9 ps
SRAM writes, setup at SS                   +491.6 ps               +451.0 ps
SRAM reads, setup at SS                    +582.9 ps               +665.0 ps
SRAM reads, hold at FF                     +154.9 ps               +122.7 ps
SRAM clock lead at SS                      -0.6 to -5.8 ps         +68.2 to +74.8 ps
stall port to copies, setup SS, hold FF    +254.0, +23.0 ps        +243.0, +26.4 ps
static drop, VDD and VSS                   2.16% and 1.74%         2.14% and 1.71%
port skew from the mean, sign-off (SS)     11.2 ps                 13.5 ps (limit 45.5)
flip-flop clock skew at SS, clock report   not separated           28.1 ps
SLVT share of the cells, own count         8.7%                    7.7%
========================================== ======================= =======================

Setup and hold at sign-off are as in r11, so no margin fell. The worst hold endpoints are still scan
hops within one branch (``g_lane[2].u_level2.minimum_zero[1][1]$_DFF_P_/SI``, +13.5 ps), the worst
setup a level-2 candidate register (+37.2 ps). The flip-flops' skew over all sinks is 28.1 ps at SS,
against 23.7 ps over all sinks in r11, because the taps load the tree's upper nets.

Not run or not checked
----------------------

- The scan hops are ordered before the tree is built, by clock gate, not by leaf. Ordering them again
  after the tree, within each leaf's sinks, was not tried; it would address the 372 buffers on hops
  within one branch only if the margin were lowered too.
- The gated branches were not balanced any closer, so 279 functional endpoints across gates keep their
  buffers.
- The SRAM figures rest on the macro's typical-only timing view and are estimates.
