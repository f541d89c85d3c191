Scan enable timed in shift mode
===============================

Both shift-mode constraint files held ``scan_en`` at 1 by case analysis, so
its fall for capture and its rise for the next shift were never timed. This
record covers the change that times it as an input of the shift clock at
both levels, the flow changes behind it, and the runs that judged them. It
starts from the release build (commit ``8f7d5f6``), whose stages were
copied into a build folder of its own. All runs used 4 threads.

What the release build showed
-----------------------------

Each layout stage reads the functional constraints alone. It lifts the case
analysis on ``scan_en`` and sets a false path from it, so repair buffers the
net but never times it. The shift constraints were read only by the
integration checks after global placement. The tile's timing views were
written with ``scan_en`` held, so they had no arcs on that pin, and the top
could not have timed it into the tiles either.

The release layouts were then timed with the new shift constraints on the
flow's own extraction. The tile met both checks with room. The top missed
hold at one flop beside the ``scan_en`` port, at FF::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_vault_group_5.u_output_stage.release_flit[30]$_DFF_P_
      309.1   data arrival time
      310.1   data required time
       -1.0   slack (VIOLATED)

Both levels already had a buffer tree on ``scan_en``, built by the placer's
timing-driven buffering and the repair of slew and load, not by a step of
its own. It is deep but within every limit.

==================  ============  ===========  ========  ===============  ==============
Level               Enable pins   Buffers      Levels    Most loads       Largest load
==================  ============  ===========  ========  ===============  ==============
``rqn_tile``        7,081         342          14        49               60.7 fF
``warbler_rqn``     17,777        1,774        32        23               28.8 fF
==================  ============  ===========  ========  ===============  ==============

Flow change
-----------

Three ways of letting the repair see the shift mode were tried on the tile,
each a whole rebuild from synthesis to the final stage.

1. Both modes loaded in every timing session. The clock tree builder then
   made none of the 461 copies of the clock gates, and the tree's latency
   rose from 176-201 ps to 186-213 ps at SS. In the placement session, which
   reads one corner, the functional mode was left with no corner and went
   untimed. This was dropped.
2. The functional session given the shift mode's hold check on ``scan_en``
   (its minimum input delay, with setup false) at every stage from the tree
   on. A hold check does not depend on the period, so this is the shift
   check. The repair at global route then made other choices, and sign-off
   of that tile failed setup::

       fail setup/func/SS: -0.00462 ns (at least 0), mi_4_flit[32] to u_mid_switch.g_input[4].u_fifo.head_fast[2]$_DFFE_PP_/D; 2 of 13641 endpoints miss, by 0.007104 ns in all

3. The same check, but ``scan_en`` is handed to the repair only where its
   hold is short of the stage's margin by 20 ps or more; otherwise its paths
   stay false, as before. This is the flow now. The tile reads 43.3 to
   56.2 ps of ``scan_en`` hold at every stage and is left alone, so each DEF
   from ``3_place`` to ``6_final`` equals the release build's.

A forced case on the tile's ``4_cts`` database, with ``scan_en`` changing
100 ps early, read -50.1 ps of hold, and the hold repair brought it to
+25.8 ps with 65 buffers. On the top the check fell short at the start of
global route (+0.9 ps at FF), and the repair took it in there.

The views are now written with ``scan_en`` free. Only that pin of the
Liberty changes: a setup arc of about 1.1 ns and a hold arc of -28 to
+40 ps at SS.

Top constraints
---------------

The first top constraints gave ``scan_en`` a delay on each clock and false
paths for the pairs that start on one clock and end on the other. Through
the net, sign-off's timer crashed. Through the port, early sign-off of the
placed top failed::

    fail crossings/shift: clk to hclk: no bound on the paths to u_ahb_regs.data_low_page$_SDFFE_PP0P_/SE, u_ahb_regs.data_word[0]$_SDFFE_PP0P_/SE and 149 more; hclk to clk: no bound on the paths to u_cfg_sync.cfg_hash_seed[0]$_DFFE_PP_/SE, u_cfg_sync.cfg_hash_seed[10]$_DFFE_PP_/SE and 16456 more

