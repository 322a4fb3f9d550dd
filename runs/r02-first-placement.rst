First placement of both levels
==============================

Both levels were placed at four test angles with ideal clocks. The tile met
timing at once (+43.7 ps). Its worst path runs through the error rotator's
products at edge 4, 15 gates deep, mostly full adders. The tile was placed in
the plan's first outline of 229.824 × 23.76 µm, where it filled only 35.6%.

The first block placement missed by 391 ps. Placement leaves ``scan_en`` free
so that its buffer tree is repaired, and the scan enable's paths into the
tiles were then timed at the functional period behind the 530 ps port budget.
The scan outputs of the tiles far from the band, which leave from the tile's
control edge and cross the block to the west ports, missed by 235 ps.

.. list-table::
   :header-rows: 1

   * - Block placement
     - WNS (ps)
     - TNS (ps)
   * - ``scan_en`` timed at one period, scan ports in the functional budget
     - -390.7
     - -12,044.8
   * - ``scan_en`` at nine periods in placement, scan ports' setup left to shift
     - +35.1
     - 0

The scan enable only changes between shift and capture, and sign-off times it
in the shift mode, so placement now gives its paths nine periods. The scan
port exception is not kept: the scan outputs have a functional budget of
530 ps, and the fix is to end each chain on the flop nearest its scan output
pin (see the next runs).

The block then placed with +23.0 ps on the top's own paths. Its worst path
runs through the second stage of the block sum, 21 gates deep. Routing, the
clock tree of the block and the sign-off timing check were not run.
