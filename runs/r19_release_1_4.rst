R19 to R29 Release 1.4, power and area recovery of the 1.05 GHz base
=====================================================================

Release 1.4 is the function of release 1.3.1 (its patched copy under ``build/metal1/src``)
built anew from synthesis to GDS at the 0.952 ns period, as the level ``evenlode_rvd_recovery``
(``signoff/evenlode_rvd_recovery.toml``), with fewer hold cells, less cell area and less power than
release 1.3.1. Each change of the flow below has its cause in the census of the held 1.3.1
database, and its census before and after. Stage figures are the flow's own (placement estimate
after the tree, global-route estimate, and the router's extraction on the routed database); only
the sign-off runs at the end give sign-off figures.

R19 Census of the held 1.3.1 database
-------------------------------------

``make metal1-census`` read the signed-off 1.3.1 database (the DEF of R17, whose hash is now held
in ``runs/release_defs.sha256``) with the flow's libraries and constraints, scan_en free as in the
flow, and priced the tree with the per-instance power table of R17's sign-off run (workload
activity at TT). It took 49 s. Hold cells are the repair's ``hold<N>`` instances and any delay
cell (HB1xp67 to HB4xp67), which no step but hold repair may use.

.. list-table:: Hold cells of release 1.3.1 (R17's database)
   :header-rows: 1

   * - Figure
     - Release 1.3.1
   * - Hold cells
     - 7,176 (582.3 um2) in 5,306 chains: BUFx2 5,148, BUFx4 2,028
   * - By end pin: SRAM input, scan input, port, data input
     - 3,910, 2,646, 481, 139
   * - Chains of 1, 2 and 3 to 4 cells
     - 3,655, 1,453 and 198 (none longer)
   * - Largest units
     - u_demosaic.u_edge_rows 1,778, u_lane.u_idct 1,389, u_lane.u_coefficients 996
   * - By cause: short path, clock arrivals, launch threshold, none
     - 2,432, 1,428, 8, 3,308

The cause comes from the worst hold path at FF through the last cell of each chain: A, the
capture clock's arrival less the launch clock's, less the pessimism removed; B, how much slower
the launch register's RVT twin is from clock to output; C, the rest of the deficit, which is the
chain's delay on the path less its slack. The largest names the cause. A chain whose path would
meet hold at FF without it has the cause none: 3,308 cells, 2,032 chains of them within the
repair's 8 ps margin, the rest padding that the repair added on estimated wires. SRAM inputs have
a mean deficit of 3.7 ps, nearly all short path (the SRAM views ask for about 50 ps of hold); scan
and data inputs have their capture clock 15.8 and 26.0 ps after the launch on average. A launch
register in LVT or SLVT is the main cause in 8 chains only.

.. list-table:: Clock tree of release 1.3.1 at TT, mW
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Sign-off activity
     - Tool estimate
   * - Root and trunk buffers
     - 278
     - 84.5
     - 1.088
     - 1.492
   * - Leaf buffers
     - 1,571
     - 359.1
     - 4.804
     - 7.133
   * - Clock gates
     - 2,551
     - 796.6
     - 1.989
     - 3.396
   * - Wire (switching of the tree's nets)
     - 4,400 nets
     -
     - 7.089
     - 10.752

Register clock pins behind a clock gate: 26,430 of 27,471 (96.2%). Leakage of the standard cells at
TT by threshold (sign-off table): RVT 0.014 mW (92,238 cells), LVT 0.028 mW (20,461), SLVT 0.135 mW
(9,139), so SLVT cells, 7.5% of the cells, draw 76% of it; the SRAMs draw the other 2.32 mW of
R17's 2.498 mW. The tool's estimate (default activity) reads the tree 1.4 to 1.7 times higher than
the workload, so tree figures of later stages are estimates and compare only with each other.

The census fails on a cell it cannot class, on a path line it cannot read, and above a limit:
``make negative-census`` runs it on the release 1.3 database with the 1.4 limit of 3,588 and sees
``FAIL  7176 hold cells, more than the limit of 3588``.

Change of slack from each stage's view to sign-off's
-----------------------------------------------------

``make metal1-drift`` timed the one routed 1.3.1 netlist four times, each in a session of its own:
with the placement estimate (the view after the tree), with a fresh global route (the view of
the repair on global routes), with the router's extraction (the routed stage), and with sign-off's
own parasitics of R17. Per endpoint, the change is the view's slack less sign-off's, for endpoints
under 50 ps at sign-off (44,735 for hold at FF, 346 for setup at SS):

.. list-table:: Change of slack per endpoint, ps
   :header-rows: 1

   * - View
     - Mean
     - 99th percentile
     - 99.9th percentile
     - Largest
   * - Hold at FF, placement estimate
     - +2.2
     - +14.3
     - +28.0
     - +48.3
   * - Hold at FF, global routes
     - +0.7
     - +6.3
     - +11.8
     - +21.0
   * - Hold at FF, router extraction
     - +0.6
     - +2.2
     - +3.4
     - +4.7
   * - Setup at SS, placement estimate
     - -40.4
     - -17.5
     - -7.8
     - -4.9
   * - Setup at SS, global routes
     - -12.2
     - -1.2
     - +1.7
     - +2.8
   * - Setup at SS, router extraction
     - -7.3
     - -4.1
     - -3.1
     - -2.9

The placement view's setup is led by the port budgets, whose reference the flow's timer takes
differently before routing. The worst-slack offsets (sign-off's worst less the view's) are -0.9,
-0.4 and -0.1 ps for hold and +74.1, +12.5 and +8.2 ps for setup. The same session read sign-off's
worst hold as +7.68 ps and worst setup as +17.48 ps, against sign-off's own +7.69 and +17.97 ps.
The margins and floors below are set from this table's tail.

R20 to R28 The changes, in the plan's order
-------------------------------------------

Every run is ``make recovery-gds`` (8 threads) with one change more than the run before, from the
first stage that the change touches, and ``make census`` on its final database. R20 is the level
built with the flow of release 1.3, apart from the tree in a stage of its own (``4_1_tree``) and
the spare step's reach clusters, which the new placement needed: a flop that global placement left
over the macro row was taken to the row's top edge, outside the core, where no cluster can stand,
so the level takes such a flop to the nearest macro edge with rows beyond it (release 1.3 keeps
its own rule and rebuilds its held DEF).

.. list-table:: Census of each run's final database
   :header-rows: 1

   * - Run
     - Change
     - Hold cells (um2)
     - SRAM, scan, port, data inputs
     - Cell area (um2)
     - Flow setup SS / hold FF (ps)
   * - R17
     - release 1.3.1 (held)
     - 7,176 (582.3)
     - 3,910, 2,646, 481, 139
     - 20,811.3
     - +9 / +8
   * - R20
     - 1.3 flow on the 1.3.1 RTL
     - 6,002 (490.2)
     - 2,775, 2,634, 479, 114
     - 20,553.2
     - +30 / +4
   * - R21
     - delay cells for hold repair
     - 5,453 (334.4)
     - 2,195, 2,751, 352, 155
     - 20,374.6
     - +12 / +4
   * - R22
     - trial beside R23: R21 with SRAM clocks two levels up
     - 3,984 (240.4)
     - 648, 2,859, 308, 169
     - 20,313.3
     - +13 / +5
   * - R23
     - threshold recovery
     - 5,396 (331.0)
     - 2,208, 2,704, 332, 152
     - 20,358.4
     - +15 / +7
   * - R24
     - margins 0, 8, 12 ps with recovery on the routed stage (not kept)
     - 9,519
     - -
     - -
     - +4 / +15
   * - R25
     - scan links ordered after the tree, margins 0, 8, 9 ps (stopped after the routed stage)
     - 3,899 before the routed stage
     - -
     - -
     - +7 / +11
   * - R26
     - margins 0, 10, 8 ps, no padding past the margin
     - 2,108 (142.3)
     - 1,808, 157, 137, 6
     - 20,185.9
     - +12 / +8
   * - R27
     - the tree: BUFx6f leaves, SRAM clocks two levels up
     - 903 (57.0)
     - 544, 175, 183, 1
     - 20,051.4
     - +11 / +8
   * - R28
     - margins 0, 12, 12 ps
     - 1,895 (115.5)
     - 745, 940, 199, 11
     - 20,109.2
     - +12 / +12

R21, delay cells (review row P5). HB1xp67 to HB4xp67 in RVT were allowed to hold repair alone
(``hold_cells``): they stay barred from synthesis, setup repair and the tree by the set-up's
dont_use, and the flow bars them again after each hold repair. The routed trial came out with no
router violation and no antenna violation in the flow's detailed route; the repair took HB1xp67
for 83% of its cells, HB3xp67 and HB4xp67 only for 199 cells where setup allowed, and BUFx2 or
BUFx4 for 11. A cell is 0.058 to 0.102 um2 against 0.073 and 0.102 for the buffers, so the hold
area fell by a third. The repair also resized 26 port buffers to delay cells; the census counts
these as hold cells, since no other step may place a delay cell. The delay cells stay.

R22, a trial of the SRAM clocks beside the plan's order, on R21's settings in a second build
folder, was also the one layout whose power was signed off before the record run (``signoff run
--only power``, 65 minutes): 140.26 mW on the workload at TT, 99.86 mW of it in the macros, so
40.40 mW of standard-cell power against R17's 43.44 mW; clock 12.65 mW, flops 14.34 mW, logic
13.41 mW, leakage 2.501 mW, just over R17's 2.498 mW.

R23, threshold recovery (review row P3). After each setup repair and before each hold repair,
cells on timed data paths go back from LVT or SLVT to RVT, and then from SLVT to LVT, in bands of
falling setup slack above a floor per stage; a cell whose slack falls under the floor goes back,
and a band that still lowers the worst slack is taken back whole (``recover_thresholds`` in
``flow/finish.tcl``). The floors are 15 ps less each stage's offset from sign-off at the tail of
the table above: 10.2 ps after the tree and 17.8 ps on global routes. The tool's own power
recovery (``repair_timing -recover_power``) had changed nothing at either floor, since its setup
repair already sizes for area. In R23, before the SLVT-to-LVT pass was added, 5,864 cells went
back to RVT after the tree and 3,752 on global routes; the hold cells fell by only 57, as the
census had foretold (threshold was the cause of 8 chains), but SLVT cells stayed at 9,026. With
the second pass (from R24 on) the final database holds 5,139 SLVT cells in R27. The routed stage
recovers nothing: in R24 its recovery changed 4,596 cells, each of whose nets the stage then
routed again (20,468 nets), and took setup to +4 ps.

R24 to R26, margins (review row P2). With the tree stage at 0 ps (its view scatters too widely to
pad by), global routes at 8 ps and the routed stage at 12 ps, the routed stage's hold repair put
4,208 cells on 291 ends; at 9 ps (R25) it put 4,005 cells on 8 ends. The router's hold repair pads
ends that already meet the margin, which also explains the census's cells with cause none: on
global routes it had put 2,116 cells on 120 ends that missed. From R26 on, every hold repair mends
only the ends under its margin (``hold_missed_only``, whose option is a hook in
``tools/hold_repair.tcl``). R26 set 10 ps on global routes and 8 ps on the routed database, and
the routed stage mended 30 ends with 33 cells; R28 raised both to 12 ps after sign-off read R27's
hold at FF as +5.8 ps (below).

R25 and R26, scan order (review rows P1 and P6). The step ``4_2_scan_order``
(``flow/scan_order.tcl``) runs after the tree and before repair. Each chain keeps its flops, ports,
length and scan_out buffer; the order is improved locally from the stitch's sweep, moving runs of
up to ten flops beside one of their twelve nearest neighbours where that lowers the wire plus a
cost for each link that would need hold repair. A link needs repair where the capture register's
late arrival at FF, less the launch register's early arrival, less the spread at the last tree pin
the two share, exceeds the launch register's clock-to-output less 27 ps (10 ps uncertainty, the 8 ps
margin and 9 ps for the scan input's hold time). Links longer than 20 um, which placement
buffered, stay, and a register with less than 50 ps of setup slack gets no longer scan wire. The
step removes nothing, and fails if a chain's membership, length, polarity, ports or the count of
spare cells changes. On the tree stage the links needing repair fell from 1,834 to 201, the links
rising more than 10 ps from 4,400 to 3,526, and the scan wire from 54.3 to 46.3 mm; 19,697 links
were rewired, and all 2,548 spare cells stayed. Scan inputs carried 2,704 hold cells in R23 and
157 in R26.

R27, the tree (review rows P1 and P7). The census of R26 left SRAM inputs with 1,808 of its 2,108
hold cells, with a mean deficit of 7.7 ps short path: each SRAM clock pin hung on a copy of the
tree buffer one level above its launching registers' leaf, which clocks the SRAM no earlier than
the registers, while the SRAM views ask for about 50 ps of hold. R27 hangs it two levels above
(``sram_clock_lead_levels``), a stage earlier, and builds the leaves from BUFx6f in place of BUFx8
to BUFx16f (``-sink_clustering_buffer``). The SRAM inputs' hold cells fell to 544, the leaf
buffers' estimated power from 4.80 to 3.44 mW and their area from 226.3 to 169.5 um2, with the
port registers within 17.9 ps of the mean arrival at SS (limit 30). Clock gates placed at the
median of their registers before the tree were tried on the tree stage alone and judged by the
tool's clock-network power at FF with default activity: 25.6 mW against 25.9 mW without, and
26.9 mW against 23.7 mW when combined with the BUFx6f leaves, so they are not used
(``clock_gates_at_sinks`` stays 0). Leaves of BUFx4 (27.1 mW) and sink clusters of 16 or 24
sinks within 40 um (25.2 mW) did worse than the BUFx6f leaves alone.

A sign-off run limited to slack and clocks on R27's layout (``--only slack,clocks``, stopped
once the FF reports were written) read setup +19.1 ps at SS and hold +28.6 ps at SS, but hold
+5.8 ps at FF, on the scan input of ``u_demosaic.u_edge_rows.even_half[13]``, and +6.3 ps on the
SRAM input ``u_reorder.u_pair1.u_bank_low.u_macro/wd_in[44]``, under the 7 ps goal: the routed
stage had mended to 8 ps by its own extraction, which read these ends 2.2 ps higher than
sign-off. R28 repairs to 12 ps on global routes and on the routed database, the 7 ps floor and
the largest change of the drift table (4.7 ps): the routed stage mended 329 ends with 357 cells,
and the hold cells rose from 903 to 1,895, half of the limit.

R28 is the layout of the sign-off runs (commit 0d38cab): 825 s from the floorplan to the GDS
(global placement 19 s, spares 3 s, tree 34 s, scan order 49 s, repair after the tree with its
threshold recovery 299 s, routing 315 s, routed stage 36 s, GDS 45 s), against 331 s for release
1.3; the threshold recovery takes most of the difference. Every own check of the level passed
(``make recovery-own-checks``): floorplan (start 58.47%, 58.91% with the 2,548 spare cells),
removed layers, strap shares, keep-out, clocks and the port-register window, SLVT share (4.5%),
feed points (79 of 79), the spare grid (182 clusters, every flop within 13.57 um), the census
(1,895 hold cells, limit 3,588), scan shift through the 16 chains, the four-state reset of the
routed netlist at ring-pin skews -40, -10, 0 and +10 ns, and equivalence with the 1.3.1 patched
RTL (2,923 compare points). A clean clone of 0d38cab built by ``make ci-recovery-routed`` with an
empty HOME gave the same DEF (SHA-256 ``66ff1689…``) in 62 minutes, beside R29.

R29 Recorded sign-off run
-------------------------

``make recovery-signoff-run SIGNOFF_FLAGS=--record`` on R28's layout took 94 minutes and ended in
SIGNOFF FAIL with 28 checks passed: only ``goals`` failed, on one item::

   ERROR goals        10 of 11 items passed, 0 s
           error power_mw_-_macro_power_mw: this run measured no figure power_mw - macro_power_mw; ...

The configuration gave the standard-cell power goal as a bare formula, which the goals check
takes as a figure's name; it takes a formula under ``value`` with a name of its own
(``figure = "cell_power_mw"``, commit 0e2c8f7). The ten other goals held: leakage 2.4656 mW (at
most 2.498), cell area 20,109 um2 (at most 20,603), setup +18.1 ps at SS (at least +15), hold
+8.9 ps at FF (at least +7), drop 2.5489% (at most 2.6662), and those of the limits. By the run's
own figures the standard cells drew 138.83 less 99.86, 38.97 mW, against the goal of 41.70 mW.
The run wrote its 15 record figures to ``runs/signoff.csv``. R30 made the recorded run again on
the same layout with the corrected configuration.

.. list-table:: Release 1.4 (R29) against release 1.3.1 (R17)
   :header-rows: 1

   * - Figure
     - 1.3.1 (R17)
     - 1.4 (R29)
   * - Setup at SS, TT, FF (ps)
     - +18.0, +162.0, +226.1
     - +18.1, +157.9, +226.4
   * - Hold at SS, TT, FF (ps)
     - +24.3, +13.9, +7.7
     - +29.1, +19.4, +8.9
   * - Shift mode: setup at SS, hold at FF
     - +3.98 ns, +7.7 ps
     - +4.04 ns, +8.9 ps
   * - Placed cells, synthesized cells
     - 121,838, 103,035
     - 115,416, 103,035
   * - Cell area (um2), utilization
     - 20,811.3, 60.73%
     - 20,109.2, 59.73%
   * - Start utilization, with spares
     - 58.46%, 58.90%
     - 58.47%, 58.91%
   * - Spares
     - 180 clusters, 2,520 cells, 301.8 um2 (5 used, 1 tie)
     - 182 clusters, 2,548 cells, 305.2 um2
   * - Hold cells: all, SRAM, scan, port, data inputs
     - 7,176: 3,910, 2,646, 481, 139
     - 1,895: 745, 940, 199, 11
   * - Hold-cell area (um2)
     - 582.3
     - 115.6
   * - Tree cells: root and trunk, leaves, clock gates
     - 278, 1,571, 2,551
     - 223, 1,068, 2,551
   * - Tree power by level at TT (mW): root and trunk, leaves, gates, wire
     - 1.088, 4.804, 1.989, 7.089
     - 0.702, 2.282, 2.160, 6.485
   * - Power at TT (mW): clock, flops, logic, leakage, macros
     - 14.97, 14.43, 14.04, 2.498, 99.86
     - 11.63, 14.34, 13.00, 2.466, 99.86
   * - Total power, standard cells (mW)
     - 143.30, 43.44
     - 138.83, 38.97
   * - Energy per pixel (run energy over 49,152 pixels)
     - 56.1 pJ (2,757.6 nJ)
     - 54.4 pJ (2,671.5 nJ)
   * - Cells by threshold: RVT, LVT, SLVT (SLVT share)
     - 92,238, 20,461, 9,139 (7.5%)
     - 93,731, 16,546, 5,139 (4.5%)
   * - Standard-cell leakage by threshold (mW): RVT, LVT, SLVT
     - 0.014, 0.028, 0.135
     - 0.014, 0.019, 0.112
   * - Mean ``clk`` arrival at the port registers, SS, TT, FF (ps)
     - 338.9, 261.2, 217.0
     - 332.0, 251.6, 206.8
   * - Port-register skew at SS / clock skew (ps)
     - 12.5 / 31.4
     - 18.3 / 44.1
   * - Largest clock slew at TT (ps)
     - 31.6
     - 34.5
   * - Static drop, VDD / VSS
     - 2.61% / 2.67%
     - 2.55% / 2.54%
   * - M6 / M7 strap track share (own check)
     - 23.4% / 3.0%
     - 23.4% / 3.0%
   * - Wire length (um), vias
     - 1,034,332, 1,380,770
     - 974,609, 1,341,508
   * - Run time, layout / whole sign-off
     - 331 s (1.3) / 107 min
     - 825 s / 94 min

The clock skew over all registers grew from 31.4 to 44.1 ps, above the tree builder's 30 ps aim
that 1.3 had also passed; the port-register window, which the limits bound, is 18.3 ps. The whole
table of sign-off figures of the two runs, from ``python3 scripts/figure_table.py
R17=<R17 report.json> R29=<R29 report.json>``, changes where the layout does: every timing,
power, wire and cell figure, with the bench, coverage and mutants unchanged (3.959 pixels per
cycle, 99.6% and 99.2%, 96.7% and 95%).

The census of R28's database priced with R29's per-instance power (``make census
CENSUS_POWER=...``) gives the tree rows above; the estimate of the tool read them 1.40, 1.51, 1.70
and 1.53 times higher, as on 1.3.1. Of the 1,895 hold cells, 1,033 have no deficit at FF with the
router's extraction (cause none), the cost of the 12 ps margins; 668 serve short paths, 193 clock
arrivals and 1 a launch threshold. 1,825 chains hold one cell and 35 two.

A full CI run (``.ci/run``) in a clean clone of commit 4707183 with an empty HOME passed in 47.7
minutes, 31 own-check steps among them, and built the same 1.4 DEF (``66ff1689…``); later commits
change documents and a picture only.

R30 Recorded sign-off run, corrected goal
-----------------------------------------

``make recovery-signoff-run SIGNOFF_FLAGS=--record`` on R28's layout, with the goal of commit
0e2c8f7, took 102 minutes and ended in SIGNOFF PASS with 29 checks passed and goals 11 of 11::

   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS

The standard cells drew 38.97 mW (``cell_power_mw``, at most 41.70), and every other figure
equals R29's in the table above. The run added ``cell_power_mw`` to the 15 record figures of
R29 in ``runs/signoff.csv`` (commit 4ebac4b), and ``make release-databases`` now builds the 1.4
DEF and holds it by its hash (``66ff1689…``) with the other releases.

R31 Release run
---------------

``make signoff-1.4 SIGNOFF_FLAGS=--release`` in a clean clone of commit 4ebac4b beside the lock,
with an empty HOME and an empty build folder, took 128 minutes. ``make release-databases`` rebuilt
the 1.0, 1.1, 1.2, 1.3, 1.3.1 and 1.4 DEFs from nothing and each matched its hash in
``runs/release_defs.sha256`` (1.4: ``66ff1689…``, the third identical rebuild of R28's DEF). The
own checks of the level passed, the EMPTY saturation test passed on the 1.3.1 RTL in 547 s, and
the sign-off ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS evenlode_rvd_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals R30's (setup +18.1 ps at SS, hold +8.9 ps at FF, 138.83 mW with 38.97 mW in
the standard cells, leakage 2.466 mW, 20,109.2 um2, drop 2.549%). Release 1.4 is commit 4ebac4b,
tag ``v1.4``.

