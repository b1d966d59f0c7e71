.. written by scripts/macro_path_table.py (make macro-path-table) from the macro path
.. reports of commit 592d28a; not edited by hand

.. list-table:: Worst slack (ps) of the paths into and out of each macro group, ``func``
   :header-rows: 1

   * - Group
     - Paths
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - coefficient banks (4 x fakeram_256x64)
     - into
     - 547.4
     - 109.4
     - 709.1
     - 17.5
   * - coefficient banks (4 x fakeram_256x64)
     - out of
     - 188.4
     - 230.0
     - 430.4
     - 204.7
   * - transpose banks (8 x fakeregfile_128x64)
     - into
     - 279.6
     - 98.1
     - 580.8
     - 18.4
   * - transpose banks (8 x fakeregfile_128x64)
     - out of
     - 178.3
     - 199.4
     - 425.0
     - 187.9
   * - reorder banks (4 x fakeram_256x64)
     - into
     - 416.0
     - 95.4
     - 648.9
     - 17.9
   * - reorder banks (4 x fakeram_256x64)
     - out of
     - 200.0
     - 205.9
     - 436.1
     - 199.3

.. list-table:: Worst slack (ps) of the paths into and out of each macro group, ``mbist``
   :header-rows: 1

   * - Group
     - Paths
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - coefficient banks (4 x fakeram_256x64)
     - into
     - 448.2
     - 100.5
     - 656.3
     - 18.1
   * - coefficient banks (4 x fakeram_256x64)
     - out of
     - 188.4
     - 230.0
     - 430.4
     - 204.7
   * - transpose banks (8 x fakeregfile_128x64)
     - into
     - 362.9
     - 87.9
     - 627.6
     - 15.6
   * - transpose banks (8 x fakeregfile_128x64)
     - out of
     - 178.3
     - 199.4
     - 425.0
     - 187.9
   * - reorder banks (4 x fakeram_256x64)
     - into
     - 491.8
     - 94.8
     - 679.3
     - 17.7
   * - reorder banks (4 x fakeram_256x64)
     - out of
     - 200.0
     - 205.9
     - 436.1
     - 199.3
