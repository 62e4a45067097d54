Lane hand-off table
===================

Made by ``scripts/lane_table.tcl`` (``make lane-table``) on the routed layout of release 1.1 (commit
625a2a4), with the parasitics that sign-off run signoff-05 extracted and judged (``SS.spef`` and
``FF.spef`` of its ``parasitics`` folder), each corner timed in a session of its own. Slack and skew are
in ps.

The receive budget is data stable 260 ps either side of each ``rx_fclk<i>`` edge at the pins. The four
receive columns are the setup and hold slack of the capture flops against that window, on the rising and
the falling edge, and the margin is the least of them. The transmit budget is that every data and frame
pin switches within 100 ps of its ``tx_fclk<i>`` pin. The skew columns are the worst pin of the lane
against its forwarded clock on each edge, derates included, and the margin is what is left of the
100 ps. Both tables carry the constraints' 60 ps of setup uncertainty on top.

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

Clock trees (``make clock-check``, same layout and parasitics)
-------------------------------------------------------------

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

The output stage figure is the path from the ``tx_clk`` port through the tree and the output flops to
each ``tx_fclk<i>`` pin, against the 300 ps of the plan. The clock check names its corners slow and fast
(SS and FF).

=======================================  ===========  ===========
Figure at SS (ps)                        Release 1.0  Release 1.1
=======================================  ===========  ===========
core_clk skew and insertion              23.1, 325.8  19.9, 335.8
tx_clk skew and insertion                35.0, 182.0  41.0, 138.8
Transmit sub-tree and output stage       271.5        220.0
=======================================  ===========  ===========

core_clk insertion grew by 10 ps. The gating trial's layout, with the pins in the order that the pin
placer chose, had 321.2 ps on the flow's own extraction; holding the pin order of release 1.0 puts
core_clk at another place on the east edge, and the released layout has 335.8 ps on sign-off's
parasitics, 14.2 ps under the limit.
