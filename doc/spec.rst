intra_sao specification
=======================

intra_sao is one flat block of a broadcast transcoder. It turns the intra
directions that an AVC decoder found into HEVC intra decisions, sends each
unit's residual to the transform block and rebuilds the unit from what comes
back, and then chooses the sample-adaptive-offset (SAO) parameters of every
CTU. It runs on one core clock of 1.47 GHz (680 ps) with an AHB-Lite slave on a
500 MHz fabric clock, and sustains one 64x64 CTU (4:2:0, 10-bit) in at most
2,700 cycles with 16 lanes.

This document is the specification that the RTL, the reference model and the
testbench are written from. The note "intra_sao interface" lists every port
and register.
The floorplan is in the Floorplan section at the end.

Terms
-----

* A *tile* is 4x4 samples of one component. Sample (r, c) of a tile, row r and
  column c, is bits ``[10*(4*r+c)+9 : 10*(4*r+c)]`` of a 160-bit word.
* A *residual beat* is one tile of 11-bit two's-complement values, sample
  (r, c) at bits ``[11*(4*r+c)+10 : 11*(4*r+c)]`` of a 176-bit word.
* A *unit* is one transform unit: a luma unit of 8x8, 16x16 or 32x32 samples,
  or a chroma unit of half that size in Cb or Cr. A unit of size N has
  T = N*N/16 tiles, sent in raster order of its tiles.
* Cycle numbers below are port cycles: the cycle in which a value is on a port
  and is sampled at the rising edge that ends the cycle.

Picture and CTU geometry
------------------------

A picture is W CTUs wide (W from 1 to 120, so 64 to 7,680 samples) and
32*H32 lines high (H32 from 1 to 136). It has ceil(H32/2) CTU rows. When H32
is odd the last CTU row holds only 32 luma lines (a *short CTU*). A 4,320-line
picture has H32 = 135 and ends with a short row.

CTUs are processed in raster order. After rst_n the next CTU is the first CTU
(0, 0) of a new picture. After the last CTU of a picture the next CTU is
(0, 0) of the next picture. The picture size is taken from the configuration
when the prediction of a picture's first CTU starts, and holds for the whole
picture.

Input streams
-------------

Source samples arrive on ``src_*`` as whole CTUs of 384 tiles, whatever the
picture's size: 256 luma tiles in raster order of the CTU's 16x16 tile grid,
then 64 Cb tiles and 64 Cr tiles, each in raster order of an 8x8 tile grid.
``src_last`` marks the 384th beat. For a short CTU the tiles below the
picture's last line carry any value and are never used. If ``src_last`` is
high on another beat, or low on the 384th, the sticky status bit
SOURCE_FRAMING is set and the beat count alone frames the CTU. The event is
raised when the block writes the wrong beat into the CTU's source half. The
source port holds up to two beats of CTU k in its skid buffer while that half
is not yet FREE (interface, Store halves), so for those beats the event waits
until both streams of CTU k-2 have ended.

