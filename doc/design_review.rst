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

Sources
-------

R04 is the whole sign-off run of the layout built from e46efa9 (record in ``runs/``). The bench
results on the RTL of e46efa9 come from ``make bench THREADS=4``, whose ten runs all passed. The
four-state runs come from ``make reset-x-sim``, on the RTL and with ``RESET_X_NETLIST`` set to a
netlist written from the final database of R04. The fault in the R7 row is listed in the R04 record.
