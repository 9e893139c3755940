First layout
============

Runs 4, 6 and 8 took the placed design through clock trees, global and
detailed routing, the ECO stage and the final DEF, GDS and views. Figures are
the flow's own stage summaries (SS for setup, FF for hold, func).

==========================  ===========  ===========  ===========
figure                      run 4        run 6        run 8
==========================  ===========  ===========  ===========
RTL                         first full   d80cb81      3ffeccb
setup WNS after the tree    -142.2 ps    -48.0 ps     -88.3 ps
setup WNS after routing     -143.1 ps    -54.5 ps     -80.4 ps
setup WNS after the ECO     -140.8 ps    -48.0 ps     -76.3 ps
hold WNS after the ECO      +1.0 ps      +3.3 ps      +0.7 ps
global-route overflow       0            0            0
router DRC after the ECO    0            16           0
cells after the ECO         186,402      181,139      178,075
cell area after the ECO     28,284 um2   27,344 um2   26,981 um2
detailed routing time       not kept     863 s        252 s
==========================  ===========  ===========  ===========

Run 4 showed the worst paths in the Hadamard cost unit's first stages
(``accumulator`` to ``tree_sum_q``) and in the offset statistics' band trees.
The RTL was then restaged: the Hadamard pipeline was rebalanced over five
stages with carry-save reduction, and the last 8x8 comparison now only picks
one of two residuals formed beforehand. Run 6, on that RTL, gained about
90 ps; its ECO left 16 router DRC markers. Run 8 changed the clock-tree and
repair settings of the flow and routed clean after the ECO, at 28 ps worse
setup than run 6. Neither run closes setup; the remaining paths are in the
Hadamard cost stages and the statistics trees, which have no margin at
680 ps.

Not run on these layouts: the whole sign-off command, IR drop, DRC and LVS
decks, and the bench on the routed netlist.