Decoded modes arrive on ``mode_*`` as 16 words for every CTU, one for each
16x16 AVC macroblock in raster order (the words of macroblocks below a short
CTU's last line are ignored). A word holds:

============  ==================================================================
bits          field
============  ==================================================================
[3:0]         direction of the top-left 8x8 quadrant (AVC 4x4/8x8 code 0 to 8)
[7:4]         direction of the top-right quadrant
[11:8]        direction of the bottom-left quadrant
[15:12]       direction of the bottom-right quadrant
[17:16]       macroblock type: 0 Intra16x16, 1 Intra8x8, 2 Intra4x4, 3 as 2
[19:18]       Intra16x16 mode: 0 vertical, 1 horizontal, 2 DC, 3 plane
[63:20]       not used
============  ==================================================================

For an Intra4x4 macroblock the decoder front end gives, for each quadrant, the
direction of its top-left 4x4 block. A direction code of 9 to 15 is taken as
DC.

Both inputs are valid/ready streams. A transfer happens in a cycle where valid
and ready are both high. Data may run up to four CTUs ahead for modes and one
CTU ahead for source samples.

Unit tree and candidates
------------------------

The mapper builds the luma unit tree of a CTU from its 16 mode words:

* a 32x32 quadrant whose four macroblocks are all Intra16x16 with the same
  Intra16x16 mode is one 32x32 unit;
* otherwise each Intra16x16 macroblock is one 16x16 unit, and each Intra8x8 or
  Intra4x4 macroblock is four 8x8 units, one per quadrant.

Units are coded in z-order, as HEVC codes them. For a short CTU only the
units of the top two 32x32 quadrants exist.

Each AVC direction maps to its nearest HEVC mode:

==========================  ===============
AVC direction               HEVC mode
==========================  ===============
0 vertical                  26
1 horizontal                10
2 DC                        1 (DC)
3 diagonal down left        34
4 diagonal down right       18
5 vertical right            21
6 horizontal down           15
7 vertical left             31
8 horizontal up             5
Intra16x16 vertical         26
Intra16x16 horizontal       10
Intra16x16 DC               1 (DC)
Intra16x16 plane            0 (planar)
==========================  ===============

The candidate list of a unit whose nearest mode m is angular (2 to 34) is
(m, m-1, m+1, planar). At the ends of the range the neighbors are the next two
inward: 34 gives (34, 33, 32, planar) and 2 gives (2, 3, 4, planar). DC gives
(DC, planar) and planar gives (planar, DC). A list always takes four candidate
slots in the schedule; a two-entry list leaves the last two slots idle.

Every chroma unit takes the derived mode, which is the luma unit's chosen mode
(HEVC intra_chroma_pred_mode 4). A luma unit of size N has one Cb and one Cr
unit of size N/2 at the same place.

Prediction
----------

Prediction follows ITU-T H.265, section 8.4.4.2 (reference samples, their
substitution and filtering, planar, DC and angular modes 2 to 34, including
the DC and the horizontal and vertical edge filters), with bit depth 10,
strong_intra_smoothing_enabled_flag = 0, constrained_intra_pred_flag = 0,
one slice and one tile per picture. Filtering of reference samples and the
edge filters apply to luma only, as in 4:2:0.

A reference sample is available when it lies inside the picture and has been
reconstructed before the current unit in HEVC decoding order (CTUs in raster
order, units in z-order within a CTU, each luma unit followed by its Cb and Cr
units). Above a CTU the samples come from the CTU row above; left of it from
the CTU on the left; below-left from the CTU on the left, inside the picture.

Cost and decision
-----------------

For each candidate c the residual D = source - prediction is formed per
sample. The luma unit's SATD is the sum, over its 8x8 blocks, of

    SATD8 = (sum of |H * D * H'| over the 64 coefficients + 2) >> 2

where H is Sylvester's 8x8 Hadamard matrix, the Kronecker product of three
copies of H2, whose rows are (1, 1) and (1, -1). The cost is
SATD + (c == 0 ? 0 : MODE_COST), where c is the slot in the list, whatever
its mode (so planar pays MODE_COST in a DC list, and DC in a planar list). The
candidate with the lowest cost wins, and on equal cost the earlier candidate in
the list wins.

Transform link
--------------

The block sends every unit's residual on ``xfm_res_*`` and the transform
block returns the reconstructed residual on ``xfm_rec_*``. Neither direction
has back-pressure.

* A unit is sent as T consecutive beats with ``xfm_res_valid`` high and one
  tag on every beat.
* The neighbor returns a unit's first beat exactly 10 cycles after the unit's
  last residual beat, and the rest one per cycle. The block never sends two
  units whose returns would overlap.
* An 8x8 unit returns its tiles in the order 3, 1, 0, 2 when its return
  order bit is 0 (the right column first) and 3, 2, 0, 1 when it is 1 (the
  bottom row first). Tiles are numbered 0 top-left, 1 top-right, 2
  bottom-left, 3 bottom-right. Every other unit (4x4, 16x16, 32x32) returns in
  raster tile order. The neighbor tells an 8x8 unit from the size field alone,
  so this holds for 8x8 chroma units too.
* For a luma 8x8 unit the block chooses order 1 when the next luma unit of the
  same CTU starts left of the current unit (its x is smaller), and 0
  otherwise, also for a CTU's last unit. Every chroma unit has order 0, so an
  8x8 chroma unit returns 3, 1, 0, 2.

The 8-bit tag is:

==========  ===================================================================
bits        field
==========  ===================================================================
[7:6]       size: 0 for 4x4, 1 for 8x8, 2 for 16x16, 3 for 32x32
[5]         return order (chosen for 8x8 luma units; 0 on every other unit)
[4:0]       unit number: 0 for the first unit sent after rst_n, then one more
            for each unit sent (luma, Cb and Cr alike), wrapping at 32
==========  ===================================================================

The neighbor needs only the tag to know a unit's size and tile order.

Each returned sample is added to the prediction and clipped to 0..1023. The
result is the reconstructed sample. It updates the reference samples and the
recon store. The block expects a returned beat with the matching tag in every
cycle that the schedule below gives. A beat whose tag differs, or a missing
beat, sets the sticky status bit TAG_ERROR and records the expected and the
received tag. The beat's data is used as received. A beat that arrives when no
beat is expected is ignored.

The testbench's neighbor, and the reference model with it, return
``r >= 0 ? (r >>> 2) << 2 : -((-r >>> 2) << 2)`` for each residual r: the
residual rounded toward zero to a multiple of 4, so that source minus
reconstruction takes both signs. Any fixed function serves, since the block only
adds what comes back.

Schedule
--------

The schedule is fixed, so the testbench checks every interval below exactly.
For a luma unit n of size N (T tiles; its chroma units have Tc = T/4 tiles),
let t0 be the cycle of its first residual beat.

==========================  ===================================================
beats                       cycles
==========================  ===================================================
luma residual               t0 .. t0+T-1
Cb residual                 t0+2T-Tc .. t0+2T-1
Cr residual                 t0+2T .. t0+2T+Tc-1
luma returned               t0+T+9 .. t0+2T+8
Cb returned                 t0+2T+9 .. t0+2T+Tc+8
Cr returned                 t0+2T+Tc+9 .. t0+2T+2Tc+8
==========================  ===================================================

For an 8x8 luma unit this puts the residual at t0 to t0+3, Cb at t0+7, Cr at
t0+8, and the returns at t0+13 to t0+18.

The *release* R(n) of a unit is the cycle after which the next unit's
references exist:

* for an 8x8 luma unit, its second returned beat (t0+14);
* for a 16x16 or 32x32 unit, its last returned Cr beat (t0+2T+2Tc+8).

The next luma unit of the same CTU, of size N', starts at

    t0(n+1) = R(n) + D(N'),   with D(8) = 27, D(16) = 91, D(32) = 307.

These intervals are the port-visible form of the two fixed latencies of the
design: the transform round trip (residual output register, the neighbor's 10
cycles, input register and reconstruction register) and the row-buffer read
to the reference register (3 cycles, part of the CTU start below). The 8x8
chain is therefore 41 cycles long.

CTU start
~~~~~~~~~

The prediction of CTU k starts in cycle S(k), the first cycle in which all of
these hold:

* S(k) > A(k), where A(k) is the cycle in which the last source beat of CTU k
  was accepted;
* S(k) >= max(M(k), S(k-1)) + 20, where M(k) is the cycle in which the 16th
  mode word of CTU k was accepted (the mapper loads the words after the
  previous CTU has started); for k = 0 the S(k-1) term is left out;
* S(k) > R(last unit of CTU k-1), for k >= 1;
* S(k) > P(k-2), for k >= 2, where P(j) is the later of the cycle in which
  CTU j's ``dbk_last`` beat and the cycle in which its last ``ent`` record
  were accepted;
* the configuration has been transferred to the core since rst_n.

k counts CTUs since rst_n. The CTU's first luma unit of size N then starts at

    t0 = S(k) + 21 + D(N).

The 21 cycles hold the row-buffer prefetch of the CTU's top references (20
words, each read reaching the reference register 3 cycles after the macro's
clock edge). The next CTU's first unit never overlaps the last round trip of
the CTU before: it waits for that unit's release. This covers both the
32x32 first unit after a CTU of 8x8 units and the short CTUs of a 4,320-line
picture.

Throughput
~~~~~~~~~~

In a CTU of 64 units of 8x8 the first unit starts at S+48 and the units follow
each other every 41 cycles, so the last unit is released at S+2,645 and the
next CTU starts at S+2,646. A sustained stream of such CTUs takes 2,646 cycles
a CTU at 16 lanes, within the design target of 2,700 and the 2,800 that
the specification's throughput goal allows (ctu_cycles times lanes at most
44,800). The testbench prints ``FIGURE ctu_cycles`` as the interval between
the first residual beats of consecutive CTUs in the steady state of that
workload, and ``FIGURE lanes``.

LANES is a parameter that takes 16 or 8 only; any other value stops
elaboration. Only LANES = 16 is built and verified.

Configuration record
--------------------

At S(k) the scheduler latches the CTU's configuration record: LAMBDA,
MODE_COST, the two SAO enables, the picture size (the picture's own, see
above), and the CTU's position. The record travels with the CTU to its offset
pass and its offset decision, so a change of LAMBDA takes effect at the next
CTU start, and a change of picture size at the next picture start.

Offset pass
-----------

After the last unit of CTU k has been reconstructed (its last Cr beat written
to the recon store), and after the offset pass of CTU k-1 has ended, the
offset pass of CTU k reads the CTU from the recon store and the source store.
It reads each component (luma, then Cb, then Cr) twice, one tile a cycle in
raster tile order:

* The first read gathers the edge statistics and bands 0 to 15. It sends
  every reconstructed tile that lies inside the picture on ``dbk_*`` (384
  tiles, or 192 for a short CTU) with ``dbk_last`` on the last Cr tile, and
  reads a tile only while the deblocking output has room for it, so
  ``dbk_ready`` low stops it.
* The second read gathers bands 16 to 31 and sends nothing.

Before its first read of a component the pass reads the component's words of
the row-buffer entry. Each read leaves 32 statistics entries, which the
decision takes one every three cycles, and the next read starts only when
they have all been handed on.

It gathers per coding-tree block (Y, Cb, Cr) the SAO statistics of
reconstructed samples before deblocking:

* edge offset: for each class e (0: horizontal, 1: vertical, 2: 135 degrees,
  3: 45 degrees, with neighbors a and b at (-1,0),(1,0); (0,-1),(0,1);
  (-1,-1),(1,1); (1,-1),(-1,1)) and category k = 1 to 4 of H.265 section
  8.7.3 (edgeIdx = 2 + sign(x - a) + sign(x - b), 0 to 1 giving categories 1
  and 2, 3 to 4 giving 3 and 4, 2 giving none): the count of samples and the
  sum of (source - reconstructed);
* band offset: for each band b = rec >> 5 (0 to 31), the count and the sum of
  (source - reconstructed) over every sample of the block.

A sample counts for an edge class only if both of its neighbors lie inside the
picture, at most one sample left of or above the block, and not right of or
below it (neighbor coordinates x <= NB-1 and y <= NB-1, where NB is 64 for
luma and 32 for chroma, or the short CTU's last row). Neighbors above the
block come from the row-buffer entry of the CTU's column (the bottom line of
the CTU above, read by the pass before it rewrites the entry), the
above-left sample from the corner latched at the CTU's start, and neighbors
left of the block from the right column of the CTU on the left, which the
previous pass kept.

Between the two reads of a component the pass writes the component's bottom
line (luma row NB-1, chroma row NB/2-1) into the row-buffer entry of its
column.

With both sinks ready, a pass that starts in cycle P runs to fixed cycles:

* The first tile is read in cycle P+13, after the 10 luma row-buffer reads,
  and the first dbk beat is offered in cycle P+16.
* 99 cycles pass without a tile read between the two reads of a component
  (the 32 entries of the first read), and 67 between a component's second
  read and the next component's first (16 empty edge entries one a cycle,
  then 16 band entries).
