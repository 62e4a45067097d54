Lane hand-off table
===================

Made by ``scripts/lane_table.tcl`` (``make lane-table``) on the routed layout of commit f80082c, with the
parasitics that sign-off run signoff-02 extracted and judged (``SS.spef`` and ``FF.spef`` of its
``parasitics`` folder), each corner timed in a session of its own. Slack and skew are in ps.

The receive budget is data stable 260 ps either side of each ``rx_fclk<i>`` edge at the pins. The four
receive columns are the setup and hold slack of the capture flops against that window, on the rising and
the falling edge, and the margin is the least of them. The transmit budget is that every data and frame
pin switches within 100 ps of its ``tx_fclk<i>`` pin. The skew columns are the worst pin of the lane
against its forwarded clock on each edge, derates included, and the margin is what is left of the
100 ps. Both tables carry the constraints' 60 ps of setup uncertainty on top.

::

    Lane hand-off, slack and pin skew in ps (final.def, parasitics of run signoff-02)
    
    ====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========
    Lane  Corner  Rx setup rise  Rx hold rise  Rx setup fall  Rx hold fall  Rx window  Rx margin  Tx skew rise  Tx skew fall  Tx budget  Tx margin
    ====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========
    0     SS      200.9          194.3         220.2          163.0         260.0      163.0      26.2          28.7          100.0      71.3     
    0     FF      219.0          199.8         232.7          185.7         260.0      185.7      13.9          15.4          100.0      84.6     
    1     SS      209.9          186.8         232.5          159.4         260.0      159.4      26.1          26.4          100.0      73.6     
    1     FF      220.3          200.5         232.6          189.2         260.0      189.2      14.0          14.1          100.0      85.9     
    2     SS      210.4          186.1         232.7          159.2         260.0      159.2      26.5          28.8          100.0      71.2     
    2     FF      221.2          199.6         233.8          187.7         260.0      187.7      14.1          15.5          100.0      84.5     
    3     SS      207.5          186.3         226.7          155.1         260.0      155.1      26.7          27.9          100.0      72.1     
    3     FF      223.4          194.4         237.5          179.6         260.0      179.6      14.2          15.0          100.0      85.0     
    ====  ======  =============  ============  =============  ============  =========  =========  ============  ============  =========  =========
    Lane table: pass

Every lane meets its budget at SS and FF. The least receive margin is 155.1 ps (lane 3, falling-edge
hold at SS) and the largest transmit pin skew 28.8 ps (lane 2, falling edge at SS).

Clock trees (``make clock-check``, same layout and parasitics)
-------------------------------------------------------------

::

    Clock trees in ps (final.def, parasitics of run signoff-02)
    
    ======  ========  ============  =======  =====  ======
    Corner  Clock     Figure        Value    Limit  Result
    ======  ========  ============  =======  =====  ======
    slow    core_clk  skew          23.1     80     pass
    slow    core_clk  insertion     325.8    350    pass
    slow    tx_clk    skew          35.0     80     pass
    slow    tx_clk    insertion     182.0    350    pass
    slow    core_clk  direct sinks  0        0      pass
    slow    tx_clk    direct sinks  0        0      pass
    slow    rx_fclk0  direct sinks  0        0      pass
    slow    rx_fclk1  direct sinks  0        0      pass
    slow    rx_fclk2  direct sinks  0        0      pass
    slow    rx_fclk3  direct sinks  0        0      pass
    slow    tx_fclk0  output stage  271.5    300    pass
    slow    tx_fclk1  output stage  268.2    300    pass
    slow    tx_fclk2  output stage  267.1    300    pass
    slow    tx_fclk3  output stage  267.0    300    pass
    fast    core_clk  skew          25.4     80     pass
    fast    core_clk  insertion     220.7    350    pass
    fast    tx_clk    skew          26.3     80     pass
    fast    tx_clk    insertion     120.3    350    pass
    ======  ========  ============  =======  =====  ======
    Clock tree check: pass

The output stage figure is the path from the ``tx_clk`` port through the tree and the output flops to
each ``tx_fclk<i>`` pin, against the 300 ps of the plan. The clock check names its corners slow and fast
(SS and FF).
