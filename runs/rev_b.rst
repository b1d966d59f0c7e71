Revision 0x02 (release 1.3)
===========================

Revision 0x02 is the first metal revision of release 1.2 (``de85600``): the ID register reads
0x49545802, and STATUS bit 3, ERROR_ANY, is 1 while any bit of ERROR is 1. It is made in the metal
and via layers alone on release 1.2's routed database, by ``make eco ECO=rev_b`` in a copy of the
project, and ``make signoff`` makes it on the same build as its base and signs it off there under
its own configuration (``itx-rev-b``). This record gives the change, the mapping, the layout, the
masks, timing, the DRC windows, the record run and the release run.

The change
----------

``eco/rev_b/`` holds two patches and the mapping:

- ``rtl.patch`` changes ``rtl/core_regs.sv``: ``REVISION`` becomes 8'h02, which sets the VALUE
  parameters of revision bits 0 and 1, and a register ``error_any`` takes ``|error_flags`` at each
  core clock, cleared synchronously by the core reset; STATUS reads it as bit 3.
- ``bench.patch`` changes the benches: the ``ahb`` run checks that STATUS bit 3 is set with three
  and with two error flags and clear once the last is cleared, every ID read expects 0x49545802,
  and the power-up reset bench expects the new ID. The bench keeps its twelve runs.
- ``map.tcl`` joins spare cells and revision bit cells to nets of the base layout.

The stage applies both patches to its copy and then refuses a bench patch that removes or changes
any line of the bench files other than the ID value's (``scripts/check_bench_patch.py``). The lines
that the bench patch adds (``build/eco/rev_b/bench_lines_added.txt``)::

    tb/itx_tb.sv:1425: reg_expect(REG_STATUS, STATUS_ERROR_ANY, STATUS_ERROR_ANY, "STATUS after three events");
    tb/itx_tb.sv:1430: reg_expect(REG_STATUS, STATUS_ERROR_ANY, STATUS_ERROR_ANY, "STATUS with two errors left");
    tb/itx_tb.sv:1433: reg_expect(REG_STATUS, STATUS_ERROR_ANY, 32'h0, "STATUS after clearing the rest");
    tb/itx_tb_pkg.sv:33: localparam logic [31:0] STATUS_ERROR_ANY = 32'h8;

and the two changed ID lines, ``ID_VALUE`` in ``tb/itx_tb_pkg.sv`` and the ID's reset value in
``tb/reset_x/reset_x_tb.sv``.

The mapping
-----------

Every net of the base that the mapping joins is found by a connection that is unique in the base
layout, and a query that finds none or several stops the stage. Registers are found by their RTL
names. The stage's log (``build/eco/rev_b/work/1_edit.log``)::

    eco: clock leaf of the error flags is clknet_leaf_17_clk
    eco: core reset at error flags 1 and 2 is net6873
    eco: core reset at read data bit 3 is net4933
    eco: inverted STATUS decode is _034952_
    eco: driver of read data bit 3 is _150008_ (AO32x1_ASAP7_75t_R)
    eco: data of read data bit 3 is _035198_
    eco: driver of the data of read data bit 3 is _130604_ (OAI21x1_ASAP7_75t_R)

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Query
     - Connection that defines it
   * - clock leaf
     - the one net on the clock pins of ``u_core_regs.error_flags[0]``, ``[1]`` and ``[2]``, which
       must be an ungated leaf of ``clk`` (only buffers and inverters up to ``clk``)
   * - core reset
     - a net of the buffer and inverter tree below ``u_reset_sync_2ff.q`` with the polarity of
       ``core_rst_n``, among the inputs of the cells that drive the D pins of error flags 1 and 2
       (one net for both), or of read data bit 3
   * - inverted STATUS decode
     - the net in the D fan-in (four cell levels) of ``u_reg_bridge.response_read_data`` bits 0, 1
       and 2 and of no other bit, driven by an inverter. Without the inverter condition the query
       finds three nets: the decode, its inverse and the ERROR decode, which also selects bits 0
       to 2
   * - data of read data bit 3
     - the driver of bit 3's D net must be an AO32, ``(reset, revision bit 3, ID decode; reset,
       data)``; the data input is the one paired with the core reset, and its driver must be an
       OAI21, whose B input ANDs
   * - error flags' outputs
     - the QN nets of the three error flags (the scan flops have QN only)

