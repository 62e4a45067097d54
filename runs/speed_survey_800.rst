Speed survey of release 1.1.1 at core_clk 800 ps
=================================================

The next release is a 1.25 GHz grade, with core_clk at 800.0 ps against the 941.2 ps of release 1.1.1.
We took the unchanged 1.1.1 RTL through synthesis, the floorplan, scan, placement, the clock tree and
global route at 800.0 ps, and once more at 941.2 ps with the same scripts, so that both columns below come
from one flow. Only the period and the scan port delay differ. The functional constraints get
``core_period`` 800.0 and a fixed scan port delay of 280 ps, which the sign-off configuration holds the
scan ports to, where the released constraints take 0.3 of the period (282.4 ps). The crossing, register port
and reset bounds follow ``core_period`` and are 800 ps in the survey. The MAC and symbol-time budgets are
unchanged.

The runs are survey-941 and survey-800 of the run table, made at commit cca4580 one at a time with 8
threads by these targets:

::

    make speed-survey CORE_PERIOD_PS=941.2
    make speed-survey CORE_PERIOD_PS=800.0
    make survey-table

Each run took about 3 minutes from synthesis to global route and 40 s for the timing.

How the survey runs
-------------------

``make speed-survey`` builds a tree in ``build/survey/<period>/tree`` whose files link to the project's
and whose ``build`` folder is ``build/survey/<period>``. The released rules then run there unchanged and
write ``syn``, ``pnr`` and ``route`` beside it. The constraints in the tree are copies, because synthesis
refuses a file that a link leads out of the folder of the constraints it reads, and the flow folder is a
folder of links, because the layout stages find the constraints from the folder above it. At 941.2 ps the
tree's ``constraints/sennar_fhp_func.sdc`` is a byte copy of the released file. At any other period the
copy is made by ``scripts/survey_sdc.py``, which fails unless it finds exactly one ``core_period`` line
and one ``scan_delay`` line. ``make survey-cases`` shows it failing on constraints without the period
line and with the scan delay set twice, and the area and family checks failing on a changed floorplan
log and a changed path report. The released targets refuse any other ``CORE_PERIOD_PS``.

The 941.2 survey equals the released build of commit 551bb2e (``make survey-compare``):

- ``syn/sennar_fhp.synth.v`` identical (sha256 91d30a2df789...), ``pnr/detail_place.def`` identical
  (a73cfdc1c96b...), and the clock-tree and global-route DEF files identical too.
- Every stage checksum file (``synth.sum``, six in ``pnr``, three in ``route``) identical to the release.
- The same comparison on the 800 ps folder fails on both files, as it must.

With the survey include in place, a clone of cca4580 on a copy of the released build folders ran ``make
route`` without rerunning any stage and without changing any checksum. Only the GDS merge ran, because
its rule goes by the date of ``flow/def_to_gds.py`` and a clone dates it anew. ``make layout-compare``
then found the DEF identical and the GDS equal apart from 227 record dates.

Cell area and the core
----------------------

The floorplan takes the smallest square core on the 2.16 um grid whose cells, estimated taps and macros
fill at most 52% of it (the plan, section Floorplan). At 270.0 um that allows

    0.52 x 270.0^2 - 28,500.304 (macros) - 13,000 taps x 0.02916 = 9,028.616 um2

of cells, and below 8,427.547 um2 the core would shrink to 267.84 um. ``make survey-area`` repeats the
floorplan's derivation from the netlist and the LEF views and fails if it disagrees with the floorplan
log.

======  ===============  ==============  ==========  =============  ============
Period  Standard cells   Cell area um2   Headroom    Derived core   Utilization
======  ===============  ==============  ==========  =============  ============
941.2   51,186           8,586.206       442.4 um2   270.0 um       51.39%
800.0   51,103           8,607.347       421.3 um2   270.0 um       51.42%
======  ===============  ==============  ==========  =============  ============

Synthesis met its own estimate at 800 ps with 21 um2 more cells, so the outline, the macro places and
the pins stay those of the release.

Stage figures
-------------

The stage reports cover every clock. Their worst setup slack is the lane 3 transmit pin window in both
runs, which does not depend on core_clk.

