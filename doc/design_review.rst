Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below comes with a concrete case that fails under the plan as
it then stood. Every finding was fixed in the plan, and each has the test or
run that covers it. Runs are the testbench's ``test=NAME`` runs, and vectors
are the reference model's cases in ``tests/cases``.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An AV1 8 x 8 DCT unit whose only coefficient is 71 at row 0, column 3
       gives a different residual column 2 when each pass is one rounded sum
       of products, and AV1's 8-point ADST with only input 0 set to 1
       differs at output 2 after one pass.
     - serious
     - VP9 and AV1 kernels run stage by stage, every rotation rounded as the
       standard does. H.264 and HEVC keep one rounding per pass.
     - ``r1_av1_dct8``, ``r1_av1_adst8``, ``r1_vp9_dct4_port``,
       ``r1_vp9_dct8_port``, ``r1_vp9_dct16_port``, ``r1_vp9_dct32_port``,
       ``r1_vp9_adst4_port``, ``r1_vp9_adst8_port``, ``r1_vp9_adst16_port``,
       ``r1_av1_dct4_port``, ``r1_av1_dct8_port``, ``r1_av1_dct16_port``,
       ``r1_av1_dct32_port``, ``r1_av1_dct64_port``, ``r1_av1_adst4_port``,
       ``r1_av1_adst8_port``, ``r1_av1_adst16_port``,
       ``r1_av1_flipadst4_port``, ``r1_av1_flipadst8_port``, and
       ``r1_av1_flipadst16_port`` in ``test=review``
   * - R2
     - A 16 x 16 ADST unit as a matrix costs 4,096 products a pass, 410
       cycles at 10 multipliers against 364 (16 x 8 and 16 x 4 take 205 and
       103 against 182 and 91).
     - serious
     - The VP9 and AV1 ADSTs run by their rotation stages, about 80 products
       for 16 points.
     - ``test=workload``, back-to-back 16 x 16, 16 x 8 and 16 x 4 ADST units
       held by ``cycles_per_kilosample``
   * - R3
     - A 10-bit H.264 4 x 4 unit with a DC of 40,000 must give 625 at every
       position, and a VP9 10-bit 32 x 32 flat residual of 400 needs a
       first-pass DC of about 36,200. A 16-bit intermediate cannot hold
       either.
     - serious
     - H.264 and VP9 store three 21-bit lanes a transpose word. HEVC and AV1
       keep 16-bit lanes. Both engines take 18-bit inputs.
     - ``r3_h264_dc``, ``r3_vp9_flat`` in ``test=review``
   * - R4
     - With ``res_ready`` feeding only a flop the stream moves one beat in two
       cycles, and a 64 x 64 unit takes about 6,400 cycles against 5,830.
       An ``ahb_hreadyout`` flop that never saw the address phase ends a read
       without data or stalls IDLE.
     - serious
     - ``res_ready`` drives the output skid buffer's load enables through one
       2:1 mux. The AHB address-phase decode sits in front of its flops.
     - ``test=workload`` (64 x 64 drain in 1,024 cycles),
       ``test=backpressure``, ``test=ahb`` (zero-wait IDLE, back-to-back
       transfers)
   * - R5
     - The H.264 Intra_16x16 luma DC Hadamard works on unscaled DC levels and
       produces the DCs of sixteen 4 x 4 blocks, so this block has neither
       its input nor its output.
     - serious
     - It belongs to dequantization, as does the 2 x 2 chroma DC. The block's
       WHT is the VP9 and AV1 lossless WHT.
     - WHT units in ``test=vp9`` and ``test=av1``, scope stated in the plan
   * - R6
     - At power-up the output formatter's busy flop resets, its clock gate
       closes, and ``res_valid`` behind the gate keeps its unknown start
       value through reset.
     - serious
     - Every clock gate's enable is ORed with its domain's reset.
     - the power-up reset check (``tb/reset_x``, ``make reset-x``) on the
       RTL and the final netlist, and sign-off's gate-level runs from random
       start states
   * - R7
     - A NONSEQ write in the first cycle after ``hresetn`` rises is lost
       while a reset synchronizer still holds the slave, which then ends the
       data phase with OKAY.
     - serious
     - ``hresetn`` is used directly as a synchronous reset and timed as an
       ``hclk`` input. ``ahb_hreadyout`` is high during reset.
     - ``test=resets``, a write in the first cycle after ``hresetn`` rises,
       read back
   * - R8
     - A write of START is pending in the bridge when ``rst_n`` pulses for
       0.3 ns. The core leaves reset before the next ``hclk`` edge, sees the
       request still high and performs the write, a second time if it had
       already acknowledged it.
     - moderate
     - ``rst_n`` enters the ``hclk`` domain through its own synchronizer. The
       front half returns ERROR and drops the request. The core half acts
       only on a request that it has seen low since its reset ended.
     - ``test=resets``, a core reset pulse shorter than an ``hclk`` period
       during a pending write
   * - R9
     - An AV1 32 x 32 unit whose last beat is beat 11 leaves row 1, columns
       12 to 31 unwritten, and pass 1 reads the previous unit's data there,
       or after MBIST a checkerboard word that reads as two coefficients of
       -87,382.
     - serious
     - The unpacker writes zeros to the rest of the row that holds the last
       beat. No pass reads a word that its own unit did not write.
     - ``r9_early_end`` after a full nonzero unit in the same half
       (``test=review``) and after an MBIST run (``test=mbist``)
   * - R10
     - A core reset at beat 100 of a 256-beat unit, after which the source
       resumes with beat 100, or a unit cut at beat 50 with no last beat,
       which swallows the next unit.
     - serious
     - A unit starts only on a first beat. A beat outside a unit is dropped,
       and a first beat inside a unit ends it as truncated. Both set a
       sticky error bit.
     - ``r10_cut``, ``r10_stray`` in ``test=illegal``, a core reset in
       mid-unit in ``test=resets``
   * - R11
     - A VP9 4 x 4 ADST pass as a matrix is 64 products, 7 issue cycles at 10
       multipliers, and the shortest 4 x 4 schedule is then 31 cycles, or 33
       to 34 with any added stage, against 32.
     - serious
     - The factored 4-point ADST and DST-VII, about 8 products a vector and
       4 issue cycles a pass, about 27 cycles in all.
     - ``test=unit4``, ``unit4_latency_cycles`` for every 4 x 4 kernel pair
   * - R12
     - An AV1 64 x 64 DCT as even-odd sums of products costs about 43,800
       products in pass 2, which with the drain in series is about 5,890
       cycles at 9 multipliers against 5,830.
     - moderate
     - AV1's 64-point DCT runs by its own stages.
     - ``test=workload``, back-to-back 64 x 64 units
   * - R13
     - The AHB inputs count 1 + 12 + 2 + 1 + 3 + 32 + 1 = 52 pins, not 51.
     - minor
     - The port table was corrected.
     - none beyond the port table of the interface

