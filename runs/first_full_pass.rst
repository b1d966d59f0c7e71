First full pass to GDS
======================

The placed trial netlist was taken through the clock tree, routing, repair on extracted wires,
fill and the GDS merge, and then through the whole of sign-off. Six layouts were made on the way.
Each was judged at global and detailed routing, and the cause of its markers was found in the
router's report before the next one.

Clock tree
----------

The first tree hung the macro clock pins on the leaf nets like any register. A macro clock pin
loads 25 fF, about as much as a whole leaf, and the leaf drivers (BUFx4) slowed down under it::

    network latency u_pass1.p_term_invert[40]$_DFF_P_/CLK       186.9 (min)
    network latency u_coef_buffer.u_bank0.u_macro/clk           414.4 (max)
    macro_clock_twin_2/Y (BUFx4_ASAP7_75t_L)   26.0 fF   slew 88.5   delay 63.4

The tree stage now detaches the 24 macro clock pins, builds the tree, and gives each pin a buffer
of its own on the input net of the nearest ungated leaf driver. The cell (BUFx4, BUFx8, BUFx12f
or BUFx16f) and the place (beside that driver or beside the macro pin) are the pair that brings
the macro nearest to the registers that launch into it or capture from it, over both corners.

====================================== =========== =========== ============ ===========
Macro clock against its registers       leaf net    same cell   sized        sized and
                                                                             placed
====================================== =========== =========== ============ ===========
Worst gap, slow corner (ps)             +38.8       +51.2       +27.3        +14.7
Pin readings over 20 ps (of 48)         29          28          6            0
====================================== =========== =========== ============ ===========

On the final layout, extracted, the worst gap is within 20 ps at every pin and corner
(``make check-macro-clocks``).

Routing
-------

================================= ========= ========================================== =========
Layout                            Markers   Where                                      Setup /
                                                                                       hold (ps)
================================= ========= ========================================== =========
first floorplan                   1,576     east pin edge of transpose banks 2 and 6   +36.0 /
                                                                                       +12.4
banks 2 and 6 moved 216 nm        1,367     west pin edge of banks 1, 3, 5 and 7       +26.5 /
                                                                                       +9.3
M5 track phase MY 36, R0 24 nm    27        21 at seven register file pins, six M1     +21.7 /
                                            corner spacings at AOI221x1                +9.4
M5 blocked inside the pin edges   7         M1 corner spacing at AOI221x1 (padded)     not kept
AOI221x1 barred                   3         one knot of two nets in pass 1 logic       +27.2 /
                                                                                       +6.0
outline from the exact areas      0                                                    +19.5 /
                                                                                       +11.8
================================= ========= ========================================== =========

The register file's M4 pins end 24 nm short of its own supply stripes. The router's checker
showed the signal metal reaching 11 to 49 nm past the pins into the macro, against the stripe
ends::

    Short  srcs: net:_018550_ net:VSS  bbox = (129.0000, 93.0720) - (129.0360, 93.0960) on Layer M4
    Lef58SpacingEndOfLine  srcs: net:_018550_ inst:u_transpose_buffer.u_bank5.u_macro

An access via on an M5 track that crosses a pin near its inner edge puts its M4 pad within 12 to
16 nm of a stripe end. Banks with no such track (bank 0 throughout) routed clean, banks with one
did not. The floorplan now sets each bank's x origin modulo the M5 pitch (36 nm facing east, 24 nm
facing west), so the inner track cannot take a pad, and blocks M5 over a strip from 30 to 100 nm
inside the pin edge, where the router had still dropped a few vias. An M4 blockage over the same
strip was tried first and made it worse (3,243 markers), because the pins then touched it.

The six AOI221x1 markers were M1 corner spacings within the cell's own pin access, and free sites
beside the cells left them in place. AOI221x1 is barred from synthesis and repair (62 cells before).
The three markers of the next layout were one knot of two nets under the coefficient banks, which
a plain reroute of the two nets did not open. The ECO stage ``5_4_route_eco`` pads the cells within
1 um of each marker, moves them by at most 5 um and routes their nets again; it took that layout
from 3 markers to 0 with no change in slack. The final floorplan, sized from the exact cell, tap
and macro areas, routed with no marker, and the ECO stage found nothing to do.

Final layout
------------

Commit ``0392607``, one ``make signoff`` from a clean checkout, synthesis to GDS in about seven
minutes on 8 threads. The layout's own extraction (both corners, the flow's constraints, which
time func and mbist together and leave the test inputs free):