======================================  ============  ============
Stage figure                            941.2         800.0
======================================  ============  ============
setup WNS, tree built, before repair    +10.8 ps      -39.3 ps
setup WNS after the tree's repair       +10.8 ps      -0.3 ps
hold WNS after the tree's repair        +5.0 ps       +5.6 ps
setup WNS after global route            +10.3 ps      +10.7 ps
hold WNS after global route             +8.6 ps       +5.6 ps
cells resized by the tree's repair      7,990         14,014
Vt swaps among them                     6,626         10,996
hold buffers at the tree                1,692         1,608
hold buffers at global route            2,620         2,608
design area after global route          39,472 um2    39,504 um2
SLVT share after global route           5.6%          5.6%
global route overflow after repair      0             5 edges
======================================  ============  ============

The 5 edges at 800 ps exceed the adjusted capacity by one track each, with free tracks left.

Path families
-------------

``flow/survey_timing.tcl`` reads the clock-tree and global-route databases as the stages do (both
corners, propagated clocks, 5% OCV, 10% on the SRAMs, 30 ps core_clk setup uncertainty, 8 ps hold, port
budgets from the mean register arrival). The clock-tree database is timed on placement estimates and the
global-route one on its routes. For every start unit it finds the worst path to every endpoint, keeps
those launched or captured by core_clk, and groups them by start unit, end unit and kind of check. Units
are the RTL instances under ``sennar_fhp`` (``parser`` is ``u_downlink.u_parser`` without its
classifier, ``reorder`` is ``u_downlink.u_reorder``, ``framebuf`` is ``u_ul_framebuf``, ``registers``
is ``u_regs``), a clock gate's enable is its own end unit (``tx_fifo gate``) and a macro its own start
unit (``reorder sram``). The survey reproduces each stage's worst setup and hold slack exactly.
``scripts/survey_families.py`` checks every worst path report against its table row and fails on a
missing file or a slack that disagrees.

There are 204 setup families at 941.2 ps and 203 at 800.0 ps. The 30 that have less than 120 ps
somewhere (worst slack at SS, ps):

===================  ===================================  =========  =======  =======  ======  ======
Start unit           End unit                             Endpoints  941 CTS  800 CTS  941 GR  800 GR
===================  ===================================  =========  =======  =======  ======  ======
reorder              reorder sram                         416        176.9    -0.3     200.0   132.4
port ul_axis_tready  framebuf                             85         129.0    40.9     97.5    35.7
port dl_axis_tvalid  parser                               75         157.9    82.3     111.1   46.7
parser               classifier                           42         112.3    54.6     107.8   50.8
reorder              reorder                              888        166.5    89.3     108.9   54.6
parser               reorder                              464        141.6    82.4     120.6   55.6
classifier           classifier                           436        112.2    60.6     116.0   58.8
compressor           compressor                           4534       139.4    71.9     126.2   59.1
parser               parser                               3020       117.0    63.9     111.4   59.5
playout              playout                              1312       140.4    75.3     141.3   79.2
framebuf             framebuf                             3732       121.6    82.8     115.2   83.3
registers            parser                               1131       126.7    83.2     121.5   95.8
registers            counters                             32         181.8    85.3     186.6   88.9
tx_fifo              tx_fifo gate                         64         181.9    95.5     182.6   94.1
playout              reorder                              456        169.3    104.2    145.5   95.7
registers            classifier                           44         212.3    99.1     208.6   96.2
classifier           parser                               1146       286.5    98.1     280.4   98.6
reset_sync           counters                             1022       191.7    100.1    201.4   111.2
reset_sync           playout                              38         188.2    101.8    213.0   124.8
port core_rst_n      counters (bound)                     1022       240.1    108.8    258.0   104.8
reset_sync           compressor                           205        174.9    106.8    166.3   108.7
counters             counters                             1952       136.0    115.2    133.6   108.1
reorder              parser                               31         205.1    118.7    176.9   108.3
compressor           packetizer                           970        173.6    110.6    156.8   108.9
reset_sync           compressor gate                      1          180.5    116.7    183.7   111.7
port dl_axis_tkeep   parser                               8          283.1    146.1    251.5   112.2
tx_fifo              tx_lane (crossing, core_clk→tx_clk)  279        178.7    128.9    171.0   112.6
reset_sync           tx_fifo gate                         64         174.6    112.9    191.8   118.8
port dl_axis_tdata   parser                               64         287.4    151.0    266.2   115.3
packetizer           packetizer                           1662       180.2    121.0    174.2   115.6
===================  ===================================  =========  =======  =======  ======  ======

