Sennar-FHP plan
===============

Sennar-FHP is the O-RAN 7.2x fronthaul U-plane packetizer and reorder engine of a 4T4R radio-unit SoC.
It is one flat ASAP7 block, ``sennar_fhp``, clocked at 1.0625 GHz, with 51,186 standard cells (17,609
of them flops) and ten SRAM macros at ``EPC`` = 2 in release 1.1. The uplink takes IQ from four
receive lanes, compresses each resource block to 9-bit block floating point and sends eCPRI packets to
the Ethernet MAC. The downlink takes eCPRI packets from the MAC, checks and classifies them against
the symbol time, keeps their PRBs in a reorder buffer, and plays each symbol out at its strobe on four
transmit lanes.

What is seen at the ports and registers is in the interface specification. This plan gives the
units, pipelines, clocks, floorplan and the sizes and margins behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``fhp_rx_lane`` (4)
     - rx_fclk<i>
     - DDR capture at the pins, frame alignment, element assembly, data elements only
   * - ``fhp_cdc_fifo`` (8)
     - both sides
     - Gray-pointer FIFO in flops with a reset handshake, storage written through a clock gate per entry. Receive 33 bits x 16, transmit 66 bits x 16
   * - ``fhp_ul_compress``
     - core_clk
     - round robin over the receive FIFOs, one RB at a time, BFP at ``EPC`` elements a cycle
   * - ``fhp_ul_packetizer``
     - core_clk
     - eCPRI and O-RAN headers, SEQ_ID and time fields per stream, byte packing
   * - ``fhp_ul_framebuf``
     - core_clk
     - two 256x64 macros as eight 512-byte slots, store and forward onto ``ul_axis``
   * - ``fhp_symtime``
     - tx_clk and core_clk
     - symbol strobe and time capture, toggle crossing with held data, elapsed-cycle count
   * - ``fhp_dl_parser`` with ``fhp_dl_classify``
     - core_clk
     - header checks, SEQ_ID check, early, on-time and late classes, PRB unpacking
   * - ``fhp_reorder_buf``
     - core_clk
     - eight 2048x39 macros, parity locks, PRB admission, initialisation pass
   * - ``fhp_playout``
     - core_clk
     - six-stage read, decompression and lane steering into the transmit FIFOs
   * - ``fhp_tx_lane`` with ``fhp_tx_ddr_out`` (4)
     - tx_clk
     - nibble serializer, idle and underflow, XOR DDR output stage and forwarded clock
   * - ``fhp_regs`` and ``fhp_counters``
     - core_clk
     - register port, configuration, counter bank

SRAMs, clock gates and synchronisers sit behind wrappers (``fhp_sram_2048x39``,
``fhp_sram_256x64``, ``fhp_clock_gate``, ``fhp_sync2``, ``fhp_reset_sync``, ``fhp_pulse_sync``). The
kit's behavioural SRAM models OR each write into the old word, so the testbench uses models of our
own with the same ports, in which a write replaces the word.

Rates and sizes
---------------

The compressor takes ``EPC`` elements per core cycle. A resource block of 12 elements must take a
whole number of cycles, so the legal values are 2, 3, 4 and 6. The RTL default is 2, and that is what
we synthesize. The compressor then takes one RB every six cycles, or 2.125 G elements/s, almost six
times the uplink need. The downlink does not depend on ``EPC``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Uplink need
     - four 100 MHz streams, 273 PRBs x 12 elements, 28,000 symbols/s
     - 367 M elements/s
   * - Receive lane rate
     - one element every 4 clocks of 491.52 MHz
     - 122.88 M elements/s a lane
   * - Downlink burst
     - 25GbE at 3.125 GB/s, 28 bytes for 12 elements
     - 1,340 M elements/s
   * - Reorder write rate
     - 12 elements in 7 writes at 1.0625 GHz
     - 1,821 M elements/s
   * - Reorder words a macro
     - 273 PRBs x 6 pair words + 273 tag words
     - 1,911 of 2,048
   * - Frame slot
     - 18 header bytes + 17 PRBs x 28 bytes
     - 494 of 512 bytes
   * - Playout of one symbol
     - 1,638 element pairs at one pair every 8 tx_clk cycles
     - 26.7 us of a 35.7 us symbol
   * - Playout read rate
     - 6 pairs a stream in 8 core cycles
     - about 11 times the lane rate

The downlink is limited by the reorder writes, one word a cycle per macro, so the parser lowers
``dl_axis_tready`` only when its write queue is full. The uplink is limited by the lanes, and the
frame buffer is the only place where it can drop a packet.

