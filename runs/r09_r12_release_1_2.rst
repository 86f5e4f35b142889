R09 to R12 Release 1.2, the 1.15 GHz speed grade
================================================

Release 1.2 is the function of release 1.1 built anew for ``clk`` at 0.869 ns at SS, as the level
``evenlode_rvd_1150`` (``signoff/evenlode_rvd_1150.toml``). The RTL is 1.1's patched copy, the flow
settings are 1.0's with the core fixed to 1.1's, and the constraints are 1.0's with the new period
and the stream and preview budgets at 40% and 50% of it (``scripts/grade_sdc.py``).

R09 Build and probes
--------------------

R09 is the first build of the grade at commit cdf45a2 and four sign-off runs with ``--only`` or
``--early`` on it, each in its own folder::

   make g1150-final g1150-gds g1150-netlist
   signoff run signoff/evenlode_rvd_1150.toml --only slack,electrical -j 4 --out build/signoff/g1150-timing
   signoff run signoff/evenlode_rvd_1150.toml --early build/1150/layout/3_place.def -j 2 --out build/signoff/g1150-early
   signoff run signoff/evenlode_rvd_1150.toml --only power,ir -j 4 --out build/signoff/g1150-ir

Synthesis at 0.869 ns took 43 s of CPU and gave 103,766 cells and 37,922 um2 (1.1 at 0.952 ns:
102,971 cells, 37,791 um2). The layout stages took 276 s from floorplan to GDS. The start
utilization on the 1.1 core was 58.65%. The worst setup paths at SS, in the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ps)
     - Path
   * - placement (ideal clocks, no repair)
     - +6.0
     - ``rst_n`` to ``m_axis_tvalid``; then +23.5 IDCT row, +24.4 VLD ``u_iq``, +25.2 ``m_axis_tready``
       to ``u_demosaic.u_axis_out.count``
   * - global route (after the tree and repair)
     - +8.8
     - ``u_lane[0].u_idct.phase[0]`` to ``u_lane[0].u_idct.u_row.products[3][22]``
   * - final, router extraction
     - +8.3
     - the same path

The plan's budget had expected about -70, -50, -40 and -18 ps on the IDCT column, the VLD loop,
the demosaic core and the preview input, from paths as 1.0 built them. Synthesis for the shorter
period and the flow's repair, which sizes cells and swaps their threshold at every stage, closed
them with threshold swaps (the SLVT share went from 5.5% to 8.4% of cells in this build; the flops
of the rebuilt grade are counted under R11), so the tree and the RTL were left as they were. The slack-group report on both routed databases (``make slack-groups``,
router extraction):

.. list-table::
   :header-rows: 1

   * - Group, setup at SS
     - 1.1 at 0.952 ns (ps)
     - 1.2 at 0.869 ns (ps)
   * - IDCT column accumulation
     - +10.5
     - +40.6
   * - IDCT row
     - +21.9
     - +8.3
   * - VLD symbol loop
     - +23.9
     - +18.9
   * - demosaic core
     - +31.6
     - +18.1
   * - preview input
     - +22.2
     - +53.5
   * - preview output
     - +61.4
     - +65.2
   * - stream ports
     - +99.8
     - +167.9

The timing probe passed (42 of 42 slack items, 13 of 13 electrical): setup +13.4 ps at SS and hold
+6.9 ps at FF. The early run passed (5 checks). It noted that the design description named the 1.0
constraints, so the grade got its own description with ``clk`` at 0.869 ns (commit 84c8e03).

The first power and IR probe failed::

   FAIL  power        3 of 4 items passed, 1084 s
         fail period/clk: the workload test=workload runs clk at 0.952 ns, and the mode func signs it off at 0.869 ns
   ERROR ir           0 of 1 items passed, 1084 s

The bench takes its period from the design description, which was still 1.1's. With the grade's
own description the probe passed: 154.9 mW on the workload, drop 2.82% on ``VDD`` and 2.85% on
``VSS``. The drop needed no change to the grid, so M5 straps and more V4 to V6 cuts over the
coefficient files were not tried.

R10 First whole run
-------------------