A later change of architecture, the allocation of the transpose buffer in
four regions, was reviewed the same way, together with four rules that the
first review had left open.

.. list-table:: Review of the transpose regions and open rules
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With two transpose halves, the repeated HEVC 4:2:0 sequence (Y
       32 x 32, Cb 16 x 16, Cr 16 x 16) serializes the passes and takes about
       1,706 cycles per 1,000 samples against 1,423.
     - serious
     - The transpose buffer is allocated in four regions of 256 words, so
       pass 1 can run ahead by several small units.
     - ``test=review``, the ``mixed420`` figure
   * - S2
     - The narrowing of a residual to the 12-bit port was undefined, so a
       legal HEVC unit whose residual exceeds 12 bits had no specified
       result.
     - serious
     - Every codec saturates its residual to 12 bits after its last
       rounding shift.
     - ``sat12_hevc`` in ``test=review``
   * - S3
     - The core reset's asynchronous assertion reached the running AHB slave
       between clock edges, so a transfer in flight could see part of its
       flops reset and hang the bus.
     - serious
     - A pulse-catching reset synchronizer followed by a two-flop
       synchronizer in each domain before any logic uses the reset.
     - ``test=resets``, and sign-off's crossings check, where ``rst_n``
       reaches only the two reset synchronizers (scheme ``reset``)
   * - S4
     - A fabric reset during a register write changed the bridge's address
       and data while the core half was still performing the write.
     - serious
     - The bridge's handshake, address and data flops are not reset by
       ``hresetn``. The handshake drains and new transfers wait for it.
     - ``test=resets``
   * - S5
     - The output of a truncated unit was undefined.
     - moderate
     - A truncated unit sends a full unit of its declared size, with its
       missing coefficients taken as zero.
     - ``trunc_out`` in ``test=illegal``

The first full pass to a routed layout was reviewed against the interface
description, the scan plan and the review vectors.

