intra_sao interface
===================

intra_sao takes source tiles and AVC mode words from the decoder front end,
exchanges one tile a cycle each way with the transform block in its notch, and
sends reconstructed tiles to deblocking and SAO parameters and unit words to
entropy coding. An AHB-Lite slave on the fabric clock holds the configuration
and the status. This note gives what is seen at those ports and registers,
fully enough to verify the block from. The behaviour behind them is in the
intra_sao specification.

Ports
-----

Every port of the block is listed below, one table per interface. The edge is
the side of the L that the pin sits on (intra_sao specification, Floorplan).
The budget is the delay allowed outside the block, for inputs and outputs
alike, counted from the mean clock arrival at the port registers. The block
keeps the rest of its clock period less 20 ps of uncertainty. Inputs are
driven by BUFx4_ASAP7_75t_R and outputs see 5 fF. The budgets are those of the
functional mode. In scan shift both clocks run at 10 ns and every port has
30% of the period (3.0 ns). test_mode is held at 0 in the functional mode and
at 1 in scan shift.

.. table:: Clocks and resets

   ==============  ===  ====  ======  ===================  ======  ===============================================
   port            dir  bits  clock   edge                 budget  meaning
   ==============  ===  ====  ======  ===================  ======  ===============================================
   clk             in   1     n/a     south, below corner  n/a     core clock, 680 ps
   rst_n           in   1     async   west                 async   core reset, active low, synchronised inside
   hclk            in   1     n/a     west                 n/a     fabric clock, 2.0 ns, asynchronous to clk
   hresetn         in   1     hclk    west                 1.0 ns  AHB reset, active low, asserted at any time,
                                                                   released on hclk; synchronised inside, acting
                                                                   from the third or fourth hclk edge after it
                                                                   falls (Resets at the ports)
   ==============  ===  ====  ======  ===================  ======  ===============================================

.. table:: Source

   ==============  ===  ====  ======  ===================  ======  ===============================================
   port            dir  bits  clock   edge                 budget  meaning
   ==============  ===  ====  ======  ===================  ======  ===============================================
   src_valid       in   1     clk     west arm, north      375 ps  a source beat is offered
   src_ready       out  1     clk     west arm, north      375 ps  the block takes the beat
   src_data        in   160   clk     west arm, north      375 ps  one source tile of 16 samples
   src_last        in   1     clk     west arm, north      375 ps  marks the 384th beat of a CTU
   ==============  ===  ====  ======  ===================  ======  ===============================================

.. table:: Modes

   ==============  ===  ====  ======  ===================  ======  ===============================================
   port            dir  bits  clock   edge                 budget  meaning
   ==============  ===  ====  ======  ===================  ======  ===============================================
   mode_valid      in   1     clk     west arm, north      375 ps  a mode word is offered
   mode_ready      out  1     clk     west arm, north      375 ps  the block takes the word
   mode_data       in   64    clk     west arm, north      375 ps  mode word of one AVC macroblock
   ==============  ===  ====  ======  ===================  ======  ===============================================

.. table:: Transform link

   ==============  ===  ====  ======  ===================  ======  ===============================================
   port            dir  bits  clock   edge                 budget  meaning
   ==============  ===  ====  ======  ===================  ======  ===============================================
   xfm_res_valid   out  1     clk     notch, south face    240 ps  a residual beat is on the port
   xfm_res_tag     out  8     clk     notch, south face    240 ps  unit tag, the same on every beat of a unit
   xfm_res_data    out  176   clk     notch, south face    240 ps  one tile of 11-bit residuals
   xfm_rec_valid   in   1     clk     notch, south face    240 ps  a returned beat is on the port
   xfm_rec_tag     in   8     clk     notch, south face    240 ps  tag of the unit being returned
   xfm_rec_data    in   176   clk     notch, south face    240 ps  one tile of 11-bit reconstructed residuals
   ==============  ===  ====  ======  ===================  ======  ===============================================

