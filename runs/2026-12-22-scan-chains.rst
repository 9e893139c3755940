Thirty scan chains and the port clocks
======================================

This record covers runs 33 to 43: the hresetn budget that the locked limits
now give, the scan chains cut to the flop count, the faults that the new
layout showed, and the whole sign-off run 43 on run 42's layout. The
violations are listed by class at the end, each with its cause, its fix and
the run that showed it closed.

Hresetn's budget and the owed checks (runs 33 and 34)
-----------------------------------------------------

The locked limits now give hresetn a func input budget of 0 to 1.0 ns against
hclk, as the SDC already timed it, and a goal of at most 85,600 um2 of die
area. The two pending rows on hresetn went. Run 33 is the flow built again from
commit 384d067 with run 29's figures (+0.2 ps setup at SS, +5.8 ps hold at FF,
2,272 ECO hold buffers, 175,584 cells). Run 34 ran the sign-off command's
checks that were owed on that layout, alone::

    PASS  structure    7 of 7 items passed, 77 s
    PASS  placement    4 of 4 items passed, 80 s
    FAIL  gatesim      12 of 24 items passed, 1539 s
            fail final/test=short: fails from seed1: BENCH FAIL, after: FAIL neighbor
            cycle 2: unit 0: tag changed from 80 to 0d inside the unit
    PASS  power        4 of 4 items passed, 1597 s
    PASS  sdc          21 of 21 items passed, 3115 s
    ERROR goals        1 of 2 items passed, 0 s
            error ctu_lane_cycles: this run measured no figure bench_ctu_cycles

The goals error is the partial run's own: the bench figure comes from the
bench check, which was left out. The gate-level failure is the bench's, not
the design's. From a random start state the final netlist drove
xfm_res_valid high with a changing tag in the second clk cycle, before rst_n
had reached the core through its synchroniser. The interface gives the
outputs no meaning until the core's first reset has acted, and the bench's
other monitors already wait for it; the transform neighbour model did not.
It now ignores the link until the fourth clk edge with rst_n low (commit
be9f170), and the interface states the rule. The synthesized netlist and the
all-ones start had passed, and run 43's gatesim passes all 24 runs.

Scan chains by the flop count (runs 35 and 36)
----------------------------------------------

The floorplan check had failed its chain-length item since run 14: 16 clk
chains of 2,178 flops against about 1,200 planned, because the design has
35,030 registers where the plan counted about 20,000. The clk domain holds
34,862 flops, so it now has 29 chains, and hclk's 168 flops keep one (commit
6d7bee0). scan_in and scan_out are 30 bits wide in the RTL, both SDCs, the
stitching plan, the benches, the scan-shift simulation and the documents.
The floorplan check now holds each clock's chain count to its flop count at
1,200 flops a chain, its chains within four flops of each other, and the
scan_in ports to the plan. Held to 600 flops a chain, it refuses the same
layout (``clk has 29 chains for 34862 flops, where 600 a chain gives 58``).

Run 35, the first layout with 30 chains, missed setup by 14.7 ps after the
ECO, with 3,351 ECO hold buffers. A scan output is timed in func from its
chain's last flop, and with 30 chains cut from one snake across the die,
chain ends lay far from the west edge. After the tree the repair stopped on
one of them::

      4b |  2411 | 73995 |  2572 | 0 | 178 | +0.1% | -98.685 | -43904.8 | 2084 | scan_out[8]
      5rx|  2411 | 73995 |  2572 | 0 | 178 | +0.1% | -98.685 | -43904.8 | 2084 | scan_out[8]
    [INFO RSZ-9960] The target was taken to be out of reach ...

Each chain now ends on a flop next to the test pins: the clock's flops
nearest them leave the snake and are handed out by height, one a chain
(commit 73d93cd). The hop to that flop is a scan input, timed only in shift.
Run 36 ended the ECO at -1.2 ps by the flow's timing with 2,704 hold buffers,
and the sign-off command's slack check passed on it (run 37: setup +1.4 ps,
hold +8.8 ps).

Port registers and the clock tree (runs 37 to 42)
-------------------------------------------------

Run 37 failed the clocks check at one item::

    FAIL  clocks       15 of 16 items passed, 3019 s
            fail port_skew/func/SS/clk: 0.048738 ns (at most 0.034),
            u_src_input.head_data[16]$_DFFE_PP_/CLK at 0.3717, mean 0.323;
            55 of 1083 port registers over

The source input's head and skid registers, by the north edge, sat on deep
leaves of the tree (nine levels with BUFx2 and BUFx3 near the end). The tree
stage now moves every port register further than 10 ps from the mean arrival
to a leaf of its own root (never across a clock gate) within 60 um whose
registers arrive nearest the mean, with at most two newcomers a leaf.

