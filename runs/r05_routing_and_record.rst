R05 Routing closed and the first recorded run
=============================================

Run
---

The set-up script of c7f4b2b removes V9 and Pad together with M8, M9, V7 and V8. The whole flow and
sign-off ran from a clean checkout of 151a724 with ``make signoff SIGNOFF_FLAGS=--record``. The
layout took 4.5 minutes and the sign-off run 92 minutes at six jobs. The own checks of that commit
stopped at the SLVT share, whose netlist reader did not take the router's netlist format (fixed in
594e139, below), so ``make signoff-run SIGNOFF_FLAGS=--record`` was started by hand on the same
layout.

::

   PASS  routing      6 of 6 items passed, 5464 s
   PASS  drc          3 of 3 items passed, 4953 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row evenlode_rvd:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL evenlode_rvd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Diagnosis and fix
-----------------

Routing passed all six items once V9 and Pad were gone, so its row left ``signoff/pending``. The only
failure was the ``record`` row still standing in ``signoff/pending`` after the run had written
``runs/signoff.csv``. The file was committed and the row removed in 9d72ba3, which left the pending
list empty. The new goal on the die area (at most 74,000 um2) passed at 72,563.6 um2.

The layout is the same as R04's: the removed layers lie above M7, where nothing was routed, so every
figure equals R04's.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - R04
     - R05
   * - routing
     - ERROR, DRT-0233 on V9
     - PASS, 6 of 6
   * - record
     - ERROR, no ``runs/signoff.csv``
     - FAIL only on the stale pending row
   * - goals
     - 4 of 4
     - 5 of 5, the die area goal added
   * - Setup slack, SS
     - +17.6 ps
     - +17.6 ps
   * - Hold slack, FF
     - +7.4 ps
     - +7.4 ps
   * - Static IR drop, worst rail
     - 2.62%
     - 2.62% (VSS), 2.59% (VDD)
   * - Power on the workload
     - 141.8 mW
     - 141.8 mW

Own checks
----------

``make own-checks LAYOUT_DIR=build/r05`` with the checks of 594e139 passed every check on the same
layout: seven-layer technology, slack, SLVT share 5.5% of 117,990 cells, start utilization 58.46%,
no shape on M8, M9, V7, V8, V9 or Pad, strap shares 23.4% on M6 and 3.0% on M7, an empty keep-out,
port registers within 15.7 ps (``clk``) and 5.9 ps (``ring_clk``) of the mean at every corner, scan
shift through all 16 chains, the four-state reset simulation on the RTL, and equivalence of the
routed scan netlist in 88 s. The four-state simulation of the routed netlist fails and is listed in
``tests/misses``. ``make check-negatives`` showed each check failing on a bad input (12 of 12).

Not checked
-----------

The DRC deck ran on 150 of the die's 748 windows, drawn by its seed. The bench and mutant figures of
this run come from the ten runs of 151a724; the eleventh run (``contention``) came later.
