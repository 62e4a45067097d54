Chip lane check on the hand-off views
=====================================

The lane hand-off table (``runs/lane_table.rst``) is timed on the flat routed block. The chip will time
the same pins through the block's Liberty view instead, so ``make chip-lane-check`` times the table again
at a small chip top and holds it to the block's figures within 2 ps. ``scripts/chip_top.py`` writes the
top from the hand-off netlist's port list: one instance ``u_fhp`` of ``sennar_fhp`` with every pin on a
top port of its own name and no wire model. ``scripts/chip_lane_check.tcl`` times one corner a session in
the router's timer, reading only the corner's standard-cell libraries, the view and the top.

The session constrains the top as the integration notes (sections Views and Clocks) tell the chip:

* ``core_clk``, ``tx_clk`` and ``rx_fclk0`` to ``rx_fclk3`` on their ports with the block's periods, and
  ``tx_fclk0`` to ``tx_fclk3`` as generated clocks of ``tx_clk`` on the block's pins, with the edges listed
  as the block's constraints list them. Every clock is propagated.
* The block's uncertainty (60 ps setup on the lane clocks, 8 ps hold) and 5% derates on cell and net
  delays only. The views' setup and hold tables carry the block's derates already, so checks are not
  derated.
* Sign-off's port driver ``BUFx4_ASAP7_75t_R`` on every input, clock ports included, and 4.0 fF on every
  output.
* The receive window and the transmit budget of the block's functional constraints, with the same
  multicycle and false paths on the transmit pins.

The figures follow ``scripts/lane_table.tcl``. The receive slack is taken at the block's own pins, where
the view places its setup and hold checks, and split by the capturing edge of ``rx_fclk<i>``. The transmit
skew is the data arrival against the forwarded clock arrival on the same edge, derates included and the
reconvergence credit taken off. ``scripts/chip_lane_check.py`` compares the 80 figures (4 lanes, SS and FF,
10 columns) with the committed table at its printed precision and ends with a ``PASS:`` or ``FAIL:`` line.
It exits with 1 on a difference over 2.0 ps, a missing row or column, or a file that it cannot parse.

Run on the release 1.4 views
----------------------------

On the views of run signoff-12 (layout 0a3ba2a270c8) the check read transmit skew on the rising edge 347.7
to 355.6 ps above the block's table at SS and 180.9 to 188.6 ps at FF (run chip-lane-05). The late rising
arcs of every transmit data, frame and ``tx_fclk`` pin were 528 ps at SS, the path from the transmit reset
synchroniser through the new pin gate. The block's constraints make that path false, and stop tx_clk there
as a clock, but the port sweep that writes the views did not carry the exception. The Liberty check of
``make handoff-check`` reads the same sweep constraints in both of its sessions, so it agreed with the views.

The sweep constraints now carry the false path, and the check skips paths that start at an input port,
which are the resets' combinational arcs. On the rebuilt views (run chip-lane-06):

::

    0     SS      Tx skew rise   45.9   29.5       +16.4       fail
    0     SS      Tx skew fall   48.8   31.4       +17.4       fail
    2     SS      Rx hold fall   154.6  159.0      -4.4        fail
    0     FF      Rx hold fall   192.2  194.6      -2.4        fail
    3     FF      Tx skew rise   26.4   16.5       +9.9        fail
    FAIL: 38 of 80 figures differ by more than 2.0 ps (worst +17.4 ps, lane 0 at SS, Tx skew fall)

The transmit skew reads 9.9 to 17.4 ps above the block, as in release 1.2, because a view has no common
clock path on which to take the derates off. Receive lane 0 reads up to 2.4 ps and lane 2 up to 4.4 ps
below the block, and lanes 1 and 3 agree within 2 ps. The cause for lane 2 has not been traced. The
check stays failing and listed.

Run on the release 1.1 views
----------------------------

The views of release 1.1.1 (``build/handoff/sennar_fhp_func_SS.lib`` and ``_FF.lib``) did not exist when
we started, so we ran the check on the views that ``make handoff`` wrote for release run release-02 (layout
of commit 625a2a4), with ``CHIP_DIR`` pointed at a scratch folder under /var/cache/sennar::

    make -f Makefile -f mk/chip_check.mk chip-lane-check chip-lane-check-cases PNR_THREADS=4 \
        CHIP_VIEW=/var/cache/sennar/clean3_build/handoff/sennar_fhp_%.lib \
        CHIP_NETLIST=/var/cache/sennar/clean3_build/handoff/sennar_fhp.v CHIP_DIR=...

