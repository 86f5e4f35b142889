# Evenlode-RVD

Evenlode-RVD is the raw-video decoder and preview demosaic of a cinema monitor processor. It takes
DCT-coded Bayer tiles of 64 x 16 photosites from a 64-bit AXI4-Stream, decodes them in five lanes and
sends a full-resolution RGB preview, four 30-bit pixels per beat, on a 128-bit AXI4-Stream. Its
registers sit on the chip's register ring, on a clock of their own. The block is one flat level,
`evenlode_rvd`, in ASAP7 with the metal stack cut to M1 to M7, at 1.05 GHz.

![Placed units](doc/units.png)

The placed layout (339 x 214 um) with standard cells coloured by unit. The 18 SRAMs are outlined and
named by role: the edge-row SRAMs and reorder banks along the north edge, and each lane's coded-tile
SRAM and coefficient file at the south edge. The hatched square is the 30 x 30 um keep-out. The routed
layout is in `doc/layout_routed.png`. Both pictures are made by `make picture-units picture-final`.
The 20 cells that release 1.1 adds are highlighted in `doc/eco1_cells.png` (`make eco1-picture`).

## Status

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
and layout scripts are unchanged, so `make final` still rebuilds its database, with the same DEF
as R06's. The 1.1 flow starts from that database.

### RTL freeze

The RTL is frozen at commit 3da1c9d. At freeze the synthesized netlist held 102,985 cells (sign-off
counts 102,967 logic and macro cells), the die was 339.336 x 213.840 um (72,563.6 um2) and the core
335.016 x 209.520 um (70,192.6 um2). Release 1.1 changes the RTL only through `eco/rtl.patch`,
which make applies to a copy under `build/eco1/src`.

## Targets and results

| Target | Limit | Release 1.1 (R07) | Release 1.0 (R06) | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 0.952 ns | setup slack +17.6 ps | +17.6 ps | sign-off slack |
| Hold at SS, TT and FF | 0 ps | +25.9, +13.7 and +7.4 ps | the same | sign-off slack |
| Scan shift at 100 MHz | 10 ns | setup slack +3.94 ns at SS | +4.04 ns | sign-off slack |
| Static IR drop per rail | at most 3% | 2.59% (VDD), 2.62% (VSS) | the same | sign-off ir |
| Port registers against the mean clock arrival | within 30 ps | 15.7 ps (`clk`) | 15.7 ps | sign-off clocks, own check |
| M6 and M7 strap track share | at most 30% each | 23.4% and 3.0% | the same | own check |
| Shapes on M8, M9, V7, V8, V9 and Pad | 0 | 0 on each | 0 on each | own check on the GDS |
| Preview throughput, sustained workload | at least 3.8 pixels per cycle | 3.959 | 3.959 | sign-off bench |
| All 18 SRAMs at full size | 21,471 um2 | 21,471.5 um2 | the same | sign-off goals |
| Die area and aspect | at most 74,000 um2, 1.52 to 1.68 | 72,563.6 um2, 1.587 | the same | sign-off goals |
| Keep-out, 30 x 30 um at the south-east corner | empty on every layer | empty | empty | own check |
| DRC and LVS | no error beyond a stock block's | pass | pass | sign-off drc, lvs |
| Routing on M1 to M7 | no open, short or violation | pass, 0 router violations | the same | sign-off routing |
| Testbench | every run passes | eleven runs and the gate-level runs; twelve in R08 | eleven | sign-off bench, gatesim |
| Four-state reset, routed netlist | no unknown control output | pass at pin skews -40, -10, 0, +10 ns | fails (listed) | own check |
| Coverage | per the limits | 99.6% of lines, 99.0% of branches | the same | sign-off coverage |
| Mutants | per the limits | 93.3% of all, 95% of control; 96.7% and 95% in R08 | 96.7%, 95% | sign-off mutants |
| Power on the workload | reported | 141.8 mW | 141.8 mW | sign-off power |
| Cells | about 78,000 planned, corrected to about 103,000 | 118,004 placed, 102,953 synthesized | 117,990, 102,967 | sign-off size, placement |