The trial's mapping took the inverted core reset from the flop that clears read data bits 0 and 1
(``net4929``, active high) and moved read data bit 3's D pin onto a new AO22. The new mapping uses
the copies of ``core_rst_n`` that the base already takes into the error flags' D logic, and gates
the data term of read data bit 3 ahead of the AO32, which already clears it in reset: the AO32's
output net and its M5 wire stay as they are.

The six spares, all of group 023 (about 3 to 5 um from the error flags):

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Spare
     - Inputs
     - Output
   * - ``spare_023_nand2_0``
     - QN of error flags 1 and 2
     - ``eco_flags_1_2`` = flag 1 or flag 2
   * - ``spare_023_inv_0``
     - QN of error flag 0
     - ``eco_flag_0``
   * - ``spare_023_aoi22_0``
     - A1 and B1 the core reset (``net6873``), A2 ``eco_flag_0``, B2 ``eco_flags_1_2``
     - ``eco_error_any_next_n``
   * - ``spare_023_inv_1``
     - ``eco_error_any_next_n``
     - ``eco_error_any_next`` = core_rst_n and any flag
   * - ``spare_023_dff_0``
     - D ``eco_error_any_next``, CLK ``clknet_leaf_17_clk``
     - ``eco_error_any_n`` (QN)
   * - ``spare_023_ao22_0``
     - A1 and B1 the OAI21's old B net (``_035197_``), A2 the inverted STATUS decode, B2
       ``eco_error_any_n``
     - ``eco_status_and`` = B and (STATUS not selected or ERROR_ANY clear), onto the OAI21's B

So read data bit 3 takes ``old | (STATUS selected & ERROR_ANY)`` under the AO32's reset term.
Revision bits 0 and 1 each trade the nets of their tie-high and tie-low cells. The stage writes the
spares that it used with every pin's net (``6_final_used_spares.tsv``, 20 rows), which the own
checks read.

Layout
------

A net that only gains pins keeps its wires: in the scratch session its old wires become fixed
shapes of its own, its old pins but the one nearest to its new pins are parted from it, and the
router adds only the branch; the branch is appended to the old wiring in the spliced DEF. Every
other changed net is routed again whole on M2 to M4, as in the trial. The parted pins overlap the
kept wires, which the router reports as violations of the scratch session; ``scripts/eco_route_check.py``
holds each report to a parted pin of its own net, and any other report fails the stage::

    eco route check: 112 reports, 112 on 50 parted pins of 6 kept nets (2 Lef58EolKeepOut on M2,
    11 Metal Spacing on M1, 47 Min Area on M1, 2 Min Area on M2, 47 Short on M1, 3 Short on M2), 0 faults: pass

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Net
     - Change
     - Wiring
   * - ``_000097_``, ``_000098_``, ``_000099_``
     - error flags' QN, each gains one spare input
     - kept, branch to the nearest old pin (1.6 to 6.3 um)
   * - ``net6873``
     - core reset, gains two inputs
     - kept (M1 to M7, 134 shapes), branch of 0.3 um
   * - ``clknet_leaf_17_clk``
     - gains the spare flop's clock pin
     - kept (M1 to M5), branch from ``u_reset_sync_2ff.stage``, 5.7 um
   * - ``_034952_``
     - inverted STATUS decode, gains one input
     - kept, branch of 4.6 um
   * - ``_035197_``
     - the OAI21's old B net: loses B, gains two AO22 inputs
     - routed again
   * - ``_034956_``, ``_034967_``
     - revision bits 0 and 1, driver moved to the other tie cell
     - routed again
   * - ``spare_023_low``
     - the group's tie-low net, loses 19 spare inputs
     - routed again
   * - six ``eco_*`` nets
     - new
     - routed

The stage took about 80 s; the router's part was 8 s for 64 um of wire and 115 vias. The report
against the base DEF (``build/eco/rev_b/eco_report.txt``)::

    cells added: 0
    cells removed: 0
    cells moved: 0
    cells resized: 0
    nets reconnected: 18
    nets rerouted: 16
    nets named by the change: 16
    layers touched: M1 V1 M2 V2 M3 V3 M4
    layers held: V4 M5 V5 M6 V6 M7
    eco report: PASS

