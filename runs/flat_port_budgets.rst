Flat timing of port paths
=========================

Flat timing of release 1.0 (``ac4a338``) reported paths from the top's ports
without judging them, and there read -0.2 ps of hold at FF from
``lnk_12_flit[48]`` to ``u_tile_6/g_link[0].u_ingress.u_fifo.g_entry[3].stored[18]``.
The top's sign-off, which times the tile as its Liberty view, read +9.0 ps
at ``u_tile_6/lnk_0_flit[48]`` and +7.6 ps as its worst hold at FF.

Diagnosis
---------

The path was timed at FF in func mode in two sessions: flat, with sign-off's
netlists and SPEF of both levels, and in the top alone, as sign-off does,
on its final database with the tile's FF view, its FF SPEF and the func
constraints. Times are in ps. The flat figures at the tile pins are taken
from the last top cell on each side plus the top wire to the pin, as the
top session reads it.

==========================================  ===============  ===============
Quantity                                    Flat             Top, tile view
==========================================  ===============  ===============
Registers averaged for the reference        68,786 (die)     16,306 (top)
Mean clock arrival of those registers       295.6            304.5
Reference register clock, early             274.3            283.5
Data at ``u_tile_6/lnk_0_flit[48]``         299.5            308.6
Port to tile pin                            25.1             25.2
Clock at ``u_tile_6/clk``, late             210.8            211.1
Tile pin to the flop's D, early             28.8             in the arc
Tile pin to the flop's CLK, late            104.5            in the arc
Hold time of the flop                       5.2              in the arc
Hold constraint at the tile pin             80.9             80.6
Clock uncertainty                           8.0              8.0
Slack                                       -0.25            +8.96
==========================================  ===============  ===============

The flat session picks ``u_tile_6/u_stage1.g_output[3].held[48]`` as the
reference, because the constraints' helper averages every register that it
finds, the tiles' included. The top's session picks
``u_vault_group_4.u_merge.g_input[3].u_input.g_entry[1].entry_register[84]``.
The reference accounts for 9.1 ps of the 9.2 ps between the two slacks.

The view is not at fault. Its hold arc for a falling input, at the 12.5 ps
clock slew and 5.9 ps data slew seen at the pins, is 80.6 ps, 0.3 ps less
than the flat path. The view's clock pin load makes the top's clock 0.3 ps
later than in the flat session, which takes back as much. The view carries
the 5% derates of the tile's constraints. Without them the constraint would
be about 74 ps.

Fix
---

``scripts/flat_timing.tcl`` reads the mode's constraints as before the
clock tree, so that the helper returns the clock alone, and holds back each
input and output delay. Once the clocks are propagated, it picks the
reference of each clock among the top's own rising-edge registers, SRAMs and
clock gates aside, as the one nearest the mean of the midpoints of their
early and late arrivals. It then sets each delay again from that register.
Port setup, port hold and the worst path of the mode over all paths are now
items of the check. The cases gained link inputs and vault-group outputs, a
link input too late for setup and one too early for hold.

Results
-------

``make flat-timing`` on the sign-off output of release 1.0, before the fix
(reported only) and after it:

=======  ======  ===========================  ==========================
Mode     Corner  Before: port paths (ps)      After: port paths (ps)
=======  ======  ===========================  ==========================
func     SS      hold into a tile +14.1       setup +47.6, hold +28.2
func     FF      setup +253.5, hold -0.2      setup +244.6, hold +8.2
shift    SS      hold into a tile +14.1       setup +313.1, hold +28.2
shift    FF      setup +569.3, hold -0.2      setup +560.4, hold +8.2
=======  ======  ===========================  ==========================

Each session passes its 14 items. The worst port setup at SS runs from
``vg_5_ready`` to ``u_vault_group_5.u_release.expected[11]`` (sign-off of
the top: +48.0 ps). The worst port hold at SS runs from ``vg_6_ready`` to
``u_vault_group_6.u_output_stage.release_valid`` (+28.4 ps), and at FF from
``ahb_hwdata[29]`` to ``u_ahb_regs.hash_seed[29]``. Hold from
``lnk_12_flit[48]`` into ``u_tile_6`` is now +8.9 ps at FF.

Open points
-----------

* At FF the check picks
  ``u_vault_group_0.u_merge.g_input[1].u_input.arrived`` and sign-off the
  register named above. Both lie within 0.05 ps of the same mean, and the
  slack at ``lnk_12_flit[48]`` differs by 0.1 ps. At SS both pick
  ``u_vault_group_7.u_output_stage.vg_flit[6]``.
* The place-and-route tool's timer, which runs the flat check, reads
  +8.2 ps from ``ahb_hwdata[29]`` where sign-off reads +15.4 ps. A top
  session in that tool with the tile view reads the same +8.2 ps, so the
  difference lies between the two timers, almost all of it in the delay of
  one AO32x1 cell (11.0 ps against 17.9 ps). Its cause was not looked into.
* The tile's views were not written again, and TT and the placed flat check
  were not run.