====================================== ==============================
Figure                                 Value
====================================== ==============================
Cells after synthesis                  119,696 (17,957 flops)
Die                                    277.884 x 185.220 um
Core utilization without fill          53.2% (51.9% at the floorplan)
Clock tree                             clk 17,889 sinks, hclk 68
Setup WNS, slow and fast               +19.5 ps
Hold WNS, slow and fast                +11.8 ps
Router markers                         0
SLVT share                             11.3% of 128,450 cells
Scan chains                            15 x 835 and 66 on ``hclk``
Macro clock gap                        within 20 ps at all 48 readings
====================================== ==============================

Every path into and out of a macro (``make macro-paths``) meets 941 ps in both modes:

.. list-table::
   :header-rows: 1

   * - Macro group
     - func setup, slow
     - mbist setup, slow
     - func hold, fast
     - mbist hold, fast
   * - coefficient, into / out of
     - +492.3 / +220.0
     - +416.5 / +220.0
     - +17.3 / +229.4
     - +15.4 / +229.4
   * - transpose, into / out of
     - +363.6 / +192.9
     - +351.8 / +192.9
     - +19.9 / +214.8
     - +20.1 / +214.8
   * - reorder, into / out of
     - +533.4 / +171.1
     - +480.1 / +171.1
     - +18.6 / +211.2
     - +17.3 / +211.2

Sign-off
--------

``make signoff`` on a clean checkout of ``0392607``: the flow to GDS, the own checks (all pass),
and ``signoff run signoff/itx.toml -j 4``. The run ended::

    FAIL  drc          3 of 4 items passed, 6460 s
            fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (73.95, 84.92) in itx, (80.69, 31.18)
            in itx, (38.42, 29.57) in itx and 1 more; stock blocks have none
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  routing      5 of 5 items passed, 7516 s
    PASS  mutants      2 of 2 items passed, 7879 s
    PASS  clocks       24 of 24 items passed, 9062 s
    SIGNOFF FAIL itx (not signed off): 27 passed; failed: drc, record; not applicable: frozen,
    antenna, rebuilt, levels, faults
    signoff: 9523 s, exit 2

Both failures now stand in ``signoff/pending`` with their figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - bench, gatesim
     - every run passes on the RTL, the synthesized netlist and the final netlist, from three
       random starts and all ones; ``mbist_cycles`` 5,636 on both netlists
   * - coverage
     - 99.3% of lines, 98.3% of branches
   * - mutants
     - 96.7% caught, 85.0% in control logic; the four survivors are those argued unreachable in
       ``tb/README.rst``
   * - equiv, rtl
     - proved against synthesis; against the RTL 24 of 55,739 points (``u_pass1.hold_data``
       bits) rest on 20,000 random cycles
   * - crossings
     - the five listed schemes cover every crossing in func and mbist
   * - slack
     - setup +34.4 ps at SS and +221.3 ps at FF in func and mbist, +460.1 ps at SS in shift;
       hold +13.1 ps at FF in every mode
   * - ir
     - 1.57% of the supply (11.0 mV) at the workload's power, fed from the 25 VDD and 26 VSS pin shapes on M9
   * - power
     - 135.4 mW at TT over the workload run: 95.1 internal, 14.1 switching, 2.2 leakage; 94.8 mW of it the macros by their Liberty and the locked 1.5 mW each, 8.9 mW the clock
   * - clocks
     - skew 29.7 ps, port skew 15.1 ps, latency 287 ps at SS, clock-pin slew 29.4 ps
   * - lvs, routing, grid, macros, placement, electrical, sdc, constrained, exceptions
     - pass; no router marker on the whole die
   * - drc
     - 4 markers of ``V0.M1.AUX.3`` in the 107 of 532 windows drawn, at V0 cuts inside four
       cells where the router's M1 joins the cell's M1; 125,568 markers of the 18 rules that
       stock blocks break too are not judged

Failed or unchecked
-------------------

* DRC fails on ``V0.M1.AUX.3`` (``signoff/pending``), and the deck saw a fifth of the die.
* ``record`` failed because ``runs/signoff.csv`` has no row; the run was made without
  ``--record`` (``signoff/pending``).
* Global routing ends with 79 gcell edges over the adjusted capacity (85 tracks, all edges with
  free tracks). Lower adjustments (M2 0.40, M3 0.25, M4 0.15, M6 0.05) left 38 tracks, and
  routability-driven placement left 70 and cost 10 ps of setup at global routing, so neither was
  kept. The detailed route has no marker.
* The macros' timing views are typical only, so every path through a macro is an estimate with
  a 10% derate.
