intra_sao bus plan
==================

intra_sao is an L of 410.4 by 205.2 um. The notch, the north-east 164.2 by
102.6 um, belongs to the transform block, so the inside corner of the L lies at
(246.2, 102.6) um. Source samples enter on the north edge of the west arm and
reconstructed samples leave on the east edge of the south arm, so both 160-bit
streams cross the L through the inside corner, between the row-buffer band,
the transform link under the notch and the recon store of the south arm.

Every wide bus between the units runs from one group of registers, a station,
to the next in a fixed number of cycles. This note gives each bus that crosses
an arm or the inside corner its width, cycles, stations and layers, and
records what the layout gives it. All coordinates are in um from the lower
left of the die.

Floorplan
---------

The bands hold the macros one deep along the outer edges, halos abutting
(1.5 um each). The coordinates below are the macro bodies and pin groups as
placed in run 8.

=============================  =============================================  ==========================
band or pin group              contents                                       x, y (um)
=============================  =============================================  ==========================
north, west arm                mode register file, source store banks 0 to 7  2.6-168.7, 160.6-202.6
west                           row buffer banks 0 to 2                        2.6-19.3, 2.6-134.6
south, west part               row buffer banks 3 to 11                       22.3-196.8, 2.6-44.6
south, east part               recon store banks 0 to 5                       272.8-388.1, 2.6-44.6
east, south arm                recon store bank 7, chroma parameter RAM       391.1-407.8, 2.6-69.2
west face of the notch         recon store bank 6, luma parameter RAM         226.9-243.7, 103.1-169.7
source and mode pins           north edge                                     65-234 and 8-54, 205.2
residual and returned pins     south face of the notch                        251-325 and 332-405, 102.6
deblocking and entropy pins    east edge                                      410.4, 6-70 and 74-97
=============================  =============================================  ==========================

Stations
--------

The plan places each station as below. The placed centre and the middle 80%
of each group (10th to 90th percentile in x and in y) are measured on the
placed DEF of run 8.

=========================  ======================================  =============  =======  =======
station                    planned place                           placed centre  x range  y range
=========================  ======================================  =============  =======  =======
source input registers     under the source pins                   (136, 165)     91-174   146-193
source tile register A     inner edge of the north band            (180, 130)     172-196  121-140
source tile register B     inner edge of the north band            (189, 122)     167-232  81-154
prediction register        inside corner, west-arm side            (163, 121)     158-166  99-138
Hadamard difference        inside corner, west-arm side            (189, 121)     180-200  116-131
residual output register   under the south face of the notch       (201, 101)     179-219  92-106
link input register        under the south face of the notch       (252, 95)      243-259  91-100
reconstruction register    under the south face of the notch       (242, 89)      231-254  84-95
luma reference lines       inside corner, west-arm side            (62, 84)       27-111   56-121
row-buffer capture         inner edge of the west and south bands  (96, 50)       24-145   46-58
recon tile register        inner edge of the south-east band       (332, 53)      318-347  50-55
offset-pass differences    south arm, west end                     (248, 78)      232-256  64-86
offset-pass lines          south arm, west end                     (224, 47)      165-319  8-76
row-buffer write register  south arm, west end                     (174, 50)      151-195  47-55
statistics accumulators    south arm                               (298, 64)      249-329  21-99
offset decision            middle and west of the west arm         (362, 77)      337-384  59-94
deblocking output          east edge                               (366, 53)      354-376  47-61
entropy output             east edge                               (398, 78)      394-405  76-82
offset record              west arm, in the scheduler              (140, 68)      136-144  58-78
=========================  ======================================  =============  =======  =======

Buses
-----

Bits count the pins of one end of the bus (the end named in the plan's data
file), so a bus that fans out from the twelve row-buffer banks counts 12 times
64 capture bits. A cycle count "n of m" places the bus in a chain of fixed
latency. A port bus has one register inside the block and gets the period less
the port budget and 20 ps of uncertainty. Long buses are planned on M5 to M7
over the macros, and local ones may use any signal layer, M2 to M7.

