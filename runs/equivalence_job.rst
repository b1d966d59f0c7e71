Equivalence of the placed netlist: the job
==========================================

The placed netlist (scan flops, stitched chains, port buffers and repairs) is proved equal to the
RTL with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. Registers keep their names
through synthesis, but the proof relates them freely, since the checker found no one-to-one
pairing. The job was settled over the runs below (details in ``tools/README.rst``).

============================== ========================================== ================ ========
Netlist                        Job                                        Result           Time
============================== ========================================== ================ ========
first full RTL, 104,000 cells  unknown RTL values checked for every value no answer        22 min
same                           registers paired by name                   no answer        5 min
same                           unknown RTL values free, reset named       equal            2 min
same                           unknown RTL values free                    equal            2 min
100,380 cells (price 0.4)      unknown RTL values free                    no answer        13 min
same                           unknown RTL values free, reset named       no answer        30 min
same                           registers alike after a few cycles         no answer        15 min
same, before placement         unknown RTL values free, reset named       no answer        15 min
120,418 cells                  unknown RTL values free, reset named       equal            3 min
============================== ========================================== ================ ========

The RTL leaves some values unknown: reads that can pass an array's end (``accumulate_plus`` and
``accumulate_minus``, indexed past ``[4:0]``, in the engine revision of the first rows), a division
and a modulo, and indexes. Checked for every value they can take, these cannot match the one value
that the netlist built, so the job now lets them take any value whenever the reference's findings
list one. It also names
``rst_n`` and ``hresetn`` low for six cycles, from which the registers are related.

One netlist stayed without an answer under every job, before and after placement, while the
netlists of the next engine revision were proved in three minutes. Such a run fails the CI flow,
which passes only on a proof. The engine's unknown values (2^n entries for the indexed reads) are
the first thing to remove if it happens again.