* The first SAO word is offered 107 cycles after the last tile of the second
  Cr read (the last 16 entries and the decision), and the second SAO word and
  the CTU's U unit words (at most 64, or 32 in a short CTU) follow one a
  cycle.

With TY luma tiles and TC tiles in each chroma component (256 and 64, or 128
and 32 in a short CTU), the last entropy word is therefore taken in cycle

    P + 551 + 2*TY + 4*TC + U,

which is P + 1,319 + U, at most P + 1,383, and in a short CTU P + 935 + U,
at most P + 967. The last luma and the first Cb dbk beat are 423 cycles
apart, the last Cb and the first Cr beat 231 (295 and 199 in a short CTU),
and the first SAO word follows ``dbk_last`` by 267 cycles (235). Where the
prefetch can take the pass's row-buffer bank (interface, Row-buffer banks),
the first luma row-buffer reads can wait up to 20 cycles, and every later
cycle of the pass moves with them, so the bound is P + 1,403, or P + 987 in
a short CTU. The later row-buffer accesses fall in the waits for the entries
and never delay the pass.

Offset decision
---------------

The decision follows HEVC syntax: one merge choice for the whole CTU, and Cb
and Cr sharing their type and edge class. All arithmetic is exact integer
arithmetic.

Offsets. For a count n and a sum d, q = floor((2|d| + n) / (2n)) and the raw
offset is sign(d) * q (0 when n = 0). Edge offsets of categories 1 and 2 are
clipped to 0..31, of categories 3 and 4 to -31..0; band offsets to -31..31.