Each corner took about a second in the timer (``Chip lane check SS: 4 lanes in 0.8 s``, FF 0.9 s), and
``make chip-lane-check`` took 2.6 s of wall time with the top written. The check failed:

::

    Chip lane check against runs/lane_table.rst, in ps (corner SS, view /var/cache/sennar/clean3_build/handoff/sennar_fhp_SS.lib; corner FF, view /var/cache/sennar/clean3_build/handoff/sennar_fhp_FF.lib)

    ====  ======  =============  =====  =========  ==========  ======
    Lane  Corner  Column         Chip   Reference  Difference  Result
    ====  ======  =============  =====  =========  ==========  ======
    0     SS      Rx setup rise  208.5  212.8      -4.3        fail
    0     SS      Rx hold rise   186.1  180.9      +5.2        fail
    0     SS      Rx setup fall  188.1  193.0      -4.9        fail
    0     SS      Rx hold fall   177.2  171.1      +6.1        fail
    0     SS      Rx window      260.0  260.0      +0.0        pass
    0     SS      Rx margin      177.2  171.1      +6.1        fail
    0     SS      Tx skew rise   39.4   26.3       +13.1       fail
    0     SS      Tx skew fall   42.2   28.4       +13.8       fail
    0     SS      Tx budget      100.0  100.0      +0.0        pass
    0     SS      Tx margin      57.8   71.6       -13.8       fail
    1     SS      Rx setup rise  219.6  222.5      -2.9        fail
    1     SS      Rx hold rise   169.1  165.5      +3.6        fail
    1     SS      Rx setup fall  212.5  216.0      -3.5        fail
    1     SS      Rx hold fall   158.7  154.2      +4.5        fail
    1     SS      Rx window      260.0  260.0      +0.0        pass
    1     SS      Rx margin      158.7  154.2      +4.5        fail
    1     SS      Tx skew rise   39.3   26.4       +12.9       fail
    1     SS      Tx skew fall   42.0   28.3       +13.7       fail
    1     SS      Tx budget      100.0  100.0      +0.0        pass
    1     SS      Tx margin      58.0   71.7       -13.7       fail
    2     SS      Rx setup rise  206.9  210.9      -4.0        fail
    2     SS      Rx hold rise   183.7  178.9      +4.8        fail
    2     SS      Rx setup fall  199.2  203.6      -4.4        fail
    2     SS      Rx hold fall   167.1  161.5      +5.6        fail
    2     SS      Rx window      260.0  260.0      +0.0        pass
    2     SS      Rx margin      167.1  161.5      +5.6        fail
    2     SS      Tx skew rise   38.7   26.3       +12.4       fail
    2     SS      Tx skew fall   42.2   29.1       +13.1       fail
    2     SS      Tx budget      100.0  100.0      +0.0        pass
    2     SS      Tx margin      57.8   70.9       -13.1       fail
    3     SS      Rx setup rise  225.2  228.2      -3.0        fail
    3     SS      Rx hold rise   165.2  161.6      +3.6        fail
    3     SS      Rx setup fall  206.7  210.2      -3.5        fail
    3     SS      Rx hold fall   161.6  157.0      +4.6        fail
    3     SS      Rx window      260.0  260.0      +0.0        pass
    3     SS      Rx margin      161.6  157.0      +4.6        fail
    3     SS      Tx skew rise   39.5   26.7       +12.8       fail
    3     SS      Tx skew fall   41.4   28.1       +13.3       fail
    3     SS      Tx budget      100.0  100.0      +0.0        pass
    3     SS      Tx margin      58.6   71.9       -13.3       fail
    0     FF      Rx setup rise  228.9  233.4      -4.5        fail
    0     FF      Rx hold rise   187.9  182.3      +5.6        fail
    0     FF      Rx setup fall  225.2  230.5      -5.3        fail
    0     FF      Rx hold fall   186.8  180.1      +6.7        fail
    0     FF      Rx window      260.0  260.0      +0.0        pass
    0     FF      Rx margin      186.8  180.1      +6.7        fail
    0     FF      Tx skew rise   22.1   14.1       +8.0        fail
    0     FF      Tx skew fall   24.1   15.3       +8.8        fail
    0     FF      Tx budget      100.0  100.0      +0.0        pass
    0     FF      Tx margin      75.9   84.7       -8.8        fail
    1     FF      Rx setup rise  230.6  233.9      -3.3        fail
    1     FF      Rx hold rise   184.8  180.9      +3.9        fail
    1     FF      Rx setup fall  230.1  234.0      -3.9        fail
    1     FF      Rx hold fall   183.1  178.4      +4.7        fail
    1     FF      Rx window      260.0  260.0      +0.0        pass
    1     FF      Rx margin      183.1  178.4      +4.7        fail
    1     FF      Tx skew rise   21.7   13.8       +7.9        fail
    1     FF      Tx skew fall   23.8   15.3       +8.5        fail
    1     FF      Tx budget      100.0  100.0      +0.0        pass
    1     FF      Tx margin      76.2   84.7       -8.5        fail
    2     FF      Rx setup rise  227.1  231.1      -4.0        fail
    2     FF      Rx hold rise   188.4  183.6      +4.8        fail
    2     FF      Rx setup fall  225.9  230.5      -4.6        fail
    2     FF      Rx hold fall   186.5  180.9      +5.6        fail
    2     FF      Rx window      260.0  260.0      +0.0        pass
    2     FF      Rx margin      186.5  180.9      +5.6        fail
    2     FF      Tx skew rise   21.3   13.8       +7.5        fail
    2     FF      Tx skew fall   23.7   15.6       +8.1        fail
    2     FF      Tx budget      100.0  100.0      +0.0        pass
    2     FF      Tx margin      76.3   84.4       -8.1        fail
    3     FF      Rx setup rise  235.0  238.3      -3.3        fail
    3     FF      Rx hold rise   181.1  177.1      +4.0        fail
    3     FF      Rx setup fall  230.4  234.5      -4.1        fail
    3     FF      Rx hold fall   182.2  177.3      +4.9        fail
    3     FF      Rx window      260.0  260.0      +0.0        pass
    3     FF      Rx margin      181.1  177.1      +4.0        fail
    3     FF      Tx skew rise   22.0   14.2       +7.8        fail
    3     FF      Tx skew fall   23.4   15.1       +8.3        fail
    3     FF      Tx budget      100.0  100.0      +0.0        pass
    3     FF      Tx margin      76.6   84.9       -8.3        fail
    ====  ======  =============  =====  =========  ==========  ======
    FAIL: 64 of 80 figures differ by more than 2.0 ps (worst +13.8 ps, lane 0 at SS, Tx skew fall)