R10 was the first whole sign-off run of the grade, with ``--record``, on the layout of R09
(``make signoff-1.2 SIGNOFF_FLAGS=--record`` at commit f22d94d). Before the sign-off run, the make
target rebuilt the 1.0 and 1.1 databases with the changed flow scripts and held their DEFs to the
hashes of R06 and R07 (both OK), and the grade's own checks passed. The frozen table failed::

   FAIL  frozen       2 of 4 items passed, 816 s
         fail pins: 133 changes: ring_in_ack (was M5 35.616 213.756 35.64 213.84, is M5 35.712 213.756 35.736 213.84), ...
         fail pin_order: 102 changes: ring_in_ack (was top edge after ring_out_addr[13], is top edge after ring_in_write), ...

The floorplan script places pins by interface with the placer, which orders the ring pins on the
north edge by their connections, and the grade's netlist connects them differently. The run was
stopped after 50 minutes, with lock, size, structure, bench, design, coverage, equiv, crossings,
lvs and grid passed and frozen failed. The fix (commit 6bfc0a1): the grade's floorplan puts every
signal pin back where the routed 1.1 DEF has it (338 pins, each with its layer, shape and
placement status), and that DEF is an input of the grade's floorplan stage. The pin sections of the
two DEFs are now the same. Built twice, in two folders, the grade gave the same DEF (SHA-256
f069b12f...). The flow's figures of the rebuilt grade:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack at SS (ps)
     - Path
   * - placement (ideal clocks, no repair)
     - +18.1
     - ``u_lane[3].u_vld.u_iq.step_q[1]`` to ``u_lane[3].u_vld.u_iq.product[23]``; then +20.5 and
       +21.4 IDCT column from ``phase``
   * - global route (after the tree and repair)
     - +15.0
     - ``u_lane[1].u_idct.phase[1]`` to ``u_lane[1].u_idct.u_column.products[1][21]``
   * - final, router extraction
     - +18.2
     - ``u_lane[3].u_idct.phase[0]`` to ``u_lane[3].u_idct.u_column.products[2][14]``

A second attempt at f22d94d's successor 6bfc0a1 stopped in the grade's own checks, before the
sign-off run, with the slack gate at -72 ps at SS. The grade's make had rebuilt the 1.1 DEF, which
its floorplan now reads, with the grade's own folder and settings, so the 1.1 ECO stage wrote the
1.1 database over the grade's final one. The fix (commit 92060df) defines the ECO stage only in a
make on the 1.0 folder. After it, the grade's final stage was run again and gave the same DEF as
before (f069b12f...), and the 1.0 and 1.1 DEFs still matched R06 and R07.

R11 Record
----------

R11 is the whole sign-off run with ``--record`` on the rebuilt grade, at commit 92060df::

   make signoff-1.2 SIGNOFF_FLAGS=--record

The make target held the 1.0 and 1.1 DEFs to R06's and R07's hashes (both OK), ran the grade's
own checks (seven-layer, slack gate, SLVT 11.1%, floorplan 58.65%, removed layers, straps 23.4%
and 3.0%, keep-out, clocks, feed points 79 of 79, scan shift through all 16 chains, four-state
reset of the routed netlist at -40, -10, 0 and +10 ns, equivalence with the patched 1.1 RTL), all
passed, and the sign-off run. The whole target took 107 minutes and ended::

   PASS  frozen       4 of 4 items passed, 874 s
   PASS  slack        42 of 42 items passed, 3066 s
   PASS  gatesim      24 of 24 items passed, 3874 s
   PASS  clocks       16 of 16 items passed, 4719 s
   PASS  ir           2 of 2 items passed, 4925 s
   PASS  routing      6 of 6 items passed, 6094 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evenlode_rvd_1150: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS is the preview input of review row S1::

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_demosaic.u_seq.reserved[2]$_SDFF_PP0_
                                           0.0212   slack (MET)

followed by the IDCT row and column from ``phase`` (+25.5 to +28.5 ps). The drop::

   drop/VDD 2.804 % (at most 3), 19.6 mV at u_lane[0].u_coefficients.u_macro (84.15, 58.08)
   drop/VSS 2.8499 % (at most 3), 19.9 mV at u_lane[1].u_coefficients.u_macro (130.32, 58.08)

Against release 1.1
~~~~~~~~~~~~~~~~~~~