The other 182 families keep at least 120 ps in every column. ``make survey-table`` prints them all, with
every MAC port, clock gate, SRAM and crossing family.

At 800 ps only one family is negative after the tree, by 0.3 ps, and none after global route, where
core_clk keeps at least 35.7 ps. Synthesis and the repairs recovered 50 to 90 ps of the 141.2 ps cut on
most families, with about 6,000 more resized cells and 32 um2 more design area.

Listed families and what would answer them
------------------------------------------

Every family under 170 ps at 941.2 or negative at 800, after the tree. "Lost" is the clock derate that
the worst path pays beyond the common clock point, as defined under Clock tree below.

=================================  =====  =====  =====  ====  ======================================================
Family                             941    800    800    Lost  Cause at 800 and change
                                   CTS    CTS    GR     800
=================================  =====  =====  =====  ====  ======================================================
reorder -> reorder sram            176.9  -0.3   132.4  18.4  ``req_we[1]`` down the closed channel foot to ``we_in``
                                                              (395 ps on one buffer in the placement estimate), with
                                                              the SRAM clocked 125 ps before the register and 50 ps of
                                                              macro setup. Hang each SRAM clock buffer one level
                                                              lower in the tree, or add a request stage at the foot.
port ul_axis_tready -> framebuf    129.0  40.9   35.7   37.5  380 ps outside, then the ready into the output pop,
                                                              ``output_count`` and 85 load enables. Register the
                                                              ready into a skid stage, and drive the output register
                                                              load enable through a buffer tree or a clock gate.
port dl_axis_tvalid -> parser      157.9  82.3   46.7   37.8  tvalid into the beat registers' enables (75). An input
                                                              register stage on dl_axis, with tready from a
                                                              registered almost-full.
parser -> classifier               112.3  54.6   50.8   22.3  ``beat_bytes`` to ``packet_frame`` (frame x 280 +
                                                              subframe x 28) in one cycle. Form the products over two
                                                              cycles while the header aligns.
classifier -> classifier           112.2  60.6   58.8   8.4   ``now_index`` to ``distance_up`` (19-bit subtract and
                                                              constant). Add the constant to ``distance_raw`` in the
                                                              sign stage that follows.
parser -> parser                   117.0  63.9   59.5   22.1  ``queue_count_next`` plus the accepted records against
                                                              the depth into ``dl_axis_tready``. Compare the
                                                              registered count with a threshold lowered by one
                                                              beat's records.
compressor -> compressor           139.4  71.9   59.1   6.5   ``select_chunk`` through the gather select to
                                                              ``shift_value``. Register the chunk select one-hot.
playout -> playout                 140.4  75.3   79.2   11.9  ``pair_valid`` through the credit check to
                                                              ``waiting``. Register ``credit_ok`` a cycle ahead.
parser -> reorder                  141.6  82.4   55.6   18.1  queue ``read_pointer`` to ``req_addr``. Register the
                                                              queue word before the address select.
framebuf -> framebuf               121.6  82.8   83.3   8.6   ``done_head`` through the done queue and the slot
                                                              length to ``reader_last_word``. Register the head
                                                              slot's length as it enters the queue.
registers -> parser                126.7  83.2   95.8   17.9  ``prbs_per_symbol`` into the size and range checks.
                                                              Precompute 14 + 28 x PRBS_PER_SYMBOL and the range limit
                                                              at register write.
reorder -> reorder                 166.5  89.3   54.6   22.4  ``word`` into the request registers (888 endpoints,
                                                              ``req_wd`` at 800). Copy the select registers per macro
                                                              pair, larger drivers.
playout -> reorder                 169.3  104.2  95.7   22.4  ``step`` to ``req_addr``. Decode the step one-hot.
counters -> counters               136.0  115.2  108.1  0.2   32-bit counter increment. None needed at 800.
=================================  =====  =====  =====  ====  ======================================================

Named families
--------------

MAC ports. The inputs carry 380 ps outside the block and the outputs 420 ps. Both inputs are launched
from a reference register's clock path, which shares no credited path with the capture, so about 37 ps
of derate stays in each. At 800 ps (ps, worst path after the tree):