The chip reads every receive setup slack 2.9 to 5.3 ps lower, every receive hold slack 3.6 to 6.7 ps
higher and every transmit skew 7.5 to 13.8 ps larger than the block's table. Only the two constant
columns agree. Both differences have a cause outside the chip session, and the 2 ps bound stays.

Transmit skew: no reconvergence credit in a view
------------------------------------------------

Inside the block the data pins and ``tx_fclk<i>`` share the ``tx_clk`` tree down to the output stage. The
block's timer takes the derate on that common part back as reconvergence credit. The view gives each pin
one clock-to-output arc from the ``tx_clk`` pin, so the chip derates the whole arc, late for the data and
early for the clock, and finds no common point. The worst path of lane 0 at SS, falling edge, ends at
``tx_frm0``. On sign-off's parasitics the block's report has::

                1017.30 1017.30   clock tx_fclk0 (fall edge)
                 177.43 1194.73   clock network delay (propagated)
                 -60.00 1134.73   clock uncertainty
                  14.20 1148.93   clock reconvergence pessimism
                 100.00 1248.93   output external delay

with the data at 1237.29 ps, and the chip's report has::

                1017.30 1017.30   clock tx_fclk0 (fall edge)
                 175.25 1192.55   clock network delay (propagated)
                 -60.00 1132.55   clock uncertainty
                   0.00 1132.55   clock reconvergence pessimism
                 100.00 1232.55   output external delay

with the data at 1234.78 ps.

The credit of each lane's worst path is 12.7 to 14.2 ps at SS and 7.7 to 9.2 ps at FF. We read it with
``check_crpr`` in a block session of our own, which is not in the repository. Without the credit, the
block's skew on the hand-off parasitics is within 0.5 ps of the chip's on every lane, edge and corner.
No setting of the chip can give the credit back from these views. The chip reads at most 42.2 ps of skew
against the 100 ps budget.

