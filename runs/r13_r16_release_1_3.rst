R13 to R16 Releases 1.3 and 1.3.1, the tape-out base with spare cells and its first metal change
===============================================================================================

Release 1.3 is the function of release 1.1 built anew at the 0.952 ns period with spare cells, as
the level ``evenlode_rvd_spares`` (``signoff/evenlode_rvd_spares.toml``). Release 1.3.1 is a change
on the metal layers of that database, as the level ``evenlode_rvd_metal1``
(``signoff/evenlode_rvd_metal1.toml``).

Build of release 1.3
--------------------

The first build placed the clusters on a 20 um grid and added a cluster beside every flop that the
grid and the channel columns left more than 13 um from a centre. That added 84 clusters, 218 in
all: a 20 um square leaves 14.1 um at its middle, beyond the 13 um aim, so the reach step filled
the middle of almost every square. A flop that global placement had left over an SRAM also
stopped the step until such flops were taken at the macro's nearest edge. At an 18 um pitch the
middle of a square is 12.7 um from the nearest centre, and the same step added 21 clusters, each
beside an SRAM or the keep-out:

.. list-table::
   :header-rows: 1

   * - Build
     - Grid
     - Channel columns
     - Beside a flop
     - Clusters
     - Spare cells
     - Spare area (um2)
   * - 20 um pitch (not kept)
     - 102
     - 32
     - 84
     - 218
     - 3,052
     - 365.5
   * - 18 um pitch (R13)
     - 144
     - 15
     - 21
     - 180
     - 2,520
     - 301.8

With the denser grid fewer channel points are added, since a grid point already stands in four of
the eight gaps of the macro row. The plan's estimate was about 160 clusters of 14 cells at a 20 um
pitch.

The layout stages took 331 s from the floorplan to the GDS (global placement 31 s, spares 4 s,
tree 77 s, routing 113 s). Global route before detailed placement reported 235 overflowing tracks
against 131 for release 1.0 at the same stage; detailed routing ended with no overflow and no
violation. The flow's own final timing (router extraction) was +9 ps of setup at SS and +8 ps of
hold at FF.

Before the record run, a sign-off run with ``--only structure,frozen,placement,crossings`` on the
first 18 um build passed each of them (``build/signoff/signoff-spares-sub``), so the open spare
outputs and tied inputs raise nothing in the structure check. Every own check of the level passed
(``make spares-own-checks``): floorplan (start 58.46%, 58.90% with the spares), removed layers,
strap shares, keep-out, clocks, feed points (79 of 79), the spare grid, scan shift through the 16
chains, the four-state reset of the routed netlist at ring-pin skews -40, -10, 0 and +10 ns, and
equivalence with the 1.1 patched RTL.

R13 Release 1.3, record
-----------------------

``make spares-signoff-run SIGNOFF_FLAGS=--record`` on the database of commit 12253d0, 102 minutes
with six jobs: SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record.
The worst setup path at SS is in the IDCT row (``u_lane[3].u_idct.phase[2]`` to
``u_lane[3].u_idct.u_row.products[1][26]``), the worst hold path at FF a scan link in the lane 1
VLD buffer. The drop peaks over the lane 1 coefficient file (``VSS``) and the lane 0 coefficient
file (``VDD``), as in 1.1. Its DEF hash joins ``runs/release_defs.sha256``.

