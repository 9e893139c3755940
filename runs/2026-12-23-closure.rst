Closure: setup, port clocks and scan hold buffers
=================================================

This record covers runs 47 to 61: the setup miss that run 46 left on the
transform link, the ECO's hold buffers on scan inputs, the port skew that the
new chains brought back, and the whole sign-off run 61 by ``make signoff`` on a
clean clone. Only the flow changed. The RTL is that of commit 6d7bee0.

The setup miss of run 46 (runs 47 and 48)
-----------------------------------------

Run 46 failed setup at SS by 2.4 ps on 18 ends of the transform link's
reconstruction sum (held_pred to recon_data, nine FAx1 in a row). The record
"Thirty scan chains and the port clocks" put this down to 50 ps between two
gated subtrees. That reading was wrong: both ends arrive within 3 ps of each
other by their late arrival at SS. The 50 ps are the derates (5% late on the
launch, 5% early on the capture) over about 270 ps of tree that the two gates
do not share, less 10 ps of reconvergence credit. The path is simply long, and
two things left it short:

- the tree stage's repair stopped 2.3 ps short of zero with half the core
  free, because the layout tool priced a percent of the period at 1.2% of
  area (RSZ-9933 in run 45), and
- routed wires took another 5 ps from these ends, with no margin kept for
  them.

Run 47 prices the period at ten times that (the tool's own advice for a core
with room, in tools/), keeps 5 ps of setup at the tree stage, and ended the
ECO at -0.0 ps by the flow's timing. It still inserted 6,734 hold buffers at
the tree stage and 2,326 in the ECO.

Most of those sit on scan inputs. A chain cut from one snake across the die
hops between the subtrees of neighbouring clock gates, and each hop from an
early to a late subtree needs hold buffers at FF for the derates and 10 ps of
margin. Run 48 stitches the flops of each clock gate together, along their own
snake, and the gates in the snake order of their centres:

=============================  ============  ============
figure                         run 47        run 48
=============================  ============  ============
hold buffers, tree stage       6,734         1,705
hold buffers, ECO              2,326         407
cells after the ECO            175,638       169,501
cell area                      27,330 um2    26,814 um2
setup at SS, flow              -0.0 ps       +2.2 ps
hold at FF, flow               +7.0 ps       +9.4 ps
=============================  ============  ============

The sign-off command's slack check alone on run 48 (run 49) read setup
+3.8 ps and hold +9.0 ps; its only failure was the pending row, with nothing
left under it.

Port skew (runs 50 to 59)
-------------------------

On run 48 the project's clock check read the source input's skid and head
registers up to +37.8 ps from the mean arrival at SS on routed wires, against
34 allowed (+44.5 ps on estimated wires at the tree stage). The tree stage's
port-register step had judged them at +25.7 ps and left them.

- Runs 50 and 51 fed the leaves of late port registers from one or two levels
  higher. With every such leaf moved (run 50) the higher nets carried so much
  that setup fell to -45 ps and the port registers spread from -35 to
  +48 ps; with only those beyond 20 ps (run 51) setup was still -38 ps. Both
  were taken back.
- Run 52 let port registers reach leaves 80 um away, three to a leaf:
  +38.3 ps. Taken back.
- Run 53 left out the repair price, to see whether it had made the tree's
  buffers SLVT: it had not, the tree builder keeps to the SLVT family either
  way. Its figures were overwritten before they were read.
- Run 54 held the tree's cells during the repairs; the tree stage came out as
  run 48's, so the repairs had not moved the tree. Taken back.
- Run 55 found the cause of the misjudgement. The step loads both corners and
  took the mean of the late SS and the early FF arrival, where the trees of
  the two corners scale differently; sign-off judges the late arrival at
  each corner, and SS is furthest apart. Judged by the late arrival at SS, the
  same registers read 44 ps, but no leaf within reach was earlier: +41.8 ps
  routed.
- Run 56 gave the late port registers of a leaf a buffer of their own, fed
  from up to two levels higher: +55.0 ps routed, setup -5.4 ps. Taken back.
- Runs 57 to 59 bound the tree builder's skew, which it spends on timing up
  to its bound (30 ps until then). At 15 and at 20 ps the same tree came out,
  +34.3 ps; at 10 ps the port registers lie from -9.9 to +22.9 ps on routed
  wires, the mean insertion delay rose from 265 to 314 ps at SS, and the ECO
  ended at -0.1 ps by the flow's timing with 1,528 and 668 hold buffers.

The sign-off command's slack and electrical checks on run 59 passed: setup
+0.7 ps, hold +8.0 ps. The flow's own bar (no negative slack after the ECO)
still missed by 0.1 ps, so run 60 lets the ECO aim 3 ps beyond zero. The
stages up to detailed routing came out byte for byte as run 59's, and the ECO
ended at +3.5 ps with 656 hold buffers and no router violation. Run 59,
built again with 8 threads in place of 6, gave the same DEF and netlist.

The whole sign-off run 61
-------------------------

