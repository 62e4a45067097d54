Sennar-FHP integration notes
============================

Sennar-FHP is one flat ASAP7 block, ``sennar_fhp``, with ten SRAM macros and about 72,000 cells in
release 1.0 (51,000 in release 1.1), and its outline is given under Physical. These notes give what the
SoC top must provide and what it can rely on. Ports and registers are in the interface specification,
and the floorplan and clocking in the plan. Figures name the run that made them (``runs/runs.csv``).

Views
-----

The views of each release are committed in ``views/``, and ``make handoff`` writes them again from the
routed layout in ``build/route`` to ``build/handoff`` (about five minutes on four threads after ``make
route``). Sign-off compares the committed views with the built ones. Each view opens with the sha256 of
the final DEF that it was written from.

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
output, both edges, against its clock pin. A data pin's tables are indexed by the slew at the pin that
a ``BUFx4_ASAP7_75t_R`` gives on the pin's capacitance with 0 to 80 fF of chip wire, and by the clock
pin's slew from 0 to 320 ps. They count from the driver's input less the driver delay that the chip
computes for that lumped load, so a chip that drives a pin so reads the block's own figure. Output tables
are indexed by the clock's slew and the chip's load (0.5 to 64 fF). The setup and hold arcs carry the
block's 5% derates and no clock uncertainty. Delays carry no derate, so the chip applies its own derates
and uncertainty to them. The clock pins carry the block's clock tree paths (latency without derates),
pulse widths and periods.

The views define no generated clocks, so the chip creates ``tx_fclk0`` to ``tx_fclk3`` on the block's
output pins from ``tx_clk``, as the block's constraints do. A view has no common clock path, so the chip
reads the transmit pin skew 8.0 to 14.4 ps above the block's own figure, whose derates stop at the branch of
the ``tx_clk`` tree (``runs/chip_lane_check.rst``). The receive figures agree within 1 ps.

``make handoff-check`` holds the abstract to the routed DEF (outline, pin shapes, supply pins on M9, no
obstruction on a reserved M7 track) and every arc of each timing model, timed in a chip top, to the
block's own timing of the same corner within 1 ps (``runs/handoff_views.rst``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - The top provides
   * - ``core_clk``
     - 1.0625 GHz from the SoC PLL, on the east edge
   * - ``tx_clk``
     - 491.52 MHz from the radio PLL, on the west edge between the lane groups
   * - ``rx_fclk0`` .. ``rx_fclk3``
     - each lane's forwarded clock from the chiplet, routed with its data pins

The clocks are asynchronous to each other, and every crossing inside the block is bounded by
``set_max_delay`` of at most the faster clock's period. The top must not put clock groups between them.
The block's trees meet 80 ps of skew and 350 ps of insertion on core_clk and tx_clk at every corner.
The insertion that the chip sees at the registers behind the ports is their mean clock arrival, which
sign-off run signoff-05 gives per corner (figures ``clock_arrival_*``):

========  ========  ========  ========
Clock     SS (ps)   TT (ps)   FF (ps)
========  ========  ========  ========
core_clk  300.0     233.4     198.5
tx_clk    120.5     91.0      76.3
rx_fclk0  163.2     126.2     107.1
rx_fclk1  164.6     125.1     104.5
rx_fclk2  183.9     142.9     121.4
rx_fclk3  174.6     135.2     115.2
========  ========  ========  ========

The block's constraints count the MAC, symbol-time and scan budgets from a register near that mean, which
sign-off's helper chooses for each clock, mode and corner. The chip's copies in ``views/constraints``, one
self-contained file a mode and corner (``sennar_fhp_func_SS.sdc`` to ``sennar_fhp_shift_FF.sdc``), name
the register that the helper chose in run signoff-05 (``constraints/reference_registers.tsv``), so the
chip reads the file of the corner that it times. Read in sign-off's timer with the hand-off parasitics,
the copies give sign-off's port slacks (``runs/handoff_constraints.rst``). The router's timer takes an
output delay's reference register as a capturing clock and reads the MAC and scan outputs up to 38.4 ps
worse (tools notes). In shift, the scan enable holds the test enable of every clock gate high. The chip's
timer must pass the clock through such a gate, as sign-off's libraries let it do, because with the
kit's libraries as installed the registers behind the gates, and with them the MAC ports, go untimed.

The top balances its own registers on ``core_clk`` and ``tx_clk`` to these figures. ``tx_fclk0`` to
``tx_fclk3`` are forwarded by the block. Each leaves a pair of output flops on ``tx_clk`` through an XOR,
like the lane's data pins, and the path from the ``tx_clk`` port through the tree and the output stage
is at most 300 ps at SS (220.0 ps on the worst lane, ``runs/lane_table.rst``). The chip routes each lane's six wires as a matched group
and creates each forwarded clock as a generated clock of ``tx_clk`` on its pin.

Resets
------