Receive slack: the hand-off parasitics are not sign-off's
---------------------------------------------------------

The views are written from the hand-off extraction (``make handoff``), and the lane table from the
parasitics that sign-off run signoff-05 extracted. Both files hold the same net capacitance (69.675 pF),
but sign-off's holds twice the resistance (22.1 Mohm over 590,278 resistors, against 11.3 Mohm over
442,003). The difference sits in the vias, where sign-off takes the kit's resistances. The net of
``rx_d0[2]`` shows it::

    sign-off    2 rx_d0[2] *161:13 44.6308        4 *161:15 *769612:A 17.2
    hand-off    2 rx_d0[2] *161:13 11.3288        4 *161:15 *769612:A 0.563166

On the lane clocks' trees this moves the capture clock. In the hold path of lane 0 at SS the clock
reaches ``u_rx_lane0.capture_rise[0]`` at 144.48 ps on sign-off's parasitics and 139.25 ps on the
hand-off's, while the data arrives at 339.03 ps and 338.92 ps. We ran ``scripts/lane_table.tcl`` on the
routed layout with ``LANE_SPEF_DIR`` set to a folder whose ``SS.spef`` and ``FF.spef`` link to the hand-off
files. That block table and the chip agree within 0.7 ps on every receive figure:

=================================  ==================  ==================  ==================
Difference (ps), chip minus        Receive setup       Receive hold        Transmit skew
=================================  ==================  ==================  ==================
block table, SS                    -4.9 to -2.9        +3.6 to +6.1        +12.4 to +13.8
block table, FF                    -5.3 to -3.3        +3.9 to +6.7        +7.5 to +8.8
block on hand-off parasitics, SS   +0.1 to +0.5        -0.6 to -0.1        +0.3 to +0.5 (1)
block on hand-off parasitics, FF   +0.0 to +0.4        -0.7 to -0.1        +0.3 to +0.4 (1)
=================================  ==================  ==================  ==================

(1) against the block's skew without the reconvergence credit.

So the chip reads the receive hold slack of these views up to 6.7 ps higher than sign-off's parasitics
give, which flatters hold at the chip. Views written from sign-off's parasitics would remove this part.
The transmit part stays with any view that has no common clock point.

Damaged views
-------------

``make chip-lane-check-cases`` makes two damaged SS views with ``scripts/shift_view_arcs.py``: every
``setup_rising`` table of lane 1 raised by 3 ps (10 tables on ``rx_d1[0]`` to ``rx_d1[3]`` and
``rx_frm1``), and the ``rising_edge`` arcs of ``tx_fclk2`` made 3 ps earlier. It compares each with the
block's table and with the chip's own table of the clean views, which the same run writes, and also
compares a session file without lane 2. With the 1.1 views the clean case against the block's table
fails, so the target fails, and the damaged views fail against the block's table for the reasons above.
Against the chip's own table each damage shows alone::

    clean_block: fail, expected pass: FAIL: 64 of 80 figures differ by more than 2.0 ps (worst +13.8 ps, lane 0 at SS, Tx skew fall)
    rx_raised_block: fail, expected fail: FAIL: 64 of 80 figures differ by more than 2.0 ps (worst +13.8 ps, lane 0 at SS, Tx skew fall)
    tx_moved_block: fail, expected fail: FAIL: 64 of 80 figures differ by more than 2.0 ps (worst +15.3 ps, lane 2 at SS, Tx skew rise)
    clean_own: pass, expected pass: PASS: 80 figures of 4 lanes at SS and FF within 2.0 ps of .../own_table.rst (largest difference +0.0 ps, lane 0 at SS, Rx setup rise)
    rx_raised_own: fail, expected fail: FAIL: 1 of 80 figures differ by more than 2.0 ps (worst -3.0 ps, lane 1 at SS, Rx setup rise)
    tx_moved_own: fail, expected fail: FAIL: 1 of 80 figures differ by more than 2.0 ps (worst +2.9 ps, lane 2 at SS, Tx skew rise)
    no_lane2_own: fail, expected fail: FAIL: 1 row missing (lane 2 at SS from the chip), 0 of 70 figures differ by more than 2.0 ps

The moved clock edge gives 2.9 ps and not 3 because the chip derates the arc by 0.95. The session also
stops with an error, and no row file, on a view without the ``sennar_fhp`` cell or a lane without a path.

Release 1.1.1 views
-------------------

