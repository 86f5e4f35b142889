R01 Trial synthesis and the lane count
======================================

Run
---

The whole RTL was synthesized flat at the SS corner with the LVT, RVT and SLVT libraries and the four
SRAM views, against a clock-only constraint (``clk`` 952 ps, ``ring_clk`` 10 ns), for
``LANES`` = 3, 4 and 5. A hierarchical run at five lanes gave the share of each unit. The figures are
the synthesis tool's own estimates before placement.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Worst slack at 952 ps (estimate)
   * - 3
     - 80,507
     - 19,422
     - +1 ps
   * - 4
     - 95,522
     - 23,308
     - -31 ps
   * - 5
     - 113,870
     - 27,194
     - -46 ps

.. list-table:: Cells by unit, hierarchical run at five lanes (124,579 in all, about 9% above flat)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Plan
   * - ``u_lane[i]``, each
     - 16,263
     - 3,278
     - 12,500
   * - ``u_demosaic``
     - 17,573
     - 5,209
     - 6,000
   * - ``u_reorder``
     - 11,599
     - 3,702
     - 3,000
   * - ``u_regs``
     - 11,842
     - 2,381
     - 5,500
   * - ``u_dispatch``
     - 1,662
     - 458
     - 1,500
   * - top logic
     - 574
     - 164
     - 500

Diagnosis
---------

Every unit came out larger than planned. The lane's IDCT holds an 8 x 8 transpose of 21-bit values
(1,344 flops) and eight multipliers. The demosaic holds three rows of window words and an 8-entry output
FIFO, which is the minimum for full rate. The register set's five 128-to-1 matrix lookups take about
4,500 cells. The worst path at five lanes runs inside the IDCT, from the phase counter to the column
products.

Decision
--------

Three lanes come nearest the planned 78,000 cells, but they give 2.6 photosites per cycle and 14 SRAMs,
so they miss two goals of the specification: 3.8 pixels per cycle and the macro area of 21,471 um2
(all 18 SRAMs). Five lanes meet both and stay inside the specification's planned size of 156,000
cells. ``LANES`` therefore stays at 5, and the cell count is reduced where it costs nothing: the packers
hold two words a lane instead of four (about 4,400 cells fewer at five lanes), and the lane's row pass
was made output-serial (about 1,700 cells fewer a lane). The cell count stays well above 78,000.