The 18 reconnected nets are the 16 rerouted ones and the idle tie outputs of revision bits 0 and 1
(``_024200_``, ``_024201_``), which have one pin and no wire before and after. The stage is
deterministic: three runs from three commits gave the same final DEF (SHA-256
``0c4a6afe161b7feb``).

.. image:: rev_b_change.png
   :width: 100%

The area of the change (``make revision-picture``, x 118 to 142 um, y 26 to 46 um): wires and vias
that the revision adds in green, those that it removes in red, over the cell outlines and the kept
wiring.

Masks
-----

``make revision-masks`` compares revision 0x02's GDS with release 1.2's layer by layer, each layer
counted as if flat (``build/eco/rev_b/masks.txt``). Every base layer and every held layer (V4, M5,
V5, M6, V6, M7) is equal. The revision's masks are seven:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layer
     - GDS
     - Base shapes
     - Revised shapes
     - Removed
     - Added
     - Changed
   * - M1
     - 19/0
     - 3,322,189
     - 3,322,201
     - 25
     - 37
     - 62
   * - V1
     - 21/0
     - 4,847,557
     - 4,847,569
     - 25
     - 37
     - 62
   * - M2
     - 20/0
     - 1,639,469
     - 1,639,525
     - 60
     - 116
     - 176
   * - V2
     - 25/0
     - 536,864
     - 536,893
     - 8
     - 37
     - 45
   * - M3
     - 30/0
     - 1,100,720
     - 1,100,816
     - 18
     - 114
     - 132
   * - V3
     - 35/0
     - 187,737
     - 187,769
     - 4
     - 36
     - 40
   * - M4
     - 40/0
     - 400,830
     - 400,879
     - 6
     - 55
     - 61

The trial touched nine masks (M1 to M5 and V1 to V4; 1,172 changed shapes), V4 and M5 because the
clock leaf and the old D net of read data bit 3 were routed again whole. Keeping the wires of the
six nets that only gain pins, and gating the data term ahead of the AO32 so that its M5 output net
is not touched, took V4 and M5 off. What limits the count to seven: revision bit 1's net
(``_034967_``) had wires on M3 and M4 in the base and is routed again whole, since its driver moves
to the other tie cell and the router can only join pins, not the middle of an old wire; and the
branches themselves take M4 for their horizontal runs. The M1 changes are the vias' landing pads
(M1 and V1 change alike).

Timing
------

