Lane hand-off table
===================

Made by ``scripts/lane_table.tcl`` (``make lane-table`` in ``make signoff``) on the routed layout of
release 1.4 (final.def sha256 0a3ba2a270c8), with the parasitics that sign-off run signoff-12 extracted
and judged (``SS.spef`` and ``FF.spef`` of its ``parasitics`` folder), each corner timed in a session of
its own. Run signoff-13 gave the same tables. Slack and skew are in ps.

The receive budget is data stable 260 ps either side of each ``rx_fclk<i>`` edge at the pins. The four
receive columns are the setup and hold slack of the capture flops against that window, on the rising and
the falling edge, and the margin is the least of them. The transmit budget is that every data and frame
pin switches within 100 ps of its ``tx_fclk<i>`` pin. The skew columns are the worst pin of the lane
against its forwarded clock on each edge, derates included, and the margin is what is left of the
100 ps. Both tables carry the constraints' 60 ps of setup uncertainty on top.

::

    Lane hand-off, slack and pin skew in ps (final.def, parasitics of run signoff-12)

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
    Lane table: pass

Every lane meets its budget at SS and FF. The least receive margin is 137.6 ps (lane 1, falling-edge
hold at SS) and the largest transmit pin skew 31.4 ps (lane 0, falling edge at SS). The output stage
gained the transmit reset gate on every pin and on ``tx_fclk<i>`` alike, and the skew moves by at most 3.2 ps.
The receive pins have three hold buffers each by construction, and the receive columns move by up to
35.4 ps against release 1.2.

Clock trees (``make clock-check``, same layout and parasitics)
-------------------------------------------------------------

Skew and insertion are taken over every sink of the clock: register clock pins of both edges, the ten
SRAM clock pins and the lane pin flops. A clock gate is a cell of the tree, not a sink. Each sink's
latency is the mean of its early and late arrival for skew, and the late arrival for insertion.

::

    Clock trees in ps (final.def, parasitics of run signoff-12)

    ======  ========  ============  =======  =====  ======
    Corner  Clock     Figure        Value    Limit  Result
    ======  ========  ============  =======  =====  ======
    slow    core_clk  skew          54.5     80     pass
    slow    core_clk  insertion     294.7    350    pass
    slow    tx_clk    skew          28.7     80     pass
    slow    tx_clk    insertion     140.4    350    pass
    slow    core_clk  direct sinks  0        0      pass
    slow    tx_clk    direct sinks  0        0      pass
    slow    rx_fclk0  direct sinks  0        0      pass
    slow    rx_fclk1  direct sinks  0        0      pass
    slow    rx_fclk2  direct sinks  0        0      pass
    slow    rx_fclk3  direct sinks  0        0      pass
    slow    tx_fclk0  output stage  256.7    300    pass
    slow    tx_fclk1  output stage  255.6    300    pass
    slow    tx_fclk2  output stage  254.9    300    pass
    slow    tx_fclk3  output stage  249.4    300    pass
    fast    core_clk  skew          77.1     80     pass
    fast    core_clk  insertion     231.5    350    pass
    fast    tx_clk    skew          20.6     80     pass
    fast    tx_clk    insertion     93.5     350    pass
    ======  ========  ============  =======  =====  ======

    Sinks and their spread:

    - slow, core_clk, 14072 registers, 0 falling-edge flops, 10 SRAM clock pins, earliest u_downlink.u_playout.pair_valid[1]$_DFF_P_/CLK 217.3, latest u_downlink.u_reorder.g_macro[3].u_sram.u_macro/clk 271.8
    - slow, tx_clk, 643 registers, 24 falling-edge flops, 0 SRAM clock pins, earliest u_tx_lane3.u_out.rise_q[2]$_DFF_P_/CLK 101.9, latest u_tx_lane1.nibbles[30]$_DFF_P_/CLK 130.6
    - fast, core_clk, 14072 registers, 0 falling-edge flops, 10 SRAM clock pins, earliest u_downlink.u_playout.shift_low[184]$_DFFE_PP_/CLK 141.6, latest u_downlink.u_reorder.g_macro[3].u_sram.u_macro/clk 218.6
    - fast, tx_clk, 643 registers, 24 falling-edge flops, 0 SRAM clock pins, earliest u_tx_lane3.u_out.rise_q[2]$_DFF_P_/CLK 66.5, latest u_tx_lane1.nibbles[30]$_DFF_P_/CLK 87.2

    Clock tree check: pass

At FF the latest core_clk sink is a reorder SRAM clock pin, and core_clk skew there is 77.1 ps, 2.9 ps
under the limit. Release 1.2's figures below leave out the SRAM clock pins, the falling-edge flops and the
lane pin flops, so they are not comparable one for one.

=======================================  ===========  ===========  ===========  ===========
Figure at SS (ps)                        Release 1.0  Release 1.1  Release 1.2  Release 1.4
=======================================  ===========  ===========  ===========  ===========
core_clk skew and insertion              23.1, 325.8  19.9, 335.8  40.4, 279.3  54.5, 294.7
tx_clk skew and insertion                35.0, 182.0  41.0, 138.8  28.0, 138.1  28.7, 140.4
Transmit sub-tree and output stage       271.5        220.0        233.0        256.7
=======================================  ===========  ===========  ===========  ===========