Distortion change of offset o: dD(o, n, d) = n*o*o - 2*o*d.

Rate, in bins:

* type: 1 for off, 2 for band or edge;
* each offset: |o| + 1, or 31 when |o| = 31; a band offset that is not 0 adds
  a sign bin;
* band position 5 for each component that uses band offsets (so 5 each for
  Cb and Cr), edge class 2;
* merge_left 1 when the CTU on the left exists; merge_up 1 when the CTU above
  exists and merge_left is 0.

Cost J = 16 * dD + LAMBDA * R. LAMBDA is the record's 16-bit value.

Per component, new parameters. For luma the choices, in order, are off,
edge classes 0 to 3 (offsets as above for the class's four categories), and
band (the position p from 0 to 31 that gives the lowest sum over the bands
(p+i) & 31, i = 0 to 3, of 16*dD + LAMBDA*(offset and sign bins), the lowest
p on equal sums). For chroma the choices are off, edge class e for both Cb and
Cr, and band with a position of each; type and class bins count once for the
pair. The lowest cost wins, the earlier choice on equal cost. A component
whose enable is 0 is off and adds no bins and no distortion, also when the
CTU merges: it is reported and stored as off. When both enables are 0 no SAO
syntax exists, no merge bins are counted, and the result is new parameters,
all off; the two SAO words are still sent, with merge flags 0 and all
parameter bits 0.

Merge. J_new is the sum of the luma and chroma costs plus the merge bins that
exist. J_left applies the left CTU's final parameters to this CTU's statistics
(1 bin); J_up applies the parameters of the CTU above (1 bin, plus 1 when the
left CTU exists). The winner is the lowest of new, left and up, taken in that
order, a later one winning only when strictly lower.

Output. The chosen parameters (a merge copies its source's) go into the
merge-up RAMs at the CTU's column and out on ``ent_*``.

Entropy stream
--------------

For every CTU the block sends, in this order, two SAO words and then one
unit word for every luma unit in coding order. A stalled ``ent_ready`` holds
the stream. Bits [63:62] give the word's kind.

Component parameters (31 bits): [1:0] type (0 off, 1 band, 2 edge), [6:2]
band position or edge class, [12:7] offset 0, [18:13] offset 1, [24:19]
offset 2, [30:25] offset 3, each 6-bit two's complement (edge offsets in
category order 1 to 4, band offsets for bands p to p+3). A component that is
off has all 31 bits 0.

=================  ============================================================
kind               fields
=================  ============================================================
1, SAO word 0      [61:55] CTU x, [54:48] CTU y, [47] merge_left, [46]
                   merge_up, [30:0] luma parameters, other bits 0
2, SAO word 1      [61:31] Cr parameters, [30:0] Cb parameters
0, unit word       [13:8] chosen mode (0 to 34), [7:6] size (1 for 8x8, 2 for
                   16x16, 3 for 32x32), [5:3] y/8, [2:0] x/8 in the CTU,
                   other bits 0
=================  ============================================================

Registers
---------

The AHB-Lite slave on ``hclk`` holds the configuration and the status. The
map and the access rules are in "intra_sao interface", section Registers.
The configuration crosses to the core clock, and the status back, by request
and acknowledge handshakes that run all the time. The interface gives how
soon each copy follows a change or a reset (sections Requests that meet and
Resets at the ports).

Clocks and resets
-----------------

``clk`` (680 ps) clocks all of the datapath and every SRAM. ``hclk`` (2.0 ns,
asynchronous to clk) clocks the AHB slave and its registers.

The logic resets synchronously, since the kit's scan flops have no
asynchronous reset. ``rst_n`` is asynchronous at the pin and goes through a
two-flop synchroniser. ``hresetn`` is asserted at any time and released
synchronously to hclk by the system. It also passes a two-flop synchroniser,
on hclk, whose output resets the AHB slave, so an assertion between two edges
reaches every hclk register at the same edge (ECO 1: the status path). In
test_mode the rst_n pin replaces the core reset's synchroniser, while hresetn
keeps its own.

rst_n alone. The core returns to its reset state: streams and stores are
emptied, the CTU count and the unit number restart at 0, and the next CTU is
(0, 0) of a new picture. ``src_ready``, ``mode_ready`` and ``dbk_valid``,
``ent_valid`` and ``xfm_res_valid`` are low during the reset. After it,
``src_ready`` and ``mode_ready`` stay low until the first configuration
transfer has landed in the core. The AHB registers keep their values and keep
answering. The core reset notice clears the sticky status bits and the status
copy on the AHB side, so STATUS, CTU_COUNT and BAD_TAG read their reset
values until the first status transfer after the reset (ECO 1: the status
path).

hresetn alone. The AHB registers return to their reset values, and
``ahb_hreadyout`` is high during the reset. The AHB reset starts at the second
or third hclk edge after hresetn falls, and the registers take it from the
next edge. It ends at the second edge after the release, so the slave takes an
address phase from the third hclk cycle after release. The core keeps running
with its last configuration until the first transfer after release brings the
reset values, which then apply from the next CTU start (the picture size from
the next picture start). hresetn clears the sticky status bits, which are kept
on the AHB side, and the status copy, which reads 0 until the first status
transfer after release. That transfer brings CTU_COUNT and BAD_TAG, which the
core kept. Events that had not yet reached the sticky bits set them after the
release.

Every register is a scan flop. There are 30 scan chains, 29 on clk and one on
hclk, stitched in the layout. The chain count follows the flop count: the clk
domain's about 34,860 flops give 29 chains of about 1,200, and hclk's 169 flops
(168 in release 1.0) one chain. A chain never ends on a synchroniser's first
stage. Clock gates are ICGx1 cells behind a clock_gate wrapper, with scan_en on
the test enable.

ECO 1: the status path
----------------------

Release 1.0 keeps the sticky STATUS bits in the core and sends a clear to the
core with the next configuration transfer, and its AHB side shows whatever
status copy it last took. A driver has to work around two outcomes of that:

* An event after a write of 1 to its bit, but before the clear lands in the
  core (up to 24 core cycles later), is cleared with it and lost.
* After a core reset, a read returns the copy from before the reset,
  CONFIG_LANDED included, until the first status transfer after the reset
  lands (up to 24 core cycles after the reset ends).

ECO 1 removes both in ``ahb_registers`` alone and is made on release 1.0's
routed database. No port, pin or macro changes. The RTL change is the patch
eco/rtl.patch, which make applies to a copy of the RTL.

Events
~~~~~~

The tag error is a one-cycle pulse of the 680 ps clock, and a tag mismatch
can come on consecutive returned beats, so neither a bare pulse nor a toggle
may cross to the 2.0 ns hclk. Each event is held in the core instead:

* The core keeps one pending bit for each event (``tag_error``,
  ``framing_error``). An event sets it, and a status transfer that takes it
  into the hold clears it in the same cycle, unless a new event comes in that
  cycle. Every event therefore rides in exactly one status transfer.
* The sticky bits move to the AHB side (``tag_error_sticky``,
  ``framing_sticky``). A captured transfer sets each bit whose pending bit it
  carries. A write of 1 clears the bit at the end of the write's data phase,
  and a capture in that same hclk cycle wins.
* Clears no longer ride the configuration transfer.

So an event after the write's data phase always leaves its bit set, and so
does an event that came before the write but had not yet been carried over.
A clear clears only events that had reached the AHB side by the end of its
data phase. (One that lands at the end of the write's own address phase is
cleared unseen, since it can be read only in that data phase.)

Core reset notice
~~~~~~~~~~~~~~~~~

A core reset of one cycle lasts 680 ps, which a level synchronised into hclk
misses about two times in three, so the reset reaches the AHB side by a
four-phase handshake:

* ``reset_request`` is high through a core reset and stays high until the
  core, out of reset, sees ``reset_ack``. ``reset_ack`` follows the
  synchronised request on hclk and is not reset by hresetn, so the notice
  runs through an AHB reset.
* On the AHB side, while the synchronised request is high, the status
  handshake takes no capture, its acknowledge returns to 0 (the core's
  request is 0 after its reset), and status_seen and both sticky bits are
  cleared. STATUS, CTU_COUNT and BAD_TAG then read their reset values.
* The core starts no status transfer from the start of the core reset until
  the notice's handshake has ended (request and acknowledge both low). The
  first transfer after that sets status_seen again.
* A core reset while the acknowledge is still high needs no new notice, and
  may not be seen by the AHB side at all: no status transfer has run since
  the last notice cleared status_seen, so nothing from before the new reset
  can show.
* The status hold keeps its value through the reset, because a capture of it
  may be in flight. That capture lands inside the notice on the AHB side and
  is dropped: its request toggled at least one core cycle before the notice
  rose, both pass equal two-flop synchronisers, and the notice stays up for at
  least one round trip of about 8 ns.

The notice reaches the AHB side at most 4 core cycles and 3 hclk cycles
after rst_n falls (8.7 ns), and status_seen is clear one hclk cycle later
(10.7 ns), so a read whose data phase starts 6 hclk cycles (12 ns) or more
after rst_n falls returns the reset values, until the first status transfer
started after the notice's handshake has landed. That transfer is sent after
the core reset ends, and carries CONFIG_LANDED as the core has it then. (A
reset while the acknowledge is still high keeps status_seen clear from the
earlier notice, so the read bound holds there too.)

The handshake costs time after a core reset. Each leg of the notice takes
up to 3 hclk and 3 core cycles with a metastable first stage, and the first
transfer after it up to 3 hclk cycles more, so the status copy returns within
43 core cycles (29 ns) of the end of the core reset, against 24 before ECO 1
and 16 in normal running. Reads in between return the reset values, never
an old copy.

At power-up rst_n must be low for at least 24 core cycles while hclk runs,
so that the notice, both acknowledges and the configuration request start
from known values. Silicon
from any start state recovers after one notice, but a four-state simulation
with shorter overlap keeps the notice unknown.

Configuration capture under a short core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 resets ``config_ack`` to 0 with the core. If the core reset is
shorter than the configuration handshake's round trip, the AHB side can see
the acknowledge it was waiting for just before the reset, load a new hold,
and have the core, out of reset, capture that hold in the cycles in which it
changes, so a LAMBDA or PICTURE_SIZE word could mix old and new bits. ECO 1
lets ``config_ack`` follow the synchronised request through a core reset
without a capture. The next transfer after the reset is then captured as
any other, with its hold stable, and ``config_ready`` rises with it.

Release 1.0 also resets ``config_request`` with hresetn. After a short AHB
reset the AHB side can then see its own reset request equal to an old
acknowledge and load a new hold while the core captures the toggle from
before the reset. ECO 1 leaves ``config_request`` alone under hresetn, so
the handshake only pauses, as the status handshake does. The request returns
to 0 under the core reset notice instead, while neither side sends.

That return to 0 is itself a change of the request that no hold was loaded
for. It reaches hclk two or three hclk cycles after the core reset starts, so
a core reset shorter than that would end with ``config_ack`` still 1 and see
the 0 as a transfer. Inside a held hresetn the core would then take the hold
from before hresetn and open ``src_ready`` and ``mode_ready``. The core's
acknowledge therefore follows the synchronised request, without a capture,
from the start of a core reset until the notice's handshake has ended. The
forced 0 leaves hclk at the edge at which ``reset_ack`` rises, at least one
hclk cycle before ``reset_ack`` can fall, so it has reached the core when the
core stops following. Every change that the core captures afterwards was
sent with its hold loaded. A transfer that the core only followed is echoed,
and the AHB side sends the next one.

The first configuration after a core reset therefore lands later. After a
core reset of one cycle, each leg of the notice takes up to 4 hclk cycles to
reach the other side's register and 4 core cycles to come back, the core
then sees the acknowledge fall within 3 core cycles, and a transfer that the
core followed in its last cycle costs one more round trip of 4 hclk and 4
core cycles. That gives 31.5 ns from the reset's edge, so the first
configuration lands, and ``src_ready`` and ``mode_ready`` may rise, within 46
core cycles of the end of the core reset, against 24 in release 1.0. A longer
core reset finds the notice acknowledged and ends sooner.

AHB reset synchroniser
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 inverts hresetn straight into the synchronous resets and enables
of the 168 hclk registers. An assertion inside the setup and hold window of
the edge at which ``config_send`` is high reaches them at different times, so
some hold bits load a new write and others keep the old value, while
``config_request`` may toggle. The reset then holds ``config_send`` low, and
the core captures the mixed hold (a picture width of 124 or 56 from 60 and
120, say) for every CTU that starts during the reset. The status capture and
the sticky bits can split alike.

ECO 1 synchronises hresetn in ``ahb_registers`` (``u_hresetn_sync``), and
the AHB reset is the synchroniser's output, so every hclk register takes it
at the same edge and the pin reaches nothing else. The AHB reset therefore
comes two hclk edges late at each end of hresetn. No read or write ends its
data phase at an edge where the AHB reset acts: there the slave holds
``ahb_hreadyout`` low (HRESP OKAY), and at the next edge it ends the
transfer if the reset is over, or drops it if the reset still acts.

* The AHB reset starts at the second or third hclk edge after hresetn
  falls, and the registers take it from the next edge. Transfers whose data
  phase ends before that complete as they would without the reset; the
  master, under the same hresetn, abandons any later one.
* It ends two edges after the release. A master may start a transfer in the
  first hclk cycle after the release, as AHB-Lite allows. The slave takes
  its address phase at a reset edge, and the data phase waits at the
  reset's last edge and ends at the next one, after the reset: the transfer
  takes one wait state, finds the registers at their reset values, and is
  done as in release 1.0. A transfer whose address phase comes at the
  reset's last edge has no wait state. Since the master drives IDLE while
  hresetn is low, a transfer meets at most one reset edge in its data
  phase, the one after its address phase. A data phase at a reset edge
  that follows no taken address phase can only be left by the registers'
  power-up state, and that edge drops it. The flag of a taken address
  phase (address_taken) is known from the first edge with the bus idle, so
  the slave's outputs are known after the first reset edge that follows
  one, in a simulation from X as well.
* hresetn has no minimum width beyond AHB-Lite's: a pulse that an hclk edge
  samples low resets every hclk register at the same edges, for one cycle or
  more, and one that no edge samples low does nothing; it never resets the
  slave in part. A pulse that is low at two rising hclk edges is sure to
  act.

The reset values still reach the core within 24 core cycles of the release,
since a transfer that the reset interrupts returns its acknowledge in the
two added cycles.

The constraints still time hresetn as an hclk input with its 1.0 ns budget,
since its release is synchronous and now reaches only the first stage. The
asynchronous assertion is declared to the sign-off crossing check instead,
which requires the pin to reach nothing but the synchroniser.

Outcomes
~~~~~~~~

.. table:: Status outcomes before and after ECO 1

   ========================================  ==================================  ==================================
   case                                      release 1.0                         ECO 1
   ========================================  ==================================  ==================================
   event after a clear's write, before it    cleared with it                     bit stays set
   lands in the core
   event in the clear's own cycle            bit stays set (in the core cycle    bit stays set (capture in the
                                             of landing)                         hclk cycle of the data phase)
   read after rst_n falls                    copy from before the reset for up   reset values from 6 hclk cycles
                                             to 24 core cycles after it ends     after the fall until the first
                                                                                 transfer after the reset lands
   hresetn alone, sticky bits                the core keeps them, read again     cleared; every event not yet
                                             after the first transfer            taken by the AHB side sets its
                                                                                 bit after the release
   hresetn alone, CTU_COUNT and BAD_TAG      read 0 until the first transfer,    unchanged
                                             then the core's values
   ========================================  ==================================  ==================================

