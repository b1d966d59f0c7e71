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
proved equal to release 1.0's. What stands in for the proof is simulation: the locked bench passes
on the RTL and on both netlists, and a lockstep run of the old and the new engine over 6 million
cycles and about 29,000 random legal units, with stalls, back-to-back commands and resets in
mid-run, found no difference, where mutated gate enables gave 14 to 144,473. The release 1.1 RTL
ties the test enable of the register files' entry gates low, which the job accepts.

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
