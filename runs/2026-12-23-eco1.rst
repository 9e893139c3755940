ECO 1: the status path
======================

ECO 1 is the first change after release 1.0 (intra_sao specification, ECO 1:
the status path). Events held in the core until a status transfer takes
them, sticky bits on the AHB side, and a core reset notice by four-phase
handshake remove the two status behaviours that a driver had to work around.
The review of the change (intra_sao design review, Review of ECO 1) found
five faults of the first patch and two of release 1.0 in the configuration
crossing, and the patch was fixed for all of them before the layout that
this record ends with. The frozen RTL, bench and scripts are unchanged: make
applies eco/rtl.patch and eco/bench.patch to a copy, synthesises it with
release 1.0's script, and runs the ECO as a stage on release 1.0's routed
database as make builds it.

The stage
---------

flow/eco_patch.py compares the patched synthesis with release 1.0's routed
netlist, endpoint by endpoint, inside u_ahb_registers and at ahb_hrdata. It
takes a release gate wherever one already computes a cone's function, and
writes the rest as a patch: new gates and registers, rewired pins, and the
removed registers with the gates that only they used. flow/eco1.tcl applies
it to the routed database, swaps each new register to its scan flop on an
existing clock leaf of its own clock and stitches it into that clock's chain
behind a neighbour, closes the gaps that removed registers leave, places the
new cells with every release cell locked, routes incrementally and repairs
design rules on the patch's nets only. Release 1.0's final script then
fills and writes the DEF, netlist and SPEF.

Runs
----

========  =========================================  ============  ============  ============
          what                                       cells added   removed       nets rerouted
========  =========================================  ============  ============  ============
run 64    first patch, before its review             64            54            232
run 65    reviewed patch                             67            65            249
run 66    reviewed patch, patch script fixed         67            65            252 (own),
                                                                                 249 (run 65)
========  =========================================  ============  ============  ============

No cell was moved or resized in any of them, and every release cell kept its
place. Four new cells were moved up to 7.2 um to reach a free site. The
layers touched are M1 (pin vias) to M7. Run 65's patch left the release's
inverter behind the old config_request as a second driver of the
synchroniser's input, which the stage's driver check refused; the patch
script now gives such a net a new name (run 66), and also removes a release
gate whose output net an added cell takes over. Runs 65 and 66 differ in
that one net.

Timing, worst slack in ps, from the stage's own timing (extracted wires):

=======================  =============  =============
check                    release 1.0    run 66
=======================  =============  =============
setup at SS              +3.5           +3.8
hold at FF               +8.8           +8.8
paths through the patch  n/a            +45.1 setup, +23.7 hold
=======================  =============  =============

No path missed after routing, so no timing repair ran; design-rule repair
added 6 buffers on two slew misses of the patch's nets. The router left 0
markers and 0 antenna violations.

