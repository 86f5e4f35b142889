Design review
=============

The plan was given, with the requirements alone, to reviewers who had no part in it. Each worked
concrete cases through one kind of failure and reported only faults shown by a failing case. A second
reading of the plan added four more cases (S1 to S4). The plan was fixed as the table says. The last
column names the test or run that covers each row and its latest result, with the run that gave it.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 28 24 12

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
     - see Results
   * - R2
     - A 128-bit bit buffer cannot feed one symbol per cycle through the two-cycle SRAM read.
     - A bit buffer of four words (S1) with the refill decision registered outside the loop.
     - Runs ``test=long_symbols`` and ``test=workload``; bit-buffer assertion in the VLD
     - see Results
   * - R3
     - With bank = plane XOR slot all five lanes land on one reorder bank, and a photosite row's two
       planes share one pair bus.
     - Bank = (plane + 2 x slot) mod 4; pairs B0 with B2 and B1 with B3.
     - ``FIGURE preview_pixels_per_cycle`` of ``test=workload``; packer overflow assertion
     - see Results
   * - R4
     - A reset of one domain alone loads a mixed or stale active set.
     - Four-phase handshake with echo; the shadow set changes only while request and echo are low;
       the core reloads itself after every core reset.
     - Runs ``test=reset_sweep`` (ring reset in each ring cycle of a transfer) and ``test=core_reset``
     - see Results
   * - R5
     - After a core reset alone the preview frames never realign.
     - Hunting after every reset and on a packet at frame position 0 without start of frame; a
       mid-frame start of frame ends the frame with empty tiles.
     - Runs ``test=core_reset`` and ``test=errors``
     - see Results
   * - R6
     - A port completes a transfer in the cycle a reset is asserted.
     - The synchronizer outputs gate ``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid``.
     - Testbench assertions in every run; ``test=ring_reset`` with ``ring_clk`` stopped
     - see Results
   * - R7
     - Flops behind a closed clock gate miss the synchronous reset.
     - The delayed reset is in every hand-placed gate's enable.
     - Four-state reset simulation (after scan insertion) and gate-level runs from random starts
     - not run yet
   * - R8
     - The edge-row buses cannot stay in the macro channels over M6.
     - Edge-row words cross as two 128-bit beats on one read and one write path along the south side of
       the macro row.
     - Global route of the first placement, congestion map in the run records
     - see Results
   * - R9
     - Load and decode share one SRAM port, so the lane period is L + S.
     - None to the structure; the throughput formula is stated and the workload states its payload.
     - ``FIGURE preview_pixels_per_cycle`` with the mean payload length
     - see Results

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 28 24 12

   * - Row
     - Failing case
     - Fix
     - Test or run
     - Result
   * - R10
     - The east edge beside logic spans only about 30 to 104 um.
     - Preview pins placed there at about 0.56 um.
     - Floorplan check (pin sides and east span)
     - see Results
   * - R11
     - Each register file has two clock pins, so the tree has 23 SRAM clock pins.
     - Counted in the clock plan.
     - Clock tree report after the tree is built
     - not run yet
   * - R12
     - Five lanes give 3.997, not more than four, photosites per cycle at L = 256.
     - Text corrected.
     - None needed
     - closed
   * - R13
     - A stall two cycles away lets two samples reach a full packer.
     - Credits from packer to lane.
     - Random back-pressure runs; packer overflow assertion
     - see Results
   * - R14
     - A pending commit locks the shadow set and the ring cannot stall.
     - Writes during a transfer return with ack clear and are retried.
     - Run ``test=commit``
     - see Results
   * - R15
     - The macro row filled the core width.
     - North-west corner narrowed; the row ends short of the east edge.
     - Floorplan check
     - see Results

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 28 24 12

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
     - see Results
   * - S2
     - A commit made with the stream idle between frames never completes and locks the registers.
     - The active set also loads when the dispatcher is between frames and the block is empty.
     - Run ``test=commit`` (commit with the stream stopped, then status read)
     - see Results
   * - S3
     - The asynchronous assertion of a reset reaches request and shadow flops at different times and can
       load a mixed set.
     - Two ordinary flops after each synchronizer drive the synchronous resets; ports are gated by both.
     - Run ``test=reset_sweep``; timing of the reset paths in both modes
     - see Results
   * - S4
     - A bad sync pattern with the start-of-frame bit set has two conflicting outcomes.
     - The flag counts only with a good sync pattern; in mid-frame such a packet yields one empty tile.
     - Run ``test=errors``
     - see Results

Results
-------

Filled from the runs recorded in ``runs/``.
