Equivalence with release 1.0
============================

``make equiv-release`` proves the working tree's RTL equal to the RTL of release 1.0, which it
takes from git (commit ``cab1799``) into ``build/release``. The RTL under test is synthesized
without constraints, with registers, their names and their polarity kept and its clock gates as
instantiated, and that netlist is proved twice:

.. list-table::
   :header-rows: 1

   * - Proof
     - Reference
     - Clock gates
   * - own RTL
     - the RTL under test
     - compared as cells
   * - release
     - the RTL of release 1.0
     - each gate is the load enable of the flops that it clocks, in both designs

The second proof is the one that relates a group behind a new gate to the hold multiplexer that
the gate replaces. Both proofs hold ``scan_en`` at 0, take ``scan_out`` off both sides and relate
the registers from ``rst_n`` and ``hresetn`` low, as the equivalence job of the CI flow does, and
the run passes only if both pass. Because ``scan_en`` is held, the run also fails if the test
enable of any clock gate in the netlist is neither ``scan_en`` nor tied low. The tool settings are given in the
tools' README, under Files.

Runs
----

Until the gated RTL existed the job was developed on release 1.0's RTL and on copies of it in the
build folder. Times are on four threads, synthesis included.

.. list-table::
   :header-rows: 1

   * - RTL under test
     - Gates
     - Own RTL
     - Release
     - Result
     - Time
   * - release 1.0
     - 5
     - equal
     - equal
     - pass
     - 2.5 min
   * - hand-gated copy, array bits named by element
     - 8
     - equal
     - no answer
     - fail
     - 26 min
   * - hand-gated copy
     - 8
     - equal
     - equal
     - pass
     - 4.2 min
   * - hand-gated copy with the output register gated
     - 9
     - equal
     - equal
     - pass
     - 3.0 min
   * - the three spoiled copies below
     - 8 or 9
     - equal
     - no answer
     - fail
     - 24 to 26 min
   * - ``units-work`` at ``729073c``
     - 52
     - equal
     - no answer
     - fail
     - 31 min
   * - release 1.0 with the engines of ``engine-work`` at ``747399a``
     - 347
     - equal
     - no answer
     - fail
     - 25 min

Hand-gated copy
---------------

The copy gates these groups through ``clock_gate`` and drops their hold multiplexers, with
``scan_en`` taken down to the modules as their test enable:

.. list-table::
   :header-rows: 1

   * - Group
     - Gate
     - Enable
   * - ``units_out`` in ``core_regs``
     - ``u_units_out_clock_gate``
     - ``event_unit_out | ~rst_n``
   * - entry 0 of bank 0 in ``txfm_regfile``, in both engines
     - ``u_entry_load_gate``
     - ``write_enable[0] & (write_entry[0] == 0)``
   * - ``res_data`` in ``res_pack`` (the last row of the table above only)
     - ``u_output_load_gate``
     - ``output_load & (skid_valid | push)``

The other entries of the register file keep their multiplexers, each written by a process of its
own. The entry gates take the engine's gated clock, so each sits behind a unit gate, as the
register-file gates of the change do.

The first run of this copy found no answer in 15 minutes. The release reads each bank of the
register file as a memory and numbers its bits along the bank (``storage[0][147]`` for bit 0 of
entry 0), while an array written entry by entry is numbered by element (``storage[0][0][0]``), so
the 42 bits behind the new gates had no partner by name, and the checker did not find them by
their behaviour. Both references and the netlist now number the bits of every array over the
whole array, and the same copy was proved in 4.2 minutes.

Bad inputs
----------

Each spoiled copy is the hand-gated copy with one gate's enable or test enable changed. None was
proved, and where the proof ran, the points that the checker listed as different were exactly the
bits of the spoiled group.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Exit
     - Points listed as different
   * - clear left out
     - ``units_out`` gate enabled by ``event_unit_out`` alone
     - 2
     - 32 (``units_out``)
   * - entry left out
     - entry gate enabled by ``write_enable[0]`` alone
     - 2
     - 42 (the entry in both engines)
   * - output enable cut short
     - ``res_data`` gate enabled by ``output_load`` alone
     - 2
     - 64 (``res_data``)
   * - test enable tied
     - ``units_out`` gate with ``test_enable`` at 0
     - 1
     - no proof run

