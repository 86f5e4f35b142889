Design review
=============

The table holds the faults found in the plan, each with the case that fails, the fix or the reason
for none, and the test or run that covers it. Rows R1 to R15 came first. Rows S1 to S4 are faults that
a second pass over the fixed plan found. The result column gives the latest outcome and the run that
gave it. Runs are named as in ``runs/runs.rst``, and testbench runs by their test name (``test=NAME``).

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 22 22 27

   * - Row
     - Failing case
     - Fix
     - Test or run
     - Result
   * - R1
     - A commit written during a frame under sustained traffic never finds the block empty at the next
       start of frame, or loads five tiles into the next frame with the old geometry.
     - While a commit is pending, the dispatcher holds the start-of-frame header until every tile has
       left, loads the active set, then takes the header.
     - Testbench run ``test=commit``
     - Passed. ``test=commit`` passed in the bench and gate-level checks of R04, and again on the RTL of
       e46efa9 with 8,448 output beats checked against the model and 2 commits that waited for the end
       of a frame.
   * - R2
     - A 128-bit bit buffer cannot feed one symbol per cycle through the two-cycle SRAM read.
     - A bit buffer of four words (S1) with the refill decision registered outside the loop.
     - Runs ``test=long_symbols`` and ``test=workload``; bit-buffer assertion in the VLD
     - Passed. ``test=long_symbols`` and ``test=workload`` passed in R04 and on the RTL of e46efa9,
       with the bit-buffer assertion held.
   * - R3
     - With bank = plane XOR slot all five lanes land on one reorder bank, and a photosite row's two
       planes share one pair bus.
     - Bank = (plane + 2 x slot) mod 4; pairs B0 with B2 and B1 with B3.
     - ``FIGURE preview_pixels_per_cycle`` of ``test=workload``; packer overflow assertion
     - Passed. 3.959 pixels per cycle in R04 (goal at least 3.8) and on the RTL of e46efa9. The packer
       overflow assertion held in all ten bench runs.
   * - R4
     - A reset of one domain alone loads a mixed or stale active set.
     - Four-phase handshake with echo; the shadow set changes only while request and echo are low;
       the core reloads itself after every core reset.
     - Runs ``test=reset_sweep`` (ring reset in each ring cycle of a transfer) and ``test=core_reset``
     - Passed. ``test=reset_sweep`` (ring reset 0 to 10 and 40 ring cycles into a commit, core reset
       0, 2 and 4 ring cycles into it) and ``test=core_reset`` passed on the RTL of e46efa9 and in the
       gate-level runs of R04 from three random start states and from all ones.
   * - R5
     - After a core reset alone the preview frames never realign.
     - Hunting after every reset and on a packet at frame position 0 without start of frame; a
       mid-frame start of frame ends the frame with empty tiles.
     - Runs ``test=core_reset`` and ``test=errors``
     - Passed. ``test=core_reset`` and ``test=errors`` passed in R04 and on the RTL of e46efa9.
   * - R6
     - A port completes a transfer in the cycle a reset is asserted.
     - The synchronizer outputs gate ``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid``.
     - Testbench assertions in every run; ``test=ring_reset`` with ``ring_clk`` stopped
     - Passed. The three port assertions held in every bench run of R04 and on the RTL of e46efa9,
       and ``test=ring_reset`` passed, including its checks with ``ring_clk`` stopped.
   * - R7
     - Flops behind a closed clock gate miss the synchronous reset.
     - The delayed reset is in every hand-placed gate's enable.
     - Four-state reset simulation (``make reset-x-sim``) on the RTL and on the routed netlist,
       and gate-level runs from random starts
     - Open until the netlist run passes. The four-state run on the RTL of e46efa9 passed (no
       control output unknown in 2,000 ``clk`` and 200 ``ring_clk`` cycles), and it fails as it
       should on a copy with the reset of ``m_tlast`` and ``m_tuser`` removed (2,000 of 2,000 cycles
       unknown). The gate-level runs of R04 from random start states passed. On the routed netlist of
       R04 the four-state run fails with ``s_axis_tready`` unknown in 1,993 of 2,000 cycles. The commit
       request and its echo have no reset and keep each other unknown. The RTL run passes only because
       the simulator takes the ``else`` branch of an unknown ``if``, which clears the request.
   * - R8
     - The edge-row buses cannot stay in the macro channels over M6.
     - Edge-row words cross as two 128-bit beats on one read and one write path along the south side of
       the macro row.
     - Global route of the first placement, congestion map in the run records
     - Passed. R02 global route: both edge-row channel mouths 0 tracks over the margin. R04: global
       route overflow 0, router 0 violations, sign-off routing opens and shorts 0.
   * - R9
     - Load and decode share one SRAM port, so the lane period is L + S.
     - None to the structure; the throughput formula is stated and the workload states its payload.
     - ``FIGURE preview_pixels_per_cycle`` with the mean payload length
     - Passed. 3.959 pixels per cycle at a mean payload of 144.2 words (139 to 154) in R04 and on the
       RTL of e46efa9.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 22 22 27

   * - Row
     - Failing case
     - Fix
     - Test or run
     - Result
   * - R10
     - The east edge beside logic spans only about 30 to 104 um.
     - Preview pins placed there at about 0.56 um.
     - Floorplan check (pin sides and east span)
     - Passed. Floorplan check on the floorplan and placement of R04: 338 pins on their edges,
       preview pins from 31.02 to 123.52 um above the core's south edge.
   * - R11
     - Each register file has two clock pins, so the tree has 23 SRAM clock pins.
     - Counted in the clock plan.
     - ``scripts/report_sram_clocks.tcl`` on the final layout
     - Passed. ``scripts/report_sram_clocks.tcl`` on the final layout of R04: 23 SRAM clock pins,
       all 23 on nets of the register tree, arriving 46.5 ps before to 3.9 ps after the mean of their
       launching flops at SS (27.9 ps before to 3.3 ps after at FF). The script fails on the placed
       database of R04, where 4 of the 23 pins have no tree.
   * - R12
     - Five lanes give 3.997, not more than four, photosites per cycle at L = 256.
     - Text corrected.
     - None needed
     - Closed, text only.
   * - R13
     - A stall two cycles away lets two samples reach a full packer.
     - Credits from packer to lane.
     - Random back-pressure runs; packer overflow assertion
     - Passed. ``test=random`` with seeds 1 and 2 (30% and 60% stalls, long stall bursts with seed 2)
       and five more runs with 15% to 40% stalls passed in R04 and on the RTL of e46efa9. The packer
       overflow assertion held.
   * - R14
     - A pending commit locks the shadow set and the ring cannot stall.
     - Writes during a transfer return with ack clear and are retried.
     - Run ``test=commit``
     - Passed. ``test=commit`` refused 4 writes during transfers, all retried, and passed in R04 and on
       the RTL of e46efa9.
   * - R15
     - The macro row filled the core width.
     - North-west corner narrowed; the row ends short of the east edge.
     - Floorplan check
     - Passed. Floorplan check on R04: row E0 E1 E2 E3 B0 B2 B1 B3 with 12.00 um channels. B3 ends at
       x = 325.03 um, 12.1 um short of the core's east edge.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 22 22 27

   * - Row
     - Failing case
     - Fix
     - Test or run
     - Result
   * - S1
     - A full three-word buffer followed by symbols of 48, 15, 48, 48 and 48 bits holds 33 bits when a
       48-bit symbol is decoded.
     - Four words, with words in flight counted as occupied, so at least 49 bits remain.
     - Run ``test=long_symbols``; bit-buffer assertion in the VLD
     - Passed. ``test=long_symbols`` passed in R04 and on the RTL of e46efa9, with the bit-buffer
       assertion held.
   * - S2
     - A commit made with the stream idle between frames never completes and locks the registers.
     - The active set also loads when the dispatcher is between frames and the block is empty.
     - Run ``test=commit`` (commit with the stream stopped, then status read)
     - Passed. ``test=commit`` commits after a frame with the stream stopped and then reads CTRL and
       the status, and passed in R04 and on the RTL of e46efa9.
   * - S3
     - The asynchronous assertion of a reset reaches request and shadow flops at different times and can
       load a mixed set.
     - Two ordinary flops after each synchronizer drive the synchronous resets; ports are gated by both.
     - Run ``test=reset_sweep``; timing of the reset paths in both modes
     - Passed. ``test=reset_sweep`` passed in R04 and on the RTL of e46efa9. R04 timed the reset
       paths in both modes with no negative slack (recovery at the synchronizers +743.6 ps in ``func``
       and +9,673.9 ps in ``shift`` at SS), and both reset crossings passed.
   * - S4
     - A bad sync pattern with the start-of-frame bit set has two conflicting outcomes.
     - The flag counts only with a good sync pattern; in mid-frame such a packet yields one empty tile.
     - Run ``test=errors``
     - Passed. ``test=errors`` passed in R04 and on the RTL of e46efa9.

