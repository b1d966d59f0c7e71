.. written by scripts/macro_path_table.py (make macro-path-table) from the macro path
.. reports of commit b48cef9; not edited by hand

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
     - 474.0
     - 108.8
     - 669.0
     - 23.8
   * - coefficient banks (4 x fakeram_256x64)
     - out of
     - 200.5
     - 211.1
     - 425.2
     - 200.1
   * - transpose banks (8 x fakeregfile_128x64)
     - into
     - 278.8
     - 97.4
     - 587.5
     - 18.9
   * - transpose banks (8 x fakeregfile_128x64)
     - out of
     - 206.1
     - 189.4
     - 439.8
     - 190.8
   * - reorder banks (4 x fakeram_256x64)
     - into
     - 434.6
     - 96.3
     - 666.5
     - 16.6
   * - reorder banks (4 x fakeram_256x64)
     - out of
     - 184.8
     - 204.7
     - 423.0
     - 198.4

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
     - 472.2
     - 96.4
     - 670.7
     - 21.5
   * - coefficient banks (4 x fakeram_256x64)
     - out of
     - 200.5
     - 211.1
     - 425.2
     - 200.1
   * - transpose banks (8 x fakeregfile_128x64)
     - into
     - 308.9
     - 91.3
     - 600.9
     - 17.8
   * - transpose banks (8 x fakeregfile_128x64)
     - out of
     - 206.1
     - 189.4
     - 439.8
     - 190.8
   * - reorder banks (4 x fakeram_256x64)
     - into
     - 566.7
     - 85.6
     - 711.4
     - 16.4
   * - reorder banks (4 x fakeram_256x64)
     - out of
     - 184.8
     - 204.7
     - 423.0
     - 198.4