.. table:: Deblocking

   ==============  ===  ====  ======  ===================  ======  ===============================================
   port            dir  bits  clock   edge                 budget  meaning
   ==============  ===  ====  ======  ===================  ======  ===============================================
   dbk_valid       out  1     clk     south arm, east      305 ps  a reconstructed tile is offered
   dbk_ready       in   1     clk     south arm, east      305 ps  deblocking takes the tile
   dbk_data        out  160   clk     south arm, east      305 ps  one reconstructed tile, before deblocking
   dbk_last        out  1     clk     south arm, east      305 ps  marks the last tile of a CTU
   ==============  ===  ====  ======  ===================  ======  ===============================================

.. table:: Entropy

   ==============  ===  ====  ======  ===================  ======  ===============================================
   port            dir  bits  clock   edge                 budget  meaning
   ==============  ===  ====  ======  ===================  ======  ===============================================
   ent_valid       out  1     clk     south arm, east      305 ps  a word is offered
   ent_ready       in   1     clk     south arm, east      305 ps  entropy coding takes the word
   ent_data        out  64    clk     south arm, east      305 ps  SAO word or unit word, kind in [63:62]
   ==============  ===  ====  ======  ===================  ======  ===============================================

.. table:: AHB-Lite

   ==============  ===  ====  ======  ===================  ======  ===============================================
   port            dir  bits  clock   edge                 budget  meaning
   ==============  ===  ====  ======  ===================  ======  ===============================================
   ahb_hsel        in   1     hclk    west                 1.0 ns  slave select
   ahb_haddr       in   12    hclk    west                 1.0 ns  byte address in the 4 KB window
   ahb_htrans      in   2     hclk    west                 1.0 ns  transfer type (IDLE, BUSY, NONSEQ, SEQ)
   ahb_hwrite      in   1     hclk    west                 1.0 ns  1 for a write
   ahb_hsize       in   3     hclk    west                 1.0 ns  transfer size, 2 (32 bits) served
   ahb_hwdata      in   32    hclk    west                 1.0 ns  write data, in the data phase
   ahb_hready      in   1     hclk    west                 1.0 ns  bus ready, an address phase is taken when high
   ahb_hreadyout   out  1     hclk    west                 1.0 ns  slave ready, low in a PICTURE_SIZE write's wait
                                                                   state, in the first ERROR cycle and in a data
                                                                   phase that meets the AHB reset (Resets at the
                                                                   ports)
   ahb_hresp       out  1     hclk    west                 1.0 ns  1 for ERROR
   ahb_hrdata      out  32    hclk    west                 1.0 ns  read data
   ==============  ===  ====  ======  ===================  ======  ===============================================

.. table:: Test

   ==============  ===  ====  ======  ===================  ======  ===============================================
   port            dir  bits  clock   edge                 budget  meaning
   ==============  ===  ====  ======  ===================  ======  ===============================================
   scan_en         in   1     clk     west                 340 ps  scan shift, and test enable of every clock gate
   test_mode       in   1     static  west                 static  rst_n pin replaces the synchronised core reset
   scan_in[28:0]   in   29    clk     west                 340 ps  inputs of the 29 core chains
   scan_in[29]     in   1     hclk    west                 1.0 ns  input of the hclk chain
   scan_out[28:0]  out  29    clk     west                 340 ps  outputs of the 29 core chains
   scan_out[29]    out  1     hclk    west                 1.0 ns  output of the hclk chain
   ==============  ===  ====  ======  ===================  ======  ===============================================

Registers
---------

The registers sit on the AHB-Lite slave, clocked by hclk. Addresses are byte
addresses within the block's 4 KB window (ahb_haddr[11:0]).

=======  ============  ======  ===========  =========================================================
offset   name          access  reset        fields
=======  ============  ======  ===========  =========================================================
0x000    ID            RO      0x1A5A0001   block identifier
0x004    CONTROL       RW      0x00000003   [0] SAO_LUMA_ENABLE, [1] SAO_CHROMA_ENABLE
0x008    PICTURE_SIZE  RW      0x00870078   [6:0] WIDTH in CTUs (1 to 120), [23:16] HEIGHT32 in
                                            32-line rows (1 to 136)