Symbol lengths at 30 kHz with the normal cyclic prefix are 17,792 tx_clk cycles for symbol 0 of a
slot and 17,536 for the others. In core cycles that is 38,460 and 37,907, the reset values of
``SYMBOL_LEN0`` and ``SYMBOL_LEN``. The classification uses both, because a single length would
misjudge packets in the first symbol of every slot by 553 cycles.

Size
----

The first estimate put the block at about 50,000 cells. Release 1.0 (commit f75237c) came out at
72,541 cells with the ten macros (run signoff-02). Release 1.1 keeps the function, ports, clocks and
modes and takes the area back from the crossing FIFOs. The receive FIFOs are cut to the depth derived
below, and the storage of all eight FIFOs is written through a clock gate per entry instead of a hold
multiplexer on every bit. ``make synth`` at commit a7144b8 gives 51,196 cells with the macros, or
51,186 standard cells with 8,586.2 um2 of cell area. That is 2.4% over the estimate. ``EPC`` changes
the size by about 2% (runs record the first synthesis at every legal value), so it is no lever on it.

The tables below are made by ``scripts/cell_breakdown.py``. The 1.1 columns come from the netlist of
``make synth`` at commit a7144b8 (sha256 8c0330976d4a). The released netlist of commit 8e2f10d, whose
FIFO storage is declared packed, gives the same figures with other flop names (sha256 91d30a2df789).
The 1.0 columns come from the netlist at commit
55260aa (sha256 a76f39885469). That is 1.0 before the frame buffer change of c6e387f, since the
release's own netlist was not broken down. Flops, macros and clock gates keep their RTL instance names
in the flat netlist and are counted by them. The other cells have no names, and each goes to the unit
that drives most of its inputs, taken in signal order, with a tie going to the unit that the cell
drives. The cells in the last row (96, and 103 in 1.0) could not be given to one unit this way.
Inverters are the inverters on the QN output of a flop, and gates are clock gates. The ten macros
(eight in the reorder buffer, two in the frame buffer) are left out.

=======================  =========  =========  =========  =========  =============  =============  =========  =========  ==========  ==========
Unit                     Cells 1.0  Cells 1.1  Flops 1.0  Flops 1.1  Inverters 1.0  Inverters 1.1  Gates 1.0  Gates 1.1  Other 1.0   Other 1.1
=======================  =========  =========  =========  =========  =============  =============  =========  =========  ==========  ==========
Receive lanes (4)            1,430      1,418        448        448            344            350          0          0         638         620
Receive FIFOs (4)           16,199      4,293      4,552      2,404          4,412            213          0         64       7,235       1,612
Compressor                   8,807      8,718      2,351      2,351          2,234          2,220          1          1       4,221       4,146
Packetizer                   3,240      3,180        926        926            571            544          1          1       1,742       1,709
Frame buffer                 6,790      5,904      1,891      1,891          1,779            895          0          0       3,120       3,118
Symbol time                    530        511        125        125            118            113          0          0         287         273
Classifier                     758        726        279        279             95             97          0          0         384         350
Parser                       5,537      5,504      1,550      1,550            729            888          1          1       3,257       3,065
Reorder buffer               1,967      1,923        500        500            424            423          0          0       1,043       1,000
Playout                      3,476      3,478        796        796            733            705          1          1       1,946       1,976
Transmit FIFOs (4)          15,464      7,218      4,516      4,516          3,995            214          0         64       6,953       2,424
Transmit lanes (4)           1,100      1,253        404        404             79             80          0          0         617         769
Underflow crossings (4)        349        350        132        132             92             92          0          0         125         126
Registers                    1,244      1,242        253        253            221            222          0          0         770         767
Counters                     5,405      5,320      1,022      1,022            982            888          1          1       3,400       3,409
Reset synchronisers (6)         53         52         12         12              8              8          0          0          33          32
Logic of no single unit        103         96          0          0              0              0          0          0         103          96
Total                       72,452     51,186     19,757     17,609         16,816          7,952          5        133      35,874      25,492
=======================  =========  =========  =========  =========  =============  =============  =========  =========  ==========  ==========

The eight crossing FIFOs now hold 22.5% of the cells and 39.3% of the flops, against 43.7% and 45.9%
in 1.0:

