intra_sao runs
==============

One row a run that decided something. Slack is at SS (0.63 V, 100 C) in func
with 5% derates and 20 ps of uncertainty, from the flow's own timing (OpenROAD
after the stage, estimated parasitics before routing and global-route
parasitics after it); hold is at FF. Area is standard-cell area without
macros. "RTL" names the state of the RTL by the commit that holds it.

====  ===========================  ===================  ========  ==========  ========  ========  =====  ==========  ==========
run   stage reached                RTL                  WNS (ps)  TNS (ns)    hold      overflow  DRC    cells       area (um2)
====  ===========================  ===================  ========  ==========  ========  ========  =====  ==========  ==========
1     synthesis                    first full RTL       -498 [1]  -2,479 [1]  n/a       n/a       n/a    144,567     22,498
2     placement, scan stitched     as run 1             n/a       n/a         n/a       n/a       n/a    164,878     25,296
3     early sign-off               as run 1             n/a       n/a         n/a       n/a       n/a    n/a         n/a
4     ECO after detailed routing   as run 1             -140.8    -162.3      +1.0      0         0      186,402     28,284
5     mutants                      d80cb81              n/a       n/a         n/a       n/a       n/a    n/a         n/a
6     ECO after detailed routing   d80cb81              -48.0     -35.1       +3.3      0         16     181,139     27,344
7     mutants, new vectors         d80cb81              n/a       n/a         n/a       n/a       n/a    n/a         n/a
8     ECO after detailed routing   3ffeccb              -76.3     -91.3       +0.7      0         0      178,075     26,981
9     coverage                     3ffeccb              n/a       n/a         n/a       n/a       n/a    n/a         n/a
10    whole sign-off, stopped      3ffeccb              n/a       n/a         n/a       n/a       n/a    n/a         n/a
11    sign-off timing on run 8     3ffeccb              -73.0     -69.1       +0.7      n/a       n/a    n/a         n/a
12    global route                 9ce933c              -90.3     -24.6       -6.7      0         n/a    173,069     26,966
13    ECO after detailed routing   9ce933c              -78.2     -11.6       +0.2      0         16     184,619     28,124
14    ECO after detailed routing   9ce933c              -5.2      -0.008      +5.3      0         0      175,273     27,217
15    whole sign-off on run 14     b60950d              -2.4      -0.003      +4.9      n/a       3 [2]  n/a         n/a
16    CI on a clean clone, ECO     4b153d8              -2.1      -0.012      +3.7      0         0      176,772     27,381
17    ECO after detailed routing   b60950d              -1.0      -0.006      +7.5      0         0      175,794     27,273
18    bench, coverage, mutants     b60950d              n/a       n/a         n/a       n/a       n/a    n/a         n/a
19    whole sign-off on run 17     b60950d              +0.056    0           +7.3      n/a       2 [2]  n/a         27,143
20    ECO after detailed routing   b60950d              -0.7      -0.001      +1.5      0         0      179,282     27,626
21    sign-off IR, slack, run 20   b60950d              -1.7      -0.003      n/a       n/a       n/a    n/a         n/a
22    ECO after detailed routing   b60950d              +0.3      0           +7.4      0         0      175,114     27,207
23    whole sign-off on run 22     b60950d              +7.2      0           +7.0      n/a       2 [2]  n/a         n/a
24    ECO, signals on M2 to M7     b60950d              +0.3      0           +8.6      0         0      175,432     27,242
25    whole sign-off on run 24     b60950d              +7.7      0           -2.2      n/a       n/a    n/a         n/a
26    ECO, constraints re-read     b60950d              +0.2      0           +5.8      0         0      175,584     27,258
27    whole sign-off on run 26     b60950d              n/a       n/a         n/a       n/a       n/a    n/a         n/a
28    sign-off drc on run 24       b60950d              n/a       n/a         n/a       n/a       n/a    n/a         n/a
29    ECO, flow built again        b60950d              +0.2      0           +5.8      0         0      175,584     27,258
30    sign-off slack on run 29     b60950d              +3.2      0           +4.8      n/a       n/a    n/a         n/a
31    sign-off drc on run 29       b60950d              n/a       n/a         n/a       n/a       0      n/a         n/a
32    sign-off checks on run 29    b60950d              n/a       n/a         n/a       n/a       n/a    n/a         n/a
33    ECO, flow built again        b60950d              +0.2      0           +5.8      0         0      175,584     27,258
34    sign-off checks on run 33    b60950d              n/a       n/a         n/a       n/a       n/a    n/a         n/a
35    ECO, 30 scan chains          6d7bee0              -14.7     -1.600      +1.6      0         0      177,386     27,434
36    ECO, chains end by the pins  6d7bee0              -1.2      -0.008      +9.4      n/a       n/a    n/a         n/a
37    sign-off slack, clocks, r36  6d7bee0              +1.4      0           +8.8      n/a       n/a    n/a         n/a
38    sign-off design and bench    6d7bee0              n/a       n/a         n/a       n/a       n/a    n/a         n/a
39    ECO, port registers moved    6d7bee0              -9.7      -0.275      +7.3      n/a       n/a    n/a         n/a
40    tree [3], repair whole       6d7bee0              -36.9     -3.438      +1.9      n/a       n/a    n/a         n/a
41    ECO, two moves a leaf        6d7bee0              -1.9      -0.010      +8.9      n/a       n/a    n/a         n/a
42    ECO, moves over 10 ps        6d7bee0              -1.1      -0.008      +8.1      0         0      175,737     27,308
43    whole sign-off on run 42     6d7bee0              +2.3      0           +7.5      n/a       0      n/a         n/a
44    ECO, port leaf buffers       6d7bee0              0.0       0           +8.0      n/a       n/a    n/a         n/a
45    ECO, larger leaf buffers     6d7bee0              -9.4      -0.147      +6.0      0         0      175,635     27,301
46    whole sign-off on run 45     6d7bee0              -2.4      -0.029      +8.1      n/a       0      n/a         n/a
47    ECO, repair price, margin    6d7bee0              -0.0      -0.000      +7.0      0         0      175,638     27,330
48    ECO, chains by clock gate    6d7bee0              +2.2      0           +9.4      0         0      169,501     26,814
49    sign-off slack on run 48     6d7bee0              +3.8      0           +9.0      n/a       n/a    n/a         n/a
50    ECO, late leaves fed higher  6d7bee0              -45.4     n/a         -0.1      n/a       n/a    169,386     n/a
51    ECO, as 50 beyond 20 ps      6d7bee0              -37.9     n/a         +1.9      n/a       n/a    169,717     n/a
52    ECO, leaf reach 80 um        6d7bee0              -0.8      n/a         +9.4      n/a       n/a    168,847     n/a
53    ECO, no repair price         6d7bee0              n/a       n/a         n/a       n/a       n/a    n/a         n/a
54    tree, tree cells held        6d7bee0              -0.2      n/a         +9.1      n/a       n/a    n/a         n/a
55    ECO, port offset at SS       6d7bee0              +2.0      n/a         +8.7      n/a       n/a    169,470     n/a
56    ECO, port register buffers   6d7bee0              -5.4      n/a         +5.2      n/a       n/a    169,192     n/a
57    ECO, tree skew bound 15      6d7bee0              -1.3      n/a         +2.3      n/a       n/a    168,808     n/a
58    ECO, tree skew bound 20      6d7bee0              -1.3      n/a         +2.3      n/a       n/a    168,808     n/a
59    ECO, tree skew bound 10      6d7bee0              -0.1      n/a         +8.8      0         0      169,052     n/a
60    ECO aims 3 ps                6d7bee0              +3.5      0           +8.8      0         0      169,040     26,829
61    whole sign-off on run 60     6d7bee0              +4.1      0           +8.0      n/a       0      164,586     26,699
62    release sign-off, clean      6d7bee0              +4.1      0           +8.0      n/a       0      164,586     26,699
63    bench, gatesim, coverage,    6d7bee0              n/a       n/a         n/a       n/a       n/a    n/a         n/a
      mutants on new bench