The ECO's own targets, as goals of its sign-off configuration, all held in R07: at most 60 cells
added (20), at most 10 removed (6), at most 2,000 nets rerouted (78), setup at SS and hold at FF no
more than 5 ps worse than R06 (unchanged), and the IR drop at most R06's (2.62%). Its `[frozen]`
table held ports, pins, pin order, outline, placement and clock tree to the 1.0 routed DEF, except
for the six removed gates and the five added flops.

## Closed and open

Closed: the specification, the reference model and test cases; the frozen 1.0 RTL and the 1.1
patch; the self-checking testbench of eleven runs, with the two reset runs of 1.1 in
`eco/tb.patch`; coverage and mutants; the seven-layer technology set-up, which removes M8, M9, V7,
V8 and also V9 and Pad; constraints for both modes; the flow from synthesis to GDS and the
functional ECO stage on the routed database; every own check in `make signoff` and
`make eco1-own-checks`, each seen to fail on a bad input (`make check-negatives`); the hand-off views
of both releases (`make handoff`), read in a plain timing session; a fresh review of the 1.1 change,
whose rows are in `doc/design_review.rst`; sign-off of 1.0 (R06) and of 1.1 (R07, R08).

Open, and listed:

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
- The five new flops of 1.1 are not on the scan chains.
- The hand-off SPEF comes from the router's extraction, which reads 7.6% more wire capacitance than
  sign-off's, so the hand-off timing session gives +10.6 ps of setup where sign-off gives +17.6 ps
  (explained in the record of R07 and R08). In shift mode, a plain timer with the kit's clock-gate
  model leaves the gated registers untimed.
- Not checked: the SRAMs have typical timing views only; the fast corner is extracted with the same
  RC tables as the slow one; the DRC deck runs on a sample of windows; no chip-level route has been
  made to the abstract's pins; there is no timing model of the shift mode; no whole sign-off run of
  1.0 was made after R06. `doc/integration.rst` lists these in full.

## Use

The project needs the ASAP7 kit and the flow scripts in `$FLOW_HOME`, the tools named in
`tools/README.rst`, and the sign-off command `signoff`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, the testbench, coverage and mutants of both releases, the flow through detailed routing, the early sign-off on the placed design, the slack gate, equivalence, the 1.1 ECO with its equivalence and four-state reset, and the mutant proofs |
| `make bench` | The testbench in the simulator |
| `make synth`, `make place`, `make final`, `make gds` | The flow, stage by stage; each stage reruns only when its inputs change |
| `make own-checks` | The project's own checks on the final layout |
| `make check-negatives` | Each own check on a bad input, where it must fail (about 20 minutes) |
| `make signoff` | Both releases from a clean checkout to GDS, their own checks and their whole sign-off runs, one after the other (`SIGNOFF_PARALLEL=2` side by side, with about 72 GB; `SIGNOFF_FLAGS=--record` to write the record, or `--release` for the release bars, which compare with it) |
| `make eco1-layout`, `make eco1-gds` | Release 1.1: the patched copy, its synthesis and the ECO stage on the routed 1.0 database |
| `make eco1-bench`, `make eco1-own-checks`, `make eco1-signoff` | The testbench, the own checks and the whole sign-off of release 1.1 |
| `make formal-mutants` | The unit-level proofs about the surviving mutants |
| `make handoff` | The hand-off views of both releases |
| `make picture-units picture-final` | The pictures of the placed units and the routed layout |

Documents: `doc/plan.rst` (the plan and the design as built), `doc/interface.rst` (the interface
specification), `doc/design_review.rst` (review findings and their tests), `doc/integration.rst`
(integration reference, with what 1.1 changes for chip integration), `tb/README.rst` (the
testbench), `runs/runs.rst` (the runs).
