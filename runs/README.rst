Runs
====

Each row is one run of the flow from synthesis on. Up to detailed placement, timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the macros, the modes' uncertainty and ideal
clocks, on parasitics estimated from the placement; WNS is given for func, mbist and shift, and
overflow is the placer's density overflow. For routed runs, timing is the layout's own extraction
at the slow and fast corners with the flow's constraints (func and mbist together), overflow is
the global router's count of tracks over the adjusted capacity, and DRC is the router's marker
count after detailed routing. Area is the die, with the utilization of cells and macros over the
core in brackets. The engine was still under revision over these runs, so its version is given by
its synthesized size.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `synthesis_leakage_price <synthesis_leakage_price.rst>`_
     - 99,103 to 101,794 cells
     - synthesis
     - +1 / +1 / -87 (estimates)
     -
     -
     -
     -
     - 20,592 to 20,896 of cells and macros
   * - `placement_first <placement_first.rst>`_
     - 101,794 cells, 11,861 flops
     - detailed placement
     - -37.7 / -37.7 / 0
     - -481.6
     - 26.8
     - 0.099
     - not routed
     - 44,106 (52.7%)
   * - `equivalence_job <equivalence_job.rst>`_
     - 100,380 cells, 11,861 flops
     - detailed placement
     - -70.8 / -70.8 / 0
     - -803.7
     - 28.1
     - 0.100
     - not routed
     - not kept
   * - `placement_scan_budget <placement_scan_budget.rst>`_
     - 123,373 cells, 17,883 flops
     - detailed placement
     - -35.5 / -35.5 / 0
     - -675.0
     - 29.9
     - 0.100
     - not routed
     - 51,916 (52.9%)
   * - `placement_scan_budget <placement_scan_budget.rst>`_
     - 120,418 cells, 17,871 flops
     - detailed placement
     - -14.5 / -14.5 / 0
     - -50.2
     - 30.5
     - 0.099
     - not routed
     - 51,780 (52.9%)
   * - `placement_final <placement_final.rst>`_
     - 120,418 cells, 17,871 flops, register files off the chains
     - detailed placement
     - -171.8 / -171.8 / 0
     - -1,002.6
     - 29.6
     - 0.099
     - not routed
     - 51,781 (51.9%)
   * - `placement_final <placement_final.rst>`_
     - 121,112 cells, 17,957 flops, setup repair at placement
     - detailed placement
     - +50.0 / +50.0 / +692.8
     - 0
     - 31.4
     - 0.099
     - not routed
     - 52,071 (52.0%)

   * - `first_full_pass <first_full_pass.rst>`_
     - 121,112 cells, first floorplan
     - GDS
     - +36.0 (routed)
     - 0
     - 12.4
     - 38
     - 1,576
     - 52,071
   * - `first_full_pass <first_full_pass.rst>`_
     - 121,112 cells, register file banks on the M5 track phase
     - GDS
     - +21.7
     - 0
     - 9.4
     - not kept
     - 27
     - 52,071
   * - `first_full_pass <first_full_pass.rst>`_
     - 119,696 cells, AOI221x1 barred, M5 strip
     - GDS
     - +27.2
     - 0
     - 6.0
     - not kept
     - 3, 0 after the ECO stage
     - 51,780
   * - `first_full_pass <first_full_pass.rst>`_
     - 119,696 cells, outline from exact areas, commit ``0392607``
     - GDS and sign-off
     - +19.5
     - 0
     - 11.8
     - 85
     - 0
     - 51,470 (53.2%)

   * - `closure <closure.rst>`_
     - 121,173 cells, RTL of findings F1 and F2, old settings (commit ``e8ef26a``)
     - global route
     - +21.7 (global route)
     - 0
     - 12.7
     - 108
     - not routed
     - 51,470
   * - `closure <closure.rst>`_
     - 121,173 cells, pin-edge strips, density 0.55, routes not ordered by slack
     - global route
     - +21.3 (global route)
     - 0
     - 10.4
     - 16
     - not routed
     - 51,470
   * - `closure <closure.rst>`_
     - 121,173 cells, rail stacks of two cuts, macro twins one level up (commit ``f4bc42f``)
     - GDS
     - +33.8 (routed)
     - 0
     - 9.5
     - 0
     - 0
     - 51,470
   * - `release_1_0 <release_1_0.rst>`_
     - 121,157 cells, the closure's RTL and flow, clean checkout of ``cab1799``
     - GDS, sign-off (release bars) and hand-off
     - +33.8 (routed); sign-off +45.3
     - 0
     - 9.5; sign-off +11.7
     - 0
     - 0
     - 51,470 (53.8%)

   * - `clock_gating <clock_gating.rst>`_
     - 119,522 cells, gates in the buffers and small units (52 gates)
     - GDS, sign-off's power
     - +19.0 (routed)
     - 0
     - 10.9
     - 0
     - 0
     - 51,470
   * - `clock_gating <clock_gating.rst>`_
     - 113,661 cells, register-file entry gates (308 gates)
     - GDS, sign-off's power
     - +26.7 (routed)
     - 0
     - 11.9
     - 0
     - 0
     - 51,470
   * - `clock_gating <clock_gating.rst>`_
     - 107,105 cells, engine group gates (394 gates)
     - GDS, sign-off's power, slack and electrical
     - +20.9 (routed); sign-off +25.5
     - 0
     - 7.9; sign-off +10.1
     - 0
     - 0
     - 51,470 (51.4%)
   * - `clock_gating <clock_gating.rst>`_
     - 107,105 cells, packed register arrays, third twin stage (commit ``cc1b2fb``)
     - GDS
     - +27.5 (routed)
     - 0
     - 13.0
     - 0
     - 0
     - 51,470
   * - `full_run_1_1 <full_run_1_1.rst>`_
     - 107,089 cells, clean checkout of ``cc1b2fb``
     - GDS, sign-off (record written) and hand-off
     - +27.5 (routed); sign-off +38.7
     - 0
     - 13.0; sign-off +12.3
     - 0
     - 0
     - 51,470 (51.6%)
   * - `release_1_1 <release_1_1.rst>`_
     - 107,089 cells, the candidate's RTL and flow, clean checkout of ``319ce14``
     - GDS, sign-off (release bars), hand-off and two more DRC draws
     - +27.5 (routed); sign-off +38.7
     - 0
     - 13.0; sign-off +12.3
     - 0
     - 0
     - 51,470 (51.6%)
   * - `spares_1_2 <spares_1_2.rst>`_
     - 107,943 cells (synthesis's count) and 820 to 1,406 spares, three spare layouts
     - GDS
     - +16.1, +24.9 and +14.6 (routed)
     - 0
     - 7.0, 8.1 and 14.2
     - 0
     - 0
     - 51,470 (52.5% with 1,347 spares)
   * - `full_run_1_2 <full_run_1_2.rst>`_
     - 107,927 cells and 1,347 spares, clean checkout of ``b48cef9``
     - GDS, sign-off (record written)
     - +14.6 (routed); sign-off +17.8
     - 0
     - 14.2; sign-off +11.1
     - 0
     - 0
     - 51,470 (52.5%)
   * - `release_1_2 <release_1_2.rst>`_
     - 107,927 cells and 1,347 spares, the full run's RTL and flow, clean checkout of ``de85600``
     - GDS, sign-off (release bars), hand-off and two more DRC draws
     - +14.6 (routed); sign-off +17.8
     - 0
     - 14.2; sign-off +11.1
     - 0
     - 0
     - 51,470 (52.5%)
   * - `eco_trial <eco_trial.rst>`_
     - the trial change on release 1.2's routed layout, mapped onto seven spares
     - metal-only change, GDS, sign-off of the copy (no release)
     - sign-off +17.8, as the base
     - 0
     - sign-off +11.1, as the base
     - 0 (18 nets rerouted)
     - 0
     - 51,470
   * - `rev_b <rev_b.rst>`_
     - revision 0x02 on release 1.2's routed layout: six spares, two revision bits, record run
       (``12d1ecc``) and release run (clean checkout of ``7005a19``)
     - metal-only change, GDS, sign-off of ``itx-rev-b`` (record and release bars), hand-off,
       extra DRC draws on the changed windows
     - sign-off +17.8, as the base
     - 0
     - sign-off +11.1, as the base
     - 0 (16 nets rerouted)
     - 0
     - 51,470
   * - `mixed_cu <mixed_cu.rst>`_
     - release 1.2's RTL (``8ce5f3a``), then the transpose buffer allocated by words (``592d28a``)
     - bench only: coding units of two sizes in turn, 1,853 and then 1,306 cycles per 1,000 samples
     -
     -
     -
     -
     -
     -
   * - `full_run_1_4 <full_run_1_4.rst>`_
     - 109,887 cells and 1,347 spares, ``062934e``
     - GDS, sign-off (record written)
     - +17.5 (routed); sign-off +21.2
     - 0
     - 6.7; sign-off +8.0
     - 1 track over the adjusted capacity, with free tracks
     - 0
     - 51,470 (52.8%)
   * - `release_1_4 <release_1_4.rst>`_
     - 109,887 cells and 1,347 spares, the record run's RTL and flow, clean checkout of ``9fb14e3``
     - GDS, sign-off (release bars), hand-off
     - +17.5 (routed); sign-off +21.2
     - 0
     - 6.7; sign-off +8.0
     - 1 track over the adjusted capacity, with free tracks
     - 0
     - 51,470 (52.8%)

The multiplier count and the scan plan were set by `multipliers_and_scan
<multipliers_and_scan.rst>`_.

The constraints were settled by sign-off's early checks (`constraints_early_checks
<constraints_early_checks.rst>`_), and every check of the CI flow was seen to fail on a bad input
(`checks_on_bad_input <checks_on_bad_input.rst>`_). The pictures ``itx_placed.png`` and ``itx_routed.png`` show the
placed and routed layout of release 1.4 (the record run of commit ``062934e``, with its spares), both without the supply mesh,
``itx_spares.png`` its spare groups and revision bits, ``rev_b_change.png`` the wires and vias that
revision 0x02 adds and removes, and ``congestion_before.png`` and ``congestion_after.png`` the
global router's overflow over the placed cells, before and after the closure of release 1.0.