Cell budget: the patch cones hold 377 cells (10 registers, 367 gates), and
the specification allows 435 cells added; run 66 added 67 (48 gates, one
inverter at ahb_hrdata[0], 10 registers, 6 repair buffers, and two more
counted by the sign-off command's frozen check as added where names changed).
The frozen table's exceptions are the 65 removed cells and the 10 new
registers, written from the build by flow/eco_except.py.

Sign-off checks
---------------

Run 64, the first patch, ``--only frozen,equiv,slack,drc -j 4``::

    PASS  frozen       7 of 7 items passed, 633 s
    PASS  slack        36 of 36 items passed, 2189 s
    ERROR equiv        5 of 6 items passed, 2282 s
            error registers: 31 of 35033 registers' next states are undecided: u_reference_builder.u_angular_predictor.pred_data[108], ... and 26 more
    PASS  drc          3 of 3 items passed, 5191 s
    figures: period_ns=0.68 setup_slack_ns=0.004831 hold_slack_ns=0.007968

The undecided registers lie in units the ECO does not touch: the fresh
synthesis of the patched RTL restructured two datapaths that the ECO's
layout keeps as release 1.0 had them. files.synth is therefore release 1.0's
synthesized netlist with the same patch spliced in (make
eco1_synth_patched), which the equivalence checker proves equal to the
patched RTL (exit 0, 94 s).

Run 65, ``--only lock,design,bench,coverage,mutants,structure,crossings,frozen,goals -j 6``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  bench        16 of 16 items passed, 155 s
    PASS  structure    7 of 7 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  crossings    7 of 7 items passed, 402 s
    PASS  frozen       7 of 7 items passed, 488 s
    PASS  mutants      2 of 2 items passed, 672 s
            note: survivor 28 (all): .../angular_predictor.sv:115: bit 5 of 'beat_mode - 6'd10' stuck at 0 ...
            note: survivor 105 (control): .../sao_decision.sv:685: ... reset stuck at 0 ... u_sao_decision.window_valid
            note: survivor 108 (control): .../source_store.sv:124: u_source_store.g_bank[6].read_b_here stuck at 1
    ERROR goals        3 of 4 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2 ...

The goals error is the locked die-area goal, whose figure only the layout
checks measure, which this run left out; cells_added (67 of 435),
cells_moved (0 of 75) and nets_rerouted (249, no bound) passed. The mutant
draw on the patched design catches 29 of 30 and 18 of 20, and its survivors
are release 1.0's three (28, 104 and 107 there), in code the ECO does not
change. Coverage is 99.669% of lines and 98.482% of branches, and the twelve
runs took 25.7 s of simulation.

Run 66's layout, in a second build folder with the same patch, ``--only
equiv,rtl -j 4``::

    PASS  equiv        6 of 6 items passed, 235 s
    PASS  rtl          7 of 7 items passed, 2350 s
            note: not a full proof: 591 of 108174 compare points rest on 20000 random cycles (u_reference_builder.u_angular_predictor.pred_data[100], ... and 588 more)

Run 66, ``--only frozen,goals,equiv,slack,electrical,gatesim,structure,crossings -j 6``
on the build that the views, the picture and the figures above come from,
::

    PASS  structure    7 of 7 items passed, 224 s
    PASS  crossings    7 of 7 items passed, 614 s
    PASS  equiv        6 of 6 items passed, 673 s
    PASS  frozen       7 of 7 items passed, 862 s
    PASS  gatesim      24 of 24 items passed, 1585 s
    FAIL  electrical   12 of 13 items passed, 2138 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn
    PASS  slack        36 of 36 items passed, 2145 s
    ERROR goals        2 of 4 items passed, 0 s
    figures: period_ns=0.68 setup_slack_ns=0.004717 hold_slack_ns=0.007968

Setup at SS is met by 4.7 ps and hold at FF by 8.0 ps at sign-off, against
4.1 and 8.0 for release 1.0 (run 62). The goals errors are figures that the
groups left out measure (the bench's cycles, the die area). The electrical
failure is a miss of the ECO: some patch gate reads the hresetn port net
directly, where release 1.0 reads it only through its input buffer. The
patch script maps a port boundary to the port's buffer, so the cause is
still to be found; the fix goes into the next ECO build.

CI on a clean clone of commit b21920e ran the ECO stage at full size with
the flow's bars (setup +3.8 ps, hold +8.8 ps, 0 router markers, overflow not
applicable to an incremental route), the equivalence of its routed netlist
with the patched RTL (exit 0, 88 s), its scan shift, and the sign-off
command's lock, design and patched bench (all passed).

Own checks
----------

On run 65's build, ``make eco1_checks`` passed: scan shift through all 30
chains of the routed netlist (167 to 1,206 flops), the four-state check on
the patched RTL, its synthesis and the routed netlist, SLVT 19.5% of the
synthesized and 18.8% of the final cells, the floorplan check (chains, pins,
layers, macros and keep-outs), hold buffers by class (656, the release's; the
ECO adds none), and the clock check (hclk port registers -1.2 to +2.7 ps at
SS). On run 66's build the equivalence checker proves the routed netlist and
files.synth equal to the patched RTL (exit 0), and the scan shift passes
again. The abstract of run 66 equals release 1.0's byte for byte.

doc/eco1_cells.png shows run 66's added cells (green) and removed cells
(red) over release 1.0's placement around u_ahb_registers.

Not done
--------

- The whole sign-off of intra_sao_eco1, its ``--record`` run and the release
  run on a clean clone (``make signoff`` building both levels) have not been
  made, so release 1.1 is not declared and its views' checksums are not in
  the release notes.
- hresetn reaches patch logic without its input buffer (run 66,
  electrical, port_buffers): a listed miss of the ECO, not yet fixed.
- make signoff does not yet build the ECO nor run its own checks.
- Survivor 104 of the draw (105 in the ECO's) is neither killed nor proved.
- The ``sticky_status`` assertion on the AHB side was never seen to fail: no
  phase puts a capture in a clear's own hclk edge.