Run 61 is ``signoff run signoff/intra_sao.toml -j 10 --record`` on run 60's
layout, built from commit 535713d (the build of a clean clone of that commit
gave the same DEF and views). Its lines::

    PASS  lock, rebuilt (5 of 5), size, design, bench, structure, placement,
          coverage, grid, crossings, equiv, mutants, gatesim (24 of 24), lvs,
          electrical, parasitics, slack (36 of 36), corners, macros, power,
          drc (3 of 3), rtl, ir, exceptions, constrained, clocks (16 of 16),
          sdc (21 of 21), routing (6 of 6), goals
    N/A   frozen, antenna, levels, faults, record
    pass setup/func/SS 0.004132 ns (at least 0), mode_valid to
          u_mode_input.port_word[0]$_DFFE_PP_/D
    pass hold/func/FF 0.007968 ns (at least 0),
          u_sao_statistics.rowbuf_op_write_data[15]$_DFFE_PP_/QN to
          u_row_buffer_access.g_bank[6].u_ram.u_macro/wd_in[15]
    pass port_skew/func/SS/clk 0.023709 ns (at most 0.034),
          u_src_input.skid_data[149]$_DFFE_PP_/CLK at 0.339, mean 0.3153
    SIGNOFF PASS intra_sao: 29 passed; not applicable: frozen, antenna,
          levels, faults, record

==============================  ==================  ==================
figure                          run 46              run 61
==============================  ==================  ==================
setup at SS, func               -2.4 ps (18 ends)   +4.1 ps
hold at FF                      +8.1 ps             +8.0 ps
port skew at SS, clk            29.7 ps (of 34)     23.7 ps
clock slew at TT                39.0 ps (of 60)     34.2 ps
IR drop, VDD and VSS            2.42%, 2.28%        2.42%, 2.29%
power                           216.5 mW            217.9 mW
cells placed                    171,181             164,586
cell area                       27,171 um2          26,699 um2
verdict                         FAIL (slack)        PASS
==============================  ==================  ==================

runs/signoff.csv holds run 61's figures. The transform link's reconstruction
sum, which failed in run 46, is no longer among the worst paths.

Hold buffers by class
---------------------

checks/hold_buffers on run 60 counts the ECO's 656 hold buffers (2,822 in run
45, of which 2,352 on scan inputs):

==================  =======  ====================
class               buffers  largest delay added
==================  =======  ====================
port entropy out    47       28.3 ps
port modes in       42       20.7 ps
port returned in    122      23.6 ps
port source in      161      19.7 ps
port test in        4        17.9 ps
register clk        202      21.4 ps
scan                56       18.3 ps
SRAM                22       22.2 ps
total               656
==================  =======  ====================

The port classes come from the budgets' minimum delay of 0 ps outside, which
the interface gives; their buffers stay. The tree stage inserted another
1,528 (1,705 in run 48, 6,734 in run 47), repairing hold at FF to its 10 ps
margin.

Violations by class
-------------------

==============  ============================================  ============================================  ======
class           cause                                         fix                                           closed
==============  ============================================  ============================================  ======
setup           the repair's area price stopped it short at   the period priced higher, 5 ps kept at the    61
                the tree stage, and routing took 5 ps more    tree stage, the ECO aiming 3 ps beyond zero
hold buffers    scan chains hopping between clock-gate        chains take each gate's flops together        48
                subtrees
port skew       the port step judged a mean of SS and FF      late arrival at SS                            55
                arrivals
port skew       the tree builder spent up to 30 ps of skew    its bound is 10 ps                            61
                on timing, late at the source input
flow setup bar  the ECO aimed at 0 and ended 0.1 ps short     the ECO aims 3 ps beyond zero                 60
==============  ============================================  ============================================  ======

Checks of the project
---------------------

CI ran on a clean clone of commit 535713d with an empty HOME: 11 of 11 steps
passed, among them the flow with its bars (setup +3.5 ps, hold +8.8 ps after
the ECO), equivalence, the floorplan check, the four-state, scan-shift, SLVT
(20.1%, 11.9% and 18.8% of the synthesized, placed and final cells) and
utilization checks with their bad cases, the interface rules on their broken
copies, the equivalent mutants and the hand-off checks (bus report at three
stages and its bad cases, abutment and the rectangular abstract refused). On
run 60's build the clock check (port registers -5.1 to +20.2 ps at SS, -7.7
to +16.4 ps at FF), hold buffers and cells by unit passed, and each refused
its bad input.

Not done or not closed
----------------------

- Three mutants survive, as before (29 of 30 and 18 of 20). Survivors 28 and
  107 are proved equivalent at the ports by checks/equivalent_mutants, 107
  under the store's one-request-per-half rule, which the bench checks in all
  twelve runs but no proof covers. Survivor 104 differs only in the first
  cycle of a core reset; a one-cycle rst_n pulse was simulated side by side
  on the original and the mutant with equal port traces, outside the project,
  and no proof exists.
- The range and interface assertions run on the RTL only.
- No bench run has the next CTU's offset pass waiting behind a stalled output
  port, nor an event and a clear of one status bit in the same cycle.
- The setup margin at SS is 4.1 ps, and runs 59 and 60 show that one ECO
  setting moves it by a few ps.
- Run 53's figures were not read, and run 54 ended after the tree stage.