Under hresetn alone the status handshake only pauses: the AHB side takes no
capture while hresetn is low, the core waits with its hold, and events
collect in the pending bits. After the release the waiting hold is taken,
then the pending events, so no event is lost or counted twice. Events that
had already reached the sticky bits are cleared by hresetn.

Size of the ECO
~~~~~~~~~~~~~~~

The patched RTL is synthesised with release 1.0's script and settings. The
fan-in cones of the registers that change or are new, and of the ahb_hrdata
bits that read STATUS and of ahb_hreadyout, hold 433 cells in that netlist
(make target eco1_patch, file patch_cones.txt): 12 registers and 421 gates.
The 12 registers are new: the two sticky bits, reset_request, reset_ack, the
four stages of the notice's two synchronisers, the two of hresetn's,
address_taken, and data_ready, which takes the place of the release's
ahb_hreadyout register. Most of the gates are the hold registers' enable
multiplexers, whose enables now wait for the notice; 341 of them exist in
release 1.0 as they are. Behind hresetn's synchroniser the release's reset
logic outside the data phase stays as it is and only its source moves from the pin's input
inverter to the last stage, with one inverter that gives the first stage
the pin's polarity. The ECO copies at most the cone cells, so they bound the
cells it adds from the patch. On top of them we allow 68 cells for repair,
hold buffers and that inverter: two for each register of the cones, whose
data and scan inputs may each need a hold buffer at FF as release 1.0's
crossing registers did, and one for every ten cone cells or part of ten,
for slew and setup repair on the changed nets. Cells added must therefore
stay at or below 501. Cells moved are bounded by the frozen table's
exceptions, the 88 removed cells of the changed cones and the 12 new
registers, 100 in all, since every other cell is locked during placement.

