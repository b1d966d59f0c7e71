Release 1.0
===========

The release run is one ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
``cab1799``, followed by ``make handoff`` in the same checkout. The RTL and the flow are those of
the closure run (``fec6834``); the commits between them add the hand-off scripts and views, one
bench message per MBIST run, and documents.

First attempt
-------------

The first clean-checkout run (commit ``b86ab36``) rebuilt the same layout and then failed
sign-off's ``rebuilt`` check on one of its two items::

    FAIL  rebuilt      1 of 2 items passed, 0 s

The LEF abstract and both timing models equalled the committed ones byte for byte. The raw
timing models, which the model stage wrote beside the finished ones as ``itx_func_SS.raw.lib``,
matched the pattern ``build/handoff/itx_func_*.lib`` of ``[[rebuilt]]`` too, so sign-off found
four built models against two committed ones. The run was stopped. The raw models now go to
``build/handoff/raw/``, and ``make handoff`` keeps the model constraints that its checks read
when it runs after ``make signoff`` in a separate call (make had removed them as intermediate
files). ``signoff run --only rebuilt`` then passed on the working copy, and ``make views``
followed by ``make handoff`` passed in two separate calls before the run below was started.

Sign-off
--------

The run rebuilt the design from synthesis; its final DEF has the same SHA-256 as the closure
run's. The own checks passed, then sign-off ran on four cores under the release bars, in
10,773 s::

    scan shift: PASS
    floorplan check: PASS (0 faults)
    macro clock check: 0 of 48 pin readings more than 20.0 ps from their registers
    macro paths check: func, 0 of 24 readings below zero
    macro paths check: mbist, 0 of 24 readings below zero
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  gatesim      24 of 24 items passed, 5104 s
    PASS  drc          3 of 3 items passed, 7548 s
    PASS  mutants      2 of 2 items passed, 8903 s
    PASS  clocks       24 of 24 items passed, 10038 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS itx: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 10773 s, exit 0

Every figure of ``runs/signoff.csv`` came out within the record check's 2%; the layout and the
bench are those of the closure run, so the slacks, power, IR drop and areas are the same. The
mutants check, whose draw is the closure run's, now kills survivor 18 with the ``ahb`` check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run (``fec6834``)
     - Release run (``cab1799``)
   * - setup slack, SS / FF
     - +45.3 / +239.2 ps
     - +45.3 / +239.2 ps
   * - hold slack, FF / SS
     - +11.7 / +34.3 ps
     - +11.7 / +34.3 ps
   * - shift setup, SS
     - +466.7 ps
     - +466.7 ps
   * - power, IR drop
     - 136.3 mW, 1.67%
     - 136.3 mW, 1.67%
   * - mutants (control)
     - 90.0% (85.0%)
     - 93.3% (85.0%)
   * - coverage, lines / branches
     - 99.3% / 98.2%
     - 99.3% / 98.2%
   * - checks passed
     - 28 (``rebuilt`` and ``record`` N/A)
     - 30

Hand-off
--------

``make handoff`` in the same checkout wrote every view and passed its checks in 52 s::

    handoff sdc: func SS: setup 43.4 ps (sign-off 45.3), hold 34.3 ps (sign-off 34.3): pass
    handoff sdc: func FF: setup 239.0 ps (sign-off 239.2), hold 11.7 ps (sign-off 11.7): pass
    handoff sdc: mbist SS: setup 43.4 ps (sign-off 45.3), hold 34.3 ps (sign-off 34.3): pass
    handoff sdc: mbist FF: setup 239.0 ps (sign-off 239.2), hold 11.7 ps (sign-off 11.7): pass
    handoff sdc: shift SS: setup 456.9 ps (sign-off 466.7), hold 31.2 ps (sign-off 31.2): pass
    handoff sdc: shift FF: setup 667.2 ps (sign-off 672.1), hold 11.7 ps (sign-off 11.7): pass
    handoff model: SS: 425 port slacks compared, largest difference 0.50 ps: pass
    handoff model: FF: 425 port slacks compared, largest difference 0.34 ps: pass
    handoff: exit 0

The model reads ``rst_n`` 85.6 ps (SS) and 34.7 ps (FF) pessimistic, which the check allows for
that port alone (see the integration notes). The checks were each seen to fail on a bad input:
an SDC with one port misspelt and the residual output delays removed (three unmatched
constraints, 66 unconstrained endpoints), a model slack file with one value changed, a
constraint line the SDC writer does not know, and a DEF without the keep-out's M3 blockage.

``make notes`` then wrote the chain order file and the floorplan tables unchanged, and the macro
path table of ``doc/macro_paths.rst`` from this run's reports.

DRC draws
---------

Sign-off's DRC checks 107 of the 532 windows of 10 um on each run. Two further draws of the same
layout (``signoff run --only drc --seed 3`` and ``--seed 4``) found no judged marker either::

    PASS  drc          3 of 3 items passed, 4836 s
    PASS  drc          3 of 3 items passed, 4998 s

With the closure run's draw and its two other draws, five draws have found none. The windows
that no draw reached are unchecked.

CI
--

A clean clone of ``cab1799`` passed ``.ci/run`` with an empty HOME in 1,737 s (``ci: 1737 s,
exit 0``), while the release run shared the machine and sign-off's part ran on 6 cores.

What was not run
----------------

The timing models were checked against the layout in ``func`` only, which is the mode they
model. The SDC check of ``make handoff`` runs in the router's timer, whose shift-mode slack reads
up to 9.8 ps from sign-off's. Plain OpenSTA read the ``func`` file at SS to 0.1 ps of sign-off's,
but left 23,134 endpoints behind the clock gates unconstrained in ``shift``, so it is not used
there (``tools/README.rst``).