A crossing needs a bound of one core period at most, and the 2 ns budget
outside the die cannot meet one. ``scan_en`` is therefore a ``clk`` input
alone, and the SE pins of the 151 flops of the ``hclk`` chain are held at 1.
With that, early sign-off of the placed top passes its constrained,
exceptions and sdc checks.

Results
-------

The tile was timed by ``signoff run signoff/rqn_tile.toml --only
timing,electrical --out build/signoff/tile_scan``::

    PASS  slack        30 of 30 items passed, 112 s
    PASS  exceptions   3 of 3 items passed, 887 s
    PASS  constrained  19 of 19 items passed, 888 s
    PASS  clocks       10 of 10 items passed, 888 s
    PASS  sdc          20 of 20 items passed, 891 s
    SIGNOFF PARTIAL rqn_tile (not signed off): 8 passed

Early sign-off of the tile's placement (``--early``) also passes its
constrained, exceptions and sdc checks.

The top was rebuilt once from synthesis to GDS with ``make final-top gds-top``
(23 minutes). It was not run through sign-off, so its figures below are the
flow's, on its own extraction, with the final shift constraints.

==================================  ================  ================
Tile (sign-off)                     Release           This change
==================================  ================  ================
Setup at SS, func                   +0.7 ps           +0.7 ps
Hold, worst corner (FF)             +4.4 ps           +4.4 ps
Endpoints timed, all modes          30,684            37,765
Setup at SS, shift                  +4,812 ps         +3,667 ps
``scan_en`` hold at SS, TT, FF      not timed         +130.0, +81.7,
                                                      +53.9 ps
==================================  ================  ================

The ``scan_en`` hold figures of the tile are timed on sign-off's
extraction (``parasitics/*.spef`` of that run). Sign-off reports only the
worst hold of the mode, which stays on the scan data pins.

==================================  ================  ================
Top (flow's extraction)             Release           Rebuilt
==================================  ================  ================
``scan_en`` hold at SS and FF       +24.6, -1.0 ps    +185.3, +74.6 ps
``scan_en`` setup at SS             +4,967 ps         +4,878 ps
``scan_en`` hold of the ``hclk``    not timed         +159.7 ps at FF
chain, flow check
Tile ``scan_en`` pins, hold at FF   not timed         +345.2 ps
Setup at SS, func                   +5.5 ps           +1.5 ps
Hold at FF, func                    +9.8 ps           +9.6 ps
Pins over a slew limit              0                 1
``scan_en`` tree                    1,774 buffers,    1,784 buffers,
                                    32 levels         35 levels
==================================  ================  ================

The repair at global route put three hold buffers on the trunk next to the
port, which delay the SE pins behind them by up to about 40 ps at FF. The rebuilt top also
lost 4 ps of functional setup and gained a slew miss, neither on the
``scan_en`` tree. After detailed routing, setup read +3.3 ps against the
top's 5 ps margin, so the routed repair stopped after two rounds, where the
release build ran 45 rounds on slew and load. One link net, tile 5
``xo_1_flit[59]`` to tile 6 ``mi_1_flit[59]``, was routed a long way round,
with 50 fF of wire for a 68 um span, and the repeater at its end sees
363.8 ps of slew against 320 ps (``link_repeater184159/A``). The fill step
also placed 671,259 fill and decap cells against 541,237.

Not run or not checked
----------------------

- Sign-off of the rebuilt top, apart from the early run on its placement.
  Its figures above are the flow's. The slew miss would likely fail
  sign-off's electrical check, and the top needs another layout before it is signed
  off with these constraints.
- The tile's checks other than timing, electrical and the early run. Its
  layout equals the release build's, whose whole run passed.
- Flat timing across the hierarchy, the skew check, the scan shift
  simulation and the IR check, on either level.
- The SE pins of the ``hclk`` chain in sign-off, which holds them at 1.
- A capture mode, which the requirements do not name.
