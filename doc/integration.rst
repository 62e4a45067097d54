Sennar-FHP integration notes
============================

Sennar-FHP is one flat ASAP7 block, ``sennar_fhp``, with ten SRAM macros and about 72,000 cells in
release 1.0 (51,000 in release 1.1, 53,000 in release 1.2), and its outline is given under Physical.
Release 1.2 runs core_clk at up to 1.25 GHz with the outline and pins of release 1.1, and release 1.3 is a
metal-only change of release 1.2. These notes give what the SoC top must provide and what it can rely on. Ports and registers are in the interface specification,
and the floorplan and clocking in the plan. Figures name the run that made them (``runs/runs.csv``).

Changes in release 1.3
----------------------

Clearing ``DL_ENABLE`` now forgets the expected SEQ_ID of every downlink stream. When software restarts the
downlink by clearing ``DL_ENABLE``, reconfiguring and setting it again, the first packet of each stream after
the restart sets its expectation as after reset and counts no ``DL_SEQERR``. In release 1.2 that packet was
checked against the expectation from before the restart, so a distributed unit that starts its SEQ_IDs
afresh counted one sequence error on each stream. The expectation is forgotten even if no beat arrives on
``dl_axis`` while ``DL_ENABLE`` is clear. Packets taken while ``DL_ENABLE`` is clear are still discarded
without effect, and the second and later packets after a restart are checked as before. The interface
specification gives the rule (section Sequence check) and the outcome of a clear that meets a packet's
header check (section Requests that meet). Nothing else changes at the ports or registers.

Release 1.3 has the cells, places, outline, pins, pin order, clock trees and supply grid of release 1.2.
Fifteen spare gates are joined to the parser by new wiring on M2 to M4 (section Spare cells), so the masks
that change are M1, V1, M2, V2, M3, V3 and M4. The cuts V4 to V8 and the metals M5 to M9 are those of
release 1.2, which sign-off's frozen check confirms layer by layer. Run signoff-10 timed both releases in
one run: release 1.3 has the setup and hold slack, the hold margin of each class, the lane table and the IR
drop of release 1.2, mean clock arrivals within 0.01 ps and 0.9 uW more power on the workload. The figures
below are therefore those of release 1.2 and hold for release 1.3. Its views are in ``views_eco/``.

Views
-----

The views of release 1.2 are committed in ``views/``, and ``make handoff`` writes them again from the
routed layout in ``build/route`` to ``build/handoff`` (about five minutes on four threads after ``make
route``). The views of release 1.3 are committed in ``views_eco/`` with the same file names, and ``make
eco-handoff`` writes them from the ECO layout in ``build/eco/layout`` to ``build/handoff_eco``. Sign-off
compares the committed views with the built ones. Each view opens with the sha256 of the final DEF that it
was written from, so the two folders differ in that line even where their content is the same.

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
reads the transmit pin skew 10.3 to 16.7 ps above the block's own figure in release 1.2, whose derates stop
at the branch of the ``tx_clk`` tree (``runs/chip_lane_check.rst``). The receive figures of lanes 1 to 3
agree within 0.6 ps. Lane 0's clock pin drives 8.4 fF of wire to the first buffer of its tree, which the
view gives as a lumped load, and the chip reads that lane's falling-edge hold up to 2.5 ps below the
block's figure.

``make handoff-check`` holds the abstract to the routed DEF (outline, pin shapes, supply pins on M9, no
obstruction on a reserved M7 track) and every arc of each timing model, timed in a chip top, to the
block's own timing of the same corner within 1 ps (``runs/handoff_views.rst``). On the views of release
1.2 every arc lies within 0.03 ps (run signoff-09).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - The top provides
   * - ``core_clk``
     - up to 1.25 GHz from the SoC PLL, on the east edge (release 1.2; 1.0625 GHz for release 1.1)
   * - ``tx_clk``
     - 491.52 MHz from the radio PLL, on the west edge between the lane groups
   * - ``rx_fclk0`` .. ``rx_fclk3``
     - each lane's forwarded clock from the chiplet, routed with its data pins

The clocks are asynchronous to each other, and every crossing inside the block is bounded by
``set_max_delay`` of at most the faster clock's period. The top must not put clock groups between them.
The block's trees meet 80 ps of skew and 350 ps of insertion on core_clk and tx_clk at every corner.
The insertion that the chip sees at the registers behind the ports is their mean clock arrival, which
sign-off run signoff-09 gives per corner for release 1.2 (figures ``clock_arrival_*``, the same in both
modes):

========  ========  ========  ========
Clock     SS (ps)   TT (ps)   FF (ps)
========  ========  ========  ========
core_clk  245.0     192.4     165.3
tx_clk    123.6     95.1      80.7
rx_fclk0  144.7     106.2     86.0
rx_fclk1  168.0     127.8     106.6
rx_fclk2  175.5     134.3     112.9
rx_fclk3  152.8     115.9     96.3
========  ========  ========  ========

