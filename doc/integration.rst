intra_sao integration notes
===========================

The chip carries two intra_sao blocks, one in each encoder pipeline. Each is
a flat, L-shaped hard block whose notch, the north-east corner of its bounding
box, holds the transform block of the same pipeline. The decoder front end
lies north of the west arm, deblocking and entropy coding east of the south
arm, and the AHB fabric to the west. Both copies are the same design and the
same GDS.

These notes give what the chip team needs to place, connect, power and time
the block. The ports and registers are listed in the intra_sao interface note,
and the behaviour is in the intra_sao specification.

Outline
-------

The outline is an L in a W by W/2 bounding box, with a notch 0.4 W wide and
W/4 high, so the L covers 0.4 W squared. W follows from the first synthesis at
62% utilization of the area left by the 31 macros and their halos
(26,170 um2). The plan's estimate of 12,400 to 13,500 um2 of cells gives W of
340 to 346 um, so a bounding box of about 340 by 170 um to 346 by 173 um. W
is not yet measured, and the LEF abstract will carry the final outline.

Signals use M2 to M7; M1 holds only the cells' own shapes. Over the block,
M8 and M9 are kept for the chip grid.

Clocks and resets
-----------------

=======  ===================================================================
pin      what the chip provides
=======  ===================================================================
clk      core clock, 680 ps, entering on the south edge below the inside
         corner
hclk     fabric clock, 2.0 ns, asynchronous to clk, on the west edge
rst_n    core reset, active low, asserted and released at any time
         (synchronised inside by two flops)
hresetn  AHB reset, active low, asserted at any time and released
         synchronously to hclk, as AMBA systems do (timed as an hclk input)
=======  ===================================================================

The port budgets count from the mean clock arrival at the block's port
registers, so the chip's clock tree must be balanced to the block's clock
insertion delay, which the Liberty model will give. It is not yet measured.

Each reset can be used alone, and the other side keeps running:

=============  ========================================  ========================================
reset alone    core (clk)                                AHB slave (hclk)
=============  ========================================  ========================================
rst_n          Returns to its reset state, and the next  Keeps its values and keeps answering.
               CTU is the first of a new picture.        The status bits read as clear after
               src_ready and mode_ready stay low until   the next status transfer.
               the first configuration lands.
hresetn        Keeps running with its last               Returns to its reset values, with
               configuration until the reset values      ahb_hreadyout high during the reset.
               arrive, then uses them from the next      Takes an address phase in the first
               CTU start. Keeps its sticky status.       hclk cycle after release.
=============  ========================================  ========================================

At power-up we expect both resets to be asserted together. Software then
writes the configuration and waits for STATUS.CONFIG_LANDED before it counts
on the streams moving.

Port budgets
------------

The specification's limits give each interface a budget, which is the delay
allowed outside the block, for inputs and outputs alike. The block keeps the
rest of the period, less 20 ps of setup uncertainty. It is timed with its
inputs driven by BUFx4_ASAP7_75t_R and its outputs loaded with 5 fF, so a
weaker driver or a longer wire on the chip side must fit within the budget.

====================  ==================  =====  ======  ===========
interface             edge                clock  budget  left inside
====================  ==================  =====  ======  ===========
source, modes         west arm, north     clk    375 ps  285 ps
transform link        notch, south face   clk    240 ps  420 ps
deblocking, entropy   south arm, east     clk    305 ps  355 ps
AHB-Lite, hresetn     west                hclk   1.0 ns  980 ps
scan, core chains     west                clk    340 ps  320 ps
scan, hclk chain      west                hclk   1.0 ns  980 ps
rst_n                 west                async  n/a     n/a
====================  ==================  =====  ======  ===========

In scan shift both clocks run at 10 ns (100 MHz) and every port has 3.0 ns,
30% of the period. The front end is far from the west arm, which is why the
source and mode ports leave it the largest share. Any repeater or station on
the chip side counts against that share.

Power
-----