====================  =====  ===========  ======  ====================================  ==============================================
bus                   bits   cycles       layers  from                                  to
====================  =====  ===========  ======  ====================================  ==============================================
source_port           162    port 375 ps  M2-M7   src_data, src_valid, src_last pins    source input registers
source_write          160    1            M2-M7   source input head register            source store write data
source_request        80     1 of 2       M5-M7   scheduler and offset-pass requests    source store address and enables (8 banks)
source_read           320    2 of 2       M2-M7   source store outputs                  source tile registers A and B
source_to_cost        160    1            M5-M7   source tile register A                Hadamard difference, residual output register
source_to_statistics  160    1            M5-M7   source tile register B                offset-pass difference registers
prediction            160    1 of 3       M2-M7   prediction register                   Hadamard pairs, held predictions, residual
link_residual         185    port 240 ps  M2-M7   residual output registers             xfm_res pins (data, tag, valid)
link_return           185    2 of 3       M5-M7   xfm_rec pins (data, tag, valid)       link input registers
reconstruction        176    3 of 3       M2-M7   link input register                   reconstruction register
recon_write           160    1            M5-M7   reconstruction register               recon store write data (8 banks)
reference_update      70     1            M5-M7   reconstruction register               reference line registers
recon_request         80     1 of 2       M5-M7   link and offset-pass requests         recon store address and enables (8 banks)
recon_read            160    2 of 2       M2-M7   recon store outputs                   recon tile register
recon_to_statistics   160    1            M5-M7   recon tile register                   offset-pass registers
recon_to_output       160    1            M2-M7   recon tile register                   deblocking queue and output register
deblocking_port       162    port 305 ps  M2-M7   deblocking output registers           dbk_data, dbk_valid, dbk_last pins
row_request           120    1 of 3       M5-M7   prefetch and offset-pass requests     row-buffer address and enables (12 banks)
row_capture           768    2 of 3       M2-M7   row-buffer outputs                    capture registers
row_prefetch          768    3 of 3       M5-M7   capture registers (bank select)       reference line registers
row_offset_read       768    1            M5-M7   capture registers (bank select)       offset-pass line registers
row_offset_write      64     1            M5-M7   offset-pass write register            row-buffer write data (12 banks)
statistics            36     1            M2-M7   head accumulator (count, sum)         offset decision
param_write           93     1            M5-M7   final parameters (luma, Cb, Cr)       parameter RAM write data
param_read            93     1            M5-M7   parameter RAM outputs                 merge-up parameter registers
entropy_words         64     1            M2-M7   offset decision, unit-word rings      entropy output register
entropy_port          65     port 305 ps  M2-M7   entropy output registers              ent_data, ent_valid pins
offset_record         64     1            M5-M7   scheduler record registers            offset pass and offset decision
mode_port             65     port 375 ps  M2-M7   mode_data, mode_valid pins            mode input registers
mode_read             20     1            M2-M7   mode register file outputs            mode mapper word registers
====================  =====  ===========  ======  ====================================  ==============================================

Some widths differ from the port or word width, for these reasons:

* reference_update carries 70 of the 160 reconstructed bits, since only a
  tile's bottom row and right column (and its corner sample) update the
  reference lines.
* offset_record is 64 bits. The record's picture width reaches only an
  assertion of the offset pass, so synthesis removes its 7 bits.
* mode_read is 20 bits, the used fields [19:0] of a mode word.
* param_write and param_read carry 31 bits for luma and 62 for Cb and Cr,
  the parameters of each component.

Fixed latencies
---------------

The row-buffer read takes exactly 3 cycles from the macro's clock edge to the
reference register (intra_sao specification, section Units and their
interfaces):

=====  ============  ===============================================================
cycle  bus           path
=====  ============  ===============================================================
1      row_request   fetch counters to the bank address, ending at the macro's edge
2      row_capture   macro output into the capture row at the band's inner edge
3      row_prefetch  bank select into the reference line registers
=====  ============  ===============================================================

The transform round trip may take at most 4 of the block's own cycles from the
prediction register to the reconstruction register. We use 3, plus the
neighbor's 10:

=====  ==============  ===============================================================
cycle  bus             path
=====  ==============  ===============================================================
1      prediction      prediction register to the residual output register
port   link_residual   residual output register to the notch pins, 240 ps outside
10     neighbor        the transform block
2      link_return     notch pins to the link input register, 240 ps outside
3      reconstruction  input register to the reconstruction register
=====  ==============  ===============================================================

