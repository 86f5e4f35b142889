# Evenlode-RVD

Evenlode-RVD is the raw-video decoder and preview demosaic of a cinema monitor processor. It takes
DCT-coded Bayer tiles of 64 x 16 photosites from a 64-bit AXI4-Stream, decodes them in five lanes and
sends a full-resolution RGB preview, four 30-bit pixels per beat, on a 128-bit AXI4-Stream. Its
registers sit on the chip's register ring, on a clock of their own. The block is one flat level,
`evenlode_rvd`, in ASAP7 with the metal stack cut to M1 to M7, at 1.05 GHz, and as a 1.15 GHz speed
grade (level `evenlode_rvd_1150`). Release 1.3 is the 1.05 GHz tape-out base with spare cells
(level `evenlode_rvd_spares`), release 1.3.1 a first change on its metal layers (level
`evenlode_rvd_metal1`), release 1.4 the next base, the 1.3.1 function built anew with fewer
hold cells, less cell area and less power (level `evenlode_rvd_recovery`), and release 1.5 the
present part: the 1.4 function with the commit kept in the order that the ports saw it and a
fresh first status snapshot after a ring reset, built anew (level `evenlode_rvd_order`).

![Placed units of release 1.5](doc/units_order.png)

The placed layout of release 1.5 (339 x 214 um) with standard cells coloured by unit and its 180
spare clusters in black; its routed layout is in `doc/layout_order.png` (`make order-pictures`).
The 18 SRAMs are outlined and named by role: the edge-row SRAMs and reorder banks along the north
edge, and each lane's coded-tile SRAM and coefficient file at the south edge. The hatched square is
the 30 x 30 um keep-out. The pictures of the earlier releases were made at their tags: release 1.0
in `doc/units.png` and `doc/layout_routed.png` (`make picture-units picture-final`).
The 20 cells that release 1.1 adds are highlighted in `doc/eco1_cells.png` (`make eco1-picture`).
The routed 1.15 GHz grade is in `doc/layout_1150.png` (`make g1150-picture`) and its static drop
map in `doc/ir_1150.png` (`make g1150-picture-ir`). The placed units of release 1.3 with its 180
spare clusters in black are in `doc/units_spares.png` (`make spares-picture-units`), and the
1.3.1 change, its spares labelled and its 13 routed nets highlighted in the north-west of the die,
in `doc/metal1_change.png` (`make metal1-picture-change`). The placed units of release 1.4 with
its 182 spare clusters are in `doc/units_recovery.png`, and its tree's cells by level in
`doc/tree_recovery.png` (`make recovery-pictures`).

## Status