The summary lines of the first and the last::

    equiv_release: 8 clock gates in the netlist, 5 in the release
    equiv_release: rtl proof, exit 0, 64 s
    equiv_release: release proof, exit 2, 1435 s

    equiv_release: 8 clock gates in the netlist, 5 in the release
    equiv_release: 1 clock gates whose test enable is not scan_en: \u_core_regs.u_units_out_clock_gate.u_icg

The test-enable rule was also run on the netlist of the gated engines with one entry gate's test
enable moved from its tie cell to an enable net, and named that gate alone.

A real difference thus ends without an answer at the design's size, as the run out of time
does, rather than with a counterexample. Both fail the run.

The gated branches
------------------

The units' gates alone (``units-work`` at ``729073c``, 52 gates) were proved equal to their own
RTL, and against release 1.0 the proof used up its 30-minute budget without an answer, listing 521
points as different (the bits behind the new gates, among them the 767 renamed register bits that
``-like`` gave their release names). That is the answer that a real difference gives at this size
as well, so it neither shows a fault nor rules one out.

Release 1.0 with the gated engines in place of its own (347 gates) was proved equal to its own RTL
in 56 s, and against release 1.0 it found no answer at 1,466 s. The gated RTL as a whole was not
proved equal to release 1.0's. The proofs by module below prove every changed module but the
transpose buffer. What stands in for the proof of the whole is simulation: the locked bench passes
on the RTL and on both netlists, and a lockstep run of the old and the new engine over 6 million
cycles and about 29,000 random legal units, with stalls, back-to-back commands and resets in
mid-run, found no difference, where mutated gate enables gave 14 to 144,473. The release 1.1 RTL
ties the test enable of the register files' entry gates low, which the job accepts.

Proofs by module
----------------

