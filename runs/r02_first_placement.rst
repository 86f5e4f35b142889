R02 First placement at full size
================================

Run
---

``make floorplan place groute check-floorplan picture`` on the five-lane netlist (101,950 cells after
synthesis, 27,466 registers), with the seven-layer technology, scan flops swapped in after the
floorplan, ``constraints/func.sdc`` and an ideal clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area after synthesis, after scan swap, macros
     - 16,621.3, 18,623.2 and 21,471.5 um2
   * - Core
     - 334.746 x 209.250 um (70,045.6 um2)
   * - Die
     - 339.066 x 213.570 um (72,414.3 um2), aspect 1.588
   * - Utilization without the keep-out
     - 58.48% at the start, 59.35% placed
   * - Placed cells
     - 122,341
   * - Worst setup slack, SS, ideal clock
     - +25 ps after placement, +17 ps after global route, TNS 0
   * - Worst path
     - ``u_lane[4].u_idct.phase[1]`` to ``u_lane[4].u_idct.u_row.products[1][30]``
   * - Power straps
     - 23.9% of M6 tracks, 3.1% of M7 tracks, 79 feed points on M7
   * - Global route overflow
     - 131 tracks over the margins on 129 edges, every edge with free tracks

Congestion at the macro channels
--------------------------------

The channel mouths below the four macro pairs showed 0, 0, 13 and 0 tracks over the margin
(E0 to E1, E2 to E3, B0 to B2, B1 to B3) after soft blockages 8 um deep were placed below each
channel. Without them the first placement showed 1, 7, 1 and 0. The 13 tracks at B0 to B2 lie on B0's
pin edge inside the channel, where the reorder pair's write and read buses meet the packers, so a
blockage below the channel does not clear them. The congestion report names reorder and packer nets
around x = 222 to 239 um, y = 110 to 128 um. The edge-row buses (R8) stay inside their margins.

Observations
------------

The core is wider than planned (335 um, not 304) because the cell area is 16.6k um2, not 11.4k, so the
lane strips are 46 um wide. Region guides are used as a seeded start: grouped cells are put at random
points in their regions before global placement, and the regions are then removed, because fenced
regions pushed every other cell out (-1.72 ns on a stand-in netlist against -0.10 ns with seeding).
The supply nets of the scan tie (one tie cell to about 55,000 pins) are left out of global routing
until the chains are stitched.

Not run
-------

Clock tree, detailed routing and the sign-off timing with parasitics. The static IR drop was only
estimated (about 2.6% at the 99th percentile with guessed activity, worst points 91 to 96 mV at
the clock gates and the scan tie before the tree), so the 3% limit is not shown met.
