Placement at EPC 2 (run pnr-06)
===============================

We set EPC to 2, the legal value nearest 50,000 cells, and placed the new netlist (72,345 cells from
synthesis, 77,140 placed with scan flops, taps and repair buffers) on the same floorplan. The core is
276.48 um a side at 52% starting utilization and 54.0% after placement. Global placement ended with an
overflow of 0.10, and the layout checks (floorplan and scan targets, reserved M7 tracks) pass.

Placed timing at SS with scan flops, clock gates, 5% OCV and 30 ps uncertainty, before the clock tree
(ideal clocks), from the detailed placement stage::

    Placed WNS 113.6 ps against a target of -47.0 ps, transmit pins -204.8 ps before the tree

The worst core_clk path runs from a configuration register through the parser's size check:

                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_downlink.u_parser.bad_size$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
                      0.00    0.00    0.00   clock core_clk (rise edge)
                              0.00    0.00   clock network delay (ideal)
                      0.00    0.00    0.00 ^ u_regs.prbs_per_symbol[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         1    1.20   36.79   79.27   79.27 v u_regs.prbs_per_symbol[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         2    2.56   23.27   15.78   95.05 ^ rebuffer2185/Y (INVx2_ASAP7_75t_SL)
         2    2.12   21.76   14.96  110.02 v rebuffer2180/Y (INVx1_ASAP7_75t_SL)
         3    3.54   25.85   41.87  151.88 v rebuffer11142/Y (BUFx2_ASAP7_75t_R)
         4   17.34  111.91   52.94  204.82 ^ rebuffer2183/Y (INVx2_ASAP7_75t_L)
         4   10.18  109.71   75.58  280.40 v rebuffer2181/Y (INVx1_ASAP7_75t_SL)
         1    0.76   33.67   32.11  312.51 ^ _082487_/Y (INVx1_ASAP7_75t_L)
         6    6.44   82.69   57.06  369.57 ^ _096368_/Y (AO21x1_ASAP7_75t_L)
         2    1.55   54.90   44.03  413.61 v _096761_/CON (FAx1_ASAP7_75t_L)
         2    1.59   17.50   43.55  457.15 v _096762_/Y (MAJx2_ASAP7_75t_L)
         2    1.58   17.70   34.26  491.41 v _096763_/Y (MAJx2_ASAP7_75t_L)
         2    2.34   21.54   36.69  528.11 v _096764_/Y (MAJx2_ASAP7_75t_L)
         1    0.58   14.01   11.95  540.05 ^ _096765_/Y (INVx1_ASAP7_75t_L)
         2    2.02   25.02   38.72  578.77 ^ _096766_/Y (MAJx2_ASAP7_75t_R)
         3    1.85   23.40   41.80  620.57 ^ _096767_/Y (MAJx2_ASAP7_75t_R)
         1    0.86   20.09   30.67  651.24 ^ _096768_/Y (AND3x1_ASAP7_75t_L)
         1    0.64   12.04   25.53  676.76 ^ _096786_/Y (XOR2x2_ASAP7_75t_L)
         1    0.61   20.27   45.37  722.13 ^ _096787_/Y (AND5x1_ASAP7_75t_L)
         1    1.06   13.50   26.54  748.67 ^ remap11598/Y (OA21x2_ASAP7_75t_L)
         1    0.56   33.08   11.67  760.34 v _104448_/Y (OAI22x1_ASAP7_75t_L)
                     33.08    0.02  760.37 v u_downlink.u_parser.bad_size$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                    760.37   data arrival time
    
                      0.00  941.20  941.20   clock core_clk (rise edge)
                              0.00  941.20   clock network delay (ideal)
                            -30.00  911.20   clock uncertainty
                              0.00  911.20   clock reconvergence pessimism
                                    911.20 ^ u_downlink.u_parser.bad_size$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                            -37.19  874.01   library setup time
                                    874.01   data required time
    -----------------------------------------------------------------------------
                                    874.01   data required time
                                   -760.37   data arrival time
    -----------------------------------------------------------------------------
                                    113.64   slack (MET)
The transmit pins are compared with their forwarded clocks, which have no latency until the tree is
built, so their -204.8 ps is not a placement figure. They are judged after the tree (see the clock tree
records). SLVT cells are 2.8% of the placed cells (``scripts/slvt_share.tcl``).
