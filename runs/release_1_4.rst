Release 1.4
===========

The release run is one ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
``9fb14e3`` with the locked limits beside it (``signoff lock``: LOCK PASS), followed by ``make
handoff`` in the same checkout, with sign-off on four cores. The RTL, constraints, flow and
committed views are those of the record run (``062934e``); the commit between them adds the
record that the record run wrote (``runs/signoff.csv``) and the layout pictures. The run rebuilt
the design from synthesis, and its final DEF has the same SHA-256 as the record run's
(``9fa0f0e9e184e387``). ``signoff/pending`` was empty. Signing off and the hand-off took 4,757 s
in all, while CI ran on a clean clone of the same commit beside it (``ci: 402 s, exit 0``).

Sign-off
--------

The own checks passed, then sign-off passed under the release bars in 4,734 s::

    scan shift: PASS
    RESET-X gate count     423 checked, 423 in the design  PASS
    RESET-X PASS
    RESET-X gate count     450 checked, 450 in the design  PASS
    RESET-X PASS
    revision bits: 8 pairs, revision byte 0x03
    floorplan check: PASS (0 faults)
    macro clock check: 0 of 48 pin readings more than 20.0 ps from their registers
    macro clock check: 0 of 48 pin readings more than 20.0 ps from their registers
    macro paths check: func, 0 of 24 readings below zero
    macro paths check: mbist, 0 of 24 readings below zero
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  structure    7 of 7 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    9 of 9 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  bench        16 of 16 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 555 s
    PASS  coverage     3 of 3 items passed, 640 s
    PASS  placement    4 of 4 items passed, 650 s
    PASS  grid         7 of 7 items passed, 1041 s
    PASS  rtl          7 of 7 items passed, 1164 s
    PASS  macros       11 of 11 items passed, 1494 s
    PASS  power        4 of 4 items passed, 1766 s
    PASS  electrical   19 of 19 items passed, 1926 s
    PASS  parasitics   3 of 3 items passed, 1926 s
    PASS  slack        63 of 63 items passed, 1932 s
    PASS  corners      14 of 14 items passed, 1934 s
    PASS  gatesim      24 of 24 items passed, 2022 s
    PASS  ir           2 of 2 items passed, 2251 s
    PASS  drc          3 of 3 items passed, 2911 s
    PASS  routing      5 of 5 items passed, 3518 s
    PASS  mutants      2 of 2 items passed, 3753 s
    PASS  exceptions   3 of 3 items passed, 4321 s
    PASS  constrained  26 of 26 items passed, 4322 s
    PASS  clocks       24 of 24 items passed, 4322 s
    PASS  sdc          33 of 33 items passed, 4322 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS itx: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: itx: 4734 s, exit 0

``record`` compared 19 figures with the record run's rows and found every one within 2%.


Hand-off
--------

``make handoff`` wrote and checked every view::

    handoff sdc: func SS: 110 unclocked spare clock pins of the table accepted
    handoff sdc: func SS: setup 17.7 ps (sign-off 21.2), hold 19.6 ps (sign-off 19.6): pass
    handoff sdc: func FF: 110 unclocked spare clock pins of the table accepted
    handoff sdc: func FF: setup 210.5 ps (sign-off 212.7), hold 8.0 ps (sign-off 8.0): pass
    handoff sdc: mbist SS: 110 unclocked spare clock pins of the table accepted
    handoff sdc: mbist SS: setup 17.7 ps (sign-off 21.2), hold 19.6 ps (sign-off 19.6): pass
    handoff sdc: mbist FF: 110 unclocked spare clock pins of the table accepted
    handoff sdc: mbist FF: setup 210.5 ps (sign-off 212.7), hold 8.0 ps (sign-off 8.0): pass
    handoff sdc: shift SS: 110 unclocked spare clock pins of the table accepted
    handoff sdc: shift SS: setup 447.8 ps (sign-off 456.4), hold 19.6 ps (sign-off 19.6): pass
    handoff sdc: shift FF: 110 unclocked spare clock pins of the table accepted
    handoff sdc: shift FF: setup 659.2 ps (sign-off 662.7), hold 8.0 ps (sign-off 8.0): pass
    handoff model: SS: 425 port slacks compared, largest difference 0.36 ps: pass
    handoff model: FF: 425 port slacks compared, largest difference 0.37 ps: pass
    handoff: exit 0
    handoff exit 0

The LEF abstract built in this run equals the committed one and release 1.2's, so the pins and
the outline are unchanged for the parent.

What the run did not cover
--------------------------

DRC drew its default 107 of the 532 windows, the same as the record run, and no extra seed was
drawn on this layout. The macro paths and the timing models rest on the macros' typical-only
views, so they are estimates.