Release 1.1 read core_clk 300.0, 233.4 and 198.5 ps (run signoff-05), so a top built for 1.1 must
balance its core_clk registers to the new figures.

The block's constraints count the MAC, symbol-time and scan budgets from a register near that mean, which
sign-off's helper chooses for each clock, mode and corner. The chip's copies in ``views/constraints``, one
self-contained file a mode and corner (``sennar_fhp_func_SS.sdc`` to ``sennar_fhp_shift_FF.sdc``), name
the register that the helper chose in run signoff-part-04 on the 1.2 layout (``constraints/reference_registers.tsv``), so the
chip reads the file of the corner that it times. The copies of release 1.3 in ``views_eco/constraints``
name the registers chosen in run eco-part-01 on the ECO layout (``constraints/reference_registers_eco.tsv``).
They differ from release 1.2's in core_clk's register at each corner, because the mean arrival moved by
under 0.01 ps and another register now lies nearest to it. In sign-off's timer they give the port slacks of
run signoff-10 (``make eco-handoff-sdc-check``, 1,656 slacks). Read in sign-off's timer with the hand-off parasitics,
the copies give sign-off's port slacks (``runs/handoff_constraints.rst``). The router's timer takes an
output delay's reference register as a capturing clock and reads the MAC and scan outputs up to 38.4 ps
worse (tools notes). In shift, the scan enable holds the test enable of every clock gate high. The chip's
timer must pass the clock through such a gate, as sign-off's libraries let it do, because with the
kit's libraries as installed the registers behind the gates, and with them the MAC ports, go untimed.

The top balances its own registers on ``core_clk`` and ``tx_clk`` to these figures. ``tx_fclk0`` to
``tx_fclk3`` are forwarded by the block. Each leaves a pair of output flops on ``tx_clk`` through an XOR
and the transmit reset gate, like the lane's data pins, and the path from the ``tx_clk`` port through the tree and the output stage
is at most 300 ps at SS (233.0 ps on the worst lane in release 1.2, ``runs/lane_table.rst``). The chip routes each lane's six wires as a matched group
and creates each forwarded clock as a generated clock of ``tx_clk`` on its pin.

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

The 1.25 GHz values run in sign-off's bench (``test=fullsize`` at 800 ps, run signoff-09).

Resets
------

