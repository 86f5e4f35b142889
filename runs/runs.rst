Runs
====

One row a run that decided something; each has its record beside this table. Slack is setup at the
SS corner, hold at the FF corner; ``-`` means not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01 trial synthesis
     - 5cc4009
     - synthesis
     - -46 (estimate)
     - -
     - -
     - -
     - -
     - -
   * - R02 first placement
     - 181cb84
     - global route
     - +17
     - 0
     - -
     - 131 tracks
     - -
     - 18,623
   * - R03 first full sign-off
     - 272c8eb
     - GDS, whole sign-off
     - +12 (sign-off, SS)
     - 0
     - +6 (sign-off, FF)
     - 0
     - 0
     - 20,576
   * - R04 second full sign-off
     - e46efa9
     - GDS, whole sign-off
     - +17.6 (sign-off, SS)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 20,468
   * - R05 routing and record
     - 151a724
     - GDS, whole sign-off
     - +17.6 (sign-off, SS)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 20,468
   * - R06 release 1.0
     - 9d72ba3
     - GDS, release sign-off, PASS
     - +17.6 (sign-off, SS)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 20,468
   * - R07 release 1.1, record (ECO)
     - aa5e036
     - ECO on R06's database, whole sign-off, PASS
     - +17.6 (sign-off, SS)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 20,470
   * - R08 release 1.1 (ECO)
     - b5169d1
     - ECO, release sign-off, PASS
     - +17.6 (sign-off, SS)
     - 0
     - +7.4 (sign-off, FF)
     - 0
     - 0
     - 20,470
   * - R09 release 1.2, first build and probes
     - cdf45a2, 84c8e03
     - GDS, sign-off with ``--only`` and ``--early``
     - +13.4 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0
     - -
   * - R10 release 1.2, first whole run
     - f22d94d
     - whole sign-off, stopped at FAIL (frozen pins)
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - R11 release 1.2, record
     - 92060df
     - GDS, whole sign-off, PASS
     - +21.2 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - 20,465
   * - R12 release 1.2, release
     - 752e9ae
     - GDS, release sign-off, PASS
     - +21.2 (sign-off, SS)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - 20,465
   * - R13 release 1.3, record
     - 12253d0
     - GDS, whole sign-off, PASS
     - +18.0 (sign-off, SS)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0
     - 20,811
   * - R14 release 1.3, release
     - ba1e514
     - GDS, release sign-off, PASS
     - +18.0 (sign-off, SS)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0
     - 20,811
   * - R15 release 1.3.1, metal change
     - 1972677
     - GDS, own checks, sign-off with --only (frozen, structure, placement, equiv), PASS
     - +9 (router, SS); +13.9 through the change
     - 0
     - +8 (router, FF)
     - 0
     - 0 on the new branches
     - 20,811
   * - R16 release 1.3.1, record
     - 8933fc7
     - GDS, whole sign-off, FAIL (routing: 5 cut shorts, 2 M4 min-area)
     - +18.0 (sign-off, SS)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 7
     - 20,811
   * - R17 release 1.3.1, second ECO, record
     - 71e56db
     - GDS, whole sign-off, PASS
     - +18.0 (sign-off, SS)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0
     - 20,811
   * - R18 release 1.3.1, release
     - 88df48c
     - GDS, release sign-off, PASS
     - +18.0 (sign-off, SS)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0
     - 20,811
   * - R19 census and drift of release 1.3.1
     - 5cf7d82 to ff6bb2f
     - census and slack views of the held database (read only)
     - +17.5 (sign-off view, SS)
     - 0
     - +7.7 (sign-off view, FF)
     - 0
     - 0
     - 20,811
   * - R20 release 1.4, 1.3 flow
     - 6cd871c
     - GDS, census
     - +30 (router RC, SS)
     - 0
     - +4 (router RC, FF)
     - 0
     - 0
     - 20,553
   * - R21 release 1.4, delay cells
     - da28fd3
     - GDS, census
     - +12 (router RC, SS)
     - 0
     - +4 (router RC, FF)
     - 0
     - 0
     - 20,375
   * - R22 release 1.4, SRAM clock trial
     - da28fd3 and a local setting
     - GDS, census, sign-off power only (40.40 mW cells)
     - +13 (router RC, SS)
     - 0
     - +5 (router RC, FF)
     - 0
     - 0
     - 20,313
   * - R23 release 1.4, threshold recovery
     - 575eeea
     - GDS, census
     - +15 (router RC, SS)
     - 0
     - +7 (router RC, FF)
     - 0
     - 0
     - 20,358
   * - R24 release 1.4, margins trial
     - 575eeea and local settings
     - GDS, not kept (9,519 hold cells)
     - +4 (router RC, SS)
     - 0
     - +15 (router RC, FF)
     - 0
     - 0
     - -
   * - R25 release 1.4, scan order
     - 8c6b761 and local settings
     - routed stage, stopped
     - +7 (router RC, SS)
     - 0
     - +11 (router RC, FF)
     - 0
     - 0
     - -
   * - R26 release 1.4, margins
     - 335e689
     - GDS, census
     - +12 (router RC, SS)
     - 0
     - +8 (router RC, FF)
     - 0
     - 0
     - 20,186
   * - R27 release 1.4, tree
     - c38bfe2
     - GDS, own checks, sign-off slack only
     - +19.1 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0
     - 20,051
   * - R28 release 1.4, margins 12 ps
     - 0d38cab
     - GDS, own checks
     - +12 (router RC, SS)
     - 0
     - +12 (router RC, FF)
     - 0
     - 0
     - 20,109
   * - R29 release 1.4, record
     - 0d38cab
     - GDS, whole sign-off, FAIL (goals: the power goal's form)
     - +18.1 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - 0
     - 20,109
   * - R30 release 1.4, record
     - 0d38cab
     - GDS, whole sign-off, PASS
     - +18.1 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - 0
     - 20,109
   * - R31 release 1.4, release
     - 4ebac4b
     - GDS, release sign-off, PASS
     - +18.1 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - 0
     - 20,109
   * - R32 release 1.5, layout
     - 1ad7e1f
     - GDS, own checks pass
     - +11 (router's extraction, SS)
     - 0
     - +12 (router's extraction, FF)
     - 0
     - 0
     - -
   * - R33 release 1.5, slack and frozen on R32
     - 1ad7e1f
     - sign-off slack PASS, frozen cannot read the pin file
     - +19.7 (sign-off, SS)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0
     - -
   * - R34 release 1.5, record on R32
     - 1ad7e1f
     - GDS, whole sign-off, FAIL (goals: leakage 2.5076 mW over 2.498)
     - +19.7 (sign-off, SS)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0
     - 20,185
   * - R35 release 1.5, layout with recovery on the routed database
     - faddf62
     - GDS, own checks pass
     - +10 (router's extraction, SS)
     - 0
     - +11 (router's extraction, FF)
     - 0
     - 0
     - -
   * - R36 release 1.5, record on R35
     - faddf62
     - GDS, whole sign-off, PASS
     - +17.4 (sign-off, SS)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 20,184

   * - R37 release 1.5, release
     - 236cf31
     - GDS, release sign-off, PASS
     - +17.4 (sign-off, SS)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 20,184
