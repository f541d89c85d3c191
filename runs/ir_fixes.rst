IR drop fixes
=============

This table holds every change made to the power grid, its vias, the
placement of the SRAMs or the clock buffers for static IR drop, at both
levels, with the timing before and after. Sign-off judges the drop at the
workload power (limit 0.48% in the tile and 1.92% in the top), and
``make check-ir`` judges the sum across the hierarchy at 1.25 times that
power (limit 3%).

The figures of a row come from the run named in it. "Own analysis" is the
grid analysis of the open place-and-route tools on a database of the flow,
with sign-off's layer and via resistances and the instance power of the
run named, solved outside the flow to choose a change. Only the rows marked
"flow" are in the flow that ``make signoff`` builds. A blank means that the
run did not record the figure.

Each SRAM is charged the power of its view at the workload, 5.85 mW, which
is an estimate, since the view is not characterized. The specification
estimates 4 mW. Until the locked limits changed, sign-off added 4 mW to
the view's figure and charged 9.85 mW, and the rows of the top up to T2
were read at that charge. A sign-off run with ``--only`` does not read the
tile's own run, and charges each tile 0 W: rows T1, T2 and the first figure
of T7 leave out the tiles' 93 mW, which row T7's own analysis puts back.

Tile
----

.. list-table::
   :header-rows: 1

   * - Row
     - Change
     - Called for by
     - Drop VDD / VSS, worst place
     - Setup WNS / TNS at SS
     - Hold at SS / FF
     - Overflow, router viol.
     - Tracks and cells
   * - R1
     - One more M6 pair along the north edge, over the rows of the ``pt_in`` buffers (flow)
     - The first whole sign-off's map: 9.87 mV at the ``pt_in`` buffers of the north rows, 4 um from the last M6 strap
     - 1.81% / 1.48% -> 1.28% / 0.93% (own analysis)
     - -13.1 -> -17.7 ps / -1.08 ns -> not recorded
     - -0.4 -> not recorded
     - 0 and 0
     - One M6 pair, 2 straps of 0.288 um, across the tile
   * - R2
     - Eight M5 pairs between the stock ones over the pass-through band (flow)
     - The same map: 4.9 mV in the pass-through band, where 257 flops toggle every cycle; single-cut via stacks from M5 to the M2 rails
     - 1.28% / 0.93% -> 0.58% / 0.42% (own analysis); sign-off 1.41% / 1.19% -> 0.27% / 0.28% (release)
     - -17.7 -> -23.9 ps / -3.83 ns (route of ``rqn_tile_full``)
     - not recorded -> -0.5 ps / not recorded
     - 0 and 0
     - About 65 M5 tracks over the bus; the bus still lands on every third free track
   * - R3
     - Setup recovered by the routed ECO (flow)
     - R1 and R2 took 10.8 ps of setup (row 1 of the hold-repair table in ``rqn_tile_full.rst``)
     - 0.27% / 0.28% (release run, unchanged)
     - -23.9 -> +0.7 ps / -3.83 -> 0 ns
     - -0.5 -> +6.8 / +4.4 ps
     - 0 and 0
     - 25 clock-delay buffers and the ECO's repair

Top
---