0x00C    LAMBDA        RW      0x00000100   [15:0] LAMBDA, in 1/16 of a distortion unit per bin
0x010    MODE_COST     RW      0x00000010   [15:0] MODE_COST, added to the SATD of every candidate
                                            but the first
0x014    STATUS        RW1C    0x00000000   [0] TAG_ERROR, [1] SOURCE_FRAMING (sticky, write 1 to
                                            clear); [8] CONFIG_LANDED (read only: the core holds a
                                            configuration)
0x018    CTU_COUNT     RO      0x00000000   [31:0] offset passes completed since rst_n, wrapping. A
                                            pass counts when both its dbk_last beat and its last
                                            entropy word have transferred
0x01C    BAD_TAG       RO      0x00000000   [7:0] expected and [15:8] received tag of the latest
                                            TAG_ERROR
=======  ============  ======  ===========  =========================================================

Access rules:

* Only 32-bit accesses (ahb_hsize = 2) with ahb_haddr[1:0] = 0 to the
  offsets above are served, with zero wait states and an OKAY response,
  except writes to PICTURE_SIZE. Such a write takes one wait state, because
  its range check needs the write data and the 1.0 ns budgets leave no time
  for a path from ahb_hwdata to ahb_hresp in one cycle. It then ends with
  OKAY or with the two-cycle ERROR.
* Any other access, a write to a read-only register, or a write of a WIDTH
  or HEIGHT32 outside its range gets the two-cycle ERROR response and changes
  nothing. Reads of bits not listed return 0, and writes to them are ignored.
* IDLE and BUSY transfers get a zero-wait OKAY response.
* CTU_COUNT, BAD_TAG and CONFIG_LANDED are kept in the core clock domain and
  read from a copy on the AHB side. The sticky bits of STATUS are kept on the
  AHB side, and the core's events reach them with the status transfer. A
  write of 1 to a sticky bit clears it at the end of the write's data phase.
  Only rst_n clears BAD_TAG. (Release 1.0 kept the sticky bits in the core and
  sent a clear there; section Status gives its rules.)
* A write to a configuration register reaches the core with a configuration
  transfer, and the core uses it from its next CTU start (the picture size
  from the next picture start). Section Requests that meet gives the timing.

Valid and ready
---------------

The source, mode, deblocking and entropy ports are valid/ready streams. A
beat transfers at the rising clk edge that ends a cycle in which valid and
ready are both high.

* The sender raises valid without waiting for ready. Once valid is high, it
  stays high and the data (with src_last or dbk_last) stay unchanged until the
  beat transfers. The block keeps this rule on dbk_* and ent_* and expects it
  on src_* and mode_*.
* Ready can rise and fall in any cycle, whether or not valid is high.
* src_ready and mode_ready are low only in the cases that this note gives
  (sections Resets at the ports, Store halves and Mode words), and high
  otherwise.
* A port takes no transfer while the logic behind it is in reset. Section
  Resets at the ports gives what each reset does at every port.

Transform link timing
---------------------

The link has no valid/ready handshake and no back-pressure. The cycles of
every residual and returned beat are fixed by the intra_sao specification,
Schedule, and the first unit of a CTU by its subsection CTU start. The
testbench checks them exactly on every unit. At the ports this means:

* xfm_res_valid is high in the cycles that the schedule gives to residual
  beats and low in all others. The T beats of a unit are consecutive and carry
  one tag. Tag and data carry no meaning while xfm_res_valid is low.
* The neighbor returns beat i of a unit (i from 0) in cycle L + 10 + i, where
  L is the cycle of the unit's last residual beat, with xfm_rec_valid high and
  the unit's tag on xfm_rec_tag. The tiles come in the order that the tag's
  size and return-order bits give (intra_sao specification, Transform link).
* In every cycle in which the schedule expects a returned beat, the block
  compares xfm_rec_tag with the expected tag. A different tag, or
  xfm_rec_valid low, sets TAG_ERROR and loads BAD_TAG with the expected tag
  and the value on xfm_rec_tag. The data on xfm_rec_data are used either way.
