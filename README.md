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

## Status

Release 1.0 is commit 9d72ba3 (tag `v1.0`). From a clean checkout of it, `make signoff` built the
layout and passed the own checks, and the whole sign-off run under the release bars (run R06) ended
in SIGNOFF PASS, with 29 checks passed and none open. The figures below come from R06 unless a row
says otherwise (records in `runs/`; the recorded figures in `runs/signoff.csv` are R05's, which R06
matched). The commits after 9d72ba3 change only documents, the record of R06 and the pictures.

### RTL freeze

The RTL is frozen at commit 3da1c9d. At freeze the synthesized netlist held 102,985 cells (sign-off
counts 102,967 logic and macro cells), the die was 339.336 x 213.840 um (72,563.6 um2) and the core
335.016 x 209.520 um (70,192.6 um2). Every later RTL change names its reason (a report, a review
row or a failing test) in its commit message and in its run record. There has been none since.

## Targets and results

| Target | Limit | Result (R06) | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 0.952 ns | setup slack +17.6 ps | sign-off slack |
| Hold at SS, TT and FF | 0 ps | +25.9, +13.7 and +7.4 ps | sign-off slack |
| Scan shift at 100 MHz | 10 ns | setup slack +4.04 ns at SS | sign-off slack |
| Static IR drop per rail | at most 3% | 2.59% (VDD), 2.62% (VSS) | sign-off ir |
| Port registers against the mean clock arrival | within 30 ps | 15.7 ps (`clk`), 5.9 ps (`ring_clk`) | own check |
| M6 and M7 strap track share | at most 30% each | 23.4% and 3.0% | own check |
| Shapes on M8, M9, V7, V8, V9 and Pad | 0 | 0 on each | own check on the GDS |
| SLVT share of cells | at most 32% | 5.5% of 117,990 placed cells | own check |
| Preview throughput, sustained workload | at least 3.8 pixels per cycle | 3.959 | sign-off bench |
| All 18 SRAMs at full size | 21,471 um2 | 21,471.5 um2 | sign-off goals |
| Die area | at most 74,000 um2 | 72,563.6 um2 | sign-off goals |
| Die aspect | 1.52 to 1.68 | 1.587 (339.3 x 213.8 um) | sign-off goals |
| Starting utilization without the keep-out | 58% | 58.46% | own check |
| Keep-out, 30 x 30 um at the south-east corner | empty on every layer | empty | own check |
| DRC and LVS | no error beyond a stock block's | pass | sign-off drc, lvs |
| Routing on M1 to M7 | no open, short or violation | pass, 0 router violations | sign-off routing |
| Testbench | every run passes | eleven runs pass, and the gate-level runs | sign-off bench, gatesim |
| Coverage | per the limits | 99.6% of lines, 99.0% of branches | sign-off coverage |
| Mutants | per the limits | 96.7% of all, 95% of control | sign-off mutants |
| Power on the workload | reported | 141.8 mW, 99.9 mW of it in the SRAMs | sign-off power |
| Cells | about 78,000 planned, corrected to about 103,000 | 102,967 | sign-off size |

The hold margin at FF sits on scan-shift links and stream input paths; the record of R04 lists them
and why the margin holds.

### Deliverable figures

Measured on R06's final database and GDS by the own checks of `make signoff`:

| Figure | Limit | Result |
|---|---|---|
| Shapes on M8, M9, V7, V8, V9 and Pad in the GDS | 0 | 0, 0, 0, 0, 0 and 0 |
| M6 strap track share | at most 30% | 23.4% (78 straps) |
| M7 strap track share | at most 30% | 3.0% (16 straps) |

## Closed and open

Closed: the specification, the reference model and test cases; the frozen RTL; the self-checking
testbench of eleven runs with coverage and mutants; the seven-layer technology set-up, which removes
M8, M9, V7, V8 and also V9 and Pad; constraints for both modes; the flow from synthesis through
floorplan, scan stitching, clock trees, routing, the ECO stage and the GDS merge; every own check in
`make signoff`, each seen to fail on a bad input (`make check-negatives`); the hand-off views
(`make handoff`), read once in a plain timing session; sign-off under the release bars (R06).

Open, and listed:

- The four-state reset simulation passes on the RTL but not on the routed netlist, where the commit
  request and its echo, which have no reset by design, keep each other unknown from an unknown start.
  It is listed in `tests/misses`; two-valued gate-level runs from random start states pass.
- Two mutants survive that `tb/README.rst` argues are equivalent, without proof: the lane clock
  gate's linger count and a reset of the demosaic's write delay.
- Not checked: the SRAMs have typical timing views only; the fast corner is extracted with the same
  RC tables as the slow one; the DRC deck runs on a sample of windows; no chip-level route has been
  made to the abstract's pins; there is no timing model of the shift mode. `doc/integration.rst`
  lists these in full.

## Use

The project needs the ASAP7 kit and the flow scripts in `$FLOW_HOME`, the tools named in
`tools/README.rst`, and the sign-off command `signoff`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, the testbench, coverage and mutants, the flow through detailed routing, the early sign-off on the placed design, the slack gate and equivalence |
| `make bench` | The testbench in the simulator |
| `make synth`, `make place`, `make final`, `make gds` | The flow, stage by stage; each stage reruns only when its inputs change |
| `make own-checks` | The project's own checks on the final layout |
| `make check-negatives` | Each own check on a bad input, where it must fail (about 20 minutes) |
| `make signoff` | Everything from a clean checkout to GDS, the own checks and the whole sign-off run (`SIGNOFF_FLAGS=--record` to write the record, or `--release` for the release bars, which compare with it) |
| `make handoff` | The hand-off views from the final layout |
| `make picture-units picture-final` | The pictures of the placed units and the routed layout |

Documents: `doc/plan.rst` (the plan and the design as built), `doc/interface.rst` (the interface
specification), `doc/design_review.rst` (review findings and their tests), `doc/integration.rst`
(integration reference), `tb/README.rst` (the testbench), `runs/runs.rst` (the runs).
