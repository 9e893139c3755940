intra_sao integration notes
===========================

The chip carries two intra_sao blocks, one in each encoder pipeline. Each is
a flat, L-shaped hard block whose notch, the north-east corner of its bounding
box, holds the transform block of the same pipeline. The decoder front end
lies north of the west arm, deblocking and entropy coding east of the south
arm, and the AHB fabric to the west. Both copies are the same design and the
same GDS, so everything below holds for each instance.

The ports and registers, and what is seen at them, are in the intra_sao
interface note. The behaviour behind them is in the intra_sao specification.

Figures and their runs
----------------------

Every measured figure below names the run that produced it. The present
figures come from run 60 (the layout, after the ECO) and run 61 (the whole
sign-off run on it, by make signoff on a clean clone). Both are described in
the record "Closure: setup, port clocks and scan hold buffers". Run 62, the
release run on a clean clone of commit 8cc6c60, rebuilt the same layout and
gave every one of these sign-off figures again (the record "Release 1.0:
clean-checkout sign-off"). When a new layout and sign-off run replace them,
the tables below are refreshed from these sources:

==========================================  =============================================
figures                                     source
==========================================  =============================================
clock insertion delay and skew, own check   ``make clock_check`` (checks/clock_skew.tcl)
                                            on the tree stage's database, reports
                                            clock_skew_slow.txt and clock_skew_fast.txt
port skew, hold, output hold, IR drop       the sign-off command's clocks, slack and ir
                                            checks
pin counts and the clk pin position         the floorplan stage's log (lines ``PINS``)
scan chain lengths                          the floorplan check on the placed design
==========================================  =============================================

Outline and pins
----------------

The outline is an L in a 2:1 bounding box. The notch is 0.4 W wide and half
the height, so the L covers 0.8 of the box. W was fixed at RTL freeze from the
netlist of run 13 at 62% utilization of the area left by the 31 macros and
their halos.

==========================  ===================  ==========================
figure                      value                source
==========================  ===================  ==========================
bounding box W x H          413.64 x 206.82 um   frozen outline, run 13
notch (north-east)          165.46 x 103.41 um   0.4 W by H/2
L area                      68,439 um2           0.8 W x H
die area reported           85,549 um2           sign-off run 61 (the box)
core margin                 1.08 um              flow settings
==========================  ===================  ==========================

Coordinates below are from the lower left corner of the bounding box. The
notch's corner, the inside corner of the L, is at (248.18, 103.41). Signal
pins are 0.3 um long, on the tracks of their layer clear of the power straps,
and spread evenly in name and bit order over their stretch of the edge.

============  ===================================  ================  =====  ====  ===
interface     edge                                 stretch (um)      layer  pins  run
============  ===================================  ================  =====  ====  ===
modes         north edge of the west arm, y 206.8  x 7.4 to 54.6     M5     66    45
source        north edge of the west arm, y 206.8  x 64.5 to 235.8   M5     163   45
residual out  south face of the notch, y 103.4     x 261.4 to 327.6  M5     185   45
returned in   south face of the notch, y 103.4     x 334.2 to 408.7  M5     185   45
deblocking    east edge of the south arm, x 413.6  y 5.2 to 70.3     M6     163   45
entropy       east edge of the south arm, x 413.6  y 74.5 to 98.2    M6     66    45
test          west edge, x 0                       y 10.3 to 62.1    M6     62    45
AHB-Lite      west edge, x 0                       y 72.4 to 165.5   M6     86    45
hclk, resets  west edge, x 0                       y 173.7 to 194.4  M6     3     45
clk           south edge, y 0                      x 236.4           M5     1     45
============  ===================================  ================  =====  ====  ===

clk enters in the gap between the row-buffer band and the recon-store band of
the south edge (x 198.3 to 274.5), below the inside corner. The power pins
(VDD, VSS) are the M9 straps described under Power. Signals use M2 to M7, M1
holds only the cells' own shapes, and M8 and M9 carry the block's power
straps. The abstract obstructs every layer from M1 to M9 over the L, so the
block is a full blockage for the chip's signals.

Clocks
------

=======  ===========================  ===================================================
pin      clock                        entry
=======  ===========================  ===================================================
clk      core clock, 680 ps           south edge below the inside corner, M5
hclk     fabric clock, 2.0 ns,        west edge, M6
         asynchronous to clk
=======  ===========================  ===================================================

The port budgets count from the mean clock arrival at the block's port
registers. The chip's tree must therefore deliver clk and hclk to the pins
early by the block's insertion delay, so that this mean arrival lines up with
the neighbours' clocks. Any difference between the two is taken from the port
budget.

Insertion delay from the clock pin, by the project's clock check on the tree
stage of run 60 (estimated wires), in ps. Port register and SRAM columns give
the spread about the mean.

=====  ======  =====  ==============  ==============  ===============  ===
clock  corner  mean   least to most   port registers  SRAM clock pins  run
=====  ======  =====  ==============  ==============  ===============  ===
clk    SS      323.5  316.1 to 355.3  -5.1 to +20.2   -18.8 to +9.0    60
clk    FF      208.7  198.8 to 225.1  -7.7 to +16.4   -7.3 to +7.1     60
hclk   SS      226.2  225.5 to 226.7  -0.5 to +0.4    none             60
hclk   FF      133.6  133.0 to 134.5  -0.6 to +0.8    none             60
=====  ======  =====  ==============  ==============  ===============  ===

The check holds the 1,083 clk port registers within 34 ps of the mean and the
32 SRAM clock pins within 68 ps. hclk has 115 port registers.

The sign-off command measures the same on the routed block with extracted
wires:

=====  ======  =========================  ====================================  ======
clock  corner  mean arrival at ports      largest port register offset          run
=====  ======  =========================  ====================================  ======
clk    SS      315.3 ps                   23.7 ps (limit 34)                    61
clk    FF      202.7 ps                   15.3 ps                               61
hclk   SS      218.4 ps                   0.8 ps (limit 100)                    61
=====  ======  =========================  ====================================  ======

The largest clock slew at a register pin is 34.2 ps at TT (limit 60, run 61).
The Liberty views carry the insertion delay at each corner for the chip's
tree.

Port budgets
------------

The budget is the delay allowed outside the block, for inputs and outputs
alike, counted from the mean clock arrival at the port registers. The block
keeps the rest of the period less 20 ps of setup uncertainty. The block is
timed with its inputs driven by BUFx4_ASAP7_75t_R and its outputs loaded with
5 fF, and with a minimum delay of 0 ps outside on every port.

Functional mode (scan_en and test_mode at 0):

====================  =====  ==========  ===========  =========================
interface             clock  outside     inside       pins
====================  =====  ==========  ===========  =========================
source, modes         clk    375 ps      285 ps       src_*, mode_*
transform link        clk    240 ps      420 ps       xfm_*
deblocking, entropy   clk    305 ps      355 ps       dbk_*, ent_*
AHB-Lite              hclk   1.0 ns      980 ps       ahb_*
hresetn               hclk   1.0 ns      980 ps       hresetn
scan, core chains     clk    340 ps      320 ps       scan_en, scan_in/out[28:0]
scan, hclk chain      hclk   1.0 ns      980 ps       scan_in/out[29]
====================  =====  ==========  ===========  =========================

rst_n is asynchronous. Its path from the pin to the first stage of its
synchroniser is held to 680 ps and has no hold check.

Scan shift mode (scan_en and test_mode at 1): both clocks run at 10 ns and
every port, rst_n included, has 3.0 ns outside (30% of the period).

What the neighbours must meet:

* An input launched at a clock edge must reach the block's pin within the
  budget after the block's mean clock arrival, at SS with the neighbour's own
  derates. Repeaters and stations on the chip side count within it.
* An input must not change at the pin before the block's mean clock arrival,
  since the block's hold is met for 0 ps outside. The neighbour's earliest
  clock to output and wire must cover any clock skew between the two.
* An output is valid at the pin by the period less the budget, after the
  block's mean clock arrival, and the neighbour's wire and setup must fit the
  budget. At FF the outputs keep 38.4 ps of hold slack against a 0 ps minimum
  delay outside (xfm_res_data[54], run 61), which the neighbour's own hold
  requirement and clock skew may use.
* A driver weaker than BUFx4_ASAP7_75t_R or a load above 5 fF must be allowed
  for within the budget.

The front end is far from the west arm, which is why the source and mode
ports leave it the largest share.

Resets
------

=======  ===========================================================================
pin      what the chip provides
=======  ===========================================================================
rst_n    core reset, active low, asserted and released at any time and synchronised
         inside by two flops. Apart from the power-up rule (Changes with ECO 1)
         it has no minimum width: a pulse that one clk edge samples low gives a
         core reset of one cycle, and one that no edge samples does nothing
hresetn  AHB reset, active low, asserted at any time and released synchronously to
         hclk, as AMBA systems do. Synchronised inside by two flops, so the AHB
         reset starts at the second or third hclk edge after the fall and ends
         at the second edge after the release. A transfer may start in the
         first cycle after the release, as AHB-Lite allows: one whose data
         phase meets the reset's last edge gets one wait state. A pulse that
         one hclk edge samples low resets the slave for one cycle, and one that
         no edge samples does nothing; low at two edges, it is sure to act
=======  ===========================================================================

At power-up we expect both resets to be asserted together, with both clocks
running. The order that gives a defined start is:

1. Release hresetn.
2. Write the configuration registers (CONTROL, PICTURE_SIZE, LAMBDA,
   MODE_COST).
3. Release rst_n. Within 46 core cycles of the core reset's end the
   configuration has landed in the core, and src_ready and mode_ready may
   rise.
4. Poll STATUS until CONFIG_LANDED reads 1.

If rst_n is released before the registers are written, the first
configuration transfer brings the registers' reset values (a 7,680 x 4,320
picture, LAMBDA 0x100, MODE_COST 0x10, SAO on for luma and chroma), and the
first CTU may start with them.

