Downlink MAC port, size check and classifier at core_clk 800 ps
===============================================================

The speed survey at 800 ps (record "Speed survey of release 1.1.1 at core_clk 800 ps", run survey-800) left
five downlink families between 47 and 96 ps of setup slack: the MAC input ``dl_axis_tvalid`` into the
parser's beat register, the beat register into the classifier's symbol products, the classifier's distance
subtracts, the write queue count into ``dl_axis_tready``, and ``PRBS_PER_SYMBOL`` into the size and range
checks. ``dl_axis_tvalid`` arrives 380 ps after the mean core_clk arrival at the port registers, which
leaves 390 ps inside the block less setup. Commits 5206f5a and 5c288bc change the parser, the classifier
and the register block. Nothing seen at the ports moves: the playout latency, the cycle in which a
packet's class is decided, the initialisation pass, the register port and ``dl_axis_tready`` in every cycle
are those of the parent commit 1a273dc.

Changes
-------

Beat register and ready (finding R18, downlink half). ASAP7 flops have no enable, so the load enable
``tvalid & tready`` drove a hold multiplexer on each of the 73 bits of ``beat_bytes``, ``beat_keep``
and ``beat_last``. Every reader of those bits is qualified by ``beat_valid`` (the position counter, the
header registers, the PRB assembly, the packet end and the write queue), so the beat register now loads
in every cycle and ``dl_axis_tvalid`` reaches only the ``beat_valid`` flop and the ready select. No stage
and no latency is added.

``dl_axis_tready`` stays a register with the same function as before, room in the write queue for the
beat in the beat register and one more. The old form added push, pop and accept to the count and compared
the sum with the depth. The new form compares the registered count with the depth for each step from -1
to +2 ahead of them, then selects by push, by accept and last by pop, the two latest signals. The sentence
of the interface specification (Downlink) therefore stands. The survey's suggestion, a registered count
against a threshold lowered by one beat's records, lowers ``dl_axis_tready`` in cycles where the parent
keeps it high (case ``ready_lowered`` below differs from cycle 291 on, and the stream run takes 74,546
cycles against 73,618), so it was not taken.

Size and range check. The register block writes ``full_payload_size`` = 14 + 28 x ``PRBS_PER_SYMBOL``
and ``range_limit`` = -1 - ``PRBS_PER_SYMBOL`` (12 bits) in the same cycle as ``PRBS_PER_SYMBOL``, from
reset and at every accepted write, so no cycle of the register port moves. In the header cycle the parser
splits on numPrbu:

- numPrbu = 0 (N = ``PRBS_PER_SYMBOL``): the payload size is compared with ``full_payload_size``, and the
  range fails when startPrbu is not 0, or when ``PRBS_PER_SYMBOL`` is 0. The register never holds 0, but
  the term keeps the rule N = 0 as it was.
- numPrbu > 0: the payload size is compared with 14 + 28 x numPrbu from the beat alone, and the range fails
  when startPrbu + numPrbu + ``range_limit`` is not negative, which is startPrbu + N above
  ``PRBS_PER_SYMBOL``.

``PRBS_PER_SYMBOL`` still gives the PRB count of a packet with numPrbu = 0, through a multiplexer into
``packet_prbs`` with no arithmetic behind it.

Classifier (finding R23). Both symbol indices are now formed as (frame x 10 + subframe) x 28 + (slot x 14
+ symbol) over two stages, the small sums in the first and the product and sum in the second:

- Packet: the sums in the start cycle straight from the beat register, ``packet_index`` in the next.
  These stages load every cycle and carry the parity along, and ``start_delay`` still takes the class
  three cycles after the start.
- N: the sums in the sample stage from ``cur_sym``, the index in the context stage, and in the now stage
  ``now_index`` with ``now_up`` and ``now_down``, the index less and plus the symbol cycle (71,680).
  len(N) + len(N+1) is summed in the sample stage.
- Each distance is a two-operand subtract of ``packet_index`` and one index of N, where two of the three
  carried the symbol cycle as a third operand, and ``remaining_two`` is a two-operand subtract.

Every term of N, the wrapped indices and the length sum included, comes from one sample of ``cur_sym``
taken with the elapsed count and the lock, and travels beside the lock, so a packet sampled in the strobe
cycle meets the new N with its new lock. All sums are exact (the largest index is 72,765, and every
distance fits 19 signed bits), so the classes are those of the old arithmetic. The class is still decided
from the symbol time, elapsed count and locks of the cycle in which beat 1 of the packet is taken at the
port, and the window sweep probe reads the same names.

