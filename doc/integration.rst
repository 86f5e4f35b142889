Integration notes
=================

Evenlode-RVD is delivered as one hard block, ``evenlode_rvd``, for ASAP7 with the metal stack cut to
M1 to M7. The chip must route nothing of its own over the block on M1 to M7, and the block has no
shape on M8, M9, V7, V8, V9 or Pad.

Every figure in these notes names the run that made it. Release 1.1 (commit b5169d1, runs R07
and R08), release 1.2 (the 1.15 GHz grade, runs R09 to R12), release 1.3 (the tape-out base with
spare cells, commit ba1e514, runs R13 and R14), release 1.3.1 (its metal change, R15 to R18), release
1.4 (the base built anew, R19 to R31) and release 1.5 (the present part, commit 236cf31, R32 to R37) are described
in their own sections below; the rest of these notes holds for every release unless it says otherwise. Release 1.0 is commit 9d72ba3, whose
sign-off under the release bars (run R06, from a clean checkout) passed. R06 built the same layout as
R05 and gave the same figures. R05 is the layout of commit 151a724, built from a clean checkout, and
its whole sign-off run. Every check of that run passed except the record
of the run itself. A few figures come from the earlier run R04 (commit e46efa9) and are marked so.
Of the RTL and the scripts that build the layout, only the seven-layer set-up script and the GDS
merge have changed since R04, and R05 has the same outline, pins, feed points, scan chains and
slacks.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed database of release 1.0. It changes only the reset
behaviour of the commit handshake between the clocks: when both resets meet, the ring side drops
the commit request and later raises a transfer of its own, and the core side drops its echo, so that
the handshake leaves the resets known and idle even from an unknown start (Evenlode-RVD interface
specification, section Resets). Each reset alone behaves as in release 1.0. The RTL change is
``eco/rtl.patch`` and the layout change the stage ``flow/eco_functional.tcl``, both built by
``make eco1-layout``.

For chip integration:

* Ports, pin shapes and their order, the outline, the keep-out, the power grid and its feed points
  are those of release 1.0, and the sign-off configuration ``signoff/evenlode_rvd_eco1.toml``
  compares them with the 1.0 routed DEF in its ``[frozen]`` table. The LEF abstract has the same
  pins, and its obstructions follow the rerouted wires.
* The ECO added 20 cells, removed 6 and moved none, and rerouted the nets around them (see the run
  record of R07). The constraints are unchanged. The two new crossings, each domain's internal
  reset into the other domain, fall under the existing bound of one ``clk`` period on every path
  between the clocks.
* The five new flops (two reset synchronizers and the flag that raises the transfer after both
  resets) are not on the scan chains, whose lengths and order are those of release 1.0, so test
  patterns for the 1.0 chains still shift. In capture, the request and echo flops take their next
  state through these flops, whose state the chains do not set. A test program should treat that
  state as unknown, or assert both resets in the same ``ring_clk`` cycle after shift.
* A gate-level simulation of the chip that starts unknown now sees the handshake known after both
  resets when the ring pin falls at most 40 ns before or 10 ns after the core pin.
* ``make handoff`` writes the 1.1 views beside those of 1.0, in ``build/eco1/layout/handoff``.

Release 1.2
-----------

Release 1.2 is a 1.15 GHz speed grade of release 1.1: the same function, built anew from synthesis
to GDS for ``clk`` at 0.869 ns at SS (level ``evenlode_rvd_1150``, sign-off configuration
``signoff/evenlode_rvd_1150.toml``, built by ``make g1150-gds``). It takes the place of release 1.1
on the chip.

What stays:

* Ports, pin shapes and their order, the outline and the keep-out are those of release 1.1, which
  the grade's ``[frozen]`` table compares with the 1.1 routed DEF. The LEF abstract has the same
  pins.
* The M7 feed points are those of release 1.1 (``signoff/power_sources.toml``), and an own check
  (``make check-feed-points``) holds each on a strap of its own net in the grade's final DEF.
* The ring clock, its 4.5 ns budgets, the shift mode at 100 MHz, the resets and their crossings,
  the throughput in cycles (3.959 pixels a cycle on the workload) and the testbench.

What changes for the chip:

* ``clk`` runs at 0.869 ns. The stream and preview budgets are 40% and 50% of that period:

  .. list-table::
     :header-rows: 1

     * - Ports
       - Release 1.1 (ps)
       - Release 1.2 (ps)
     * - ``s_axis_*``, inputs and outputs
       - 380
       - 347.6
     * - ``m_axis_*``, inputs and outputs
       - 475
       - 434.5
     * - ``scan_in*``, ``scan_out*`` in the functional mode (chains 0 to 14)
       - 380.8
       - 347.6

* The tree is the grade's own, so the mean clock arrival at the port registers, from which the
  budgets count, is new (R11 sign-off):

  .. list-table::
     :header-rows: 1

     * - Corner (R11 sign-off)
       - ``clk`` mean arrival (ps)
       - ``ring_clk`` mean arrival (ps)
       - ``clk`` in release 1.1 (R07, ps)
     * - SS
       - 319.5
       - 226.2
       - 358.3
     * - TT
       - 243.2
       - 175.2
       - 275.4
     * - FF
       - 200.8
       - 146.8
       - 228.8

  The ``clk`` port registers lie within 17.2 ps of the mean at SS (295 registers), and the
  clock skew is 37.1 ps, the largest clock slew 34.1 ps at TT.

* The netlist, the placement and the scan chains are the grade's own. All 27,467 scan flops are on
  the 16 chains, which now include the five flops that release 1.1 left off; the four flops of the
  two reset synchronizers stay off, as in 1.0. Chains 0 to 14 hold 1,751 to 1,753 flops and chain
  15 (``ring_clk``) 1,180. Test patterns of 1.0 and 1.1 do not apply: the chain order is new
  (``build/1150/layout/scan_chains.tsv``).
