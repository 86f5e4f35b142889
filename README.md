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

## Targets and results

Figures come from commit 272c8eb and run R03 (records in `runs/`), unless the row says otherwise.
Timing from the flow is its own extraction; sign-off's figures are in the run record.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 0.952 ns | setup slack +12.4 ps | R03 sign-off |
| Hold at SS and FF | 0 ps | +23.8 ps (SS), +6.3 ps (FF) | R03 sign-off |
| Static IR drop per rail | at most 3% | 2.59% | R03 sign-off |
| M6 and M7 strap share | at most 30% each | 23.4% and 3.0% | own check |
| Shapes on M8, M9, V7, V8 | 0 | 0 | own check |
| Preview throughput, sustained workload | at least 3.8 pixels per cycle | 3.959 (mean payload 144.2 words) | bench `test=workload` |
| All 18 SRAMs at full size | 21,471 um2 | 21,471.5 um2 | R03 floorplan |
| Die aspect | 1.52 to 1.68 | 1.587 (339.3 x 213.8 um) | R03 floorplan |
| Starting utilization without the keep-out | 58% | 58.46% | R03 floorplan |
| SLVT share of cells | at most 32% | 11.0% | synthesis |
| Router DRC | 0 | 0 | R03 flow |
| Testbench, ten runs | all pass | all pass | sign-off bench |
| Mutants | 85% of 30, 70% of 20 in control | pass | sign-off mutants |
| Cells | about 78,000 planned | 102,985 after synthesis | synthesis |

## Status

Closed: the specification, the reference model and the test cases; the full RTL; the self-checking
testbench (ten runs, under 5 s together) with mutants; the seven-layer technology set-up; constraints
for both modes; the flow from synthesis through floorplan, scan stitching, clock trees, routing, the
ECO stage and the GDS merge; the floorplan, SLVT, slack, layer, strap, keep-out and clock checks.

Open, each listed in `signoff/pending` with its figure:

- sign-off routing: the seven-layer LEF keeps V9 and Pad above M7 and the router's checker stops on
  V9; with V9 removed the same layout passed (run R03);
- a recorded sign-off run (`runs/signoff.csv`), and a whole run with the fixes of R03 (crossings,
  port buffers, scan port budgets), whose early run passed;
- six surviving mutants above the passing bar, listed in the sign-off report, still want better tests;
- the LEF abstract and Liberty views for hand-off.

The design is not signed off.

## Use

The project needs the ASAP7 kit and the flow scripts in `$FLOW_HOME`, the tools named in
`tools/README.rst`, and the sign-off command `signoff`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, the testbench and mutants, the flow through detailed routing, the early sign-off on the placed design, the slack gate and equivalence |
| `make bench` | The testbench in the simulator |
| `make synth`, `make place`, `make final`, `make gds` | The flow, stage by stage; each stage reruns only when its inputs change |
| `make signoff` | Everything from a clean checkout to GDS, the own checks and the whole sign-off run |

Documents: `doc/plan.rst` (the plan), `doc/interface.rst` (the interface specification),
`doc/design_review.rst` (review findings and their tests), `doc/integration.rst` (integration notes).
