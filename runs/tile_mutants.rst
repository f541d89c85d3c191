Tile mutant survivors
=====================

The tile's whole run passed its mutant check with 27 of 30 mutants caught
over all modules and 18 of 20 in control logic. The tile is tested through
the top-level testbench, with its mutants drawn in ``u_tile_0``. Five
mutants survived:

.. code-block:: text

   survivor 5 (all): rtl/rqn_tile.sv:167: rob_credits[1] stuck at 1 in 'rob_credits == '0', in the logic of rob_limit
   survivor 7 (all): rtl/rqn_hash.sv:15: g_link[1].u_hash.key[28] stuck at 0 in 'key[2:0] ^ ... ^ key[29:27]', in the logic of g_link[1].u_hash.preferred
   survivor 25 (all): rtl/rqn_ingress.sv:70: 'outstanding[v] <= rob_limit' stuck at 0 in 'rob_allowed[v] = (outstanding[v] <= rob_limit);', in the logic of g_link[1].u_ingress.rob_allowed
   survivor 92 (control): rtl/rqn_rr_arbiter.sv:28: 'grant != '0' stuck at 1, in the logic of u_stage1.g_arbiter[0].u_arbiter.priority_mask
   survivor 107 (control): rtl/rqn_rr_arbiter.sv:29: 'grant != '0' inverted as the condition of 'priority_mask <= ~((grant << 1) - 1'b1);', in the logic of u_stage1.g_arbiter[0].u_arbiter.priority_mask

Cause
-----

Four of them change only the cycle in which a request moves, and the
testbench judged delivery and order but no exact timing. Mutants 92 and 107
move the stage-1 round-robin pointer in idle cycles or freeze it at grants,
so a link can win twice in a row. Mutant 7 sends link 1 of a tile to
another middle switch when seed bit 28 is set, and the steering test only
counted how many switches a burst used. Mutant 25 spends an arriving
reorder credit a cycle late, which stretches the reorder loop from 6 to 7
cycles, and the rate check of the config run allowed 6 to 7.

Mutant 5 acts only when the tile's ``cfg_rob_credits`` is 0. The core
clamps every captured limit to 1 to 4 and resets it to 4, so the tile sees
0 only in the cycles after power-up, while its ingresses are still in
reset.

Fix
---

The RTL is unchanged. The latency run gained three steps, which rest on the
7-cycle zero-load latency and on the fact that a first-stage output carries
one flit a cycle:

==========================  ===================================================
Step                        Check
==========================  ===================================================
``stage1_round_robin``      At each first-stage output of tile 0, after one
                            link is granted alone and 0 to 4 idle cycles
                            pass, the other link wins the next shared cycle
                            (7 and 8 cycles). Four flits from each link at
                            once are granted alternately.
``hash_choice_per_link``    The two links of four tiles at a time send in one
                            cycle. A pair that the hash puts on one switch
                            arrives in 7 and 8 cycles, and a pair on two
                            switches in 7 each. Five seeds, among them
                            0x55555555 and 0xAAAAAAAA, and two path masks.
``reorder_loop_timing``     At reorder limits 1, 0, 2, 3, 4 and 7, request
                            k + L of a link leaves exactly 6 cycles after
                            request k, on every link.
==========================  ===================================================

The bench stays at its twelve runs, the most that sign-off accepts, so the
steps were added to the latency run rather than to a run of their own. That
run now takes 4,494 cycles instead of 1,349.

Results
-------

From ``signoff run signoff/rqn_tile.toml --only bench,coverage,mutants``
(out ``build/signoff/tb_mutants``) and the same for the top (out
``build/signoff/tb_mutants_top``):

================================  ==================  ==================
Figure                            Before              After
================================  ==================  ==================
Tile mutants, all modules         27 of 30            29 of 30
Tile mutants, control logic       18 of 20            20 of 20
Tile line and branch coverage     96.5%, 95.4%        96.5%, 95.4%
Top mutants, all modules          28 of 30 (+1 eq.)   28 of 30 (+1 eq.)
Top mutants, control logic        20 of 20            20 of 20
Top line and branch coverage      99.2%, 98.8%        99.2%, 98.8%
================================  ==================  ==================

Mutants 7, 25, 92 and 107 now fail the latency run. Mutant 5 passes every
run, the latency run's step at limit 0 included, where the limit acts as 1.
The top's two survivors are the known ones, a stuck bit 24 of the VG_COUNT
read data and bit 9 of the arrival stamp in vault group 6.

Not checked
-----------

Mutant 5 stays a survivor. Only a testbench that drives the tile's own
``cfg_rob_credits`` port with 0 can show it. No gate-level simulation was
run with the new steps.
