Macro paths
===========

Every macro input of ``itx`` is driven from a flop through at most its
collar's 2:1 mux, and every macro output is captured in a flop after at most a
bank select. These paths carry the collars in both modes: in ``func`` the
collar select is held at the functional side and in ``mbist`` at the BIST
side, and both modes run at the 941 ps core period. ``make macro-paths``
times the routed layout on its own extraction at SS and FF with the sign-off
constraints of each mode, and reports the worst setup and hold slack of the
paths into the macros (address, write data, enables and masks, clock pins left
out) and out of them (read data) for each of the three bank groups. It fails
on any negative reading. ``make macro-path-table`` writes the table below
from those reports.

Both macros have a typical-only Liberty view, which the constraints derate by
10% early and late in place of a slow and a fast view. Every figure below
therefore rests on that view and is an estimate.

.. include:: macro_paths_table.rst

The tightest readings are the hold slacks into the macros at FF, where the
collars' BIST stage and the functional flops sit close to the macro pins, and
the setup slacks out of the macros at SS, where the 218 ps access and the bank
select come before the first flop.
