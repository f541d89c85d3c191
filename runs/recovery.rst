Area and power recovery at the top
==================================

Release 1.0 placed 119,241 cells of its own at the top, 72,709 of them
buffers that layout added. This record holds every change tried to take
them back, in the order tried, with the figures that called for it and
those that it gave. Each trial ran the top's stage scripts from the
global placement of the release run of commit ``ac4a338`` (release 1.0),
with the tile's release views, so that only the change differs. The trials
ran at 4 to 8 threads, and the tools' results can depend on the count.

The figures of a row were taken as follows. Cells by class come from
``scripts/cell_classes.py`` on the stage's DEF. Setup at SS, hold at SS
and FF and the power come from ``scripts/stage_metrics.tcl`` on the
stage's database, on global-route estimates or on the stage's own
extraction. The power is the top's own (the total less the tiles and
SRAMs) at TT with the timer's default activity, so it compares trials with
each other and is not sign-off's workload figure. Overflow is the count of
gcell edges short of free tracks after the repair at global route, with
the tracks over 115% of what detailed routing can fill. A row marked "kept"
is in the flow of the commit it names, T1 to T13 in ``18c95a9``, T15 to T18 in ``a35c2c3`` and T19 in ``274e4f2``. The tool messages that the rows
quote are in ``tools/logs/warbler_rqn_recovery.txt``.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 5 21 24 16 11 11 12

   * - Row
     - Change
     - Called for by
     - Own cells (stage)
     - Setup WNS / TNS SS, hold SS / FF (ps)
     - Power, own (mW)
     - Overflow; router violations
   * - R0
     - Release 1.0
     - 
     - 99,038 (global route); 119,241 (final)
     - +13.1 / 0, +30.7 / +9.1 (global route); +3.3 / 0, +27.1 / +8.2 (final)
     - 63.7 (global route); 64.7 (final)
     - 0 edges, 42,273 tracks over 115%; 0
   * - T1
     - No cures against switching neighbours in repair (kept)
     - The routed repair of R0 began at 22,895 pins "at or over limits" and added 27,821 buffers in its first round; sign-off times without crosstalk
     - 100,919 (global route); 101,040 (final)
     - +3.8 / 0, +33.5 / +8.6; +7.7 / 0, +33.2 / +9.2 (final)
     - 57.2; 56.9 (final)
     - 0, 22,461; 0
   * - T2
     - Layer plan: 5,895 links on M4-M7 within 60% of the free M5 and M7 tracks at each cut, BUFx4f every 160 um on them; ranges held to detailed route
     - The release's links ran 22% on M3 and used 58% of M3's tracks at mid-height against 67 and 73% of M5 and M7; 36,661 repeaters at one spacing
     - 92,349 (global route)
     - +1.7 / 0, +36.2 / +9.5
     - 58.7
     - 1 edge, 28,223; 1,726,220 after the first detailed route, 640,699 when the router gave up
   * - T2b
     - T2 with the ranges dropped before detailed route (kept)
     - T2's shorts on M5 to M7, although global routing had found room
     - as T2
     - routed: -7.5 / -7.5, hold +9.7
     - 
     - 44,011 after the first detailed route, then 0; 1,064 pins at their limits after routing (stopped after two repair rounds of 1,333 and 919 buffers)
   * - T3
     - Tile clocks 20 ps earlier at SS (not kept)
     - Hold at FF into the tiles: the tile registers came about 30 ps after the top's reference at FF, and 4,528 hold buffers sat on link and pass-through inputs into the tiles
     - 92,198 (global route)
     - +6.0 / 0, +33.2 / +8.5
     - 57.1
     - 1 edge, 42,004
   * - T4
     - All of the kit's hold cells (HB1 to HB4) free for layout (not kept)
     - 11,365 hold buffers in T2, built of BUFx2 at about 15 ps each at FF
     - 92,919 (global route)
     - +2.2 / 0, +33.4 / +11.2
     - 54.5
     - 0, 28,544
   * - T5
     - HB3 and HB4 alone free (kept)
     - T4's repair chose 12,845 HB1 cells, no fewer than BUFx2
     - 88,533 (global route)
     - +1.4 / 0, +35.1 / +9.3
     - 54.3
     - 2 edges, 44,134; 715 after seven detailed route passes (stopped)
   * - T6
     - BUFx12f every 150 um on the planned links (kept)
     - T2b's 1,064 pins at their limits; the derived spacing of BUFx12f is 153 um on M5 and 193 um on M7 at 208 ps
     - 90,398 (global route)
     - +1.3 / 0, +33.4 / +8.6
     - 55.0
     - 1 edge, 25,632; routed repair stuck at 1,024 pins (stopped)
   * - T7
     - Every constant input its own tie cell at placement (kept)
     - T6's repair rounds each re-added about 1,100 tie cells and left the 1,024 SRAM write-mask pins at their limits
     - 87,325 (global route)
     - +6.0 / 0, +27.3 / +8.1
     - 55.1
     - 0, 15,339; 1,120 pins at their limits after routing, and the round that mended them lost 79 ps of setup (stopped)
   * - T8
     - Links within one column every 70 um, BUFx12f
     - T7's global route had 326 pins over the slew limit, the worst at the far ends of links within one column
     - 89,873 (global route)
     - +16.8 / 0, +32.2 / +8.1
     - 54.1
     - 0, 91,882; 44 pins over the limit on global routes, but -407 ps before the repair at global route
   * - T9
     - Links within one column every 70 um, BUFx4f (kept)
     - T8's 7,472 setup buffers
     - 90,555 (global route)
     - +7.5 / 0, +36.0 / +9.2
     - 56.0
     - 0, 66,090; -341 ps before the repair at global route
   * - T10
     - Repeaters keep their cells until global route (kept)
     - T9's worst path before the repair: four link repeaters cut to BUFx2 by placement repair, 36.6 fF and 301 ps of slew on the last
     - 93,152 (global route); 93,165 (final)
     - +7.3 / 0, +34.9 / +8.8; +8.9 / 0, +28.0 / +8.8 (final)
     - 58.2; 59.5 (final)
     - 0, 6,678; 0, and 12 pins at their limits after routing, mended by 12 buffers
   * - T11
     - Leaf clusters of 36 registers in the clock tree (kept)
     - T10's tree was the deep kind (1,018 buffers) that came with 8,609 hold buffers; shallow trees (384 to 488 buffers) came with 5,191 to 5,943
     - 91,574 (global route)
     - +5.8 / 0, +30.6 / +9.1
     - 58.2
     - 0, 7,437

   * - T12
     - The flow of commit ``8c27401`` (T1 to T11) from RTL, in a whole ``make signoff``
     - Its global placement differs from release 1.0's, since the hold cells are free from global placement on
     - 95,110 (global route); 95,129 (final)
     - +8.3 / 0, +31.1 / +8.0; +6.7 / 0, +18.3 / +8.1 (final)
     - 57.4; 58.6 (final)
     - 1 edge, 7,285; the deep kind of tree again (1,059 buffers, 919 leaves) and 10,486 hold buffers; 0, and 13 pins at their limits after routing, mended in one round
   * - T13
     - Leaf clusters of up to 40 registers within 60 um, on T12's placement (kept, commit ``18c95a9``)
     - T12's deep tree under T11's setting
     - 91,179 (global route); 91,190 (final)
     - -0.8 / -0.8, +23.6 / +8.3; +5.5 / 0, +22.3 / +8.4 (final)
     - 56.7; 57.8 (final)
     - 0, 8,186; 0, and 14 pins at their limits after routing, mended in one round
   * - T14
     - Clock buffers at most 120 um apart, on T12's placement (not kept)
     - As T13
     - 92,281 (global route)
     - +7.6 / 0, +31.8 / +8.1
     - 57.3
     - 

   * - T15
     - The kit's via resistance in the flow's extraction, on T13's global route (kept, commit ``a35c2c3``)
     - T12's sign-off read hold +4.0 ps at FF on the path from ``lnk_1_valid`` into ``u_tile_0``, where the flow read +8.1 ps; the technology LEF gives the cut layers no resistance, and the kit's RC settings give V1 to V3 17.2 ohms, V4 and V5 11.8, V6 and V7 8.2 and V8 6.3
     - 91,190 (final)
     - +5.5 / 0, +22.3 / +8.4 (final)
     - 57.8 (final)
     - 0, 0; the same cells and wires as T13: no repair moved
   * - T16
     - Routed hold margin 12 ps in place of 8 ps (kept, commit ``a35c2c3``)
     - T15 did not close the gap: timed by the flow's timer, the clock reached ``u_tile_0``'s pin at 207.0 ps at FF on the flow's extraction of T12 and at 215.8 ps on sign-off's. On three nets of the trunk the two extractions' totals agree within 2% in resistance and 12% in capacitance, and sign-off's splits each net into about a third as many resistors
     - 91,211 (final)
     - +5.5 / 0, +22.3 / +12.1 (final)
     - 57.8 (final)
     - 0, 0
   * - T17
     - A hold floor of 31 ps at SS in the routed ECO: one BUFx2 before each end under it (kept, commit ``a35c2c3``)
     - Release 1.0's hold at SS was +28.0 ps at sign-off; T16's was +22.3 ps at 20 ends under 28 ps, all link inputs of ``u_tile_6`` from ``lnk_12`` and ``lnk_13``, each with over 190 ps of setup slack
     - 91,251 (final)
     - +5.5 / 0, +31.1 / +12.1 (final)
     - 57.8 (final)
     - 0, 0; 40 ends under 31 ps buffered, none left
   * - T18
     - Routed setup margin 12 ps in place of 5 ps (kept, commit ``a35c2c3``)
     - Release 1.0's setup at SS was +11.5 ps at sign-off; T17's flow read +5.5 ps, and T12's flow and sign-off differed by 10.7 ps of setup
     - 91,251 (final)
     - +12.4 / 0, +31.1 / +12.1 (final)
     - 57.8 (final)
     - 0, 0; the repair only resized cells
   * - T19
     - Decaps of each threshold flavour in the top's fill (kept, commit ``274e4f2``)
     - The release run of ``a35c2c3`` placed 1,091,493 fill cells at the top, 902,974 of them one-site ``FILLER_ASAP7_75t_L`` in the gaps beside the LVT link repeaters, since the fill list held RVT decaps alone; its top sign-off took 4,737 s to its slack check and ran its two timing audits one after the other, about 100 minutes each, with every other check waiting
     - 91,251 (final), the netlist of T18; fill 287,897 cells
     - +17.2 / 0, +30.6 / +11.3 (sign-off, release run of ``274e4f2``)
     - not run; sign-off's workload figure 41.28, as T18's
     - 0, 0; the final stage alone changed

