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
90 ps.

Run 6 failed in routing. Three SRAM clock pins of 25 fF hung on one BUFx2 leaf
made it 235 ps late, and hold repair then added 15,478 buffers; detailed
routing left a short where cells filled 80% of a spot, the ECO added 4,258
hold buffers and ended with 16 router markers, and extraction refused the
shorted layout (RCX-0577). For run 8:

* every SRAM gets its own BUFx12f on the register tree, fed from the tree
  level (up to two above the leaves) that its arrival at both corners asks
  for, since the north-band SRAMs have their clock pins at the die edge, 43 um
  from the nearest row;
* cells in 5 um squares more than 75% full get a free site on each side
  before legalizing;
* the ECO repairs hold with no margin, so it only fixes what fails.

Run 8 routed with no marker, at 28 ps worse setup than run 6. Its worst path
(-76 ps) runs from the DC sum of the predictor (``u_predictor_dc.groups``) to
``dc_cr`` through about 20 adder and majority cells; 1,325 endpoints in the
Hadamard cost unit and 770 in the predictor miss, up to -69 and -76 ps, and
about 500 in the statistics trees up to -70 ps. Clock insertion for clk
averages 267 ps at SS; the port registers lie -7 to +28 ps from the mean at
SS and -6 to +34 ps at FF (window 34 ps), the north input registers being the
latest. The ECO's hold repair added 2,073 buffers for 13 failing endpoints,
1,610 of them on scan inputs: far more than an ECO should add.

Not run on these layouts: the whole sign-off command, IR drop, DRC and LVS
decks, and the bench on the routed netlist.