Release 1.5 is the present part: the function of release 1.4 with two mends, built anew from
synthesis to GDS at 0.952 ns with the flow settings of 1.4 as the level `evenlode_rvd_order`
(`signoff/evenlode_rvd_order.toml`, built by `make order-gds`), in the place of release 1.4
(outline, pin shapes, pin order, keep-out and feed points are 1.4's; ID stays 0x52564402). A
frame whose sof header was transferred before a commit now keeps the old settings to its end,
with a window of 4 `clk` cycles after the `ring_clk` edge that takes the commit, and the first
status snapshot after a ring reset or power-up is taken afresh within 5 `ring_clk` cycles
(interface specification, sections Commit transfer and Register ring). The RTL change is
`eco/order_rtl.patch` and the test change `eco/order_tb.patch`, on a copy of the 1.3.1 source
under `build/order/src`; the tests fail on the 1.4 RTL (`make negative-order-commit`,
`negative-order-snapshot`, `negative-order-power-up`). Its first recorded run (R34, on the layout R32)
passed every check but goals, whose leakage goal it missed by 0.010 mW with twice 1.4's SLVT
cells; the level now also recovers thresholds on the routed database (layout R35, commit
faddf62, 8,209 cells to slower thresholds, no router violation). Its recorded sign-off run (R36,
`--record`, on R35's layout) ended in SIGNOFF PASS with 28 checks passed and goals 11 of 11: setup +17.4 ps at SS, hold +10.1 ps at
FF, 39.84 mW of standard-cell power and 2.465 mW leakage, with 2,350 hold cells. The run under
the release bars from a clean checkout of commit 236cf31 (R37, `make signoff-1.5
SIGNOFF_FLAGS=--release`) rebuilt the 1.5 DEF to its hash, passed the own checks, the EMPTY
saturation, three-lane and power-up tests, and ended in SIGNOFF PASS with 29 checks passed, record
18 of 18 and none open; its figures equal R36's. Release 1.5 is commit 236cf31 (tag `v1.5`). The
1.5 figures below are R36's. Records are in `runs/r32_release_1_5.rst`.

`make signoff`, `make handoff` and CI build release 1.5 alone. The earlier releases are built and
signed off from their tags (`v1.0` to `v1.4`); their level rules, the functional ECO stage of 1.1
(`flow/eco_functional.tcl`, `eco/eco1.mk`) and the metal-only change of 1.3.1
(`flow/eco_metal.tcl`, `scripts/metal_eco_patch.py`, `scripts/metal_route.py`,
`eco/metal1_layout.mk`) stay in the tree, outside both, and were last run at tag `v1.4` (commit
4ebac4b), by `make signoff-earlier`'s `release-databases` in R31. The RTL patches of 1.1 and
1.3.1 remain part of the 1.5 source.

Release 1.4 is the 1.3.1 patched RTL, unchanged, built anew from synthesis to GDS at 0.952 ns as
the level `evenlode_rvd_recovery` (`signoff/evenlode_rvd_recovery.toml`), in the place of release
1.3.1 (outline, pin shapes, pin order, keep-out and feed points are 1.3.1's; same function and
ID). What differs from 1.3 and 1.3.1: hold repair with delay cells that only it may use,
threshold recovery after each setup repair, scan links re-ordered after the tree, hold margins
set from the per-endpoint change of slack to sign-off, and a tree with BUFx6f leaves and the SRAM
clocks two levels up; so the tree, chain order, clock arrival, power and drop are new
(`doc/integration.rst`, section Release 1.4). It has 1,895 hold cells against 1.3.1's 7,176,
20,109.2 um2 of cells against 20,811.3 and 38.97 mW of standard-cell power on the workload
against 43.44 mW. Its first recorded run (R29) failed only the goals check, on the form of the
power goal; the corrected recorded run on the same layout (R30, `--record`, layout of commit
0d38cab) ended in SIGNOFF PASS with 29 checks passed and goals 11 of 11. The run under the release bars from a clean checkout of commit 4ebac4b (R31) rebuilt all six
release DEFs to their hashes and also ended in SIGNOFF PASS, with 30 checks passed and none open;
its figures equal R30's. Release 1.4 is commit 4ebac4b (tag `v1.4`). The 1.4 figures
below are R30's; records are in `runs/r19_release_1_4.rst`.

Release 1.3 is the tape-out base of the 1.05 GHz part: the function of release 1.1 built anew from
synthesis to GDS at 0.952 ns with 180 clusters of spare cells, as the level `evenlode_rvd_spares`
(`signoff/evenlode_rvd_spares.toml`, built by `make spares-gds` through the rules that build the
speed grade, `flow/level.mk`). It takes the place of release 1.1 on the chip: outline, pin shapes,
pin order, keep-out and feed points are 1.1's; the tree, mean clock arrival, scan chains, power and
drop are new (`doc/integration.rst`, section Release 1.3). What differs from 1.1: the spare cells
(2,520 cells, 301.8 um2, every flop of the function within 15 um of a cluster), all flops of the
function on the 16 chains, and a layout of its own. Release 1.3 is commit ba1e514 (tag `v1.3`).
Its recorded sign-off run (R13, `--record`, on the layout of commit 12253d0, which ba1e514
rebuilds unchanged) ended in SIGNOFF PASS with 29 checks passed, and the run under the release bars
from a clean checkout of ba1e514 (R14) also ended in SIGNOFF PASS, with 30 checks passed and none
open; its figures equal R13's. Its DEF hash is held in `runs/release_defs.sha256`. The 1.3 figures
below are R13's; records are in `runs/r13_r16_release_1_3.rst`.

Release 1.3.1 changes only metal: DROPPED and EMPTY stop at 0xFFFF and ID reads 0x52564402
(interface specification, section Release 1.3.1). The RTL change is `eco/metal1_rtl.patch`, the
test change `eco/metal1_tb.patch` on a copy of the bench, and the layout change the stage
`flow/eco_metal.tcl` on the held 1.3 database, which only rewires: four pins cut, five spares and a
spare tie taking the new logic, 13 nets routed on M2 to M4, and only the M2, M3, M4, V1, V2 and V3
masks changed (`make mask-diff`). Its first recorded sign-off run (R16, on the ECO of commit
8933fc7) failed routing: the new branches' vias met old vias of their own nets on the pins they
joined, and two cuts left bare via landings on M4. The ECO stage of commit 71e56db routes a
joining branch clear of its net's old wiring, tries the net's next pin where violations remain,
and keeps the wire under a stopped cut. Its recorded sign-off run (R17, `--record`, on the layout
of 71e56db) ended in SIGNOFF PASS with 29 checks passed, the frozen table holding the base layers
and M5 to M7 with V4 to V6 to the 1.3 DEF, and 19 nets rerouted. The run under the release bars
from a clean checkout of commit 88df48c (R18) also ended in SIGNOFF PASS, with 30 checks passed
and none open; the ECO stage rebuilt R17's DEF, and every figure equals R17's. Release 1.3.1 is
commit 88df48c (tag `v1.3.1`). The 1.3.1 figures below are R17's; records are in
`runs/r13_r16_release_1_3.rst`.

Release 1.2 is commit 752e9ae (tag `v1.2`), a speed grade of release 1.1: the same function, built anew from synthesis
to GDS for `clk` at 0.869 ns (1.15 GHz) at SS, as its own level `evenlode_rvd_1150`
(`signoff/evenlode_rvd_1150.toml`, built by `make g1150-gds`). It takes the place of release 1.1 on
the chip: outline, pin shapes, pin order, keep-out and supply feed points are 1.1's. The stream and
preview port budgets are 40% and 50% of the new period, and the mean clock arrival, power and drop
are new (`doc/integration.rst`, section Release 1.2). No RTL change was needed: synthesis at the new
period and the flow's repair, which moved cells and 1,181 scan flops to faster thresholds, closed
it with the flow settings of 1.0, and the clock tree was not changed. Its recorded sign-off run (R11, `--record`, on the layout of 92060df, which 752e9ae rebuilds
unchanged) ended in SIGNOFF PASS with 29 checks passed, and the run under the release bars from a
clean checkout of 752e9ae (R12) also ended in SIGNOFF PASS, with 30 checks passed and none open;
its figures equal R11's. The 1.2 figures below are R11's. Records are in `runs/` (`r09_r12_release_1_2.rst`).

Release 1.1 is commit b5169d1 (tag `v1.1`), a functional ECO on the routed database of release
1.0. It brings the commit handshake between the two clocks out of both resets known and idle, also
from an unknown start, where 1.0 could leave the commit request and its echo unknown (interface
specification, section Resets, which also says where 1.0 differs). Each reset alone behaves as in
1.0. The RTL change is the patch `eco/rtl.patch` and the layout change the stage
`flow/eco_functional.tcl`, which adds 20 cells, removes 6, moves none and reroutes 78 nets. Its
recorded sign-off run (R07, `--record`) ended in SIGNOFF PASS with 29 checks passed, and the run
under the release bars from a clean checkout of b5169d1 (R08) also ended in SIGNOFF PASS, with 30
checks passed and none open. Records are in `runs/` (`r07_r08_release_1_1.rst`). The figures below
are R07's, the recorded run, which R08 matched; R08 alone had the twelve bench runs.

Release 1.0 is commit 9d72ba3 (tag `v1.0`), signed off under the release bars in run R06. Its RTL
is unchanged. At tag `v1.4`, `make signoff` rebuilt the 1.0 DEF (R06), the 1.1 DEF (R07), the 1.2
DEF (R11), the 1.3 DEF (R13), the 1.3.1 DEF (R17) and the 1.4 DEF (R28) and compared them with
the hashes in `runs/release_defs.sha256`, which also holds the 1.5 DEF (R35). The 1.1 flow starts
from the 1.0 database, 1.3.1 from the 1.3 database, 1.4 takes its pins from the 1.3.1 database,
and 1.5 from the committed pin file of the 1.4 DEF.

### RTL freeze

The RTL is frozen at commit 3da1c9d. At freeze the synthesized netlist held 102,985 cells (sign-off
counts 102,967 logic and macro cells), the die was 339.336 x 213.840 um (72,563.6 um2) and the core
335.016 x 209.520 um (70,192.6 um2). Release 1.1 changes the RTL only through `eco/rtl.patch`,
which make applies to a copy under `build/eco1/src`, release 1.3.1 only through
`eco/metal1_rtl.patch` on a copy of that copy under `build/metal1/src`, and release 1.5 only
through `eco/order_rtl.patch` on a copy of that under `build/order/src`.

## Targets and results

| Target | Limit | Release 1.5 (R36) | Release 1.4 (R30) | Release 1.3.1 (R17) | Release 1.3 (R13) | Release 1.2 (R11) | Release 1.1 (R07) | Release 1.0 (R06) | Source |
|---|---|---|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 0.952 ns; 0.869 ns for 1.2 | +17.4 ps at 0.952 ns | +18.1 ps at 0.952 ns | +18.0 ps at 0.952 ns (paths through the change +13.9 ps or more with the router's extraction) | +18.0 ps at 0.952 ns | setup slack +21.2 ps at 0.869 ns | +17.6 ps at 0.952 ns | +17.6 ps | sign-off slack |
| Hold at SS, TT and FF | 0 ps | +30.6, +18.3 and +10.1 ps | +29.1, +19.4 and +8.9 ps | +24.3, +13.9 and +7.7 ps | +24.3, +13.9 and +7.7 ps | +20.6, +15.1 and +8.2 ps | +25.9, +13.7 and +7.4 ps | the same as 1.1 | sign-off slack |
| Scan shift at 100 MHz | 10 ns | +3.99 ns | +4.04 ns | +3.98 ns | +3.98 ns | setup slack +3.93 ns at SS | +3.94 ns | +4.04 ns | sign-off slack |
| Stream and preview port budgets | 380 and 475 ps; 40% and 50% of the period for 1.2 | met | met | met | met | met (347.6 and 434.5 ps) | met | met | sign-off sdc, slack |
| Static IR drop per rail | at most 3% (1.2: SRAM figures scaled by 1.15 / 1.05) | 2.53% (VDD), 2.60% (VSS) | 2.55% (VDD), 2.54% (VSS) | 2.61% (VDD), 2.67% (VSS) | 2.61% (VDD), 2.67% (VSS) | 2.80% (VDD), 2.85% (VSS) | 2.59%, 2.62% | the same as 1.1 | sign-off ir |
| Port registers against the mean clock arrival | within 30 ps | 17.7 ps (`clk`, mean 356.8 ps at SS) | 18.3 ps (`clk`, mean 332.0 ps at SS) | 12.5 ps (`clk`, mean 338.9 ps at SS) | 12.5 ps (`clk`, mean 338.9 ps at SS) | 17.2 ps (`clk`, mean 319.5 ps at SS) | 15.7 ps (mean 358.3 ps) | 15.7 ps | sign-off clocks, own check |
| SLVT share of cells | at most 32% | 4.9% | 4.5% | 7.5% | 7.5% | 11.1% | 5.5% | 5.5% | own check |
| M6 and M7 strap track share | at most 30% each | 23.4% and 3.0% | 23.4% and 3.0% | 23.4% and 3.0% | 23.4% and 3.0% | 23.4% and 3.0% | 23.4% and 3.0% | the same | own check |
| Supply feed points on their own straps | all | 79 of 79 on 1.1's points | 79 of 79 on 1.1's points | 79 of 79 | 79 of 79 on 1.1's points | 79 of 79 on 1.1's points | 79 of 79 | 79 of 79 | own check |
| Shapes on M8, M9, V7, V8, V9 and Pad | 0 | 0 on each | 0 on each | 0 on each | 0 on each | 0 on each | 0 on each | 0 on each | own check on the GDS |
| Preview throughput, sustained workload | at least 3.8 pixels per cycle | 3.959 | 3.959 | 3.959 | 3.959 | 3.959 (4.56 Gpixel/s) | 3.959 (4.16 Gpixel/s) | 3.959 | sign-off bench |
| All 18 SRAMs at full size | 21,471 um2 | 21,471.5 um2 | 21,471.5 um2 | the same | 21,471.5 um2 | 21,471.5 um2 | the same | the same | sign-off goals |
| Die area and aspect | at most 74,000 um2, 1.52 to 1.68 | the same (1.4's outline) | the same (1.3.1's outline) | the same (1.3's outline) | 72,563.6 um2, 1.587 (1.1's outline) | 72,563.6 um2, 1.587 (1.1's outline) | the same | the same | sign-off goals, frozen |
| Keep-out, 30 x 30 um at the south-east corner | empty on every layer | empty | empty | empty | empty | empty | empty | empty | own check |
| DRC and LVS | no error beyond a stock block's | pass | pass | pass | pass | pass | pass | pass | sign-off drc, lvs |
| Routing on M1 to M7 | no open, short or violation | pass, 0 violations, 0 opens, 0 shorts | pass, 0 violations, 0 opens, 0 shorts | pass, 0 violations, 0 opens, 0 shorts | pass, 0 router violations | pass, 0 router violations | pass | pass | sign-off routing |
| Testbench | every run passes | the twelve runs of the 1.5 bench with the commit-order and snapshot tests, and their gate-level runs; the three-lane, power-up and EMPTY tests on the RTL | the twelve runs of the 1.3.1 bench and their gate-level runs, with the DROPPED test; the EMPTY test on the RTL | twelve runs of the patched bench and its gate-level runs, with the DROPPED test; the EMPTY test on the RTL | twelve runs and the gate-level runs | twelve runs and the gate-level runs | eleven; twelve in R08 | eleven | sign-off bench, gatesim |
| Four-state reset, routed netlist | no unknown control output | pass at pin skews -40, -10, 0, +10 ns | pass at pin skews -40, -10, 0, +10 ns | pass at pin skews -40, -10, 0, +10 ns | pass at the same skews | pass at pin skews -40, -10, 0, +10 ns | pass at the same skews | fails (listed) | own check |
| Coverage | per the limits | 99.6% of lines, 99.4% of branches | 99.6% of lines, 99.2% of branches | 99.6% of lines, 99.2% of branches | 99.6% of lines, 99.2% of branches | 99.6% of lines, 99.2% of branches | 99.6%, 99.0% | the same as 1.1 | sign-off coverage |
| Mutants | per the limits | 96.7% of all, 95% of control | 96.7% of all, 95% of control | 96.7% of all, 95% of control | 96.7% of all, 95% of control | 96.7% of all, 95% of control | 93.3%, 95%; 96.7% and 95% in R08 | 96.7%, 95% | sign-off mutants |
| Power on the workload | reported | 139.7 mW (leakage 2.465 mW; 39.84 mW in the standard cells) | 138.8 mW (leakage 2.47 mW; 38.97 mW in the standard cells) | 143.3 mW (leakage 2.50 mW) | 143.3 mW (leakage 2.50 mW) | 153.9 mW | 141.8 mW | 141.8 mW | sign-off power |
| Cells | about 78,000 planned, corrected to about 103,000 | 115,581 placed (2,520 spare), 102,425 synthesized, 20,184.6 um2 | 115,416 placed (2,548 spare), 103,035 synthesized, 20,109.2 um2 | the same cells as 1.3: 121,838 placed, 20,811.3 um2 | 121,838 placed (2,520 spare), 102,953 synthesized | 118,166 placed, 103,748 synthesized | 118,004, 102,953 | 117,990, 102,967 | sign-off size, placement |
| Hold cells in the final DEF | at most 3,588 for 1.4 and 1.5 | 2,350 (142.5 um2) | 1,895 (115.6 um2) | 7,176 (582.3 um2) | 7,176 | - | - | - | own census |
| Spare cells | clusters of the plan, every flop within 15 um | 180 clusters, 2,520 cells, 301.8 um2; reach at most 13.02 um, gap 18.7 um | 182 clusters, 2,548 cells, 305.2 um2; reach at most 13.57 um, gap 18.9 um | 5 spares and 1 tie used, in 4 clusters | 180 clusters, 2,520 cells, 301.8 um2; reach at most 13.24 um, gap 18.7 um | none | none | none | own check |
| Masks changed against release 1.3 | M1 to M4 and V1 to V3 only | all (a new base) | all (a new base) | M2, M3, M4, V1, V2, V3 | - | - | - | - | own check on the GDS, sign-off frozen |

The ECO's own targets, as goals of its sign-off configuration, all held in R07: at most 60 cells
added (20), at most 10 removed (6), at most 2,000 nets rerouted (78), setup at SS and hold at FF no
more than 5 ps worse than R06 (unchanged), and the IR drop at most R06's (2.62%). Its `[frozen]`
table held ports, pins, pin order, outline, placement and clock tree to the 1.0 routed DEF, except
for the six removed gates and the five added flops. The goals of release 1.3.1's configuration
held in R17: at most 100 nets rerouted (19), setup at SS and hold at FF no more than 5 ps worse
than R13 (unchanged), and the IR drop at most R13's (2.666%); its `[frozen]` table held the base
layers, M5 to M7 and V4 to V6, ports, pins, pin order, outline and clock tree to the 1.3 DEF.
The goals of releases 1.4 and 1.5 are the same: standard-cell power at most 41.70 mW, leakage at
most 2.498 mW, cell area at most 20,603 um2, setup at least +15 ps at SS, hold at least +7 ps at
FF and drop at most 2.6662%; all held in R30, R31 and R36 (leakage 2.465 mW, standard-cell power 39.84 mW, area 20,184.6 um2, setup +17.4 ps, hold +10.1 ps, drop 2.604%).

## Closed and open

Closed: the specification, the reference model and test cases; the frozen 1.0 RTL and the 1.1
patch; the self-checking testbench of eleven runs, with the two reset runs of 1.1 in
`eco/tb.patch`; coverage and mutants; the seven-layer technology set-up, which removes M8, M9, V7,
V8 and also V9 and Pad; constraints for both modes; the flow from synthesis to GDS and the
functional ECO stage on the routed database; every own check in `make signoff` and
`make eco1-own-checks`, each seen to fail on a bad input (`make check-negatives`); the hand-off views
of both releases (`make handoff`), read in a plain timing session; a fresh review of the 1.1 change,
whose rows are in `doc/design_review.rst`; sign-off of 1.0 (R06) and of 1.1 (R07, R08). For
release 1.2: the grade's level with its generated constraints, its build from synthesis to GDS on
the 1.1 outline, pins and feed points, all flops but the four reset-synchronizer stages on the 16
balanced chains, its own checks (`make g1150-own-checks`, with the feed-point check of review row
S2), its hand-off views, the review rows S1 to S7, and its sign-off (R11, R12). For release 1.3:
the level rules shared with the speed grade, the spare-cell stage and grid, the spare check
(`make check-spares`, review rows M2 and M8) and the spare-cell map among the hand-off views, all
flops of the function on the chains with the spare flops as a class of their own, the own checks
(`make spares-own-checks`), the review rows M1 to M8, and its sign-off (R13, R14). For release
1.3.1: the specification, the RTL and test patches with the DROPPED and EMPTY saturation tests, the
patch derivation onto spares, the metal-only ECO stage, the mask list (`make mask-diff`), its
own checks (`make metal1-own-checks`), and its sign-off (R17, R18). For release 1.4: the level
rules with the source copy as a level variable, the held 1.3.1 DEF (its hash in
`runs/release_defs.sha256`, checked by `make signoff` and before the 1.4 placement), the
hold-cell census with tree power by level and leakage by threshold (`make census`, fails above
3,588 on the 1.4 final DEF and, in `make negative-census`, on the 1.3 DEF), the per-endpoint change
of slack from each stage's view to sign-off's (`make metal1-drift`), the five flow changes with the
census before and after each, the own checks (`make recovery-own-checks`), the hand-off views and
pictures, review rows P1 to P8, and its sign-off (R30, R31). For release 1.5: the
specification of the commit order and the first snapshot, the RTL and test patches with their
negative runs, the level built from its own source with the 1.4 pins from a committed file (the
pin check `make check-pins`, `make negative-pins`), the own checks (`make order-own-checks`), the
hand-off views and pictures, review rows C1 to C5, CI with release 1.5 alone (930 s for `.ci/run`
in a clean clone of commit 9bde47c with an empty HOME, which rebuilt the R35 DEF), its recorded sign-off (R36) and its sign-off under the release bars from a clean
checkout (R37, tag `v1.5`). After the tag, tests only: the three-lane test also in the
simulator's Verilator form (`make order-lanes3-verilated`), and the power-up runs with the
design's assertions on once both domains are in reset; the RTL and the layout are unchanged.

Open, and listed:

- ID stays 0x52564402 in 1.5, so firmware cannot tell 1.5 from 1.3.1 or 1.4 by ID.
- The ports cannot show that every lane and slot was full, or that empty tiles were still being
  inserted, when a commit point of the 1.5 test was taken (review row C3); the three-lane top runs
  in the simulator and in its Verilator form (`make order-lanes3-verilated`), but Verilator itself
  refuses the second top's cross-hierarchy `defparam`, so it has not run there (C4).
- The frozen check of sign-off needs a start database with cells (tried again with the pin file
  as its start on R35's layout: "start.v holds no cell"), so 1.5's pins are held by the own pin
  check against the committed pin file instead (C5).
- The flow's tree-stage and global-route figures of tree power are the tool's estimate with
  default activity, 1.4 to 1.7 times the workload's; only sign-off's power check prices the tree
  on the workload (R19 and R30).
- Clock gates placed at their registers before the tree were measured and not used; the tree
  still clocks 96.2% of the register pins through 2,551 gates placed by placement.
- `duplicates` finds the chain report of the scan ordering step like the stitch's, the drift
  table's clock-layer lines like the routing stage's, and small pairs of the same shape (the
  variables and picture rules of the 1.3, 1.4 and 1.5 levels, the tree stage's reports, the
  source-copy rules of 1.3.1 and 1.5); all left.
- The clock skew over all registers is 44.1 ps in 1.4 (31.4 ps in 1.3), above the tree builder's
  aim of 30 ps; the port-register window that the limits bound is 18.3 ps.
- The EMPTY saturation test runs on the RTL only (review row M1); gate simulation, coverage and
  mutants never reach EMPTY's saturated state, which rests on equivalence.
- Two cuts of 1.3.1 leave the upper part of the cut branch (from M5 up, with the M4 wire under its
  via) on the old net as a stub, so that no M5 to M7 shape changes; they add a little wire to those
  nets.
- The ECO stage judges a joined pin only by the router's violations in the scratch database; a
  branch that routes clean there is not checked against the whole layout until sign-off's routing
  check (26 minutes for routing and frozen alone).

- The four-state reset simulation of the 1.0 routed netlist still fails (`tests/misses`); 1.1 fixes
  it. In 1.1 the handshake becomes known only after the ring side's own transfer when the ring reset
  pin falls 13 to 30 ns after the core pin (66 `clk` cycles of unknown outputs at +30 ns).
- Mutants 16 (the lane clock gate's linger count, 15 in 1.0) and 102 (a reset of the demosaic's
  write delay) survive. A unit-level proof (`make formal-mutants`) shows 102 differs only in the
  edge-row write fields while no write is made, and a proof of the lane clock-gate rule catches the
  other; neither takes them off the survivor list. Mutant 9 of the 1.1 RTL survived R07, before the
  reset runs were added, and R08's runs killed it.
- Dropping only the core's echo in both resets is not seen at the ports in two-valued runs, and the
  test of review row E4 cannot show from the ports that it reached its window.
- The five new flops of 1.1 are not on the scan chains of 1.1; they are on those of 1.2.
- The hand-off SPEF comes from the router's extraction, which reads 7.6% more wire capacitance than
  sign-off's, so the hand-off timing session gives +10.6 ps of setup where sign-off gives +17.6 ps
  (explained in the record of R07 and R08); for 1.2 the session gives +16.8 ps against R11's
  +21.2 ps. In shift mode, a plain timer with the kit's clock-gate
  model leaves the gated registers untimed.
- Not checked: the SRAMs have typical timing views only; the fast corner is extracted with the same
  RC tables as the slow one; the DRC deck runs on a sample of windows; no chip-level route has been
  made to the abstract's pins; there is no timing model of the shift mode; no whole sign-off run of
  1.0 was made after R06, nor of 1.1 after R08, though both DEFs rebuild unchanged; no chip-level
  run has timed the 1.2 views in the place of 1.1's. `doc/integration.rst` lists these in full.

## Use

The project needs the ASAP7 kit and the flow scripts in `$FLOW_HOME`, the tools named in
`tools/README.rst`, and the sign-off command `signoff`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks; the testbench, coverage and mutants of release 1.5 in sign-off; its three-lane test in the simulator and in its Verilator form, and its power-up test; release 1.5 through detailed routing with its early sign-off, slack gate, census, spare, pin, scan, feed-point and equivalence checks; and the mutant proofs |
| `make bench` | The testbench in the simulator |
| `make order-gds`, `make order-own-checks`, `make order-signoff-run`, `make order-pictures` | Release 1.5: the level in `build/order`, its GDS, own checks, whole sign-off and pictures |
| `make order-bench`, `make order-lanes3`, `make order-lanes3-verilated`, `make order-power-up`, `make order-empty-saturation` | The twelve runs of the 1.5 bench, the commit-order test at three lanes (in the simulator, and in its Verilator form with the same commit points), the status test from 64 random power-up states, and the EMPTY saturation test on the 1.5 RTL |
| `make synth`, `make place`, `make final`, `make gds` | The flow of the 1.0 level, stage by stage; each stage reruns only when its inputs change (`make order-synth`, `order-place`, `order-final` for 1.5) |
| `make own-checks` | The project's own checks on the final 1.0 layout |
| `make check-negatives` | Each own check on a bad input, where it must fail (about 20 minutes) |
| `make signoff` | Release 1.5 from a clean checkout to GDS, its DEF held to the hash of R35, its own checks, the EMPTY saturation, three-lane (both forms) and power-up tests, and its whole sign-off run (`make signoff-1.5`; `SIGNOFF_FLAGS=--record` writes the record, `--release` applies the release bars, which compare with it). `make signoff-earlier` holds the rules of the earlier releases, last run at tag `v1.4` |
| `make eco1-layout`, `make eco1-gds` | Release 1.1: the patched copy, its synthesis and the ECO stage on the routed 1.0 database |
| `make eco1-bench`, `make eco1-own-checks`, `make eco1-signoff` | The testbench, the own checks and the whole sign-off of release 1.1 |
| `make g1150-final`, `make g1150-gds`, `make g1150-own-checks` | Release 1.2: the grade's layout in `build/1150`, its GDS and its own checks |
| `make spares-final`, `make spares-gds`, `make spares-own-checks`, `make spares-signoff-run` | Release 1.3: the base with spare cells in `build/spares`, its GDS, own checks and whole sign-off |
| `make metal1-layout`, `make metal1-gds`, `make metal1-own-checks`, `make metal1-signoff-run` | Release 1.3.1: the patch onto spares and the metal-only ECO stage on the held 1.3 database, its GDS, own checks and whole sign-off |
| `make metal1-bench`, `make metal1-empty-saturation`, `make metal1-changed-paths`, `make mask-diff`, `make metal1-picture-change` | The patched bench, the EMPTY saturation test (about 11 minutes), the slack of the paths through the cut pins on 1.3 and 1.3.1, the masks that differ, the picture of the change |
| `make slack-groups`, `make g1150-picture-ir` | Worst slack by group of the grade's budget on a routed database; the drop map of a sign-off run |
| `make recovery-gds`, `make recovery-own-checks`, `make recovery-signoff-run`, `make recovery-pictures` | Release 1.4: the base built anew with the 1.3.1 function in `build/recovery`, its own checks, whole sign-off and pictures |
| `make census`, `make metal1-census`, `make recovery-census-stage CENSUS_AT=4_cts`, `make metal1-drift` | The hold-cell census of a layout stage (of 1.3.1's held database, of a 1.4 stage); the change of slack per endpoint from each stage's view to sign-off's |
| `make formal-mutants` | The unit-level proofs about the surviving mutants |
| `make handoff` | The hand-off views of release 1.5 (`make handoff-earlier` those of the earlier releases) |
| `make picture-units picture-final` | The pictures of the placed units and the routed layout |

Documents: `doc/plan.rst` (the plan and the design as built), `doc/interface.rst` (the interface
specification), `doc/design_review.rst` (review findings and their tests), `doc/integration.rst`
(integration reference, with what each release changes for chip integration), `tb/README.rst` (the
testbench), `runs/runs.rst` (the runs).