T15 to T18 ran the stages from detailed routing on, on T13's global route,
at 4 threads. As a cross-check of the flow's extraction, the final DEF of
T13 and T18 was extracted by OpenROAD's extractor with the kit's rules and
via resistances (``scripts/rcx_crosscheck.tcl``) and timed with
``scripts/stage_metrics.tcl`` and ``METRICS_SPEF``: T13 read setup +8.2 ps
at SS and hold +22.0 ps at SS and +8.0 ps at FF, and T18 +16.6, +31.1 and
+11.3 ps. These cross-check figures were made by a script of the same
commands before it was committed. The committed script, run again on
T18's DEF, wrote the same SPEF but for its header's date; it was not run
again on T13's. It fails on a missing input (no DEF named, a DEF that does
not exist), as seen once each.

T19 ran the final stage alone, at 8 threads, on the routed ECO database of
the release run of ``a35c2c3``. The fill fell from 1,091,493 cells to
287,897 (902,974 one-site LVT fillers to 7,384), the netlist was unchanged,
and the final stage's worst slacks moved by 0.1 ps at most, since the
extraction sees the decaps' shapes. The release run of ``274e4f2`` built
the flow from RTL, and its top's final DEF is byte for byte T19's. In it
the top's sign-off reached its slack check in 1,275 s in place of 4,737 s
and ran its two timing audits side by side; the whole ``make signoff`` took
2 h 35 min (``runs/release_1.1.rst``).

