Integration notes
=================

Evenlode-RVD is delivered as one hard block, ``evenlode_rvd``, for ASAP7 with the metal stack cut to
M1 to M7. The chip must route nothing of its own over the block on M1 to M7, and the block has no
shape on M8, M9, V7 or V8.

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

Clocks and resets
-----------------

``clk`` runs at up to 1.05 GHz and ``ring_clk`` at 100 MHz. The two clocks are asynchronous, and
both run at 100 MHz in scan shift. Each reset is asserted low, asynchronously at the pin, and must be
held for at least 40 ns with both clocks running. The chip may reset either domain alone: a core reset
keeps the ring working, and a ring reset leaves the core running on its active register set. The
behaviour of each reset is specified in the interface specification, section on resets.

Pins
----

The stream input pins lie on the west edge, the preview pins on the east edge above the keep-out, the
ring pins on the north edge and the clock, reset and scan pins on the south edge. Every stream port
starts or ends at a flop. The ring ports have 4.5 ns of the ring period on each side. The
constraints drive every input with a ``BUFx4_ASAP7_75t_R`` and load every output with 5 fF.

Power
-----

Power arrives on M7 feed points of both nets on a 40 um pitch (``build/layout/feed_points.tsv``,
copied into ``signoff/power_sources.toml``). The chip's grid must land on each of them. The static
drop is signed off at 3% per rail with those points as the only sources.

Keep-out
--------

A 30 x 30 um area at the south-east corner of the core is left empty on every layer for the chip's
process monitor. The block has no cell, row, wire or strap there.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold ``clk`` flops and chain
15 the ``ring_clk`` flops. The ASAP7 scan flop has only an inverted output, so every chain inverts
at each flop; ``build/layout/scan_chains.tsv`` gives each chain's length and parity. ``scan_en`` also
opens every clock gate. The four reset synchronizer flops have an asynchronous clear and are not on
any chain.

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