Release 1.2
-----------

The same table and clock check on the routed layout of release 1.2 (commit d57954c, final.def sha256
cfd1c890f7c2), with the parasitics of sign-off run signoff-09. Its clock check took the rising-edge
registers only.

::

    Lane hand-off, slack and pin skew in ps (final.def, parasitics of run signoff-09)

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
    Lane table: pass

Every lane meets its budget at SS and FF. The least receive margin is 142.8 ps (lane 2, falling-edge
hold at SS) and the largest transmit pin skew 28.5 ps (lane 2, falling edge at SS). Release 1.1 had
154.2 ps and 29.1 ps (below). The lane cells are those of 1.1 (``make lane-cells-check``), but the tree
builder rebuilt the tx_clk tree and the receive sub-trees on the new placement with the same scripts, so
the receive columns move by up to 52 ps and the margin is 11.4 ps smaller. The transmit columns stay
within 0.6 ps.

Clock trees (``make clock-check``, same layout and parasitics)
-------------------------------------------------------------

::

    Clock trees in ps (final.def, parasitics of run signoff-09)

    ======  ========  ============  =======  =====  ======
    Corner  Clock     Figure        Value    Limit  Result
    ======  ========  ============  =======  =====  ======
    slow    core_clk  skew          40.4     80     pass
    slow    core_clk  insertion     279.3    350    pass
    slow    tx_clk    skew          28.0     80     pass
    slow    tx_clk    insertion     138.1    350    pass
    slow    core_clk  direct sinks  0        0      pass
    slow    tx_clk    direct sinks  0        0      pass
    slow    rx_fclk0  direct sinks  0        0      pass
    slow    rx_fclk1  direct sinks  0        0      pass
    slow    rx_fclk2  direct sinks  0        0      pass
    slow    rx_fclk3  direct sinks  0        0      pass
    slow    tx_fclk0  output stage  233.0    300    pass
    slow    tx_fclk1  output stage  232.4    300    pass
    slow    tx_fclk2  output stage  230.2    300    pass
    slow    tx_fclk3  output stage  230.0    300    pass
    fast    core_clk  skew          35.4     80     pass
    fast    core_clk  insertion     193.5    350    pass
    fast    tx_clk    skew          19.1     80     pass
    fast    tx_clk    insertion     91.5     350    pass
    ======  ========  ============  =======  =====  ======
    Clock tree check: pass

The output stage figure is the path from the ``tx_clk`` port through the tree and the output flops to
each ``tx_fclk<i>`` pin, against the 300 ps of the plan. The clock check names its corners slow and fast
(SS and FF). core_clk skew at SS is 40.4 ps, 0.4 ps over the 40 ps (5% of the period) aimed at for the
1.25 GHz tree and within the 80 ps limit.

Release 1.1
-----------

The same table and clock check on the routed layout of release 1.1 (commit 625a2a4), with the parasitics
of sign-off run signoff-05:

::

    Lane hand-off, slack and pin skew in ps (final.def, parasitics of run signoff-05)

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
    Lane table: pass

Every lane meets its budget at SS and FF. The least receive margin is 154.2 ps (lane 1, falling-edge
hold at SS) and the largest transmit pin skew 29.1 ps (lane 2, falling edge at SS). Release 1.0 (layout
of f80082c, parasitics of signoff-02) had 155.1 ps and 28.8 ps.

Clock trees, same layout and parasitics:

::

    Clock trees in ps (final.def, parasitics of run signoff-05)

    ======  ========  ============  =======  =====  ======
    Corner  Clock     Figure        Value    Limit  Result
    ======  ========  ============  =======  =====  ======
    slow    core_clk  skew          19.9     80     pass
    slow    core_clk  insertion     335.8    350    pass
    slow    tx_clk    skew          41.0     80     pass
    slow    tx_clk    insertion     138.8    350    pass
    slow    core_clk  direct sinks  0        0      pass
    slow    tx_clk    direct sinks  0        0      pass
    slow    rx_fclk0  direct sinks  0        0      pass
    slow    rx_fclk1  direct sinks  0        0      pass
    slow    rx_fclk2  direct sinks  0        0      pass
    slow    rx_fclk3  direct sinks  0        0      pass
    slow    tx_fclk0  output stage  220.0    300    pass
    slow    tx_fclk1  output stage  218.9    300    pass
    slow    tx_fclk2  output stage  215.9    300    pass
    slow    tx_fclk3  output stage  216.6    300    pass
    fast    core_clk  skew          23.2     80     pass
    fast    core_clk  insertion     229.9    350    pass
    fast    tx_clk    skew          27.0     80     pass
    fast    tx_clk    insertion     89.4     350    pass
    ======  ========  ============  =======  =====  ======
    Clock tree check: pass