A clock slew aim of 70 ps in place of 60 ps, on T12's placement, gave the
deep tree again (1,036 buffers). T13 built the same tree at 2 and at 8
threads. T10, T13 and T18 are the trials routed to the end with the kept
changes of their time. The stopped release run of ``a35c2c3`` built the
flow of T18 from RTL, and its top's final DEF is byte for byte T18's, with
91,251 cells of its own.

Cells by class at global route
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Class
     - R0
     - T1
     - T5
     - T10
     - T11
     - T12
     - T13
   * - Link repeaters
     - 36,661
     - 36,661
     - 25,837
     - 30,359
     - 30,484
     - 30,437
     - 30,472
   * - Hold buffers
     - 8,501
     - 11,774
     - 7,618
     - 8,558
     - 7,033
     - 10,486
     - 6,757
   * - Setup buffers
     - 0
     - 1,157
     - 5,001
     - 3,134
     - 2,853
     - 3,307
     - 3,182
   * - Slew, load and length buffers
     - 3,515
     - 1,520
     - 1,519
     - 1,535
     - 1,614
     - 1,201
     - 1,242
   * - Port buffers
     - 3,555
     - 3,555
     - 3,555
     - 3,555
     - 3,555
     - 3,555
     - 3,555
   * - Clock tree buffers
     - 525
     - 1,087
     - 985
     - 1,051
     - 499
     - 1,091
     - 424
   * - Own cells
     - 99,038
     - 100,919
     - 88,533
     - 93,152
     - 91,574
     - 95,110
     - 91,179

