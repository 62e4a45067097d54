Lane cell check
===============

Each lane pin leaves or enters the block through its own copy of one small stage. A transmit pin is the
XOR of a rising and a falling flop on tx_clk behind an output buffer, and ``tx_fclk<i>`` is made by the same
stage with constant levels, so the forwarded clock tracks its data pins only while all six pins of the lane
have the same cells. A receive pin goes through an input buffer to a rising and a falling capture flop on
``rx_fclk<i>``.

Release 1.1 leaves register polarity to synthesis (finding R15). A falling flop that stores the complement
turns the clock pin's XOR into an XNOR while the data pins keep theirs, and the same freedom can put an
inverter in front of a capture flop. Both keep the function at the pins, so a check of function alone
does not catch them.
``scripts/check_lane_cells.py`` reads the routed DEF and compares the cells of every pin of a lane.

What the check holds
--------------------

Transmit, for each lane:

* Each of ``tx_fclk<i>``, ``tx_frm<i>`` and ``tx_d<i>[3:0]`` is traced back from the pin through any cell
  to the flops. The chain of masters must be the same for all six pins, down to the XOR input that each
  flop drives. An inverter is allowed only where all six have it.
* Each pin ends on exactly one rising and one falling flop.
* The twelve flops share one clock net, which reaches ``tx_clk`` through buffers only.

Receive, for each lane:

* Each of ``rx_frm<i>`` and ``rx_d<i>[3:0]`` is traced forward to every load. The chain must be the same
  for all five pins, with no inverter and no other load than buffers and the D pins of flops.
* Each pin reaches exactly one rising and one falling flop.
* The ten capture flops share one clock net, which reaches the lane's own ``rx_fclk<i>`` through buffers
  only. The forwarded clock reaches the flops at their clock pins through the lane's tree, so it is held
  to this rule and not compared with the data pins.

Pin directions come from the LEF, and whether a cell is a buffer, an inverter or a flop, and on which edge,
from the TT Liberty files of the RVT, LVT and SLVT cells. A net in a transmit chain with more than one load
is marked ``[n loads]``. The check prints ERROR and exits with 2 when it cannot read the layout: a section
whose entry count differs from its header, a net naming an unknown instance, a master missing from the
LEF or Liberty, a missing lane pin, or lane pins of other lanes than 0 to 3. A lane that differs gives FAIL
and exit status 1.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make lane-cells-check``
     - the check on ``build/route/final.def`` after ``make route``, writing ``lane_cells.txt`` beside it.
       ``LANE_CELLS_DEF`` names another DEF, which is read as it stands, and ``LANE_CELLS_DIR`` the output
       folder. Part of ``make signoff-checks``.
   * - ``make lane-cells-check-cases``
     - the check on four damaged copies of the same DEF, which must all fail (below)

Release 1.0 layout
------------------

We copied ``build/route/final.def``, the release 1.0 layout of commit f80082c (sha256 a9aeb1b6ec1a...), to
build/lanecheck and ran::

    make lane-cells-check LANE_CELLS_DEF=build/lanecheck/final.def LANE_CELLS_DIR=build/lanecheck

It passed in 64 s. Every lane has one chain for all its pins:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Pins
     - Chain of masters
   * - tx 0 to 3
     - ``tx_fclk<i>``, ``tx_frm<i>``, ``tx_d<i>[3:0]``
     - BUFx3_ASAP7_75t_SL < XOR2x2_ASAP7_75t_SL < (A: DFFLQNx1_ASAP7_75t_SL fall, B: SDFHx1_ASAP7_75t_SL rise)
   * - tx 0 to 3
     - clock of the 12 flops
     - tx_clk > BUFx24_ASAP7_75t_SL > BUFx12f_ASAP7_75t_SL > BUFx6f_ASAP7_75t_SL > BUFx6f_ASAP7_75t_SL
   * - rx 0 and 3
     - ``rx_frm<i>``, ``rx_d<i>[3:0]``
     - BUFx2_ASAP7_75t_R > BUFx2_ASAP7_75t_R > BUFx3_ASAP7_75t_SL > (DFFLQNx1_ASAP7_75t_R fall, SDFHx1_ASAP7_75t_R rise)
   * - rx 1 and 2
     - ``rx_frm<i>``, ``rx_d<i>[3:0]``
     - BUFx3_ASAP7_75t_SL > (BUFx2_ASAP7_75t_R > DFFLQNx1_ASAP7_75t_R fall, BUFx2_ASAP7_75t_R > SDFHx1_ASAP7_75t_R rise)
   * - rx 0 to 3
     - ``rx_fclk<i>``, clock of the 10 flops
     - rx_fclk<i> > BUFx24_ASAP7_75t_SL > BUFx12f_ASAP7_75t_SL (BUFx16f_ASAP7_75t_SL in lane 1) > BUFx6f_ASAP7_75t_SL

