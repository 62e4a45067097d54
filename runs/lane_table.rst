Lane hand-off table
===================

Made by ``make lane-table`` (scripts/lane_table.tcl) on the routed layout of run signoff-01 (commit ad3e225),
with parasitics extracted by the layout tool at each corner in a session of its own. Slack and skew are in
ps. The receive budget is 260 ps of stable data either side of each forwarded-clock edge, and the transmit
budget is a switch within 100 ps of the forwarded clock pin, with 60 ps of uncertainty in both.

====  ======  =============  ============  =============  ============  =============  =============  ============  ============  ===========
Lane  Corner  Rx setup rise  Rx hold rise  Rx setup fall  Rx hold fall  Tx setup rise  Tx setup fall  Tx hold rise  Tx hold fall  Tx pin skew
====  ======  =============  ============  =============  ============  =============  =============  ============  ============  ===========
0     slow    216.8          175.5         208.7          165.8         13.6           11.0           65.6          70.1          29.0
0     fast    225.2          192.6         224.2          191.7         26.2           24.4           77.8          82.0          15.6
1     slow    234.8          161.0         259.7          138.2         13.7           11.1           65.8          69.5          28.9
1     fast    231.7          189.9         244.4          179.2         26.3           24.4           77.9          81.5          15.6
2     slow    243.7          151.4         242.8          147.9         14.0           10.3           64.4          70.2          29.7
2     fast    240.3          180.5         241.4          179.0         26.4           24.1           77.0          82.0          15.9
3     slow    254.2          140.0         241.6          144.6         14.5           10.9           65.2          70.6          29.1
3     fast    242.6          178.6         237.2          183.5         26.7           24.3           77.5          82.2          15.7
====  ======  =============  ============  =============  ============  =============  =============  ============  ============  ===========
Lane table: pass

Clock trees (``make clock-check``, same layout)
----------------------------------------------


======  ========  ============  =======  =====  ======
Corner  Clock     Figure        Value    Limit  Result
======  ========  ============  =======  =====  ======
slow    core_clk  skew          26.7     80     pass
slow    core_clk  insertion     304.9    350    pass
slow    tx_clk    skew          29.3     80     pass
slow    tx_clk    insertion     164.0    350    pass
slow    core_clk  direct sinks  0        0      pass
slow    tx_clk    direct sinks  0        0      pass
slow    rx_fclk0  direct sinks  0        0      pass
slow    rx_fclk1  direct sinks  0        0      pass
slow    rx_fclk2  direct sinks  0        0      pass
slow    rx_fclk3  direct sinks  0        0      pass
slow    tx_fclk0  output stage  257.4    300    pass
slow    tx_fclk1  output stage  256.7    300    pass
slow    tx_fclk2  output stage  254.3    300    pass
slow    tx_fclk3  output stage  255.5    300    pass
fast    core_clk  skew          16.9     80     pass
fast    core_clk  insertion     203.8    350    pass
fast    tx_clk    skew          21.2     80     pass
fast    tx_clk    insertion     102.9    350    pass
======  ========  ============  =======  =====  ======
Clock tree check: pass