.. list-table::
   :header-rows: 1

   * - Row
     - Change
     - Called for by
     - Drop VDD / VSS, worst place
     - Setup WNS / TNS at SS
     - Hold at SS / FF
     - Overflow, router viol.
     - Tracks and cells
   * - T0
     - Released grid: M8 and M9 pairs of 1.6 um straps every 40 um, one feed strap a bump
     - (the release run, commit 8f7d5f6)
     - 7.67% at vault group 0's high SRAM / 7.43% at vault group 4's low SRAM
     - +7.1 ps / 0
     - +33.4 / +10.1 ps
     - 0 and 0
     - --
   * - T1
     - M8 and M9 pairs every 10 um (trial)
     - The release map: 6.3 to 7.7% at the SRAMs, up to 3.4% in the vault-group logic at both ends of the spine
     - 3.10% / 3.79%, at the SRAMs of vault groups 5 and 6 (sign-off ``--only ir``, tiles at 0 W)
     - met in the flow's final report
     - flow's final report +9.2 ps
     - 0 and 0
     - M8 and M9 only, which carry no signal
   * - T2
     - T1 and the SRAMs' own grid twice as dense: M5 every 1.08 um, M6 and M7 every 2.16 um (trial)
     - T1's map: the SRAMs still over 1.92% at 14 mA each
     - 2.54% / 3.03%, SRAMs of vault groups 5 and 6 near the south edge (tiles at 0 W)
     - met in the flow's final report
     - flow's final report +8.7 ps
     - 0 and 0
     - M5 to M7 over the SRAMs only
   * - T3
     - Grid of rows T4 to T6 solved on the released routed top, with the SRAMs moved to their new sites and 5.85 mW an SRAM (own analysis)
     - T2: 1.6 um M9 strap carried each bump's current, about 8.8 mV of the drop along 20 um of strap; SRAMs beside the die edge fed from one side
     - SRAMs 0.90% / 0.76%; other cells up to 1.18% / 1.33%, all of them beside the old SRAM sites (own analysis)
     - not a layout
     - not a layout
     - not a layout
     - not a layout
   * - T4
     - M8 and M9: 1.48 um straps alternating VDD and VSS every 2.5 um, three straps of each rail under every pad, fed on all three (flow)
     - T2 and the arithmetic of T3: a 16 um pad over one strap feeds it alone
     - see T7
     - see T7
     - see T7
     - see T7
     - M8 and M9 only. 1.05 million V8 cuts a rail, 0.41 million V7 cuts
   * - T5
     - SRAM grid of T2, and every SRAM inside the outer bump rows, in a bump cell of each rail of its own (flow)
     - T1, T2: SRAMs outside the first bump row drew their current from one side
     - see T7
     - see T7
     - see T7
     - see T7
     - M5 to M7 over the SRAMs
   * - T6
     - SRAM clock buffers one M5 pitch (5.4 um) out from the macro (flow)
     - T2's map without the SRAMs: the hottest cells were the 16 SRAM clock buffers (2.15% and 2.44%), on row stubs fed on one side
     - see T7
     - see T7
     - see T7
     - see T7
     - 16 buffers moved, none added
   * - T7
     - T4 to T6 together, first layout (the build of commit ``018d8e3``)
     - Rows T3 to T6
     - 1.10% at a clock buffer (146.6, 482.0) / 1.02% at a clock buffer (138.0, 453.6), SRAMs 0.84% / 0.74% (sign-off ``--only power,ir``, tiles at 0 W); 1.11% / 1.00% with the tiles at 11.61 mW (own analysis of that layout)
     - flow's final report WNS 0 / TNS 0
     - flow's final report +9.4 ps
     - 0 and 0; DRC and routing pass
     - as T4 to T6
   * - T8
     - T4 to T6 in the release run of commit ``ac4a338`` (release 1.0), the flow that ``make signoff`` builds (flow)
     - (the run record of that run, ``warbler_rqn_full.rst``)
     - 0.85% at the SRAM ``u_vault_group_0.u_sram_high`` (109.6, 467.5) / 0.86% at a clock buffer (202.4, 455.8), with the tiles at 11.61 mW and the SRAMs at about 5.85 mW (sign-off ``ir``, the same in the ended first run and in the second whole run, which passed); at 1.25 times with the tile's drop added 1.06% (7.40 mV, same SRAM) / 1.07% (7.51 mV, same clock buffer), ``make check-ir`` on the second run's report
     - +11.5 ps / 0 (sign-off slack); flat timing +15.2 ps / 0
     - +28.0 / +7.6 ps (sign-off slack); flat +7.1 / +4.4 ps
     - 0 and 0; DRC, routing and grid checks pass
     - As T4 to T6; the top places 119,241 cells of its own (135,126 in T0)

Between T7 and T8 the top gained a routed ECO stage for the slew limit
(``flow/warbler_rqn/eco.tcl``), which is not a change for IR drop: after
the new grid, a few link nets that the router took round a crowded region
ended over the 320 ps slew limit (3 pins in T7, 12 in the release build of
commit ``906daa3``). A first attempt, a second routed repair of the limits
in a tool hook, fixed none of them and was taken out. The ECO puts one
repeater halfway along each such net and routes again what moved; in the
release build it placed 4 repeaters, and sign-off's electrical check passes
(``warbler_rqn_full.rst``).