Release 1.3 against release 1.1 (R07), sign-off figures unless marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (R07)
     - 1.3 (R13)
   * - Setup slack at SS, TT, FF (ps)
     - +17.6, +151.6, +220.3
     - +18.0, +162.0, +226.6
   * - Hold slack at SS, TT, FF (ps)
     - +25.9, +13.7, +7.4
     - +24.3, +13.9, +7.7
   * - Shift-mode setup at SS (ns)
     - +3.94
     - +3.98
   * - Placed cells, synthesized cells
     - 118,004, 102,953
     - 121,838, 102,953
   * - Cell area (um2)
     - 20,470.5
     - 20,811.3
   * - Start utilization, with spares (own check)
     - 58.46% (1.0's start), none
     - 58.46%, 58.90%
   * - Spare clusters, cells, area (own check)
     - none
     - 180, 2,520, 301.8 um2
   * - Hold buffers in the final DEF
     - 6,806
     - 7,176
   * - SLVT share of cells (own check)
     - 5.5%
     - 7.5%
   * - Mean ``clk`` arrival at the port registers, SS, TT, FF (ps)
     - 358.3, 275.4, 228.8
     - 338.9, 261.2, 217.0
   * - Port register skew at SS; clock skew (ps)
     - 15.7; 36.9
     - 12.5; 31.4
   * - Power on the workload at TT; leakage (mW)
     - 141.8; 2.47
     - 143.3; 2.50
   * - Static drop, ``VDD`` and ``VSS``
     - 2.59%, 2.62%
     - 2.61%, 2.67% (18.7 mV)
   * - M6 and M7 strap shares (own check)
     - 23.4%, 3.0%
     - 23.4%, 3.0%
   * - Wire length (um)
     - 1,018,176
     - 1,034,183
   * - Sign-off time
     - about 100 minutes
     - 102 minutes

The 1.3 flops are faster at the ports: the tree is built anew on the same settings, and its mean
arrival at the ``clk`` port registers is 19 ps earlier at SS. The spares and 370 more hold buffers
add 1.7% of cell area; power rises by 1.0% and the worst drop by 0.05 points.

R14 Release 1.3, release
------------------------

R14 is the run under the release bars of commit ba1e514, which holds R13's rows in
``runs/signoff.csv`` and the 1.3 DEF's hash::

   make signoff-1.3 SIGNOFF_FLAGS=--release

A clean clone of ba1e514, run with an empty ``HOME`` and a bare environment, built 1.0, 1.1, 1.2
and 1.3 from nothing into an empty build folder. Its first sign-off ran where no copy of the locked
limits lies beside the clone, so its lock check would have read as not applicable; it was stopped,
and the target was run again from a second clean clone of ba1e514 beside the lock, on the same
build folder. There the four release DEFs matched their hashes (1.0 R06, 1.1 R07, 1.2 R11, 1.3
R13), the level's own checks passed as in R13, and the target took 121 minutes and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 838 s
   PASS  gatesim      24 of 24 items passed, 4457 s
   PASS  drc          3 of 3 items passed, 6211 s
   PASS  routing      6 of 6 items passed, 6814 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evenlode_rvd_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of its report equals R13's. Release 1.3 is commit ba1e514 (tag ``v1.3``).

CI of the levels
----------------

``.ci/run`` in a clean clone of 0b9f108 with an empty ``HOME`` ran the full CI in 36.9 minutes
beside R14's build, and passed: the 1.3 flow through detailed routing with its slack gate, early
sign-off, floorplan, spare-grid, scan-shift, feed-point and equivalence checks, and the 1.3.1 ECO
stage on the rebuilt base (whose DEF matched R13's hash) with its equivalence, spare check and the
DROPPED test on the patched RTL, beside the other levels. With the 1.3.1 synthesis moved beside the
other layouts, the full CI passed again in a clean clone of 23dd61a with an empty ``HOME`` in 30.9
minutes (23 own checks and the early sign-off runs). With the second ECO stage of 1.3.1 (routing
retry included) and the shared picture code, the full CI passed in a clean clone of e1fb800 with an
empty ``HOME`` in 35.8 minutes, after R18 and with nothing else running.

R15 Release 1.3.1, the metal change
-----------------------------------

``make metal1-layout`` derives the patch from a synthesis of the patched copy
(``scripts/metal_eco_patch.py``) and runs the ECO stage on the held 1.3 database. The patch: 34
register and clock-gate points change (``dropped_count``, ``empty_count`` through their four clock
gates, ``out_data[0]`` and ``out_data[1]`` of the ring node); four pins are cut; five spares take
the new logic; five nets are made.

.. list-table::
   :header-rows: 1

   * - Cut pin
     - Old net
     - New source
     - Fixes
   * - ``u_dispatch._1254_/A1``
     - ``_0341_``
     - ``spare_c071_nand1`` (NAND2)
     - EMPTY's two clock gates: it stops at all ones
   * - ``u_dispatch._1247_/B``
     - ``u_dispatch._0375_``
     - ``spare_c072_aoi22`` and ``spare_c072_inv0``
     - DROPPED's two clock gates, from the incrementer's own term
   * - ``u_regs.u_node._0688_/A``
     - ``u_regs.u_node._0032_``
     - the TIELO net of ``spare_c116``
     - ID bit 0 reads 0
   * - ``u_regs.u_node.out_data[1]/D``
     - ``u_regs.u_node._0064_``
     - ``spare_c131_inv1`` and ``spare_c131_nand1``
     - ID bit 1 reads 1

The first ECO stage stopped before routing: ``the cut of u_regs.u_node._0032_ at
u_regs.u_node._0688_ A would remove wiring on M5``. The branch from that pin to the rest of its net
climbs to M5 before it joins, and the script then removed the whole branch. The cut now removes
only the wiring next to the pin on M4 and below and leaves the part of the branch from the first
shape above M4 on its own net, so that no upper shape changes; two cuts leave such a branch
(``_0032_`` and ``_0064_``). The second attempt routed the new branches with 75 violations in the
scratch database, 50 end-of-line keep-outs and 25 shorts, all between port pins and their own
nets' wiring, which the scratch database held as blockages over them; the ports were taken out of
the scratch database. The third attempt routed 13 nets (five new, eight that gain a branch) with no
violation and no antenna violation, in 112 s. The masks that differ from 1.3 (``make mask-diff``):
M2, V1, V2, M3, V3 and M4; nothing else.

Every own check of 1.3.1 passed (``make metal1-own-checks``): removed layers, strap shares,
keep-out, clocks, feed points, the spare check with the six used spares left out of the tie rules
(180 clusters, reach 13.24 um), the mask list, scan shift through the 16 chains, the four-state
reset at the four skews, equivalence of the routed netlist with the patched RTL, and the twelve
runs of the patched bench on the patched RTL.

The changed paths, each database with its own extraction by the router (``make
metal1-changed-paths``; slack in ps):

.. list-table::
   :header-rows: 1

   * - Paths through
     - 1.3 setup SS
     - 1.3.1 setup SS
     - 1.3 hold FF
     - 1.3.1 hold FF
   * - ``u_dispatch._1254_/A1`` (EMPTY)
     - +657.4
     - +13.9
     - +82.7
     - +102.6
   * - ``u_dispatch._1247_/B`` (DROPPED)
     - +437.9
     - +71.1
     - +96.2
     - +103.0
   * - ``u_regs.u_node._0688_/A`` (ID bit 0)
     - +4,559.9 (``ring_clk``)
     - tied, no timed path
     - +118.2
     - tied, no timed path
   * - ``u_regs.u_node.out_data[1]/D`` (ID bit 1)
     - +4,250.2 (``ring_clk``)
     - +4,185.8
     - +25.6
     - +45.4

The EMPTY enable is now the counter's all-ones term ANDed in: the path from ``empty_count[1]``
through the incrementer's chain and the spare NAND2 to the clock gate's enable keeps 13.9 ps at SS.
A sign-off run with ``--only frozen,routing,structure,placement,equiv`` and two jobs on this
database (``build/signoff/metal1-sub``), beside R14, printed::

   PASS  structure    6 of 6 items passed, 87 s
   PASS  placement    4 of 4 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  frozen       12 of 12 items passed, 628 s

so the frozen table held base layers, ports, pins, pin order, outline and tree to the 1.3 DEF,
with no shape changed on M5 to M7 or V4 to V6. It was stopped in its routing check, when the
machine's memory in use reached 42 GB with R14's sign-off beside it, so it wrote no report and its
figures (among them the count of rerouted nets) are not known. A second such run for slack,
electrical and clocks was stopped for the same reason before it reported anything. The whole
sign-off of 1.3.1 has not been run.

R16 Release 1.3.1, recorded sign-off, failed
--------------------------------------------

``make metal1-signoff-run SIGNOFF_FLAGS=--record`` on the R15 database (commit 8933fc7's layout,
six jobs, 119 minutes, peak 33.7 GB in use on the machine) ended in SIGNOFF FAIL: 28 checks passed
and routing failed, five of its eight items passed. Its violation list::

   Cut Short/V1: _1682_ at 17.631 107.613 um
   Cut Short/V1: spare_c116_lo at 12.501 155.097 um
   Cut Short/V1: u_dispatch._0375_ at 20.925 97.083 um
   Cut Short/V1: u_regs.u_node._0064_ at 31.293 174.645 um
   Cut Short/V2: spare_c116_lo at 12.681 155.097 um
   Min Area/M4: u_regs.u_node._0032_ at 19.500 155.916 um
   Min Area/M4: u_regs.u_node._0064_ at 31.260 201.276 um

The cut shorts are each at the old pin that a new branch joins (``u_dispatch._1770_/A3``,
``spare_c116_xor/B``, ``u_dispatch._1246_/Y``, ``u_regs.u_node._0717_/Y``): the scratch database
left the joined net's own wiring out of its blockages, so the router put its via onto the pin
partly over the old via of the same net. The two min-area errors are the stubs that the two cuts
which stop below a V4 via leave on M4: the cut removed the M4 wire piece under the via, and only
the via's own M4 landing stayed. The rest passed: gatesim 24 of 24 (the DROPPED test on the ECO'd
netlists), frozen 12 of 12, lvs, drc, slack (setup +17.974 ps at SS, hold +7.691 ps at FF, both
R13's), ir 2.666%, power 143.3 mW and goals 9 of 9 (19 nets rerouted). Nothing was recorded.

Changes for the next ECO stage (commit 71e56db, ``scripts/metal_route.py``,
``eco/metal1_layout.mk``):

- the scratch database holds a joining net's old wiring as blockages too, so that the new branch
  makes its own access to the pin it joins, at full spacing from the old vias;
- a net whose new branch still leaves violations in the scratch database is routed again to the
  net's next nearest pin, up to three routing attempts in all (the pins given up are listed in
  ``build/metal1/layout/reports/metal1_avoided_joins.tsv``);
- a cut that stops below a via above M4 keeps the wire piece that the via lands on.

R17 Release 1.3.1, second ECO stage and recorded sign-off
---------------------------------------------------------

The ECO stage of 71e56db (``make metal1-layout``, 225 s): the first routing attempt left three
end-of-line violations on ``_1682_`` against its own old wiring at ``u_dispatch._1770_/A3``; the
second attempt joined ``_1682_`` at its driver ``_2415_/Y`` and routed all 13 nets with no
violation and no antenna violation. The cuts of ``_0032_`` and ``_0064_`` now remove 13 and 3
pieces (14 and 4 before). The masks that differ from 1.3 are again M2, V1, V2, M3, V3 and M4. Every
own check passed (``make metal1-own-checks``, 12 minutes), and the changed paths kept their
slack: EMPTY enable +13.9 ps at SS (the same), hold +103.8 ps at FF; DROPPED +71.1 ps and
+103.0 ps; ID bit 1 +4,184.9 ps (``ring_clk``) and +45.6 ps at FF. A sign-off run limited to
routing and frozen on this database (``build/signoff/metal1-routing``, four jobs, 26 minutes)
printed::

   PASS  frozen       12 of 12 items passed, 652 s
   PASS  routing      6 of 6 items passed, 1572 s


``make metal1-signoff-run SIGNOFF_FLAGS=--record`` on this database (six jobs, 107 minutes, peak
36.4 GB in use on the machine with a CI subset beside it) ended::

   PASS  frozen       12 of 12 items passed, 1130 s
   PASS  slack        42 of 42 items passed, 3657 s
   PASS  gatesim      24 of 24 items passed, 4945 s
   PASS  ir           2 of 2 items passed, 5617 s
   PASS  drc          3 of 3 items passed, 5932 s
   PASS  routing      6 of 6 items passed, 6386 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS evenlode_rvd_metal1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote its 15 figures to ``runs/signoff.csv``. Beside it, ``make tech`` and ``make ci-metal1``
in a clean clone of 71e56db with an empty ``HOME`` passed in 40 minutes: the 1.0, 1.1 and 1.3
layouts, the ECO stage with its second routing attempt, the slack gate, the spare check,
equivalence and the DROPPED test on the patched RTL. Setup +17.974 ps at SS and +162.05 ps at TT,
hold +24.3, +13.9 and +7.7 ps at SS, TT and FF, and shift setup +3.98 ns at SS are R13's figures,
since the worst paths do not pass through the change; setup at FF is +226.1 ps (R13: +226.6 ps). Static drop 2.61% on VDD and 2.67% (18.7 mV) on
VSS, within the goal of R13's figure; power on the workload 143.3 mW (leakage 2.50 mW); 121,838
placed cells and 20,811.3 um2, as R13; port registers of ``clk`` within 12.5 ps of the mean arrival
(338.9 ps at SS); mutants 96.7% of all and 95% of control (survivors 16 and 102, as before);
coverage 99.6% of lines and 99.2% of branches; gate simulation 24 of 24 with the patched bench on
the ECO'd netlists, the DROPPED saturation test among them. Routing: 0 of 126,753 signal nets open,
0 shorts, 0 violations; goals: 19 nets rerouted (at most 100), setup and hold within 5 ps of R13,
drop at most R13's.

Every sign-off figure of R17 against R13 (1.3). The table was written by
``python3 scripts/figure_table.py R13=<R13 report.json> R17=<R17 report.json>`` from the two
runs' reports. The counts of added, removed, resized and moved cells and of rerouted nets compare
each level with its own ``[frozen]`` base: the 1.1 DEF for R13, the 1.3 DEF for R17.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (PASS)
     - R17 (PASS)
     - Change
   * - ``bench_preview_pixels_per_cycle``
     - 3.959
     - 3.959
     - same
   * - ``bench_min_preview_pixels_per_cycle``
     - 3.959
     - 3.959
     - same
   * - ``bench_max_preview_pixels_per_cycle``
     - 3.959
     - 3.959
     - same
   * - ``rtl_simulation_s``
     - 22.369
     - 23.428
     - +1.059
   * - ``lines_percent``
     - 99.6307
     - 99.6307
     - same
   * - ``branches_percent``
     - 99.187
     - 99.187
     - same
   * - ``mutants_percent``
     - 96.6667
     - 96.6667
     - same
   * - ``control_mutants_percent``
     - 95
     - 95
     - same
   * - ``synth_cells``
     - 102,953
     - 103,035
     - +82
   * - ``logic_cells``
     - 102,930
     - 103,012
     - +82
   * - ``registers``
     - 27,471
     - 27,471
     - same
   * - ``crossings``
     - 1,126
     - 1,126
     - same
   * - ``cells_added``
     - 9,442
     - 0
     - -9442
   * - ``cells_removed``
     - 5,608
     - 0
     - -5608
   * - ``cells_resized``
     - 30,354
     - 0
     - -3.035e+04
   * - ``cells_moved``
     - 112,352
     - 0
     - -1.124e+05
   * - ``nets_rerouted``
     - 130,588
     - 19
     - -1.306e+05
   * - ``die_area_um2``
     - 72563.6
     - 72563.6
     - same
   * - ``die_width_um``
     - 339.336
     - 339.336
     - same
   * - ``die_height_um``
     - 213.84
     - 213.84
     - same
   * - ``core_area_um2``
     - 70192.6
     - 70192.6
     - same
   * - ``core_width_um``
     - 335.016
     - 335.016
     - same
   * - ``core_height_um``
     - 209.52
     - 209.52
     - same
   * - ``placed_cells``
     - 121,838
     - 121,838
     - same
   * - ``cell_area_um2``
     - 20811.3
     - 20811.3
     - same
   * - ``macro_area_um2``
     - 21471.5
     - 21471.5
     - same
   * - ``utilisation_pct``
     - 60.7257
     - 60.7257
     - same
   * - ``wire_length_um``
     - 1.03418e+06
     - 1.03433e+06
     - +149.1
   * - ``vias``
     - 1,380,716
     - 1,380,770
     - +54
   * - ``wire_length_M1_um``
     - 0
     - 0
     - same
   * - ``wire_length_M2_um``
     - 131179
     - 131228
     - +48.38
   * - ``wire_length_M3_um``
     - 250500
     - 250573
     - +72.46
   * - ``wire_length_M4_um``
     - 205965
     - 205993
     - +28.26
   * - ``wire_length_M5_um``
     - 192550
     - 192550
     - same
   * - ``wire_length_M6_um``
     - 164050
     - 164050
     - same
   * - ``wire_length_M7_um``
     - 89937.7
     - 89937.7
     - same
   * - ``router_violations``
     - 0
     - 0
     - same
   * - ``power_mw``
     - 143.302
     - 143.302
     - +3.311e-05
   * - ``internal_power_mw``
     - 70.7647
     - 70.7647
     - +2.848e-06
   * - ``switching_power_mw``
     - 17.5397
     - 17.5397
     - +3.013e-05
   * - ``leakage_power_mw``
     - 2.49797
     - 2.49797
     - +1.272e-07
   * - ``clock_power_mw``
     - 14.9699
     - 14.9699
     - +2.664e-05
   * - ``sequential_power_mw``
     - 14.4318
     - 14.4318
     - +2.091e-07
   * - ``combinational_power_mw``
     - 14.0373
     - 14.0373
     - +6.26e-06
   * - ``macro_power_mw``
     - 99.8634
     - 99.8634
     - same
   * - ``pad_power_mw``
     - 0
     - 0
     - same
   * - ``workload_ns``
     - 19243.3
     - 19243.3
     - same
   * - ``workload_energy_nj``
     - 2757.6
     - 2757.6
     - +0.0006371
   * - ``ir_drop_pct``
     - 2.66614
     - 2.66614
     - same
   * - ``ir_drop_mv``
     - 18.663
     - 18.663
     - same
   * - ``drc_violations``
     - 0
     - 0
     - same
   * - ``drc_stock_markers``
     - 123,701
     - 123,701
     - same
   * - ``wire_capacitance_SS_pf``
     - 167.017
     - 167.036
     - +0.01832
   * - ``wire_capacitance_TT_pf``
     - 167.017
     - 167.036
     - +0.01832
   * - ``wire_capacitance_FF_pf``
     - 167.017
     - 167.036
     - +0.01832
   * - ``setup_slack_func_SS_ns``
     - 0.017974
     - 0.017974
     - same
   * - ``hold_slack_func_SS_ns``
     - 0.024281
     - 0.024281
     - same
   * - ``setup_slack_func_TT_ns``
     - 0.162046
     - 0.162046
     - same
   * - ``hold_slack_func_TT_ns``
     - 0.013908
     - 0.013908
     - same
   * - ``setup_slack_func_FF_ns``
     - 0.226622
     - 0.226121
     - -0.000501
   * - ``hold_slack_func_FF_ns``
     - 0.007691
     - 0.007691
     - same
   * - ``setup_slack_shift_SS_ns``
     - 3.97788
     - 3.97774
     - -0.000141
   * - ``hold_slack_shift_SS_ns``
     - 0.024281
     - 0.024281
     - same
   * - ``setup_slack_shift_TT_ns``
     - 4.38233
     - 4.38232
     - -1.2e-05
   * - ``hold_slack_shift_TT_ns``
     - 0.013908
     - 0.013908
     - same
   * - ``setup_slack_shift_FF_ns``
     - 4.60971
     - 4.6097
     - -6e-06
   * - ``hold_slack_shift_FF_ns``
     - 0.007691
     - 0.007691
     - same
   * - ``period_ns``
     - 0.952
     - 0.952
     - same
   * - ``period_clk_ns``
     - 0.952
     - 0.952
     - same
   * - ``period_ring_clk_ns``
     - 10
     - 10
     - same
   * - ``setup_slack_ns``
     - 0.017974
     - 0.017974
     - same
   * - ``hold_slack_ns``
     - 0.007691
     - 0.007691
     - same
   * - ``clock_arrival_clk_func_SS_ns``
     - 0.338888
     - 0.338888
     - +9.061e-08
   * - ``clock_arrival_ring_clk_func_SS_ns``
     - 0.224878
     - 0.224878
     - +2.809e-07
   * - ``clock_arrival_clk_func_TT_ns``
     - 0.26119
     - 0.26119
     - +6.151e-08
   * - ``clock_arrival_ring_clk_func_TT_ns``
     - 0.173477
     - 0.173478
     - +2.064e-07
   * - ``clock_arrival_clk_func_FF_ns``
     - 0.217023
     - 0.217023
     - +4.702e-08
   * - ``clock_arrival_ring_clk_func_FF_ns``
     - 0.144829
     - 0.144829
     - +1.514e-07
   * - ``clock_arrival_clk_shift_SS_ns``
     - 0.338888
     - 0.338888
     - +9.061e-08
   * - ``clock_arrival_ring_clk_shift_SS_ns``
     - 0.224878
     - 0.224878
     - +2.809e-07
   * - ``clock_arrival_clk_shift_TT_ns``
     - 0.26119
     - 0.26119
     - +6.151e-08
   * - ``clock_arrival_ring_clk_shift_TT_ns``
     - 0.173477
     - 0.173478
     - +2.064e-07
   * - ``clock_arrival_clk_shift_FF_ns``
     - 0.217023
     - 0.217023
     - +4.702e-08
   * - ``clock_arrival_ring_clk_shift_FF_ns``
     - 0.144829
     - 0.144829
     - +1.514e-07
   * - ``clock_latency_ns``
     - 0.338888
     - 0.338888
     - +9.061e-08
   * - ``clock_skew_ns``
     - 0.031405
     - 0.031405
     - same
   * - ``port_skew_ns``
     - 0.0124531
     - 0.0124532
     - +9.061e-08
   * - ``clock_slew_ps``
     - 31.63
     - 31.63
     - same
   * - ``timed_endpoints``
     - 120,746
     - 120,746
     - same
   * - ``exceptions``
     - 18
     - 18
     - same
   * - ``excepted_endpoints``
     - 4,516
     - 4,516
     - same
   * - ``max_delays_ns``
     - 10.952
     - 10.952
     - same
   * - ``all_levels_cells``
     - 102,930
     - 103,012
     - +82
   * - ``die_aspect``
     - 1.58687
     - 1.58687
     - same

R18 Release 1.3.1, release
--------------------------

R18 is the run under the release bars of commit 88df48c, which holds R17's rows in
``runs/signoff.csv``::

   make signoff-1.3.1 SIGNOFF_FLAGS=--release

A clean clone of 71e56db beside the lock, with an empty ``HOME``, a bare environment and an empty
build folder, built 1.0, 1.1, 1.2 and 1.3 from nothing (``make release-databases``, 18
minutes; a first try stopped when the machine's disk filled, and was started again on an emptied
build folder) and ran ``make metal1-own-checks``, all passing. The clone was then fast-forwarded to
88df48c, which adds R17's record rows and documents and changes no flow input, and the target was
run on the same build folder, with nothing else running on the machine. There the four release
DEFs matched their hashes (1.0 R06, 1.1 R07, 1.2 R11, 1.3 R13), the ECO stage gave the DEF of R17
(SHA-256 ``83e9e5dd5819e0bd…``, the same joins, with ``_1682_`` again moved from
``u_dispatch._1770_/A3`` to ``_2415_/Y`` after the first routing attempt), the 14 own checks of
1.3.1 passed again, the EMPTY saturation test passed on the patched RTL in 716 s (16,811,520 output
beats checked), and the sign-off run ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 780 s
   PASS  gatesim      24 of 24 items passed, 4196 s
   PASS  ir           2 of 2 items passed, 4648 s
   PASS  routing      6 of 6 items passed, 5744 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evenlode_rvd_metal1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The target took 118 minutes (peak 31.3 GB in use). Every figure of its report equals R17's but the
simulator's own run time. Release 1.3.1 is commit 88df48c (tag ``v1.3.1``).