===================================  =======  =======  ======  ======
Family                               941 CTS  800 CTS  941 GR  800 GR
===================================  =======  =======  ======  ======
ul_axis_tready -> framebuf           129.0    40.9     97.5    35.7
dl_axis_tvalid -> parser             157.9    82.3     111.1   46.7
parser -> dl_axis_tready             198.6    138.9    189.9   141.4
framebuf -> ul_axis_tvalid           235.5    148.4    237.6   152.0
framebuf -> ul_axis_tlast            237.0    172.3    237.9   174.9
framebuf -> ul_axis_tkeep (8)        246.3    166.1    248.5   169.1
framebuf -> ul_axis_tdata (64)       257.9    163.7    252.1   168.0
===================================  =======  =======  ======  ======

::

    Startpoint: ul_axis_tready (input port clocked by core_clk)
    Endpoint: u_ul_framebuf.output_count[1]$_DFF_P_
      59.6  888.1 v _072340_/CON (FAx1_ASAP7_75t_R)
      41.3  962.3 ^ _072341_/Y (AND2x2_ASAP7_75t_R)
             988.7   data arrival time
       0.0 1059.9   clock reconvergence pessimism
      40.9   slack (MET)

The outputs leave their flops through an inverter and the port buffer (510 ps at ``dl_axis_tready``) and
need no change at 800 ps.

Clock-gate enables. The enable is timed to the gate's clock pin, which the edge reaches about 100 ps
before the flops that launch it, and the ICG asks 70 to 78 ps of setup. The tightest at 800 ps are the
transmit storage gates (95.5 ps after the tree, 94.1 after global route), whose push is decoded from
``wr_binary`` through an adder, and the paths from the core reset synchroniser into the transmit storage
gates and the compressor gate (112.9 and 116.7 after the tree). Every other gate keeps more than 120 ps.
A one-hot write pointer register per FIFO would bring each storage gate's enable straight from a flop,
and local copies of the core reset register would serve the gates.

::

    Startpoint: u_tx_fifo0.wr_binary[0]$_DFFE_PP_
    Endpoint: u_tx_fifo0.g_gated.g_entry[5].u_gate.u_icg
      61.6  834.9 ^ _052704_/Y (AND3x1_ASAP7_75t_L)
             838.6   data arrival time
     -77.9  934.1   library setup time
      95.5   slack (MET)

SRAM read cycle. The cycle from a reorder macro's clock through the 218 ps access (240 ps with the 10%
derate), the parity select and the lane steering into ``read_word`` keeps 246.5 ps at 941.2 and 160.3 ps
at 800 after the tree, and 187.4 and 126.2 after global route. The frame buffer macros keep 292 ps or more. No change is
needed.

Crossing bounds. Every crossing between core_clk and a lane clock is bounded by 800 ps without clock
latency in the survey. The tightest is the transmit storage read into ``u_tx_lane*.nibbles`` (128.9 ps
after the tree, 112.6 after global route, from 178.7 and 171.0). The static ``PRBS_PER_SYMBOL`` into the
receive lanes keeps 292 ps, the receive storage into the compressor 372 ps, and every pointer, toggle and
reset-state crossing 320 ps or more.

Parser classification and size check (worst setup path into each group of registers):

==============================  ============  =======  =======  ======  ======
Registers                       From          941 CTS  800 CTS  941 GR  800 GR
==============================  ============  =======  =======  ======  ======
``bad_size``                    registers     126.7    88.9     121.5   85.8
``bad_range``                   registers     175.4    83.2     170.3   90.4
``header_bad``                  parser        492.6    434.7    491.1   431.5
class ``early/ontime/late``     classifier    197.8    117.0    193.3   116.8
``distance_*``                  classifier    129.3    60.6     131.0   58.8
``remaining_*``, ``late_*``     classifier    121.1    67.9     124.7   67.9
``now_*``, ``packet_*``         classifier    112.2    54.6     107.8   50.8
==============================  ============  =======  =======  ======  ======

At 800 ps the size check's worst path starts at ``beat_bytes`` (the payload size against 14 + 28 x
``prb_total``), and ``prbs_per_symbol`` binds the range check. Precomputing the register terms at
register write takes both out of the cycle. The symbol-index products and the distance subtracts are the
classifier's tightest stages, at 50 to 61 ps.

Clock tree
----------

core_clk arrivals at the 14,218 rising-edge register clock pins, SRAMs and clock gates left out, derates
included. Spread is that of the midpoints between early and late arrival, as in the clock tree check.

