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

The clock trees are built at the slow corner from ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` buffers of
the LVT flavour under a ``BUFx24`` root, routed on M5 and M6, with an aim of 30 ps skew and 50 ps
slew at the registers. The clock-tree step of run R05 reported these trees, with estimated wires at
SS:

.. list-table::
   :header-rows: 1

   * - Figure (R05)
     - ``clk``
     - ``ring_clk``
   * - Sinks
     - 26,287
     - 1,179
   * - Buffers (leaf buffers)
     - 1,263 (1,048)
     - 57 (48)
   * - Levels
     - 11 to 14
     - 7 to 8
   * - Insertion delay
     - 354.4 to 376.6 ps
     - 238.8 to 249.3 ps
   * - Skew
     - 22.2 ps
     - 10.5 ps
   * - Largest slew at a register
     - 44.2 ps
     - 41.6 ps
   * - Clock wire
     - 76,427 um
     - 4,415 um

The clock gates are reached early, up to 236.9 ps before the last register of ``clk`` and 45.5 ps
before that of ``ring_clk``. The flow's skew report counts that as skew, so it gives 273.5 ps for
``clk`` on R05's routed database, from ``demosaic_linger[2]`` to the gate ``u_demosaic_gate``.
R05's sign-off measured a mean ``clk`` arrival of 358.3 ps at SS, a clock skew of 36.9 ps and a
largest clock slew of 34.0 ps at TT.

Each of the 23 SRAM clock pins (one on every macro, and a write and a read clock on each register
file) is joined to the register tree after the tree is built. It is driven by its own copy of the
buffer one level above the leaf buffer of its nearest launching flop, on the same net, so it sees the
clock up to one stage ahead of its flops, which spares hold buffers on its inputs.
``scripts/report_sram_clocks.tcl`` on R05's final database, with the flow's own parasitics, found all
23 pins on nets of the register tree. At SS they arrive from 46.5 ps before to 3.9 ps after the mean
of their launching flops, whose mean over the whole tree is 358.0 ps. At FF the range is 27.9 ps
before to 3.3 ps after, against a mean of 227.8 ps.

Scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``), each in one clock domain,
balanced within the domain, and never ending on a synchronizer's first stage. Clock gates are the kit's
integrated clock gate behind ``rvd_clock_gate`` with ``scan_en`` on the test enable. As built in R05,
the 15 ``clk`` chains hold 1,751 to 1,753 flops each and the ``ring_clk`` chain 1,177. The four
synchronizer flops with an asynchronous clear are the only flops off the chains.

Each lane's clock gate is enabled in every cycle in which the internal core reset is asserted or the
lane is busy, and in exactly the 15 ``clk`` cycles that follow the last such cycle. A lane is busy
from the cycle in which its load starts until every tile loaded into it has sent its last sample and
every packer credit has come back. A 4-bit count is set to 15 in reset and in every busy cycle and
counts down to 0 while the lane is idle, so the lane's output strobes have fallen before its clock
stops. ``make formal-mutants`` proves this rule on every lane for any sequence of busy cycles and
resets.

Floorplan
---------

The outline is a rectangle about 1.6 times as wide as tall. The core area is the cell area after scan
insertion plus the macro area, divided by the starting utilization of 58%, plus the 30 x 30 um keep-out
at the south-east corner for the chip's process monitor. The starting utilization is below the usual
figure because M8 and M9 are gone. In run R05 the cells after scan insertion took 18,696.2 um2 and the
macros 21,471.5 um2, which gives (18,696.2 + 21,471.5) / 0.58 + 900 = 70,155 um2. At an aspect of 1.6,
rounded to whole rows and sites, the core came out as follows:

.. list-table::
   :header-rows: 1

   * - Figure (R05)
     - Value
   * - Core
     - 335.016 x 209.520 um, 70,192.6 um2, from (2.160, 2.160)
   * - Die, with a 2.160 um margin
     - 339.336 x 213.840 um, 72,563.6 um2 (goal at most 74,000 um2), aspect 1.587
   * - Keep-out
     - (307.176, 2.160) to (337.176, 32.160) in the core, widened to the die edges
   * - Starting utilization without the keep-out
     - 58.46%
   * - Lane strip width
     - 46.170 um, from x = 42.160 to 273.010
   * - Gap between macro pairs
     - 11.664 um

::

   north: ring pins (west part)
   +--------+----------------------------------------------------+------+
   | ring   | E0 ch E1 | E2 ch E3 | B0 ch B2 | B1 ch B3  (84 um)  |      |
   | node   |                                                    |      |
   +--------+--------------------------------------+-------------+------+
   | dis-   | five lane strips, 46.2 um wide each  | demosaic and       |
   | patch  | register file above                  | output slice       |
   |        | coded-tile SRAM at the south edge    +----------+         |
   |        |                                      | keep-out |         |
   +--------+--------------------------------------+----------+---------+
   south: clock, reset and scan pins (not below the keep-out)

The eight 84 um macros stand in one row along the north edge, in pairs whose pin edges face a shared
channel of 12 um. The pins of every fakeram are on its left edge, so the left macro of each pair is
mirrored about its vertical axis. Each channel holds the pair's write registers and read
multiplexers. The row starts 40 um from the west edge of the core, above the ring node, and ends
12.1 um short of the east edge. The reorder pairs stand at the east end, above the demosaic, because
they carry the widest traffic. The edge-row pairs are west of them and reach the demosaic over two
128-bit paths along the south side of the macro row, since M6 is the only horizontal layer over the
macros. The lanes are vertical strips, each with its coded-tile SRAM at the south edge and its
register file above it, both against the east side of the strip. The dispatcher sits at the west edge
at mid height, and its 64-bit load bus has one register stage at the middle strip. The demosaic takes
the 64.2 um east of the lanes, above and west of the keep-out. The keep-out holds no cell, row, wire or
strap on any layer.

The macros stand as follows in R05's final DEF. The position is the lower-left corner of the placed
macro. MY is mirrored about the vertical axis (``FN`` in the DEF), and R0 is unturned (``N``).

.. list-table::
   :header-rows: 1

   * - Instance
     - Role
     - x, y (um)
     - Orientation
   * - ``u_demosaic.u_edge_rows.g_macro[0].u_sram.u_macro``
     - edge row E0, ``fakeram7_256x256``
     - 42.160, 127.680
     - MY
   * - ``u_demosaic.u_edge_rows.g_macro[1].u_sram.u_macro``
     - edge row E1, ``fakeram7_256x256``
     - 87.410, 127.680
     - R0
   * - ``u_demosaic.u_edge_rows.g_macro[2].u_sram.u_macro``
     - edge row E2, ``fakeram7_256x256``
     - 132.324, 127.680
     - MY
   * - ``u_demosaic.u_edge_rows.g_macro[3].u_sram.u_macro``
     - edge row E3, ``fakeram7_256x256``
     - 177.574, 127.680
     - R0
   * - ``u_reorder.u_pair0.u_bank_low.u_macro``
     - reorder bank B0, ``fakeram_256x128``
     - 222.488, 127.680
     - MY
   * - ``u_reorder.u_pair0.u_bank_high.u_macro``
     - reorder bank B2, ``fakeram_256x128``
     - 251.208, 127.680
     - R0
   * - ``u_reorder.u_pair1.u_bank_low.u_macro``
     - reorder bank B1, ``fakeram_256x128``
     - 279.592, 127.680
     - MY
   * - ``u_reorder.u_pair1.u_bank_high.u_macro``
     - reorder bank B3, ``fakeram_256x128``
     - 308.312, 127.680
     - R0
   * - ``u_lane[i].u_payload.u_macro``, i = 0 to 4
     - coded tile of lane i, ``fakeram_256x64``
     - 71.610 + 46.170 i, 2.160
     - R0
   * - ``u_lane[i].u_coefficients.u_macro``, i = 0 to 4
     - coefficients of lane i, ``fakeregfile_64x64``
     - 79.970 + 46.170 i, 44.160
     - R0

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget in ``func``
   * - ``s_axis_*``
     - west, about 25 to 103 um above the core's south edge
     - 380 ps input and output delay
   * - ``m_axis_*``
     - east, between the keep-out and the macro row (about 31 to 124 um)
     - 475 ps input and output delay
   * - ``ring_in_*``, ``ring_out_*``
     - north, above the ring node
     - 4.5 ns
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*``
     - south, not below the keep-out
     -

There are 338 pins. The 132 preview pins are spread evenly over the east edge from 1 um above the
keep-out to 2 um below the macro row, a span of 92.5 um, at a pitch of 0.706 um (R05), each on the
nearest M4 track. The positions of every pin in R05 are listed in the integration notes.

Power grid
----------

M1 and M2 carry the cell rails. M5 straps run vertically and M6 straps horizontally at about the stock
ASAP7 pitch. M7 straps run vertically, one of each net through every feed column. The drop met its
limit without more M7 straps between them. Power arrives at M7 feed points on a 40 um pitch, which
the sign-off configuration lists as the sources. The grid stops short of the keep-out. As built:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails, on the rows
   * - M5
     - vertical
     - 0.216, 0.072 between the nets
     - 5.376 for each net
     - straps, reached from M2 and from the SRAMs' M4 supply pins
   * - M6
     - horizontal
     - 0.544, 0.096 between the nets
     - 5.376 for each net
     - straps
   * - M7
     - vertical
     - 0.544
     - 40 for each net, the nets 19.968 apart
     - straps through the feed points

The first strap of each layer is put on a track. M6 to M7 vias use a cut pitch of 0.34 x 0.08 um,
which keeps V6 spacing. Every SRAM reaches the M5 straps from its M4 supply pins, and the grid step
fails if one does not. There are no straps on M3 and M4.

Straps may take at most 30% of the M6 and M7 tracks. The own strap check (``make check-straps``,
``scripts/check_strap_share.tcl``) counts a track as taken over the length where a wire of least width
would break the least spacing to a strap. On R05's final database it found 23.4% of the M6 track
length taken (3,274 tracks, 78 strap shapes) and 3.0% of the M7 track length (5,235 tracks, 16 strap
shapes). The grid step's own count of whole tracks gave 23.8% and 3.1%. Static drop must stay within
3% per rail at the workload's power plus 6, 4, 1.5 and 1 mW for each 256x256, 256x128, 256x64 and
64x64 SRAM. R05's sign-off found 2.59% on ``VDD`` and 2.62% on ``VSS``.

Technology
----------

A set-up script writes the seven-layer technology into the build folder at build time. It removes M8,
M9, V7 and V8 from the kit's technology LEF, RC tables, GDS layer map and router settings, and with
them V9 and Pad, and changes nothing else, so the kit's decks apply unchanged. V9 and Pad exist only
on top of M9. Left in, V9 follows M7 in the LEF's layer order and reads as a cut from M7 to Pad with
no via to define it, and the router's checker stops on it (DRT-0233, run R04). The script's own check
compares every file it writes with the kit's and fails when any of the six layers remains or anything
else differs. The final GDS must have no shape on any of the six layers.

Speed grade 1.15 GHz
--------------------

Release 1.2 is a faster part with the function of release 1.1: ``clk`` at 0.869 ns at SS, 0.63 V,
100 C, as its own level ``evenlode_rvd_1150`` with its own limits. Every other target of 1.0 stands.
The stream and preview port budgets keep the specification's shares of the period, 40% and 50%
(347.6 ps and 434.5 ps), because the chip's side of each path runs on the same clock. The ring
budget stays 4.5 ns, and the SRAM power figures for the drop are scaled by 1.15 / 1.05 and rounded
up (6.6, 4.4, 1.65 and 1.1 mW).

The part takes the place of release 1.1 on the chip, so its outline, pin shapes, pin order and
keep-out are those of 1.1, and its power sources are 1.1's file unchanged. Inside the outline the
grade is built anew from the patched 1.1 RTL, from synthesis to GDS, in ``build/1150``. The
constraints ``constraints/func_1150.sdc`` and ``constraints/shift_1150.sdc`` are generated from
those of 1.0 by ``scripts/grade_sdc.py``, which changes the core period and the stream and preview
budgets and nothing else. The flow settings are 1.0's (``flow/evenlode_rvd_1150`` sources them) with
the core size fixed to 1.1's 335.016 x 209.520 um.

Budget and levers
~~~~~~~~~~~~~~~~~

Before the build, the worst groups of 1.0 were expected to fall short at 0.869 ns by about 70 ps
(IDCT column accumulation), 50 ps (VLD symbol loop), 40 ps (demosaic core) and 18 ps (preview
input), and four levers were lined up in this order: SLVT on the critical cones, faster registers
at their ends, the tree's insertion delay and skew, and an RTL change only where a report shows a
path the layout cannot close. The estimate took each path as 1.0 built it. The flow's timing
repair, which sizes cells and swaps their threshold at every stage, rebuilds each path for the
period it is given. At 0.869 ns it applied the first two levers by itself, and the grade closed
with the flow's settings of 1.0 unchanged:

.. list-table::
   :header-rows: 1

   * - Group, setup at SS (router extraction)
     - Release 1.1 at 0.952 ns (ps)
     - Grade at 0.869 ns (ps)
   * - IDCT column accumulation (to ``u_column.sums``)
     - +10.5
     - +44.3
   * - IDCT row (to ``u_row``)
     - +21.9
     - +18.6
   * - VLD symbol loop (from ``bit_pointer``)
     - +23.9
     - +42.7
   * - demosaic core
     - +31.6
     - +36.2
   * - preview input (from ``m_axis_tready``)
     - +22.2
     - +24.3
   * - preview output (to ``m_axis_*``)
     - +61.4
     - +70.9
   * - stream ports
     - +99.8
     - +119.7

``make slack-groups`` gives these figures on the routed database of R11 with the router's own
parasitics. With sign-off's extraction, R11 found +21.2 ps at SS, on the preview input path
(``m_axis_tready`` to ``u_demosaic.u_seq.reserved[2]``), and +25.5 ps on the IDCT row. The
preview input keeps about its 1.1 slack: the budget's share gives back 40.5 ps of the 83 ps, and
repair found the rest in its cone. The SLVT share of the routed netlist rose from 5.5% to 11.1% of
cells, within the 32% budget. The repair also made 1,181 scan flops faster (1,039 LVT and 142
SLVT, against 267 and 56 in 1.1), and the hold repair placed 6,393 buffers against 1.1's 6,806.
A different tree and an RTL change were not needed, so the VLD loop, the IDCT and the preview path
are those of 1.1.

Area, tree and grid
~~~~~~~~~~~~~~~~~~~

The grade's netlist has 0.7% more cell area than 1.1's after the scan swap (18,826.7 against
18,696.2 um2), so the start utilization on the 1.1 core is 58.65%, within the floorplan check's
57% to 59%. The macro row, the lanes and their regions are placed by the floorplan script of 1.0,
which derives them from the core, so they stand where they stand in 1.1. The pins are put back
where the routed 1.1 DEF has them, since the pin placer orders them by their connections, which
the grade's netlist changes. The tree is built by the same settings. Its mean arrival at the
``clk`` port registers is 319.5 ps at SS (1.1: 358.3 ps), which moves the port budgets' reference
(R11). The grid is 1.0's. The drop rose with the power (153.9 mW against 141.8 mW on the
workload, R11 and R07), from 2.59% and 2.62% to 2.80% on ``VDD`` and 2.85% on ``VSS``, within
the 3% limit, with the worst nodes still over the lane 0 and lane 1 coefficient files. M5 straps
and more V4 to V6 cuts over the coefficient files were therefore not needed, and the M6 and M7
strap shares stay 23.4% and 3.0%.

Spare cells and a metal-only change (releases 1.3 and 1.3.1)
-------------------------------------------------------------

Release 1.3 is the tape-out base of the 1.05 GHz part: the function of release 1.1 built anew from
synthesis to GDS at 0.952 ns, with spare cells, as the level ``evenlode_rvd_spares`` in
``build/spares``. It takes the place of release 1.1 on the chip (outline, pins, pin order, keep-out
and feed points are 1.1's) and is built by the rules that build the speed grade
(``flow/level.mk``), with the flow settings of 1.0 and the core and pins of 1.1. Release 1.3.1
makes the first change on its metal layers.

Spare grid
~~~~~~~~~~

The stage ``3_3_spares`` (``flow/spares.tcl``) runs after the first global placement and the scan
stitch, and before detailed placement, repair and the tree, so that all of them work around the
spares. A cluster has two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an
``OAI22x1``, an ``XOR2x1``, a ``BUFx2``, two ``DFFHQNx1`` and its own ``TIELOx1`` and ``TIEHIx1``,
all RVT, 14 cells and 1.68 um2 in two rows about 3.3 um wide. Every input is tied: the NAND2 and
OAI22 inputs high, the others low, the flops' D and clock low. Outputs are open. The gates and ties
and their two tie nets are dont-touch, so no repair resizes, buffers or removes them. The flops
are left free; no stage removes an unloaded flop, and all 360 are in the final DEF (R13).

Clusters stand:

* on a grid of 18 um over the rows, a half pitch inside the core, wherever both rows of the
  cluster are free of macros, their 1 um halo and blockages (144);
* in a column at 18 um down each gap of the macro row (the four 12 um channels inside the pairs,
  the three gaps between pairs and the strip east of the row), where no grid cluster is within
  5 um (15);
* beside any flop of the function that the two left more than 13 um from a cluster centre after
  global placement, so that detailed placement keeps every flop within the 15 um reach (21, all
  beside a lane SRAM, the west edge of the macro row or the keep-out).

An 18 um pitch leaves at most 12.7 um from any point of the open area to a centre; a 20 um pitch
leaves 14.1 um, which a flop's legalization can push past 15 um, and 84 clusters had to be added
beside flops at that pitch. The 180 clusters hold 2,520 cells and 301.8 um2, 2.1% of the placed
cells and 1.45% of the cell area (R13). The start utilization on the 1.1 core is 58.46%, within
the floorplan check's 57% to 59%, and 58.90% with the spares; the spares sit on no timing path.
The own check ``make check-spares`` measures the grid on the final DEF: clusters against the map
the stage writes, the cells of each, the largest gap between neighbouring centres (18.7 um), the
reach of every flop of the function (at most 13.24 um), tied inputs, open outputs, places, and the
scan classes: 27,467 flops on the 16 chains, the four reset-synchronizer stages and the 360 spare
flops off them, as classes of their own.

Metal-only change
~~~~~~~~~~~~~~~~~

The base DEF is held by its hash in ``runs/release_defs.sha256``, and ``make metal1-layout``
refuses a base that differs. The change itself is ``eco/metal1_rtl.patch`` on the 1.1 patched copy
(DROPPED and EMPTY saturate, ID reads 0x52564402), and it reaches the layout in two steps:

* ``scripts/metal_eco_patch.py`` compares a synthesis of the patched copy with the routed netlist
  of the base point by point (registers, clock-gate enables, outputs) with miters, and for each
  changed point searches, a few levels back in its cone, for a pin to cut and a source for it: an
  existing net, a tie, or one or two spare gates. Every cut is proved before it is taken, and the
  whole patched netlist is proved against the new synthesis. Gates go to free spares of the right
  kind in the nearest clusters. It writes the rewiring as a script and a list.
* ``flow/eco_metal.tcl`` with ``scripts/metal_route.py`` applies it to the routed database, so that
  no cell is added, removed, moved or resized. Each net keeps its wiring, except the wiring next to
  a pin the patch takes from it, on M4 and below, up to the first junction; where that branch rises
  above M4 before it joins the net, its upper part stays on the net, so that no shape above M4
  changes, and the stage stops before routing if a cut would fall above M4; such a cut keeps the
  wire piece that the via above lands on, so that the stub meets the minimum area. Only the new
  branches are routed, on M2 to M4, in a scratch database in which every other wire near them is a
  blockage, the old wiring of the net that a branch joins included, so that the branch makes its
  own access to the pin it joins at full spacing from the old vias there. A branch that still
  leaves violations is routed again to its net's next nearest pin, up to three attempts in all.
  Their wiring is then added to the DEF, which becomes the stage's database, extracted and timed.

``make mask-diff`` compares the GDS of 1.3 and 1.3.1 layer by layer and fails on a change outside
M1 to M4 and V1 to V3. The first change cut four pins and used five spares and one tie, routed 13
nets and changed the masks of M2, M3, M4, V1, V2 and V3 (R15). Its first whole sign-off (R16)
failed routing on cut shorts where new branches met old vias on the joined pins, and on two M4
stubs left as bare via landings; the stage as described above (R17) routed the same change again,
with one branch moved to its net's driver pin, and the masks of the same six layers changed.

Power and area recovery (release 1.4)
-------------------------------------

Release 1.4 is the next full-mask base of the 1.05 GHz part: the 1.3.1 patched RTL, unchanged,
built anew from synthesis to GDS at 0.952 ns as the level ``evenlode_rvd_recovery`` in
``build/recovery``. The level rules read a level's source copy, lists, pin DEF and CI needs as
variables (``flow/level.mk``), so 1.4 reads ``build/metal1/src`` with its design description and
bench, while 1.2 and 1.3 keep rebuilding the DEFs of R11 and R13. The floorplan restores the pins
of the signed-off 1.3.1 DEF, and the level refuses to start from a 1.3.1 DEF whose hash differs
from R17's (``make recovery-held``). Spare cells, their grid, check and map are those of 1.3.

The flow differs from 1.3's in five places, each from a cause that the hold-cell census
(``make census``, ``scripts/hold_census.tcl`` and ``scripts/hold_census.py``) showed in the 1.3.1
database, in this order:

* Hold repair alone may use the delay cells HB1xp67 to HB4xp67 in RVT (``hold_cells``). They stay
  barred from synthesis, the tree and setup repair; the flow lifts the bar for each hold repair and
  sets it again after. The repair takes HB3xp67 and HB4xp67 only where setup at SS covers them,
  and BUFx2 or BUFx4 where no delay cell fits.
* After each setup repair before the routed stage, cells on timed data paths go back to RVT, and
  SLVT cells to LVT, in bands of falling setup slack above a floor (``recover_thresholds``): 10.2 ps
  after the tree and 17.8 ps on global routes, the sign-off floor of 15 ps less each view's largest
  offset from sign-off per endpoint. A cell whose slack falls under the floor goes back.
* The scan links are ordered again once the tree stands (stage ``4_2_scan_order``,
  ``flow/scan_order.tcl``), by place and clock arrival at FF, within each chain's members, ports
  and scan_out buffer. A link whose capture register is clocked later than its launch register by
  more than the launch register's room at FF costs hold cells, so such links are avoided, with
  the wire kept near the stitch's sweep. The step removes no cell and fails if a chain, its
  polarity or the count of spare cells changes; the spare check runs on the final DEF after it.
* Hold margins are set by stage from the tail of the change of hold slack per endpoint between
  the stage's view and sign-off's (``make metal1-drift``): none after the tree, whose placement
  view scatters by up to 48 ps, and 12 ps on global routes and on the routed database, the 7 ps
  floor plus the largest change of the router's extraction from sign-off's (4.7 ps). Each hold
  repair mends only the ends under its margin.
* The tree's leaves are BUFx6f, and each SRAM clock pin hangs on a copy of the tree buffer two
  levels above the leaf of its nearest launching register, so that the SRAM takes its inputs a
  stage earlier than its registers and meets its 50 ps of hold from the clock rather than from
  delay cells. Clock gates placed at their registers before the tree and other leaf sizes and
  cluster sizes were measured and did worse.

The census fails above 3,588 hold cells on the final DEF (half of release 1.3's 7,176). The
level's own checks are those of 1.3 with the census, and CI builds it through detailed routing
after the 1.3.1 change.

Commit order and the first snapshot (release 1.5)
-------------------------------------------------

Release 1.5 is the function of release 1.4 with two mends, built anew from synthesis to GDS with
the flow settings of 1.4 as the level ``evenlode_rvd_order`` in ``build/order``. Its source is the
1.3.1 patched copy with ``eco/order_rtl.patch`` and ``eco/order_tb.patch``. The floorplan restores
the pin shapes of the signed-off 1.4 DEF from ``flow/evenlode_rvd_order/pins.def``, which
``make order-pins`` writes from that DEF, so the level needs no earlier layout. ``make signoff``
and CI build this level alone. The earlier levels, the functional ECO of 1.1 and the metal-only
change of 1.3.1 keep their rules and scripts in the tree, outside both, and were last built and
signed off at tag ``v1.4``.

The dispatcher keeps the order in which the ports saw a sof header and a commit request. Each
beat that its input slice takes while the core sees the request is marked, and every mark clears
when the request ends. Only a marked sof header waits for the load, and the load condition holds
only while no unmarked beat is in the slice, its skid register or the beat register. A frame
whose sof header came first therefore finishes with the old set before the load. The request
reaches the core through a two-flop synchronizer, which leaves a window of 4 ``clk`` cycles after
the ``ring_clk`` edge that takes the commit, in which a header may take either set.

The ring reset sets the acknowledge of the status snapshot instead of clearing it. The core then
drops its request during the reset and loads its hold register from the live values only after
acknowledge has fallen, once the ring side has left its reset. The first snapshot after the reset
therefore holds values from after it, and arrives within 5 ``ring_clk`` cycles after the internal
ring reset rises.