Slack through each rerouted net and the clock leaf's arrivals, before and after (``make
eco-checks ECO=rev_b``, the flow's parasitics), in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Net
     - Setup SS, base
     - Setup SS, revision
     - Hold FF, base
     - Hold FF, revision
   * - ``_000097_`` (flag 0)
     - +595.4
     - +580.6
     - +17.8
     - +22.9
   * - ``_000098_`` (flag 1)
     - +583.2
     - +562.5
     - +27.8
     - +34.4
   * - ``_000099_`` (flag 2)
     - +588.3
     - +568.3
     - +24.5
     - +28.1
   * - ``_034952_`` (STATUS decode)
     - +379.6
     - +371.6
     - +85.3
     - +88.4
   * - ``_035197_`` (data term)
     - +369.5
     - +301.5
     - +57.1
     - +73.0
   * - ``net6873`` (core reset)
     - +442.1
     - +435.1
     - +107.5
     - +103.0
   * - ``eco_error_any_next`` (spare flop's D)
     - 
     - +543.2
     - 
     - +46.0

The clock leaf ``clknet_leaf_17_clk`` gained one register (12 before, 13 after). Its registers'
arrivals moved by 0.6 to 0.8 ps at SS (324.0 to 325.1 before, 324.7 to 326.3 after) and by 0.4 to
0.9 ps at FF (192.3 to 193.5 before, 192.7 to 194.4 after); the trial's reroute of the leaf moved
them by 1.1 to 1.6 ps.

Sign-off's worst slack of the revision in its record run against release 1.2's release run, which
signed off the same base DEF, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode, corner
     - Setup, release 1.2
     - Setup, revision
     - Hold, release 1.2
     - Hold, revision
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
     - +390.5
     - +23.7
     - +23.7
   * - shift, FF
     - +629.1
     - +629.3
     - +11.1
     - +11.1

The worst paths are those of release 1.2; none runs through a changed net. Every macro clock
reading is within 20 ps at both corners (0 of 48 over; gaps from -10.0 to +13.5 ps, each within
0.1 ps of the base's), and the macro paths of both modes equal the base's to the tenth of a ps
(worst hold +16.4 ps into the reorder banks in mbist at FF). Power on the workload is 124.667 mW
against 124.665 mW, IR drop 1.69% (11.8 mV) as in release 1.2, and sign-off times 95,382 endpoints
against 95,379: the spare flop and its two paths. The copy's synthesis of the patched RTL, the
reference for ``equiv`` and ``rtl``, has 109,150 cells against the base's 107,927; it is not the
layout's netlist, which keeps the base's cells.

DRC windows
-----------

Sign-off's ``drc`` checks 107 of the die's 532 windows (28 x 19) in a draw chosen by its seed, and
favours windows with many wires. The revision's 292 changed shapes (16 rerouted nets, ``make
revision-windows``) lie in four windows: 12,3; 12,4; 13,3 and 13,4. The release run's own draw of
``itx-rev-b`` takes none of them and holds 6 of the 292 shapes inside its windows' margins.

Extra draws ran on the revision's GDS from a second build of the same commit (final DEF
``0c4a6afe161b7feb``, as in the release run), each ``signoff run eco/rev_b/signoff.toml --only drc
--seed N -j 1`` in the copy with an output folder of its own. Once a draw had written its 107
window clips (six to eight minutes), ``make drc-windows`` read which windows it took; a draw that
took no changed window still unjudged was stopped there. Seeds 6 and 25 to 27 took none; 15, 16, 20
and 28 took one each and ran to the end (about two hours each, four draws and the release run
sharing the machine); seeds 29 to 34, screened before the stop, took none. An earlier screening on
the same GDS had found the same takes for seeds 15, 16 and 20 and none for seeds 5, 7 to 14, 17 to
19 and 21 to 24; its folders were lost, so those three were drawn again. The draws ran from 09:14
to 12:08 of the release run's day; with the earlier screening the draws took more than the plan's
four hours.

.. list-table::
   :header-rows: 1

   * - Draw
     - Changed windows taken
     - ``drc``
   * - release run (default seed)
     - none
     - PASS, 3 of 3 items
   * - seed 15
     - 13,3
     - PASS, 3 of 3 items (7,423 s)
   * - seed 16
     - 12,3
     - PASS, 3 of 3 items (7,872 s)
   * - seed 20
     - 13,4
     - **FAIL**: ``rule/V1.S.2``, 1 marker at (129.80, 44.61) um (7,579 s)
   * - seed 28
     - 12,4 and 13,3
     - PASS, 3 of 3 items (7,569 s)

All four changed windows were judged, and 290 of the 292 changed shapes lie inside a judged
window (``runs/drc_windows_rev_b.txt``, written by ``make drc-windows``). Window 13,4 fails::

    FAIL  drc          3 of 4 items passed, 7579 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both
            with a 5 nm M2 end-cap : 23nm' at (129.80, 44.61) in itx; stock blocks have none

The marker lies between two V1 vias of the clock leaf ``clknet_leaf_17_clk`` on one M1 pin: the
base's via at (129.816, 44.595) um, which the kept wiring keeps, and a via at (129.789, 44.631) um
that the router added for the new branch to the used spare flop's clock pin. The branch joins the
old pin at a second access point instead of the old wire; the two 18 nm vias are 9 nm apart in x
and 18 nm in y, 20 nm corner to corner against 23 nm. The router's own check and sign-off's
``routing`` pass there, since the technology LEF carries no corner spacing rule for V1, and the
stage's route check reads only the router's report. **Revision 0x02 of commit ``7005a19`` is
therefore not DRC clean, and must not go to masks as it is.** The fix belongs to the stage: join a
kept net's branch to its old wire or to the old pin's existing via, and refuse a second via on a
pin that already has one; then a new record and release run, and a draw that takes window 13,4.

Record run
----------