Release 1.1
-----------

The change of release 1.1 (the specification's Resets section and ``eco/rtl.patch``) was reviewed
once more by a reviewer who had only the specification and the change. The review worked through
each reset alone in each cycle of a transfer, both resets together from an unknown start, and one
reset released while the other was still asserted, on paper and in scratch simulations of the
changed units with models of the ring node, the load condition and the clock gate. Row E1 was found
in the first version of the patch, which the present patch corrects.

.. list-table::
   :header-rows: 1
   :widths: 5 24 22 22 27

   * - Row
     - Failing case
     - Fix
     - Test or run
     - Result
   * - E1
     - A core reset ends, and a commit is taken in the one or two ring cycles between the fall of
       the ring pin and the ring's internal reset, while the ring side still sees the core reset.
       The core, already out of reset, loads the commit and so spends its reload request. The ring
       side then drops the request as abandoned and takes the shadow reset values, and the active
       set keeps the committed values.
     - The ring side marks a transfer whenever it drops the request with both domains in reset, and
       raises it once it has left its reset, so the active set takes the shadow set as it then
       stands.
     - Run ``test=reset_together`` (directed case with the ring pin falling after the core reset
       ends and a commit at the next ring edge)
     - Passed on 1.1. ``test=reset_together`` passed in ``make eco1-bench``, in the sign-off bench
       check of the patched copy (``build/signoff/eco1-bench``) and, as part of
       ``test=reset_domains``, in R08's bench and gate-level runs; 12 of its 37 points count as
       together on the ring side. On the first version of the patch the case fails at 3 points, first
       with ``ERROR preview: beat 10864 got ... data 089344be_...`` (the committed values).
   * - E2
     - From an unknown start, the handshake comes out known only for a limited skew of the reset
       pins: with the ring pin 13 to 42 ns after the core pin, the core leaves its reset before the
       dropped request reaches it and its load state stays unknown.
     - The transfer of E1 also clears that state. The specification gives the skew for which the
       handshake is known when the resets end (ring pin 40 ns before to 10 ns after the core pin).
     - Four-state reset simulation of the patched RTL and of the ECO's routed netlist at -40, -10,
       0 and +10 ns (``make eco1-reset-x eco1-reset-x-netlist``)
     - Passed at every skew on the RTL and on the routed netlist of R07. At +30 ns the routed
       netlist shows unknown outputs for 66 ``clk`` cycles after the resets, until the ring side's
       own transfer, as the specification says.
   * - E3
     - A transfer raised by the core's reload request can start in the ring cycle of a shadow write,
       so the core loads as soon as 1.9 ns after the shadow set changed.
     - None to the RTL. The constraints bound every path from ``ring_clk`` to ``clk`` to one
       ``clk`` period (0.952 ns).
     - Sign-off slack (``set_max_delay`` between the clocks)
     - Passed. The slack check of R07 held every path between the clocks within its bound (42 of 42
       items). Not checked by simulation with delays.
   * - E4
     - When only the core side counts the resets as together, it drops its echo and later raises it
       again. Only the single cycle in which ``reset_pending`` holds off a new request keeps that
       stale echo from ending a later transfer.
     - None to the RTL.
     - Run ``test=reset_together`` (core reset starting in each of the last ring cycles of a ring
       reset with a loaded transfer in flight)
     - Passed on 1.1, and also on the first version of the patch. The ports cannot show that the case
       reached the window in which a stale echo could end a later transfer, so the row stays a listed
       weakness.
   * - E5
     - The internal reset falls two clock edges after the pin, not at once, and the ring node can
       take a write in those cycles.
     - Specification corrected (Resets).
     - Run ``test=reset_alone`` (ring reads at the fourth and fifth ring edge after the reset)
     - Passed in ``make eco1-bench``: a read at the fourth ring edge after the pin rises does not come
       out, one at the fifth is answered.
   * - E6
     - The argument that a load never meets a changing shadow set was stated from the wrong premise.
     - Specification corrected: the core stops seeing a dropped request within four ``clk`` cycles,
       and the shadow set changes at the earliest one ring cycle after the drop.
     - Runs ``test=reset_alone`` and ``test=reset_together`` (every frame after a commit is checked
       against the shadow values of the ring edge that took the commit)
     - Passed in ``make eco1-bench`` on every commit of both runs; a copy that takes writes during a
       transfer fails it.
   * - E7, E8, E9
     - The text said both sides act when either sees both resets, that the active set always holds
       the reset values after both resets, and that a transfer met by a core reset alone completes
       after it.
     - Specification corrected: each side acts on its own view, the active set holds the shadow set
       as the ring side's transfer finds it, and the transfer completes during the core reset or
       after it.
     - Runs ``test=reset_alone`` and ``test=reset_together``
     - Passed in ``make eco1-bench``, and in R08's bench and gate-level runs (``test=reset_domains``).
   * - E10
     - After scan shift every handshake flop is arbitrary, and the new synchronizers are off the
       chains.
     - None to the RTL. The integration notes ask the test program to treat their state as unknown
       or to assert both resets in one ``ring_clk`` cycle after shift.
     - Sign-off crossings (the two new synchronizers), scan shift through all 16 chains of the
       ECO's netlist
     - Passed. R07's crossings check found both new synchronizers (8 of 8 items), and the scan shift
       of the ECO's routed netlist passed on all 16 chains. No test program was written.

Release 1.2
-----------

The plan's section on the 1.15 GHz speed grade and its limits were reviewed by a reviewer who had
no part in them, against the budgets and at the limits. Rows S1 to S7 below are that review's and
are not the second reading's S1 to S4. S1 and S2 were serious, the rest minor.

.. list-table::
   :header-rows: 1
   :widths: 5 24 22 22 27

   * - Row
     - Failing case
     - Fix
     - Test or run
     - Result
   * - S1
     - The preview input path (``m_axis_tready`` to ``u_demosaic.u_seq``) had +23.8 ps at 0.952 ns
       with a 475 ps outside budget. Held at 475 ps at 0.869 ns it would lose all 83 ps, and no
       tree lever reaches it, since port budgets count from the mean arrival.
     - The stream and preview budgets keep the specification's shares of the period (40% and 50%,
       347.6 ps and 434.5 ps), in the limits and in the grade's constraints.
     - Sign-off slack of the preview input paths at SS in the recorded run
     - Passed. In R11 the preview input path is the grade's worst setup path at SS, +21.2 ps
       (``m_axis_tready`` to ``u_demosaic.u_seq.reserved[2]``), against +22.2 ps in 1.1 with the
       router's extraction. No RTL change (registered ``m_axis_tready``) was needed.
   * - S2
     - The frozen table compares signal pins only, so a new grid could move the straps off the
       chip's feed points and still pass IR on regenerated sources.
     - The grade uses release 1.1's power sources unchanged, and an own check holds every point
       on an M7 strap of its own net in the final DEF.
     - ``make check-feed-points`` on the grade's final DEF; ``make negative-feed-points``
     - Passed. The check found all 79 points (40 ``VDD``, 39 ``VSS``) on M7 straps of their own net in
       the grade's final DEF in R11's own checks. On a copy of a final DEF with the ``VSS`` strap at
       x 41.856 um moved 2.048 um, it failed with 5 of 39 ``VSS`` points on no strap.
   * - S3
     - Faster registers shorten clock to output at FF, and 1,537 scan links had less than 15 ps of
       hold slack.
     - Hold repair is counted as a cost of the grade.
     - Hold at FF in the recorded run, with the hold buffers counted
     - Passed. R11's hold slack is +8.2 ps at FF, +15.1 ps at TT and +20.6 ps at SS. The repair
       made 1,181 scan flops LVT or SLVT (1.1: 323) and placed 6,393 hold buffers (1.1: 6,806,
       counted by name in the final DEFs).
   * - S4
     - The frozen outline bounds the area: the floorplan check's 57% to 59% band on the 1.1 core
       leaves the netlist 5% less to 2% more cell area than 1.1's.
     - The plan states the band.
     - Floorplan own check on the grade
     - Passed. The grade's netlist has 0.7% more cell area than 1.1's after the scan swap (18,826.7
       against 18,696.2 um2), and the floorplan check found a start utilization of 58.65% on the
       1.1 core (R11's own checks).
   * - S5
     - Cones, faster registers and hold repair share one SLVT budget of 32% of cells.
     - The plan states it.
     - SLVT own check on the grade's routed netlist
     - Passed. The SLVT check found 13,124 of 118,166 logic cells (11.1%) in the grade's routed
       netlist, against 5.5% in 1.1 (R11's own checks). The repair's threshold swaps used it, on
       logic and on 142 scan flops (1.1: 56).
   * - S6
     - The IR lever was aimed at M7, while the worst node lay 9 um from its feed point, in the vias
       and M4 and M5 over a coefficient file.
     - The plan starts with M5 straps and more V4 to V6 cuts over the coefficient files.
     - Sign-off IR on the grade, with the drop map picture
     - Passed. R11's drop is 2.80% on ``VDD`` and 2.85% on ``VSS``, still worst over the lane 0
       and lane 1 coefficient files (``doc/ir_1150.png``, ``make g1150-picture-ir``). It stayed
       within 3% with 1.0's grid, so no M5 strap or cut was added; the M6 and M7 shares stay
       23.4% and 3.0%.
   * - S7
     - Figures and wording: the SRAM figures are rounded up, the die-area bound does not claim the
       outline, the mean ``clk`` arrival at the port registers moves with the tree, and the scan
       port budget of the functional constraints (40% of the period) must agree with the sign-off
       configuration's.
     - Limits comments corrected; the integration notes restate the arrival at each corner; the
       grade's configuration gives the scan ports 40% of the period.
     - Integration notes; the sign-off ``sdc`` check of the recorded run
     - Passed. The limits carry the corrected comments. The integration notes give the new mean
       arrivals (319.5, 243.2 and 200.8 ps at SS, TT and FF in R11). The grade's constraints give
       the scan ports 347.6 ps in the functional mode and the configuration 40% of 0.869 ns, and
       R11's ``sdc`` check passed (21 of 21 items).

Releases 1.3 and 1.3.1
----------------------

The plan's section on spare cells and the metal-only change was reviewed, with the requirements, by
a reviewer who had no part in it, for faults in operation, at limits and mode changes, and against
the budgets. Rows M1 to M5 were serious, M6 to M8 minor.

.. list-table::
   :header-rows: 1
   :widths: 5 24 22 22 27

   * - Row
     - Failing case
     - Fix
     - Test or run
     - Result
   * - M1
     - An empty tile still leaves as an output tile of 240 to 256 beats, so a saturation test of
       EMPTY takes at least 15.7 million cycles, too long for sign-off's gate simulation.
     - DROPPED saturates in a test of 65,537 one-beat dropped packets that runs on RTL and the
       netlists; the EMPTY test runs on RTL only, outside the bench's list, from ``make signoff``.
     - ``dropped_saturation`` at the end of run ``errors`` (in the list, so in every gate
       simulation); ``make metal1-empty-saturation``; equivalence of the ECO'd netlist
     - The DROPPED test reads 0xFFFE, 0xFFFF and 0xFFFF after 65,534, 65,535 and 65,537 packets,
       and counts again after a commit and after a core reset; it passes on the patched RTL
       (``make metal1-bench``, R15) and fails on the 1.3 RTL. The EMPTY test (65,663 empty tiles,
       about 57 million cycles, 10 to 12 minutes) passes on the patched RTL and fails on the 1.3
       RTL. An empty tile leaves only every 870 cycles or so, so the test is about 3.6 times the
       plan's lower bound. The ECO'd routed netlist is proved equal to the patched RTL
       (``make metal1-equivalence``, R15). The gate-level run of ``errors`` grows from about one
       minute to about three.
   * - M2
     - The 12 um channels between macro pairs are 84 um tall and hold the pairs' write registers; a
       regular grid misses some, leaving a flop about 75 um from a cluster.
     - A column of clusters in each gap of the macro row and the strip east of it, beside the grid;
       reach measured in a straight line to a cluster's centre.
     - ``make check-spares`` on the 1.3 final DEF; ``make negative-spares``
     - Passed. Every one of 27,471 flops of the function is within 15 um of a centre, at most
       13.24 um; the largest gap between neighbouring clusters is 18.7 um (R13's database). With
       cluster ``spare_c064`` removed the check failed twice: 179 clusters against 180 mapped, and
       67 flops beyond 15 um, the worst at 18.51 um.
   * - M3
     - The locked bench package and reference model fix ID at 0x52564401 and let the counters
       wrap, and every run reads ID, so the old runs fail on 1.3.1.
     - The 1.3.1 test patch sets the new ID and the saturating counters in the copied package and
       the bench's predictions, and the old runs run from that copy; the locked bench stays for
       1.0 to 1.3.
     - The twelve runs of the patched bench on the patched RTL and the ECO'd netlist; the locked
       bench on 1.3
     - The twelve runs pass on the patched RTL (R15); the locked bench passed on 1.3 in R13
       (bench and gate simulation). On the 1.3 RTL the patched bench fails in eight runs on ID.
       The gate-level runs of the patched bench on the ECO'd netlists passed, 24 of 24, in 1.3.1's
       sign-off runs R16 and R17, the DROPPED saturation test among them.
   * - M4
     - Routing a changed net whole would move its M5 and M6 shapes and break the held layers.
     - Every net keeps its wiring; a net is cut next to the pin on M4 or below and only the new
       branches are routed, up to M4; the stage stops before routing if a cut would fall higher.
     - The ``[frozen]`` check of 1.3.1 with M5, M6, M7, V4, V5 and V6 held; ``make mask-diff``;
       ``make negative-mask-diff``
     - Passed. The stop fired once on the first patch, whose cut branch climbed to M5; the cut now
       leaves such a branch's upper part on its own net. The frozen check passed (12 of 12 items
       in a sign-off run with ``--only``, R15), and the masks that differ are M2, M3, M4, V1, V2
       and V3. With one M5 shape added to a GDS, the mask list failed naming M5. The first whole
       sign-off (R16) failed routing: vias of new branches partly over old vias on the pins they
       joined, and two M4 stubs left as bare via landings where a cut stopped below M5. The
       joined nets' old wiring is now held in the scratch database, a branch that still leaves
       violations goes to the net's next pin, and a stopped cut keeps its M4 wire; R17 passed
       routing and frozen (12 of 12) with 19 nets rerouted and the same six masks changed.
   * - M5
     - A later flow change would rebuild a different 1.3 DEF, and a 1.3.1 frozen table that starts
       from the rebuild would still pass.
     - The signed-off 1.3 DEF's hash joins the release hashes; ``make signoff`` fails on a
       mismatch, and 1.3.1 starts only from that DEF.
     - The release-hash check in ``make signoff`` and in ``make metal1-layout``
     - Passed. The hash of R13's DEF is in ``runs/release_defs.sha256``; ``make metal1-layout``
       checks the base against it before every ECO, also in CI, and the release run of 1.3 (R14)
       rebuilds the four release DEFs from a clean checkout and holds them to their hashes, as
       does the release run of 1.3.1 (R18), whose ECO stage started from the held 1.3 DEF.
   * - M6
     - With M5 to M7 held, an x1 or x2 spare drives a few tens of microns, not hundreds.
     - The plan says so, and the reach figure carries it.
     - The patch's distances
     - Each used spare reads and drives within 14.3 um, except one input of ``spare_c131_nand1``
       at 24.2 um, on a ``ring_clk`` path with more than 4 ns of slack.
   * - M7
     - Firmware that differences successive reads counts exactly with wrapping counters; the
       request is for reads that may be many frames apart.
     - The plan and the specification say so.
     - The interface specification, section Release 1.3.1
     - Done.
   * - M8
     - The floorplan check measures utilization before the spares, and the scan checks allowed
       only the four synchronizer flops off the chains.
     - Utilization with the spares is reported beside the start figure; spare flops are a class of
       their own.
     - ``make check-floorplan`` and ``make check-spares`` on 1.3
     - Passed. Start 58.46% (57% to 59%), 58.90% with the spares; 27,467 flops on the chains, 4
       synchronizer stages and 360 spare flops off them.

Release 1.4
-----------

The plan's section on power and area recovery was reviewed, with the requirements, the 1.3 records,
the flow settings and the kit's Liberty, by a reviewer who had no part in it, for faults in
ordinary operation, at limits and mode changes, and against the budgets. Rows P1 to P5 were
serious, P6 to P8 minor.

.. list-table::
   :header-rows: 1
   :widths: 5 24 22 22 27

   * - Row
     - Failing case
     - Fix
     - Test or run
     - Result
   * - P1
     - A link's two flops mostly share their tree, so ordering chains by clock arrival alone gives
       back little: the slack of the worst links goes to the scan input's hold time, the
       uncertainty and the margin.
     - Links are ordered by place and clock arrival, counting the early-late spread at the last
       tree pin the two flops share, and judged by hold at FF; the goal is on all hold cells.
     - The census before and after; the step's own link count; scan shift through the 16 chains
       on the routed netlist; shift-mode hold at FF in sign-off
     - The census of 1.3.1 counts 2,646 hold cells on scan inputs (R19). On the tree stage the
       links needing repair fell from 1,834 to 201 (R25); scan inputs carry 157 hold cells in R26
       and 940 in R28, where the margins rose to 12 ps. Scan shift passed through all 16 chains
       on R28's routed netlist (``make recovery-own-checks``). Sign-off of R28's layout (R29) read
       shift-mode hold +8.9 ps at FF and shift setup +4.04 ns at SS.
   * - P2
     - The hold margin is kept, not surplus, and floors of +13 ps setup and +5 ps hold would let a
       later metal change end at +8 ps and 0 ps; the routed stage repairs to 2 ps only.
     - Goals of +15 ps setup at SS and +7 ps hold at FF; margins set by stage from the tail of the
       per-endpoint change from each stage's view to sign-off's.
     - The goals of ``signoff/evenlode_rvd_recovery.toml``; the drift table (``make
       metal1-drift``)
     - The table (R19) gives the tail: hold at FF changes by up to 48 ps from the placement view,
       21 ps from global routes and 4.7 ps from the router's extraction. With margins of 10 and
       8 ps, sign-off read +5.8 ps at FF on R27; with 12 and 12 ps (R28) sign-off
       read +8.9 ps of hold at FF and +18.1 ps of setup at SS (R29), and both goals held.
   * - P3
     - The flow reads setup about 9 ps below sign-off before routing, so a floor judged there
       stops every swap, and a swap after hold repair slows paths that the hold cells were sized
       for.
     - Recovery after each setup repair and before each hold repair, to a floor per stage: the
       sign-off floor less the stage's offset from sign-off, taken at the tail per endpoint.
     - The census's threshold table and hold-cell count at each run; the leakage goal
     - The tool's own power recovery changed nothing; the project's recovery by slack bands
       returned 5,864 and 3,752 cells to RVT in R23 and took SLVT cells from 9,026 to 5,139 with
       its second pass (R27). Threshold is the main cause of hold cells in 1 chain of R28.
       Leakage on the workload was 2.466 mW against the goal of 2.498 mW (R29); the
       standard cells' share fell from 0.178 to 0.145 mW.
   * - P4
     - The level rules pass release 1.1's copy, so a 1.4 built through them would carry ID
       0x52564401 and wrapping counters.
     - The source copy, its lists, the pin DEF and CI needs are variables of a level; 1.4 reads
       the 1.3.1 copy and ``signoff/function_1_3_1.toml``.
     - Equivalence with the 1.3.1 patched RTL; the 1.3.1 bench and its gate-level runs in
       sign-off; the release hashes of 1.2 and 1.3
     - The routed 1.4 netlist equals the 1.3.1 patched RTL at 2,923 compare points (R28, ``make
       recovery-equivalence``). The 1.0 to 1.3.1 DEFs rebuild to their held hashes with the
       changed rules (``make release-databases``). The twelve runs of the
       1.3.1 bench and their 24 gate-level runs passed in R29.
   * - P5
     - Thousands of delay cells could fail routing, and HB4xp67 adds 88 ps at SS, more than many
       paths can spare.
     - A routed trial first; HB3xp67 and HB4xp67 only where setup at SS covers them; BUFx2 stays
       the fallback.
     - The trial's record (R21); sign-off routing and slack
     - The trial routed with no router or antenna violation; 4,535 HB1xp67, 688 HB2xp67, 174
       HB3xp67, 19 HB4xp67 and 11 buffers (R21). Sign-off's routing check passed on
       R28's layout with no violation, open or short, with 1,699 HB1xp67, 89 HB2xp67, 45 HB3xp67,
       52 HB4xp67 and 10 buffers, and setup +18.1 ps at SS (R29).
   * - P6
     - The stitch cannot run again after the tree: it expects a tie on ``scan_out`` and removes
       unloaded buffers and inverters, the open-output spares among them.
     - The ordering is a step of its own that removes no spare and fails if their count changes;
       the spare check runs on the final DEF.
     - The step's own checks; ``make check-spares`` on R28
     - The step kept all 2,548 spare cells (R25 to R28) and failed once on a bad input that put a
       spare buffer on a changing link (2,520 before, 2,519 after, on the 1.3 tree database). The
       spare check passed on R28: 182 clusters, reach at most 13.57 um, 27,467 flops on the
       chains, 364 spare flops and 4 synchronizer stages off them.
   * - P7
     - The scan-input goal had no 1.3 figure.
     - The census gives it.
     - The census of 1.3.1 (R19)
     - 2,646 of 7,176 hold cells end on scan inputs; 3,910 on SRAM inputs.
   * - P8
     - The base could be taken for a new function.
     - ID stays 0x52564402; the integration notes say what differs.
     - The design description of 1.3.1 in sign-off; ``doc/integration.rst``, section Release 1.4
     - Done: sign-off reads the 1.3.1 design description; chain order, clock arrival, tree and
       power differ from 1.3.1.

Release 1.5
-----------

Two faults of the function of releases 1.3.1 and 1.4, with the weaknesses that their tests leave.
C1 is serious, the others minor.

.. list-table::
   :header-rows: 1
   :widths: 5 24 22 22 27

   * - Row
     - Failing case
     - Fix
     - Test or run
     - Result
   * - C1
     - A commit written after the sof header of a frame has been transferred, while that header
       waits in the dispatcher for a lane and reorder slot, or behind the empty tiles of a
       mid-frame sof, takes effect in that frame.
     - Beats taken while the core sees the request are marked; only a marked sof header waits
       for the load, and the load waits while an unmarked beat is held.
     - ``test=commit`` (points 0 to 7), ``make order-lanes3``, ``make negative-order-commit``
     - Passed on the 1.5 RTL; on the 1.3.1 RTL points 0, 3 to 6 fail at five lanes and point 7
       at three.
   * - C2
     - The first status snapshot after a ring reset, or after power-up, holds values from before
       the reset or the start state.
     - The ring reset sets the snapshot acknowledge, so the core reloads its hold register
       after the reset.
     - ``test=ring_reset`` (16 resets in traffic), ``make order-power-up`` (64 seeds),
       ``make negative-order-snapshot``, ``make negative-order-power-up``
     - Passed on the 1.5 RTL; on the 1.3.1 RTL reset 11 and seeds 13, 20, 21 and 26 fail. The
       power-up runs keep the design's assertions, off until both domains are in reset; none
       fired in the 64 seeds on either RTL, and one made always false fired after they were
       switched on and not before.
   * - C3
     - The ports cannot show that every lane and slot was full, or that the empty tiles were
       still being inserted, when the commit was taken.
     - None; the points are placed by the bench's timing.
     - ``test=commit``
     - Open: rests on timing.
   * - C4
     - The busy-lane fault shows only when the long tiles fill every lane.
     - Point 6 at five lanes and point 7 at three.
     - ``test=commit``, ``make order-lanes3``, ``make order-lanes3-verilated``,
       ``make negative-order-lanes3-verilated``
     - Passed in the simulator and in its Verilator form, whose 16 commit point lines equal the
       simulator's (that check failed on a copy of the simulator's log without point 7); on the
       1.3.1 RTL the Verilator form fails at point 0. Verilator itself refuses the second top
       ("defparam with more than one dot"), so the three-lane top has not run there.
   * - C5
     - The frozen check of sign-off takes a start database with cells, and the level builds no
       1.4 database for it.
     - An own check compares outline, pin shapes and order with the committed 1.4 pin file.
     - ``make check-pins``, ``make negative-pins``
     - Passed on R32 and R37 (340 pins). A frozen run with the committed pin file as its start
       (keeping pins, pin order and outline), tried again on R35's layout with sign-off 1.6d,
       still stopped with "start.v holds no cell".

Sources
-------

R04 is the whole sign-off run of the layout built from e46efa9 (record in ``runs/``). The bench
results on the RTL of e46efa9 come from ``make bench THREADS=4``, whose ten runs all passed. The
four-state runs come from ``make reset-x-sim``, on the RTL and with ``RESET_X_NETLIST`` set to a
netlist written from the final database of R04. The fault in the R7 row is listed in the R04 record.