64    ECO 1, first patch           ECO 1 (5ce7f8c)      +3.8      0           +8.8      n/a       0      169,050     26,831
65    ECO 1, reviewed patch        ECO 1 (b1a97a1)      +3.8      0           +8.8      n/a       0      n/a [3]     n/a
66    ECO 1, patch script fixed    ECO 1 (b1a97a1)      +3.8      0           +8.8      n/a       0      169,042     26,829
67    rtl check, narrowed waiver   6d7bee0              n/a       n/a         n/a       n/a       n/a    n/a         n/a
68    crossings, hresetn           6d7bee0              n/a       n/a         n/a       n/a       n/a    n/a         n/a
      asynchronous
69    ECO 1, resets mended         ECO 1 (d91cd4c)      +3.8      0           +8.8      n/a       0      169,048     26,831
70    ECO 1 rebuilt, whole         ECO 1 (d91cd4c)      +3.8      0           +8.8      n/a       0      169,048     26,831
      sign-off, --record
71    release 1.1 sign-off on a    ECO 1 (d91cd4c)      +3.8      0           +8.8      n/a       0      169,048     26,831
      clean clone
72    ECO 1, first-cycles mend     ECO 1 (91e26b2)      +3.8      0           +8.8      n/a       0      169,060     26,832
73    ECO 1 rebuilt, whole         ECO 1 (96aeccc)      +3.8      0           +8.8      n/a       0      169,057     26,831
      sign-off, --record
74    release 1.2 sign-off on a    ECO 1 (96aeccc)      +3.8      0           +8.8      n/a       0      169,057     26,831
      clean clone
====  ===========================  ===================  ========  ==========  ========  ========  =====  ==========  ==========

