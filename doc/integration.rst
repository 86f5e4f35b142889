Integration notes
=================

Evenlode-RVD is delivered as one hard block, ``evenlode_rvd``, for ASAP7 with the metal stack cut to
M1 to M7. The chip must route nothing of its own over the block on M1 to M7, and the block has no
shape on M8, M9, V7 or V8.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - File
   * - GDS
     - ``make gds``
     - ``build/layout/6_final.gds``
   * - Routed DEF
     - ``make final``
     - ``build/layout/6_final.def``
   * - Scan-inserted netlist
     - ``make scan-netlist SCAN_STAGE=6_final``
     - ``build/scan/6_final.v``
   * - Parasitics
     - ``make final``
     - ``build/layout/6_final.spef``
   * - Constraints
     - committed
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - Seven-layer technology
     - ``make tech``
     - ``build/tech/``

The LEF abstract and the Liberty timing views are not built yet.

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
