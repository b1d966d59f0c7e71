CI time
=======

The README's test command (``make ci``) took 1,369 s on a clean clone of commit ``463a652`` with
the machine to itself, against an aim of 20 minutes. A clean clone of commit ``425faf8``, whose
CI is the same, took 1,171 s with an empty HOME while a sign-off power run shared the machine.
Its log gives the parts, which ran one after another:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - model tests, register-file bypass, engine against the model
     - about 60 s
   * - flow to detailed placement, timing by mode, layout check, equivalence, floorplan check
     - 154 s
   * - sign-off's bench, coverage, mutants, placement and goals (``mutants`` alone 624 s)
     - about 630 s
   * - sign-off's early checks on the placed DEF (``sdc``, ``constrained``, ``exceptions``)
     - about 330 s

Only the placement and goals checks and the early checks need the placed design. The bench, its
coverage and its mutants need only the sources, and the model and engine tests need neither.
``make ci`` now starts the tests, the bench with its mutants and coverage, and the flow at once,
and the checks of the placed design side by side once the flow has placed it (commit
``2baff72``). The goals run repeats the bench for its figures, about a minute. Every step that
the specification names still runs.

A clean clone of ``2baff72`` passed in 602 s (``ci: 602 s, exit 0``), with an empty HOME, while
a sign-off power run and work on other branches shared the machine::

    ci-flow: 164 s, exit 0
    PASS  mutants      2 of 2 items passed, 559 s
    PASS  sdc          33 of 33 items passed, 436 s
    ci: 602 s, exit 0

A clean clone of the gated RTL (commit ``747399a``) then failed two checks, both mended since: the
mutant check at 25 of 30 (see the testbench notes) and the floorplan check's utilization floor of
50%, which the smaller netlist fell under in the frozen outline (49.5%). A clean clone of commit
``3f9258b`` then failed the goals check, which stopped on the new power goal because CI measures
no power; that goal now stands in a file that only runs on the routed layout include.

A clean clone of commit ``6cc2c1e`` passed in 503 s with an empty HOME, with one equivalence run
of two threads on the machine beside it::

    ci-flow: 128 s, exit 0
    PASS  mutants      2 of 2 items passed, 500 s
    PASS  sdc          33 of 33 items passed, 366 s
    ci: 503 s, exit 0

The mutant check, which starts at once, is now the longest part, and the flow with the early
checks after it (about 500 s) runs beside it.
