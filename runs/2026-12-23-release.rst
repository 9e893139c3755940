Release 1.0: clean-checkout sign-off
====================================

This record covers run 62, the release run: ``make signoff SIGNOFF_CORES=14
THREADS=14 CPUS=0-13`` on a fresh clone of commit 8cc6c60 with an empty build
folder, on a machine that had not built the design before. With
signoff/pending empty, make ran the sign-off command with ``--release``. The
RTL is that of commit 6d7bee0, the layout flow that of run 60.

The build
---------

Every stage ran from the committed files: synthesis, floorplan, power grid,
scan swap, global placement, scan stitching, clock tree, global and detailed
routing, ECO, final, GDS, views and the three pictures, in about 12 minutes
of build (stage times in the run's log: detailed routing 67 s, GDS 168 s).
The layout is run 60's: the final netlist (22,502,948 bytes, SHA-256
73d62c4f...) and the SPEF (254,033,518 bytes, dace303b...) equal those of the
earlier builds byte for byte, with 14 layout threads where run 60 had 8, and
the committed views (LEF, Liberty at SS and FF, both SDCs) equal the ones
just built, which the sign-off command's rebuilt check confirms. Only the GDS
differs, in the dates that its headers carry.

The project's clock check on the tree stage of this build gave the port
registers of clk -5.1 to +20.2 ps at SS and -7.7 to +16.4 ps at FF from the
mean arrival (34 allowed), and every SRAM clock within 68 ps: run 60's
figures.

The sign-off run
----------------

Its lines (from the run's log; notes left out)::

    signoff 1.6d: intra_sao (block, asap7)
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  size         2 of 2 items passed, 89 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 130 s
    PASS  design       14 of 14 items passed, 162 s
    PASS  structure    7 of 7 items passed, 168 s
    PASS  placement    4 of 4 items passed, 287 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  mutants      2 of 2 items passed, 590 s
    PASS  equiv        6 of 6 items passed, 592 s
    PASS  grid         7 of 7 items passed, 1251 s
    PASS  gatesim      24 of 24 items passed, 1289 s
    PASS  crossings    6 of 6 items passed, 1310 s
    PASS  lvs          7 of 7 items passed, 1491 s
    PASS  macros       15 of 15 items passed, 2265 s
    PASS  drc          3 of 3 items passed, 2276 s
    PASS  electrical   13 of 13 items passed, 2561 s
    PASS  parasitics   3 of 3 items passed, 2585 s
    PASS  slack        36 of 36 items passed, 2600 s
    PASS  corners      11 of 11 items passed, 2601 s
    PASS  power        4 of 4 items passed, 2738 s
    PASS  ir           2 of 2 items passed, 3216 s
    PASS  rtl          7 of 7 items passed, 3325 s
    PASS  exceptions   3 of 3 items passed, 7054 s
    PASS  constrained  19 of 19 items passed, 7056 s
    PASS  clocks       16 of 16 items passed, 7056 s
    PASS  sdc          21 of 21 items passed, 7058 s
    PASS  routing      6 of 6 items passed, 8177 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS intra_sao: 30 passed; not applicable: frozen, antenna, levels, faults

Items from its report::

    slack   setup/func/SS          0.004132 ns (at least 0), mode_valid to
                                   u_mode_input.port_word[0]$_DFFE_PP_/D
    slack   hold/func/FF           0.007968 ns (at least 0),
                                   u_sao_statistics.rowbuf_op_write_data[15]$_DFFE_PP_/QN to
                                   u_row_buffer_access.g_bank[6].u_ram.u_macro/wd_in[15]
    clocks  port_skew/func/SS/clk  0.023709 ns (at most 0.034),
                                   u_src_input.skid_data[149]$_DFFE_PP_/CLK at 0.339, mean 0.3153;
                                   0 of 1082 port registers over
    clocks  slew/func/TT           34.236 ps (at most 60); 0 of 35030 pins over
    ir      drop/VDD               2.422 % (at most 3), 17 mV at u_mode_ram.u_macro
    ir      drop/VSS               2.2887 % (at most 3), 16 mV at u_mode_ram.u_macro
    goals   die_area_um2           85549 (at most 85600)
    goals   ctu_lane_cycles        42336 (at most 44800)
    record  listed                 0 figures are not in runs/signoff.csv

The record check compared the run's 16 main figures with runs/signoff.csv,
which run 61 wrote with ``--record`` (the command takes ``--record`` or
``--release``, not both). Each came out equal to the recorded figure at the
precision the file keeps:

==============================  ==================  ==================
figure                          run 61              run 62
==============================  ==================  ==================
setup at SS, func               +4.132 ps           +4.132 ps
hold at FF, func                +7.968 ps           +7.968 ps
setup at SS, shift              +472.3 ps           +472.3 ps
port skew at SS, clk            23.7 ps (of 34)     23.7 ps (of 34)
clock slew at TT                34.2 ps (of 60)     34.2 ps (of 60)
IR drop, VDD and VSS            2.42%, 2.29%        2.42%, 2.29%
power                           217.93 mW           217.93 mW
synthesized cells               143,168             143,168
cells placed                    164,586             164,586
cell area                       26,699 um2          26,699 um2
die area                        85,549 um2          85,549 um2
wire length                     1.5756 m            1.5756 m
timed endpoints, exceptions     145,623; 14         145,623; 14
verdict                         PASS, --record      PASS, --release
==============================  ==================  ==================

The run took 2 hours and 16 minutes on 14 cores; the timing audit of the
exceptions (func and shift at SS, one thread each) took most of it. CI on a
clean clone of commit 88a6268 (which changes only the choice of flags in
``make signoff``) ran beside it with an empty HOME and passed 11 of 11 steps.

The project's own checks
------------------------

After the command, make ran the own checks on the same build, and each
passed and refused its bad input:

- four-state reset on the RTL, the synthesized and the final netlist;
- scan shift through all 30 chains (168 to 1,203 flops) of the stitched
  netlist;
- SLVT share 20.1%, 11.9% and 18.8% of the synthesized, placed and final
  cells (limit 35%);
- utilization 61.1% at the start of placement (target 62% within 1);
- the range assertions in all twelve bench runs, each seen to fire on its
  bad copy;
- the floorplan check, 14 of 14 items, refusing a turned macro and chains
  twice the planned length;
- the bus report at placement, global route and final (30 buses, 14 over
  their plan by station place or layer share, as the bus plan states, no
  failure);
- hold buffers by class (656 in all, as in run 60) and cells by unit;
- the abutment of the LEF abstract beside the stand-in transform block (0 of
  2,213 shapes overlap), refusing the rectangular abstract.

Not done or not closed
----------------------

Run 62 changes nothing of what the record "Closure: setup, port clocks and
scan hold buffers" lists as open: three surviving mutants (survivor 104 with
no proof), assertions on the RTL only, the bench gaps named there, and a
setup margin of 4.1 ps at SS. The GDS checksum holds for this build only.
