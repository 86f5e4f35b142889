R03 First whole sign-off run
============================

Run
---

``make final gds LAYOUT_DIR=build/r03`` (synthesis to GDS in 6 minutes at 8 threads) at commit 272c8eb,
then ``signoff run signoff/evenlode_rvd.toml -D layout=build/r03 -j 4`` (106 minutes). Verdict FAIL,
with 24 checks passed and crossings, electrical, sdc, routing and record failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +12.4 / +151.5 / +220.1 ps
   * - Hold slack, func SS / TT / FF
     - +23.8 / +14.0 / +6.3 ps
   * - Clock latency, skew, port skew
     - 344 ps, 43 ps, 13.5 ps
   * - Clock slew at typical
     - 34.6 ps
   * - Power on the workload
     - 140.8 mW (macros 99.9 mW from the specified SRAM power)
   * - Static IR drop
     - 2.59% (18.1 mV)
   * - Coverage
     - 99.6% of lines, 99.0% of branches
   * - Mutants
     - 90% of all, 90% in control
   * - DRC, LVS
     - pass (0 violations beyond the stock markers)

Failures
--------

The sign-off summary gave these lines::

   FAIL  crossings    1 of 2 items passed, 2517 s
           fail unlisted/func: 1124 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_reset.stage[1] (ring_clk), ...
   FAIL  electrical   12 of 13 items passed, 3522 s
           fail port_buffers: 81 ports meet logic with no buffer or pad between: m_axis_tready, ring_in_ack, ...
   FAIL  sdc          19 of 21 items passed, 5183 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns ...
   ERROR routing      5 of 6 items passed, 5214 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.; see .../r03/routing/tile17.log
   ERROR record       0 of 1 items passed, 0 s

Diagnosis and fixes
-------------------

The sign-off configuration had no ``[[crossing]]`` entry, so all 1,124 crossing endpoints were
unlisted. The design's own crossings are the five handshake synchronizers, both reset synchronizers and
two qualified transfers (shadow to active set, status hold to snapshot). All of them are now listed in
the configuration.

81 input ports fed logic directly. Placement now runs ``buffer_ports``, so every port meets a buffer.

The scan ports had SDC budgets in ``func`` but no port budget in the sign-off configuration. Entries
were added for ``scan_in`` and ``scan_out``, and the early run on the placed design then passed sdc
21 of 21.

The seven-layer LEF kept V9 and Pad above M7, and the router's checker stopped on V9, whose only
vias (VIA89 and VIA9Pad) had gone with M9. A routing-only check of the same layout with V9 taken out of the
LEF passed routing 6 of 6. The set-up script was not changed before R04, so R04 failed the same way.

No run had been made with ``--record``, so ``runs/signoff.csv`` had no row.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check or figure
     - R03
     - R04
   * - crossings
     - FAIL, 1,124 unlisted
     - PASS, 7 of 7
   * - electrical port buffers
     - FAIL, 81 ports
     - PASS, 13 of 13
   * - sdc
     - FAIL, 19 of 21
     - PASS, 21 of 21
   * - routing rules
     - ERROR, DRT-0233
     - ERROR, DRT-0233
   * - record
     - ERROR
     - ERROR
   * - Setup slack, SS
     - +12.4 ps
     - +17.6 ps
   * - Hold slack, FF
     - +6.3 ps
     - +7.4 ps
   * - Cell area
     - 20,576 um2
     - 20,468 um2

Not checked
-----------

The router's checker stopped before judging any rule, so the routed layout's DRC rests on the flow's
own count (0 violations) and on the DRC deck. Paths through the SRAMs are estimates, because their
timing views are typical only.
