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

R34 Recorded sign-off run on R32
--------------------------------

``make signoff-1.5 SIGNOFF_FLAGS=--record`` on R32's layout (own checks, the EMPTY saturation
test in 482 s, the three-lane and 64 power-up runs, then the whole sign-off, 86 minutes) ended in
SIGNOFF FAIL: every check passed but goals, which missed one item::

   FAIL  goals        10 of 11 items passed, 0 s
           fail leakage_power_mw: 2.5076 (at most 2.498)

Setup +19.7, +170.7 and +234.1 ps at SS, TT and FF, hold +28.0, +18.2 and +9.9 ps, 140.08 mW on
the workload with 40.18 mW in the standard cells (goal 41.70), 20,184.7 um2 (goal 20,603), drop
2.613% (goal 2.6662), bench 3.959 pixels per cycle, mutants 96.7% and 95%, coverage 99.6% and
99.4%, gatesim, routing, DRC and LVS passed. The census of R32 shows the cause: 10,671 SLVT cells
(0.146 mW of the 0.180 mW of standard-cell leakage by the tool's estimate), against 5,139 in 1.4.
The threshold recovery on global routes had 22,845 candidates and kept none: the repair before it
left the worst setup slack at 10 ps by that view, under the floor of 17.8 ps, and a band that
lowers a worst slack under the floor at all is given back, so its first band went back. The
record rows of R34 were not kept.

R35 Layout with threshold recovery on the routed database
---------------------------------------------------------

The level now also recovers thresholds on the routed database (``flow/evenlode_rvd_order/
clock.tcl``): floor 20 ps by the router's extraction, which read the worst setup path 8.7 ps
below sign-off on R32, and a tolerance of 0.5 ps by which a band may lower the worst slack that
lies under the floor (``recovery_tolerances`` in ``recover_thresholds``, ``flow/finish.tcl``).
Every stage before the routed one came out as in R32. The routed stage swapped 4,947 cells to
RVT and 3,262 from SLVT to LVT, changed 8,775 cells in all with its hold repair, and rerouted
20,558 nets with no violation, in 307 s; setup +10 ps at SS and hold +11 ps at FF by the router's
extraction. DEF SHA-256 ``184b8b96…``, in ``runs/release_defs.sha256`` in the place of R32's.
Every own check passed on R35 (``make order-own-checks``), with SLVT 5,634 cells (4.9%), 2,350
hold cells and the tool's estimate of standard-cell leakage 0.142 mW against R32's 0.180 mW. A
full CI run (``.ci/run``) in a clean clone of commit faddf62 with an empty HOME passed in 1,134 s
beside R36 and rebuilt the same DEF. An earlier CI run of commit 21b2a91 passed in 731 s and
rebuilt R32's DEF.

R36 Recorded sign-off run on R35
--------------------------------

``make order-signoff-run SIGNOFF_FLAGS=--record`` on R35's layout (commit faddf62), with the own
checks of the level run beside it and passing, took 94 minutes and ended::

   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS evenlode_rvd_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.5 (R36) against release 1.4 (R30)
   :header-rows: 1

   * - Figure
     - 1.4 (R30)
     - 1.5 (R36)
   * - Setup at SS, TT, FF (ps)
     - +18.1, +157.9, +226.4
     - +17.4, +154.7, +222.2
   * - Hold at SS, TT, FF (ps)
     - +29.1, +19.4, +8.9
     - +30.6, +18.3, +10.1
   * - Shift mode setup at SS (ns)
     - +4.04
     - +3.99
   * - Placed cells, synthesized cells
     - 115,416, 103,035
     - 115,581, 102,425
   * - Cell area (um2), utilization
     - 20,109.2, 59.73%
     - 20,184.6, 59.83%
   * - Power at TT (mW): total, standard cells, leakage
     - 138.83, 38.97, 2.466
     - 139.7, 39.84, 2.465
   * - Power at TT (mW): clock, flops, logic, macros
     - 11.63, 14.34, 13.00, 99.86
     - 12.34, 14.40, 13.09, 99.90
   * - Mean ``clk`` arrival at the port registers, SS, TT, FF (ps)
     - 332.0, 251.6, 206.8
     - 356.8, 271.2, 223.2
   * - Port-register skew at SS / clock skew (ps)
     - 18.3 / 44.1
     - 17.7 / 40.8
   * - Largest clock slew (ps)
     - 34.5
     - 31.6
   * - Static drop
     - 2.549%
     - 2.604%
   * - Wire length (um), vias
     - 974,609, 1,341,508
     - 980,717, 1,337,542
   * - Hold cells, SLVT cells
     - 1,895, 5,139
     - 2,350, 5,634
   * - Bench, mutants, coverage
     - 3.959; 96.7%, 95%; 99.6%, 99.2%
     - 3.959; 96.7%, 95%; 99.6%, 99.4%

Every goal held: leakage 2.465 mW (at most 2.498), standard-cell power 39.84 mW (at most 41.70), area
20,184.6 um2 (at most 20,603), setup +17.4 ps at SS (at least +15), hold +10.1 ps at FF (at least +7), drop
2.604% (at most 2.6662%; VDD 2.53%, VSS 2.60%). Routing 0 violations, 0 opens, 0 shorts; DRC, LVS
and gatesim (24 of 24) passed. The run wrote its 16 record figures to ``runs/signoff.csv``. The
run under the release bars follows.

R37 Release run
---------------

``make signoff-1.5 SIGNOFF_FLAGS=--release`` in a clean clone of commit 236cf31 beside the lock,
with an empty HOME and an empty build folder, took 132 minutes (01:40 to 03:52 UTC). The layout
was built from nothing and its DEF matched the 1.5 hash in ``runs/release_defs.sha256``
(``184b8b96…``; the CI runs of faddf62 and 236cf31 built the same DEF). The
GDS differs from R35's only in the creation and modification dates of the library and its 288
structures (record by record, the other 25,419,507 records are equal). The own checks of the level
passed (``make order-own-checks``), the EMPTY saturation test passed on the 1.5 RTL in 594 s
(16,811,520 output beats checked), ``make order-lanes3`` and ``make order-power-up`` (64 seeds)
passed, and the sign-off, about 103 minutes of the whole, ended::

   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS evenlode_rvd_order: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals R36's but the simulator's run time (18.9 s against 16.1 s), the
run times of the checks and the GDS hash above. Release 1.5 is commit 236cf31, tag ``v1.5``.
A ``.ci/run`` in a clean clone of the same commit with an empty HOME passed in 17 minutes beside
it.
