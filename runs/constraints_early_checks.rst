Constraints against sign-off's early checks
===========================================

The three mode files were read by sign-off's early run (``signoff run --early``) on placed
databases, which judges the constraints, the exceptions and whether every endpoint is constrained.
The first version timed the functional ports in shift mode with their func budgets, and gave
``scan_out`` a zero budget in func and mbist. It failed the check of port budgets: a port delay in a
mode needs a port limit for that mode, and the locked limits give the stream and AHB budgets for
func and mbist only.

Shift mode was then tried on its own, with the functional inputs held by case analysis:

======================================================== =====================================
Functional outputs in shift                              Result
======================================================== =====================================
no output delay                                          100 outputs unconstrained
false path, no output delay                              the false path matches no path
zero output delay and a false path, with its reason      passes
======================================================== =====================================

func and mbist take the same form for ``scan_out``: a zero output delay against the chain's clock
and a false path, since the SoC leaves the chain ends unread outside shift. ``scan_in`` is held low
with ``scan_en`` in those modes.

The scan budget of 2 ns each way in shift needs a port limit in the project's sign-off
configuration, since the locked limits have none for the scan ports::

    [[timing.port]]
    name = ["scan_in*", "scan_out*"]
    modes = ["shift"]
    input_ns = [0.0, 2.0]
    output_ns = [0.0, 2.0]
    driver = "BUFx2_ASAP7_75t_R"
    load_ff = 2.0

With that entry the early run of all three modes on the first full placement
(``placement_first.rst``) gave::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  constrained  26 of 26 items passed
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          33 of 33 items passed

The variants of shift mode were tried on an earlier placement, whose engine was a development
stand-in; the constraints do not name the engine.