The fourth cycle is not available for a station, because the port schedule
(intra_sao specification, section Schedule) fixes the interval from a unit's
release to the next unit's first residual beat. A bus of either chain that
misses its cycle must be mended by placement, layer or buffering, never by a
register.

Measured against the plan
-------------------------

All figures below are from run 8, measured on copies of its DEFs and SPEF
taken when the run ended, so that a later run could not change them under the
timing sessions. The placed figures use
``build/intra_sao/scan_stitch/scan_stitch.def`` (sha256 b7b4cf2c...), with
half-perimeter lengths and the placement estimate of parasitics at ideal
clocks. The routed figures use ``build/intra_sao/final.def`` (sha256
682ad887...) with its wiring, and the flow's own parasitics
(``build/intra_sao/final/final.spef``, sha256 a6cf8fb6...) with the clock
trees propagated. Slack is the worst setup slack at SS of the bus's paths.
Lengths are in um and slack in ps.

Span is the largest Manhattan distance between a counted pin and a pin that it
reaches at the other end. Total is the length of every net between the two
stations. Longest is the largest length that belongs to one counted pin, with
its fan-out. M5-M7 is the share of the routed length on those layers.

====================  ====  =====  ============  ============  ============  ==============  =======  ============
bus                   bits  span   placed total  placed slack  routed total  routed longest  M5-M7 %  routed slack
====================  ====  =====  ============  ============  ============  ==============  =======  ============
source_port           162   166.8  10,498        58.5          11,297        170.0           78       4.8
source_write          160   168.3  40,231        -21.0         40,166        1219.9          81       5.1
source_request        80    320.9  20,535        -248.6        19,226        2595.0          78       -17.1
source_read           320   303.5  61,353        3.7           62,919        1645.6          61       7.5
source_to_cost        160   97.3   18,320        -80.3         18,456        1023.6          32       -30.9
source_to_statistics  160   218.7  17,071        -68.9         17,315        238.1           56       -16.2
prediction            160   134.6  36,830        -74.4         37,510        1396.6          42       -36.8
link_residual         185   169.1  17,387        47.9          18,991        176.6           37       59.0
link_return           185   271.5  23,757        122.4         24,461        279.3           28       68.6
reconstruction        176   128.4  3,708         28.7          3,698         413.9           11       9.7
recon_write           160   277.6  53,024        19.2          53,472        1538.2          75       40.7
reference_update      70    270.5  19,166        68.1          21,181        629.9           39       75.1
recon_request         80    267.3  12,977        -67.3         14,027        1664.9          70       1.4
recon_read            160   189.0  44,616        -4.7          45,385        1529.7          65       17.8
recon_to_statistics   160   148.6  21,009        -56.4         21,504        258.9           49       -49.8
recon_to_output       160   65.7   13,496        186.6         11,279        170.8           27       151.2
deblocking_port       162   87.8   10,298        115.0         10,359        90.1            59       136.7
row_request           120   217.7  10,023        -117.5        10,885        2058.5          58       -24.7
row_capture           768   138.6  38,390        318.6         38,689        139.2           72       333.7
row_prefetch          768   224.4  53,840        63.4          57,835        458.8           34       41.2
row_offset_read       768   252.4  45,150        43.1          47,402        278.7           37       71.2
row_offset_write      64    261.3  25,111        -29.2         26,905        536.8           57       34.2
statistics            36    63.9   1,249         372.9         1,287         66.8            9        326.7
param_write           93    241.9  8,955         194.4         9,536         269.7           40       178.5
param_read            93    219.1  7,035         231.9         7,457         253.8           33       151.6
entropy_words         64    191.7  4,965         144.3         4,858         363.6           25       116.9
entropy_port          65    63.8   1,213         180.5         1,271         114.3           47       136.0
offset_record         64    175.9  1,477         265.4         1,513         183.7           5        194.8
mode_port             65    79.7   3,482         75.7          4,054         103.7           78       7.8
mode_read             20    54.7   1,356         306.7         1,684         94.8            17       322.2
====================  ====  =====  ============  ============  ============  ==============  =======  ============

