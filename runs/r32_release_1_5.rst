R32 and later Release 1.5, commit order and the first status snapshot
=====================================================================

Release 1.5 is the function of release 1.4 with two faults mended, built anew from synthesis to
GDS with the flow settings of release 1.4, as the level ``evenlode_rvd_order``
(``signoff/evenlode_rvd_order.toml``). Its source is the 1.3.1 patched copy with
``eco/order_rtl.patch`` and the bench patch ``eco/order_tb.patch`` (``build/order/src``).

Faults and mend
---------------

A commit was applied to a frame whose sof header had been transferred before the commit was
written. The dispatcher's input slice takes beats whenever it has room, and the commit was looked
at only when a header reached the beat register: a sof header at frame position 0 waited there
while the core saw the request, whatever the order in which header and request had arrived. A
header that waited for a lane and a reorder slot, or for the empty tiles of a mid-frame sof, was
overtaken by a later commit, and its frame came out with the new set. The mend marks each beat
that the slice takes while the core sees the request. Only a marked sof header waits for the
load, and the load waits while an unmarked beat is in the slice, its skid register or the beat
register; every mark clears when the request ends. The window left is the synchronizer's: a sof
header transferred within 4 ``clk`` cycles after the ``ring_clk`` edge that takes the commit may
start its frame with either set.

The first status snapshot after a ring reset or power-up could be stale. The core half of the
snapshot handshake (request and hold) has no reset, and the ring reset cleared acknowledge, so
the core kept its request high and hold kept the value taken before the reset, or its power-up
state; the ring side's first sample after the reset took it. The ring reset now sets
acknowledge, so the core drops its request during the reset, and hold is loaded from the live
values only once acknowledge has fallen after the reset. The first snapshot is taken within 5
``ring_clk`` cycles after the internal ring reset rises.

Tests (``eco/order_tb.patch``; the testbench's README, section Release 1.5, gives the points):
commit order at the end of run ``commit`` (full block, mid-frame sof cut after one to three
packets, five busy lanes, and headers after the window), fresh TILES after 16 ring resets in
traffic at the end of run ``ring_reset``, a three-lane top (``make order-lanes3``) and 64 random
power-up states (``make order-power-up``). On the 1.3.1 RTL, run ``commit`` fails at point 0
(frame B comes out with set B), run ``ring_reset`` at reset 11 (``TILES reads 31 at ring edge 6
after the pin, 32 tiles before the internal reset rose``), and power-up at seeds 13, 20, 21 and
26 of 64; ``make negative-order-commit``, ``negative-order-snapshot`` and
``negative-order-power-up`` repeat these. On the 1.5 RTL all pass, and so do the twelve runs of
the sign-off list in the simulator (about 2 minutes) and in Verilator (16.7 s). Points 1 and 2
(headers after the window) pass on both RTLs, since the old fault lay the other way; they fail on
a scratch copy that marks beats 8 ``clk`` cycles late. Not shown at the ports: that the lanes
and slots were full at point 0, or that the empty tiles were still being inserted at points 3 to
5; these rest on the bench's timing.

R32 Layout
----------

``make order-own-checks`` on commit 1ad7e1f built the level from synthesis to GDS in 503 s from
the floorplan (tree stage with its repair 239 s, routing 88 s, routed stage 27 s, GDS 38 s), with
102,443 synthesized cells. The floorplan restored the 338 signal pins from
``flow/evenlode_rvd_order/pins.def``, which ``scripts/write_pin_def.py`` wrote from the 1.4 DEF of
the release run R31 (hash ``66ff1689…``). Every own check passed: floorplan, removed layers,
strap shares, keep-out, clocks and port window, SLVT share, feed points, spares (180 clusters,
27,474 flops within 13.02 um), census (2,353 hold cells, limit 3,588: scan inputs 1,042, SRAM
inputs 946, ports 261, data inputs 104), pins (outline, 340 pin shapes and their order equal to
the 1.4 file), scan shift through the 16 chains, the four-state reset of the routed netlist, and
equivalence with the 1.5 RTL. The router's extraction read setup +11 ps at SS and hold +12 ps at
FF. DEF SHA-256 ``bd244750…``, now held in ``runs/release_defs.sha256``.

R33 Slack and frozen on R32
---------------------------

``signoff run --only slack,frozen`` on R32's layout (26 minutes, beside R31): slack passed, 42 of
42 items, setup +19.7, +170.7 and +234.1 ps at SS, TT and FF, hold +28.0, +18.2 and +9.9 ps,
shift setup +3.99 ns at SS. frozen could not run on the pin file::

   ERROR frozen       0 of 1 items passed, 121 s
           error run: .../frozen/start.v holds no cell in evenlode_rvd

The frozen check reads its start as a database with cells, and the level builds no 1.4
database, so the configuration has no ``[frozen]`` table; ``make check-pins`` compares the
outline, pin shapes and pin order with the committed file instead (``make negative-pins`` moves
one pin by a track and sees it fail).