Each reset can be used alone. The other side keeps running. The interface
note, section Resets at the ports, gives what is seen at every port. In
short:

* rst_n alone empties the core. The next CTU is the first of a new picture,
  the unit number of the transform link restarts at 0, and returned beats of
  units sent before the reset are ignored. The AHB slave keeps its registers
  and keeps answering. STATUS, CTU_COUNT and BAD_TAG read their reset values
  from 6 hclk cycles after rst_n falls until the first status transfer after
  the reset lands, within 43 core cycles of the core reset's end.
* hresetn alone returns the registers to their reset values. The core keeps
  running, and within 24 core cycles of the release it receives those reset
  values, which apply from its next CTU start (the picture size from the next
  picture start). Software that wants the stream to continue unchanged must
  write the registers again before that CTU start.

In test_mode the rst_n pin drives the core reset directly, past its
synchroniser.

Power
-----

The block's grid has M1 and M2 rails along the rows and straps on M5, M6 and
M7. Over each SRAM the M5 straps are 2.16 um apart, and over the register file
M5 to M7 straps share that pitch. The block also draws its own M8 and M9
straps, 1.6 um wide with one VDD and one VSS strap in every 5.4 um, and its
power pins are the M9 straps. Over the block the chip's grid is these M8 and
M9 straps, at their pitch and offset below, and the chip connects to the M9
straps.