``core_rst_n``, ``tx_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` are asynchronous and active low. Each is
taken at once by its domain's two-flop reset synchroniser, whose output the domain's registers see at
their next clock edge, and is released on the second clock edge after the port rises. In test mode the
port reaches the registers directly. They may come in any order, a clock may
start after its reset is released, and a domain may be reset alone while the others run. The times
below are for synchronisers that resolve at their first stage, and each one that resolves late adds up
to one cycle of its clock. At the ports:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the ports show
   * - ``core_rst_n``
     - ``dl_axis_tready``, ``ul_axis_tvalid`` and ``reg_ack`` low. Counters read 0 and registers their reset values afterwards. A register request that is still up when the reset ends is served after it, so a write held across the reset takes effect. Receive lanes keep running but their elements are dropped until the core side is up. Transmit lanes go idle within 12 tx_clk cycles after ``core_rst_n`` falls and stay idle until the core side is up and the initialisation pass has run. A strobe is ignored until the strobe crossing is up again, at most 7 tx_clk plus 10 core_clk cycles after ``core_rst_n`` rises.
   * - ``tx_rst_n``
     - Transmit lanes send idle with ``tx_fclk<i>`` held low. A strobe is ignored until the strobe crossing is up again, at most 11 tx_clk plus 4 core_clk cycles after ``tx_rst_n`` rises. Time is not valid until the first strobe accepted after that, so the uplink discards data until a first element with valid time, and downlink packets classify early.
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

Each lane against its budget at SS and FF, on the parasitics that sign-off run signoff-09 extracted and
judged, each corner in a session of its own (``make lane-table``, ``runs/lane_table.rst``). Slack, skew and
margin are in ps. The receive columns are the capture flops' setup and hold slack against the 260 ps
window on each ``rx_fclk`` edge, and the transmit columns the worst pin's skew against its ``tx_fclk`` pin
on each edge, against 100 ps.

====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========
Lane  Corner  Rx setup rise  Rx hold rise  Rx setup fall  Rx hold fall  Rx window  Rx margin  Tx skew rise  Tx skew fall  Tx budget  Tx margin
====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========
0     SS      223.8          172.5         245.0          147.0         260.0      147.0      26.8          28.2          100.0      71.8
0     FF      222.4          199.2         233.5          189.3         260.0      189.3      14.4          15.2          100.0      84.8
1     SS      234.8          156.3         226.6          146.4         260.0      146.4      26.6          28.0          100.0      72.0
1     FF      236.6          179.8         237.0          176.8         260.0      176.8      14.2          15.1          100.0      84.9
2     SS      210.0          179.8         228.6          142.8         260.0      142.8      26.1          28.5          100.0      71.5
2     FF      227.4          187.9         239.5          174.5         260.0      174.5      14.0          15.3          100.0      84.7
3     SS      198.4          193.2         214.8          158.5         260.0      158.5      26.8          27.8          100.0      72.2
3     FF      220.2          194.6         233.7          179.2         260.0      179.2      14.3          15.0          100.0      85.0
====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========

Release 1.1 left at least 154.2 ps of receive margin and at most 29.1 ps of transmit skew (run signoff-05).

Hold margin for flat timing
---------------------------

The chip times this block flat, where hold inside a block reads a few picoseconds worse than alone. The
block's routing ends with a repair of hold to 10 ps over its constraints in both modes, on extracted
wires. The margin that flat timing at the top may use up inside the block is the worst hold slack of
each path class at FF in sign-off run signoff-09 (``scripts/hold_classes.py`` on its timing tables).
Every class is worst at FF, except the lane stages in func, which keep 65.2 ps at SS. Release 1.1 gave at
least +11.0 ps in every class (run signoff-05), and the floor for flat timing is +5 ps.

==========================  =========  ==========  ===============================================
Class                       func (ps)  shift (ps)  Worst path in release 1.2
==========================  =========  ==========  ===============================================
SRAM inputs                 24.9       24.9        reorder request to SRAM 3 ``wd_in[35]``
scan input ports            19.0       19.0        ``scan_in[10]`` to the lane 0 output stage
scan shift                  11.9       11.9        transmit FIFO 2 storage to storage
lane stages                 77.7       17.0        ``rx_d1[1]`` to its capture flop (shift)
MAC and symbol-time ports   19.5       19.5        ``sym_time[0]`` to ``u_symtime.time_in[0]``
register to register        19.5       19.5        receive lane 0 capture to pair register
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

* Release 1.2 keeps the outline and every pin shape of release 1.1 (``make lef-compare`` against the
  1.1.1 abstract), so a top built for 1.1 takes its abstract unchanged.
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
* At 1.25 GHz the block's static IR drop is 1.67% on VSS and 1.38% on VDD of the 3% allowed to a rail,
  fed over its M9 pins, at 77.1 mW on the workload (run signoff-09). The top's grid may take the rest,
  1.33% on VSS and 1.62% on VDD. Release 1.1 at 1.0625 GHz read 1.09% and 0.90% (run signoff-05). The
  SRAM power in these figures is 3 mW for each 2048x39 macro and 1.5 mW for each 256x64 macro, and the
  SRAM views are abstract, so they are estimates.

Spare cells
-----------

71 spare groups are spread over the standard-cell area for metal-only changes, about 0.5% of the cell
area (70 in release 1.1, and 85 in release 1.0, whose cell area was larger). Each group holds a NAND2x1, a NOR2x1, two INVx2, a BUFx2 and an SDFHx1, with every input, the
flop's clock included, on the group's own TIELOx1. They are named ``spare_g<N>_nand2``, ``_nor2``,
``_inv0``, ``_inv1``, ``_buf``, ``_flop`` and ``_tie``, and the tie net ``spare_g<N>_low``, so a change
finds them with ``get_cells spare_g*``. The gates are marked dont_touch; the flop is not, because a
dont_touch flop stops the clock tree builder. Sign-off's structure and equivalence checks accepted them
with no allowance listed (runs signoff-02 and signoff-05).

Release 1.3 used 15 gates of five groups near the parser, and left the buffers and flops of those groups and
every other group as they were. 66 groups are untouched.

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Gates used
     - Left
   * - ``spare_g8``
     - 259.4, 154.7
     - nand2, nor2, inv0, inv1
     - buf, flop
   * - ``spare_g11``
     - 259.4, 172.0
     - nand2, nor2, inv0, inv1
     - buf, flop
   * - ``spare_g22``
     - 207.1, 189.3
     - nand2, nor2
     - inv0, inv1, buf, flop
   * - ``spare_g23``
     - 224.5, 189.5
     - nand2, nor2, inv0
     - inv1, buf, flop
   * - ``spare_g35``
     - 224.6, 206.8
     - nand2, nor2
     - inv0, inv1, buf, flop

SRAM views
----------

The kit's SRAM macros have typical timing views only and no layout. Every path through them is an
estimate at SS and FF, and the GDS holds their abstracts.
