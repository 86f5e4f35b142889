R07 and R08 Release 1.1
=======================

Release 1.1 is a functional ECO on the routed database of release 1.0. The patch
(``eco/rtl.patch``) makes each domain see the other's internal reset through a two-flop
synchronizer. With both domains in reset, the ring side drops the commit request and the core
side drops its echo, so the handshake leaves the resets known from an unknown start. The ring
side also raises a transfer of its own after such a drop. That flag (``resend``) came from review
row E1 of the design review: without it the core could load a transfer that the ring side then
dropped, and spend its reload request on it. ``eco/tb.patch`` adds the reset runs.

Run
---

R07 is the whole sign-off run with ``--record`` on the ECO database. It was built in the working
checkout from the patch of commit aa5e036, which is the same patch as the release, and the bench
before ``eco/tb.patch``, with eleven runs::

   make eco1-layout eco1-gds eco1-netlist
   signoff run signoff/evenlode_rvd_eco1.toml -j 6 --record

It took 92 minutes and ended::

   PASS  frozen       7 of 7 items passed, 884 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evenlode_rvd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

R08 is the run under the release bars, from a clean checkout of commit b5169d1 (tag ``v1.1``),
with the twelve bench runs of the final ``eco/tb.patch``::

   make eco1-signoff SIGNOFF_FLAGS=--release

Its own checks passed as R07's below, and the ECO's DEF came out the same as R07's (SHA-256
52259731...). The sign-off run took 94 minutes and ended::

   PASS  gatesim      24 of 24 items passed, 3910 s
   PASS  mutants      2 of 2 items passed, 4702 s
   PASS  routing      6 of 6 items passed, 5611 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evenlode_rvd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal R07's, except the bench with twelve runs (16 items, and 24 on the netlist),
mutants 96.7% of all and 95% of control (survivors 16 and 102 only), and branch coverage 99.2%.

The ECO stage
-------------

``make eco1-layout`` synthesizes the patched copy of the RTL (102,971 cells, 27,471 registers)
and compares it with the routed 1.0 netlist (``scripts/eco_patch.py``). Registers pair by name.
Every net is given its values over 4,096 random register states and inputs, and a register
whose next state differs is changed. Nine registers of ``u_dispatch.store_left`` differ outside
the patched units, in states that synthesis was free to treat as unreachable; they keep their
routed logic, which equivalence then proves right. Of each changed cone only the gates whose
output no routed net already carries are copied. The stage (``flow/eco_functional.tcl``) opens the
routed 1.0 database, removes the fill, places the new cells beside the register that they feed
with every other cell locked, reroutes the touched nets and fills again. It took 25 s::

   changed registers: 2 u_regs.u_active.echo$_DFFE_PP_ u_regs.u_shadow.request$_DFFE_PP_
   added registers: 5
   added cells: 20
   removed cells: 6
   figure eco_nets_touched             47
   figure eco_route_violations         0

.. list-table:: The patch in the layout (R07)
   :header-rows: 1

   * - Change
     - Cells
   * - Added flops, not on the scan chains
     - ``u_regs.u_shadow.u_core_reset_sync.first`` and ``.second``,
       ``u_regs.u_active.u_ring_reset_sync.first`` and ``.second``, ``u_regs.u_shadow.resend``
       (DFFHQNx1)
   * - Added gates
     - 15: the next state of the request (10 around ``u_regs.u_shadow.request``) and of the echo
       (5 around ``u_regs.u_active.echo``)
   * - Removed gates
     - ``u_regs.u_shadow._0274_``, ``_0275_``, ``_0276_``, ``_0277_``, ``u_regs.u_active._2101_``,
       ``_2102_``
   * - Moved or resized cells
     - none
   * - Nets rerouted (sign-off ``frozen``)
     - 78

