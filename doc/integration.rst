Sennar-FHP integration notes
============================

Sennar-FHP is one flat ASAP7 block, ``sennar_fhp``, with ten SRAM macros and 50,130 cells after
synthesis in release 1.4 (run signoff-13). It runs core_clk at up to 1.25 GHz, and its outline is given
under Physical. These notes give what the SoC top must provide and what it can rely on. Ports and
registers are in the interface specification, and the floorplan and clocking in the plan. Figures name
the run that made them (``runs/runs.csv``). Release 1.4 is signed off by run signoff-13, ``make signoff``
on commit 218a7c0 with the layout whose final DEF has sha256 0a3ba2a270c8. It passed on 30 groups with
8.6 ps of setup slack and 12.6 ps of hold slack, and every own check of the block passed.

Changes in release 1.4
----------------------

Release 1.4 is a new layout of the RTL of release 1.3 with four changes. The ports and the abstract are
those of release 1.3 (section Physical), but cells, places, clock trees and wires are new, so a top built
for an earlier release must read the new views and balance its clocks to the figures under Clocks.

* ``ul_axis_tvalid``, ``dl_axis_tready`` and ``reg_ack`` are ANDed with the output of the core reset
  synchroniser. They are low from the fall of ``core_rst_n`` until the core is out of reset, whether or not
  core_clk runs.
* Every transmit data, frame and ``tx_fclk<i>`` pin is ANDed with the output of the transmit reset
  synchroniser, so it is low from the fall of ``tx_rst_n``. A pin's output stage is a rising and a falling
  flop, an XOR, the reset gate and the port buffer.
* The elapsed count is 17 bits and saturates at 131,071 core cycles, which is more than two symbols at
  1.25 GHz. A packet for N+2 that arrives after its deadline counts late however long no strobe has come.
* The downlink class is sampled at the header's last beat, as the interface specification states (section
  Classification), so a pause of ``dl_axis`` inside the header cannot change a packet's class.

The timing views carry the new combinational arcs from the two resets (section Views).

Changes in release 1.3
----------------------

Release 1.3 is a metal-only change of release 1.2, and release 1.4 keeps its function. Clearing
``DL_ENABLE`` forgets the expected SEQ_ID of every downlink stream, so the first packet of each stream
after a restart counts no ``DL_SEQERR`` (interface specification, sections Sequence check and Requests that
meet). A chip that stays on release 1.3 reads its views in ``views_eco/`` and these notes as of commit
eec32b0.

Views
-----

The views of release 1.4 are committed in ``views/``, and ``make handoff`` writes them again from the
routed layout in ``build/route`` to ``build/handoff`` after ``make route``. Sign-off compares the committed
views and constraint copies with the built ones, and found every one equal in run signoff-13. Each view
opens with the sha256 of the final DEF that it was written from.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``views/sennar_fhp.lef``
     - abstract: die, 346 pins with their layers and shapes, one obstruction a layer on M1 to M8 with a channel cut at every reserved M7 track, and only the supply pins on M9
   * - ``views/sennar_fhp_func_SS.lib``, ``_TT``, ``_FF``
     - timing models of functional mode, one corner a session
   * - ``views/sennar_fhp_shift_SS.lib``, ``_FF``
     - timing models of scan shift at 100 MHz, with the scan enable timed against every clock
   * - ``views/constraints/sennar_fhp_MODE_CORNER.sdc``
     - the ``func`` and ``shift`` constraints at SS, TT and FF as the chip reads them, each port budget counted from sign-off's reference register
   * - ``build/handoff/sennar_fhp.gds``
     - the filled, routed block, with the SRAMs as the kit's abstracts
   * - ``build/handoff/sennar_fhp.v``
     - the final netlist with scan and the spare cells, fillers left out
   * - ``build/handoff/sennar_fhp_SS.spef``, ``_FF.spef``
     - parasitics extracted as sign-off extracts them, with the platform's via resistance (one model, so both files hold the same extraction)