======  ==========  ======  =========  ===========  =========================
layer   direction   width   pitch      first VSS    source
======  ==========  ======  =========  ===========  =========================
M5      vertical    0.12    5.4 um     1.35 um      flow settings
M6      horizontal  0.288   5.4 um     1.35 um      flow settings
M7      vertical    0.288   10.8 um    2.7 um       flow settings
M8      horizontal  1.6     5.4 um     2.7 um       flow settings, chip grid
M9      vertical    1.6     5.4 um     2.7 um       flow settings, chip grid
======  ==========  ======  =========  ===========  =========================

Each pitch holds one VSS and one VDD strap, VSS centred at the offset from the
core's lower left and VDD half a pitch further. The first M8 and M9 VSS straps
are therefore centred 3.78 um from the lower left corner of the box, and the
first VDD straps 6.48 um.

The grid is fed at bump sites 50 um apart on each rail, each a 16 um pad over
the M9 straps, VDD and VSS staggered. The analysis places VDD sites at
(15 + 50i, 17 + 50j) um and VSS sites at (40 + 50i, 42 + 50j) um from the lower
left corner of the box, 26 sites on each rail inside the L
(signoff/power_sources.toml, written by ``make power_sources``). The chip's
bumps must match this lattice, or the drop must be analysed again.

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