.. list-table:: Review of the first full pass
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A CTRL write of 0x2 while ENABLE is 1, landing in the core cycle in
       which a first beat is taken, found STATUS.BUSY still 0 and set
       BIST_SEL. The beat then met collars already switched to the BIST side,
       while the func and mbist constraints hold the collar select constant
       on the premise that it changes only with the datapath idle.
     - serious
     - BIST_SEL is set only when ENABLE has been 0 for the two core cycles
       before the write, the written ENABLE is 0 and BUSY is 0. The
       interface description specifies the case (BIST_SEL is written 0).
     - the CTRL race in ``test=ahb``, which sweeps the first beat over the
       core cycles around the write's arrival, and an assertion in every
       collar, checked in every bench run, that the collar select changes
       only with every macro enable low on both sides of the collar mux
   * - F2
     - The 5,376 register-file flops of the two engines are off the scan
       chains and have no reset, so in capture their outputs are unknown to
       a tester and the cones behind them lose their faults.
     - moderate
     - With ``test_mode`` high each bank's read port shows the bank's write
       data, which scan flops drive. The register-file flops themselves are
       still reached only by functional patterns.
     - ``make regfile-test`` (four-state, from unknown contents), and the
       read path's timing in the closure record
   * - F3
     - The R1 vector for the 8-point ADST gives all zeros at the residual
       port, so the block bench cannot tell one rounding per pass from the
       staged kernel with it.
     - moderate
     - Vectors found by the model for each staged kernel whose residuals
       differ at the port between the two roundings.
     - the new ``r1_`` cases in ``test=review``
   * - F4
     - CI ran no coverage, and took 1,594 s because it also built to GDS.
     - moderate
     - CI runs coverage with the bench and mutants, and stops at placement.
       The routed stages and their checks run in ``make signoff``.
     - the README's test command
   * - F5
     - The HEVC clause numbers in the specification were unverified.
     - minor
     - The standards are cited by title and process name only, since no
       copy of them is held with the project.
     - the specification's Arithmetic section

Release 1.1 moves the clock gating from one gate a unit to the register
groups that have a load enable. The plan of that change was reviewed the same
way, against the specification alone, with cases worked through scan shift and
capture, MBIST, an enable path at SS, the macro clock twins, the reset of each
domain alone and a core reset with a register access held in the bridge.
Findings G1 to G4 were known before that review, and C1 to C8 came from it.

