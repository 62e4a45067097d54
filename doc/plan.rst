Sennar-FHP plan
===============

Sennar-FHP is the O-RAN 7.2x fronthaul U-plane packetizer and reorder engine of a 4T4R radio-unit
SoC. It is one flat ASAP7 block, ``sennar_fhp``, clocked at 1.0625 GHz, with about 50,000 cells and
ten SRAM macros. The uplink takes IQ from four receive lanes, compresses each resource block to
9-bit block floating point and sends eCPRI packets to the Ethernet MAC. The downlink takes eCPRI
packets from the MAC, checks and classifies them against the symbol time, keeps their PRBs in a
reorder buffer, and plays each symbol out at its strobe on four transmit lanes.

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
     - Gray-pointer FIFO in flops with a reset handshake. Receive 33 bits x 32, transmit 66 bits x 16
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

We size the datapath in elements per core cycle (``EPC``). A resource block of 12 elements must
take a whole number of cycles, so the legal values are 2, 3, 4 and 6. At the planned 4, each
direction moves one RB every three cycles, or 4.25 G elements/s.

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
forwarded clock from the same structure with constant data, on a short tx_clk sub-tree. Data and
clock then share the tree up to the last buffer, and their difference is one flop and one XOR
each, matched by placement. The sub-tree plus output stage must stay within 300 ps at SS, which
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
and counter bank. The domain's reset is ORed into every gate enable, so gated flops with a
synchronous reset see clock edges during reset.

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds both at 1, bypasses each
reset synchroniser to its port, and runs every clock at 10 ns. The flow replaces every rising-edge
flop by a scan flop after the floorplan and stitches 16 chains by location after global
placement: ten on core_clk, two on tx_clk and one on each rx_fclk. No chain crosses a domain. The
DDR capture and output flops on falling edges have no scan twin in ASAP7 and stay off the chains.

Floorplan
---------

The ten macros take about 28,500 um2 (eight of 20.3 x 166.6 um and two of 16.7 x 42 um). With the
cells and taps, 52% starting utilization gives a near-square core. The floorplan script derives the
side from the netlist's area and prints it. For the netlist of about 76,000 cells that is a core of
276.48 um a side at (2.16, 2.16) in a die of 280.8 um, a little over the 270 um first estimate because
the cell count came out above 50,000.

* The eight reorder macros stand in one row flush with the south and west core edges, as four
  mirrored pairs (the west macro of a pair turned R180, the east one MX). The two macros of a stream
  face each other across a 20 um channel that holds their pins, hold buffers, parity select and write
  multiplexers. The flip puts the read-data pins at the top of the channel, next to the playout. The
  row is 242.8 um wide.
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
* Each transmit pin's DDR flops, XOR and port buffer are placed in the pin's row and kept from later
  repair, so that data and forwarded clock stay matched.
* Signals use M1 to M7. Every third M7 track (x = 0.016 + 0.192 k um) carries a routing obstruction
  over the whole die, so that the SoC can route its feedthrough between the Ethernet subsystem and the
  timing unit there. A project script checks the layout for any shape on those tracks.
* The power grid has M1 and M2 rails, M5 and M6 straps every 4.32 um with a grid over the macros, M7
  strap pairs on the two free tracks between reserved ones every 2.88 um, and M8 and M9 straps of
  1 um every 21.6 um with the supply pins on M9. M8 and M9 carry no signal.

Losing a third of M7 pushes the 64-bit MAC and SRAM buses onto lower layers over a floor dominated
by macros, which is the main congestion risk. We judge the floorplan at placement and global
route from the congestion map and the layout picture. The placed design routes globally with no
overflow (runs record pnr-04).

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
