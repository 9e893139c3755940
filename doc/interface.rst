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
   hresetn         in   1     hclk    west                 1.0 ns  AHB reset, active low, released on hclk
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
   ahb_hreadyout   out  1     hclk    west                 1.0 ns  slave ready, low only in the first ERROR cycle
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
0x018    CTU_COUNT     RO      0x00000000   [31:0] offset passes completed since rst_n, wrapping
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
* STATUS is kept in the core clock domain. A write of 1 to a sticky bit sends
  a clear to the core. When a clear and a new event of the same bit meet in
  one core cycle, the event wins and the bit stays set. A read returns the
  core's value as of the latest status transfer, at most about 16 core
  cycles old.
* A write to a configuration register reaches the core with the next
  configuration transfer. The core uses it from the next CTU start (picture
  size from the next picture start). Two writes that meet before a transfer
  leave the later value.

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
* No port takes a transfer while the logic behind it is in reset. The core's
  reset follows the rst_n pin through the two-flop synchroniser, so it starts
  and ends two to three clk cycles after the pin changes. While it is
  asserted, src_ready, mode_ready, dbk_valid, ent_valid and xfm_res_valid are
  low, and beats on xfm_rec_* are ignored. Beats accepted between the pin's
  fall and the core's reset are lost with the rest of the core's state. A beat
  that was waiting on dbk_* or ent_* is dropped, which is the only case in
  which the block lowers a valid without a transfer.
* Before the core's first reset has acted, every clk output carries the
  registers' power-up state, so a neighbour ignores the streams and the
  transform link until then (the bench's neighbour model does so from the
  fourth clk edge with rst_n low).
* After rst_n, src_ready and mode_ready stay low until the first
  configuration transfer has landed in the core. That landing also sets
  CONFIG_LANDED, which the AHB side reads after the following status
  transfer, so both readies have been released by the time a master sees
  the bit set.
* While hresetn is asserted the slave takes no address phase and drives
  ahb_hreadyout high and ahb_hresp low. It takes an address phase in the
  first hclk cycle after release.
* Asserting rst_n alone does not disturb the AHB ports, and asserting
  hresetn alone does not disturb the streams or the transform link.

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

Requests that meet
------------------

Requests can meet on one address or resource only at the places below. Each
gives the outcome. Where the order is free, the testbench must accept either
order.

Configuration. A configuration transfer copies the configuration registers to
the core. A write that lands in the hclk cycle in which a transfer takes its
copy goes with that transfer or with the next, in free order. The core applies
what it receives from the next CTU start (the picture size from the next
picture start), and a CTU start in the cycle in which a transfer lands takes
the old or the new values, also in free order. A value meant for CTU k must
therefore be written, and about 100 core cycles allowed, before the last
source beat of CTU k is offered, because CTU k cannot start before that beat
is accepted. A read that follows a write to the same register returns the
written value.

Status. STATUS, CTU_COUNT and BAD_TAG are held in the core and copied to the
AHB side by the status transfer. A read in the hclk cycle in which a copy
lands returns the old or the new copy, in free order. Either is at most about
16 core cycles old. A clear written to STATUS reaches the core with the next
transfer from hclk to clk. Events in core cycles before the clear lands are
cleared with it. An event in the same core cycle wins, as the access rules
above state, and a later event sets the bit again.

Store halves. CTU k uses half k mod 2 of both the source store and the recon
store, and each half is four macros of its own. The source half and the recon
half of a CTU pass together through these states:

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

A half is written, predicted from and read by the offset pass at different
times, so a single-port macro never meets a read and a write in one cycle. At
the ports this shows only as src_ready held low after a CTU's 384th beat while
the other half is not yet FREE.

Row-buffer banks. The prefetch of a CTU's top references and the offset pass
of the CTU before it meet in one single-port bank when the picture is 13, 14,
25, 26 (and so on) CTUs wide, that is when (W-1) mod 12 is 0 or 1 and W is at
least 13. The prefetch goes first and the offset pass waits a cycle. The
prefetch keeps its fixed latency, so the schedule does not move. Only the
offset pass and its dbk and ent beats come later, and their timing is free.

Parameter RAM entries. The merge-up RAMs hold one entry per CTU column. The
decision of a CTU reads its column's entry (the parameters of the CTU above)
for the merge-up cost before it writes its own parameters into the same
entry. Decisions run one CTU at a time, so the merge-up cost always uses the
CTU above. In the first CTU row of a picture the entry is not read.

Mode words. The mode register file holds the words of four CTUs. A CTU's slot
is written only after the mapper has loaded the words that the slot held
before, so a read and a write never meet on one address.