======  =====  ======  ========  ======  ======  =========
Period  Stage  Corner  Earliest  Latest  Spread  SRAM clk
======  =====  ======  ========  ======  ======  =========
941.2   CTS    SS      280.6     353.5   26.3    212.4
941.2   CTS    FF      185.0     237.7   24.3    162.2
941.2   GR     SS      283.5     369.1   35.7    197.8
941.2   GR     FF      186.6     252.2   34.6    147.5
800.0   CTS    SS      279.7     354.5   23.5    215.0
800.0   CTS    FF      183.8     237.1   23.5    163.0
800.0   GR     SS      291.7     379.7   37.1    217.0
800.0   GR     FF      191.9     268.4   44.5    164.4
======  =====  ======  ========  ======  ======  =========

The period does not change the tree. The latest late arrival reads 354 ps on the tree stage's estimate
and 370 to 380 ps on the global-route estimate at both periods, against the 350 ps limit. The routed 1.1
layout read 332.9 ps with the flow's extraction (the clock trees record), so these are estimates and not
sign-off figures. The reorder SRAMs are clocked at 215 ps against 280 to 355 ps at the registers on the
tree estimate, which sets the register to SRAM family above.

For each listed family's worst path at SS we took the common point of the launch and capture clock paths
from the report. "Unshared" is the derate's share of the launch clock path beyond it (5% late, of 1.05)
and of the capture clock path beyond it (5% early, of 0.95). "Uncredited" is the late-early spread at the common point less the
CRPR that the timer gives back. Their sum is what the derates cost the path.

============================  ======  =======  =============================  ========  ====  ==========  ====
Family (800 ps, after tree)   Launch  Capture  Common point                   Unshared  CRPR  Uncredited  Lost
============================  ======  =======  =============================  ========  ====  ==========  ====
reorder -> reorder sram       339.8   215.0    ``clkbuf_2_0__f_core_clk``     18.4      12.3  0.0         18.4
ul_axis_tready -> framebuf    336.6   289.9    ``clkbuf_leaf_5_core_clk``     12.6      0.0   24.9        37.5
dl_axis_tvalid -> parser      336.6   295.7    ``clkbuf_leaf_5_core_clk``     12.9      0.0   24.9        37.8
parser -> classifier          341.1   286.6    ``clkbuf_2_0__f_core_clk``     22.3      12.3  0.0         22.3
reorder -> reorder            336.6   293.6    ``clkbuf_2_0__f_core_clk``     22.4      12.3  0.0         22.4
playout -> reorder            337.3   291.9    ``clkbuf_2_0__f_core_clk``     22.4      12.3  0.0         22.4
parser -> parser              333.1   290.4    ``clkbuf_2_0__f_core_clk``     22.1      12.3  0.0         22.1
parser -> reorder             339.3   293.3    ``clkbuf_leaf_1_core_clk``     18.0      17.8  0.1         18.1
registers -> parser           332.6   283.9    ``clkbuf_leaf_0_core_clk``     17.9      17.2  0.0         17.9
playout -> playout            333.4   292.1    ``clkbuf_5_0__f_core_clk``     11.9      25.8  0.0         11.9
framebuf -> framebuf          332.0   286.5    ``clkbuf_5_1_0_core_clk``      8.6       30.1  0.0         8.6
classifier -> classifier      344.7   288.2    ``clkbuf_6_8_0_core_clk``      8.3       30.3  0.1         8.4
compressor -> compressor      333.4   285.7    compressor gate's root buffer  6.5       36.5  0.0         6.5
counters -> counters          341.2   291.0    counter gate's leaf buffer     0.2       48.9  0.0         0.2
============================  ======  =======  =============================  ========  ====  ==========  ====

The paths between downlink units share only the first three buffers below the port
(``clkbuf_2_0__f_core_clk``) and lose 18 to 22 ps, while paths under one unit clock gate lose under 7
ps. A tree whose first split keeps the parser, reorder buffer and playout on one branch could give most
of those 22 ps back. We did not try it. On the MAC inputs the launch is the reference register's clock
path, and the timer credits none of it against the capture, while the MAC outputs get their CRPR (12.3
and 24.9 ps).

Hold at FF
----------