Release 1.0 added its 17,194 buffers on routed wires after global route,
and T1 removed nearly all of them: its routed repair added 121.

Notes
-----

* The count moves by about 3,000 hold buffers with the kind of clock tree
  that the tree builder makes, and the kind followed from small changes
  of placement (rows T5 to T10). T11's cap on the leaf clusters did not
  hold on T12's placement, and T13's cap with a diameter did.
* The leaf-cluster settings in force, read again with commit ``3f2027b``:
  ``flow/warbler_rqn/clock.tcl`` held a bound of 24 registers within
  20 um from the top's first flow (commit ``da8c9a2``) until ``3f2027b``,
  and the tree builder takes the last value of a repeated key. Release 1.0
  and T1 to T10 therefore ran with clusters of up to 24 within 20 um, not
  with free clusters; T11 and T12 with up to 36 within 20 um, since T11
  set only the size; and T13 on with up to 40 within 60 um, which
  overrode both parts. ``3f2027b`` deleted the first bound, and its
  release run built the same tree and netlist as that of ``274e4f2``
  (``runs/release_1.1.rst``).
* T3 moved hold buffers rather than saving them: 1,029 fewer on the inputs
  into the tiles, 991 more on the tiles' outputs to ports and registers.
* The power column is vectorless and relative. Sign-off's workload power
  of T18's layout, in a power and IR run on the build of the stopped run
  of ``a35c2c3``, and of T19's, in the release run of ``274e4f2``, is
  227.81 mW, of which the top's own 41.28 mW, against release 1.0's
  230.39 and 43.86 mW (``runs/release_1.1.rst``).
* Trials stopped early are marked. T12 was judged by sign-off in its whole
  run, which was stopped before its end: its timing reports read setup
  +17.4 ps at SS and hold +23.2 ps at SS and +4.0 ps at FF, where the
  flow's own extraction read +8.1 ps at FF (the port paths into
  ``u_tile_0``). T18's layout was judged in the stopped run of
  ``a35c2c3``: its timing reports read setup +17.2 ps at SS and hold
  +30.6 ps at SS and +11.3 ps at FF, and its slack check passed. T19's
  layout, the release run's of 1.1, read the same to 0.1 ps, and its
  sign-off passed.