.. list-table:: Review of the clock gating of release 1.1
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The power-up reset check counted exactly five clock gates and held
       every gate to pass each clock edge in reset. With a gate per
       register-file entry it fails on the RTL and on the final netlist.
     - serious
     - The check counts the gates of the design it runs on (the elaborated
       RTL or the netlist), and holds each gate to the rule of its kind: a
       ``*_clock_gate`` passes every edge in reset, and no gate's output is
       unknown after reset.
     - ``make reset-x`` on the RTL and on the final netlist
   * - G2
     - A mutant of an enable in front of a kept hold multiplexer changes
       nothing at the ports, so the bench cannot catch it.
     - moderate
     - The gate replaces the multiplexer, and the flops behind it load on
       every gated edge.
     - sign-off's ``mutants``
   * - G3
     - A gate on a flop whose enable comes from an input port puts the gate's
       enable setup and early clock into the port budget.
     - moderate
     - The flops loaded from ``coef_valid`` and ``coef_ready``, from
       ``res_ready`` and from the AHB address phase keep their multiplexers.
     - sign-off's port budgets in ``slack``
   * - G4
     - A gate whose enable is ORed only with ``hresetn`` stays shut during a
       core reset alone. The bridge's request flops, which clear on the core
       reset, then keep a held request, and every later access stalls.
     - moderate
     - Every synchronous clear of the flops behind a gate is in its enable.
       The bridge's held address and data open on the core reset as seen in
       ``hclk``.
     - ``test=resets``, whose CTRL write is pending in the bridge when the
       core reset arrives
   * - C1
     - CTRL.ENABLE resets to 1. Under a rule that opens a gate only on a
       clear, a gate in front of it would stay shut in reset, so ENABLE and
       ``coef_ready`` would stay unknown at power-up, and a core reset after a
       write of 0 would leave ENABLE at 0.
     - serious
     - A gate opens during every synchronous reset of its flops, to 0 or to
       1. Only flops without a reset value are behind a ``*_load_gate``.
       CTRL, a group of fewer than eight flops, keeps its multiplexers.
     - ``make reset-x`` on the RTL and on the final netlist
   * - C2
     - MBIST_CYCLES loads when a run ends. Sharing the gate of MBIST_FAIL,
       which also opens on START, it would load the running count at the
       start of the next run, and a read during that run would not return the
       last run's count.
     - moderate
     - Flops share a gate only if they share the load enable and every clear.
       MBIST_CYCLES has a gate of its own.
     - ``test=mbist``; ``make equiv-modules``, which proves the MBIST
       controller with both gates equal to release 1.0's
   * - C3
     - Once the buffers' registers sit behind gates, they are clocked a gate
       later than the ungated leaves that the macro clock twins hang on. The
       first layout with the gates of the buffers had 12 of 48 macro clock
       readings more than 20 ps early, by up to 46.6 ps at SS.
     - moderate
     - A twin may drive its macro pin through up to three more clock
       buffers, and the tree stage picks the count with the cell, place and
       level of each twin. On the release candidate all 48 readings came
       within 11.7 ps after routing.
     - ``make check-macro-clocks`` and ``make macro-paths``
   * - C4
     - A gate enable taken from a reset synchronizer's first stage asserts
       asynchronously, so a short ``rst_n`` pulse could reach the gate's latch
       inside its setup window.
     - moderate
     - Gate enables take the reset from the second-stage output that also
       drives the flops' clear (``core_in_reset`` in the bridge).
     - sign-off's ``crossings``
   * - C5
     - The plan priced a gate at about 90 ps of a path. The kit gives an
       ICGx1 enable setup of 66 to 79 ps and a clock-to-output of 36 to 107 ps
       at SS, so a gated port flop would lose 145 to 185 ps.
     - minor
     - The port flops stay ungated. Enables come from flops through shallow
       logic, and the layout's enable paths are timed at SS.
     - sign-off's ``slack``
   * - C6
     - The register-file gates with their test enable on ``scan_en`` would
       clock all 5,376 register-file flops in every shift cycle, though none
       of them is on a chain.
     - minor
     - The register-file entry gates take a test enable of 0, so they stay
       shut in shift unless an entry is written.
     - ``make scan-shift``, which shows every chain shifting with those gates
       shut
   * - C7
     - A closed ICGx1 still switches its 2.19 fF clock pin every cycle, about
       the load of five flop clock pins, so a gate on a small group costs more
       than it saves.
     - minor
     - Groups of fewer than eight flops keep their multiplexers.
     - ``make power-report`` on the release run
   * - C8
     - The scan access description counted five gates, and the integration
       notes and the timing models carry insertion delays that the new gates
       change.
     - minor
     - The documents are updated, and the views are rebuilt and committed.
     - ``make handoff``, sign-off's ``rebuilt``, ``make notes``

Release 1.2 adds spare cells for metal-only fixes, a revision byte that a
metal change can set, and a scripted metal-only ECO stage that is tried on a
copy with one trial patch. The plan of that change was reviewed against the
project's own checks and the layout of release 1.1. S1 to S5 below came from
that review; they are this table's and not the S-findings of release 1.0's
table above.

.. list-table:: Review of the spare cells and the metal-only ECO of release 1.2
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The power-up reset check binds into every clock gate cell and fails a
       gate that sits under no ``clock_gate`` wrapper, so a spare clock gate
       fails ``make reset-x`` on the final netlist.
     - serious
     - Spare gates are known by their prefix and counted against the spare
       table, with a rule of their own: the gated clock is known and 0 from
       reset on. An unlisted gate still fails.
     - ``make reset-x`` on the final netlist, and its failing input
   * - S2
     - A spare flop or gate with a tied clock pin is an unclocked register pin
       in ``check_setup``. The placed design's timing report (CI) and the
       hand-off SDC check fail on any such warning, so every landing after the
       spares would fail CI.
     - serious
     - Both accept exactly the spare pins of the table.
     - CI's flow run and ``make handoff``, each seen to fail once on an
       unlisted pin
   * - S3
     - dont_touch on a spare flop before the clock tree stops the tree builder
       (ODB-0370), and the same flag stops the ECO's reconnection. A DEF does
       not carry it.
     - serious
     - Flops and gates get it after the tree; the floorplan check reads it
       from the database's table; the ECO clears and restores it around each
       reconnection.
     - the floorplan check on the database's table, and the trial ECO
   * - S4
     - The router moves neighbouring wires and clock trunks in an ECO, and
       ``base_layers`` does not see it. A spare flop's clock touches a leaf net
       of about 40 flops, while the worst macro clock reading of release 1.1 is
       11.7 ps against 20 and FF hold is +12.3 ps.
     - serious
     - Held-net routing, the held layers in ``[frozen]``, ``nets_rerouted``
       against the patch's list, and the macro clock check and FF hold on the
       trial.
     - the trial ECO's record
   * - S5
     - The bench already has its twelve runs, the trial must edit two locked
       testbench files (the ID value and its checks), and the trial's
       acceptance named no gate-level simulation.
     - moderate
     - The new test goes inside an existing run; the trial's configuration
       leaves ``lock`` out and stays out of the release verdict, and runs
       ``bench``, ``gatesim``, the reset check and the scan shift.
     - the trial's sign-off run