Memories
--------

=================  ======  =================  ==================================
store              macros  kit cell           organisation
=================  ======  =================  ==================================
row buffer         12      fakeram_256x64     bank = CTU column mod 12; entry of
                                              a column = 20 words at address
                                              20*(column/12); words 0-9 luma,
                                              10-14 Cb, 15-19 Cr
source store       8       fakeram_256x64     two halves of 4 banks; CTU k uses
                                              half k mod 2
recon store        8       fakeram_256x64     as the source store
merge-up params    2       fakeram7_128x64    address = CTU column; luma in one,
                                              {Cr, Cb} in the other
decoded modes      1       fakeregfile_64x64  16 words a CTU, four CTUs deep
=================  ======  =================  ==================================

Samples are packed at 10 bits, so a tile is 2.5 words. In a store half, tile
t (0-255 luma, 256-319 Cb, 320-383 Cr) occupies bits 160t to 160t+159 of the
half's word sequence, and word w lies in bank w mod 4 at address w / 4. A tile
therefore spans three words in three different banks. The macros have no bit
mask, so two tiles of a pair (2i, 2i+1), five whole words, are written
together. In a row-buffer entry, sample j of a component lies at bits 10j to
10j+9 of that component's words.

A row-buffer bank is read by the prefetch of a CTU's top references and by
the offset pass of the CTU before it, which can meet in one bank when the
picture is 13, 14, 25, 26 (and so on) CTUs wide. The prefetch then goes first,
because its latency is fixed, and the offset pass waits until the bank is
free (Offset pass).

