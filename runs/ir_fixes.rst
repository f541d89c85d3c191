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
the view's figure and charged 9.85 mW, and the rows of the top up to T3
were read at that charge.

Tile
----

====  ===================================  ====================================  ==========================  =====================  ===================  ===========  ==============================
Row   Change                               Called for by                         Drop VDD / VSS, worst       Setup WNS / TNS at SS  Hold at SS / FF      Overflow,    Tracks and cells
                                                                                 place                                                                   router viol.
====  ===================================  ====================================  ==========================  =====================  ===================  ===========  ==============================
R1    One more M6 pair along the north     The first whole sign-off's map:       1.81% / 1.48% -> 1.28% /    -13.1 -> -17.7 ps /    -0.4 -> not          0 and 0      One M6 pair, 2 straps of
      edge, over the rows of the           9.87 mV at the ``pt_in`` buffers of   0.93% (own analysis)        -1.08 ns -> not        recorded                          0.288 um, across the tile
      ``pt_in`` buffers (flow)             the north rows, 4 um from the last                                recorded
                                           M6 strap
R2    Eight M5 pairs between the stock     The same map: 4.9 mV in the           1.28% / 0.93% -> 0.58% /    -17.7 -> -23.9 ps /    not recorded ->      0 and 0      About 65 M5 tracks over the
      ones over the pass-through band      pass-through band, where 257 flops    0.42% (own analysis);       -3.83 ns (route of     -0.5 ps / not                     bus; the bus still lands on
      (flow)                               toggle every cycle; single-cut via    sign-off 1.41% / 1.19% ->   ``rqn_tile_full``)     recorded                          every third free track
                                           stacks from M5 to the M2 rails        0.27% / 0.28% (release)
R3    Setup recovered by the routed ECO    R1 and R2 took 10.8 ps of setup       0.27% / 0.28% (release      -23.9 -> +0.7 ps /     -0.5 -> +6.8 /       0 and 0      25 clock-delay buffers and
      (flow)                               (row 1 of the hold-repair table in    run, unchanged)             -3.83 -> 0 ns          +4.4 ps                           the ECO's repair
                                           ``rqn_tile_full.rst``)
====  ===================================  ====================================  ==========================  =====================  ===================  ===========  ==============================

Top
---

====  ===================================  ====================================  ==========================  =====================  ===================  ===========  ==============================
Row   Change                               Called for by                         Drop VDD / VSS, worst       Setup WNS / TNS at SS  Hold at SS / FF      Overflow,    Tracks and cells
                                                                                 place                                                                   router viol.
====  ===================================  ====================================  ==========================  =====================  ===================  ===========  ==============================
T0    Released grid: M8 and M9 pairs of    (the release run, commit 8f7d5f6)     7.67% at vault group 0's    +7.1 ps / 0            +33.4 / +10.1 ps     0 and 0      --
      1.6 um straps every 40 um, one                                             high SRAM / 7.43% at vault
      feed strap a bump                                                          group 4's low SRAM
T1    M8 and M9 pairs every 10 um          The release map: 6.3 to 7.7% at the   3.10% / 3.79%, at the SRAMs met in the flow's        flow's final report  0 and 0      M8 and M9 only, which carry no
      (trial)                              SRAMs, up to 3.4% in the vault-group  of vault groups 5 and 6     final report           +9.2 ps                           signal
                                           logic at both ends of the spine       (sign-off ``--only ir``)
T2    T1 and the SRAMs' own grid twice     T1's map: the SRAMs still over 1.92%  2.54% / 3.03%, SRAMs of     met in the flow's      flow's final report  0 and 0      M5 to M7 over the SRAMs only
      as dense: M5 every 1.08 um, M6 and   at 14 mA each                         vault groups 5 and 6 near   final report           +8.7 ps
      M7 every 2.16 um (trial)                                                   the south edge
T3    Grid of rows T4 to T6 solved on the  T2: 1.6 um M9 strap carried each      SRAMs 0.90% / 0.76%; other  not a layout           not a layout         not a layout not a layout
      released routed top, with the SRAMs  bump's current, about 8.8 mV of the   cells up to 1.18% / 1.33%,
      moved to their new sites and 5.85    drop along 20 um of strap; SRAMs      all of them beside the old
      mW an SRAM (own analysis)            beside the die edge fed from one      SRAM sites (own analysis)
                                           side
T4    M8 and M9: 1.48 um straps            T2 and the arithmetic of T3: a 16 um  see T7                      see T7                 see T7               see T7       M8 and M9 only. 1.05 million
      alternating VDD and VSS every 2.5    pad over one strap feeds it alone                                                                                          V8 cuts a rail, 0.41 million V7
      um, three straps of each rail under                                                                                                                             cuts
      every pad, fed on all three (flow)
T5    SRAM grid of T2, and every SRAM      T1, T2: SRAMs outside the first bump  see T7                      see T7                 see T7               see T7       M5 to M7 over the SRAMs
      inside the outer bump rows, in a     row drew their current from one side
      bump cell of each rail of its own
      (flow)
T6    SRAM clock buffers one M5 pitch      T2's map without the SRAMs: the       see T7                      see T7                 see T7               see T7       16 buffers moved, none added
      (5.4 um) out from the macro (flow)   hottest cells were the 16 SRAM clock
                                           buffers (2.15% and 2.44%), on row
                                           stubs fed on one side
T7    T4 to T6 together, the flow that     (the run record of the final run)
      ``make signoff`` builds
====  ===================================  ====================================  ==========================  =====================  ===================  ===========  ==============================
