.. written by scripts/macro_path_table.py (make macro-path-table) from the macro path
.. reports of commit cab1799; not edited by hand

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
     - 491.6
     - 92.0
     - 665.1
     - 17.6
   * - coefficient banks (4 x fakeram_256x64)
     - out of
     - 225.3
     - 241.7
     - 440.4
     - 213.4
   * - transpose banks (8 x fakeregfile_128x64)
     - into
     - 433.0
     - 92.9
     - 642.8
     - 19.9
   * - transpose banks (8 x fakeregfile_128x64)
     - out of
     - 224.8
     - 206.7
     - 445.4
     - 191.0
   * - reorder banks (4 x fakeram_256x64)
     - into
     - 517.9
     - 92.7
     - 679.3
     - 18.5
   * - reorder banks (4 x fakeram_256x64)
     - out of
     - 221.4
     - 208.0
     - 438.6
     - 197.1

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
     - 501.5
     - 90.3
     - 671.6
     - 17.6
   * - coefficient banks (4 x fakeram_256x64)
     - out of
     - 225.3
     - 241.7
     - 440.4
     - 213.4
   * - transpose banks (8 x fakeregfile_128x64)
     - into
     - 535.9
     - 100.5
     - 707.3
     - 19.9
   * - transpose banks (8 x fakeregfile_128x64)
     - out of
     - 224.8
     - 206.7
     - 445.4
     - 191.0
   * - reorder banks (4 x fakeram_256x64)
     - into
     - 529.0
     - 95.9
     - 681.6
     - 18.6
   * - reorder banks (4 x fakeram_256x64)
     - out of
     - 221.4
     - 208.0
     - 438.6
     - 197.1