Survey
------

``make speed-survey CORE_PERIOD_PS=800.0 PNR_THREADS=4`` on 1a273dc gives every figure of run survey-800
again to the tenth of a picosecond, so four threads change nothing. The same on 5c288bc is run
dl-survey-800. Worst setup slack at SS in ps, after the tree (CTS) and after global route (GR):

.. list-table::
   :header-rows: 1

   * - Family
     - Worst path at 1.1.1
     - 1.1.1 CTS
     - 1.1.1 GR
     - 5c288bc CTS
     - 5c288bc GR
   * - port dl_axis_tvalid -> parser
     - tvalid into the beat register's enables
     - 82.3
     - 46.7
     - 93.2
     - 87.0
   * - parser -> classifier
     - ``beat_bytes`` to ``packet_frame``
     - 54.6
     - 50.8
     - 150.0
     - 126.7
   * - classifier -> classifier
     - ``now_index`` to ``distance_up``
     - 60.6
     - 58.8
     - 73.2
     - 74.8
   * - parser -> parser
     - ``queue_count_next`` and accept into ``dl_axis_tready``
     - 63.9
     - 59.5
     - 61.9
     - 54.0
   * - registers -> parser
     - ``prbs_per_symbol`` into ``bad_range``
     - 83.2
     - 95.8
     - 122.9
     - 172.7
   * - registers -> classifier
     - ``lead`` into ``late_one``
     - 99.1
     - 96.2
     - 23.0
     - 61.8
   * - port dl_axis_tdata -> parser
     - tdata into the beat register
     - 151.0
     - 115.3
     - 144.2
     - 85.8

The named groups of the parser table move as follows (CTS / GR): ``bad_size`` 88.9 / 85.8 to 211.1 /
164.6, ``bad_range`` 83.2 / 90.4 to 142.7 / 127.4, the class registers 117.0 / 116.8 to 174.3 / 176.0,
``distance_*`` 60.6 / 58.8 to 73.2 / 74.8. The worst path of ``dl_axis_tvalid`` now ends at
``dl_axis_tready``, and that of parser -> parser at ``queue_count`` (CTS) and ``next_tag_addr`` (GR)::

    Startpoint: dl_axis_tvalid (input port clocked by core_clk)
    Endpoint: u_downlink.u_parser.dl_axis_tready$_DFF_P_
      25.9  890.9 ^ _085701_/Y (OA211x2_ASAP7_75t_SL)
      50.4  941.3 ^ _085703_/Y (AO32x2_ASAP7_75t_SL)
             948.2   data arrival time
              93.2   slack (MET)

Two figures went down. Registers -> classifier is now the new sum of the two symbol lengths behind
``symbol_len0`` (23.0 ps after the tree, 61.8 after global route)::

    Startpoint: u_regs.symbol_len0[0]$_DFFE_PP_
    Endpoint: u_downlink.u_parser.u_classify.sample_len_two[15]$_DFF_P_
      18.0 1005.9 v _076925_/SN (FAx1_ASAP7_75t_L)
      31.2 1037.1 v _076926_/Y (AO22x1_ASAP7_75t_SL)
              23.0   slack (MET)

The MAC data inputs lost 7 ps after the tree and 30 ps after global route, where the beat register's D pins
now sit right behind the ports and take hold buffers. The whole design's worst setup is 3.4 ps after the
tree and 22.1 ps after global route, both on ``ul_axis_tready`` -> framebuf (-0.3 ps on the reorder SRAMs
and 35.7 ps in survey-800), with hold above 6.6 ps.

The figures move with any change of the netlist. Synthesis brings every path to about the same estimate
and then saves area, so a path whose RTL is unchanged can move by tens of picoseconds. Six surveys of
versions on the way had classifier -> classifier from 11.2 to 73.2 ps after the tree with the same
distance stage, and ``remaining_two``, unchanged in three of them, from 11.2 to 29.3 ps there against 67.9
at 1.1.1. One of them
wrote len(N) + len(N+1) at register write, as the size term is, which took registers -> classifier back
above 100 ps but left classifier -> classifier at 22.1 and the data inputs at 47.0 after global route, so it
was not kept. The table above is the version committed.

