=========================
Run 06: partition loop
=========================

``make loop-figure`` runs the bench with a monitor around it that reads the
candidate tags at the SATD inputs and measures, within each macroblock, the
cycles from a search partition's last residue row to the next search
partition's first candidate row. The specification bounds this hand-off at 14
cycles. The RTL assertions ``loop_handoff`` and ``loop_pred`` check the same
bound in every bench run, and this script gives the figure.

============== ========== ======================= ======================
Run            Hand-offs  To a dependent          Worst hand-off
                          partition               (cycles)
============== ========== ======================= ======================
workload       80         0                       7
masks          27         10                      12
config_update  30         6                       12
edges          80         0                       7
============== ========== ======================= ======================

The worst hand-off is 12 cycles, from the single-mode macroblocks of the
``masks`` and ``config_update`` runs, where a dependent partition follows the
one it depends on with the fixed gap of 6 cycles between their reads. At full
mask the hand-off is 7 cycles. These figures are from commit 327af96. With the
bound set to 11 (``make loop-figure LOOP_BOUND=11``) the script failed as it
should, with "loop hand-off over 11 cycles".
