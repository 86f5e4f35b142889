Release 1.3.1 tests
===================

Release 1.3.1 changes two things at the register ring (Evenlode-RVD interface, Register ring,
Release 1.3.1). DROPPED and EMPTY stop at 0xFFFF instead of wrapping, and ID reads 0x52564402.
TILES and FRAMES still count modulo 2^16, and both saturating counters are still cleared by a
core reset and by every load of the active set. The testbench of releases 1.0 to 1.2 stays
locked. The test patch of release 1.3.1 is applied to the copy of the 1.1 bench that
``make metal1-src`` writes, beside the RTL patch, and ``make metal1-bench`` runs the bench list
on that copy.

Bench model
-----------

The patch changes the bench's own predictions of register reads and leaves the case files as
the reference model wrote them.

* The bench package holds the new ID. Every ID read of the bench compares against it, and so do
  the ID reads in the case files (``errors`` and ``geometry``), which still hold the base
  release's 0x52564401.
* Where the bench predicts the counters itself, after a core reset in a case, DROPPED stops at
  0xFFFF and TILES and FRAMES wrap. No case reaches either limit.
* The run limit of the watchdog stays 4 ms, except for the EMPTY test, which may run 100 ms.

With these changes the twelve runs of release 1.1 pass unchanged on the patched RTL. On the
RTL of release 1.3 the same bench fails eight of them on the ID. The ``workload``, ``commit``,
``core_reset`` and ``reset_sweep`` runs read no ID and pass there too.

DROPPED test
------------

Both resets are applied, as at power-on, and ID is read at once. The bench then sends one-beat
packets that the dispatcher drops while it hunts: first a good start-of-frame header, which the
first step after a core reset must still drop, then, in turn, headers with the right sync and no
sof and headers with a bad sync. Before each count is read the bench waits 200 ns, longer than
the snapshot's age of 16 ``ring_clk`` cycles, because a stale snapshot can already hold 0xFFFF.

=============================== ======= ========= ================
Point                           Packets DROPPED   Release 1.3 RTL
=============================== ======= ========= ================
after both resets               0       0x0000    0x0000
before the limit                65,534  0xFFFE    0xFFFE
at the limit                    65,535  0xFFFF    0xFFFF
past the limit                  65,537  0xFFFF    0x0001
after a commit                  0       0x0000    0x0000
two packets later               2       0x0002    0x0002
after a core reset              0       0x0000    0x0000
three packets later             3       0x0003    0x0003
=============================== ======= ========= ================

At 65,534 packets STATUS must read 0x101 (idle, bad sync) and TILES, FRAMES and EMPTY 0. After
the commit STATUS must read 0x001.

EMPTY test
----------

The frame is 128 x 513 tiles. Its first tile has sof and no payload, and each of the other
65,663 positions gets a one-beat packet with a bad sync, which yields an empty tile. All
photosites are then zero, so the bench knows every output beat. The scoreboard holds 2^18
beats, and the bench moves the beats still due to its front as the run goes on. An empty tile
is counted when the dispatcher issues it, which waits for a free lane, so a count inside the
frame is read once the output tile before it has left.

================================ ========= ================
Point                            EMPTY     Release 1.3 RTL
================================ ========= ================
65,534 empty tiles               0xFFFE    0xFFFE
65,535 empty tiles               0xFFFF    0xFFFF
65,537 empty tiles               0xFFFF    0x0001
end of the frame (65,663)        0xFFFF    0x007F
================================ ========= ================

At the end of the frame TILES must read 0x0080 (65,664 output tiles, wrapped), FRAMES 1,
DROPPED 0 and STATUS 0x101. A commit then clears EMPTY, a frame of 3 x 1 tiles with two empty
tiles counts it to 2, a core reset clears it again, and the same frame counts it to 2 once
more. All 16,811,520 output beats are checked.

Bench list
----------

The sign-off command takes at most twelve runs, and release 1.1 already has twelve: the eleven
of release 1.0 and ``reset_domains``. ``METAL1_EXTRA_RUNS`` therefore stays empty and the DROPPED
test runs inside the ``errors`` run, after its case, the way ``reset_domains`` runs two tests in
one simulation. The run keeps its name, so that the bench list, and with it the gate simulation
of the netlists, does not change in length. ``errors`` was chosen because its case is about
dropped packets and it is one of the short runs, so the runs stay balanced. ``reset_domains``
is already the longest. The test also runs alone as ``+test=dropped_saturation``.

The EMPTY test needs about 57 million ``clk`` cycles. Empty tiles leave the block about every
870 cycles, so the output runs at 0.29 beats per cycle, not at the one beat per cycle that the
run was first estimated at. It runs on the RTL
only, alone, with ``make metal1-empty-saturation``, and equivalence covers its gates on the
netlists.

Results
-------

Times are wall-clock seconds on a machine shared with other runs. The simulator ran with one
thread on the RTL and two on the netlist, the EMPTY test with two. The Verilator figures on the
RTL come from the sign-off command's bench check. The netlist is the routed netlist of release
1.1, which lacks the change, so only its run time counts. For the ``errors`` run on it the bench
was built with the base ID, so that the run reaches its end.

=================================== ========== ========== ========== ============== ==============
Run                                 Simulated  Simulator, Verilator, Verilator,     Simulator,
                                               RTL        RTL        routed netlist routed netlist
=================================== ========== ========== ========== ============== ==============
``errors``, release 1.1 bench       38 us      2.0        0.6 to 1.3 55 to 65       not run
``errors`` with the DROPPED test    104 us     2.5        1.2 to 2.2 164            not run
``dropped_saturation`` alone        69 us      2.1        not run    81 to 106      724
``empty_saturation``                54.5 ms    610 to 729 not run    not run        not run
=================================== ========== ========== ========== ============== ==============

The twelve runs together took 27.2 s in Verilator, against 22.8 s for the list of release 1.1
measured right after it, and 15.5 s in a quieter hour. They fit the 40 s of the design
description's bench entry. That bound holds for the RTL runs only. On a netlist the DROPPED
test alone takes 80 to 110 s in each run, so the gate run of ``errors`` grows from about a
minute to nearly three and does not fit 40 s. Several older gate runs do not either: on the
routed netlist of release 1.2, ``errors`` took 46 to 53 s and ``reset_domains`` 695 to 795 s.
The gate simulation repeats each run from four starts on two netlists, so the change adds
about 14 minutes of processor time there.

=============================== ============================ ===================================
Run                             Patched RTL                  Release 1.3 RTL, patched bench
=============================== ============================ ===================================
twelve runs of the bench list   pass (``make metal1-bench``, fail in 8 runs on ID
                                and in Verilator)
``dropped_saturation``          pass                         fail: ID, then DROPPED 0x0001 at
                                                             65,537 packets
``errors``                      pass                         fail on ID before the DROPPED test
``empty_saturation``            pass                         fail: ID, then EMPTY 0x0001 and
                                                             0x007F
=============================== ============================ ===================================

Not covered
-----------

The EMPTY limit is not in the bench list, so neither the gate simulation nor the mutants see
it. A core reset is seen to clear each counter only from a small count, and a commit from
0xFFFF. The DROPPED test has not yet run on the routed netlist of release 1.3.1.
