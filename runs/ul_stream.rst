Registered ul_axis pop in the frame buffer
==========================================

The frame buffer sends each packet to the MAC from a four-entry output FIFO through the port register
(``ul_axis_tdata``, ``ul_axis_tkeep``, ``ul_axis_tlast``, ``ul_axis_tvalid`` and the stream tag behind
``UL_PACKETS``). The register loads the FIFO front when the FIFO holds a word and the register is empty
or ``ul_axis_tready`` takes its beat. ASAP7 flops have no enable, so the load is a hold mux on every bit.

Up to commit 1a273dc the same pop also moved the FIFO head and count in that cycle, and the reader's
issue check read the count. ``ul_axis_tready`` arrives 380 ps after the mean core_clk arrival, and from
there it ran through the count adder as well as into the load selects. The speed survey at 800 ps
(record "Speed survey of release 1.1.1 at core_clk 800 ps", family port ul_axis_tready -> framebuf) had
this family at 40.9 ps after the tree, its worst path ending at ``output_count[1]`` through an FAx1, and
at 35.7 ps after global route, on 85 endpoints.

Change
------

The pop is now registered (``output_popped``) before it moves the head and count. For the cycle after a
pop the popped entry is still counted, so:

- the front is read one entry past the head (``output_head + output_popped``),
- the FIFO holds a word when the count differs from ``output_popped``,
- the issue check admits a read while the count and the reads in flight stay below 4 + ``output_popped``.

The popped entry thus serves as the skid entry for that cycle, and no storage was added. Every cycle at
the ports is as before, including the first beat after an empty FIFO, which has no extra latency.
``ul_axis_tready`` now reaches the hold-mux selects of the port register (75 flops), ``ul_axis_tvalid``,
``output_popped`` and the four ``ul_packets`` pulses, 81 endpoints in all. The pulses keep their form, so
``UL_PACKETS`` counts as before. The change is in commit 6fbfbc4.

Timing and area
---------------

Run tready-netlist-01 timed the two synthesized netlists in the router's timer with ideal clocks, no
wires and only the core_clk period and the 380 ps input delay on ``ul_axis_tready`` (a one-off session,
not a make target). It shows what the RTL change removes. Run survey-ul-800 is ``make speed-survey
CORE_PERIOD_PS=800.0`` at commit 6fbfbc4 with four threads. The same target on a tree of commit 1a273dc
gave every figure of run survey-800 again, so that run stands as the reference.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1a273dc
     - 6fbfbc4
   * - Endpoints of ``ul_axis_tready``
     - 85
     - 81
   * - Worst path from ``ul_axis_tready``, synthesized netlist (tready-netlist-01)
     - 24.0 ps, ``output_count[2]``
     - 68.9 ps, ``ul_axis_tdata[0]``
   * - Worst path into the port register, synthesized netlist
     - 48.9 ps
     - 68.9 ps
   * - Family after the tree (survey-800, survey-ul-800)
     - 40.9 ps, ``output_count[1]``
     - 14.6 ps, ``ul_axis_tdata[40]``
   * - Family after global route
     - 35.7 ps, ``ul_axis_stream[0]``
     - 29.7 ps, ``ul_axis_stream[0]``
   * - Hold buffers on that worst path after global route
     - 2, 66.3 ps
     - 4, 134.2 ps
   * - Cell area, floorplan derivation
     - 8,607.347 um2
     - 8,623.633 um2 (ceiling 9,028.616)
   * - Standard cells
     - 51,103
     - 52,093
   * - Setup WNS after global route, all clocks
     - 10.7 ps
     - 11.0 ps
   * - Hold WNS after global route
     - 5.6 ps
     - 7.0 ps

The netlist gains 44.9 ps on the worst path from ``ul_axis_tready``, but the survey does not show it.
The input's minimum delay is 0, so its short paths need hold padding, and the repair places most of it
on the input and on the select net, which every data flop shares. After global route the worst path is

