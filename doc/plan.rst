Evenlode-RVD implementation plan
================================

Evenlode-RVD decodes DCT-coded Bayer tiles of 64 x 16 photosites and writes a full-resolution RGB
preview at four pixels per cycle. It is implemented as one flat level, ``evenlode_rvd``, in ASAP7 with
the metal stack cut to M1 to M7, at 1.05 GHz. The interface seen at the ports and registers is
specified in the Evenlode-RVD interface specification. This document gives the units, memories,
clocks, floorplan and power grid, and derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Rate
   * - Input register slice and dispatcher
     - ``u_dispatch``
     - one stream beat per cycle
   * - Decode lane (VLD, inverse quantization, IDCT), ``LANES`` copies
     - ``u_lane[i]``
     - one photosite per cycle each
   * - Reorder buffer control and write packers
     - ``u_reorder``
     - five photosites per cycle in, 1.5 words per cycle out
   * - Demosaic, edge-row memory control and output register slice
     - ``u_demosaic``
     - four pixels per cycle
   * - Ring node, shadow and active register sets, crossings
     - ``u_regs``
     - one ring message per ring cycle
   * - Reset synchronizers and clock gates
     - top
     -

The dispatcher writes a tile's payload into the coded-tile SRAM of the lowest free lane, one word a
cycle. The lane then decodes one run-level symbol per cycle. The VLD loop (window shift, code length
from the first four bits, pointer update) is one cycle long and sets the clock. Its bit buffer holds
four 64-bit words and counts words in flight as occupied. A word requested in cycle t is usable in cycle
t + 2 and the refill decision adds one registered cycle, so up to three words can be on their way.
Counting them as held, a refill is requested whenever a whole word is free, which leaves at least 49
valid bits in every cycle even after a run of 48-bit symbols. An assertion in the VLD checks the bound.
Field
extraction, the zig-zag position, the matrix lookup and inverse quantization are pipeline stages after
the loop. Coefficients go into the lane's register file by a masked write of one 16-bit field, with a
64-bit valid map per block slot. Four block slots let the VLD run up to four blocks ahead of the IDCT.
The separable IDCT runs the column pass first and delivers samples in raster order within the block at
one per cycle.

Each lane's samples go to a packer beside the reorder banks. A packer holds ``CREDITS`` words a lane
and grants credits, so a lane never sends a word that the packer cannot take. The demosaic reads the
slots back in tile order and has priority over the packers' writes.

Throughput
----------

A lane needs about L + S cycles for a tile of L payload words and S symbols, because load and decode
share the one SRAM port. With every coefficient coded S = 1,024, so five lanes supply

.. math::

   P = \frac{5 \times 1024}{L + 1024}

photosites per cycle: 4.4 at L = 150 and 4.0 at L = 256. In general N lanes supply
N x 1024 / (L + 1024). The preview limit of four pixels per cycle
therefore binds for payloads up to about 230 words. The stream delivers a tile in L + 1 cycles. Three
lanes still give about 2.5 photosites per cycle at L = 200, above the 2.02 that 8192 x 4320 at 60
frames per second needs at 1.05 GHz. The goal of at least 3.8 pixels per cycle is 95% of the preview limit and holds
for five lanes. With N lanes it would be derived again as 0.95 x min(4, N x 1024 / (L + 1024)). The
testbench's sustained workload measures it and states its mean payload length.

Lane count
----------

The lane count is the top-level parameter ``LANES`` (3 to 6, default 5). The first synthesis of the
whole design gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells after synthesis
     - Photosites per cycle at L = 144
     - SRAMs
   * - 3
     - 80,507
     - 2.6
     - 14
   * - 4
     - 95,522
     - 3.5
     - 16
   * - 5
     - 113,870
     - 4.4
     - 18

A lane came out at about 15,000 cells against the 12,500 planned, and the demosaic, reorder buffer and
register set are each about twice their estimates. Three lanes come nearest the planned 78,000 cells,
but they miss the specification's throughput goal of 3.8 pixels per cycle and its 18 SRAMs (21,471 um2
of macros). ``LANES`` = 5 is the only count that builds all 18 SRAMs and meets the throughput goal, so
it stays at 5. The packers hold two words a lane (``CREDITS`` = 2), which the bank model showed loses
nothing with a round trip of up to five cycles and 0.3% at nine.

The planned size is corrected to about 103,000 cells. No unit is padded or cut to reach a count. The
flat synthesis of the frozen RTL (run R05, the same netlist as R04) gives these counts by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - SRAMs
     - Plan
   * - Five lanes (``u_lane``)
     - 73,640
     - 16,930
     - 10
     - 62,500
   * - Demosaic (``u_demosaic``)
     - 14,803
     - 5,225
     - 4
     - 6,000
   * - Register set (``u_regs``)
     - 7,150
     - 2,380
     - 0
     - 5,500
   * - Reorder buffer (``u_reorder``)
     - 5,069
     - 2,302
     - 4
     - 3,000
   * - Dispatcher (``u_dispatch``)
     - 1,397
     - 461
     - 0
     - 1,500
   * - Top logic, lane gates and reset synchronizers
     - 926
     - 168
     - 0
     - -
   * - Total
     - 102,985
     - 27,466
     - 18
     - about 78,000

Reorder bank budget
-------------------