The block's grid has M1 and M2 rails and straps on M5, M6 and M7, with M5
straps every 2.16 um over each SRAM and M5 to M7 straps at that pitch over
the register file. The chip grid on M8 and M9 is drawn over the block at the
chip's pitch, taken as 5.4 um with 1.6 um straps, and the block's power pins
(VDD and VSS) are on M9. The grid is fed at bump sites 50 um apart for each
rail, each a 16 um pad over the M9 straps, with VDD and VSS sites staggered.
The analysis places the lattice with VDD sites at (15 + 50i, 17 + 50j) um
and VSS sites at (40 + 50i, 42 + 50j) um from the block's lower left corner,
26 sites on each rail (signoff/power_sources.toml). The chip must match this
grid and lattice, or the drop must be analysed again.

The specification's limit holds static IR drop to 3% of the supply on each
rail, counted from the bump pads to the cells. Drops add across a hierarchy,
so whatever the package, the bumps and the chip grid outside the block lose
before the pads comes on top of the block's 3%. The chip's IR-drop limit must
therefore be shared out between the levels, with 3% of the supply left to
this block.

The analysis adds these macro powers, which are estimates, to each macro's
Liberty power:

===========================  =====  ========  ========
macro                        count  each      total
===========================  =====  ========  ========
fakeram_256x64               28     1.5 mW    42.0 mW
fakeram7_128x64              2      1.0 mW    2.0 mW
fakeregfile_64x64            1      0.8 mW    0.8 mW
all macros                   31               44.8 mW
===========================  =====  ========  ========

The macros' Liberty power is almost all the energy of their clock pins at
every edge, since the macros are clocked in every cycle: 4.0 mW for each
256x64 and 7.9 mW for the register file at 680 ps. On the workload the block
draws 215 mW at TT, 176 mW of it in the macros (whole sign-off run 19). The
static drop on run 22's layout is given in the README.

Transform neighbor
------------------

The transform block in the notch runs in step with a fixed schedule and must
keep these obligations, because the link has no back-pressure and the block
cannot wait:

* It takes every residual beat, a whole unit at a time.
* It returns the first beat of each unit exactly 10 cycles after the unit's
  last residual beat, counted from our output register to our input register,
  and the other beats one a cycle after it.
* An 8x8 luma unit comes back bottom-right tile first, then the right column
  or the bottom row as the tag's return-order bit says. Every other unit
  comes back in raster tile order.
* It returns the tag unchanged. The tag holds the size in [7:6], the return
  order in [5] and a unit number in [4:0] (intra_sao specification, Transform
  link).
* Its link registers meet 240 ps each way at the notch's south face. Any
  station between them and our pins counts within its 10 cycles.

A wrong or missing return sets TAG_ERROR, and the block uses the data as it
arrives, so a fault in the neighbor corrupts the picture without stopping the
stream.

Test
----

There are 30 scan chains, 29 on clk of about 1,200 flops each and one on
hclk of 168 flops, stitched in the layout (lengths measured: see the
floorplan check in the README). scan_en also drives the test
enable of every clock gate, and test_mode lets the rst_n pin drive the core
reset directly, past its synchroniser.

Hand-off views
--------------

The views below will be built from a clean checkout with the installed tools,
and none of them is committed.

=================  ==================================================================
view               contents
=================  ==================================================================
GDS                the block merged with the kit's cells and macros
LEF abstract       the L outline, the signal pins on their edges, the power pins on
                   M9 and the obstructions on M1 to M7
Liberty            port timing and the clock insertion delay at the slow (SS, 0.63 V,
                   100 C) and fast corners
netlist            the routed netlist
SPEF               parasitics extracted from the routed block
SDC                constraints of each mode, functional and scan shift
=================  ==================================================================

The bus plan goes with them. It gives every bus that crosses an arm or the
inside corner its width, cycles, station positions and layers, and it will be
kept as the intra_sao bus plan in doc/bus_plan.rst. The intra_sao
specification, the intra_sao interface note and these notes complete the
hand-off. The views will be built by make, with these planned targets:

* make gds
* make lef
* make views

The targets are not yet written, and the block is not yet signed off.