The timing models give setup and hold for every data input, and the late and early delay of every
output, both edges, against its clock pin. A clock-to-output arc counts only paths from a register. A data
pin's tables are indexed by the slew at the pin that a ``BUFx4_ASAP7_75t_R`` gives on the pin's
capacitance with 0 to 80 fF of chip wire, and by the clock pin's slew from 0 to 320 ps. They count from
the driver's input less the driver delay that the chip computes for that lumped load, so a chip that
drives a pin so reads the block's own figure. Output tables are indexed by the clock's slew and the chip's
load (0.5 to 64 fF). The setup and hold arcs carry the block's 5% derates and no clock uncertainty.
Delays carry no derate, so the chip applies its own derates and uncertainty to them. The clock pins carry
the block's clock tree paths (latency without derates), pulse widths and periods.

The reset gates give the views combinational arcs from ``core_rst_n`` to ``ul_axis_tvalid``,
``dl_axis_tready`` and ``reg_ack``, and from ``tx_rst_n`` to the 24 transmit pins, each written from the
block's own timing. In func, ``core_rst_n`` reaches the three ports through the synchroniser's clear, and in
shift through its test-mode bypass. They are reset paths, and the chip bounds them as the block's
constraints bound every path from a reset port (section Port budgets).

The views define no generated clocks, so the chip creates ``tx_fclk0`` to ``tx_fclk3`` on the block's
output pins from ``tx_clk``, as the block's constraints do. A view has no common clock path, so the chip
reads the transmit pin skew above the block's own figure, whose derates stop at the branch of the
``tx_clk`` tree. The chip lane check (``runs/chip_lane_check.rst``, run chip-lane-06) reads the transmit
skew 9.9 to 17.4 ps above the block's figure through the release 1.4 views, and the receive figures of
lanes 1 and 3 within 2 ps. Lane 0's receive figures read up to 2.4 ps and lane 2's up to 4.4 ps below
the block's. In release 1.2 the cause for lane 0 was the wire from its clock pin to the first buffer of its
tree, which a view gives as a lumped load. The cause for lane 2 in release 1.4 has not been traced.

The views' clock-to-output arcs of the transmit pins and forwarded clocks come from the output flops
alone. The path from the transmit reset synchroniser through each pin gate is false in the block's
constraints, because the synchroniser releases only at an edge where both flops of a pin hold the same
level, and the views leave it out as well.

``make handoff-check`` holds the abstract to the routed DEF (outline, pin shapes, supply pins on M9, no
obstruction on a reserved M7 track) and every arc of each timing model, timed in a chip top, to the
block's own timing of the same corner within 1 ps (``runs/handoff_views.rst``). It also holds the block's
own timing in the router's timer to that of sign-off's timer. Run signoff-13 gives:

==========================================  =====  ======  =====  ===============
Comparison                                  Mode   Corner  Arcs   Worst (ps)
==========================================  =====  ======  =====  ===============
view in a chip top against the block        func   SS      1,564  0.15
view in a chip top against the block        func   TT      1,564  0.16
view in a chip top against the block        func   FF      1,564  0.06
view in a chip top against the block        shift  SS      1,588  0.02
view in a chip top against the block        shift  FF      1,588  0.01
router's timer against sign-off's timer     func   SS      1,564  0.43
router's timer against sign-off's timer     func   FF      1,564  0.28
==========================================  =====  ======  =====  ===============

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - The top provides
   * - ``core_clk``
     - up to 1.25 GHz from the SoC PLL, on the east edge
   * - ``tx_clk``
     - 491.52 MHz from the radio PLL, on the west edge between the lane groups
   * - ``rx_fclk0`` .. ``rx_fclk3``
     - each lane's forwarded clock from the chiplet, routed with its data pins

The clocks are asynchronous to each other, and every crossing inside the block is bounded by
``set_max_delay`` of at most the faster clock's period. The top must not put clock groups between them.

The trees of core_clk and tx_clk are held to 80 ps of skew and 350 ps of insertion at SS and FF, over
every sink (register clock pins of both edges, the ten SRAM clock pins and the lane pin flops), on
sign-off's parasitics (``make clock-check``). TT is not measured by that check. Run signoff-13 gives:

========  ======  =========  ==============
Clock     Corner  Skew (ps)  Insertion (ps)
========  ======  =========  ==============
core_clk  SS      54.5       294.7
core_clk  FF      77.1       231.5
tx_clk    SS      28.7       140.4
tx_clk    FF      20.6       93.5
========  ======  =========  ==============