=====  ========================================  ==============================  ===============
run    tree stage                                port registers at SS            setup after ECO
=====  ========================================  ==============================  ===============
36     no move                                   about +49 ps (sign-off 48.7)    -1.2 ps
39     over 15 ps, within 30 um, no room limit   -6.6 to +39.6 ps                -9.7 ps
40     as 39, repair without its last gasp       -6.6 to +39.6 ps                n/a
41     over 15 ps, within 30 um, two a leaf      -6.4 to +43.2 ps                -1.9 ps
42     over 10 ps, within 60 um, two a leaf      -7.1 to +31.9 ps                -1.1 ps
44     as 42, a buffer of their own              up to +42.0 ps                  0.0 ps
45     as 42, far leaves get a BUFx12f           -9.3 to +27.0 ps                -9.4 ps
=====  ========================================  ==============================  ===============

Port register figures are the own clock check's, after the tree stage.

In run 39 twenty registers went to one leaf, which then arrived 40 ps late;
the room limit followed. Run 40 tested whether the repair's last step, which
may change the tree, made the source registers late: it did not, and that
change was taken back. In runs 39 and 41 registers that stayed at +21 to +32
ps before the repair ended up to 11 ps later after it, so the threshold came
down to 10 ps and the reach went up to 60 um. Run 42 is the layout of commit
61f16fc; its own clock check passes with 2 ps to spare at SS.

Bench assertions on the synthesis warnings
------------------------------------------

The seven out-of-range warnings of synthesis cover nine reads (the row-buffer
warning stands for three). Each read has a bound checker that fails on an
index past the end, or unknown, while the read feeds a register, and every
SRAM wrapper's chip and write enable must be known once the core's first
reset has acted. Run 38 put the checkers into the sign-off bench and the
design check refused them (``bench/inside: 21 places where the bench reaches
inside the design``), so they run beside it: checks/range_assertions runs the
twelve bench runs in four states with them, and all pass on the RTL. On a
broken copy of the RTL for each index and for the source store's bank 2
enables, every checker fires. They do not run at gate level: the flat
netlist has no modules to bind to, so on the netlists the reads stay covered
only by the bench's end results and by equivalence.

SLVT share and hold buffers
---------------------------

The SLVT share of run 42 is 20.1% of the synthesized cells, 11.7% of the
placed cells and 16.2% of the final cells (limit 35%).

The ECO of run 42 added 2,714 hold buffers. checks/hold_buffers classes each
by the worst hold path through it at FF:

==========================  =======  ===========
class                       buffers  worst slack
==========================  =======  ===========
scan inputs                 2,285    +15.7 ps
source input port           159      +24.8 ps
returned residual port      134      +21.4 ps
mode input port             24       +23.7 ps
entropy, deblocking ports   10       +27.8 ps
test ports                  8        +19.9 ps
SRAM pins                   31       +16.1 ps
register to register, clk   63       +22.1 ps
==========================  =======  ===========

The tree stage had inserted hold buffers before this (the final netlist
holds 9,471 in all, by checks/unit_size). Of the ECO's, 2,274 of the 2,285
on scan inputs, and all 63 between registers, sit on paths where the capture
clock arrives over 10 ps after the launch clock (worst 42.9 ps). The skew is
between the subtrees of neighbouring clock gates: the chains run along
placement and cross from one gate's registers to another's (82 buffers from
the SAO statistics' edge gate to its sum gate, 76 between the Hadamard
stage and source-transform gates). On run 33 the same check found that 2,247
of the ECO's 2,249 endpoints behind its buffers already met hold before the
ECO (+0.4 to +17.7 ps), so the repair pads ends that meet hold as well.
Neither cause was removed in these runs: ordering each chain by clock gate
before placement, and a tree that balances gated subtrees more closely,
are the fixes that the figures point to, and they stay open.

The whole sign-off run 43
-------------------------

Run 43 is ``signoff run signoff/intra_sao.toml -j 10 --record`` on run 42's
layout, from commit 61f16fc, 3,971 s. Its verdict and the checks' lines::

    PASS  lock, size, bench, structure, placement, design, coverage, crossings,
          equiv, grid, gatesim (24 of 24), lvs, macros, mutants, electrical,
          parasitics, slack (36 of 36), corners, drc (3 of 3), power, rtl, ir,
          exceptions, constrained, sdc (21 of 21), routing (6 of 6), goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    FAIL  clocks       14 of 16 items passed, 3466 s
            fail slew/func/TT: 62.143 ps (at most 60), u_src_input.head_data[149]$_DFFE_PP_/CLK;
            2 of 35030 pins over
            fail slew/shift/TT: 62.143 ps (at most 60), u_src_input.head_data[149]$_DFFE_PP_/CLK;
            2 of 35030 pins over
    SIGNOFF FAIL intra_sao (not signed off): 27 passed; failed: clocks