R07 is the record of release 1.1 at 0.952 ns, R11 that of the grade at 0.869 ns. Figures are
sign-off's unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (R07)
     - 1.2 (R11)
   * - Setup slack, func, SS / TT / FF (ps)
     - +17.6 / +151.6 / +220.3
     - +21.2 / +138.3 / +197.9
   * - Hold slack, func, SS / TT / FF (ps)
     - +25.9 / +13.7 / +7.4
     - +20.6 / +15.1 / +8.2
   * - Setup slack, shift, SS (ns)
     - +3.94
     - +3.93
   * - Slack by group at SS, router extraction (``make slack-groups``, ps): IDCT column, IDCT
       row, VLD loop, demosaic core, preview input, preview output, stream ports
     - +10.5, +21.9, +23.9, +31.6, +22.2, +61.4, +99.8
     - +44.3, +18.6, +42.7, +36.2, +24.3, +70.9, +119.7
   * - SLVT share of the routed netlist (own check)
     - 5.5% (6,540 of 118,004)
     - 11.1% (13,124 of 118,166)
   * - Scan flops in LVT / SLVT (routed netlist)
     - 267 / 56
     - 1,039 / 142
   * - Cells synthesized / placed
     - 102,953 / 118,004
     - 103,748 / 118,166
   * - Standard-cell area (um2), utilization
     - 20,470.5, 60.24%
     - 20,464.8, 60.23%
   * - Hold buffers (cells named ``hold*`` in the final DEF)
     - 6,806
     - 6,393
   * - Mean ``clk`` arrival at the port registers, SS (ps)
     - 358.3
     - 319.5
   * - Clock skew / port-register skew at SS (ps)
     - 36.9 / 15.7
     - 37.1 / 17.2
   * - Power on the workload at TT (mW): total, leakage, clock, SRAMs
     - 141.8, 2.47, 13.6, 99.9
     - 153.9, 2.54, 14.0, 108.9
   * - Energy per pixel on the workload (run energy over 49,152 pixels)
     - 55.5 pJ (2,729.2 nJ in 19.24 us)
     - 55.8 pJ (2,741.0 nJ in 17.81 us)
   * - Static drop, ``VDD`` / ``VSS``
     - 2.59% / 2.62%
     - 2.80% / 2.85%
   * - M6 / M7 strap track share (own check)
     - 23.4% / 3.0%
     - 23.4% / 3.0%
   * - Wire length (um)
     - 1,018,176
     - 988,959
   * - Mutants, all / control; lines / branches covered
     - 93.3% / 95%; 99.6% / 99.0%
     - 96.7% / 95%; 99.6% / 99.2%
   * - Run time: layout, sign-off run
     - ECO stage 25 s; 92 min
     - synthesis 43 s of CPU and layout 276 s; 107 min with the own checks

R07 ran the bench before the 1.1 reset runs were added, which is why its mutant score is lower;
R08 and R11 ran all twelve. The SRAMs' power is their scaled figures, so most of the rise in
power is theirs (+9.0 mW); the logic adds 3.1 mW at the higher clock. The energy per pixel stays
within 0.5%.

Left open
~~~~~~~~~

The probes of R09 measured the first build, whose pins differed from 1.1's; their slack and drop
do not describe the release. The hand-off timing session on the grade's views gives +16.8 ps of
setup and +19.5 ps of hold at SS against sign-off's +21.2 and +20.6 ps, from the router's
parasitics, as for 1.1. The SRAMs have typical timing views only, and the fast corner uses the
slow corner's RC tables, as for every release.


R12 Release
-----------

R12 is the run under the release bars, from a clean checkout of commit 752e9ae (tag ``v1.2``),
which holds R11's rows in ``runs/signoff.csv``::

   make signoff-1.2 SIGNOFF_FLAGS=--release

The checkout built 1.0, 1.1 and the grade from nothing. The 1.0 and 1.1 DEFs matched R06's and
R07's hashes, the grade's DEF came out as R11's (SHA-256 f069b12f...), and the own checks passed
as in R11. The target took 128 minutes, with a CI run of the project beside it for the first 30,
and ended::

   PASS  frozen       4 of 4 items passed, 886 s
   PASS  slack        42 of 42 items passed, 2936 s
   PASS  ir           2 of 2 items passed, 5681 s
   PASS  routing      6 of 6 items passed, 6467 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evenlode_rvd_1150: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of its report equals R11's but the RTL simulation time.