The insertion that the chip sees at the registers behind the ports is their mean clock arrival, which
run signoff-13 gives per corner (figures ``clock_arrival_*``, the same in both modes):

========  ========  ========  ========
Clock     SS (ps)   TT (ps)   FF (ps)
========  ========  ========  ========
core_clk  252.9     197.6     169.0
tx_clk    124.1     94.9      79.7
rx_fclk0  145.8     107.7     87.7
rx_fclk1  171.4     131.8     111.0
rx_fclk2  166.8     123.3     101.2
rx_fclk3  165.1     128.7     109.5
========  ========  ========  ========

The top balances its own registers on ``core_clk`` and ``tx_clk`` to these figures.

The block's constraints count the MAC, symbol-time and scan budgets from a register near that mean, which
sign-off chooses for each clock, mode and corner. The chip's copies in ``views/constraints``, one
self-contained file a mode and corner (``sennar_fhp_func_SS.sdc`` to ``sennar_fhp_shift_FF.sdc``), name
the registers chosen in run refs-01 on the layout of release 1.4 (``constraints/reference_registers.tsv``),
and ``make reference-check`` finds them equal to the choice of run signoff-13 (36 rows, 0 differ). The
chip reads the file of the corner that it times. In sign-off's timer with the hand-off parasitics, the
copies give all 1,656 port slacks of run signoff-12 within 1 ps (``make handoff-sdc-check``, run
sdc-check-03, ``runs/handoff_constraints.rst``). The router's timer takes an output delay's
reference register as a capturing clock, and on release 1.1.1 it read the MAC and scan outputs up to
38.4 ps worse (run sdc-check-01). In shift, the scan enable holds the test enable of every clock gate
high. The chip's timer must pass the clock through such a gate, as sign-off's libraries let it do,
because with the kit's libraries as installed the registers behind the gates, and with them the MAC
ports, go untimed.

``tx_fclk0`` to ``tx_fclk3`` are forwarded by the block. Each leaves a pair of output flops on ``tx_clk``
through an XOR and the transmit reset gate, like the lane's data pins. The path from the ``tx_clk`` port
through the tree and the output stage must stay within 300 ps at SS, and takes 249.4 to 256.7 ps over the
four lanes in run signoff-13 (``make clock-check``). The chip routes each lane's six wires as a matched
group and creates each forwarded clock as a generated clock of ``tx_clk`` on its pin.

Symbol registers
----------------

``LEAD``, ``SYMBOL_LEN0`` and ``SYMBOL_LEN`` count core cycles, so software writes them for the core_clk
that the chip runs. The reset values are those of 1.0625 GHz.

==========================  ==============  ============
Register                    1.0625 GHz      1.25 GHz
==========================  ==============  ============
``LEAD``                    1911 (reset)    2248
``SYMBOL_LEN0``             38460 (reset)   45247
``SYMBOL_LEN``              37907 (reset)   44596
==========================  ==============  ============

The 1.25 GHz values run in sign-off's bench (``test=fullsize`` at 800 ps, run signoff-13).

Resets
------

