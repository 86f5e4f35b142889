R03 First whole sign-off run
============================

Run
---

``make final gds LAYOUT_DIR=build/r03`` (synthesis to GDS in about 6 minutes at 8 threads), then
``signoff run signoff/evenlode_rvd.toml -D layout=build/r03 -j 4`` (about 90 minutes). Verdict FAIL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +12.4 / +151.5 / +220.1 ps
   * - Hold slack, func SS / TT / FF
     - +23.8 / +14.0 / +6.3 ps
   * - Clock latency, skew, port skew
     - 344 ps, 43 ps, 13.5 ps
   * - Clock slew at typical
     - 34.6 ps
   * - Power on the workload
     - 140.8 mW (macros 99.9 mW from the specified SRAM power)
   * - Static IR drop
     - 2.59% (18.1 mV)
   * - Coverage
     - 99.6% of lines, 99.0% of branches
   * - Mutants
     - 90% of all, 90% in control
   * - DRC, LVS
     - pass (0 violations beyond the stock markers)

Failures and fixes
------------------

- crossings: no ``[[crossing]]`` entry. The five handshake synchronizers, both reset synchronizers and
  the two qualified transfers (shadow to active set, status hold to snapshot) are now listed.
- electrical: 81 ports met logic with no buffer. Placement now runs ``buffer_ports``.
- sdc: the scan ports had no port budget in ``func``. Entries were added; the early run on the placed
  design then passed sdc 21 of 21.
- routing: the router's checker stopped with DRT-0233, because the seven-layer LEF keeps V9 above M7.
  A check of the same layout with V9 removed from the LEF passed routing 6 of 6. The set-up script is
  not changed yet, so the item stays open.
- record: no recorded run yet.

Not run
-------

A second whole run (R04, with the fixes above) was started and had not finished when these records
were written.