[2] DRC markers of the kit's deck in the GDS (rule V0.M1.AUX.3), not router
markers, on 177 of the die's 882 windows. Run 15 never ended.

[1] Synthesis figures are by ideal clocks and fan-out wires before any
repair; the synthesis tool's own layout estimate for run 1 was a miss of
322 ps.

The records beside this table are "Trial netlist" (runs 1 to 3), "First
layout" (runs 4, 6 and 8) and "Mutants" (runs 5 and 7). Run 9, the sign-off
command's coverage check on the twelve bench runs, passed with 99.5% of lines
(2,413 of 2,426) and 98.0% of branches (901 of 919). Run 10 is recorded in
"Whole sign-off, first attempt", run 11 (the sign-off command's figures, TNS
over failing endpoints) in "Sign-off timing on run 8", runs 12 to 14 in
"Timing in the RTL", and run 15 in "Whole sign-off on the freeze layout".
Run 16 is the CI run of a clean clone with an empty HOME (8 steps passed, two
of them on listed open items, in 46 minutes beside run 15).

Runs 17 to 22 are in the record "Whole sign-off, recorded" and, for run 18,
in "Mutants". Run 17 is the first layout with the SRAM straps and the new
bump lattice (commit 12b7867), run 19 the whole sign-off run on it, the first
that ended. Runs 20 and 22 add the grid fixes of commits 3fac949 and 8aaced9,
and run 21 is the sign-off command's IR, slack and electrical checks on run
20 (its clocks check was stopped). Run 23 is the whole sign-off run on run 22.
The flow runs used 12 threads; the CI run on commit a26dcaf, with 4, gave run
22's figures again and passed its eight steps in 51 minutes.

Runs 24 to 28 are in the record "M1 left to the cells". Run 24 routes
signals on M2 to M7 (commit 9353b11); run 25, the whole sign-off run on it,
was stopped on a hold miss of -2.2 ps at one scan input (its setup and hold
figures above are the sign-off command's); run 26 is the ECO after the
constraints were read again on extracted wires (commit 4359937). Runs 27
(whole sign-off on run 26) and 28 (drc alone, seed 7, on run 24) were cut
off when the machine stopped, and left no figures.

Run 29 is the flow built again from commit 4359937 on an empty build folder,
with run 26's figures; runs 30 to 32 are the sign-off command's checks run
alone on it (slack and electrical; drc; equivalence, LVS, routing, antenna,
clocks, constraints, crossings, IR, parasitics and corners), in the same
record.

[3] After the tree stage, where run 40 was judged; its change was taken back.

Runs 33 to 46 are in the record "Thirty scan chains and the port clocks".
Run 33 is the flow built again from commit 384d067 with run 29's figures;
from run 35 on the layouts have 30 scan chains. Runs 36, 39 to 41 and 44 left
no cell count, because the next run's build replaced them.

Runs 47 to 61 are in the record "Closure: setup, port clocks and scan hold
buffers". Runs 47 to 60 change only the flow (commits b5c7ff1 and 9f76e5d
hold the kept changes); run 49 is the sign-off command's slack check alone,
and the sign-off command's slack and electrical checks also ran on run 59
(setup +0.7 ps, hold +8.0 ps). Run 53's figures were overwritten before they
were read. Run 54 was stopped after the tree stage, whose figures equalled
run 48's. Run 61 is the whole sign-off run by make signoff on a clean clone.

Run 62 is the release run, make signoff with --release on a clean clone of
commit 8cc6c60 on a new machine, in the record "Release 1.0: clean-checkout
sign-off". It rebuilt run 60's layout and repeated run 61's figures.

Runs 64 to 66 are ECO 1 on release 1.0's routed database, in the record
"ECO 1: the status path". Their RTL is release 1.0's with eco/rtl.patch of
the named commit.

Runs 67 to 70 are in the record "ECO 1: the configuration crossing at
resets". Runs 67 and 68 are sign-off checks on release 1.0's rebuilt layout
(run 68 with a scratch configuration that declares hresetn asynchronous).
Run 69's build had a scan hop rewired into ahb_hreadyout's output inverter,
which the equivalence check found; run 70 is the rebuilt layout, with the
same cells added and removed as run 69, and its whole sign-off.

Run 71 is the release run of ECO 1, make eco1_signoff with --release on a
clean clone, in the record "Release 1.1: clean-checkout sign-off of ECO 1".
It rebuilt run 70's layout byte for byte and repeated run 70's figures.

Runs 72 to 74 are in the record "Release 1.2: ECO 1's data phase at the end
of the AHB reset". Run 72 is the first build of the mend, whose patch the
equivalence check refuted and whose outputs the four-state check found
unknown after reset; run 73 is the rebuilt ECO with its whole sign-off
(``--record``), which failed only the rtl check; run 74 is the release run
on a clean clone.

[3] Run 65's stage summary was overwritten by run 66 before its cell count
was read.