``core_rst_n``, ``tx_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` are asynchronous and active low. Each is
taken at once by its domain's two-flop reset synchroniser, whose output the domain's registers see at
their next clock edge, and is released on the second clock edge after the port rises. In test mode the
port reaches the registers and the port gates directly. They may come in any order, a clock may start
after its reset is released, and a domain may be reset alone while the others run. The times below are
for synchronisers that resolve at their first stage, and each one that resolves late adds up to one
cycle of its clock. At the ports:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the ports show
   * - ``core_rst_n``
     - ``dl_axis_tready``, ``ul_axis_tvalid`` and ``reg_ack`` low from the fall of ``core_rst_n`` until the core is out of reset, with or without core_clk. Counters read 0 and registers their reset values afterwards. A register request that is still up when the reset ends is served after it, so a write held across the reset takes effect. Receive lanes keep running but their elements are dropped until the core side is up. Transmit lanes go idle within 12 tx_clk cycles after ``core_rst_n`` falls and stay idle until the core side is up and the initialisation pass has run. A strobe is ignored until the strobe crossing is up again, at most 7 tx_clk plus 10 core_clk cycles after ``core_rst_n`` rises.
   * - ``tx_rst_n``
     - Every ``tx_d<i>``, ``tx_frm<i>`` and ``tx_fclk<i>`` pin low from the fall of ``tx_rst_n`` until the transmit side is out of reset, with or without tx_clk, and the lanes send idle after that. A strobe is ignored until the strobe crossing is up again, at most 11 tx_clk plus 4 core_clk cycles after ``tx_rst_n`` rises. Time is not valid until the first strobe accepted after that, so the uplink discards data until a first element with valid time, and downlink packets classify early.
   * - ``rx_rst_n<i>``
     - Lane i ignores its pins. Its stream's partial RB is discarded, the packet under assembly closes with its whole PRBs, and the stream waits for a first element with valid time.

A crossing FIFO passes no data after a reset of either side until both sides have been cleared and each
has seen the other out of reset (interface specification, section Resets).

Port budgets
------------

The block is timed with ``constraints/sennar_fhp_func.sdc`` in functional mode and
``constraints/sennar_fhp_shift.sdc`` in scan shift. Both count the port budgets from the mean clock
arrival at the block's registers, so they stay valid at the top as long as the top delivers:

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift (every clock at 10 ns)
   * - ``dl_axis_*``, ``ul_axis_tready`` in, ``ul_axis_*``, ``dl_axis_tready`` out
     - 380 ps input delay, 420 ps output delay, on core_clk
     - 0 to 3 ns on core_clk
   * - ``sym_strobe``, ``sym_time``
     - 900 ps input delay on tx_clk
     - 0 to 3 ns on tx_clk
   * - ``rx_d<i>``, ``rx_frm<i>``
     - stable 260 ps either side of each ``rx_fclk<i>`` edge at the pins
     - 0 to 3 ns on rx_fclk<i>
   * - ``tx_d<i>``, ``tx_frm<i>``
     - switch within 100 ps of ``tx_fclk<i>`` at the pins, both edges
     - 0 to 3 ns on tx_clk
   * - ``scan_in``, ``scan_out``
     - 0 to 0.28 ns
     - 0 to 3 ns on the chain's clock
   * - register port, resets
     - asynchronous, bounded by one period of the clock behind them
     - as func

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF in the block's own timing. The
lane hand-off table below gives each lane's margin against these budgets at SS and FF on the sign-off
parasitics.

Lane hand-off table
-------------------

Each lane against its budget at SS and FF, on the parasitics that sign-off run signoff-13 extracted and
judged, each corner in a session of its own (``make lane-table``, whose method and earlier tables are in
``runs/lane_table.rst``). Slack, skew and margin are in ps. The receive columns are the capture flops'
setup and hold slack against the 260 ps window on each ``rx_fclk`` edge, and the transmit columns the
worst pin's skew against its ``tx_fclk`` pin on each edge, against 100 ps.

====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========
Lane  Corner  Rx setup rise  Rx hold rise  Rx setup fall  Rx hold fall  Rx window  Rx margin  Tx skew rise  Tx skew fall  Tx budget  Tx margin
====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========
0     SS      193.8          197.4         209.6          163.3         260.0      163.3      29.5          31.4          100.0      68.6
0     FF      211.4          205.5         221.2          194.6         260.0      194.6      16.7          17.9          100.0      82.1
1     SS      211.6          174.9         229.6          137.6         260.0      137.6      29.4          30.8          100.0      69.2
1     FF      231.2          181.4         246.4          164.2         260.0      164.2      16.5          17.6          100.0      82.4
2     SS      198.2          194.9         215.8          159.0         260.0      159.0      29.7          29.5          100.0      70.3
2     FF      213.8          204.2         224.1          192.9         260.0      192.9      16.7          16.6          100.0      83.3
3     SS      185.1          206.2         204.2          167.8         260.0      167.8      29.3          30.6          100.0      69.4
3     FF      217.7          196.9         232.2          180.5         260.0      180.5      16.5          17.4          100.0      82.6
====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========

Hold margin for flat timing
---------------------------

The chip times this block flat, where hold inside a block reads a few picoseconds worse than alone. The
block's routing ends with a repair of hold to 10 ps over its constraints in both modes, on extracted
wires. The margin that flat timing at the top may use up inside the block is the worst hold slack of
each path class at FF in sign-off run signoff-13 (``scripts/hold_classes.py`` on its timing tables).
Every class is worst at FF, except the lane stages in func, which keep 62.3 ps at SS. The floor for flat
timing is +5 ps.

==========================  =========  ==========  ===============================================
Class                       func (ps)  shift (ps)  Worst path in release 1.4
==========================  =========  ==========  ===============================================
SRAM inputs                 17.6       17.6        reorder request to SRAM 3 ``wd_in[3]``
scan input ports            23.3       23.3        ``scan_in[11]`` to the lane 2 output stage
scan shift                  12.6       12.6        counter 10, bit 3 to bit 5
lane stages                 75.3       23.2        ``rx_d1[1]`` to its capture flop (shift)
MAC and symbol-time ports   16.1       16.1        ``sym_time[6]`` to ``u_symtime.time_in[6]``
register to register        20.5       20.5        receive lane 0 reset synchroniser, first to second stage
==========================  =========  ==========  ===============================================

Test
----

``scan_en`` and ``test_mode`` must be held at 0 in functional mode. In scan shift both are 1, every
clock runs at 10 ns, and ``scan_in[k]`` and ``scan_out[k]`` carry 16 chains: 0 to 9 on core_clk, 10 and
11 on tx_clk, and 12 to 15 on rx_fclk0 to rx_fclk3. The chain lengths and their polarity come from the
layout run (``build/pnr/scan_chains.txt``), because ASAP7's scan flops have an inverting output. The
flush of every chain is simulated on the placed netlist (``make gls``).

Physical
--------

* The outline and every pin shape are those of release 1.1.1 (``make lef-compare`` in run signoff-13), as
  in releases 1.2 and 1.3, so a top built for them takes the abstract unchanged. The die is 274.32 um a
  side, with the core at 2.16 um from each edge (plan, section Floorplan). Release 1.0 was 280.8 um a
  side, and every pin has since kept its edge, layer and place in the order along the edge while its
  coordinates moved, so a top built for 1.0 takes the new abstract.
* Signals use M1 to M7. Every third M7 track, from x = 0.016 um in steps of 0.192 um, is kept free over
  the whole block for the SoC feedthrough between the Ethernet subsystem and the timing unit, with no
  signal, supply, pin or abstract obstruction on it.
* M8 and M9 carry the supply straps. The supply pins are the 13 VDD and 13 VSS straps of 1 um on M9,
  where the top feeds them.
* Pins are on M4 on the west and east edges and on M5 on the north edge.
* At 1.25 GHz the block's static IR drop is 1.24% on VSS and 0.91% on VDD of the 3% allowed to a rail,
  fed over its M9 pins, at 76.56 mW on the workload, 5.64 mW of it in the clock network (run
  signoff-13). The top's grid may take the rest, 1.76% on VSS and 2.09% on VDD. The SRAM power in these
  figures is 3 mW for each 2048x39 macro and 1.5 mW for each 256x64 macro, and the SRAM views are
  abstract, so they are estimates.

Spare cells
-----------

71 spare groups are spread over the standard-cell area for metal-only changes, about 0.5% of the cell
area (run signoff-13). Each group holds a NAND2x1, a NOR2x1, two INVx2, a BUFx2 and an SDFHx1, with every input, the
flop's clock included, on the group's own TIELOx1. They are named ``spare_g<N>_nand2``, ``_nor2``,
``_inv0``, ``_inv1``, ``_buf``, ``_flop`` and ``_tie``, and the tie net ``spare_g<N>_low``, so a change
finds them with ``get_cells spare_g*``. The gates are marked dont_touch and the flop is not, because a
dont_touch flop stops the clock tree builder. Every group is unused in release 1.4, and sign-off's
structure and equivalence checks accepted them with no allowance listed in that run.

SRAM views
----------

The kit's SRAM macros have typical timing views only and no layout. Every path through them is an
estimate at SS and FF, and the GDS holds their abstracts.