Directed runs
-------------

``make classify-check`` runs ``tests/classify/classify_tb.sv`` on the downlink unit, with the symbol time
driven as the symbol-time unit drives it (strobe, ``cur_sym`` and elapsed 0 together). Each case plays
a symbol N, gives the strobe of N+1, and takes beat 1 of a one-PRB packet for P = N+1, N+2 or N+3 in the
cycle before the strobe, the strobe cycle or the cycle after it, at LEAD 5, 170 and 330 cycles. N is the
first symbol of the cycle, symbolId 12 and 13 (so that N+1 has symbolId 0), the last two symbols of the
71,680 (so that P wraps), and four at random, and 18 more cases have time not valid until the strobe. The
lock of N+1's parity rises at that strobe. Each end record's class is checked against the reference model's
``classify`` with the symbol time, elapsed count and lock of the cycle in which beat 1 was taken, and each
count against the class (an on-time packet may count late when its PRB meets the lock). The bench also
checks the parser's lock against its own model in that cycle, fails when a cell of the table below has no
packet, and fails unless some strobe-cycle packets at N+1 and at N+2 would change class if they met the
old N with the new lock. From run dl-classify-01 at 800 ps (941.2 ps the same):

::

    CLASSIFY offset  P = N+1  P = N+2  P = N+3   (wrong of total, N playing before the strobe)
    CLASSIFY     -1    0/ 36    0/ 36    0/ 33
    CLASSIFY      0    0/ 36    0/ 36    0/ 33
    CLASSIFY      1    0/ 36    0/ 36    0/ 33
    CLASSIFY strobe-cycle packets that a lagging N would misclassify: 15 at N+1, 12 at N+2, 0 at N+3
    CLASSIFY 315 cases, 0 errors

``make classify-check-cases`` makes two copies of the classifier in the build folder with
``tests/classify/lag_copy.py``, which fails unless each edit applies exactly once. In ``lag_all``
``now_index``, ``now_up`` and ``now_down`` reach the distance stage through one more register, and in
``lag_wrap`` only the two wrapped ones do. Both fail at both periods, and only in the strobe cycle:

::

    CLASSIFY      0   17/ 36   14/ 36    0/ 33
    CLASSIFY case 3: offset 0, P = old N + 1, d = 0, lock 10: class early, model late
    case lag_all 0.8 ns: fails as expected, 31 classes wrong in the strobe cycle
    CLASSIFY case 121: offset 0, P = old N + 2, d = 1, lock 10: class on time, model late
    case lag_wrap 0.8 ns: fails as expected, 2 classes wrong in the strobe cycle

``lag_wrap`` is caught only by the cases in which N+1 is the last symbol of the cycle and P wraps to 0, at
LEAD 170, so those cases must stay.

``make dl-stream-check`` runs ``tests/dl_stream/stream_tb.sv`` on the downlink unit with 24 PRBs a symbol
and symbols of 300 and 320 cycles. It sends 940 packets of 1 to 6 PRBs to random streams for N+1 and N+2,
one in twenty with a wrong payload size and one in twenty with an unknown PC_ID, in six phases: tvalid
held (200 packets), dropped after every beat taken (200), at random one half and seven eighths of the
cycles (200 each), in bursts of 1 to 4 beats between stalls of 20 to 420 cycles (40), and held again (100).
A presented beat is held until it is taken. Every idle cycle carries random data, keep and last, since the
beat register now loads them. The seven writes of each admitted PRB throttle the held phases through
``dl_axis_tready``. Every PRB record must carry the next PRB of the oldest open packet (tag, stream, pair
address, exponent and the 216 mantissa bits as sent), every end record must close that packet with the
outcome of its kind, and all 940 must close. The bench writes ``dl_axis_tready`` and the downlink's outputs
in every cycle, and the same bench on the RTL of 1a273dc must give the same file. From run dl-stream-01:

::

    STREAM steady: 4527 beats taken, 1237 cycles held by tready
    STREAM toggle: 3117 beats taken, 0 cycles held by tready
    STREAM random 1/2: 2872 beats taken, 0 cycles held by tready
    STREAM random 7/8: 2837 beats taken, 409 cycles held by tready
    STREAM stalls: 620 beats taken, 0 cycles held by tready
    STREAM 940 packets, 13973 beats, 73618 cycles, 940 closed by an end record
    STREAM well-formed packets early 264, on time 556, late 31; 1905 PRB records checked
    dl-stream rtl: 73618 cycles, every one equal to the parent's