The new flops stay off the scan chains, so that the chains keep the length and order of release
1.0 and its test patterns still shift, and because a chain must not end on a synchronizer's first
stage. Their clock pins join the clock tree leaf nets of the request and echo flops. The picture
``doc/eco1_cells.png`` shows the new cells highlighted in the routed layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (1.0)
     - R07 (1.1)
     - Goal of the ECO
   * - Cells added, removed, moved
     - -
     - 20, 6, 0
     - at most 60 and 10
   * - Nets rerouted
     - -
     - 78
     - at most 2,000
   * - Setup slack, func SS
     - +17.6 ps
     - +17.6 ps
     - at least +12.6 ps
   * - Hold slack, func SS / TT / FF
     - +25.9 / +13.7 / +7.4 ps
     - +25.9 / +13.7 / +7.4 ps
     - FF at least +2.4 ps
   * - Setup slack, shift SS
     - +4,037.9 ps
     - +3,942.9 ps
     - -
   * - Static IR drop, worst rail
     - 2.62% (18.4 mV)
     - 2.62% (18.4 mV)
     - at most 2.63%
   * - M6 and M7 strap shares (own check)
     - 23.4% and 3.0%
     - 23.4% and 3.0%
     - unchanged
   * - Power on the workload
     - 141.8 mW
     - 141.8 mW
     - -
   * - Cells (sign-off count), registers
     - 102,967, 27,466
     - 102,953, 27,471
     - -
   * - Cell area, utilization
     - 20,468.3 um2, 60.24%
     - 20,470.5 um2, 60.24%
     - -
   * - Wire length
     - 1,017,708 um
     - 1,018,176 um
     - -
   * - Clock skew, port skew at SS
     - 36.9 ps, 15.7 ps
     - 36.9 ps, 15.7 ps
     - -
   * - Coverage, lines and branches
     - 99.6%, 99.0%
     - 99.6%, 99.0%
     - -
   * - Mutants killed, all and control
     - 96.7%, 95%
     - 93.3%, 95%
     - -

The sign-off count of cells comes from the synthesis of the patched RTL, which came out smaller
than 1.0's, while the layout holds 14 cells more than 1.0's (118,004 placed cells against
117,990). The worst setup and hold paths are those of 1.0. The shift-mode figure
fell by 95 ps on the path from ``ring_in_addr[3]`` to ``u_regs.u_node.out_data[18]``: the new
request logic takes its inputs from the ring node's offset decode, and the two stages
``u_regs._2197_`` and ``u_regs._2198_`` on that path read 38 and 43 ps slower under the added load.
The same path keeps almost 4 ns in both modes, whose ring budgets leave 5.5 ns.

R07 left three mutants alive in the patched RTL: 9 (``u_ring_reset_sync.second`` stuck at 0, so
that the core drops its echo in every core reset), 16 (the former 15) and 102. The reset runs of
``eco/tb.patch`` were added after R07, and in R08 they killed mutant 9.

Own checks
----------

``make eco1-own-checks`` on the same database passed: seven-layer technology, slack, SLVT share,
removed layers (``pass  no shape on M8, M9, V7, V8, V9, Pad``), strap shares
(``pass  M6: 3274 tracks, 78 strap shapes, straps take 23.4% of the track length``), keep-out,
clock and port registers, scan shift through all 16 chains with the 1.0 chain table, the
four-state reset simulation on the patched RTL and on the ECO's routed netlist at ring pin skews of
-40, -10, 0 and +10 ns (``clk outputs unknown in 0 of 2000 cycles``), and equivalence of the
routed scan netlist with the patched RTL (equal at 2,923 compare points, in 74 s). At +30 ns the routed netlist shows unknown outputs for 66 of 2,000 ``clk``
cycles before the ring side's own transfer clears them, which the specification states; that
skew is not among the checked runs. The four-state run of the 1.0 netlist still fails as listed in
``tests/misses`` (1,993 of 2,000 cycles). The floorplan check was not run again: the outline and
placement are compared with 1.0 in the ``[frozen]`` table instead.

Hand-off
--------

``make handoff`` wrote the 12 views of 1.1 in ``build/eco1/layout/handoff`` in 5 minutes, the
abstract's check and the removed-layer count passing. ``make eco1-handoff-sta`` gave the same
figures as for 1.0::

   worst slack max 10.588
   worst slack min 25.728