Every bus has its planned bits at both stages, and no wire or via of a bus
lies above M7. The report's own lines for two buses read::

    stage final: build/intra_sao/bus_report/layout/final.def (routed, DEF wiring; 637475 components, 189089 nets)
    source_to_cost        160/160    5480     18456     1023.6     97.3    (181, 130)    (196, 122)    -30.9  M2:17 M3:34 M4:17 M5:18 M6:6 M7:8; 32% on M5-M7
    link_return           185/185     505     24461      279.3    271.5    (369, 102)     (248, 95)     68.6  M2:19 M3:3 M4:50 M5:5 M6:23; 28% on M5-M7
    stage final: 30 buses, 0 failures, 61 s

We read the following from these figures.

* Six buses miss their cycle after routing: recon_to_statistics (-49.8 ps),
  prediction (-36.8), source_to_cost (-30.9), row_request (-24.7),
  source_request (-17.1) and source_to_statistics (-16.2). They are both legs
  of the source bus, the reconstructed bus into the offset pass, the
  prediction into the cost and link registers, and the requests of the store
  and row-buffer reads. The block's worst path (-76.3 ps) lies elsewhere.
* The long buses do not keep to M5 to M7. Only 28% of link_return, 32% of
  source_to_cost and 34% of row_prefetch run there; the router puts most of
  their length on M2 to M4. The flow gives these nets no layer preference yet.
* The reference builder's line registers are placed in the west arm beside the
  row buffer (x 27 to 111), not at the inside corner. row_prefetch is then
  short, but reference_update spans 270 um back from the reconstruction
  register.
* The offset decision is placed at the east end of the south arm, not in the
  west arm. Its luma parameter RAM, on the west face of the notch, is then
  219 to 242 um from its registers (param_read, param_write). Both still keep
  more than 150 ps of slack.
* The request buses are control paths, not only wires. row_request's worst
  path at placement (-117.5 ps) starts at the source input's beat counter and
  runs through the scheduler's CTU start, the prefetch's entry address (an
  adder) and the bank select, about 25 cells across the west arm, into the
  bank address. source_request's (-248.6 ps) starts at the scheduler's tile
  index and runs through the bank address arithmetic of the source store.
  After routing the two start at the scheduler's half state and at the offset
  pass's component register.

Run 24
------

Run 24 is the layout of the frozen RTL with signals routed on M2 to M7; its
placement is run 22's, bus for bus. The
statistics bus starts at the offset pass's head register (``head_count`` and
``head_sum``), which the RTL freeze put between the accumulators and the
offset decision, so its plan line names that register. Placed figures are
from the scan-stitched DEF with the placement estimate at ideal clocks,
before any timing repair; routed figures from the final DEF and the flow's
own SPEF with the trees propagated, after the ECO.

====================  ====  ============  ============  ============  ==============  =======  ============
bus                   bits  placed total  placed slack  routed total  routed longest  M5-M7 %  routed slack
====================  ====  ============  ============  ============  ==============  =======  ============
source_port           162   11,989        47.8          12,287        175.0           82       19.2
source_write          160   38,466        12.4          39,855        1275.2          86       57.4
source_request        80    21,822        -313.5        19,681        2482.9          81       28.7
source_read           320   60,071        38.4          61,448        1653.7          56       28.9
source_to_cost        160   18,867        -146.2        19,030        1548.0          38       4.6
source_to_statistics  160   10,031        291.0         10,150        114.1           65       243.1
prediction            160   37,952        -129.2        38,601        1676.4          47       9.8
link_residual         185   14,095        106.2         14,970        209.2           17       57.3
link_return           185   16,315        112.4         16,956        283.8           51       64.1
reconstruction        176   5,590         68.4          5,705         189.7           12       66.8
recon_write           160   46,756        10.5          47,525        1372.3          84       47.6
reference_update      70    18,410        48.6          22,297        615.6           37       115.4
recon_request         80    13,768        -24.7         15,429        1698.2          71       14.4
recon_read            160   44,394        27.2          45,247        1551.7          74       43.9
recon_to_statistics   160   17,586        216.0         18,597        180.5           14       107.4
recon_to_output       160   11,860        232.5         11,906        189.4           18       207.2
deblocking_port       162   8,073         167.2         8,714         80.8            65       161.1
row_request           120   11,191        -84.6         11,896        2814.8          60       21.3
row_capture           768   48,482        304.6         48,977        155.1           83       274.6
row_prefetch          768   40,576        64.9          45,334        427.9           32       76.1
row_offset_read       768   33,364        75.5          35,081        255.3           35       64.7
row_offset_write      64    24,562        117.4         26,922        577.7           62       85.9
statistics            36    419           454.2         421           31.4            1        431.5
param_write           93    9,048         207.9         9,678         291.3           58       156.7
param_read            93    7,916         216.4         8,161         239.8           36       166.5
entropy_words         64    7,130         149.1         7,192         539.9           41       112.3
entropy_port          65    939           163.2         1,112         76.0            28       179.3
offset_record         64    806           365.2         816           57.3            0        327.3
mode_port             65    3,659         57.5          3,951         89.0            83       23.3
mode_read             20    1,392         308.5         1,807         107.0           36       335.8
====================  ====  ============  ============  ============  ==============  =======  ============