Run chip-lane-02 checked the views of release 1.1.1 (commit 6c6ae1e, ``views/``), made from the layout of
625a2a4 with the hand-off parasitics that now carry the platform's via resistance, with ``make
chip-lane-check``. The receive figures agree with the block's table within 0.8 ps. The transmit skew stays
8.0 to 14.4 ps above it at SS and FF, the reconvergence credit that no view can carry, so the check fails::

    ====  ======  =============  =====  =========  ==========  ======
    Lane  Corner  Column         Chip   Reference  Difference  Result
    ====  ======  =============  =====  =========  ==========  ======
    0     SS      Rx setup rise  213.0  212.8      +0.2        pass
    0     SS      Rx hold rise   180.7  180.9      -0.2        pass
    0     SS      Rx setup fall  193.2  193.0      +0.2        pass
    0     SS      Rx hold fall   170.8  171.1      -0.3        pass
    0     SS      Rx margin      170.8  171.1      -0.3        pass
    0     SS      Tx skew rise   39.8   26.3       +13.5       fail
    0     SS      Tx skew fall   42.8   28.4       +14.4       fail
    1     SS      Rx setup rise  223.0  222.5      +0.5        pass
    1     SS      Rx hold rise   164.9  165.5      -0.6        pass
    1     SS      Rx setup fall  216.5  216.0      +0.5        pass
    1     SS      Rx hold fall   153.6  154.2      -0.6        pass
    1     SS      Rx margin      153.6  154.2      -0.6        pass
    1     SS      Tx skew rise   39.7   26.4       +13.3       fail
    1     SS      Tx skew fall   42.5   28.3       +14.2       fail
    2     SS      Rx setup rise  211.2  210.9      +0.3        pass
    2     SS      Rx hold rise   178.4  178.9      -0.5        pass
    2     SS      Rx setup fall  204.0  203.6      +0.4        pass
    2     SS      Rx hold fall   161.0  161.5      -0.5        pass
    2     SS      Rx margin      161.0  161.5      -0.5        pass
    2     SS      Tx skew rise   39.2   26.3       +12.9       fail
    2     SS      Tx skew fall   42.6   29.1       +13.5       fail
    3     SS      Rx setup rise  228.7  228.2      +0.5        pass
    3     SS      Rx hold rise   161.0  161.6      -0.6        pass
    3     SS      Rx setup fall  210.8  210.2      +0.6        pass
    3     SS      Rx hold fall   156.3  157.0      -0.7        pass
    3     SS      Rx margin      156.3  157.0      -0.7        pass
    3     SS      Tx skew rise   39.8   26.7       +13.1       fail
    3     SS      Tx skew fall   41.9   28.1       +13.8       fail
    0     FF      Rx setup rise  233.5  233.4      +0.1        pass
    0     FF      Rx hold rise   182.1  182.3      -0.2        pass
    0     FF      Rx setup fall  230.7  230.5      +0.2        pass
    0     FF      Rx hold fall   180.0  180.1      -0.1        pass
    0     FF      Rx margin      180.0  180.1      -0.1        pass
    0     FF      Tx skew rise   22.7   14.1       +8.6        fail
    0     FF      Tx skew fall   24.8   15.3       +9.5        fail
    1     FF      Rx setup rise  234.3  233.9      +0.4        pass
    1     FF      Rx hold rise   180.3  180.9      -0.6        pass
    1     FF      Rx setup fall  234.5  234.0      +0.5        pass
    1     FF      Rx hold fall   177.6  178.4      -0.8        pass
    1     FF      Rx margin      177.6  178.4      -0.8        pass
    1     FF      Tx skew rise   22.2   13.8       +8.4        fail
    1     FF      Tx skew fall   24.6   15.3       +9.3        fail
    2     FF      Rx setup rise  231.4  231.1      +0.3        pass
    2     FF      Rx hold rise   183.2  183.6      -0.4        pass
    2     FF      Rx setup fall  230.9  230.5      +0.4        pass
    2     FF      Rx hold fall   180.4  180.9      -0.5        pass
    2     FF      Rx margin      180.4  180.9      -0.5        pass
    2     FF      Tx skew rise   21.8   13.8       +8.0        fail
    2     FF      Tx skew fall   24.3   15.6       +8.7        fail
    3     FF      Rx setup rise  238.8  238.3      +0.5        pass
    3     FF      Rx hold rise   176.5  177.1      -0.6        pass
    3     FF      Rx setup fall  235.1  234.5      +0.6        pass
    3     FF      Rx hold fall   176.5  177.3      -0.8        pass
    3     FF      Rx margin      176.5  177.1      -0.6        pass
    3     FF      Tx skew rise   22.4   14.2       +8.2        fail
    3     FF      Tx skew fall   24.1   15.1       +9.0        fail
    ====  ======  =============  =====  =========  ==========  ======
    FAIL: 24 of 80 figures differ by more than 2.0 ps (worst +14.4 ps, lane 0 at SS, Tx skew fall)