==================================  ==========================================  ======
figure                              value                                       run
==================================  ==========================================  ======
power on the workload, TT           217.9 mW, of it 175.9 mW in the macros      61
static IR drop, VDD                 2.42% of 0.70 V (17 mV), limit 3%           61
static IR drop, VSS                 2.29% (16 mV), limit 3%                     61
worst point                         the mode register file, north-west corner   61
==================================  ==========================================  ======

The drop is counted from the bump pads to the cells with ideal supplies at the
pads. Drops add across a hierarchy, so whatever the package, the bumps and the
chip's grid outside the block lose before the pads comes on top of the block's
figure. The chip's IR-drop limit must be shared out between the levels with 3%
of the supply left to this block. The figures rest on estimated SRAM power and
are estimates.

Transform neighbour
-------------------

The transform block in the notch runs on a fixed schedule, and the link has no
back-pressure, so the neighbour must keep these rules:

* It takes every residual beat, a whole unit at a time.
* It returns the first beat of each unit exactly 10 cycles after the unit's
  last residual beat, counted from our output register to our input register,
  and the other beats of the unit one a cycle after it.
* It tells each unit from its tag alone and returns the tag unchanged:

  ======  ==============================================================
  bits    field
  ======  ==============================================================
  [7:6]   size: 0 for 4x4, 1 for 8x8, 2 for 16x16, 3 for 32x32
  [5]     return order of an 8x8 unit
  [4:0]   unit number, 0 for the first unit after rst_n, wrapping at 32
  ======  ==============================================================

* An 8x8 unit comes back in tile order 3, 1, 0, 2 when bit 5 is 0 and
  3, 2, 0, 1 when it is 1 (tiles 0 top-left to 3 bottom-right). Every other
  unit comes back in raster tile order.
* Its link registers meet 240 ps each way at the notch's south face. Any
  station between them and our pins counts within its 10 cycles.
* It ignores the link until our core's first reset has acted, since the
  outputs carry power-up values before that.

A wrong or missing return sets TAG_ERROR, and the block uses the data as it
arrives, so a fault in the neighbour corrupts the picture without stopping the
stream.

Test
----

Every register is a scan flop. scan_en drives the scan enable of every flop
and the test enable of every clock gate.

============================  ==========================================  ======
figure                        value                                       run
============================  ==========================================  ======
chains                        30: 0 to 28 on clk, 29 on hclk               60
clk chain length              1,202 to 1,203 flops (34,862 in all)        60
hclk chain length             168 flops                                   60
scan shift simulation         passes through all 30 chains                60
============================  ==========================================  ======

In scan shift, scan_en and test_mode are 1 and both clocks run at 10 ns
(100 MHz). In test_mode the rst_n pin drives the core reset directly. Chains
are stitched by placement, each ends on a flop beside the test pins, and none
ends on a synchroniser's first stage. In the functional mode the scan outputs
are timed from each chain's last flop with the budgets above.

Hold margin
-----------