* A beat in a cycle where no beat is expected is ignored and sets nothing.
  This includes beats of units that were sent before rst_n.
* The unit number in the tag restarts at 0 after rst_n.

Resets at the ports
-------------------

The core reset follows the rst_n pin through a two-flop synchroniser, so it
starts at the second or third clk edge after the pin falls and ends at the
second or third edge after it rises. The pin is sampled only at clk edges and
has no minimum width. A pulse that no clk edge samples low does nothing, and
one that a single edge samples low, however short, gives a core reset of
exactly one cycle, which acts at the ports as a longer one does. In test_mode
the pin drives the core reset directly. hresetn may fall at any time, and its
release is synchronous to hclk. It passes a two-flop synchroniser on hclk in
every mode, so the AHB reset starts at the second or third hclk edge after
the fall and ends at the second edge after the release. A pulse that one hclk
edge samples low gives an AHB reset of one cycle or none. Each reset leaves
the other side running.

.. table:: rst_n alone

   ======================  ===============================================  ================================================
   ports                   while the core reset is asserted                 after it ends
   ======================  ===============================================  ================================================
   src_ready, mode_ready   low from its first clk edge                      low until the first configuration transfer has
                                                                            landed, rising at the earliest in the cycle
                                                                            after it (within 46 core cycles when hresetn
                                                                            is high)
   src_*, mode_* inputs    not taken; beats taken between the pin's fall    the first beat taken starts CTU (0, 0) of a new
                           and the core reset are lost                      picture, and the first word its modes
   xfm_res_*               xfm_res_valid low, xfm_res_tag 0                 the first unit is numbered 0 and starts at
                                                                            S(0) + 21 + D (Schedule, CTU start)
   xfm_rec_*               ignored, no TAG_ERROR                            beats of units sent before the reset are
                                                                            ignored, as any beat that is not expected
   dbk_*, ent_*            dbk_valid, dbk_last and ent_valid low; a beat    nothing until the offset pass of the first CTU
                           that was waiting is dropped without a transfer
   ahb_*                   not disturbed: the registers keep their values   as before
                           and every access is answered
   STATUS, CTU_COUNT,      read their reset values from 6 hclk cycles       read their reset values until the first status
   BAD_TAG                 after rst_n falls; events are not recorded       transfer after the reset lands, within 43 core
                                                                            cycles of the end of the core reset;
                                                                            CONFIG_LANDED then follows the landing
   ======================  ===============================================  ================================================

.. table:: hresetn alone

   ======================  ===============================================  ================================================
   ports                   while hresetn is asserted                        after its release
   ======================  ===============================================  ================================================
   ahb_hreadyout,          until the AHB reset starts, transfers run as     a transfer may start in the first cycle; one
   ahb_hresp, ahb_hrdata   before; then high, low and 0, and a transfer     whose data phase meets the AHB reset's last
                           whose data phase meets the reset waits with      edge (two hclk edges after the release) waits
                           ahb_hreadyout low and is not done                one cycle with ahb_hreadyout low, then ends
                                                                            OKAY and is done
   registers               reset values; no configuration transfer runs,    the reset values reach the core within 24 core
                           and the core keeps its last configuration        cycles and apply from its next CTU start (the
                                                                            picture size from the next picture start)
   STATUS, CTU_COUNT,      no read is taken; the sticky bits are cleared    read 0 until the first status transfer lands,
   BAD_TAG                                                                  within 24 core cycles; the core kept CTU_COUNT
                                                                            and BAD_TAG; events not yet taken before or
                                                                            during hresetn set the sticky bits
   src_*, mode_*, xfm_*,   not disturbed                                    not disturbed
   dbk_*, ent_*
   ======================  ===============================================  ================================================

At power-up rst_n must be held low for at least 24 core cycles while hclk
runs (intra_sao specification, ECO 1: the status path).