The window and budget columns agree and are left out above. Before the via resistance was set, the same
views' receive figures were 3 to 7 ps off. ``make chip-lane-check-cases`` on these views gave::

    clean_block: fail, expected pass: FAIL: 24 of 80 figures differ by more than 2.0 ps (worst +14.4 ps, lane 0 at SS, Tx skew fall)
    rx_raised_own: fail, expected fail: FAIL: 1 of 80 figures differ by more than 2.0 ps (worst -3.0 ps, lane 1 at SS, Rx setup rise)
    tx_moved_own: fail, expected fail: FAIL: 1 of 80 figures differ by more than 2.0 ps (worst +2.8 ps, lane 2 at SS, Tx skew rise)
    no_lane2_own: fail, expected fail: FAIL: 1 row missing (lane 2 at SS from the chip), 0 of 70 figures differ by more than 2.0 ps

with ``clean_own`` passing. The target still exits with 1 on the clean case against the block's table.

Release 1.2 views
-----------------

Run chip-lane-03 checked the views that ``make handoff`` wrote in the clean checkout of sign-off run
signoff-09 (layout of d57954c, the same files as ``views/``) against the 1.2 lane table, with ``make
chip-lane-check CHIP_TABLE=runs/lane_table.rst``. The hand-off parasitics equal sign-off's there (604,123
resistors, 22.48 Mohm in both). The transmit skew reads 10.3 to 16.7 ps above the block's table, the
reconvergence credit as before, and the falling-edge hold of lane 0, with its margin, now misses the
2.0 ps bound at SS and FF, so the check fails::

    ====  ======  =============  =====  =========  ==========  ======
    Lane  Corner  Column         Chip   Reference  Difference  Result
    ====  ======  =============  =====  =========  ==========  ======
    0     SS      Rx setup rise  225.1  223.8      +1.3        pass
    0     SS      Rx hold rise   170.9  172.5      -1.6        pass
    0     SS      Rx setup fall  246.7  245.0      +1.7        pass
    0     SS      Rx hold fall   144.8  147.0      -2.2        fail
    0     SS      Rx margin      144.8  147.0      -2.2        fail
    0     SS      Tx skew rise   42.4   26.8       +15.6       fail
    0     SS      Tx skew fall   44.9   28.2       +16.7       fail
    0     SS      Tx margin      55.1   71.8       -16.7       fail
    1     SS      Rx setup rise  235.2  234.8      +0.4        pass
    1     SS      Rx hold rise   155.9  156.3      -0.4        pass
    1     SS      Rx setup fall  227.1  226.6      +0.5        pass
    1     SS      Rx hold fall   145.8  146.4      -0.6        pass
    1     SS      Rx margin      145.8  146.4      -0.6        pass
    1     SS      Tx skew rise   42.2   26.6       +15.6       fail
    1     SS      Tx skew fall   44.5   28.0       +16.5       fail
    1     SS      Tx margin      55.5   72.0       -16.5       fail
    2     SS      Rx setup rise  210.4  210.0      +0.4        pass
    2     SS      Rx hold rise   179.4  179.8      -0.4        pass
    2     SS      Rx setup fall  229.1  228.6      +0.5        pass
    2     SS      Rx hold fall   142.3  142.8      -0.5        pass
    2     SS      Rx margin      142.3  142.8      -0.5        pass
    2     SS      Tx skew rise   41.2   26.1       +15.1       fail
    2     SS      Tx skew fall   44.6   28.5       +16.1       fail
    2     SS      Tx margin      55.4   71.5       -16.1       fail
    3     SS      Rx setup rise  198.8  198.4      +0.4        pass
    3     SS      Rx hold rise   192.8  193.2      -0.4        pass
    3     SS      Rx setup fall  215.2  214.8      +0.4        pass
    3     SS      Rx hold fall   158.0  158.5      -0.5        pass
    3     SS      Rx margin      158.0  158.5      -0.5        pass
    3     SS      Tx skew rise   42.0   26.8       +15.2       fail
    3     SS      Tx skew fall   43.9   27.8       +16.1       fail
    3     SS      Tx margin      56.1   72.2       -16.1       fail
    0     FF      Rx setup rise  223.9  222.4      +1.5        pass
    0     FF      Rx hold rise   197.3  199.2      -1.9        pass
    0     FF      Rx setup fall  235.5  233.5      +2.0        pass
    0     FF      Rx hold fall   186.8  189.3      -2.5        fail
    0     FF      Rx margin      186.8  189.3      -2.5        fail
    0     FF      Tx skew rise   24.7   14.4       +10.3       fail
    0     FF      Tx skew fall   26.9   15.2       +11.7       fail
    0     FF      Tx margin      73.1   84.8       -11.7       fail
    1     FF      Rx setup rise  236.9  236.6      +0.3        pass
    1     FF      Rx hold rise   179.5  179.8      -0.3        pass
    1     FF      Rx setup fall  237.4  237.0      +0.4        pass
    1     FF      Rx hold fall   176.3  176.8      -0.5        pass
    1     FF      Rx margin      176.3  176.8      -0.5        pass
    1     FF      Tx skew rise   24.5   14.2       +10.3       fail
    1     FF      Tx skew fall   26.7   15.1       +11.6       fail
    1     FF      Tx margin      73.3   84.9       -11.6       fail
    2     FF      Rx setup rise  227.7  227.4      +0.3        pass
    2     FF      Rx hold rise   187.5  187.9      -0.4        pass
    2     FF      Rx setup fall  239.9  239.5      +0.4        pass
    2     FF      Rx hold fall   173.9  174.5      -0.6        pass
    2     FF      Rx margin      173.9  174.5      -0.6        pass
    2     FF      Tx skew rise   23.9   14.0       +9.9        fail
    2     FF      Tx skew fall   26.5   15.3       +11.2       fail
    2     FF      Tx margin      73.5   84.7       -11.2       fail
    3     FF      Rx setup rise  220.5  220.2      +0.3        pass
    3     FF      Rx hold rise   194.2  194.6      -0.4        pass
    3     FF      Rx setup fall  234.0  233.7      +0.3        pass
    3     FF      Rx hold fall   178.7  179.2      -0.5        pass
    3     FF      Rx margin      178.7  179.2      -0.5        pass
    3     FF      Tx skew rise   24.2   14.3       +9.9        fail
    3     FF      Tx skew fall   26.1   15.0       +11.1       fail
    3     FF      Tx margin      73.9   85.0       -11.1       fail
    ====  ======  =============  =====  =========  ==========  ======
    FAIL: 28 of 80 figures differ by more than 2.0 ps (worst +16.7 ps, lane 0 at SS, Tx skew fall)

