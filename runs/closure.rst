Closure inside the frozen outline
=================================

The first full pass (commit ``0392607``) ended SIGNOFF FAIL on ``drc`` and ``record``, and its
global route ended 85 tracks over the adjusted capacity. This record covers the classes closed
since, on the netlist of the RTL change that findings F1 and F2 of the design review called for,
inside the frozen outline (277.884 x 185.220 um) and pin map.

Netlist
-------

The RTL change (BIST_SEL rule, register-file read bypass in test) took the synthesized netlist
from 119,696 to 121,157 cells by sign-off's count (121,173 in synthesis's own report) and from
17,957 to 17,959 registers. The floorplan now takes the die as fixed and places
every port from ``flow/settings/pins.tcl``, which ``scripts/pin_map.py`` wrote from the routed DEF
of ``0392607``. Starting utilization at the floorplan is 51.95%.

The bypass adds one 2:1 selection to every register-file read. Before it, the worst read path on
the routed layout of ``0392607`` had +247.5 ps at SS (``flow/report_read_path.tcl`` on that
layout)::

    read path: func slow worst setup slack from the register files    247.5 ps
    read path: func fast worst setup slack from the register files    575.7 ps

After it, on the routed layout of this closure (``make read-path``)::

    read path: func slow worst setup slack from the register files    318.7 ps
    read path: func fast worst setup slack from the register files    600.9 ps

The layouts differ in placement, so the two figures are not a measure of the selection's delay,
but the read paths keep about 250 to 320 ps in hand either way, and the bypass costs no setup
that matters at the block's clock.

DRC class V0.M1.AUX.3
---------------------

