Whole sign-off, recorded
========================

Run 19 is the first whole sign-off run that ended:
``signoff run signoff/intra_sao.toml -j 6 --record`` at commit 12b7867, on
the layout of flow run 17 (the frozen RTL, the SRAM grid of that commit and
the bump lattice starting at (15, 17) um for VDD and (40, 42) um for VSS). It
took 2 hours and 16 minutes beside other work and wrote runs/signoff.csv.
Run 15 on the freeze layout never ended: the machine's session stopped it
before the routing, clocks, sdc, constrained and exceptions checks reported.

The verdict::

    SIGNOFF FAIL intra_sao (not signed off): 24 passed; failed: slack; open: ir, drc, sdc;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failed check is the pending list's fault, not the design's. Setup now
meets 680 ps, and the row that listed the run 15 miss was still there::

    FAIL  slack        36 of 37 items passed, 3264 s
            fail pending/setup/func/SS: nothing fails under the pending row intra_sao:slack:setup/func/SS: remove the row
    OPEN  ir           0 of 2 items passed, 3788 s
            fail drop/VDD: 29.38 % (at most 3), 206 mV at clkbuf_sram_27 (90.45, 160.65)
            fail drop/VSS: 5.3869 % (at most 3), 37.7 mV at u_mode_ram.u_macro (6.76, 190.128)
    OPEN  drc          3 of 4 items passed, 5707 s
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (222.02, 57.10) in intra_sao, (396.26, 93.28) in intra_sao
    OPEN  sdc          20 of 21 items passed, 7278 s
            fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1] ns
            against the mean clock arrival at SS)
    PASS  routing      6 of 6 items passed, 8172 s

Every other check passed: lock, design, size, bench, structure, placement,
coverage, crossings, equiv, grid, lvs, macros, power, gatesim (24 runs on the
synthesized and routed netlists, with both fixed latencies checked exactly),
electrical, parasitics, corners, rtl (with the [[retimed]] entry), mutants,
exceptions, constrained, clocks, routing and goals.

Results
-------

===============================  =================  =================
figure                           run 15 (run 14)    run 19 (run 17)
===============================  =================  =================
setup slack, func SS             -2.4 ps            +0.056 ps
hold slack, FF                   +4.9 ps            +7.3 ps
IR drop VDD                      4.20%              29.38%
IR drop VSS                      9.74%              5.39%
DRC markers, V0.M1.AUX.3         3                  2
port skew                        not reported       26.1 ps
clock latency at SS              not reported       261 ps
power at TT                      215 mW             215.1 mW
===============================  =================  =================

* Timing. Every endpoint meets setup at SS in func (+0.056 ps) and hold at
  FF (+7.3 ps). The clocks check passed its 16 items, with port registers
  within 26.1 ps of their mean arrival.
* IR drop. VSS fell from 9.74% to 5.39% with the new bump lattice and the
  SRAM straps, and the worst standard cell on VSS now sees 2.2%. VDD rose to
  29.4% at one row: the SRAM grid took in each macro's halo, so the core's
  M5 straps stopped short of the rails just outside it, and the row under
  the north SRAM band (y 160.65 um, x 10.6 to 172.5 um) had no via up. The
  grid stage warned of it (PDN-0257, ten rails). Of the 215 mW, 176 mW is the
  macros' own power, so the SRAM pins carry most of the current.
* DRC. Two markers of one via rule, at new places. They lie in standard
  cells (an OR2 and an AO21 at run 15's places), where a router wire on M1
  widens the cell's M1 over its V0, and have not been traced further.
* SDC. hresetn has no port budget in the locked limits; the item stays open
  for the reason in signoff/pending.

What was not run: the DRC deck covered 177 of the die's 882 windows, as
drawn by the command. No other check was left out.

The grid after run 19
---------------------

Two grid changes followed, each judged by a flow run and the sign-off
command's IR and slack checks before the next.

* Run 20 (commit 3fac949). The SRAM grid covers each macro alone, so the
  core's M5 straps reach the rails beside it again, and the grid stage gives
  no PDN-0257 warning. The chip's grid on M8 and M9 is drawn at 5.4 um in
  place of 10.8 um: its straps are thin for their width (0.4 ohm a square),
  and the NW corner drew its current over 30 um of them. Run 21 on it read
  VDD 3.80% and VSS 3.44%, both at the register file's pin node; no other
  node passed 2.1% on VDD and 1.6% on VSS, and the cells beside the register
  file saw 6 mV. Setup missed by 1.7 ps on three input paths (mode_data into
  u_mode_input.word_data), which carry five hold buffers each.
* Run 22 (commit 8aaced9). The register file draws 8.7 mW (the locked 0.8 mW
  on top of its Liberty's 7.9 mW, which is the energy of its two clock pins
  at every edge) on 8.4 x 28 um. Of the 27 mV at its node, about 20 mV lay
  between its pins and M8: the vias up to M7 (1x2 and 4x1 cuts at 11.8 and
  8.2 ohm a cut) and one M7 strap of each rail over it. It has a grid of its
  own now, with M5, M6 and M7 straps every 2.16 um (52 vias from M5 to M6 and
  52 from M6 to M7 on each rail, against 20 and 5). The flow met timing after
  the ECO (+0.3 ps).

==========================  ==============  ==============  ==============
figure                      run 19 (r. 17)  run 21 (r. 20)  run 23 (r. 22)
==========================  ==============  ==============  ==============
IR drop VDD                 29.38%          3.80%           2.42%
IR drop VSS                 5.39%           3.44%           2.28%
setup slack, func SS        +0.056 ps       -1.7 ps         +7.2 ps
hold slack, FF              +7.3 ps         met             +7.0 ps
==========================  ==============  ==============  ==============

Run 23, the whole run on run 22
-------------------------------

Run 23 is ``signoff run signoff/intra_sao.toml -j 6 --record`` at commit
a26dcaf, on the layout of run 22. Excerpts::

    PASS  slack        36 of 36 items passed, 3495 s
    PASS  ir           2 of 2 items passed, 3702 s
    PASS  rtl          7 of 7 items passed, 4923 s
    PASS  mutants      2 of 2 items passed, 5353 s
    OPEN  drc          3 of 4 items passed, 5987 s
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (130.22, 147.01) in intra_sao, (270.94, 22.55) in intra_sao
    PASS  exceptions   3 of 3 items passed, 8086 s
    PASS  constrained  19 of 19 items passed, 8088 s
    PASS  clocks       16 of 16 items passed, 8088 s
    OPEN  sdc          20 of 21 items passed, 8104 s
    PASS  routing      6 of 6 items passed, 9037 s
    PASS  goals        1 of 1 items passed, 0 s

The verdict::

    SIGNOFF OPEN intra_sao (not signed off): 26 passed; open: drc, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv now holds run 23's figures.

The worst setup slack at SS is +7.2 ps in func and +369 ps in shift, the
worst hold slack +7.0 ps at FF in both. The static drop is 16.9 mV (2.42%)
on VDD and 16.0 mV (2.28%) on VSS, both at the register file's pin node,
which its own grid took from 26.6 mV and 24.1 mV. The three mutant survivors
are the equivalent ones of the record "Mutants". The DRC markers again lie
in standard cells, at places other than run 19's.