Narrow pictures. In a picture one CTU wide, the row-buffer entry has not yet
been rewritten when the next CTU row starts, so its top references come from
the reference builder's own registers, which hold the bottom line of the CTU
just predicted. In a picture two CTUs wide, column 0 takes its above-right
references (the bottom line of CTU 1 in the row above) from those registers,
saved before the prefetch overwrites them. The reference builder latches the
last luma, Cb and Cr samples of each prefetched entry: they are the
above-left corner of the next CTU, for its prediction and its offset pass, and
the entry is rewritten before either uses it.

Units and their interfaces
--------------------------

The RTL has one module per file, with SRAMs, clock gates and synchronisers
behind wrappers (sram_256x64, sram_128x64, regfile_64x64, clock_gate,
sync_2ff). Instance names of the stores are fixed because the floorplan finds
the macros by them: ``u_row_buffer_access.g_bank[i].u_ram.u_macro``,
``u_source_store.g_bank[j].u_ram.u_macro``,
``u_recon_store_access.g_bank[j].u_ram.u_macro``,
``u_sao_decision.u_param_luma.u_macro``,
``u_sao_decision.u_param_chroma.u_macro`` and ``u_mode_ram.u_macro``.

=========================  =====================================================
module                     job
=========================  =====================================================
intra_sao                  top: ports, reset synchroniser, unit wiring
src_input                  source skid buffer, tile-pair word assembly
source_store               8 banks, write port, two tile read ports
mode_input                 mode skid buffer, writes of the mode register file
mode_mapper                loads a CTU's mode words, walks the unit tree
unit_scheduler             CTU start, the per-unit timetable, store halves
reference_builder          row-buffer prefetch, neighbor and corner registers,
                           availability, substitution, filtering
angular_predictor          16 lanes: window select, two-tap interpolation,
                           planar, DC, edge filters
hadamard_cost              residuals, 8x8 Hadamard, SATD, candidate compare
transform_link             residual output, tags, return check,
                           reconstruction, one prediction hold shared by the
                           8x8 candidates and the chroma units
recon_store_access         tile-pair writes, tile reads for the offset pass
row_buffer_access          12 banks, two prefetch ports, offset-pass port
sao_statistics             offset pass: tile reads, edge and band statistics
sao_decision               offsets, distortion, rate, merge, parameter RAMs
output_stage               deblocking stream, entropy words, unit-word buffer
ahb_registers              AHB-Lite slave, registers, clock crossings
=========================  =====================================================

The fixed internal contracts between them:

* Store tile reads (source_store ports A and B, recon_store_access): a
  request with half and tile index in cycle c gives the tile in a register in
  cycle c+2.
* Row-buffer reads (row_buffer_access): a request in cycle c (the macro's
  clock edge ends cycle c) is in the bank's capture register in cycle c+2 and
  can be in the reference register in cycle c+3.
* reference_builder: ``ctu_start`` in cycle S starts the prefetch; top
  references are ready for a build in S+23. A reconstructed tile given in
  cycle w is used by a build in cycle w or later. A build of a component's
  reference array (position and size) in cycle b lets prediction beats of
  that component issue from b+2 on; the array holds until the next build of
  the same component.
* angular_predictor: a beat (component, mode, unit size, tile index) issued
  in cycle i gives its predicted tile in a register in cycle i+3.
* unit_scheduler and transform_link hit the port schedule above exactly. For
  an 8x8 unit released at R the build is in R+2 and the 16 candidate beats in
  R+4 to R+19.