The tree stage repairs hold at FF with a 10 ps margin, because flat timing at
the chip, with the chip's tree and parasitics at the ports, reads hold a few
ps worse than the block's own analysis. The ECO repairs to 0 ps.

==================================  ===============================  ======
figure                              value                            run
==================================  ===============================  ======
worst hold, all paths, FF           +8.0 ps (an SRAM data input)     61
worst output hold, FF               +38.4 ps (xfm_res_data[54])      61
==================================  ===============================  ======

These include the 8 ps hold uncertainty and 5% OCV. Flat chip timing can
lose up to 8 ps on the block's paths before one of them misses hold.

Hand-off views
--------------

``make views`` builds the views from the final database, one corner a session
for the Liberty. The LEF, both Liberty files and both SDCs are kept in views/
and the sign-off command compares them with each new build; the release
notes give the size and SHA-256 of the GDS, the netlist and the SPEF. Release
1.2's views, built alike by ``make eco1_views``, are kept in views/eco1/ and
listed in the intra_sao release 1.2 notes.

=================  ==================================================================
view               contents
=================  ==================================================================
GDS                the block merged with the kit's cells; the SRAMs stay empty
                   boxes, since the kit's macros have no layout
LEF abstract       the L outline as SIZE and obstructions over the L on M1 to M9,
                   each signal pin on its layer and position with a window to the
                   edge, the power pins on M9; the notch is free, as the abutment
                   check shows with a stand-in transform block there
Liberty            port timing and clock insertion delay at the slow (SS, 0.63 V,
                   100 C) and the fast corner, one file each, written from
                   constraints without set_driving_cell
netlist            the routed netlist
SPEF               parasitics extracted from the routed block
SDC                one stand-alone file a mode: both clocks, port budgets as delays
                   from the clock pin with the arrival they rest on, and each
                   exception with its reason
=================  ==================================================================

The intra_sao bus plan, the intra_sao specification, the intra_sao interface
note and these notes complete the hand-off.

Not delivered
-------------

* SRAM layouts and timing beyond the kit's typical models. Paths to and from
  the SRAMs, and the power and IR figures, are estimates.
* Scan test patterns and fault coverage. Only the shift of every chain is
  simulated.
* Dynamic IR drop, electromigration at the chip's currents, and crosstalk.
* Gate-level runs of the range and interface assertions, which bind to RTL
  modules that the flat netlist no longer has.

Changes with ECO 1
------------------

ECO 1 (intra_sao specification, ECO 1: the status path) is built on release
1.0's routed database, signed off at its own level and handed off as release
1.2 (intra_sao release 1.2 notes), which replaces releases 1.0 and 1.1. For
the integrator it changes:

* Nothing at the pins. The abstract of the ECO's build equals release 1.0's
  byte for byte, and its views stand in views/eco1/.
* At power-up rst_n must stay low for at least 24 core cycles while hclk
  runs (step 3 above with hclk already running meets it).
* After a core reset, STATUS, CTU_COUNT and BAD_TAG read their reset values
  (section Resets) instead of the copy from before the reset. A set
  CONFIG_LANDED therefore always comes from after the reset, and step 4 needs
  no extra wait.
* The sticky STATUS bits are kept on the AHB side. A write of 1 clears a bit
  at the end of its data phase, and no later event is lost to it. hresetn
  clears the sticky bits.
* A core reset or an hresetn pulse of one cycle no longer lets the core take
  a configuration word in the cycle in which the AHB side loads it, and a
  core reset while hresetn is held keeps src_ready and mode_ready low until
  hresetn has been released and a configuration has landed.
* hresetn passes a synchroniser (section Resets). A transfer that starts in
  the first or second hclk cycle after the release is done as in release
  1.0, but one whose data phase meets the AHB reset's last edge takes one
  wait state, and ahb_hreadyout is driven through gates from the slave's
  registers (no path from a pin). The first configuration after a core
  reset lands within 46 core cycles of its end, against 24.
