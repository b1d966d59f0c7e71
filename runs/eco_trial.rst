Trial metal-only change on release 1.2
======================================

The trial change sets the revision byte to 0x02 and adds a read-only STATUS bit, in metal alone,
on the routed layout of release 1.2 (main commit ``0000562``, flow of ``8d892bf``, final DEF
SHA-256 ``41fb2203cbeea504...``, 110 spare groups). It is no release and stays out of ``make
signoff``. It was run as ``make eco ECO=trial ECO_BASE=<base build>/flow``, then ``make
eco-checks`` and one sign-off run of the copy (``make eco-signoff``) with the groups ``logic``,
``timing`` and ``decks``, the checks ``bench`` and ``gatesim``, and ``goals``, and a second with
``routing`` alone.

The change
----------

``eco/trial/patch.diff`` changes the RTL and the benches of the copy:

- ``REVISION`` becomes 8'h02, which sets the VALUE parameters of revision bits 0 and 1 of
  ``u_core_regs`` (ID 0x49545802).
- ERROR_ANY is a register in ``core_regs`` that loads the OR of the three error flags each core
  clock, cleared synchronously by ``rst_n``, and STATUS (0x002) reads it as bit 3.
- The bench's ``ahb`` run checks that STATUS bit 3 is set with three and with two error flags
  and clear once the last is cleared, and every ID read expects 0x49545802. The power-up reset
  bench expects the new ID. The bench keeps its twelve runs.

The mapping in ``eco/trial/edits.tcl`` uses seven spares of two groups, chosen as the nearest of
their kind (``eco_spares_near``): group 023 lies 3 to 5 um from the error flags, group 005 about
10 um from the read data's D net. The read path reuses the existing STATUS decode, which already
selects read data bits 0 to 2 through an inverter, and the inverted core reset that already clears
the bridge's read data.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - ``spare_023_nand2_0``
     - QN of error flags 1 and 2
     - ``eco_flags_1_2`` (flag 1 or flag 2)
   * - ``spare_023_inv_0``
     - ``eco_flags_1_2``
     - ``eco_flags_1_2_clear``
   * - ``spare_023_aoi22_0``
     - inverted reset (``net4929``) on both A inputs, QN of flag 0 and ``eco_flags_1_2_clear``
     - ``eco_error_any_next`` = rst_n and any flag
   * - ``spare_023_dff_0``
     - D ``eco_error_any_next``, CLK ``clknet_leaf_17_clk``
     - ``eco_error_any_n`` (QN)
   * - ``spare_023_inv_1``
     - ``eco_error_any_n``
     - ``eco_error_any``
   * - ``spare_005_nor2_0``
     - inverted STATUS decode (``_034952_``), inverted reset
     - ``eco_status_error_select``
   * - ``spare_005_ao22_0``
     - old D net ``_055752_`` on both A inputs, ``eco_status_error_select``, ``eco_error_any``
     - ``eco_read_data_3``, onto the D pin of ``u_reg_bridge.response_read_data[3]``

Every spare carries dont_touch in the base, and the database refuses to disconnect a pin of such a
cell (ODB-0370, seen on ``spare_023_inv_1``), so each reconnection clears the flag and sets it
again. The spare flop holds ERROR_ANY with its true value, as synthesis does, and the read path
gates it with the reset because the bridge's read data register clears in reset. Revision bits 0
and 1 each trade the nets of their two tie cells. ``clknet_leaf_17_clk`` is the nearest ungated
leaf of ``clk``, 6.1 um from the spare flop, and already clocks the error flags.

Layout
------

The stage took 80 s, of which global and detailed routing of the changed nets took 7.5 s. The
scratch session held 129,993 nets with 2,426,330 shapes as special wiring, and the router left no
violation (``check_wiring``: 0 faults). The report against the base DEF::

    cells added: 0
    cells removed: 0
    cells moved: 0
    cells resized: 0
    nets reconnected: 20
    nets rerouted: 18
    nets named by the change: 18
    layers touched: M1 V1 M2 V2 M3 V3 M4 V4 M5
    layers held: V5 M6 V6 M7
    eco report: PASS

A second ``make eco`` from the committed stage gave the same final DEF and netlist (SHA-256
``aed0dc939514fa30...`` and ``e909de7d0691fc2b...``), the DEF that sign-off read. The 20 changed
nets are the 18 that are rerouted and the idle tie outputs of revision bits 0 and 1 (``_024200_``,
``_024201_``), which have one pin and no wire before and after. The rerouted nets are the three
error flags' QN nets, the STATUS decode, the inverted reset, the two revision bit nets, the old D
net, the clock leaf, the two groups' tie-low nets and the seven new nets. Sign-off's ``frozen``
gave ``nets_rerouted=18``, the same count, with ``cells_added``, ``cells_removed``, ``cells_moved``
and ``cells_resized`` at 0, and passed ``base_layers``, ``pins``, ``outline`` and the held layers
V5, M6, V6 and M7. The new wires use M2 to M4 only. V4 and M5 count as touched because the old D
net and the clock leaf had M5 wires in the base, which went with their reroute.