The four markers sat at V0 cuts under horizontal M1 tabs of the cells' own pins (OAI21x1, OR2x2
and two XOR2x2). The deck wants M1 flush with a V0 on at least one pair of sides. At each marker
the router had put two access vias 36 nm apart, one on each side of the tab on the M2 tracks, and
joined them with M1 wires over the tab::

    V0   37.548 29.286 37.566 29.304    (XOR2x2, the cell's own cut)
    M1   37.543 29.286 37.574 29.304    cell tab, horizontal
    M1   37.548 29.268 37.566 29.322    router wires, vertical, over the tab
    M1   37.548 29.266 37.566 29.288    and 29.302 to 29.324, the two VIA12 pads

With the router's vertical M1 over the horizontal tab, the V0 was enclosed on all four sides.
Detailed routing had M1 as its lowest layer, while global routing used M2 to M7, so the router was
free to draw M1 anywhere. It now routes from M2 (``-bottom_routing_layer`` follows
``min_signal_layer``); pins are still reached by VIA12 on the pin shapes, and its checks still
read M1. The routed DEF of ``0392607`` held 26,197 router M1 wires and patches; the new one holds
none.

=============================================== ============ ================== ==============
Layout and draw                                 Windows      V0.M1.AUX.3        Other rules
                                                drawn        markers            judged
=============================================== ============ ================== ==============
``0392607``, sign-off's own draw                107 of 532   4                  0
``fec6834``, sign-off's own draw                107 of 532   0                  0
``fec6834`` layout, ``--seed 1``                107 of 532   0                  0
``fec6834`` layout, ``--seed 2``                107 of 532   0                  0
=============================================== ============ ================== ==============

The seeded draws ran with ``signoff run --only drc --seed N`` on the working copy's layout,
whose DEF is identical (same SHA-256) to the one that the clean checkout of ``fec6834`` built.
The three draws also reported 66,361, 65,184 and 67,416 markers in the rules that stock blocks
break too, which sign-off does not judge.

Global routing overflow
-----------------------

The overflow is the global router's count of tracks over the capacity left by the layer
adjustments (M2 0.50, M3 0.35, M4 0.20, M5 0.15, M6 and M7 0.10), read from ``GRT-9010``; the
router stops once every edge has free tracks, so these are left as they are. Setup and hold are
the flow's own, at both corners, after repair on the global routes.

The first picture (``runs/congestion_before.png``, drawn by ``scripts/congestion_map.py`` from the
placed DEF and the router's congestion report) shows the new netlist in the old settings: cells
by density in grey, macros in blue with their pin edges dark, and overflowing gcell edges in red
(horizontal) and orange (vertical).

.. image:: congestion_before.png
   :width: 560

What it showed:

* 16 of the 103 edges straddled the west pin edge of transpose bank 7 (x 158.46 to 159.60 um,
  y 100 to 122 um), where the macro leaves 3 to 6 tracks a gcell and the placer had packed logic
  up to the pins. The lower channels between the transpose pairs (12.27 and 11.84 um wide) held
  1,389 and 1,375 cells, the upper ones 547 and 420. The gap between the transpose rows is 22.56
  um.
* Pass 1 writes every bank. Value (vector p, index i) goes to bank (p + i) mod 8 from lane p mod
  4, so each bank's write data is a registered choice of the engine's four output lanes, and the
  84-bit output bus reaches all eight banks, four of them beyond the first pair. On the routed
  layout of ``0392607``, 312 nets crossed the line between the pairs (x = 137.5 um) within the
  band between the rows, 85 on M2, 162 on M4 and 66 on M6.
* The rest were single tracks in the engines, mostly beside clusters of full adders (FAx1), and
  columns under the M7 straps.

=========================================== ================ ================ ============
Run (from the new netlist)                  Overflow, first  Overflow, after  Setup /
                                            route            repair           hold (ps)
=========================================== ================ ================ ============
old settings (commit ``e8ef26a``)           111 on 109       108 on 103       +21.7 / +12.7
A: no cells in 2 um outside each pin edge   83 on 78         77 on 70         +18.0 / +12.8
B: A, placement density 0.62 to 0.55        33 on 32         33 on 33         +21.0 / +13.4
C: A, density 0.50                          41 on 39         39 on 38         +17.2 / +12.6
D: A, density 0.45                          28 on 28         25 on 24         +21.0 / +12.3
B, routability-driven, target 0.85          31 on 31         30 on 29         +20.9 / +12.3
B, two rounds of padding at the spots       21, then 27      25 on 24         +20.2 / +13.3
B, a free site beside every FAx1            57 on 54         53 on 49         +16.3 / +13.1
J: B, routes not ordered by slack           13 on 13         16 on 16         +21.3 / +10.4
K: J, rail vias of two cuts                 0                0                +18.7 / +10.2
K with the tree of the next section         0                0                +20.6 / +10.2
=========================================== ================ ================ ============

The pin-edge strip (soft placement blockages, so repair buffers may still go there) and the lower
density removed the pin-edge and adder-cluster spots; below 0.55 the count hardly moved while the
wires grew, and padding the spots or the adders only moved them. Routed by slack first, the critical tenth of the nets took the short ways and left the rest
to detour; without it the same placement (B) gave 13 in place of 33. Eight of the last thirteen
lay in the columns under the M7 straps (x = 2.16 + 10.8 k + 1.63 um, the VSS strap). The stack
from each M2 rail to the straps took the strap's width, seven cuts, at every row, and its M3 to
M5 bars blocked the tracks there. With two cuts a row, M3 and M5 gained 8% and 7% of their
capacity and the route ended with no overflow before and after repair.

.. image:: congestion_after.png
   :width: 560

The detailed route then started from no overflow and ended with no marker (72 after its first
pass, 0 after the fourth).

Sign-off's ``ir`` judged the grid with the two-cut stacks: 1.67% (11.7 mV) static drop from the
M9 pins, against 1.57% with seven cuts on the layout of ``0392607`` and the limit of 2.5%.

Macro clocks
------------

With the new placement the clock of reorder bank 0, 55 um from its nearest leaf, came out over
the 20 ps bar of ``make check-macro-clocks`` on the extracted layout, though the tree's own
estimate had it at 18.3 to 19.5 ps::

    macro clock: u_reorder_buffer.u_bank0.u_macro/clk  slow  pin 300.2 ps, 170 registers 279.2 ps, gap +21.1 ps OVER

No buffer size helped (the routing ECO stage, which now tries them on extracted wires, kept
BUFx12f at 21.1 ps). The late arrival came from the leaf level itself: the twin sat on its leaf's
input net. Each twin may now also hang one buffer level up and stand halfway to its macro; the
tree picks, for each macro, the net, place and cell that bring it nearest over both corners.

=========================================== ================== =================================
Tree                                        Worst estimate,    Extracted, all 24 pins and both
                                            per twin           corners
=========================================== ================== =================================
twins on the leaf's input net               4.3 to 19.5 ps     +21.1 ps at reorder bank 0, over
leaf or one level up, three places          0.4 to 6.6 ps      -5.3 to +10.6 ps
=========================================== ================== =================================

Mutants
-------

The clean-checkout CI run of commit ``83cab02`` drew mutants afresh, since the RTL had changed,
and left six survivors (90.0%, control 85.0%): 8, 10, 18, 95, 100 and 102. Survivor 18 (the AHB
slave's write flag taken every cycle) turned a read held by the bridge, while the next write's
address phase waited, into a write of whatever lay on ``ahb_hwdata``. The ``ahb`` run now reads
CTRL back to back ahead of a write with 0 on ``ahb_hwdata``, and fails with the mutant in place.
That check came after the closure run, so sign-off's own draw was run again on it
(``--only lock,design,bench,mutants``): 93.3%, control 85.0%, survivors 8, 10, 95, 100 and 102.
The testbench notes give the reason each of these cannot reach a port; for 95, 100 and 102 it
is reasoning without a new measurement.

CI
--

CI now stops at detailed placement and adds coverage and the goals with the placed die. The
first clean-checkout run failed sign-off's design check: the new CTRL race case and the collar
assertion reached inside the design, which the bench may not do, and the mutant harness could
not build the bench. The assertion moved into the collars and the race case became a sweep at
the ports. The next clean-checkout run of ``.ci/run`` (commit ``83cab02``, empty HOME) passed in
1,726 s, while the closure run and two DRC draws shared the machine and the sign-off part ran on
6 cores in place of 12; its flow part took 305 s. A clean-checkout run of commit ``463a652``, alone
on the machine, passed in 1,369 s: the flow to detailed placement with equivalence 255 s,
sign-off's bench, coverage, mutants and goals about 9 minutes, the model and engine tests and the
early checks the rest. That is over the aim of 20 minutes by about 3 minutes; the routed stages
are already out of CI, and what remains is what the specification asks CI to run.

Timing and the rest
-------------------

One ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``fec6834`` rebuilt the design
from synthesis (its final DEF has the same SHA-256 as the working copy's), ran the own checks and
then sign-off on four cores, in 10,856 s::

    scan shift: PASS
    floorplan check: PASS (0 faults)
    macro clock check: 0 of 48 pin readings more than 20.0 ps from their registers
    macro paths check: func, 0 of 24 readings below zero
    macro paths check: mbist, 0 of 24 readings below zero
    PASS  drc          3 of 3 items passed, 7363 s
    PASS  routing      5 of 5 items passed, 8546 s
    PASS  slack        63 of 63 items passed, 4743 s
    PASS  clocks       24 of 24 items passed, 10166 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS itx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ======================== ========================
Figure                              ``0392607`` (first pass) ``fec6834`` (closure)
=================================== ======================== ========================
Cells after synthesis (sign-off)    119,696                  121,157
Setup, SS / FF (func, mbist)        +34.4 / +221.3 ps        +45.3 / +239.2 ps
Hold, FF, every mode                +13.1 ps                 +11.7 ps
Shift setup, SS                     +460.1 ps                +466.7 ps
Clock skew, port skew               29.7, 15.1 ps            30.4, 13.3 ps
Clock latency, SS                   287 ps                   283 ps
Power, TT                           135.4 mW                 136.3 mW
Static IR drop                      1.57%                    1.67%
Coverage, lines / branches          99.3 / 98.3%             99.3 / 98.2%
Mutants (control)                   96.7% (85%)              90.0% (85.0%), own draw
Utilization without fill            53.2%                    53.8%
DRC, judged markers                 4 (V0.M1.AUX.3)          0
Verdict                             FAIL (drc, record)       PASS
=================================== ======================== ========================

The mutant figures come from different draws, since the RTL changed. The record check had
nothing to compare on a run that writes the file; ``runs/signoff.csv`` holds that run's figures,
and the next full run is compared with them.

What was not checked or stays open
----------------------------------

* Sign-off's DRC judged three draws of 107 of the die's 532 windows (its own and two seeds); the
  windows that none of them drew are unchecked.
* Mutant survivors 8, 10, 95, 100 and 102 have no test (reasons in the testbench notes).
* The macros' timing views are typical only, so the macro paths and the macro power are
  estimates.
* The global router's overflow is read from its message (``GRT-9010``); it stops once every edge
  has free tracks, and nothing in the flow fails on overflow by itself.
* The two-cut rail stacks were judged by sign-off's ``ir`` and ``drc`` on the final layout only,
  with no separate measure of the rails' via resistance.