``core_rst_n``, ``tx_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` are asynchronous and active low. Each is
taken at once by its domain's two-flop reset synchroniser, whose output the domain's registers see at
their next clock edge, and is released on the second clock edge after the port rises. In test mode the
port reaches the registers directly. They may come in any order, a clock may
start after its reset is released, and a domain may be reset alone while the others run. At the ports:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the ports show
   * - ``core_rst_n``
     - ``dl_axis_tready``, ``ul_axis_tvalid`` and ``reg_ack`` low. Counters read 0 and registers their reset values afterwards. Receive lanes keep running but their elements are dropped, and transmit lanes send idle, until the core side is up and the initialisation pass has run.
   * - ``tx_rst_n``
     - Transmit lanes send idle. Time is not valid until the first strobe after release, so the uplink discards data until a first element with valid time, and downlink packets classify early.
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
lane hand-off table (``runs/lane_table.rst``) gives each lane's margin against these budgets at SS and
FF on the sign-off parasitics.

Lane hand-off table
-------------------

Each lane against its budget at SS and FF, on the parasitics that sign-off run signoff-05 extracted and
judged, each corner in a session of its own (``make lane-table``, ``runs/lane_table.rst``). Slack, skew and
margin are in ps. The receive columns are the capture flops' setup and hold slack against the 260 ps
window on each ``rx_fclk`` edge, and the transmit columns the worst pin's skew against its ``tx_fclk`` pin
on each edge, against 100 ps.

====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========
Lane  Corner  Rx setup rise  Rx hold rise  Rx setup fall  Rx hold fall  Rx window  Rx margin  Tx skew rise  Tx skew fall  Tx budget  Tx margin
====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========
0     SS      212.8          180.9         193.0          171.1         260.0      171.1      26.3          28.4          100.0      71.6
0     FF      233.4          182.3         230.5          180.1         260.0      180.1      14.1          15.3          100.0      84.7
1     SS      222.5          165.5         216.0          154.2         260.0      154.2      26.4          28.3          100.0      71.7
1     FF      233.9          180.9         234.0          178.4         260.0      178.4      13.8          15.3          100.0      84.7
2     SS      210.9          178.9         203.6          161.5         260.0      161.5      26.3          29.1          100.0      70.9
2     FF      231.1          183.6         230.5          180.9         260.0      180.9      13.8          15.6          100.0      84.4
3     SS      228.2          161.6         210.2          157.0         260.0      157.0      26.7          28.1          100.0      71.9
3     FF      238.3          177.1         234.5          177.3         260.0      177.1      14.2          15.1          100.0      84.9
====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========

Hold margin for flat timing
---------------------------

The chip times this block flat, where hold inside a block reads a few picoseconds worse than alone. The
block's routing ends with a repair of hold to 10 ps over its constraints in both modes, on extracted
wires, and sign-off run signoff-05 gives at least +11.0 ps of hold slack at every corner in both modes,
in every path class (``scripts/hold_classes.py`` on its timing tables, ``runs/signoff-05.rst``). That is the margin that flat timing at the top may use up inside the block.

Test
----

``scan_en`` and ``test_mode`` must be held at 0 in functional mode. In scan shift both are 1, every
clock runs at 10 ns, and ``scan_in[k]`` and ``scan_out[k]`` carry 16 chains: 0 to 9 on core_clk, 10 and
11 on tx_clk, and 12 to 15 on rx_fclk0 to rx_fclk3. The chain lengths and their polarity come from the
layout run (``build/pnr/scan_chains.txt``), because ASAP7's scan flops have an inverting output. The
flush of every chain is simulated on the placed netlist (``make gls``).

Physical
--------

* Release 1.1 changes the outline, so the top takes its new abstract. The die is 274.32 um a side
  (280.8 um in release 1.0), with the core at 2.16 um from each edge (plan, section Floorplan). Every
  pin keeps its edge, layer and its place in the order along the edge, and every coordinate moves.
  Some pin centres of the two releases, in um:

  ==================  ====================  ====================
  Pin                 1.0                   1.1
  ==================  ====================  ====================
  ``rx_fclk0``        (0.042, 267.228)      (0.042, 261.132)
  ``tx_fclk3``        (0.042, 178.140)      (0.042, 177.612)
  ``tx_clk``          (0.042, 224.268)      (0.042, 221.004)
  ``core_clk``        (280.758, 202.092)    (274.278, 201.516)
  ``ul_axis_tvalid``  (280.758, 215.244)    (274.278, 208.812)
  ``reg_req``         (219.756, 280.758)    (201.516, 274.278)
  ``scan_in[0]``      (15.516, 280.758)     (15.180, 274.278)
  ==================  ====================  ====================

  The 1.0 figures are from its floorplan, rebuilt from commit f75237c, and the 1.1 figures from the
  routed layout of commit 625a2a4. ``make handoff`` writes the full abstract.
* Signals use M1 to M7. Every third M7 track, from x = 0.016 um in steps of 0.192 um, is kept free over
  the whole block for the SoC feedthrough between the Ethernet subsystem and the timing unit, with no
  signal, supply, pin or abstract obstruction on it.
* M8 and M9 carry the supply straps. The supply pins are the 13 VDD and 13 VSS straps of 1 um on M9,
  where the top feeds them.
* Pins are on M4 on the west and east edges and on M5 on the north edge.
* The block's static IR drop is 1.09% on VSS and 0.90% on VDD of the 3% allowed to a rail, fed over its
  M9 pins (run signoff-05). The top's grid may take the rest, 1.91% on VSS and 2.10% on VDD. The SRAM power in that figure is 3 mW for each
  2048x39 macro and 1.5 mW for each 256x64 macro, and the SRAM views are abstract, so it is an estimate.

Spare cells
-----------

70 spare groups are spread over the standard-cell area for metal-only changes, about 0.5% of the cell
area (85 in release 1.0, whose cell area was larger). Each group holds a NAND2x1, a NOR2x1, two INVx2, a BUFx2 and an SDFHx1, with every input, the
flop's clock included, on the group's own TIELOx1. They are named ``spare_g<N>_nand2``, ``_nor2``,
``_inv0``, ``_inv1``, ``_buf``, ``_flop`` and ``_tie``, and the tie net ``spare_g<N>_low``, so a change
finds them with ``get_cells spare_g*``. The gates are marked dont_touch; the flop is not, because a
dont_touch flop stops the clock tree builder. Sign-off's structure and equivalence checks accepted them
with no allowance listed (runs signoff-02 and signoff-05).

SRAM views
----------

The kit's SRAM macros have typical timing views only and no layout. Every path through them is an
estimate at SS and FF, and the GDS holds their abstracts.
