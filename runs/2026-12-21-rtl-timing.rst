Timing in the RTL
=================

Runs 12 to 14 took the setup misses of run 8 back into the RTL and the
synthesis script, ahead of the RTL freeze. The aim was every path at +20 ps
or better after the clock tree. It was not reached.

Cause
-----

About 2,900 endpoints missed at the ECO of run 8, spread over the predictor
(DC sums, lane sums, output selects), the Hadamard cost stages, the
statistics accumulators and tile sums, the transmit select of the transform
link and the decision's divider. The paths were already mostly SLVT cells
with 20 to 25 levels of logic.

Two findings changed the approach:

* When one path misses the clock by far, synthesis relaxes the target of the
  whole design to that miss and sizes every other adder to it. In run 8 the
  predictor's DC sum (-146 ps in synthesis) set that target, so every large
  unit landed at -45 to -70 ps after the clock tree.
* Synthesis estimated the layout with no derate and no skew between register
  groups. After the clock tree, launch and capture clocks differ by 35 to
  45 ps on most paths, and the 5% derates come on top.

Fixes
-----

RTL (commit 9ce933c). Logic moved between existing register stages only;
every port-visible cycle and the 41-cycle 8x8 chain stayed, and the bench's
twelve runs pass with ctu_cycles 2646.

* Predictor: DC sums as carry-save rows over two cycles, one-hot output
  selects registered a cycle early, planar sums in carry-save form, select
  registers duplicated per row.
* Cost unit: ``|X+Y| + |X-Y| = 2 max(|X|, |Y|)`` removes the last butterfly
  stage, the magnitude tree takes mode cost and best cost as two more rows,
  one-hot send and select registers, one clock gate for all cost stages.
* Offset pass: accumulators in 4-bit slices with registered carries, tile
  sums in carry-save form over sample pairs, one quotient bit a stage in the
  division, costs added six bits a stage from held values. The first SAO
  word of a CTU now leaves 3 cycles later and dbk_last 8 cycles earlier when
  the sinks never stall; no interval of the specification changes.

Synthesis (commit f89a58c): the layout estimate takes 5% derates and the
skew between register groups.

Results
-------

Flow timing at SS in func, estimated parasitics after the clock tree and
global-route parasitics after global routing. Single runs vary by about
20 ps on a path.

=====================================  ===========  ===========  ===========  ===========
figure                                 run 8        run 12       run 13       run 14
=====================================  ===========  ===========  ===========  ===========
RTL                                    3ffeccb      9ce933c      9ce933c      9ce933c
synthesis estimate with derate, skew   no           no           yes          yes
synthesized cells                      144,533      141,733      145,025      145,025
setup WNS after the tree (ps)          -88.3        -88.8        -79.4        -70.7
setup TNS after the tree (ns)          -107.8       -19.9        -17.8        -8.4
setup WNS after global route (ps)      -95.7        -90.3        -97.5        -88.5
failing endpoints after global route   about 2,900  829          864          not counted
setup WNS after the ECO (ps)           -76.3        not run      -78.2        -5.2
setup TNS after the ECO (ns)           -91.3        not run      -11.6        -0.008
router markers after the ECO           0            not run      16           0
=====================================  ===========  ===========  ===========  ===========

Run 13 is the netlist of the RTL freeze. Its ECO left 16 router markers at
the inside corner, which two rounds of rerouting the named nets did not
clear, and extraction refused the shorted layout (RCX-0577), so it has no
final DEF. Run 14 keeps an 8 um square about the inside corner free of cells
in global placement (a soft blockage, since taps stand in it) and starts the
residual pins at 8% of the notch's south face instead of 3%. It routed with
no marker, and its ECO, repairing on extracted wires, took setup from
-65.9 ps after detailed routing to -5.2 ps (TNS -8.1 ps), with hold at
+5.3 ps at FF. Run 14 is the layout of the RTL freeze and the one that the
whole sign-off run reads.

The worst paths after global routing in run 13:

* ``ent_ready`` to the clock gates of the entropy ring (-84 ps). The port's
  305 ps input delay meets a clock gate, which is clocked about 130 ps ahead
  of its registers. This needs the ready registered in the output stage.
* The predictor's lane sums and DC paths into ``pred_data`` (-70 to -48 ps).
* The Hadamard pick stage (-68 ps) and the source and prediction reads into
  its first stage (-59 to -51 ps).
* The transmit select into ``xfm_res_data`` (-66 ps).