Release 1.3 is revision 0x02, the first metal revision of release 1.2: the
function of the trial patch, made in metal alone on release 1.2's routed
database, signed off under its own configuration in the same ``make signoff``
run as its base, and handed off with its own views. E1 to E5 came from the
review of that plan against sign-off, the project's checks and the trial.

.. list-table:: Review of revision 0x02 (release 1.3)
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``record`` looks up ``runs/signoff.csv`` by the configuration's name
       and can't run without rows for it. The copy's file comes from the
       commit and holds rows for ``itx`` only, and a record run of the copy
       writes into the copy, which the next ``make eco`` deletes, so the
       revision would fail ``--release``.
     - serious
     - One record run of the revision (``make revision-signoff
       SIGNOFF_ARGS=--record``); make carries its rows from the copy into
       the project's ``runs/signoff.csv`` (``scripts/carry_record.py``), and
       they are committed.
     - the release run's ``record`` on the revision
   * - E2
     - The hand-off SDC check requires every spare flop of the table to be
       reported unclocked. The used spare flop is on a ``clk`` leaf after the
       change, so all six SDC checks fail and ``make handoff`` exits 1. The
       floorplan, reset and placed timing checks read the same table.
     - serious
     - The stage writes its list of used spares; every check that reads the
       table holds a used spare to the list's connections and every other
       spare to its ties, and fails a spare connected outside the list.
     - ``make handoff`` and the own checks on the revision, each seen to fail
       once with a spare left off the list
   * - E3
     - In the copy ``lock`` is N/A, and the base run compares main's
       unpatched bench, so the bench that decides the revision's ``bench``,
       ``gatesim``, coverage, mutants and power matches no locked reference:
       a patch that deletes a ``reg_expect`` would still give SIGNOFF PASS.
     - serious
     - The bench changes are a patch of their own, and the stage refuses one
       that removes or changes a line of the locked bench files other than
       the ID value's (``scripts/check_bench_patch.py``); the record lists
       the added lines.
     - the stage, seen to fail once on a patch that deletes a check
   * - E4
     - DRC's window draw favours dense windows; the windows that hold the
       trial's change were taken twice in release 1.2's three draws and never
       in the trial's, so judging them by blind seeds needs tens of draws at
       16 minutes and 5 GB each.
     - serious
     - Each seed's windows are read before it runs on; only seeds that take
       an unjudged changed window run to the end, within four hours of draws,
       and unjudged windows are listed as open.
     - the revision's record
   * - E5
     - The trial's mapping names generated nets, and the obvious queries are
       ambiguous: STATUS has no decode into bit 3, and the inverted core
       reset has several buffered copies.
     - moderate
     - Each base net is found by a connection that is unique in the base,
       and a query that finds none or several stops the stage.
     - the stage on a spoiled base with two matches

Release 1.4 is a new layout from synthesis. Its transpose buffer is allocated
by words, and STATUS.ERROR_ANY is part of the core registers (revision 0x03).
T1 came from measuring coding units of two sizes in turn.

.. list-table:: Review of release 1.4
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With four regions, pass 1 runs at most four units ahead of pass 2
       whatever their size, so 4:2:0 coding units of two sizes in turn
       serialize the passes of the large units. HEVC Y 32 x 32 with Y 8 x 8
       takes 1,853 cycles per 1,000 samples against 1,423, and eight of the
       nine pairs fail. The throughput figure measured only units of one size
       and the HEVC sequence that S1 names.
     - serious
     - ``cycles_per_kilosample`` covers nine pairs of coding units. The
       transpose buffer is allocated by words in granules of four, with one
       descriptor entry a granule. A unit is taken while one granule is free,
       and its writes wait until their words are released.
     - ``test=review``, case ``mixed_cu``, held to 1,423 by the goal on
       ``cycles_per_kilosample``