The record run was ``make revision-signoff SIGNOFF_ARGS=--record`` on commit ``12d1ecc``, in the
build that holds release 1.2's layout (final DEF ``41fb2203cbeea504``), on four cores: the stage,
the own checks in the copy, the revision's committed views into the copy, and sign-off of
``itx-rev-b`` there (started 04:21, ended 05:20, 3,533 s; the whole make 62 minutes). Sign-off::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 349 s
    ...
    PASS  drc          3 of 3 items passed, 2594 s
    PASS  routing      5 of 5 items passed, 2934 s
    PASS  goals        16 of 16 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS itx-rev-b: 29 passed; not applicable: lock, antenna, levels, faults, record
    carry record: 17 rows of itx-rev-b into runs/signoff.csv, 0 replaced

``frozen`` judged the layout against release 1.2's DEF: ``base_layers``, ``pins``, ``outline`` and
the held layers V4, M5, V5, M6, V6 and M7 with 0 changes each, ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0 and ``nets_rerouted`` 16, the mapping's count. ``routing``
found no open among 130,012 signal nets, no short and no violation of the LEF's rules, so the kept
wires and their branches join as the router left them. ``bench`` (16 of 16) and ``gatesim`` (24 of
24) passed with the patched bench, ``equiv`` (17,932 registers, the spare flop among them) and
``rtl`` against the patched RTL's synthesis (5 of 55,664 compare points rest on 20,000 random
cycles), ``coverage`` 99.3% of lines and 98.0% of branches, ``mutants`` 90.0% (control 95.0%).

The own checks of that run failed, and only on the used spares: the copy was taken from a commit
whose checks did not yet read the stage's list, and ``check-final`` and ``reset-x`` reported each
rewired pin of the six spares (20 lines such as ``spare_023_dff_0/CLK is not on spare_023_low``),
which is finding E2 of the review. With the list they pass on the same layout (Checks on bad
input, section Revision 0x02), and the release run runs them.

Release run
-----------

The release run took a clean clone of commit ``7005a19`` with ``build/`` linked to a new folder
under ``/var/cache``. ``signoff lock``::

    pass files: 0 of 108 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

``make signoff SIGNOFF_ARGS=--release`` rebuilt release 1.2 from its sources (final DEF
``41fb2203cbeea504``, as committed), signed it off with its own checks, made the revision on that
build (final DEF ``0c4a6afe161b7feb``, as in the record run) and signed it off in its copy. Four
extra DRC draws shared the machine, so the times are longer than alone. Excerpts::

    SIGNOFF PASS itx: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: itx: 8772 s, exit 0
    bench patch: 3 files, 4 lines added, 2 ID lines changed, 0 faults: pass
    eco report: PASS
    scan shift: PASS
    reset-x: PASS on netlist build/flow/6_final.v, simulator exit 0, 1.3 s
    floorplan check: PASS (0 faults)
    macro clock check: 0 of 48 pin readings more than 20.0 ps from their registers
    macro paths check: func, 0 of 24 readings below zero
    macro paths check: mbist, 0 of 24 readings below zero
    gds compare: 7 layers differ (M1 M2 V1 V2 M3 V3 M4), base layers equal, held layers equal: pass
    PASS  frozen       9 of 9 items passed, 788 s
    PASS  drc          3 of 3 items passed, 6229 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS itx-rev-b: 30 passed; not applicable: lock, antenna, levels, faults
    signoff: itx-rev-b: 8148 s, exit 0
    signoff: 16920 s

Every own check of both configurations passed (the lines above are the revision's; release 1.2's
gave the same). ``make handoff`` then wrote and checked the views of both; the revision's SDC
checks accept 109 unclocked spare clock pins and require the used spare flop's one to be clocked::

    handoff sdc: func SS: setup 16.9 ps (sign-off 17.8), hold 29.8 ps (sign-off 29.8): pass
    handoff sdc: shift FF: setup 625.6 ps (sign-off 629.3), hold 11.1 ps (sign-off 11.1): pass
    handoff model: SS: 425 port slacks compared, largest difference 0.51 ps: pass
    handoff: itx-rev-b's LEF equals itx's
    handoff: itx and itx-rev-b: exit 0

An earlier release run of the same commit gave the same verdicts in 7,975 s with the machine to
itself; its folder was lost before this record was written. The verdict's own DRC draw does not
take the revision's changed windows: an extra draw finds one marker there (section DRC windows),
so SIGNOFF PASS of ``itx-rev-b`` does not make revision 0x02 DRC clean.