::

    380.0  722.7 ^ input external delay
     28.5  753.2 ^ hold13339/Y (BUFx2_ASAP7_75t_R)
     16.9  770.2 ^ input170/Y (BUFx6f_ASAP7_75t_SL)
     24.6  794.7 ^ remap9616/Y (OA21x2_ASAP7_75t_SL)
      8.4  803.2 v rebuffer6455/Y (INVx4_ASAP7_75t_SL)
     29.0  832.2 v hold11813/Y (BUFx2_ASAP7_75t_R)
     43.0  875.2 v hold11814/Y (BUFx2_ASAP7_75t_R)
     44.6  919.8 v rebuffer6458/Y (BUFx8_ASAP7_75t_SL)
     60.1  979.9 v _086007_/Y (OA332x1_ASAP7_75t_SL)
     10.1  990.0 ^ _086008_/Y (OAI21x1_ASAP7_75t_SL)
     33.7 1023.7 ^ hold13791/Y (BUFx2_ASAP7_75t_R)
           1023.8   data arrival time
             29.7   slack (MET)

The repairs stop once a stage meets its margin, so a family's slack after them says little about its
logic. Families that this change does not touch moved as much between the two runs: dl_axis_tvalid ->
parser went from 46.7 to 19.3 ps after global route and classifier -> classifier from 60.6 to 19.2 ps
after the tree, while reorder -> reorder sram went from -0.3 to 185.9 ps after the tree. Synthesis also
folds the load select into the FIFO read mux (the OA332 above) instead of leaving it as the last gate.

We also tried a variant in which the port register carries the number of its FIFO entry and the pop is
read from it, so that no separate flop takes ``ul_axis_tready``. Its survey gave 25.5 ps after the tree
and 16.6 ps after global route with 8,690.0 um2 of cells, so it was not kept.

Directed run
------------

Run ul-stream-01 is ``make ul-stream-check`` and ``make ul-stream-check-cases`` at commit 25935d0. The
testbench drives the frame buffer alone, and its README gives the checks and plusargs. Each case ran on
the frame buffer of 6fbfbc4 and on that of 1a273dc, and every check of the monitor passed on both. The
port traces (``tvalid``, ``tready``, ``tdata``, ``tkeep``, ``tlast``, ``ul_packets``, ``ul_drop`` and the
write handshake, every cycle from reset) were equal in every case. The checks took 13 s and the bad copies
33 s.

============  ================================  =======  =========  =======  ======  ======  ========
Case          ``tready``                        Packets  Delivered  Dropped  Beats   Cycles  Stalls
============  ================================  =======  =========  =======  ======  ======  ========
high_gap40    high                              800      719        81       24,952  47,630
high_full     high, writer never idle           800      588        212      19,114  28,998
toggle        every other cycle                 800      716        84       24,718  69,651
random_50     random, 50%                       800      708        92       24,308  68,318
random_85     random, 85%                       800      695        105      23,112  40,003
random_15     random, 15%                       400      334        66       11,718  95,773
stall         stalls of 200 to 600 cycles       1,200    594        606      20,112  46,526  46 (23)
stall_random  70% between stalls of 100 to 900  1,200    493        707      16,857  46,285  46 (23)
stall_short   stalls of 200 to 400, short runs  1,200    642        558      21,621  81,887  192 (96)
============  ================================  =======  =========  =======  ======  ======  ========

Stalls in brackets began on the last beat of a packet. The longest stall was 872 cycles. Drops are
packets that opened while both slots of their stream were busy, as the interface specification allows
(section Uplink). Both frame buffers dropped the same packets.

Two bad copies of the new frame buffer, made by ``sed`` in ``build/ul_stream/bad``, each failed all nine
cases. Reading the front at the registered head repeats a beat after each pop, and the monitor stops it
at once:

::

    ERROR cycle 34: packet 10 word 1: 000a00a52e2ac0ea ff 0, expected 000a01a5abc10a9d ff 0

