.. written by scripts/macro_path_table.py (make macro-path-table) from the macro path
.. reports of commit 7f99eac; not edited by hand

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
     - 408.8
     - 108.1
     - 654.4
     - 23.0
   * - coefficient banks (4 x fakeram_256x64)
     - out of
     - 200.3
     - 233.0
     - 429.6
     - 210.9
   * - transpose banks (8 x fakeregfile_128x64)
     - into
     - 362.8
     - 103.2
     - 626.1
     - 19.9
   * - transpose banks (8 x fakeregfile_128x64)
     - out of
     - 199.2
     - 198.6
     - 428.9
     - 188.6
   * - reorder banks (4 x fakeram_256x64)
     - into
     - 418.7
     - 103.6
     - 657.6
     - 25.2
   * - reorder banks (4 x fakeram_256x64)
     - out of
     - 215.9
     - 190.9
     - 433.8
     - 195.5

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
     - 467.7
     - 93.9
     - 672.1
     - 19.3
   * - coefficient banks (4 x fakeram_256x64)
     - out of
     - 200.3
     - 233.0
     - 429.6
     - 210.9
   * - transpose banks (8 x fakeregfile_128x64)
     - into
     - 309.5
     - 100.1
     - 601.3
     - 20.1
   * - transpose banks (8 x fakeregfile_128x64)
     - out of
     - 199.2
     - 198.6
     - 428.9
     - 188.6
   * - reorder banks (4 x fakeram_256x64)
     - into
     - 435.1
     - 91.0
     - 659.8
     - 20.5
   * - reorder banks (4 x fakeram_256x64)
     - out of
     - 215.9
     - 190.9
     - 433.8
     - 195.5