``make dl-stream-check-cases`` edits two copies of the parser with sed and fails unless the edit changed
the file. ``end_ungated`` takes ``dl_axis_tlast`` as a packet end without ``beat_valid``, the hazard of a
free-loading beat register, and the records check stops it at its error limit (first at cycle 357,
"packet 4 PRB 3 record differs from what was sent"). ``ready_lowered`` sets ``dl_axis_tready`` from the
registered count with the threshold lowered by one beat's records. It passes the records check and fails
the comparison with the parent from cycle 291.

Other runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Result
   * - sim-periods-02
     - ``make sim-periods SIM_PERIODS="0.9412 0.8"``
     - 24 of 24 pass. ``ul_msps`` 469.4 and ``dl_msps`` 1,866.2 at 941.2 ps, 469.6 and 2,195.1 at 800 ps,
       as at 1a273dc, and the playout latency 6 cycles.
   * - window-periods-02
     - ``make window-sweeps-periods WINDOW_PERIODS="0.9412 0.8"``
     - all four sweeps cross at both periods, and every probe line (488 of ``test=lock``, 128 of
       ``test=window``) equals the parent's at each period: lock release 15/16 cycles at 941.2 ps and
       14/15 at 800 ps, same cycle 13/13.5 and 15/15.5, latest edge +4/-4, straddle 40/36
   * - function-dl
     - ``signoff run signoff/sennar_fhp.toml --only lock,design,bench,coverage,mutants``
     - lock, design, bench, coverage and mutants pass. Lines 99.828% (1,161 of 1,163) and branches 99.077%
       (537 of 542), against 99.825% and 99.071% in function-800. The two lines and one of the five
       branches not reached are the PRB assembly's ``if (!prbs_left)``, as before. Mutants 27 of 30 and 19
       of 20 in control logic, survivors 12, 16, 19 and 110 as before, 106 and 109 set aside by the check's
       rule.
   * - synth-dl
     - ``make synth``
     - 8,668.962 um2 of standard cells (51,584 cells, 17,660 registers) against 8,607.347 um2 for 1a273dc
       in the same flow, 359.7 um2 below the 9,028.616 um2 ceiling of the 270 um core
   * - dl-survey-800
     - ``make speed-survey CORE_PERIOD_PS=800.0 PNR_THREADS=4``
     - cell area 8,668.962 um2 (the floorplan log agrees, core 270.0 um). Worst setup 3.4 ps after the
       tree and 22.1 ps after global route, hold 6.6 and 8.3 ps, 208 families. The families equal those of
       the earlier run of the same RTL line for line.

``make sim`` at 800 ps in the four-state simulator gives the twelve logs byte for byte equal to those of
1a273dc.

The same sign-off groups on 5206f5a drew a different control set, in which mutant 103 (the reset of
``tag_valid`` in ``fhp_playout`` never taken) survived, 18 of 20. It is the mutant that the record "Mutants
check and the transmit underflow run" found no test for and proved equal with the playout miter. We ran that
miter again on the RTL of 5206f5a (``make build/mutants/m103/miter/status``): proved in 124 s, and its
check case x103 fails at step 9 as it must. It is not in the changed logic.

What was not checked
--------------------

- No layout past global route, sign-off timing or equivalence run of the new netlist. The survey figures
  are the flow's estimates, and they move by tens of picoseconds with unrelated netlist changes.
- The two benches run on the downlink unit, not the top. The register block's new terms are covered by the
  locked testbench, which writes ``PRBS_PER_SYMBOL`` in every run and sends packets with numPrbu = 0 in
  ``test=fullsize`` and ``test=dl_format``, and by sign-off's bench, not by a directed run.
- The classify bench keeps every pass short (4 PRBs), so at the strobe the old symbol's lock is always
  released. A strobe that arrives while the previous pass still runs is left to ``test=lock``.
- The interface specification says that ``dl_axis_tready`` falls when fewer than two entries are free.
  With no beat taken in the cycle before, the parent and the new RTL keep it high with one entry free,
  because the beat register is empty. The sentence was left as it is.
- Registers -> classifier and the MAC data inputs are below their 1.1.1 figures (see Survey).
- Finding R18's row in the design review also holds the uplink's ``ul_axis_tready``, so only R23's status
  is updated here.