============================  ===========  ===========  ============  ============
Crossing FIFOs                Receive 1.0  Receive 1.1  Transmit 1.0  Transmit 1.1
============================  ===========  ===========  ============  ============
Entries                                32           16            16            16
Storage flops                       4,224        2,112         4,224         4,224
Pointer flops                         120          100           100           100
Pointer synchroniser flops             96           80            80            80
Handshake synchroniser flops           80           80            80            80
Handshake state flops                  32           32            32            32
Inverters behind flops              4,412          213         3,995           214
Clock gates                             0           64             0            64
Other logic                         7,235        1,612         6,953         2,424
Cells                              16,199        4,293        15,464         7,218
Cells a storage bit                  3.83         2.03          3.66          1.71
============================  ===========  ===========  ============  ============

Against 1.0 the receive FIFOs lost 11,906 cells and the transmit FIFOs 8,246, which is 20,152 of the
21,266 cells between the two columns. The receive side lost 2,148 flops with the depth (section
Crossing FIFO depths). On both sides the gated storage drops the hold multiplexer of every bit and the
inverter on its feedback, and adds 16 clock gates a FIFO. Cells a storage bit counts every cell of the
FIFO, its read multiplexer, pointers and handshake included.

The other units lost 1,114 cells net, 886 of them in the frame buffer (884 inverters behind flops).
The frame buffer's 1.0 column predates c6e387f and release 1.0 was not synthesized again for this
table, so that difference is not broken down.