Some lines of the output (``build/lanecheck/lane_cells.txt``)::

    tx0   tx_fclk0  BUFx3_ASAP7_75t_SL < XOR2x2_ASAP7_75t_SL < (A: DFFLQNx1_ASAP7_75t_SL fall, B: SDFHx1_ASAP7_75t_SL rise)
    tx0   tx_d0[0]  BUFx3_ASAP7_75t_SL < XOR2x2_ASAP7_75t_SL < (A: DFFLQNx1_ASAP7_75t_SL fall, B: SDFHx1_ASAP7_75t_SL rise)
    tx0   tx_clk    tx_clk > BUFx24_ASAP7_75t_SL > BUFx12f_ASAP7_75t_SL > BUFx6f_ASAP7_75t_SL > BUFx6f_ASAP7_75t_SL > 12 flops
    pass transmit lane 0: 6 pins on one chain, a rise and a fall flop each, 12 flops on one clock net from tx_clk
    rx1   rx_d1[2]  BUFx3_ASAP7_75t_SL > (BUFx2_ASAP7_75t_R > DFFLQNx1_ASAP7_75t_R fall, BUFx2_ASAP7_75t_R > SDFHx1_ASAP7_75t_R rise)
    rx1   rx_fclk1  rx_fclk1 > BUFx24_ASAP7_75t_SL > BUFx16f_ASAP7_75t_SL > BUFx6f_ASAP7_75t_SL > 10 flops
    pass receive lane 1: 5 pins on one chain, no inverter, a rise and a fall flop each, 10 flops on one clock net from rx_fclk1
    PASS: 8 lane groups, every pin of a lane on the same cells

Hold repair left two BUFx2 on every receive pin, both ahead of the input buffer in lanes 0 and 3, and one
behind it for each capture flop in lanes 1 and 2. The check compares pins within a lane only, so this
passes. The receive margins of these lanes are in the lane hand-off table (``runs/lane_table.rst``).

Damaged layouts
---------------

``make lane-cells-check-cases LANE_CELLS_DEF=build/lanecheck/final.def LANE_CELLS_DIR=build/lanecheck``
makes each copy with ``scripts/lane_cells_case.py``, which finds the cell through the nets of the named pin
and changes one master, and deletes the copy after its run. The four runs took 5 min 13 s together.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Result
   * - ``fclk_xnor``
     - XOR of ``tx_fclk0`` (``_074474_``) made XNOR2x2_ASAP7_75t_SL
     - FAIL transmit lane 0: 2 chains, tx_fclk0 differs
   * - ``rx_inverter``
     - input buffer of ``rx_d1[2]`` (``input126``) made INVx2_ASAP7_75t_SL
     - FAIL receive lane 1: rx_d1[2]: inverter input126 (INVx2_ASAP7_75t_SL); 2 chains, rx_d1[2] differs
   * - ``tx_drive``
     - output buffer of ``tx_d2[1]`` (``output214``) made BUFx4_ASAP7_75t_SL
     - FAIL transmit lane 2: 2 chains, tx_d2[1] differs
   * - ``pin_missing``
     - pin ``tx_d3[0]`` left out, PINS count lowered to 345
     - ERROR: missing pin tx_d3[0]

Each of the first three ended ``FAIL: 1 of 8 lane groups differ`` with exit status 1, and the last exited
with 2. The target closed with ``lane cell check: all 4 damaged layouts fail``. We also ran the check by
hand on a copy cut off after 900,000 lines (``ERROR: no NETS section``) and on a file that does not exist.

Not run and not covered
-----------------------

* ``make lane-cells-check`` on ``build/route`` and ``make signoff-checks`` were not run. The RTL in the
  working tree has changed since release 1.0, so the route prerequisite would rebuild the layout. There is
  no 1.1 layout yet.
* The check compares cells, not wires or placement. Pin skew and the receive window stay with the lane
  hand-off table.
* A change made to every pin of a lane alike, such as an XNOR on all six transmit pins, passes. The
  function is left to the equivalence check.
* The other loads on the flop outputs (the feedback XOR, the scan isolation buffer, the next-state logic)
  differ from pin to pin and are not compared.