Before the core's first reset has acted, every clk output carries the
registers' power-up state, so a neighbour ignores the streams and the
transform link until then. The testbench's neighbour model does so from the
fourth clk edge with rst_n low.

A master that releases rst_n and polls CONFIG_LANDED reads it clear from 6
hclk cycles after rst_n fell until the core, out of reset, has sent a status
transfer, so a set bit always comes from after the reset.

Release 1.0, without ECO 1 (intra_sao specification, ECO 1: the status path),
differs in STATUS, CTU_COUNT and BAD_TAG. During a core reset and for up to
24 core cycles after it ends they read the copy from before the reset,
CONFIG_LANDED included, so a master should wait that long after releasing
rst_n before it counts on the bit. Under hresetn alone the core keeps its
sticky bits, and they read set again after the first status transfer. Its
AHB reset acts from the first hclk edge at which hresetn is low and takes an
address phase in the first cycle after the release, and src_ready and
mode_ready rise within 24 core cycles of a core reset's end.

Requests that meet
------------------

Requests can meet on one address or resource only at the places below. Each
gives the outcome, or says that the order is free, in which case the
testbench must accept either order. Where a bound is given in core cycles it
holds at the nominal clocks (680 ps and 2.0 ns). Each rule is covered by a
testbench run or an assertion listed in the intra_sao design review, section
Interface rules.

Configuration registers and the transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write changes its register at the end of its data phase (a PICTURE_SIZE
write one cycle later, after its wait state), and a read in the next transfer
returns the new value. Configuration transfers run one after another all the
time. Each copies CONTROL, PICTURE_SIZE, LAMBDA and MODE_COST together into a
hold register, and the core takes the hold as a whole.

* A write in the hclk cycle in which a transfer takes its copy goes with the
  next transfer.
* The core holds the written value within 24 core cycles (16.3 ns) of the
  write, unless a later write to the registers comes first. The bench's twelve
  runs saw at most 13.
* Writes to different registers can land in different transfers, so a CTU
  start between them takes some new and some old values.
* A CTU start in the core cycle in which a transfer lands takes the values
  from before it. Since the clocks are asynchronous, whether a write lands
  before or after a given CTU start is free within the 24 cycles.
* Values written at least 24 core cycles before the last source beat of CTU k
  is offered apply to CTU k, because CTU k cannot start before that beat is
  taken. They also apply to an earlier CTU that has not started when they
  land.
* PICTURE_SIZE is taken at the first CTU start of a picture, so a write during
  a picture applies to the next one. Each CTU's record (LAMBDA, the SAO
  enables, its position and picture size) travels with it to its offset pass
  and decision, and later writes do not reach it.
* While hresetn is asserted no transfer runs, and the core keeps the values it
  holds.

Status
~~~~~~

The core's status (the STATUS bits, CTU_COUNT and BAD_TAG) is copied to the
AHB side as a whole by the status transfer, which also runs all the time.

* A read returns one copy, every field from the same core cycle, and the copy
  follows a change in the core within 24 core cycles (the bench's runs saw at
  most 16). A read in the hclk cycle in which a copy lands returns the old or
  the new copy, in free order.
* Each event of the core (a tag mismatch, a framing error) is held in the
  core until a status transfer takes it, and sets its sticky bit on the AHB
  side when that transfer lands. Mismatches on consecutive core cycles set
  the bit like one.
* A clear (a write of 1 to a sticky bit) takes effect at the end of the
  write's data phase. An event that lands in that same hclk cycle wins, and
  the bit stays set. An event in the core after the data phase always leaves
  the bit set, and so does one from before the write that had not yet
  landed. A clear clears only events that had reached the AHB side by the
  end of its data phase.
* A core reset clears the sticky bits and the copies on the AHB side, as
  section Resets at the ports gives.
* hresetn clears the sticky bits. Events that had not yet reached them when
  hresetn was asserted, and events during it, set them after the release.
* BAD_TAG holds the expected and the received tag of the latest mismatch, and
  a clear of TAG_ERROR leaves it.