``make equiv-modules`` proves each changed module of the working tree on its own against the
same module of release 1.0, which it takes from git as ``equiv-release`` does. Both sides are
built as for the release proof (registers, their names and polarity kept, arrays numbered over
the whole array, the RTL under test named after the release's netlist), and each job is the
release job with the gates read as load enables, one proof at a time on four threads with a
budget of its own (900 s, and 1,800 s for the engine). Modules below the one proved are black
boxes with the same ports on both sides and are compared at their pins. ``reset_sync`` and
``sync_2ff``, which are small and unchanged, stay inside the proofs of ``reg_bridge`` and
``itx``. Two proofs take another way, described below: the engine's goes through release 1.0's
netlist, and the transpose buffer's is a proof of the top with both buffers inside.

.. list-table::
   :header-rows: 1

   * - Module
     - Parameters
     - Gates
     - Boxes
     - Result
     - Time
     - Points
   * - ``txfm_regfile``
     - ``BANKS`` 16, ``ENTRIES`` 8, ``WIDTH`` 21
     - 128
     - none
     - proved
     - 32 s
     - 336
   * - ``txfm_engine``
     - ``MULTIPLIERS`` 10
     - 43
     - ``txfm_regfile``, ``txfm_lane``, ``txfm_d2u``, ``txfm_compressor``
     - proved through the release's netlist
     - 64 s
     - 4,376
   * - ``coef_buffer``
     - none
     - 11
     - SRAM wrappers
     - proved
     - 9 s
     - 502
   * - ``transpose_buffer``
     - ``MULTIPLIERS`` 10 (in ``itx``)
     - 17
     - every other module of ``itx``, and ``sram_sp_256x64``
     - no answer
     - 433 s
     - 2,467
   * - ``reorder_buffer``
     - none
     - 7
     - SRAM wrappers
     - proved
     - 7 s
     - 469
   * - ``coef_unpack``
     - none
     - 2
     - none
     - proved
     - 7 s
     - 115
   * - ``res_pack``
     - none
     - 3
     - none
     - proved
     - 5 s
     - 80
   * - ``core_regs``
     - none
     - 2
     - none
     - proved
     - 5 s
     - 35
   * - ``reg_bridge``
     - none
     - 3
     - none
     - proved
     - 5 s
     - 78
   * - ``mbist_ctrl``
     - none
     - 2
     - none
     - proved
     - 6 s
     - 73
   * - ``ahb_slave``
     - none
     - 0
     - none
     - proved
     - 3 s
     - 78
   * - ``itx``
     - ``MULTIPLIERS`` 10
     - 5
     - every submodule (11 instances)
     - proved
     - 12 s
     - 1,187

Gates are those of the module's own netlist, and points are the outputs and box pins compared.
Times include synthesis of both sides. The register file is instantiated once in each engine,
with the parameters above, so its one proof covers 256 of the design's gates. The proofs pass
for 377 of the 394 gates of the RTL and leave the 17 of the transpose buffer open, so ``make
equiv-modules`` fails. Its line counts the 33 gates of its proof's netlist, both buffers' and
the top's::

    equiv_modules: txfm_regfile, 128 gates, exit 0, proved, 336 points, none listed as different, 32 s
    equiv_modules: txfm_engine, 43 gates, exit 0, proved through the release's netlist, 4376 points, none listed as different, 64 s
    equiv_modules: coef_buffer, 11 gates, exit 0, proved, 502 points, none listed as different, 9 s
    equiv_modules: transpose_buffer, 33 gates, exit 2, no answer through the release's netlist, 2467 points, 515 listed as different, 433 s
    equiv_modules: reorder_buffer, 7 gates, exit 0, proved, 469 points, none listed as different, 7 s
    equiv_modules: coef_unpack, 2 gates, exit 0, proved, 115 points, none listed as different, 7 s
    equiv_modules: res_pack, 3 gates, exit 0, proved, 80 points, none listed as different, 5 s
    equiv_modules: core_regs, 2 gates, exit 0, proved, 35 points, none listed as different, 5 s
    equiv_modules: reg_bridge, 3 gates, exit 0, proved, 78 points, none listed as different, 5 s
    equiv_modules: mbist_ctrl, 2 gates, exit 0, proved, 73 points, none listed as different, 6 s
    equiv_modules: ahb_slave, 0 gates, exit 0, proved, 78 points, none listed as different, 3 s
    equiv_modules: itx, 5 gates, exit 0, proved, 1187 points, none listed as different, 12 s
    equiv-modules: 589 s, exit 1

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

Every clock input of a module is a clock of its job, and its resets are held low for the first
six cycles, as the whole-design job holds ``rst_n`` and ``hresetn``.

.. list-table::
   :header-rows: 1

   * - Module
     - Clocks
     - Resets
   * - ``txfm_regfile``
     - ``clk``
     - none (the entries have no reset)
   * - ``txfm_engine``, ``mbist_ctrl``
     - ``clk`` (the unit's gated clock in the design)
     - ``rst_n``
   * - ``coef_buffer``, ``reorder_buffer``, ``core_regs``
     - ``clk``
     - ``rst_n``
   * - ``coef_unpack``
     - ``clk``, ``unpack_clk``
     - ``rst_n``
   * - ``res_pack``
     - ``clk``, ``pack_clk``
     - ``rst_n``
   * - ``reg_bridge``
     - ``clk``, ``hclk``
     - ``rst_n``, ``rst_n_async``
   * - ``ahb_slave``
     - ``hclk``
     - ``hresetn``
   * - ``itx``
     - ``clk``, ``hclk``
     - ``rst_n``, ``hresetn``

``coef_unpack`` and ``res_pack`` take their unit's gated clock as a port beside ``clk``. Both are
named as clocks of the job, and no relation between them is given to it. The engines and the
memory BIST controller see only the gated clock. The five unit gates that drive these ports are
at the top, unchanged since release 1.0, and are compared in the top's proof.

The modules of release 1.0 have no ``scan_en``, so the netlist's ``scan_en`` is tied low inside
the module where the whole-design proof holds the port at 0, after the test-enable rule has been
checked on it. At the top ``scan_en`` is held at 0 as before, ``scan_out`` is taken off both
sides, and the ``scan_en`` pins of the boxes are taken off the netlist once each has been found
on ``scan_en``.

Ports
~~~~~

Apart from ``scan_en``, two modules changed their ports. The coefficient buffer has a new output
``alloc_slot``, the slot of the unit that it offers for allocation, which its proof leaves out.
The transpose buffer has four new inputs (``open_valid``, ``open_slot``, ``open_unit`` and
``alloc_slot``). ``txfm_regfile`` kept its ports, so it is a box in the engine's proof and is
proved on its own.

The engine
~~~~~~~~~~

Straight from release 1.0's RTL the engine's proof found no answer. Through release 1.0's
netlist it passed in two steps, each one-way from the reset like the straight proof, so that
together they prove the same claim:

.. list-table::
   :header-rows: 1

   * - Proof
     - Gates as
     - Budget
     - Exit
     - Time
   * - release 1.0's RTL against the netlist under test
     - enables
     - 1,800 s
     - 2
     - 1,204 s
   * - the same
     - enables
     - 3,600 s
     - 2
     - 1,629 s
   * - release 1.0's RTL against its own netlist
     - cells
     - 1,800 s
     - 0
     - 10 s
   * - release 1.0's netlist against the netlist under test
     - enables
     - 1,800 s
     - 0
     - 17 s

Release 1.0's netlist is synthesized with the same script and names as the netlist under test,
so the checker pairs its registers by name and by the logic around them. From the RTL, the first
run used up the search's share of its budget and the second gave up, both without a relation
between the registers (the tools' README has the lines of the log).

The odd-part store (``o_store``, 16 accumulators of 28 bits) is part of the engine, not a
module, and its proof is the engine's. Release 1.1 writes each entry through a gate of its own
(``g_o_store[e].u_o_store_load_gate``). Its 448 bits were among the 514 points listed as
different in the runs from the RTL, and its gates headed the suspects, as the bits behind a gate
did in every run above without an answer. The four copies of ``active`` in each of the five
accumulators (``active_copy``) are one register in release 1.1, which leaves 15 registers of
release 1.0 without a partner by name.

The transpose buffer
~~~~~~~~~~~~~~~~~~~~

The transpose buffer now works out whether a slot needs two regions (``slot_two``) when the
unpacker opens the slot, where release 1.0 worked it out from ``alloc_unit`` at the allocation.
The two agree only while ``alloc_unit`` is the unit that was opened in ``alloc_slot``, which the
coefficient buffer ensures, so the module can't be proved alone. Its proof is of ``itx`` with
both buffers inside and every other module boxed:

.. list-table::
   :header-rows: 1

   * - Run
     - Route
     - Exit
     - Time
   * - as built
     - from the RTL
     - 1
     - 12 s
   * - macro write data masked by the write enable on both sides
     - from the RTL
     - 2
     - 1,145 s
   * - the same
     - through the netlist
     - 2
     - 433 s
   * - the same, with registers that no reset sets chosen after the reset, as the checker proposed
     - through the netlist
     - 2
     - 440 s

The counterexample of the first run is at the macro pins, not in function. Release 1.0 loaded
the write data of all eight banks on each write, and release 1.1 loads only the four banks that
take the vector (``u_write_data_load_gate``). The other four keep their old data while their
write enable is low, and the macros are compared at their pins in every cycle. The proof in the
table therefore masks the write data of the register file macros in copies of
``sram_1r1w_128x64.sv`` on both sides, which leaves the macro's function as it is. With the mask
the search found no relation between the write data registers of the two designs, which are
equal only in the cycles that write them. The 515 points listed as different are these 512 bits
and three others, and the gates of the write data head the suspects.

The 17 gates of the transpose buffer are therefore not proved. The top's proof in the first
table boxes both buffers, and so leaves out the nets that release 1.1 adds between them.

Bad inputs
~~~~~~~~~~

Each spoiled copy is the RTL of release 1.1 in the build folder with one gate's enable changed.
Neither was proved, and each ended at once with a counterexample, where the whole design had run
out of time:

.. list-table::
   :header-rows: 1

   * - Module
     - Change
     - Exit
     - Points listed as different
     - Time
   * - ``core_regs``
     - ``units_out`` gate enabled by ``event_unit_out`` alone
     - 1
     - 32 (``units_out``)
     - 5 s
   * - ``txfm_regfile``
     - the gate of entry 0 of each bank also enabled by every write to the bank
     - 1
     - 3,024 (registers and read ports)
     - 7 s

::

    equiv_modules: core_regs, 2 gates, exit 1, not equal, 35 points, 32 listed as different, 5 s
    equiv_modules: txfm_regfile, 128 gates, exit 1, not equal, 336 points, 3024 listed as different, 7 s

In the first, the checker named the ``units_out`` gate as the one change that mends all points.

What the module proofs leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Connections between modules are compared only in the top's proof. The five pins that release
  1.1 adds to the buffers (``alloc_slot`` of the coefficient buffer, and ``open_valid``,
  ``open_slot``, ``open_unit`` and ``alloc_slot`` of the transpose buffer) have no counterpart
  and are taken off the boxes there, so the new connections are only in the transpose buffer's
  proof, which has no answer. The ``scan_en`` pins are only checked to be on ``scan_en``.
* The boxes' own equality. ``txfm_lane``, ``txfm_d2u``, ``txfm_compressor``, the SRAM wrappers
  and their macros are boxes in every proof. Their source is the same as in release 1.0, which
  is the only ground for taking them as equal.
* Parameters. Only ``MULTIPLIERS`` = 10 is proved, and the register file only as the engine
  instantiates it. Every module is instantiated with one set of parameters (both engines with
  the same), so the design holds no other set.
* The gated clocks. A module's gated clock port is a clock of its own in the module's proof, and
  the gate in front of it is compared only in the top's proof, as a cell that drives a box pin.
* The masked macro pins. The transpose buffer's proof assumes that a register file macro does
  not read its write data while its write enable is low.
* The whole. The module proofs stand for the design only together with the top's proof and only
  where each of them passes, which the transpose buffer's does not. The gated RTL is therefore
  still not proved equal to release 1.0's as a whole.
* The limits listed below for the whole-design proof (scan, pulses and timing, power-up, resets,
  unknown values and renamed registers) hold for each module proof too.

What the proofs do not cover
----------------------------

* Scan. With ``scan_en`` at 0 nothing of shift or capture is compared. The run checks only that
  each gate's test enable is ``scan_en`` or, for the register files' entry gates, whose flops are
  off the chains, tied low.
* Pulses and timing. Glitches on the gated clocks, the gates' setup and hold, and the crossings
  between ``clk`` and ``hclk`` are not checked, as in the CI flow's job.
* Power-up. The proofs are one-way: every run of the new design from the reset is one that
  release 1.0 can show from some power-up state. Flops without a reset (the register files, the
  data of the pipeline groups) may hold anything at power-up in either design, and the proof lets
  release 1.0 take the values that match. A read of a register-file entry before its first write
  is therefore not compared, and nothing shows that two copies of the design power up alike.
* Resets after power-up are compared like any other input. A gate that stays shut in a reset in
  which release 1.0 loaded the same flops (a register-file entry whose enable also held off the
  reset, say) makes the entry differ after a reset that cut a write short, which the ports show if
  the entry is read before it is written again. The job can't prove such a change: a copy with the
  entry gate also shut in reset found no answer in 24 minutes. The entry gates of the change have
  no reset term, so they load in reset as release 1.0 did.
* Unknown values. Where release 1.0's RTL leaves a value unknown (a read past an array's end, a
  constant x), the new design may give any value there.
* Renamed registers. The checker pairs registers by name before it looks for other relations. A
  group that the new RTL renames, or that moves to another module, leaves it without an answer
  unless it can find the pairing by behaviour, which it did not manage for arrays.
* The proofs are of ``MULTIPLIERS`` = 10 and of the unconstrained netlist, not of the flow's
  netlist, which the CI flow's job proves against the RTL. The sixteen macros are compared at
  their pins.

Release 1.2 against release 1.1
-------------------------------

Release 1.2 changes one module of the RTL: the core registers take the ID register's revision
byte from eight bit cells (a new module, ``revision_bit``, around a tie-high and a tie-low cell)
where the byte was a constant. ``make equiv-modules RELEASE_COMMIT=319ce14
EQUIV_MODULES=core_regs`` proves the module equal to release 1.1's with the same job as above
(35 points, none different, 4 s, exit 0). A copy with the revision byte set to 0x02 was refused
in 4 s (2 points listed as different, exit 1). Every other module's source is that of release
1.1, so the two releases' RTL differ only there.