Timing
------

Sign-off's worst slack of the trial against release 1.2's record run, which signed off the same
base DEF, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, base
     - Setup, trial
     - Hold, base
     - Hold, trial
   * - func and mbist, SS
     - +17.8
     - +17.8
     - +29.8
     - +29.8
   * - func and mbist, FF
     - +211.3
     - +211.3
     - +14.1
     - +14.1
   * - shift, SS
     - +390.0
     - +390.8
     - +23.7
     - +23.7
   * - shift, FF
     - +629.1
     - +629.3
     - +11.1
     - +11.1

The largest changes are on paths through the rerouted nets, all far from the bar: at SS, setup
to ``response_read_data[3]`` fell from +374.2 to +325.4 ps (the added AO22), and the access clock
gate's enable and ``enable_history[0]`` lost 49 ps each to the longer inverted reset net (+336.0
and +515.4 ps left). The spare flop's D has +556.8 ps setup at SS and +37.2 ps hold at FF.

The clock leaf gained one register (12 before, 13 after). Its registers' arrivals moved by 1.1 to
1.6 ps at SS and 0.5 to 1.0 ps at FF (``make eco-checks``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Before (12 registers)
     - After (13 registers)
   * - SS
     - 324.0 to 325.1 ps
     - 325.1 to 326.5 ps
   * - FF
     - 192.3 to 193.5 ps
     - 192.8 to 194.4 ps

Every macro clock reading is within 20 ps at both corners (0 of 48 over), and each pin's arrival
and gap equal the base's within 0.1 ps (gaps from -10.0 to +11.9 ps at SS and -3.7 to +13.5 ps at
FF, as in the base).

Checks
------

Sign-off in the copy, with ``files.synth`` the patched RTL's synthesis (109,166 cells against the
base's 107,943): ``size``, ``structure``, ``crossings``, ``frozen``, ``equiv`` (17,932 of 17,932
registers, ERROR_ANY on the spare flop among them), ``rtl`` (5 of 55,664 compare points on random
cycles, ``u_pass1.x_pre[19]``, ``u_pass2.x_pre[87]`` and three more), ``bench`` (16 of 16),
``gatesim`` (24 of 24), ``parasitics``, ``electrical``, ``slack``, ``corners``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``lvs`` and ``drc`` passed. ``goals`` failed only where
the run measured no figure (the die's size and area, which come from ``placement``, and
``power_mw``); the trial's own goals passed, with 0 cells added, removed, moved and resized, 18
nets rerouted, and setup and hold at +17.8 and +11.1 ps. The run took 49 minutes on four cores.
A second run of ``routing`` alone passed in 8 minutes: no open, short or violation of the
technology LEF's rules in any of 130,013 signal nets, and no net above M7.

The own checks in the copy passed: the power-up reset check on the patched RTL and on the trial
netlist (ID 0x49545802, STATUS 0 after reset, 27 spare clock gates by the table), the scan shift
of all 16 chains, and the macro clock check. The spare table written from the trial database
equals the base's, dont_touch included.

The patched bench fails on what it must: on the unpatched RTL the ``ahb`` run ends with 7 errors
(the ID reads 0x49545801 and STATUS bit 3 stays 0), and the patched power-up reset check fails on
the base netlist, whose ID reads 0x49545801.

Not run, or open
----------------

- Sign-off's DRC draw took 107 of 532 windows, none of the ten that hold the change (columns 12
  and 13, rows 0 to 4 of the 28 by 19 grid). Two more draws with other seeds missed them too and
  were stopped once their windows were known, so the change's area is not judged by the deck.
  The deck run on a clip of the flow's GDS is no substitute: on the place of one of sign-off's
  windows (column 14, row 4) it reported 199 markers in M2.A.1, M2.S.6, M3.A.1 and M3.S.6, where
  sign-off's own window reported none of these rules. On a clip of the change's windows it found
  31 markers in those four rules that the same clip of the base lacks, while the base has 12
  there, in the same rules and M5.S.5, that the trial lacks. The router found no violation
  there, and sign-off's ``routing``, ``gds/wires`` and ``lvs`` passed.
- ``placement``, ``macros``, ``grid``, ``power``, ``ir``, ``coverage``, ``mutants``, ``lock``,
  ``design``, ``rebuilt`` and ``record`` were not run. ``antenna`` has nothing to judge, since the
  kit has no antenna rules.
- The database of the change is read from the spliced DEF, so it carries only what a DEF carries
  and the dont_touch flags, which the stage sets again from the base.

Development on release 1.1
--------------------------

The held-net method was first tried on release 1.1's routed layout, which has no spares, with a
stand-in that keeps the function: two clock gates' SE inputs, each on its own tie-low cell, trade
nets (``eco/standin``). The stage took 66 s, held 129,625 nets with 2,398,228 shapes and routed the
two nets in 10 s. Sign-off's ``frozen`` passed ``base_layers``, ``pins``, ``outline`` and V4 to M7
with ``nets_rerouted=2``, the two nets of the stand-in.
