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