After the ECO every bus meets its cycle in the flow's own timing. The placed
slack shows where repair had to work: the request buses into the SRAM
addresses (source_request -313.5 ps, row_request -84.6 ps) and the source and
prediction legs into the cost unit (-146.2 and -129.2 ps). The long buses
still do not keep to M5 to M7: recon_to_statistics has 14% there and the
reconstruction 12%. Against run 22 (M1 to M7), the routed lengths moved by
under 8%, except entropy_port's (942 to 1,112 um, a short bus), and every
bus kept its slack positive; the tightest are
source_to_cost (+4.6 ps) and prediction (+9.8 ps), both into the cost unit.

How the figures are taken
-------------------------

The plan's buses are one table, ``flow/bus_plan.tsv``, with a bus a line:
name, planned bits, the end at which bits are counted, cycles, planned layers,
and the two stations as patterns of pin names (``instance/pin``) or port
names, with ``*`` and ``?`` as wildcards. Synthesis leaves the nets between
registers unnamed, so a bus is found from the pins of its stations: its nets
are those on combinational paths from the first station's outputs to the
second station's inputs, through buffers and logic.

``checks/bus_report`` reads a placed or routed DEF and the LEFs named in the
flow settings, and prints for each bus the bits found, the nets, the total and
longest lengths, the span, the station centres, the slack when a timing report
for that stage is given, and the layers with the share of each. On a routed
DEF the lengths come from the DEF wiring; on a placed DEF from the
half-perimeter of each net's pins. It fails (exit 1) when a bus matches no
net, has fewer bits than planned, or has a wire or via above M7, and exits 2
when an input is missing or can't be read. ``flow/bus_slack.tcl`` is an
OpenROAD session that writes the worst setup slack of each bus
(``report_checks -through`` the first station's outputs ``-to`` the second
station's inputs) and the full paths.

=======================  =================  ==============================
step                     input              run time
=======================  =================  ==============================
bus report, placed       scan_stitch.def    29 s
bus report, routed       final.def          61 s
timing session, placed   scan_stitch.def    5 min 53 s (4 threads)
timing session, routed   final.def, SPEF    13 min 19 s (4 threads)
=======================  =================  ==============================

The two timing sessions ran side by side on a loaded machine.

The report refused two generated inputs, as it must. A copy of the placed DEF
with one source tile register renamed (``tests/cases/renamed_bus_register.py``)
gave::

    FAIL renamed_register source_read: 319 bits found, 320 planned
    FAIL renamed_register source_to_statistics: 159 bits found, 160 planned

and a copy of the routed DEF with one wire of a reconstructed-bus net moved to
M8 (``tests/cases/lifted_bus_wire.py``) gave::

    FAIL lifted_wire recon_write: 1 nets routed above M7, such as _015022_

The routed lengths were checked against the router. Over all nets of run 8's
ECO stage DEF, the report's wiring reader gives 1,494,304 um, as the router
reports, and the same figure on every layer within 1 um.

Not measured
------------

* Cycles are not measured on the layout. They come from the RTL and the
  specification, and the testbench checks the port schedule that they make.
* Hold, the fast corner and the shift mode are not reported per bus.
* The placed slack rests on the placement estimate and ideal clocks, and
  every slack through an SRAM rests on its typical-only timing, so those are
  estimates.
* The scan connections share the registers' outputs, so a bus net's length
  includes its short scan branch.
* Buses inside one unit, and the AHB slave on the west edge, are not planned
  here, since they cross neither an arm nor the corner.