In release 1.0 the sticky bits are kept in the core. A clear reaches the core
with a configuration transfer, within 24 core cycles of the write. An event
in the same core cycle as the clear wins, and the bit stays set. Events after
the write but before the clear lands are cleared with it.

Store halves
~~~~~~~~~~~~

CTU k uses half k mod 2 of both the source store and the recon store, and each
half is four macros of its own. The source half and the recon half of a CTU
pass together through these states:

=======  =====================================  ====================================================
state    entered                                use of the half
=======  =====================================  ====================================================
FREE     after rst_n, or at pass_done of the    the source port writes the next CTU's beats into the
         CTU it held                            source half
FULL     the CTU's last source beat is written  from the CTU's start the predictor reads the source
                                                half and reconstruction writes the recon half
BUSY     the CTU's last recon write (ctu_done)  the offset pass reads both halves
FREE     pass_done, after the CTU's last dbk    as above
         and ent transfers
=======  =====================================  ====================================================

Within one half only one port is active in a cycle, so a single-port macro
never meets a read and a write in one cycle. At the ports this shows only at
the source port: when the next CTU's half is not yet FREE, the port still
takes the first two beats of that CTU into its skid buffer, then holds
src_ready low until the half is FREE.

Row-buffer banks
~~~~~~~~~~~~~~~~

The prefetch of CTU (x, y) reads the entry of column x on one port in cycles
S to S+19, and part of the entry of column x+1 on a second port in cycles S+1
to S+18. The second port is idle in a picture's last column and in pictures
two CTUs wide. The offset pass of the CTU before reads and later rewrites the
entry of its own column. A column's bank is its number mod 12.

* The two prefetch ports never use one bank in one cycle.
* The prefetch and the offset pass meet in one bank only at the start of a
  CTU row, between the prefetch of CTU (0, y+1) and the pass of CTU (W-1, y).
  That happens when W is 1 (one entry for both) or when W is 13, 14, 25, 26
  and so on, where (W-1) mod 12 is 0 or 1.
* Then the prefetch goes first and keeps its fixed latency, so the schedule
  does not move. The offset pass keeps its request unchanged until the bank
  is free, at most 20 cycles (the bench's runs saw at most 15), and its dbk
  and ent beats come that much later, which is free.
* In a picture one CTU wide the prefetch reads the entry before the pass
  rewrites it. Those words are not used, since the top references then come
  from the reference builder's registers.

Parameter RAM entries
~~~~~~~~~~~~~~~~~~~~~

The merge-up RAMs hold one entry per CTU column. The decision of a CTU reads
its column's entry (the parameters of the CTU above) in the cycle after its
pass starts, and writes its own parameters into the same entry once, at its
end. The next decision reads only after that write, so the merge-up cost
always uses the CTU above. In the first CTU row of a picture the entry is read
as well, but its value is not used.

Mode words
~~~~~~~~~~

The mode register file holds the words of four CTUs. A CTU claims a slot of
16 words with its first word at the port, and the slot is released when the
mapper has loaded it, after the CTU before has started. mode_ready is low
while the next word would begin a fifth CTU. Every word is written once and
read once, never written over before it is read, and never read and written
in one cycle.

Stalled deblocking or entropy ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stall on dbk_ready or ent_ready loses, repeats or reorders no beat and never
moves the transform link's schedule.

* The offset pass of CTU k stops while dbk_ready is low, and its entropy words
  wait while ent_ready is low. The order within each stream is fixed. How the
  beats of the two streams fall against each other is free.
* CTU k+1 starts and runs to its schedule meanwhile, since its start waits
  only for the pass of CTU k-1.
* Neither stream offers a beat of CTU k+1 before both streams of CTU k have
  ended, that is before dbk_last and the last entropy word of CTU k are
  taken.
* CTU k+2 cannot start before both streams of CTU k have ended (Schedule, CTU
  start). Its half is still BUSY, so the source port takes two of its beats
  and then holds src_ready low. src_ready is high again in the third cycle
  after the later of the two last transfers of CTU k, when the half has become
  FREE. The mode port goes on taking words up to four CTUs ahead.