The window and budget columns agree and are left out above. Lanes 1 to 3 agree within 0.6 ps on every
receive figure. Lane 0 reads 1.3 to 2.5 ps apart, because its receive tree changed: the tree builder placed
the tree's root buffer ``clkbuf_0_rx_fclk0`` 78.8 um from the west edge (the other lanes' roots lie 2.3 to
16.1 um from it), so the pin drives 8.4 fF of wire. The view gives the pin a lumped 10.74 fF (2.51 fF in
1.1.1, 3.6 to 4.2 fF on the other lanes now), and the chip's driver sees that load without the wire's
resistance. We take this to be the cause, but did not time the block with a lumped load on the pin to
confirm it. The lane table itself meets every budget (``runs/lane_table.rst``).

A trial (run trial-lane-roots, not released) moved the first buffer of tx_clk and of each lane clock beside
its pin after the tree was built, and legalised it. On the flow's own extraction the least receive margin
rose from 143.2 to 148.5 ps and the transmit output stage fell from 234.8 to 198.9 ps at SS, but tx_clk
skew rose from 29.4 to 58.1 ps, because the tree had been balanced from the old place. The roots must be
placed before the tree is built, which is left for a later release.

Not covered
-----------

- TT, shift mode, and every port outside the lanes.
- Chip wires and the chip's own clock tree. The top's nets are ideal.
- Sign-off's timer. The block's table and the chip session both come from the router's timer, so a fault
  shared by that timer and its model writer would not show.
- The damaged views at FF.
