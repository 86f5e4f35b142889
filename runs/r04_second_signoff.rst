R04 Second whole sign-off run
=============================

Run
---

The layout was built with ``make final gds LAYOUT_DIR=build/r04`` (layout in 4.6 minutes) from the
RTL and flow of 422b053, which e46efa9 leaves unchanged. That commit lists the crossings and the scan
port budgets in the sign-off configuration and buffers every port.
``signoff run signoff/evenlode_rvd.toml -D layout=build/r04 -j 4`` then took 115 minutes. Verdict
FAIL, with 27 checks passed and routing and record failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +17.6 / +152.7 / +220.3 ps
   * - Hold slack, func SS / TT / FF
     - +25.9 / +13.7 / +7.4 ps
   * - Clock latency, skew, port skew at SS
     - 358 ps, 36.9 ps, 15.7 ps
   * - Clock slew at typical
     - 34.0 ps
   * - Power on the workload
     - 141.8 mW (macros 99.9 mW from the specified SRAM power)
   * - Static IR drop
     - 2.62% (18.4 mV, VSS)
   * - Wire length
     - 1.018 m
   * - Cells after synthesis, placed cells
     - 102,967 and 117,990
   * - Die, cell area
     - 72,564 um2 (339.3 x 213.8 um), 20,468 um2
   * - Coverage, mutants
     - 99.6% of lines and 99.0% of branches, 90% of all and 90% in control
   * - DRC, LVS
     - pass (0 violations beyond 121,094 stock markers)

The summary ended with these lines::

   ERROR routing      5 of 6 items passed, 5519 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.; see /var/cache/rvd/signoff/r04/routing/tile17.log
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for evenlode_rvd: run once with --record, and commit it
   figures: bench_preview_pixels_per_cycle=3.959 synth_cells=1.0297e+05 die_area_um2=72564 core_area_um2=70193 cell_area_um2=20468 wire_length_um=1.0177e+06 power_mw=141.82 period_ns=0.952 setup_slack_ns=0.017587 hold_slack_ns=0.007373 ...
   SIGNOFF FAIL evenlode_rvd (not signed off): 27 passed; failed: routing, record; not applicable: frozen, antenna, rebuilt, levels, faults

Failures
--------

Routing failed as in R03. The set-up script of 422b053 still removed only M8, M9, V7 and V8, so the
seven-layer LEF kept V9 and Pad above M7. The router's checker stops at once on V9, whose only vias
(VIA89 and VIA9Pad) went with M9::

   [INFO DRT-0149] Reading tech and libs.
   [ERROR DRT-0233] V9 does not have any vias.

The other five routing items passed (0 of 125,042 signal nets open, 0 shorts, no net above M7), and
the flow's own detailed route reported 0 violations. The set-up script now removes V9 and Pad as well,
and its check expects them gone. A routing-only check of the R03 layout with V9 removed had already
passed routing 6 of 6.

Record failed because no run has been made with ``--record``. The row in ``runs/signoff.csv`` comes
from a ``--record`` run once the other checks pass.

Hold at the fast corner
-----------------------

At FF in ``func`` the timer checked hold at 60,354 endpoints. 65 of them are within 10 ps, and the
``shift`` mode gives the same 65.

.. list-table::
   :header-rows: 1

   * - Kind of path
     - Within 10 ps
     - Within 15 ps
     - Example endpoint and slack
   * - Scan shift, one flop's QN straight to the next flop's SI
     - 44
     - 1,537
     - ``u_lane[4].u_idct.u_transpose.cells[1][6][5]/SI``, +7.4 ps
   * - Stream input to the input slice
     - 19
     - 52
     - ``u_dispatch.slice_beat[57]/D`` from ``s_axis_tdata[57]``, +7.5 ps
   * - Scan input to the first flop of a chain
     - 2
     - 4
     - ``u_dispatch.slice_beat[55]/SI`` from ``scan_in[2]``, +8.5 ps
   * - SRAM inputs
     - 0
     - 214
     - ``u_demosaic.u_edge_rows.g_macro[2].u_sram.u_macro/wd_in[45]``, +10.7 ps
   * - Register to register
     - 0
     - 45
     - ``u_demosaic.u_core.next_even[379]/D`` from ``u_reorder.u_pair0.rd_data[123]``, +11.0 ps
   * - Ring inputs
     - 0
     - 9
     - ``u_regs.u_node.out_addr[1]/D`` from ``ring_in_addr[1]``, +11.8 ps

The worst path ends as follows in the FF hold report::

                     0.0109    0.0011    0.2459 ^ u_lane[4].u_idct.u_transpose.cells[1][6][5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               0.0100    0.2559   clock uncertainty
                              -0.0271    0.2288   clock reconvergence pessimism
                               0.0053    0.2341   library hold time
   ...
                                         0.0074   slack (MET)

The 10 ps hold uncertainty of the specification is already inside these slacks, so the closest path has
17.4 ps before the uncertainty is spent. The margin is enough, and no path needs repair. The scan links
have no logic between the flops, so only the skew between neighbours sets their slack. The stream paths
rest on the specification's minimum input delay of 0 ps, and the worst of them already carries two hold
buffers. Note that sign-off times FF with the same RC rules as SS, so the fast corner has not been
checked with minimum wire RC.

SRAM clock pins and four-state reset
------------------------------------

``scripts/report_sram_clocks.tcl`` on the final database, with the flow's own parasitics, found all 23
SRAM clock pins on nets of the register tree, each behind its own buffer. At SS they arrive 46.5 ps
before to 3.9 ps after the mean of their launching flops (27.9 ps before to 3.3 ps after at FF), against
a mean flop arrival of 358.0 ps. On the placed database, before the tree, the script fails with 4 of the
23 pins on the port net.

The four-state reset simulation (``make reset-x-sim``) passes on the RTL but fails on a netlist written
from the final database, with ``s_axis_tready`` unknown in 1,993 of 2,000 ``clk`` cycles. The commit
request in the ring domain and its echo in the core domain have no reset, by design, so that a
transfer in flight completes through either reset. From an unknown start each keeps the other
unknown. The RTL run hides this, because the request's ``if`` takes the branch that clears it when its
condition is unknown. The gate-level runs from three random start states and from all ones passed, so
the loop settled from each of those states, but the four-state check is not met on the netlist.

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
   * - electrical
     - FAIL, 81 ports without a buffer
     - PASS, 13 of 13
   * - sdc
     - FAIL, 19 of 21
     - PASS, 21 of 21
   * - routing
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
   * - Power
     - 140.8 mW
     - 141.8 mW
   * - Static IR drop
     - 2.59%
     - 2.62%
   * - Wire length
     - 1.020 m
     - 1.018 m
   * - Placed cells
     - 120,467
     - 117,990

Not checked
-----------

The router's checker stopped before judging any rule, so the routed layout's DRC rests on the flow's
own count and on the DRC deck. ``make own-checks`` on this layout passed the slack check and then
stopped at the SLVT share, because the scan netlist ``6_final.v`` had not been written. The checks
after it in that target (floorplan, layers, straps, keep-out, clock, scan shift, reset and
equivalence) were not run from it. The floorplan check passed when it was run afterwards on the R04
floorplan and placement, and the SRAM clock report and the netlist four-state run above were also
made afterwards. Paths through the SRAMs, and the power and IR drop, are estimates, because the SRAM
views are typical only.