Hand-off timing against sign-off
--------------------------------

This section explains the gap between the hand-off timing session of R06 (+10.6 ps) and R06's
sign-off (+17.6 ps). The sessions read the R06 layout folder; the 1.1 views give the same figures.

The sign-off run of R06 and ``make handoff-sta`` find the same worst setup path at SS in the
functional mode. It starts at ``u_lane[4].u_idct.u_column.products[1][0]$_DFFE_PP_/CLK`` and ends
at ``u_lane[4].u_idct.u_column.sums[53]$_DFFE_PP_/D``, both on ``clk``, through 26 stages of the
column adder of lane 4. Sign-off gives it +17.587 ps and the plain OpenSTA session of the hand-off
views +10.588 ps. The worst hold path at SS is also common to both, from
``u_lane[1].u_idct.u_row.total[5]$_DFFE_PP_`` to the scan input of
``u_lane[1].u_idct.u_row.odd_total[7]$_DFFE_PP_`` (+25.878 and +25.728 ps).

The whole gap lies in the parasitics. Sign-off extracts with OpenRCX from ``6_final.def`` after
setting the kit's via resistances (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6).
``flow/handoff_parasitics.tcl`` writes the hand-off SPEF with the router's own extraction of
``6_final.odb``, which the flow's final timing also uses (``6_final_setup_worst_slow_ns 0.011``).
Both use the same rules file and both carry the via resistances, but over the 124,954 nets that
both annotate the router's extraction gives 177.7 pF of wire capacitance against 165.2 pF (+7.6%),
and 1.8% less resistance. Every net of the worst path reads more capacitance (the launching
register's ``QN`` net 3.163 fF against 2.950 fF), so each stage is about 0.3 ps slower:

.. list-table:: Worst setup path at SS, func mode (ps)
   :header-rows: 1

   * - Part
     - Sign-off parasitics
     - Hand-off parasitics
     - Change of slack
   * - Launch clock arrival
     - 387.450
     - 387.550
     - -0.100
   * - Register and data path
     - 847.120
     - 855.153
     - -8.033
   * - Capture clock arrival, less one period
     - 329.464
     - 330.149
     - +0.685
   * - Clock reconvergence pessimism
     - 32.946
     - 32.845
     - -0.101
   * - Library setup time
     - 32.253
     - 31.703
     - +0.550
   * - Slack
     - 17.587
     - 10.588
     - -6.999

The sessions below start from the hand-off session (the R06 views and the Liberty list of
``scripts/handoff_sta.tcl``, in OpenSTA with four threads) and replace one input at a time with what
sign-off used. The input path is the worst from a port (``m_axis_tready`` to
``u_demosaic.u_seq.reserved[3]$_SDFF_PP0_``), and the output path the worst to a port
(``u_demosaic.u_axis_out.m_tvalid$_SDFFE_PP0P_`` to ``m_axis_tvalid``).

.. list-table:: Slack at SS, func mode, one change at a time (ps)
   :header-rows: 1

   * - Session
     - Setup
     - Input path
     - Output path
     - Hold
   * - Hand-off views as built
     - 10.588
     - 17.409
     - 105.587
     - 25.728
   * - SEQ Liberty replaced by sign-off's copy (clock gate arc without its condition)
     - 10.588
     - 17.409
     - 105.587
     - 25.728
   * - Sign-off's timer settings (OCV, recovery and removal, gating checks)
     - 10.588
     - 17.409
     - 105.587
     - 25.728
   * - Constraints as sign-off held them (``effective.sdc``, other reference pins)
     - 10.587
     - 21.166
     - 101.830
     - 25.728
   * - OpenRCX parasitics without via resistance
     - 20.660
     - 21.989
     - 100.877
     - 26.455
   * - OpenRCX parasitics with the via resistances (sign-off's ``SS.spef``)
     - 17.587
     - 20.403
     - 95.120
     - 25.878
   * - All of sign-off's inputs together
     - 17.587
     - 23.814
     - 91.709
     - 25.878
   * - Sign-off run, R06 (``report.json`` and ``setup.rpt``)
     - 17.587
     - 23.8
     - 91.709
     - 25.878

Sign-off's SPEF alone closes the gap, so the extractor accounts for the 7.0 ps. Within it, the
capacitance gives +10.1 ps and the via resistances -3.1 ps. Sign-off's timer settings are already
the plain timer's defaults, and its Liberty copy changes nothing in this mode. Sign-off reads the
DEF and the hand-off session the scan netlist, which have the same connections. At FF the router's
extraction is not pessimistic. With the hand-off SDC the worst hold reads +7.635 ps on the hand-off
SPEF and +7.373 ps on sign-off's, which is sign-off's figure.

The standalone SDC of each mode, read into OpenSTA and written back with ``write_sdc``, equals the
constraints that sign-off held at SS (``timing/MODE/SS/effective.sdc``) line for line, except for the
reference pins of the port delays. The periods (952 ps, 10,000 ps in shift and for ``ring_clk``),
uncertainties (30 and 10 ps, 300 and 10 ps), port budgets (380, 475 and 4,500 ps, 380.8 ps on the
scan ports in func and 4,000 ps in shift), the driver (``BUFx4_ASAP7_75t_R`` on every input, clocks
included), the 5 fF load, the 5% derates on cells and nets with 10% on the SRAMs, propagated clocks,
case analysis and exceptions all match ``constraints/func.sdc``, ``constraints/shift.sdc``, the
sign-off configuration and the limits file. ``flow/handoff_sdc.tcl`` was therefore left unchanged.
With the present scripts it rebuilt the same SDC byte for byte, and the session again gave +10.588
and +25.728 ps.

The reference pins differ on purpose. Sign-off chooses the register nearest the mean clock arrival
at each corner, at SS ``g_lane_gate[0].linger[1]$_SDFFE_PP1P_/CLK`` and
``u_regs.u_shadow.qmat[551]$_DFFE_PP_/CLK``. One standalone SDC has to serve SS, TT and FF, so the
hand-off names the register nearest the mean over all three on its own parasitics,
``u_lane[0].u_vld.buffer[178]$_DFFE_PP_/CLK`` and ``u_regs.u_shadow.qmat[578]$_DFFE_PP_/CLK``.
On the hand-off SPEF at SS that ``clk`` pin is 0.002 ps from the mean of the 26,287 registers, and
sign-off's pin 1.128 ps before it. On sign-off's SPEF the hand-off pin is 0.737 ps after the mean at
SS, 0.488 ps at TT and 0.437 ps at FF. The timer counts a setup budget from the reference pin's
late arrival. ``buffer[178]`` sits behind two clock gates and has a wider spread of early and late
arrival than ``linger[1]``, so its late arrival is 3.8 ps later and the port paths move by that
amount. The paths between registers do not change.

In shift mode the hand-off session does not match sign-off. With ``scan_en`` held at 1, OpenSTA
passes no rising edge through the kit's ICG model. Sign-off reads a copy of the SEQ Liberty without
the condition on the ICG's ``CLK`` to ``GCLK`` arc. On sign-off's parasitics, the hand-off session
in shift mode leaves 53,306 endpoints unconstrained and reads +8,312.169 ps of setup slack. With
sign-off's Liberty copy it reads +4,038.099 ps of setup and +25.878 ps of hold slack. ``make handoff-sta`` runs the func mode unless
told otherwise, so R06's figures are not affected.

Not checked in this comparison:

The TT corner was not compared, and neither were the Liberty timing models of the hand-off. Shift
mode was timed only with the hand-off's reference pins. No third extraction was run to tell which of
the two capacitance figures is nearer the truth. The figures above come from sessions on the R06
layout folder, not from a new sign-off run.

Not checked
-----------

No run of the whole sign-off of 1.0 was made for this release; R06 stands for it, and make still
rebuilds the 1.0 database with the same DEF (SHA-256 52407d65... before and after). The new flops
are not covered by scan test. Review row E4 is not shown to be reached by its test. The DRC deck
ran on 150 of the die's 748 windows.