The estimate was a single figure with no breakdown behind it. Without the 7,952 inverters behind
flops the block would have 43,234 cells, under it. Storage in flops (the parser's write queue, the
counter bank, the frame buffer's write and output FIFOs) is the other large item it did not foresee.

Inverters behind flops
~~~~~~~~~~~~~~~~~~~~~~

In 1.0 half of the 16,816 inverters behind flops (8,407) sat in the crossing FIFOs, chiefly on the
feedback of each storage bit into its hold multiplexer. The gated storage has no such multiplexer, and
the FIFO rows fell to 213 and 214, all of them behind pointer, synchroniser and handshake flops. The
7,952 that remain stay for three reasons:

* The kit's scan-capable flops have a QN output only, so a register kept in its RTL polarity needs
  an inverter wherever its true value is used.
* The kit has no flop with an enable. Every enable register holds its value through a multiplexer
  fed from its own inverted output. 6,722 of the inverters feed a cell that drives their own flop's
  D pin, 6,050 of them an AO32.
* Registers keep their RTL polarity so that the equivalence check and the sign-off RTL check can
  pair them.

=======================  =========  ======================================================================
Unit                     Inverters  Registers behind most of them
=======================  =========  ======================================================================
Compressor                   2,220  the 12-element gather register (1,534), mantissas and fetch stage
Frame buffer                   895  write FIFOs (270), output FIFO (256), macro write data (128)
Parser                         888  write queue (494), PRB bytes (220)
Counters                       888  the counter bank (844)
Playout                        705  output samples (256), the transmit FIFO write data, and read word (144)
Packetizer                     544  headers of pending packets (192), packet time (84)
Reorder buffer                 423  macro write data (312) and address (88) of the request registers
Receive lanes (4)              350  element data, which is the receive FIFO write data (132)
Other units                  1,039  FIFO pointers and synchronisers, register block, symbol time, classifier
=======================  =========  ======================================================================

The loads of these inverters include 6,900 flop D pins. 6,336 of them are the storage entries of the
crossing FIFOs, because each bit of a FIFO's write data leaves its writer through one inverter and
fans out to all 16 entries (132 inverters in the receive lanes, 258 in the playout for the samples
and two flags). The other D pins are flop-to-flop pipelines. 5,924 of the flops behind an inverter
also drive other logic from QN directly. These counts are taken from the load lists of the same 1.1
netlist.

Synthesis keeps every register of the RTL. Letting it change a register's polarity (commit a7144b8)
gave a netlist equal cell for cell to the one with the polarity rule, because with every register
kept it stores no complement. A trial that let synthesis restructure the registers freely also stored
none, gave more inverters (8,891) and would break the register pairing of the sign-off checks, so it
was not taken. The receive capture flops and the transmit output stage keep their 1.0 cells, since
synthesis leaves them untouched.

Crossing FIFO depths
--------------------

Every crossing FIFO passes a Gray-coded pointer through a two-flop synchroniser each way. The reader
sees a new entry once the write pointer has passed its synchroniser. The writer sees a freed entry
once the read pointer has passed the other synchroniser and the registered conversion to binary. A
FIFO must hold what its writer delivers while the reader stalls, plus this round trip, and the
pointer scheme needs a power of two.

.. list-table::
   :header-rows: 1

   * - Figure
     - Receive FIFO
     - Transmit FIFO
   * - Word
     - 33 bits, one element and its first flag
     - 66 bits, an element pair with its first and last flags
   * - Writer
     - receive lane, one word every 4 rx_fclk cycles (8.14 ns) in a symbol, never waits
     - playout, six words in six consecutive core cycles of each eight-cycle PRB, when credit allows
   * - Reader
     - compressor, up to one word a core cycle, with stalls
     - transmit lane, one word every 8 tx_clk cycles (16.28 ns) in a symbol
   * - New entry seen by the reader
     - after 2 core edges, 3 if the first stage resolves late
     - after 2 tx_clk edges, 3 if late
   * - Freed entry seen by the writer
     - after 3 rx_fclk edges, 4 if late (at most one element time)
     - after 3 core edges, 4 if late
   * - Derived depth
     - 12
     - 7
   * - Next power of two
     - 16
     - 8
   * - Depth in 1.0
     - 32
     - 16
   * - Depth in 1.1
     - 16
     - 16

Receive. A lane writes one element every four rx_fclk cycles, 8.65 core cycles, through the 3,276
data slots of a symbol, and it cannot wait. An element that finds the FIFO full is lost, so the FIFO
must never fill while the link is up. The compressor reads a stream 8.65 times faster than the lane
writes it, so a FIFO fills only while its stream's reads stop. They stop from the cycle in which the
stream's RB is complete until the select stage has taken the RB's last chunk. At ``EPC`` = 2 that
time is set by:

* Packetizer. It loads a RB and writes three or four data words, and the pad word and the two header
  words as well when the RB closes a packet. That is at most seven words and 8 cycles while the frame
  buffer takes a word every cycle. The compressor holds while the packetizer is busy and a finished
  RB waits in its output register.
* Frame buffer. Packet words wait in a four-word write FIFO per stream while their macro is read for
  ``ul_axis``. Since commit c6e387f a stream whose write FIFO is full takes the macro from the reader
  for a cycle. A word therefore waits at most two cycles, one in which a write FIFO of its macro gives
  a word to the macro, and one more when the other stream of the macro is served first. That stream
  has at most four words left and gets no new ones while the packetizer writes this one. A RB then
  takes at most 8 + 7 + 4 = 19 cycles, however long the reader stays on the macro.
* Round robin. When a RB completes, up to five RBs can be ahead of it: one in the packetizer, one in
  its output register, one in the select stage and two of other streams that the round robin grants
  first. The packetizer must finish four of them and load the fifth before the select stage can
  finish the stream's own RB, 4 cycles later, and reads start again one cycle after that.

The reads of a stream therefore stop for at most 4 x 19 + 5 = 81 core cycles. With 4 cycles of
crossing latency on the read side that is 85 cycles (80.0 ns), in which 10 elements arrive. The
writer sees a freed entry up to one element time late, which costs one more entry. After a reset the
write side can come up a few rx_fclk cycles before the read side, which holds at most one more. That
gives 12 entries, 16 as a power of two, against the 32 of release 1.0. A larger ``EPC`` only
shortens the select stage, so the bound holds for every legal value.

Stops do not add up. The 10 elements of a stop are fewer than the 12 of a RB, and the stream reads
them at one a cycle, so its FIFO runs empty before its next RB completes and every stop starts from
an empty FIFO.

Before commit c6e387f, reads for ``ul_axis`` won the macro outright, and a packet word could wait
while three packets were read in a row (188 cycles). After a ``ul_axis_tready`` stall long enough to
fill the slots of both macros, the frame buffer reads the stored packets back to back over both
macros, and the packetizer met one such wait after another with only one or two RBs a stream in
between. A stall of 2.492 us overran receive FIFO 2 this way. The change bounds the wait of every
word and so breaks the chain, and the same case now keeps every receive FIFO at one entry. Note that
the case now drops three packets at the frame buffer (counted in ``UL_DROP``), where the old frame
buffer held them back into the receive FIFOs.

``make stress`` runs the stress testbench in ``tests/stress`` on 17 cases: the stall of 2.492 us,
stalls from 1 to 10 us, other lane phases and clock offsets, lanes in step, and packets of 1, 2 and
17 PRBs with a random MAC ready. A case fails when an element is lost or a FIFO holds more than the 12
derived entries. The largest figures over the cases, from ``make stress`` at commit b981b78 on the
RTL of c6e387f, and with the frame buffer of 03a0108 in its place:

===============================================  =====  =======  =================================
Figure                                           Bound  c6e387f  Frame buffer of 03a0108
===============================================  =====  =======  =================================
Receive FIFO entries, as the lane sees them         12        4  32, an element lost (stall_2492)
Longest read stop of a stream, core cycles          81       35  283
Longest RB in the packetizer, core cycles           19       13  126
Longest wait of a packet word, core cycles           2        2  116
===============================================  =====  =======  =================================

With the old frame buffer 7 of the 17 cases fail, stall_2492 by the lost element and six more above
12 entries. The cases were picked from random sweeps of the same testbench, which are not kept in the
repository. The last of them ran 1,500 cases on each frame buffer, and a search of 1,000 cases from
the failing one for the fullest FIFO on the RTL of c6e387f. None of them went above the figures in
the table on that RTL. On the old frame buffer the random cases reached 31 entries without a loss,
and the overrun was found only by the search that gave stall_2492.

Release 1.1 has 16 receive entries. Against 1.0 that takes 528 storage flops a FIFO and one bit of
each pointer with its synchronisers (9 flops), 2,148 flops over the four FIFOs, which the netlist of
a7144b8 shows exactly (section Size).

Transmit. The lane takes one pair every 8 tx_clk cycles inside a symbol. The playout writes pairs at
13 times that rate, but starts a PRB only when every linked lane has room for six pairs plus those
still in its pipeline. The FIFO therefore runs near full, and its depth must keep the lane supplied
while the playout waits for credit. The playout waits with nothing in flight until six entries are
free, so it restarts with depth - 6 entries left. From the lane's pop that frees the sixth entry to
the first pair of the next PRB at the lane:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Time, worst
   * - Read pointer to the playout: two synchroniser stages and the registered conversion
     - 3 core edges, 4 if late
     - 3.8 ns
   * - Restart: the wait register clears, the tag read, then the pair request and five pipeline stages to the FIFO write
     - 8 core cycles
     - 7.5 ns
   * - Write pointer to the lane, which takes the pair at its next slot edge
     - 3 tx_clk edges, 4 if late
     - 8.1 ns
   * - Round trip
     -
     - 19.4 ns

The round trip is longer than one slot (16.28 ns), so at least one entry must be left when the
playout restarts. The lane then has two slots (32.6 ns) before it needs the new pair. The depth must
therefore be at least 7, and 8 as a power of two, which leaves one entry (one slot) to spare. At
the start of a pass the FIFO is empty and the lane idle until the first pair arrives, and a lane
whose link is down takes no part in the credit, so neither needs more depth. The derivation does not
depend on ``EPC``.

The derivation gives 8 entries on a steady core_clk, and release 1.0 had 16. For 1.1 the transmit
depth was to be cut only if the twelve locked testbench runs pass unchanged at 8. They do not. Run
``test=tx_underflow`` slows core_clk during one symbol, and at 8 entries the playout pass of that
symbol ends about 1 us later than at 16 (14,527 ns against 13,480 ns, from a probe on the pass start
and done). That is after the next strobe, at about 14,090 ns. The packets of the symbol after next,
sent 150 ns after that strobe, then find their parity still locked, so they are counted early (7
packets) and never played, and lanes 1 to 3 play 4 of 5 symbols. At 16 entries all twelve runs pass.
The transmit FIFOs therefore stay 66 bits x 16, and the playout's free count stays 5 bits.
``make tx-depth-trial`` runs the twelve runs at both depths.

Gated storage
~~~~~~~~~~~~~

Every crossing FIFO writes its storage through one clock gate per entry (``fhp_clock_gate``, the kit's
ICG) on its write clock. The receive FIFOs are always gated, and ``TX_FIFO_GATED`` = 1 gates the
transmit FIFOs too. The storage has no reset and no hold multiplexer. An entry is read only after the
write pointer has passed it, so its value before the first write is never seen. Clock gates in the 1.1
netlist (``make synth`` at a7144b8):

================  ===========  ===========================================================
Clock             Clock gates  Gated logic
================  ===========  ===========================================================
rx_fclk0 .. 3     16 each, 64  receive FIFO storage
core_clk          64           transmit FIFO storage, 16 a FIFO
core_clk          5            counter bank, parser, playout, compressor, packetizer (1.0)
Total             133
================  ===========  ===========================================================

A gate's enable is the push decoded from the registered write pointer, with the writer's write enable
and the full flag. All of them come from registers of the write clock through a few gates, because the
enable is timed to the gate's clock pin, which the edge reaches before the flops that launch it. The
test enable is ``scan_en``, as on the other gates, so shift clocks every entry.

We chose to gate the transmit storage from a trial clock tree of the 1.1 netlist, built by the flow's
clock-tree stage and estimated with the kit's extraction rules at SS. It gave a core_clk insertion of
277.6 ps gated, against 287.4 ps with the transmit storage held by multiplexers, so gating does not
lengthen the tree. Both are estimates at the clock-tree stage. The extracted figures of the routed 1.1
layout belong to its run record.

Pipelines
---------

Uplink. A receive FIFO entry is read into a per-stream stage, the compressor takes 12 elements of one
stream, finds the exponent from the OR of the magnitudes, and forms mantissas ``EPC`` elements a
cycle with rounding and saturation in separate register stages. The packetizer packs each PRB into
28 bytes and shifts them into 64-bit words at the stream's byte offset. Headers are kept in
registers until a packet closes, so a short packet needs no rewrite.

Downlink. The parser aligns the 18-byte header, then cuts PRBs at byte 18 + 28 k across beat
boundaries. The symbol number S and the distance d take two register stages, because S is a sum of
constant products of the time fields. Each PRB becomes seven write records in the write queue.

Playout. For every PRB the playout reads the tag word, the six pair words, and writes the invalid
tag, in eight macro cycles, for all four streams at once. The pair pipeline is:

#. request register (address and chip enable),
#. SRAM read, with the 2:1 parity select and the 4:1 lane steering after the macro output,
#. read register,
#. exponent shift by bits 1:0,
#. exponent shift by bit 2, zeroing of invalid PRBs,
#. transmit FIFO write.

The latency is 6 core cycles, against the limit of 7. The SRAM read cycle carries the 218 ps access
(240 ps with the 10% derate) and two levels of multiplexing, and nothing else.

Reorder protocol
----------------

The parity locks, the per-PRB lock check, the tag commit and invalidate, and a strobe that arrives
during a packet form a small ordering protocol. We model-checked it before the RTL was written (the
models are run by ``make model``). The rules that came out of it are in the interface
specification, section Reorder buffer and playout, and the model's scope is in section Reorder
protocol models below.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - core_clk
     - port, east edge
     - 941.2 ps
     - everything not listed below
   * - tx_clk
     - port, west edge
     - 2034.6 ps
     - transmit lanes after their FIFOs, symbol-time capture
   * - rx_fclk0 .. rx_fclk3
     - ports, west edge
     - 2034.6 ps
     - one receive lane each, up to its FIFO write side
   * - tx_fclk0 .. tx_fclk3
     - generated on the output ports
     - 2034.6 ps
     - forwarded clock of each transmit lane

The primary clocks are asynchronous to each other. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` of at most the faster clock's period, with
``set_false_path -hold``. We use no clock groups, because they would remove that bound. Setup
uncertainty is 30 ps on core_clk and 60 ps on the 491.52 MHz clocks, hold uncertainty 8 ps. Derates
are 5% early and late on cells and nets and 10% on the SRAMs, whose views are typical only.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - Receive lanes
     - center-aligned DDR, data stable 260 ps either side of each rx_fclk<i> edge at the pins, both edges
   * - Transmit lanes
     - edge-aligned DDR, every pin switches within 100 ps of its tx_fclk<i> pin, both edges
   * - MAC streams
     - input delay 380 ps, output delay 420 ps on core_clk
   * - Symbol time
     - input delay 900 ps on tx_clk
   * - Register port, resets
     - asynchronous, bounded by ``set_max_delay``

Transmit skew. With an output mux selected by tx_clk, the clock would be data and the shared tree
would earn no common-path credit. At 10% OCV over 350 ps of tree and 80 ps of output stage that is
43 ps, over the 40 ps left on the late side after the 60 ps uncertainty. The output stage therefore
launches every data pin from a rising and a falling flop combined by an XOR, and launches the
forwarded clock from the same structure with constant data, on a short tx_clk sub-tree. Each pin is
then ANDed with the transmit reset synchroniser's output, so that it is low from the moment
``tx_rst_n`` falls. Data and clock share the tree up to the last buffer, and their difference is one
flop, one XOR and one AND each, matched by placement. The sub-tree plus output stage must stay within 300 ps at SS, which
keeps the uncredited part at 5% of 300 ps a side.

Receive window. The lane's capture flops sit next to their pins. With 260 ps of stable data each
side and 60 ps of uncertainty, the data path and the lane's clock path may differ by up to about
200 ps less the flop's setup or hold time, on both edges.

Resets, clock gates and test
----------------------------

Each domain has its own reset port, asserted asynchronously and released through a two-flop
synchroniser. Only the six synchronisers have an asynchronous reset, because ASAP7's scan flops have
none. Every crossing carries the reset state of each side to the other through a two-flop
synchroniser, and a crossing FIFO clears both sides and completes a handshake before data flows
again. What a reset of each domain alone does is given in the interface specification, section
Resets.

Clock gates (ICG cells behind ``fhp_clock_gate``) cover the compressor, packetizer, parser, playout
and counter bank, and every entry of the crossing FIFO storage (section Crossing FIFO depths). The
domain's reset is ORed into the enables of the five unit gates, so gated flops with a synchronous
reset see clock edges during reset. The storage gates need no reset term, because the storage has no
reset. From release 1.3 the parser's gate also opens while ``DL_ENABLE`` is clear and any stream holds a
sequence expectation, so that the clear of ``seq_seen`` is clocked without a beat. It closes after the
first clearing edge, because a gate open whenever ``DL_ENABLE`` is clear would clock the parser's 1,466
registers in every cycle of uplink-only operation. Every other parser register is written only under a
``beat_valid`` term, so these edges leave it unchanged.

Release 1.3 is made as a metal-only change of the routed release 1.2 database, with the spare groups that
the layout placed for that purpose (integration notes, section Spare cells). The frozen RTL and scripts
stay as they are, the RTL and testbench changes are patches that make applies to a copy, and the change
is drawn with the lowest layers that carry it, M2 to M4, so that every mask from V4 up stays release
1.2's. Its record is ``runs/eco_1_3.rst``.

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds both at 1, bypasses each
reset synchroniser to its port, and runs every clock at 10 ns. The flow replaces every rising-edge
flop by a scan flop after the floorplan and stitches 16 chains by location after global
placement: ten on core_clk, two on tx_clk and one on each rx_fclk. No chain crosses a domain. The
DDR capture and output flops on falling edges have no scan twin in ASAP7 and stay off the chains.

Floorplan
---------

The ten macros take 28,500.3 um2 (eight of 20.33 x 166.6 um and two of 16.72 x 42 um). The
floorplan script derives the outline from the netlist and prints the derivation. It takes the
smallest square core on the 2.16 um grid whose cells, estimated taps and macros fill at most 52% of
it. Release 1.0 had a fixed core of 276.48 um, set at the RTL freeze. For the 1.1 netlist (8,586.2 um2
of cells) the core is 270.0 um a side at (2.16, 2.16), 51.4% full and 52.2% one step smaller, which
is the 270 um of the first estimate.

==============================================  ===============  ===============
Figure (um)                                     1.0              1.1
==============================================  ===============  ===============
Core side                                       276.48           270.0
Starting utilization                            51.9%            51.4%
Die side                                        280.8            274.32
Die area (um2)                                  78,848.6         75,251.5
Reorder row, width x height                     244.214 x 166.6  244.214 x 166.6
East strip beside the row                       32.266           25.786
Strip under the frame buffers                   23.688           17.208
Frame-buffer column west of the row's east end  -0.514           5.966
==============================================  ===============  ===============

The 1.1 figures are printed by the floorplan stage of ``make pnr`` at commit 5339fd5. The 1.0 core,
die and utilization are those of run signoff-02, and its strips are computed with the same placement
rules at the 1.0 core. The outline is 6.48 um smaller a side and the topology is the same, with the
macros in the same places against the core edges and the pins on the same edges. The pin placer
chooses the order within each pin region, so the floorplan holds the order of release 1.0 as a list
(``flow/pin_order.tcl``, written by ``scripts/pin_order.py`` from the 1.0 floorplan) and places each
region's pins as an ordered group. The floorplan check compares the order along every edge with that
list (commit 625a2a4). Every pin coordinate still moves with the outline.

Both strips beside the macros got narrower. Above the row the frame-buffer column holds the two
macros and their 2.16 um gap, 86.16 um in all, and has 17.208 um to spare under them. That strip and
the east strip stay wider than the 14 um below which the floorplan closes a strip beside macros, so
both keep their rows and taps. The lower frame buffer now stands 5.966 um west of the row's east end,
so the strip under it runs over the last reorder macro.

* The eight reorder macros stand in one row flush with the south and west core edges, as four
  mirrored pairs (the west macro of a pair turned R180, the east one MX). The two macros of a stream
  face each other across a 20 um channel that holds their pins, hold buffers, parity select and write
  multiplexers. The flip puts the read-data pins at the top of the channel, next to the playout.
* The lower 40 um of each channel is closed to cells, and the upper part is open at 50% density, so
  the address and write-data registers sit near the pins without crowding pin access.
* The two frame-buffer macros sit at the east edge above the row, pins facing west, 15 um in from the
  core edge so that the MAC port registers fit east of them. Streams 2 and 3 use the upper one.
* The lanes, their FIFOs, the output stages and the playout read register sit at the west edge above
  the row. The compressor and packetizer run across the middle from west to east, the parser sits at
  the east edge, and the register port and symbol-time capture at the north edge.
* Pins are on M4 on the west and east edges and on M5 on the north edge, all above the macro row.
  Each lane's pins stand around its clock pin at a 0.96 um pitch, lane 0 northmost, with tx_clk in the
  middle of the lanes. ``ul_axis`` sits above ``dl_axis`` and core_clk on the east edge. The scan pins
  of the ten core chains are spread along the north edge and those of the lane chains sit at its west
  end.
* Each transmit pin's DDR flops, XOR, reset gate and port buffer are placed in the pin's row and kept from later
  repair, so that data and forwarded clock stay matched.
* Signals use M1 to M7. Every third M7 track (x = 0.016 + 0.192 k um) carries a routing obstruction
  over the whole die, so that the SoC can route its feedthrough between the Ethernet subsystem and the
  timing unit there. A project script checks the layout for any shape on those tracks.
* The power grid has M1 and M2 rails, M5 and M6 straps every 4.32 um with a grid over the macros, M7
  strap pairs on the two free tracks between reserved ones every 2.88 um, and M8 and M9 straps of
  1 um every 21.6 um with the supply pins on M9. M8 and M9 carry no signal.

Losing a third of M7 pushes the 64-bit MAC and SRAM buses onto lower layers over a floor dominated
by macros, which is the main congestion risk. We judge the floorplan at placement and global
route from the congestion map and the layout picture. The placed design of release 1.0 routes
globally with no overflow (runs record pnr-04).

Power and IR
------------

For static IR we count 3 mW per 2048x39 macro and 1.5 mW per 256x64 macro, on top of the cells'
power from the workload run. The limit is 3% of the supply on each rail. Figures that rest on the
SRAMs' abstract views are estimates.

Reorder protocol models
-----------------------

Two Murphi models cover the protocol at the smallest size at which requests collide: one stream,
two parities and two PRBs a symbol. The first works at the level of messages (strobes, packets, PRB
records, the start grant and playout passes) and treats a message that a state does not expect as an
error. The second follows the write engine, the admission check, the start grant and the eight-cycle
PRB loop with its request and read registers cycle by cycle. They check that a PRB which plays as
valid carries the data of an admitted packet for the playing symbol, that admitted data is never
overwritten before it plays, that the downlink and the playout never use one macro at once, and that
every lock is released.

They found that the lock alone is not enough at admission. A packet that pauses on ``dl_axis`` for
longer than a whole playout pass can resume after its own symbol has played and overwrite a later
symbol's data, so each PRB also checks that its symbol is still one or two ahead. They also showed
that the classifier must see a new symbol's lock in the strobe cycle. Both rules are in the RTL and
in the interface specification. The models leave out the other three streams, element data and
exponents, the transmit credit, resets after power-up, register changes under traffic and the lead
test for d = 2. The note beside the models lists what each checks, the eleven faults that
``make model-faults`` plants, and the run times (68 s and 109 s).

Each counterexample became a check in the testbench:

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Check
   * - A packet paused across its own playout resumes and overwrites a later symbol (admission by the lock alone)
     - ``test=lock``, paused-packet phase: the paused packet counts late and N+3 plays intact
   * - A packet for N+3 overwrites N+1 (the first plan's window)
     - ``test=window``: the N+3 packet counts early and N+1 plays intact
   * - The lock released at the last read meets the final invalidate write
     - ``test=lock``, release sweep, and the RTL assertion that the downlink and playout never share a macro in a cycle. A release eight cycles early is caught. A release one or two cycles early cannot be seen at the ports, because the first write of an admitted PRB comes at least five cycles after the classifier samples the lock, so only the model covers it.
   * - Playout starts while an admitted PRB is still being written
     - ``test=lock``, straddle sweep, and the same RTL assertion
   * - The classifier sees a new symbol before its lock
     - ``test=lock``, strobe sweep: 1-PRB packets for N+3 at half-cycle steps around the strobe all count early