A word is eight samples of one Bayer plane on one plane row of one block. Its bank is
(plane + 2 x slot) mod 4 and its address {slot, plane row, block}, so the four planes of a slot sit in
four banks. Lanes on consecutive slots start about one plane time (256 cycles) apart and so are on
consecutive planes, which puts at most two lanes on one bank. Each bank takes about 0.25 writes per
cycle. The demosaic reads rows above, at and below each output row, 24 words per 16-cycle row plus the
next tile's column 0, about 0.47 reads per cycle per bank. The physical pairs are B0 with B2 and B1
with B3, so the two planes of one photosite row come from different pairs and neither pair bus carries
more than about 0.94 words per cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Area (um2)
     - Ports used
   * - Coded tile
     - ``fakeram_256x64``
     - one a lane
     - 702.2 each
     - the dispatcher writes the whole tile, then the VLD reads
   * - Coefficients
     - ``fakeregfile_64x64``
     - one a lane
     - 234.1 each
     - masked write by the VLD, read by the IDCT
   * - Reorder slots
     - ``fakeram_256x128``
     - 4
     - 1,404.5 each
     - packer writes, demosaic reads first
   * - Edge rows
     - ``fakeram7_256x256``
     - 4
     - 2,793.0 each
     - demosaic only

With five lanes the macros take 21,471.9 um2. Every macro sits behind a wrapper (``rvd_sram_*``,
``rvd_regfile_64x64``) that registers clock enable, write enable, address and write data. The kit has
only a typical timing view of these macros, so their timing is derated by 10% and every figure that
rests on them is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - ``clk``
     - 0.952 ns, uncertainty 30 ps setup and 10 ps hold
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous, uncertainty 300 ps setup and 10 ps hold
     - 10 ns

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. Each reset pin passes
through a two-stage synchronizer with an asynchronous clear and then two ordinary flops, whose output
resets the domain synchronously and enters every hand-placed clock-gate enable. Both stages gate the
domain's ports, so no port completes a transfer while its reset is asserted. Only the synchronizer
flops have an asynchronous clear, so every other flop maps to a scan flop.

The crossings are the two resets, the commit request and its echo, the core's reload request, the
active-set load (qualified by the synchronized request) and the status snapshot (qualified by its own
request and acknowledge). Each crossing has a bounded delay in the constraints.

Scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``), each in one clock domain,
balanced within the domain, and never ending on a synchronizer's first stage. Clock gates are the kit's
integrated clock gate behind ``rvd_clock_gate`` with ``scan_en`` on the test enable.

Floorplan
---------

The outline is a rectangle about 1.6 times as wide as tall. The core area is the cell area after scan
insertion plus the macro area, divided by the starting utilization of 58%, plus the 30 x 30 um keep-out
at the south-east corner for the chip's process monitor. The starting utilization is below the usual
figure because M8 and M9 are gone. The outline figures of the current floorplan are in the README.

::

   north: ring pins (west part)
   +--------+----------------------------------------------------+------+
   | ring   | E0 ch E1 | E2 ch E3 | B0 ch B2 | B1 ch B3  (84 um)  |      |
   | node   |                                                    |      |
   +--------+--------------------------------------+-------------+------+
   | dis-   | lane strips, about 40 um wide each   | demosaic and       |
   | patch  | register file above                  | output slice       |
   |        | coded-tile SRAM at the south edge    +----------+         |
   |        |                                      | keep-out |         |
   +--------+--------------------------------------+----------+---------+
   south: clock, reset and scan pins (not below the keep-out)

The eight 84 um macros stand in one row along the north edge, in pairs whose pin edges face a shared
channel of about 12 um. The pins of every fakeram are on its left edge, so the left macro of each pair
is mirrored about its vertical axis. Each channel holds the pair's write registers and read
multiplexers. The reorder pairs stand at the east end, above the demosaic, because they carry the
widest traffic. The edge-row pairs are west of them and reach the demosaic over two 128-bit paths along
the south side of the macro row, since M6 is the only horizontal layer over the macros. The lanes are
vertical strips, each with its coded-tile SRAM at the south edge and its register file above it. The
dispatcher sits at the west edge at mid height, and its 64-bit load bus has one register stage at the
middle strip. The keep-out holds no cell, row, wire or strap on any layer.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget in ``func``
   * - ``s_axis_*``
     - west
     - 380 ps input and output delay
   * - ``m_axis_*``
     - east, between the keep-out and the macro row (about 30 to 104 um)
     - 475 ps input and output delay
   * - ``ring_in_*``, ``ring_out_*``
     - north, west part
     - 4.5 ns
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*``
     - south, not below the keep-out
     -

There are 338 pins. The 132 preview pins fit the 74 um east span at about 0.56 um.

Power grid
----------

M1 and M2 carry the cell rails. M5 straps run vertically and M6 straps horizontally at about the stock
ASAP7 pitch. M7 straps run vertically, one of each net through every feed point, with more between
them only where the drop needs it. Power arrives at M7 feed points on a 40 um pitch, which the sign-off
configuration lists as the sources. Straps take at most 30% of the M6 and M7 tracks. M6 to M7 vias use
a cut pitch that keeps V6 spacing. The grid stops short of the keep-out. Static drop must stay within
3% per rail at the workload's power plus 6, 4, 1.5 and 1 mW for each 256x256, 256x128, 256x64 and
64x64 SRAM.

Technology
----------

A set-up script writes the seven-layer technology into the build folder at build time. It removes M8,
M9, V7 and V8 from the kit's technology LEF, RC tables, GDS layer map and router settings, and with
them V9 and Pad, and changes nothing else, so the kit's decks apply unchanged. V9 and Pad exist only
on top of M9. Left in, V9 follows M7 in the LEF's layer order and reads as a cut from M7 to Pad with
no via to define it, and the router's checker stops on it (DRT-0233, run R04). The script's own check
compares every file it writes with the kit's and fails when any of the six layers remains or anything
else differs. The final GDS must have no shape on any of the six layers.