* Power on the workload is 153.9 mW at TT (R11; 1.1: 141.8 mW), of which 2.54 mW is leakage and
  108.9 mW the SRAMs' scaled figures. The static drop is 2.80% on ``VDD`` and 2.85% on ``VSS``
  (19.6 and 19.9 mV), worst over the lane 0 and lane 1 coefficient files, from 1.1's feed points
  (see Power below for 1.0's figures).
* ``make handoff`` writes the grade's views, under the same file names, in
  ``build/1150/layout/handoff``.

Release 1.3
-----------

Release 1.3 is the tape-out base of the 1.05 GHz part: the function of release 1.1 built anew from
synthesis to GDS at 0.952 ns with spare cells (level ``evenlode_rvd_spares``, sign-off
configuration ``signoff/evenlode_rvd_spares.toml``, built by ``make spares-gds``). It takes the
place of release 1.1 on the chip, and its DEF is held by its hash (``runs/release_defs.sha256``),
since the base-layer masks are made from it and later metal changes start from it.

What stays: ports, pin shapes and order, outline and keep-out (compared with the 1.1 routed DEF in
its ``[frozen]`` table), the M7 feed points (1.1's power sources, held by ``make
check-feed-points``), the port budgets of 1.0 and 1.1, the ring clock and the shift mode, the
constraints and the testbench.

What changes for the chip:

* The tree is built anew, so the mean clock arrival at the port registers moves (R13 sign-off):

  .. list-table::
     :header-rows: 1

     * - Corner
       - ``clk`` mean arrival, 1.3 (ps)
       - ``ring_clk`` mean arrival, 1.3 (ps)
       - ``clk``, release 1.1 (R07, ps)
     * - SS
       - 338.9
       - 224.9
       - 358.3
     * - TT
       - 261.2
       - 173.5
       - 275.4
     * - FF
       - 217.0
       - 144.8
       - 228.8

  The 294 ``clk`` port registers lie within 12.5 ps of the mean at SS; the clock skew is 31.4 ps
  and the largest clock slew 31.6 ps at TT.
* Power on the workload is 143.3 mW at TT (R13; 1.1: 141.8 mW), 2.50 mW of it leakage. The static
  drop is 2.61% on ``VDD`` and 2.67% on ``VSS`` (18.7 mV), worst over the lane 0 and lane 1
  coefficient files.
* The scan chains are new: all 27,467 flops of the function are on the 16 chains, including the
  five that 1.1 left off (chains 0 to 14 hold 1,752 or 1,753 flops, chain 15 on ``ring_clk``
  1,180; order in ``build/spares/layout/scan_chains.tsv``). Off the chains stand two classes: the
  four stages of the two reset synchronizers, as before, and the 360 spare flops, which hold no
  function, have D and clock tied low and no scan twin. A test program sees neither.
* The block carries 180 spare clusters of 14 cells (2,520 cells, 301.8 um2): two inverters, two
  NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a buffer, two flops and a tie of each value, every
  input tied and every output open. Every flop of the function lies within 15 um of a cluster
  centre (at most 13.24 um). ``make handoff`` writes their map, ``evenlode_rvd_spares.tsv``, with
  each cluster's kind, centre and cells, for example::

     cluster     kind  x_um     y_um     cells
     spare_c000  grid  11.203   11.379   spare_c000_aoi22:AOI22x1_ASAP7_75t_R,spare_c000_buf:BUFx2_ASAP7_75t_R,...
     spare_c001  grid  29.309   11.244   spare_c001_aoi22:AOI22x1_ASAP7_75t_R,spare_c001_buf:BUFx2_ASAP7_75t_R,...

* ``make handoff`` writes the views in ``build/spares/layout/handoff``.

Release 1.3.1
-------------

Release 1.3.1 is a change made on the metal layers of release 1.3 (level ``evenlode_rvd_metal1``,
sign-off configuration ``signoff/evenlode_rvd_metal1.toml``, built by ``make metal1-gds``):
DROPPED and EMPTY stop at 0xFFFF and ID reads 0x52564402 (Evenlode-RVD interface specification,
section Release 1.3.1). Firmware can tell the metal revision from the base by ID.

* Masks: only M2, M3, M4, V1, V2 and V3 differ from release 1.3 (``make mask-diff``, R15 and R17); the
  base layers and M5 to M7 with V4 to V6 are unchanged, and the sign-off ``[frozen]`` table holds
  the cells, their places, fill, ports, pins, outline and tree to the 1.3 DEF.
* Five spares and one spare tie took the new logic (``spare_c071_nand1``, ``spare_c072_aoi22``,
  ``spare_c072_inv0``, ``spare_c131_inv1``, ``spare_c131_nand1``; ``spare_c116_tielo``); 176
  clusters are untouched and the map of release 1.3 stands, less those cells.
* Ports, budgets, scan chains and their order, and the clock tree are those of release 1.3, so
  test patterns of 1.3 still shift; the changed logic is in the capture cones of the DROPPED and
  EMPTY clock gates and of ring-node data bits 0 and 1.
* The paths through the changed logic keep +13.9 ps (EMPTY's clock-gate enable) and +71.1 ps
  (DROPPED's) of setup at SS with the router's extraction (R17's database). Sign-off (R17): setup
  +18.0 ps at SS, hold +24.3, +13.9 and +7.7 ps at SS, TT and FF, shift +3.98 ns, static drop
  2.61% (VDD) and 2.67% (VSS), 143.3 mW on the workload, port registers of ``clk`` within 12.5 ps
  of the mean arrival of 338.9 ps at SS: the figures of release 1.3 but for sub-picosecond changes
  at FF. The run under the release bars (R18, commit 88df48c, tag ``v1.3.1``) passed with the
  same figures.
* ``make handoff`` writes the views in ``build/metal1/layout/handoff`` (13 views from R17's
  database, with the spare-cell map marking the six spare cells taken as ``:used``).
* ``doc/metal1_change.png`` (``make metal1-picture-change``) shows the spares taken, labelled by cluster,
  and the 13 routed nets, highlighted, in a window of 36 x 107 um at the die's west edge.

Release 1.4
-----------

Release 1.4 is the next full-mask base of the 1.05 GHz part: the function of release 1.3.1
(DROPPED and EMPTY saturate, ID 0x52564402) built anew from synthesis to GDS at 0.952 ns with
fewer hold cells, less cell area and less power (level ``evenlode_rvd_recovery``, sign-off
configuration ``signoff/evenlode_rvd_recovery.toml``, built by ``make recovery-gds``). It takes
the place of release 1.3.1 on the chip. Firmware sees release 1.3.1: the same registers, the same
saturating counters and the same ID, so it cannot tell the two apart by ID. The figures below
come from its recorded sign-off run (R30, SIGNOFF PASS), whose figures equal those of the first
recorded run (R29). The run under the release bars from a clean checkout (R31)
also passed, with the same figures, and release 1.4 is commit 4ebac4b (tag ``v1.4``).

What stays: ports, pin shapes and order, outline and keep-out (compared with the 1.3.1 routed DEF
in its ``[frozen]`` table), the M7 feed points (release 1.1's power sources), the port budgets, the
ring clock, the shift mode, the constraints and the function.

What changes for the chip:

* The tree is built anew, with BUFx6f leaves and the SRAM clocks two tree levels above their
  launching registers, so the mean clock arrival at the port registers moves (R30 sign-off):

  .. list-table::
     :header-rows: 1

     * - Corner
       - ``clk`` mean arrival, 1.4 (ps)
       - ``ring_clk`` mean arrival, 1.4 (ps)
       - ``clk``, release 1.3.1 (R17, ps)
     * - SS
       - 332.0
       - 233.6
       - 338.9
     * - TT
       - 251.6
       - 180.5
       - 261.2
     * - FF
       - 206.8
       - 150.8
       - 217.0

  The 296 ``clk`` port registers lie within 18.3 ps of the mean at SS; the clock skew is
  44.1 ps and the largest clock slew 34.5 ps at TT.
* Power on the workload is 138.8 mW at TT (R30; 1.3.1: 143.3 mW), 38.97 mW of it in the
  standard cells (1.3.1: 43.44 mW) and 2.466 mW leakage. The static drop is 2.549% (1.3.1:
  2.666%).
* The scan chains keep their members, lengths and ports (chains 0 to 6 hold 1,753 flops, 7 to 14
  hold 1,752, chain 15 on ``ring_clk`` 1,180), but the order within each chain is new, so test
  patterns must be generated again for 1.4 (order in ``build/recovery/layout/scan_chains.tsv``).
  Chains 0 to 6 end inverted at ``scan_out`` and 7 to 15 true.
* The block carries 182 spare clusters of the 1.3 kind (2,548 cells, 305.2 um2); every flop of the
  function lies within 15 um of a cluster centre (at most 13.57 um). Their map is a hand-off view
  (``evenlode_rvd_spares.tsv`` in ``build/recovery/layout/handoff``), and a later metal change
  starts from the 1.4 DEF and this map, not from 1.3's.
* Hold repair uses the delay cells HB1xp67 to HB4xp67: 1,895 hold cells in the final DEF,
  against 7,176 buffers in 1.3.1.
* ``make handoff`` writes the views in ``build/recovery/layout/handoff``. The picture
  ``doc/units_recovery.png`` shows the placed units with the spare clusters, and
  ``doc/tree_recovery.png`` the tree's cells by level (``make recovery-pictures``).

Release 1.5
-----------

Release 1.5 is the present 1.05 GHz part: the function of release 1.4 with two mends, built anew
from synthesis to GDS with the flow settings of 1.4 (level ``evenlode_rvd_order``, sign-off
configuration ``signoff/evenlode_rvd_order.toml``, built by ``make order-gds``). It takes the
place of release 1.4 on the chip. The figures below come from its recorded sign-off run (R36).
The run under the release bars from a clean checkout (R37, commit 236cf31, tag ``v1.5``) passed
with the same figures.

What changes for firmware and the stream source:

* A frame whose sof header was transferred before a commit was written keeps the old settings to
  its end, and the load waits until that frame has left the block. A sof header transferred
  within 4 ``clk`` cycles after the ``ring_clk`` edge that takes the commit may start its frame
  with either set. In releases 1.1 to 1.4 a commit written after such a header, while the header
  waited for a lane, a reorder slot or the empty tiles of a mid-frame sof, could take effect in
  its frame.
* The first status snapshot after a ring reset or power-up holds values from after the reset and
  arrives within 5 ``ring_clk`` cycles after the internal ring reset rises. Releases 1.1 to 1.4
  could return values from before the reset, or the power-up state, in that first snapshot.
* ID stays 0x52564402, so firmware cannot tell release 1.5 from 1.3.1 or 1.4 by ID.

What stays: ports, pin shapes and order, outline and keep-out (restored from
``flow/evenlode_rvd_order/pins.def``, the pins of the 1.4 DEF, and compared with it by ``make
check-pins``), the M7 feed points, the port budgets, the ring clock, the shift mode, the
constraints and the rest of the function.

What changes for the chip, as for any new layout:

* The placement, tree and scan order are new, so the mean clock arrival at the port registers
  moves (R36 sign-off): ``clk`` 356.8, 271.2 and 223.2 ps at SS, TT and FF, ``ring_clk``
  237.9, 183.4 and 152.9 ps. The 296 ``clk`` port registers lie within 17.7 ps of
  the mean at SS; the clock skew is 40.8 ps and the largest clock slew 31.6 ps.
* Power on the workload is 139.7 mW at TT, 39.84 mW of it in the standard cells and
  2.465 mW leakage. The static drop is 2.604%.
* The scan chains keep their members, lengths and ports, with a new order within each chain
  (``build/order/layout/scan_chains.tsv``), so test patterns must be generated again.
* The block carries 180 spare clusters (2,520 cells, 301.8 um2), every flop within 13.02 um of a
  cluster centre; the map is the hand-off view ``evenlode_rvd_spares.tsv``, and a later metal
  change starts from the 1.5 DEF and this map.
* 2,350 hold cells in the final DEF (1.4: 1,895).
* ``make handoff`` writes the 13 views in ``build/order/layout/handoff``. The pictures
  ``doc/units_order.png`` and ``doc/layout_order.png`` show the placed units and the routed layout
  (``make order-pictures``).

Views
-----

The hand-off views are made from the final database of one layout folder by ``make handoff``. They
are written to ``handoff/`` in that folder, or to the folder that ``HANDOFF_DIR`` names, together
with ``manifest.tsv``, which gives each file's size and SHA-256. The target fails when any view is
missing or empty. A finished layout folder is read as it stands with ``HANDOFF_REMAKE=0``, so that
make does not judge its stages against the present scripts::

    make handoff LAYOUT_DIR=build/r05 HANDOFF_DIR=build/handoff HANDOFF_REMAKE=0

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - ``evenlode_rvd.gds``
     - copy of ``6_final.gds`` (``make gds``)
   * - LEF abstract
     - ``evenlode_rvd.lef``
     - ``flow/handoff_abstract.tcl``
   * - Scan-inserted routed netlist
     - ``evenlode_rvd.v``
     - ``scripts/scan_netlist.tcl``
   * - Timing models, functional mode
     - ``evenlode_rvd_func_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``flow/handoff_timing.tcl``
   * - Parasitics
     - ``evenlode_rvd_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``flow/handoff_parasitics.tcl``
   * - Constraints
     - ``evenlode_rvd_func.sdc``, ``evenlode_rvd_shift.sdc``
     - ``flow/handoff_sdc.tcl``
   * - Seven-layer set-up script
     - ``seven_layer.tcl``
     - copy of ``scripts/seven_layer.tcl``

Every view is a make target of its own as well, such as ``make build/layout/handoff/evenlode_rvd.lef``. The
routed DEF (``make final``) stays in the layout folder and is not handed off.

GDS
~~~

The GDS is the merged final layout. The removed-layer count of ``make check-layers``
(``scripts/check_removed_layers.py``) is run again on the copy and must find no shape on M8, M9, V7,
V8, V9 or Pad. Its report is ``reports/check_removed_layers.txt``.

LEF abstract
~~~~~~~~~~~~

The abstract gives the die outline, every pin on the edge and layer where it is placed (M4 on the west
and east edges, M5 on the north and south edges), ``VDD`` and ``VSS`` as their M7 straps, and
obstructions over the whole block on M1 to M7 and on the threshold-voltage layers. The writer blocks
each occupied layer over the whole die, the keep-out included, so the script cuts the keep-out out of
every obstruction rectangle. The chip can then place its process monitor in the keep-out and route
over it on any layer. The pin shapes lie inside the obstruction of their own layer at the die edge,
as the writer leaves them.

``scripts/check_abstract.py`` holds the abstract to the final DEF and fails on any difference:

- the outline against the DEF's die area
- the pin names, and each pin's edge, layer, shapes, direction and use
- every layer is one of the seven-layer technology up to M7, and the obstructions cover M1 to M7
- no pin or obstruction overlaps the keep-out on any layer

It takes the keep-out size from ``flow/evenlode_rvd/setup.tcl`` and places it at the south-east corner
of the core that the DEF's rows span, widened to the die edge. Its report is
``reports/check_abstract.txt``.

Timing models
~~~~~~~~~~~~~

The timing models are written by ``write_timing_model`` from the routed database with extracted
parasitics, in the functional mode, with ``scan_en`` held at 0. There is one session for each corner,
which loads only that corner's cell Liberty, as the flow lists it in ``flow/evenlode_rvd/setup.tcl``
and ``clock.tcl``, and only that corner's parasitics. With several corners loaded, the fast model would
take the slow delays. The sessions read the hand-off functional constraints without their
``set_driving_cell`` line, because the writer would count the driving cell into every arc.

Each model is one cell, ``evenlode_rvd``, with ``clk`` and ``ring_clk`` as clock pins, setup and hold
arcs from the clocks to the inputs, and clock-to-output arcs to the outputs, in ps and fF. The arcs
are timed with the derates of the constraints. The writer leaves out exceptions that have ``-to`` or
``-through``, here the bounds between ``clk`` and ``ring_clk``, so a port path that crosses between the
two clocks is timed in the model as an ordinary path. There is no model of the shift mode.

The SRAM macros have a typical Liberty view only, and every corner reads it. Paths through the
SRAMs rest on typical delays with the 10% derate of the constraints, so the SRAM figures in the SS and
FF models are an estimate.

Parasitics
~~~~~~~~~~

The parasitics are extracted from the final database with ``build/tech/rcx_patterns_7m.rules``, the
rules that sign-off uses. These rules hold one set of tables, so one extraction is written under each
corner's name, and the three files are the same. The corners differ in Liberty only. Coupling
capacitances are kept in the files.

Constraints
~~~~~~~~~~~

There is one constraint file for each mode. It sources nothing and needs no other file. The committed
constraints (``constraints/func.sdc``, ``constraints/shift.sdc``) source the sign-off command's
procedures for port budgets (``/opt/signoff/sdc.tcl``), which the chip cannot source.
``flow/handoff_sdc.tcl`` therefore reads them on the final database as sign-off does, with the clock
tree built, ``scan_en`` held by case analysis and the SS, TT and FF parasitics loaded. Each constraint
is recorded as it runs and written with its objects named and its figures resolved. A port delay then
names its clock and the reference pin from which it counts, the register whose clock arrival is
nearest the mean of its clock at all three corners. The comments above each constraint are written
with it, so every exception keeps its written reason, and the script stops at an exception without
one. The make rule fails when a file contains ``source``.

The set reads in a plain timer. ``make handoff-sta`` reads the kit's cell and SRAM Liberty of one
corner, the netlist, that corner's parasitics and one mode's constraints in OpenSTA's ``sta``, and
reports ``check_setup`` and the worst paths (``HANDOFF_STA_MODE`` and ``HANDOFF_STA_CORNER``, by
default ``func`` and ``SS``). On layout r05 at SS in the functional mode it reported a worst setup
slack of 10.6 ps and a worst hold slack of 25.7 ps, as the layout's own final timing did (11 and
26 ps). Besides the kit's Liberty warnings about timing groups on output pins, it warned only that
``rst_n`` and ``ring_rst_n`` have no input delay. Both are asynchronous and bounded by
``set_max_delay`` alone. In the shift mode at FF it also listed 53,306 unconstrained endpoints. The
scan flops' checks on ``D`` hold only while ``SE`` is low, and OpenSTA passes no clock edge through a
clock gate whose test enable is held at 1, so the registers behind the gates are left untimed there.
With ``scan_en`` left free, only the ``SE`` pins remain unconstrained. Sign-off times the shift mode
in full.

Outline and keep-out
--------------------

Coordinates in these notes are in um from the lower-left corner of the die. The core is inset by
2.160 um on every side.

.. list-table::
   :header-rows: 1

   * - Figure (R05)
     - Width x height (um)
     - Area (um2)
     - Lower-left to upper-right (um)
   * - Die
     - 339.336 x 213.840
     - 72,563.6
     - (0.000, 0.000) to (339.336, 213.840)
   * - Core
     - 335.016 x 209.520
     - 70,192.6
     - (2.160, 2.160) to (337.176, 211.680)
   * - Keep-out in the core
     - 30.000 x 30.000
     - 900.0
     - (307.176, 2.160) to (337.176, 32.160)
   * - Keep-out to the die edges
     - 32.160 x 32.160
     - 1,034.3
     - (307.176, 0.000) to (339.336, 32.160)

The die is 1.587 times as wide as tall. The 18 SRAMs take 21,471.5 um2, and the starting utilization
without the keep-out was 58.46%. The keep-out is the south-east corner of the core, widened to the
east and south edges of the die, and holds nothing of the block on any layer. On R05's final database
the own keep-out check (``make check-keepout``, ``scripts/check_keepout.tcl``) found no cell, row,
wire, strap or pin in it. The block's routing obstructions on M1 to M7 cover it, but the LEF abstract
cuts it out of every obstruction, so the chip can place its process monitor there and route over it.
The feed point of ``VSS`` that would fall in the keep-out is left out (see Power).

Pins
----

The block has 338 signal pins and the two supply pins ``VDD`` and ``VSS``. Pins on the west and
east edges are on M4, and pins on the north and south edges on M5. Each signal pin is a rectangle of
0.084 x 0.024 um at the die edge, with its long side across the edge. The position in the table is
the pin centre along its edge (y on the west and east edges, x on the north and south edges). A bus is
one row, with the range that its bits span. The supply pins are the M7 straps over the die, and their
position is the range of the strap centres in x.

The table is generated by ``scripts/pin_table.py`` from R05's final DEF::

    python3 scripts/pin_table.py build/layout/6_final.def

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Layer
     - Position (um)
   * - ``s_axis_tdata[63:0]``
     - 64
     - input
     - west
     - M4
     - 27.372 to 102.444
   * - ``s_axis_tlast``
     - 1
     - input
     - west
     - M4
     - 52.140
   * - ``s_axis_tvalid``
     - 1
     - input
     - west
     - M4
     - 100.236
   * - ``s_axis_tready``
     - 1
     - output
     - west
     - M4
     - 104.844
   * - ``m_axis_tdata[127:0]``
     - 128
     - output
     - east
     - M4
     - 33.180 to 122.844
   * - ``m_axis_tlast``
     - 1
     - output
     - east
     - M4
     - 123.564
   * - ``m_axis_tready``
     - 1
     - input
     - east
     - M4
     - 124.284
   * - ``m_axis_tuser``
     - 1
     - output
     - east
     - M4
     - 124.956
   * - ``m_axis_tvalid``
     - 1
     - output
     - east
     - M4
     - 125.676
   * - ``ring_out_write``
     - 1
     - output
     - north
     - M5
     - 31.404
   * - ``ring_out_valid``
     - 1
     - output
     - north
     - M5
     - 31.500
   * - ``ring_out_data[31:0]``
     - 32
     - output
     - north
     - M5
     - 31.596 to 37.932
   * - ``ring_in_addr[15:0]``
     - 16
     - input
     - north
     - M5
     - 33.132 to 37.740
   * - ``ring_out_addr[15:0]``
     - 16
     - output
     - north
     - M5
     - 33.612 to 36.780
   * - ``ring_in_valid``
     - 1
     - input
     - north
     - M5
     - 35.340
   * - ``ring_in_ack``
     - 1
     - input
     - north
     - M5
     - 35.628
   * - ``ring_out_ack``
     - 1
     - output
     - north
     - M5
     - 37.548
   * - ``ring_in_write``
     - 1
     - input
     - north
     - M5
     - 38.028
   * - ``ring_in_data[31:0]``
     - 32
     - input
     - north
     - M5
     - 38.124 to 41.100
   * - ``scan_in[15:0]``
     - 16
     - input
     - south
     - M5
     - 3.180 to 41.100
   * - ``ring_clk``
     - 1
     - input
     - south
     - M5
     - 136.524
   * - ``ring_rst_n``
     - 1
     - input
     - south
     - M5
     - 136.620
   * - ``rst_n``
     - 1
     - input
     - south
     - M5
     - 136.716
   * - ``scan_en``
     - 1
     - input
     - south
     - M5
     - 144.684
   * - ``clk``
     - 1
     - input
     - south
     - M5
     - 152.460
   * - ``scan_out[15:0]``
     - 16
     - output
     - south
     - M5
     - 275.148 to 277.068
   * - ``VDD``
     - 1
     - inout
     - over the die
     - M7
     - 21.888 to 301.888
   * - ``VSS``
     - 1
     - inout
     - over the die
     - M7
     - 41.856 to 321.856

The preview pins stand between the keep-out and the macro row at an even pitch of 0.706 um, each on
the nearest M4 track. The ring pins take only 10 um of the north edge above the ring node, and the
scan outputs lie west of the keep-out. The constraints drive every input with a
``BUFx4_ASAP7_75t_R`` and load every output with 5 fF, and every port has a buffer inside the block.
Every stream port starts or ends at a flop, and the ring ports are flops on ``ring_clk``.

Clocks and resets
-----------------

The two clocks are asynchronous to each other. Every signal that crosses between them passes a
two-flop synchronizer or is held while a synchronized request loads it, and each crossing is bounded
by one ``clk`` period in the constraints. Both clocks run at 100 MHz in scan shift.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin (R05)
     - Layer
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, setup and hold
   * - ``clk``
     - south edge, x = 152.460
     - M5
     - 0.952 ns (1.05 GHz)
     - 10 ns
     - 30 ps and 10 ps
   * - ``ring_clk``
     - south edge, x = 136.524
     - M5
     - 10 ns
     - 10 ns
     - 300 ps and 10 ps

Timing is signed off at SS (0.63 V, 100 C), TT and FF, with 5% OCV on cells and wires and 10% on the
SRAMs. Each clock reaches its registers through a tree inside the block. The port budgets below count
from the mean clock arrival at the registers, not from the clock pin, so the chip must time the
block's ports against its clock at the pin delayed by that mean arrival:

.. list-table::
   :header-rows: 1

   * - Corner (R05 sign-off)
     - ``clk`` mean arrival (ps)
     - ``ring_clk`` mean arrival (ps)
   * - SS
     - 358.3
     - 230.6
   * - TT
     - 275.4
     - 178.3
   * - FF
     - 228.8
     - 149.1

R05's sign-off measured a clock skew of 36.9 ps and a skew of 15.7 ps among the port registers of
``clk`` at SS (limit 47.6 ps), and a largest clock slew of 34.0 ps at TT (limit 60 ps). Its worst
slacks were:

.. list-table::
   :header-rows: 1

   * - Mode and corner (R05 sign-off)
     - Setup slack (ps)
     - Hold slack (ps)
   * - ``func`` SS
     - +17.6
     - +25.9
   * - ``func`` TT
     - +152.7
     - +13.7
   * - ``func`` FF
     - +220.3
     - +7.4
   * - ``shift`` SS
     - +4,037.9
     - +25.9

The flow's own timing of R05's final database, with its own extraction, gave +11 ps setup at SS and
+8 ps hold at FF.

Each reset pin is asserted low and asynchronously. Its assertion reaches the ports at once and the
domain's logic at the second clock edge after the pin, and its release passes a two-stage
synchronizer and two more flops, so the internal reset rises after the fourth rising clock edge that
follows the pin. The chip may reset either domain alone: a core reset keeps the ring working, and a
ring reset leaves the core running on its active register set. The behaviour of each reset is
specified in the Evenlode-RVD interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin (R05)
     - Minimum assertion
     - During the reset
   * - ``rst_n``
     - south edge, x = 136.716, M5
     - 40 ns
     - both clocks run
   * - ``ring_rst_n``
     - south edge, x = 136.620, M5
     - 40 ns
     - both clocks run

40 ns is 42 periods of ``clk`` and 4 of ``ring_clk``. The reset pins have no input delay. The
constraints bound each from the pin with ``set_max_delay`` alone, counted without clock latency, to
one period of its clock (``rst_n`` 0.952 ns in ``func`` and 10 ns in ``shift``, ``ring_rst_n``
10 ns), and cut their hold checks.

Port timing budgets
-------------------

The budgets are the delays outside the block, as ``set_input_delay`` and ``set_output_delay`` give
them, in ns after the clock edge at the block's registers. The block uses the rest of the period. The
minimum of every budget is 0, so the block itself meets hold with no delay outside. Both modes keep
the functional budgets of the data ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, min and max (ns)
     - ``shift``, min and max (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (in), ``s_axis_tready`` (out)
     - ``clk``
     - 0 and 0.380
     - 0 and 0.380
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` (out),
       ``m_axis_tready`` (in)
     - ``clk``
     - 0 and 0.475
     - 0 and 0.475
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``
     - 0 and 4.5
     - 0 and 4.5
   * - ``scan_in[14:0]`` (in), ``scan_out[14:0]`` (out)
     - ``clk``
     - 0 and 0.380
     - 0 and 4.0
   * - ``scan_in[15]`` (in), ``scan_out[15]`` (out)
     - ``ring_clk``
     - 0 and 4.0
     - 0 and 4.0
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
   * - ``rst_n``, ``ring_rst_n``
     - none
     - maximum delay only, see Clocks and resets
     - as in ``func``

The sign-off configuration (``signoff/evenlode_rvd.limits.toml`` and ``signoff/evenlode_rvd.toml``)
holds the constraints to these figures. The scan ports carry 40% of their chain's period on each
side. The configuration lists 0.380 ns for every scan port in ``func``, and the constraints give the
ring chain's ports 40% of the ring period instead. ``scan_en`` is held by case analysis in sign-off
and in the hand-off constraints. The layout flow leaves it free and times it like a core scan input
so that the shift paths get hold repair.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``. Power arrives only at M7 feed
points on a 40 um pitch, and the chip's grid must land on each of them. There is one M7 strap of each
net through every feed column, the two nets 19.968 um apart. The grid itself is described in the
implementation plan, section Power grid.

.. list-table::
   :header-rows: 1

   * - Net (R05)
     - Feed points
     - Columns, x (um)
     - Rows, y (um)
   * - ``VDD``
     - 40
     - 21.888 + 40 k, k = 0 to 7
     - 22.160 + 40 j, j = 0 to 4
   * - ``VSS``
     - 39
     - 41.856 + 40 k, k = 0 to 7
     - 22.160 + 40 j, j = 0 to 4, without (321.856, 22.160) in the keep-out

The points are listed in R05's ``feed_points.tsv`` in the layout folder, and
``scripts/write_power_sources.py`` copies them into ``signoff/power_sources.toml``, which matches
R05's list. Sign-off solves the static drop with these points as ideal sources at 0.7 V:

.. list-table::
   :header-rows: 1

   * - Rail (R05 sign-off)
     - Worst drop
     - Where
     - Mean drop
     - Rail current
   * - ``VDD``
     - 18.1 mV, 2.59%
     - ``u_lane[0].u_coefficients.u_macro`` at (84.15, 58.08)
     - 8.87 mV
     - 203 mA
   * - ``VSS``
     - 18.4 mV, 2.62%
     - ``u_lane[1].u_coefficients.u_macro`` at (130.32, 58.08)
     - 8.89 mV
     - 203 mA

The limit is 3% on each rail (21 mV). The rail current is the total power below divided by the
0.7 V of the analysis, since the solver does not report it. The largest current in one segment of
the grid was 5.62 mA on ``VDD`` and 5.64 mA on ``VSS``. The block's drop adds to the drop of the
chip's grid up to the feed points, so the chip's share of the supply budget must leave the block its
3%.

The SRAM views carry no realistic power, so sign-off adds the specified power of each macro to what
its Liberty view gives on the workload:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Specified power each (mW)
     - Together (mW)
   * - ``fakeram7_256x256``
     - 4
     - 6.0
     - 24.0
   * - ``fakeram_256x128``
     - 4
     - 4.0
     - 16.0
   * - ``fakeram_256x64``
     - 5
     - 1.5
     - 7.5
   * - ``fakeregfile_64x64``
     - 5
     - 1.0
     - 5.0
   * - Total
     - 18
     -
     - 52.5

On the sustained workload (``test=workload``, mode ``func``, TT, ``clk`` at 0.952 ns and ``ring_clk``
at 10 ns, 19.2 us of activity) R05's sign-off gave 141.8 mW. The cells and the macros' Liberty views
account for 89.3 mW of it (69.5 mW internal, 17.3 mW switching and 2.5 mW leakage), and the specified
SRAM power for the other 52.5 mW. The macros take 99.9 mW in all, and the clock network 13.6 mW. The
activity comes from a simulation without cell delays, so glitch power is left out. The power and the
IR drop rest on typical SRAM models and are estimates.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. They were stitched by location after the
first global placement, so the RTL has no chains and ties ``scan_out`` low. Chains 0 to 14 hold the
``clk`` flops and chain 15 the ``ring_clk`` flops, 27,462 flops in all (R05). With ``scan_en`` high,
every scan flop takes its scan input and every clock gate is held open through its test enable.
Synthesis ties the test enable of the gates that it infers, and stitching connects those 2,544 gates
to ``scan_en`` as well (R05). Shift runs both clocks at 100 MHz with ``rst_n`` and ``ring_rst_n``
held high.

The ASAP7 scan flop has only an inverted output, and each flop's output feeds the next flop's scan
input directly, so the data is inverted at every flop. A chain of odd length delivers at ``scan_out``
the complement of what entered at ``scan_in``. Each chain's length is taken from R05's
``scan_chains.tsv`` in the layout folder, which also names its first and last flop, and
``reports/scan_order.tsv`` gives the order of every flop.

.. list-table::
   :header-rows: 1

   * - Chain (R05)
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 1,753
     - inverted
   * - 1
     - ``clk``
     - 1,753
     - inverted
   * - 2
     - ``clk``
     - 1,753
     - inverted
   * - 3
     - ``clk``
     - 1,753
     - inverted
   * - 4
     - ``clk``
     - 1,753
     - inverted
   * - 5
     - ``clk``
     - 1,752
     - true
   * - 6
     - ``clk``
     - 1,752
     - true
   * - 7
     - ``clk``
     - 1,752
     - true
   * - 8
     - ``clk``
     - 1,752
     - true
   * - 9
     - ``clk``
     - 1,752
     - true
   * - 10
     - ``clk``
     - 1,753
     - inverted
   * - 11
     - ``clk``
     - 1,752
     - true
   * - 12
     - ``clk``
     - 1,751
     - inverted
   * - 13
     - ``clk``
     - 1,752
     - true
   * - 14
     - ``clk``
     - 1,752
     - true
   * - 15
     - ``ring_clk``
     - 1,177
     - inverted

The chains of each clock are balanced to within two flops. The scan shift simulation
(``make scan-shift-sim``) shifted through every chain of R05's routed scan netlist with 0 mismatches,
and sign-off timed the shift mode (R05: setup +4.04 ns at SS, hold +7.4 ps at FF).

These parts of the block are not on any chain:

- The four reset synchronizer flops (``u_core_reset.stage[1:0]``, ``u_ring_reset.stage[1:0]``) have
  an asynchronous clear, and the kit has no scan flop with one. The two ordinary flops that follow
  each synchronizer are on the chains, so the internal resets can still be shifted in.
- The 18 SRAM arrays. Their wrapper registers (address, enables and write data) and the flops that
  take their read data are on the chains, but the arrays themselves are not tested by scan, and the
  block has no memory test logic.
- The latches inside the integrated clock gates, which ``scan_en`` overrides.
- In releases 1.3 and 1.3.1, the 360 spare flops (``spare_c*_dff0``, ``spare_c*_dff1``), a class
  of their own: they hold no function, their D and clock are tied low and they have no scan twin.
  The spare check (``make check-spares``) traces the 16 chains in the final DEF and fails if a spare
  flop is on one or a flop of the function is off them, other than the synchronizer stages.

The five handshake synchronizers of the register ring are on the chains as adjacent pairs, and no
chain ends at a synchronizer's first stage. Only shift has been simulated. No capture patterns have
been generated, so the fault coverage is not known.

Seven-layer set-up
------------------

The block is built on a technology derived from the installed ASAP7 kit, and the chip must use the
same. ``seven_layer.tcl`` (in the hand-off folder, ``scripts/seven_layer.tcl`` in the repository) writes
it from the kit's own files::

    tclsh seven_layer.tcl $FLOW_HOME/platforms/asap7 build/tech

Both arguments may be left out, and then default to the kit under ``$FLOW_HOME`` and ``build/tech``.
The script removes M8, M9, V7 and V8, and also V9 and Pad. V9 and Pad exist only above M9. Left in, V9
would follow M7 in the layer order as a cut layer with no via to define it, and the router's checker
stops on it (DRT-0233). Nothing else changes, so the kit's decks apply unchanged.

.. list-table::
   :header-rows: 1

   * - File
     - From the kit's
     - Change
   * - ``asap7_tech_7m.lef``
     - ``lef/asap7_tech_1x_201209.lef``
     - layers, and vias, via rules and non-default rules that name a removed layer, are dropped
   * - ``rcx_patterns_7m.rules``
     - ``rcx_patterns.rules``
     - tables of the routing levels M8, M9 and Pad are dropped, and the layer count is set to 7
   * - ``setRC_7m.tcl``
     - ``setRC.tcl``
     - lines that name a removed layer are dropped
   * - ``fastroute_7m.tcl``
     - ``fastroute.tcl``
     - as above
   * - ``make_tracks_7m.tcl``
     - ``openRoad/make_tracks.tcl``
     - as above
   * - ``asap7_7m.lyt``
     - ``KLayout/asap7.lyt``
     - layer map entries and connections of removed layers are dropped, and the derived LEF and
       layer properties are named
   * - ``asap7_7m.lyp``
     - ``KLayout/asap7.lyp``
     - properties of the removed GDS layers are dropped

A layer map (``*.map``) of the kit would be cut the same way, but the installed kit has none.
``make tech`` runs the script and then ``scripts/check_seven_layer.tcl``, which compares each derived
file with the kit's, unit by unit. It fails where a unit was changed or added, where a unit about a
kept layer was dropped, or where a removed layer is still named, and the derived files are then
deleted. On its own it runs as ``tclsh scripts/check_seven_layer.tcl KIT_DIR TECH_DIR``.

Removed layers and strap shares
-------------------------------

The own checks measure these on the final database and GDS of R05 (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - R05
   * - Shapes on M8, M9, V7, V8 and V9 in the GDS
     - 0
     - 0 on each
   * - Shapes on Pad, which has no GDS layer in the kit (shapes on any layer the kit does not name)
     - 0
     - 0
   * - M6 strap track share
     - at most 30%
     - 23.4% (78 straps over 3,274 tracks)
   * - M7 strap track share
     - at most 30%
     - 3.0% (16 straps over 5,235 tracks)

What was not checked
--------------------

- The SRAMs have a typical timing view only, which every corner reads with a 10% derate. Paths
  through the SRAMs, the power and the IR drop are estimates.
- The extraction rules of the seven-layer technology hold one set of RC tables. The fast corner was
  extracted with the same tables as the slow one, so hold at FF has not been checked with minimum
  wire RC, and the three parasitic files of the hand-off are the same.
- No chip-level route has been made to the abstract's pins. The abstract is checked against the
  final DEF only, so pin access from the chip's routing, including the 0.706 um pitch of the preview
  pins, is untried.
- The four-state reset simulation (``make reset-x-sim``) passes on the RTL, with no control output
  unknown after both resets. On the routed netlist it fails (R04: ``s_axis_tready`` unknown in 1,993
  of 2,000 ``clk`` cycles). The commit request in the ring domain and its echo in the core domain have
  no reset, so that a transfer in flight completes through either reset, and from an unknown start
  each keeps the other unknown. The RTL run hides this because the request's ``if`` takes the
  clearing branch when its condition is unknown. Two-valued gate-level runs from three random start
  states and from all ones passed (R04), so the handshake settled from each of those states.
  Release 1.1 passes the simulation on its routed netlist with the ring reset pin 40 ns before to
  10 ns after the core pin (R07). With the ring pin 30 ns after, the outputs stay unknown for 66
  ``clk`` cycles, until the ring side's own transfer; that skew is not among the checked runs.
- Equivalence in sign-off (R05) compared the netlist with ``scan_en`` at 0 only, and not the
  ``scan_out`` ports, which the RTL ties low.
- Only scan shift was simulated. No capture patterns or fault coverage exist.
- The kit has no antenna rules, so sign-off does not judge antennas. The router's own check found
  no violation on R05.
- The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the cell pins and extracts no
  device, and the SRAMs are black boxes taken as their LEF pins.
- No electromigration limit was checked. The largest segment currents are given under Power.
- There is no timing model of the shift mode.
- The five flops that release 1.1 adds are not on the scan chains, and no test pattern covers them.
  Release 1.2 has them on its chains.
- Release 1.2 was signed off as a level of its own. No chip-level run has timed its views in the
  place of 1.1's, and its hand-off timing session at SS gives +16.8 ps of setup and +19.5 ps of
  hold (``make g1150-handoff-sta``, router parasitics) against sign-off's +21.2 ps and +20.6 ps
  (R11).
- The hand-off parasitics come from the router's own extraction, which reads 7.6% more wire
  capacitance than sign-off's, so a chip-level timing run on the hand-off views finds 7 ps less
  setup slack than sign-off at SS (+10.6 against +17.6 ps) and 0.3 ps more hold slack at FF (the
  record of R07 and R08 traces it). In the shift mode, a plain timer with the kit's clock-gate model
  passes no clock through the gates that ``scan_en`` holds open, and leaves their registers
  untimed; sign-off times them with a copy of the model without the condition on that arc.
