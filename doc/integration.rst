Sennar-FHP integration notes
============================

Sennar-FHP is one flat ASAP7 block, ``sennar_fhp``, of 280.8 um a side. These notes give what the SoC
top must provide and what it can rely on. Ports and registers are in the interface specification,
and the floorplan and clocking in the plan.

Clocks and resets
-----------------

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
   * - ``core_rst_n``, ``tx_rst_n``, ``rx_rst_n0`` .. ``rx_rst_n3``
     - asynchronous, active low, any order. Each domain can be reset alone, and a clock may start after its reset is released.

The clocks are asynchronous to each other, and every crossing inside the block is bounded by
``set_max_delay`` of at most the faster clock's period. The top must not put clock groups between them.
The block's own trees meet 80 ps of skew and 350 ps of insertion on core_clk and tx_clk at every
corner, and the top balances its own registers on those clocks to the block's insertion (304.9 ps for
core_clk at SS in the clock check of run signoff-01).

Constraints
-----------

The block is timed with ``constraints/sennar_fhp_func.sdc`` in functional mode and
``constraints/sennar_fhp_shift.sdc`` in scan shift. Both read the port budgets against the mean clock
arrival at the block's registers, so after the block is placed at the top they stay valid as long as the
top delivers the port delays below:

* MAC streams: 380 ps input delay and 420 ps output delay on core_clk.
* Symbol time: 900 ps input delay on tx_clk.
* Receive lanes: data stable 260 ps either side of each forwarded-clock edge at the pins.
* Transmit lanes: every pin switches within 100 ps of its forwarded clock pin. The block meets this at
  its pins, so the top must route each lane's six wires as a matched group.
* Register port and resets: asynchronous.

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF in the block's own timing.

Physical
--------

* Signals use M1 to M7. Every third M7 track, from x = 0.016 um in steps of 0.192 um, is kept free over
  the whole block for the SoC feedthrough between the Ethernet subsystem and the timing unit, with no
  signal, supply or pin on it.
* M8 and M9 carry the supply straps, and the supply pins are on M9. The top feeds VDD and VSS there.
* Pins are on M4 on the west and east edges and on M5 on the north edge.
* The block's static IR drop is 1.16% (estimate) of the 3% allowed to a rail. The top's own drop adds to
  it, so the top has about 1.8% left. The SRAM power in that figure is 3 mW for each 2048x39 macro and
  1.5 mW for each 256x64 macro, and the SRAM views are abstract.

Test
----

``scan_en`` and ``test_mode`` must be held at 0 in functional mode. In scan shift both are 1, every
clock runs at 10 ns, and ``scan_in[k]`` and ``scan_out[k]`` carry 16 chains: 0 to 9 on core_clk, 10 and 11
on tx_clk, and 12 to 15 on rx_fclk0 to rx_fclk3. The chain lengths and their polarity come from the
layout run (``build/pnr/scan_chains.txt``), because ASAP7's scan flops have an inverting output.

Hand-off views
--------------

The GDS, the netlist and the SPEF of each corner come from ``make route`` and the sign-off run. The
block's LEF and its Liberty views per corner are not built yet.