==============================  ==================================================
figure                          run 43
==============================  ==================================================
setup at SS, func               +2.3 ps (held_pred[10] to recon_data[10])
hold at FF, func and shift      +7.5 ps
port skew at SS, clk            31.0 ps of 34 (u_src_input.skid_data[135])
IR drop, VDD and VSS            2.42% and 2.28% (at most 3%)
routing                         0 opens of 185,272 nets, 0 shorts, 0 violations
power                           216.1 mW
synthesized cells               143,168
==============================  ==================================================

The port skew is closed (31.0 ps at SS), but two of the moved registers now
have a slow clock edge: the leaf they joined lay up to 60 um away, and its
buffer drove the long wire to them. Run 44 gave the registers that chose
one leaf a buffer of their own beside them, fed from the net that feeds the
leaf's buffer, as the SRAMs are clocked, up to four a leaf. The long wire
then lay ahead of that buffer, and four registers spread over the north edge
came out at +42.0 ps at SS by the own clock check (setup 0.0 ps, 2,458 ECO
hold buffers), so that change was taken back. In run 45 the registers join
the leaf's own net again, two at most, and a leaf buffer with a newcomer
over 30 um away becomes a BUFx12f of its threshold voltage.

The whole sign-off run 46
-------------------------

Run 46 is ``signoff run signoff/intra_sao.toml -j 10 --record`` on run 45's
layout, from commit abe4747. Its lines::

    PASS  lock, size, bench, structure, placement, design, coverage, crossings,
          equiv, gatesim (24 of 24), mutants, grid, lvs, electrical, parasitics,
          corners, macros, power, drc (3 of 3), rtl, ir, exceptions,
          constrained, clocks (16 of 16), sdc (21 of 21), routing (6 of 6), goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    FAIL  slack        35 of 36 items passed, 1305 s
            fail setup/func/SS: -0.002426 ns (at least 0),
            u_unit_scheduler.u_transform_link.held_pred[20]$_DFF_P_/QN to
            u_unit_scheduler.u_transform_link.recon_data[26]$_DFF_P_/D;
            18 of 72335 endpoints miss, by 0.02948 ns in all
    SIGNOFF FAIL intra_sao (not signed off): 27 passed; failed: slack

==============================  ==================  ==================
figure                          run 43              run 46
==============================  ==================  ==================
setup at SS, func               +2.3 ps             -2.4 ps (18 ends)
hold at FF                      +7.5 ps             +8.1 ps
port skew at SS, clk            31.0 ps             29.7 ps (of 34)
clock slew at TT                62.1 ps (2 pins)    39.0 ps (of 60)
IR drop, VDD and VSS            2.42%, 2.28%        2.42%, 2.28%
power                           216.1 mW            216.5 mW
verdict                         FAIL (clocks)       FAIL (slack)
==============================  ==================  ==================

Run 46 closed the clocks check: the port skew is 29.7 ps at SS and the
largest clock slew 39.0 ps at TT. runs/signoff.csv holds run 46's figures.

The setup miss is the path that the flow read at -9.4 ps. It runs through
nine full adders (FAx1, already SLVT) of the transform link's reconstruction
sum, and its launch and capture lie under two clock gates whose subtrees
arrive 50 ps apart: held_pred's leaf at 349 ps behind u_rec_gate, and
recon_data's at 299 ps behind u_recon_gate. Run 43, on run 42's tree, met
the same family of paths by +2.3 ps, so the two trees differ here. The
fix that the path points to is in the tree: balancing the gated subtrees of
the transform link, which is also where the skew behind most hold buffers
lies (see above). It was not tried: there was no time for another whole run.

On run 45 the project's own checks pass: four-state, scan shift through all
30 chains, SLVT share (20.1%, 11.7% and 14.9% of the synthesized, placed and
final cells), utilization, the floorplan check (every item), the bus report,
the clock check (port registers -9.3 to +27.0 ps at SS), the range
assertions, hold buffers (2,822 from the ECO, 2,352 of them on scan inputs)
and cells by unit; each bad input is refused.



Violations by class
-------------------

==============  ============================================  ============================================  ======
class           cause                                         fix                                           closed
==============  ============================================  ============================================  ======
sdc             hresetn had no port budget in the limits      the locked limits give it one                  34
scan length     16 clk chains of 2,178 flops                  29 clk chains and one hclk chain               35
setup           scan outputs timed from far chain ends        chains end beside the test pins                37
gatesim         neighbour model read power-up state           it waits for the core's first reset            43
port skew       deep tree leaves under the source input       port registers move to nearby leaves           43
clock slew      moved registers 60 um from a small leaf       such leaves get a BUFx12f                      46
bench design    checkers bound inside the design              they run beside the sign-off bench             43
setup           50 ps between two gated subtrees on a carry   not tried                                      open
                chain of the transform link
==============  ============================================  ============================================  ======

Not done in these runs: the setup miss of run 46 (-2.4 ps) stays open and
is listed in signoff/pending; the hold buffers were accounted for, not
reduced.