* ``ctu_done`` (scheduler to sao_statistics) carries the configuration record
  and the latched corner samples, after the CTU's last recon write.
  ``pass_done`` (sao_statistics to scheduler) follows the CTU's last dbk and
  ent acceptance. A store half is free again from then.

Size
----

The block was first estimated at about 77,000 cells, or about 84,000 summed
over the units, with about 20,000 registers. The frozen RTL synthesizes to
145,025 cells, 35,030 of them flops (run 13, the netlist that fixed the
outline). The routed netlist of run 60, the released layout, holds 164,617
cells without taps and fillers, with the same 35,030 flops. Nothing was padded or cut to move
either count. Every cell comes from the RTL as specified here or from the
layout's own steps (clock tree, hold, repair and port buffers).

We count cells by unit with checks/unit_size. Synthesis flattens the design,
and only registers, clock gates, tie cells and macros keep their hierarchical
names. Every other synthesis cell is counted in the unit of the nearest
register, clock gate or macro that it drives, or, for the few that drive
output ports alone, of the nearest one that feeds it. Logic between two units
is therefore counted with the unit that receives it. The predictor is an
instance inside reference_builder, and hadamard_cost and transform_link sit
inside unit_scheduler, so these three have rows of their own and the rows of
their parents hold the rest. Cells that the layout adds carry no unit and are
counted by kind. Unit figures include the 342 clock gates and the 31 macros,
and the mode register file wrapper is counted with the inputs. The QN
inverters column counts inverters driven directly by a flop's QN, in the unit
whose logic they drive.

=========================================  ========  =======  ======  ============  =======
unit                                       estimate  cells    flops   QN inverters  cells
                                                     run 13           run 13        run 60
=========================================  ========  =======  ======  ============  =======
sao_statistics                             21,000    33,835   7,926   5,203         33,072
angular_predictor                          18,000    25,426   2,499   1,983         24,612
hadamard_cost                              11,000    20,493   2,915   1,635         18,360
reference_builder, the rest                9,000     20,282   7,950   934           20,200
transform_link                             5,000     17,673   6,038   5,806         17,140
sao_decision                               5,000     8,270    2,491   1,359         7,955
src_input, mode_input, source_store        3,000     5,008    778     622           4,764
recon_store_access, row_buffer_access      4,000     4,704    1,125   333           4,410
output_stage                               1,000     4,069    1,784   1,472         4,022
mode_mapper                                2,500     2,607    760     693           2,590
unit_scheduler, the rest                   2,000     1,678    436     211           1,748
ahb_registers                              2,500     977      326     224           921
reset synchroniser                                   3        2       1             3
clock tree buffers                                   0        0       0             2,235
hold buffers                                         0        0       0             2,185
repair buffers and inverters                         0        0       0             16,945
repair, remapped logic                               0        0       0             2,540
port and scan port buffers                           0        0       0             915
total                                      84,000    145,025  35,030  20,476        164,617
=========================================  ========  =======  ======  ============  =======

Run 60 is built from the RTL with its two changes after the freeze (the
unsigned cost type of the SAO decision and 30 scan ports in place of 17),
which leave the 35,030 flops as they were. Its unit rows hold 139,797 cells.
They differ from run 13's by the synthesis of the changed RTL and by the
layout's repair, which resizes, removes and remaps synthesis cells.

The excess over the estimate has two causes. The first is the register
count, 35,030 flops against about 20,000. Every register is a scan flop
SDFHx1, which has only a QN output, and synthesis keeps every register with its
polarity so that the RTL check can pair each flop. In run 13, 20,476 flops
drive an inverter of their own. Flops and these inverters make up 55,506
cells, 38% of the netlist. The remaining logic, 89,146 cells without the
clock gates and macros, alone is above the 84,000 that the unit estimates
gave with their registers included.

The second cause is the units that grew most:

* transform_link, 3.5 times its estimate. It holds the predictions of the
  four 8x8 candidates of a unit and those of a luma unit's chroma until their
  reconstructed residuals return. Its 6,038 flops and their 5,806 inverters
  are two thirds of its cells.
* sao_statistics, 12,835 cells over its estimate. Its line registers and
  accumulators hold 7,926 flops, which with their inverters make 13,129 of
  its cells.
* reference_builder without the predictor, 2.3 times its estimate. The
  neighbor, corner and line registers of the three components hold 7,950
  flops behind 258 clock gates.
* hadamard_cost, 1.9 times its estimate. Flops and their inverters are only
  4,550 of its cells, so its growth is in logic rather than registers.
* output_stage, 4.1 times its estimate, with 1,784 flops in its stream and
  unit-word buffers.

The layout adds 24,820 cells of its own in run 60, most of them repair
buffers and inverters (16,945); its hold buffers (2,185) fell from 9,471 in
run 42 once the scan chains took each clock gate's flops together.

LANES is 16. A 7,680 x 4,320 picture holds 120 x 68 CTUs, the last row short,
so 60 pictures a second are 489,600 CTUs, which leaves at most 3,002 cycles a
CTU at 1.47 GHz. The 2,646 cycles of the Throughput section fit at 16 lanes.
At 8 lanes a CTU takes about twice as long, which is 30 pictures a second.
The parts that scale with the lane count are about 25,000 to 30,000 cells
(record "Trial netlist"), so 8 lanes would still leave about 115,000 cells.

Floorplan
---------

The outline is an L: a W by W/2 bounding box whose north-east corner, 0.4 W
wide and half the height, belongs to the transform block. The macros sit in
one-deep bands along the outer edges, abutting at their 1.5 um halos, pins
facing the logic. The flow scripts derive W from the first synthesis at 62%
utilization of the area left by macros and halos; the slot map with its
coordinates is given in "intra_sao floorplan".