Leaving ``output_popped`` out of the issue check sends every beat correctly but some later. Its own
checks pass and only the trace comparison fails:

::

    first difference at cycle 37 in tvalid, tdata
      trace     37 0 1 000a03a5bfe99f8f ff 0 0000 0000 1 1
      reference 37 1 1 000a04a53985e936 ff 0 0000 0000 1 1

Testbench and sign-off groups
-----------------------------

Run sim-periods-02 is ``make sim-periods SIM_PERIODS="0.9412 0.8"`` at commit 25935d0, in which all 24
runs passed (15.8 s of runs at 941.2 ps and 16.8 s at 800 ps). Run function-ul is ``signoff run signoff/sennar_fhp.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/function_ul`` at 6fbfbc4, which passed all five
groups in 14 min 36 s.

=========================  ======================  ======================
Figure                     function-800 (415435e)  function-ul (6fbfbc4)
=========================  ======================  ======================
Lines                      99.825%                 99.825%, 1,143 of 1,145
Branches                   99.071%                 99.067%, 531 of 536
Mutants                    27 of 30                27 of 30
Control mutants            19 of 20                19 of 20
Survivors                  12, 16, 19, 110         12, 16, 19, 110
=========================  ======================  ======================

The five uncovered branches are the same as before and none is in the frame buffer. The share fell
because the head update lost its condition, which removed covered branches. The draw placed five
mutants in the frame buffer (10, 22, 94, 97 and 111, the last the pop as the load condition of
``ul_axis_tdata``), and the testbench caught all of them. No new survivor is in the changed logic.

Port register clock gate
------------------------

The registered pop left the load select of the port register on ``ul_axis_tready``, and the hold repair
padded that select net. Commit 4666464 therefore loads the port register (``ul_axis_tdata``,
``ul_axis_tkeep``, ``ul_axis_tlast`` and the stream tag) through an ``fhp_clock_gate`` opened by the pop
(or by the core reset, so that the reset values load), with the scan enable as its test enable, and the
register takes the FIFO front on every edge of the gated clock. ``ul_axis_tready`` now reaches the gate's
enable, ``ul_axis_tvalid``, ``output_popped`` and the four packet pulses, seven endpoints. The testbench
instantiates the frame buffer by name, so that both frame buffers fit, and reads the gate's model.

- ``make ul-stream-check`` (run ul-stream-02): 9 of 9 cases pass with port traces equal to the frame
  buffer of 1a273dc, and both bad copies of ``make ul-stream-check-cases`` fail every case.
- Sign-off's function groups (run function-ul2, 4666464): lines 99.825% (1,142 of 1,144), branches
  99.062%, mutants 27 of 30 and 19 of 20 with survivors 12, 16, 19 and 110. The branch share is below the
  99.071% of 1.1.1, with the same five branches uncovered, because the load condition and its branches
  are gone.
- The twelve testbench runs pass at 941.2 ps (run sim-941-ul2).
- Layout with the trunk clock tree (run route-800-02, the flow's own timing): ``ul_axis_tready`` into
  the gate's enable keeps 63.8 ps after the tree, 28.2 ps after global route and 45.4 ps routed. The
  gate's clock arrives 115 ps before the reference register's and the gate asks 73 ps of setup, against
  about 20 ps for a flop, so the clock gate does not reach the +40 ps aimed at global route. Routed, the
  family is above it, where the 1.1.1 RTL read 2.5 ps on the same flow.

Not checked
-----------

- No proof that the two frame buffers are equal at their ports. The trace comparison covers the nine
  cases only.
- No sign-off timing, and no survey at 941.2 ps on this RTL. The family figures are the flow's estimates
  from one placement of each RTL.
- The netlist timing (tready-netlist-01) is a one-off session with ideal clocks and no wires, and is not
  kept as a make target.
- The optional changes to the done queue (framebuf -> framebuf) and to the compressor's chunk select were
  not made.
- ``make ul-stream-check`` is not part of ``make ci``.