After each stage's hold repair no family misses hold at either period. The worst families are
classifier to classifier (5.6 ps after the tree at 800), the scan input into the compressor (6.0 ps at
941.2) and playout to the transmit FIFOs (6.9 ps after global route at 800). The repairs placed 1,608 and
2,608 hold buffers at 800 against 1,692 and 2,620 at 941.2. The figures leave out the extra 20 ps that
the repairs add at the SRAM clock pins.

Worst path of each listed family
--------------------------------

The last data stages, arrival and slack of each listed family's worst path at SS, 800 ps after the
tree, from ``build/survey/800.0/timing/cts_setup_paths.rpt`` of run survey-800 (times in ps from the
launch edge, clock insertion included).

::

    reorder -> reorder sram
      Startpoint: u_downlink.u_reorder.req_we[1]$_DFF_P_
      Endpoint: u_downlink.u_reorder.g_macro[1].u_sram.u_macro
        17.2  472.3 v _052027_/Y (INVx11_ASAP7_75t_SL)
       394.7  867.0 v load_slew8981/Y (BUFx6f_ASAP7_75t_SL)
        80.6  947.6 v u_downlink.u_reorder.g_macro[1].u_sram.u_macro/we_in (fakeram7_2048x39)
              947.6   data arrival time
               -0.3   slack (VIOLATED)

    port ul_axis_tready -> framebuf
      Startpoint: ul_axis_tready (input port clocked by core_clk)
      Endpoint: u_ul_framebuf.output_count[1]$_DFF_P_
        41.3  962.3 ^ _072341_/Y (AND2x2_ASAP7_75t_R)
        26.4  988.7 ^ hold11717/Y (BUFx2_ASAP7_75t_R)
         0.0  988.7 ^ u_ul_framebuf.output_count[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
              988.7   data arrival time
               40.9   slack (MET)

    port dl_axis_tvalid -> parser
      Startpoint: dl_axis_tvalid (input port clocked by core_clk)
      Endpoint: u_downlink.u_parser.beat_bytes[15]$_DFFE_PP_
        65.1  926.7 ^ _072621_/Y (AO32x1_ASAP7_75t_R)
        32.0  958.7 ^ hold12543/Y (BUFx2_ASAP7_75t_R)
         0.0  958.7 ^ u_downlink.u_parser.beat_bytes[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
              958.7   data arrival time
               82.3   slack (MET)

    parser -> classifier
      Startpoint: u_downlink.u_parser.beat_bytes[22]$_DFFE_PP_
      Endpoint: u_downlink.u_parser.u_classify.packet_frame[13]$_DFFE_PP_
        54.3  955.1 ^ remap11349/Y (XOR2x2_ASAP7_75t_R)
        26.5  981.6 ^ remap11350/Y (AO22x1_ASAP7_75t_L)
         0.0  981.6 ^ u_downlink.u_parser.u_classify.packet_frame[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
              981.6   data arrival time
               54.6   slack (MET)

    classifier -> classifier
      Startpoint: u_downlink.u_parser.u_classify.now_index[1]$_DFF_P_
      Endpoint: u_downlink.u_parser.u_classify.distance_up[17]$_DFF_P_
        34.7  971.8 ^ _076113_/Y (OR2x2_ASAP7_75t_L)
        25.3  997.1 ^ remap10393/Y (XNOR2x1_ASAP7_75t_L)
         0.0  997.1 ^ u_downlink.u_parser.u_classify.distance_up[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
              997.1   data arrival time
               60.6   slack (MET)

    parser -> parser
      Startpoint: u_downlink.u_parser.queue_mem[0][246]$_DFFE_PP_
      Endpoint: u_downlink.u_parser.dl_axis_tready$_DFF_P_
        11.6  950.7 ^ _083266_/Y (INVx1_ASAP7_75t_L)
        38.6  989.3 ^ _084598_/Y (AO33x2_ASAP7_75t_L)
         0.5  989.9 ^ u_downlink.u_parser.dl_axis_tready$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
              989.9   data arrival time
               63.9   slack (MET)

    compressor -> compressor
      Startpoint: u_ul_compress.select_chunk[2]$_DFFE_PP_
      Endpoint: u_ul_compress.shift_value[58]$_DFFE_PP_
        63.6  977.1 v _060404_/Y (AO33x2_ASAP7_75t_R)
        27.3 1004.3 v _060405_/Y (AO21x1_ASAP7_75t_L)
         0.0 1004.3 v u_ul_compress.shift_value[58]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
             1004.3   data arrival time
               71.9   slack (MET)

    playout -> playout
      Startpoint: u_downlink.u_playout.pair_valid[1]$_DFF_P_
      Endpoint: u_downlink.u_playout.waiting$_DFFE_PP_
        39.8  992.1 ^ _084526_/Y (AO32x1_ASAP7_75t_SL)
         7.2  999.3 v _084527_/Y (INVx1_ASAP7_75t_SL)
         0.0  999.3 v u_downlink.u_playout.waiting$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
              999.3   data arrival time
               75.3   slack (MET)

    parser -> reorder
      Startpoint: u_downlink.u_parser.read_pointer[0]$_DFFE_PP_
      Endpoint: u_downlink.u_reorder.req_addr[69]$_DFFE_PP_
       108.4  951.5 v _078261_/Y (AO33x2_ASAP7_75t_L)
        31.4  982.9 v _078262_/Y (AO21x1_ASAP7_75t_L)
         0.0  982.9 v u_downlink.u_reorder.req_addr[69]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
              982.9   data arrival time
               82.4   slack (MET)

    framebuf -> framebuf
      Startpoint: u_ul_framebuf.done_head[0]$_DFFE_PP_
      Endpoint: u_ul_framebuf.reader_last_word[5]$_DFFE_PP_
        23.4  943.8 ^ remap10446/Y (XNOR2x1_ASAP7_75t_L)
        27.2  971.0 ^ remap10447/Y (AO22x1_ASAP7_75t_L)
         0.0  971.0 ^ u_ul_framebuf.reader_last_word[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
              971.0   data arrival time
               82.8   slack (MET)

    registers -> parser
      Startpoint: u_regs.prbs_per_symbol[1]$_DFFE_PP_
      Endpoint: u_downlink.u_parser.bad_range$_DFFE_PP_
        42.4  935.3 v _084591_/Y (OA332x1_ASAP7_75t_R)
        37.4  972.8 v _084592_/Y (AO32x1_ASAP7_75t_L)
         0.0  972.8 v u_downlink.u_parser.bad_range$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
              972.8   data arrival time
               83.2   slack (MET)

    reorder -> reorder
      Startpoint: u_downlink.u_reorder.word[0]$_DFFE_PP_
      Endpoint: u_downlink.u_reorder.req_wd[164]$_DFFE_PP_
        55.9  879.1 v rebuffer7088/Y (INVx5_ASAP7_75t_L)
        86.8  965.9 v _078221_/Y (OA33x2_ASAP7_75t_SL)
         0.1  965.9 v u_downlink.u_reorder.req_wd[164]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
              965.9   data arrival time
               89.3   slack (MET)

    playout -> reorder
      Startpoint: u_downlink.u_playout.step[0]$_DFFE_PP_
      Endpoint: u_downlink.u_reorder.req_addr[67]$_DFFE_PP_
        69.5  904.4 ^ _078257_/Y (OAI22x1_ASAP7_75t_R)
        36.9  941.3 ^ _078258_/Y (AO32x1_ASAP7_75t_L)
         0.0  941.3 ^ u_downlink.u_reorder.req_addr[67]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
              941.3   data arrival time
              104.2   slack (MET)

    counters -> counters
      Startpoint: u_counters.count[5][1]$_DFFE_PP_
      Endpoint: u_counters.count[5][31]$_DFFE_PP_
        18.3  935.7 ^ _068472_/Y (NAND2x1_ASAP7_75t_R)
        30.9  966.5 ^ _068473_/Y (OA211x2_ASAP7_75t_L)
         0.0  966.5 ^ u_counters.count[5][31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
              966.5   data arrival time
              115.2   slack (MET)

What was not measured
---------------------

- Detailed routing, extraction and sign-off. All figures are the flow's estimates at the tree and global
  route stages, and we did not hold them to sign-off's timing of core_clk on the released layout.
- Families before the tree stage's repair. That stage saves its database only after repair, and its own
  line reads -39.3 ps at 800 before it.
- The shift mode, the TT corner, and hold at SS or setup at FF.
- The router's joint-input timing stays at its default, as in the stages, and not off as for the
  hand-off views.
- The derate split assumes 5% on each clock stage. Slew differences between early and late are counted
  as spread.
- No equivalence check, simulation or sign-off run of the 800 ps netlist, and one placement seed per
  period.
