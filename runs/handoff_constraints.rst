Constraints for the chip
========================

The chip reads the block's constraints as one self-contained SDC for each mode and corner, written by
``make handoff-sdc`` to build/handoff/constraints: ``sennar_fhp_func_SS.sdc``, ``_func_TT``, ``_func_FF``,
``_shift_SS``, ``_shift_TT`` and ``_shift_FF``. Each holds the mode constraints with the clock and port files
written in, and sources nothing. In place of the sign-off helper it defines ``sennar_fhp_clock_reference``,
which gives the register that the helper chose for that clock, mode and corner, and it sets the clocks
propagated. The MAC, symbol-time and scan budgets count from that register's clock arrival, as they do in
sign-off. The chip reads the file of the corner that it times, with on-chip-variation analysis as in
sign-off. The procedure has a name of its own, so that a chip which sources the sign-off helper for its own
constraints keeps ``at_mean_arrival``.

There is one file a corner because the helper ranks the registers against the mean arrival of each corner
that the session loads, and sign-off loads one corner a session. The registers differ by corner and are the
same in both modes. A file per mode with a corner variable would save little, and a chip that forgot the
variable would time every corner with one register.

The copies are committed in ``views/constraints`` with the views, and sign-off compares them with the ones
that ``make handoff`` builds. Read in sign-off's timer with the hand-off parasitics of release 1.1.1, they
give every port slack of sign-off run signoff-05 exactly (run sdc-check-01, below). The router's timer
reads them otherwise on the outputs, which is a difference of the timers and stays listed.

Release 1.1.1 check
-------------------

``make handoff-sdc-check`` times the MAC, symbol-time and scan ports, and ``scan_en`` in shift, in
sign-off's timer on the run's database and libraries, once with the project's constraints and sign-off's
helper, as the run did, and once with each copy and the hand-off parasitics (``build/handoff``, whose
extraction now gives the cut layers the platform's via resistance). Run sdc-check-01 (the rule of commit
ff9ad92, sign-off run signoff-05, hand-off build of run handoff-02)::

    Worst difference by mode, corner and check (copy less sign-off):
      func   SS  hold     +0.000 ps  dl_axis_tdata[0]
      func   SS  setup    +0.000 ps  dl_axis_tdata[0]
      func   FF  hold     +0.000 ps  dl_axis_tdata[0]
      func   FF  setup    +0.000 ps  dl_axis_tdata[0]
      shift  SS  hold     +0.000 ps  dl_axis_tdata[0]
      shift  SS  setup    +0.000 ps  dl_axis_tdata[0]
      shift  FF  hold     +0.000 ps  dl_axis_tdata[0]
      shift  FF  setup    +0.000 ps  dl_axis_tdata[0]
    PASS: 1656 slacks compared, 0 differ by more than 1 ps, 0 missing, 0 faults in the sign-off session

The run took 10 min on two threads a session beside two other runs. The same copies also read without a
warning at TT in the router. A first try took the platform's libraries in the copy session: the timer
then passes no clock through a clock gate whose test enable is held high, so in shift the 712 slacks of
the ports behind gated registers (the MAC ports) were missing, and the func slacks were equal. Sign-off's
libraries time those registers, and the chip must too (integration notes, section Clocks).
``make reference-check`` in ``make signoff`` holds the committed table to the run's own choice: run
signoff-07 chose the same 36 registers as signoff-05.

The sections below are the first comparison, in the router's timer on the release 1.1 hand-off views
(``make handoff-sdc-router`` now).

Reference registers
-------------------

``scripts/reference_registers.py`` reads the registers from the constraints as the sign-off run read them
(``timing/MODE/CORNER/effective.sdc``, the ``-reference_pin`` of every port delay) and writes
``constraints/reference_registers.tsv``, which is committed. It stops on a missing file, a line that it
cannot parse and a clock with two references in one file. The table names its run and the checksum of the
run's final.def, and ``scripts/handoff_sdc.py`` refuses to write copies for a layout of another checksum.
``make reference-check`` holds the table to a run folder. From run signoff-05, each register with its clock
arrival in that run:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - core_clk
     - ``u_ul_compress.gather[942]$_DFFE_PP_``, 300.0 ps
     - ``u_counters.count[16][23]$_DFFE_PP_``, 233.4 ps
     - ``u_tx_fifo3.storage[632]$_DFF_P_``, 198.5 ps
   * - tx_clk
     - ``u_underflow_sync2.u_src_link.u_sync.sync_q[1]$_DFF_P_``, 120.5 ps
     - ``u_tx_lane1.nibbles[40]$_DFF_P_``, 91.0 ps
     - ``u_underflow_sync3.u_src_link.u_sync.sync_q[1]$_DFF_P_``, 76.2 ps
   * - rx_fclk0
     - ``u_rx_lane0.phase$_DFFE_PP_``, 163.2 ps
     - ``u_rx_fifo0.wr_binary[0]$_DFFE_PP_``, 126.2 ps
     - ``u_rx_fifo0.storage[412]$_DFF_P_``, 107.3 ps
   * - rx_fclk1
     - ``u_rx_fifo1.storage[438]$_DFF_P_``, 164.6 ps
     - ``u_rx_fifo1.storage[446]$_DFF_P_``, 125.1 ps
     - ``u_rx_fifo1.storage[331]$_DFF_P_``, 104.5 ps
   * - rx_fclk2
     - ``u_rx_fifo2.storage[463]$_DFF_P_``, 183.9 ps
     - ``u_rx_fifo2.storage[325]$_DFF_P_``, 142.9 ps
     - ``u_rx_fifo2.storage[366]$_DFF_P_``, 121.4 ps
   * - rx_fclk3
     - ``u_rx_fifo3.storage[303]$_DFF_P_``, 174.6 ps
     - ``u_rx_fifo3.storage[284]$_DFF_P_``, 135.2 ps
     - ``u_rx_fifo3.storage[280]$_DFF_P_``, 115.2 ps

Each pin is the register's ``/CLK``. The arrivals lie within 0.2 ps of the mean arrivals in the integration
notes, section Clocks. The release 1.1 copies took one register a clock for every corner from the hand-off
session's own timing, which those notes put 13.7 to 28.8 ps from the mean at SS. That figure set arrivals on
two different parasitics against each other. In sign-off's own timer the release 1.1 registers move the
budgets by up to 4.2 ps at SS and 7.8 ps at FF (section Before and after).

Transmit window
---------------

The block writes the transmit window as output delays of -100 and 100 ps with multicycles of 0 for setup and
-1 for hold, which the router's timer reads with two warnings on the multicycles and one on a -min above the
-max. The copies count the -max budget from the next tx_fclk edge instead (the lane period less 100 ps) and
leave the multicycles out, which sets the same setup and hold edges. ``make handoff-sdc-transmit`` times the
40 transmit pins at func SS and FF in the router in both forms: all 160 slacks agree within 0.001 ps. The
copies then read without a warning in every mode and corner.

Comparison with sign-off
------------------------

``scripts/port_slacks.tcl`` writes the worst setup and hold slack of every ``dl_axis_*``, ``ul_axis_*``,
``sym_strobe``, ``sym_time[*]``, ``scan_in[*]`` and ``scan_out[*]`` port, and of ``scan_en`` in shift, in one
session a mode and corner. ``make handoff-sdc-check`` runs it twice at SS and FF:

- as sign-off, in OpenROAD on the run's libraries, database and parasitics, with the project's mode
  constraints and the sign-off helper, in the steps of the run's ``sta.tcl``;
- on a copy, in the router's timer on the hand-off layout (``layout/final.odb``), the platform's libraries of
  the corner and the hand-off parasitics of that corner.

The run's own table (``sta.tsv``) gives a slack for each endpoint, not for each input port, so sign-off's
session was run again. ``scripts/compare_port_slacks.py`` holds that session to the run: in each mode and
corner 341 of its 414 slacks equal the run's table within 0.002 ps (every output, and every input whose
worst path ends where the run's worst path starts at that port), and the other 73 are no better than any
path from the port in the run's table. Its helper chose the registers of the committed table. The script
then prints the table of port, mode, corner, check, sign-off slack, copy slack and difference, and fails on
any difference over 1 ps or any missing port.

The runs used the work tree of this commit, the folder of sign-off run signoff-05 (clean checkout of
625a2a4) and the hand-off views of run release-02 (clean checkout of b4e2455, the same layout), and wrote
only under a scratch folder of /var/cache/sennar, named ``$SCRATCH`` here::

    make -f Makefile -f mk/handoff_sdc.mk \
        HANDOFF_SDC_SIGNOFF=/var/cache/sennar/clean1_build/signoff/sennar_fhp \
        HANDOFF_SDC_VIEWS=/var/cache/sennar/clean3_build/handoff \
        HANDOFF_SDC_DIR=$SCRATCH/constraints HANDOFF_SDC_CHECK=$SCRATCH/check \
        reference-registers reference-check handoff-sdc handoff-sdc-check handoff-sdc-steps \
        handoff-sdc-transmit handoff-sdc-check-cases

``handoff-sdc-check`` took 26 min 51 s on four threads, nearly all of it in the four sign-off sessions (6 to
8 min each). The router reads the layout, parasitics and a copy and times the ports in 3 to 4 s.
``handoff-sdc-steps`` took 14 min 16 s, the transmit check 25 s and the damaged cases 2 s. The step without
the router's model of inputs that switch together ran from the tools' make include, with ``-f
tools/handoff_sdc.mk`` added and the target ``handoff-sdc-joint`` (20 s). A sign-off run of another
checkout shared the machine throughout.

The check fails::

    FAIL: 1656 slacks compared, 1280 differ by more than 1 ps, 0 missing, 0 faults in the sign-off session

Worst difference, copy less sign-off (ps), with the number of slacks over 1 ps of 414:

=====  ======  =========================  =========================  =========
Mode   Corner  Setup                      Hold                       Over 1 ps
=====  ======  =========================  =========================  =========
func   SS      -38.35 at ``scan_out[8]``  -37.20 at ``scan_out[5]``  308
func   FF      -21.34 at ``scan_out[8]``  -22.70 at ``scan_out[5]``  332
shift  SS      -38.35 at ``scan_out[8]``  -37.20 at ``scan_out[5]``  308
shift  FF      -21.34 at ``scan_out[8]``  -22.70 at ``scan_out[5]``  332
=====  ======  =========================  =========================  =========

By port group over both modes and corners:

====================================  ======  ======  ===========
Ports                                 Setup   Hold    Over 1 ps
====================================  ======  ======  ===========
``ul_axis_*`` outputs                 -38.27  -36.46  592 of 592
``dl_axis_tready``                    -25.73  -28.71  8 of 8
``scan_out[*]``                       -38.35  -37.20  122 of 128
``dl_axis_*`` inputs                  +4.57   -15.22  408 of 592
``ul_axis_tready``                    -4.58   +2.59   8 of 8
``scan_in[*]``                        +4.89   +3.51   78 of 128
``sym_strobe``, ``sym_time[*]``       +1.40   +1.96   64 of 200
====================================  ======  ======  ===========

``scan_en`` is held by case analysis in both modes and has no input delay, so neither session times it. Its
rows read constant on both sides and are not counted. The full table is
``$SCRATCH/check/comparison.txt``.

Where the sessions part
-----------------------

``make handoff-sdc-steps`` changes one input at a time between the two sessions and compares each session
with the one before (ps):

==================  ========================================================  ======  ======  =========
Session             Changed from the one before                               Setup   Hold    Over 1 ps
==================  ========================================================  ======  ======  =========
step_constraints    the copy in place of the mode constraints and the helper  0.000   0.000   0
step_timer          the router's timer and the hand-off database              -38.71  -38.62  730
step_libraries      the platform's libraries in place of the run's copies     0.000   0.000   0
copy                the hand-off parasitics in place of the run's             +5.74   +3.55   1048
==================  ========================================================  ======  ======  =========

In sign-off's timer the copies give every one of the 1656 slacks to the 0.001 ps of the tables, so they
carry sign-off's budgets. The differences come from the timer and from the parasitics:

- **Output delays with a reference pin.** Sign-off's timer takes the reference register's clock arrival on
  the data path's side, late for setup and early for hold, with no reconvergence credit. The router's timer
  takes it as the capturing clock, early for setup and late for hold, with credit for the tree that the
  register shares with the launching one. At SS the early and late arrivals of the core_clk register lie
  48.9 ps apart and the credit is 10.3 ps, so every ``ul_axis`` output reads 38.6 ps worse in the router
  for setup and for hold, and 22.5 ps worse at FF. Each output differs by the spread at its reference
  register less its credit: ``dl_axis_tready`` by 28.5 ps, and the scan outputs by 0.8 to 38.4 ps with the
  clock of their chain. The copy cannot change how a timer reads a reference pin.
- **Gates whose inputs switch together.** The router's timer lowers the early delay of a gate where two of
  its inputs carry one signal. On ``dl_axis_tdata[41]`` an AO32x1 takes 24.3 ps in the router and 38.7 ps
  in sign-off, and on sign-off's parasitics hold reads 15.6 ps worse. ``ul_axis_tready`` loses 10.3 ps of
  setup the same way. With that model turned off every input lies within 0.15 ps of sign-off (tools notes
  on the router's timer, section Joint inputs).
- **Parasitics without via resistance.** The release 1.1 hand-off parasitics hold the same 69.675 pF as
  sign-off's, but 11.28 MΩ of resistance in all against 22.14 MΩ, because the technology LEF gives the cuts
  none. A scratch extraction of the same final.def in OpenROAD, with the platform's figures set on the cut
  layers first (17.2 Ω on V1 to V3, 11.8 Ω on V4 and V5, 8.2 Ω on V6 and V7, 6.3 Ω on V8 and V9), gave
  sign-off's ``SS.spef`` byte for byte after its date line. The hand-off extraction has taken these figures since commit 6c6ae1e, and its
  ``sennar_fhp_SS.spef`` of the same layout in the main build folder also equals sign-off's after the date
  line, so a check against the hand-off parasitics now keeps only the timer step.

Sign-off's setup check on ``ul_axis_tvalid`` at func SS, where the router gives 247.704 ps from the same
register's early arrival::

       1.860 1265.616 ^ u_ul_compress.gather[942]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     -30.000 1235.616   clock uncertainty
       0.000 1235.616   clock reconvergence pessimism
    -420.000  815.616   output external delay
               286.314   slack (MET)

The bound stays at 1 ps.

Before and after
----------------

The release 1.1 copies and the new ones against sign-off's slacks, in both timers. The release 1.1 copies
leave the clocks ideal, so they were read with ``set_propagated_clock [all_clocks]`` after them, as the
hand-off session did. They were timed with the same script and files as the new ones, by a shell loop that
sets the same variables as the make rules, into ``$SCRATCH/before`` (15 min):

=======================================  ===================================  ===================================
Session                                  Release 1.1 copies                   New copies
=======================================  ===================================  ===================================
Sign-off's timer, the run's files        -7.80 to +7.80 ps, 1234 over 1 ps    0.000 ps, none over 1 ps
Router, hand-off files                   -36.07 to +8.46 ps, 1534 over 1 ps   -38.35 to +4.89 ps, 1280 over 1 ps
Warnings in the router                   9 in each func session               none
=======================================  ===================================  ===================================

In sign-off's timer the release 1.1 registers put the MAC and scan budgets up to 4.2 ps off at SS and up to
7.8 ps off at FF, because they were chosen on the hand-off parasitics and one register served every corner.
In the router the timer and parasitics steps outweigh that change.

Damaged cases
-------------

``make handoff-sdc-check-cases`` requires each case to end on its verdict:

===========================================  =========================================================================
Case                                         Last line
===========================================  =========================================================================
table with SS's core_clk register at FF      ``FAIL: 36 rows in .../registers_ff_from_ss.tsv, 36 in ..., 1 differ``
copies from a table of another layout        ``FAIL: .../layout.sum is of another layout than sign-off run signoff-05``
sign-off's slacks against themselves         ``PASS: 1656 slacks compared, 0 differ by more than 1 ps, 0 missing``
one slack 1.5 ps off                         ``FAIL: 1656 slacks compared, 1 differ by more than 1 ps, 0 missing``
``scan_out[15]`` left out at shift FF        ``FAIL: 1654 slacks compared, 0 differ by more than 1 ps, 2 missing``
an empty slack file                          ``ERROR: .../port_slacks_shift_SS.tsv: no port rows``
===========================================  =========================================================================

The table check names the damaged row::

    func FF core_clk: u_ul_compress.gather[942]$_DFFE_PP_/CLK in the table, u_tx_fifo3.storage[632]$_DFF_P_/CLK in the sign-off run

Not covered
-----------

- TT is not compared, since the hand-off has no TT parasitics. The TT copies were read in the router on the
  SS parasitics, as the typical views are, without a warning.
- The lane, register and reset ports, whose budgets use no reference register, are not compared. The
  transmit pins are compared only between the two forms of their window.
- A chip that times the block flat must put the block's instance path in front of each register pin. That
  was not tried.
- The sign-off session reads the project's constraints, not the run's checkout. The func and shift files
  carry the checksums that the run recorded, and the clock and port files are unchanged since 625a2a4.
- The targets are not yet in the Makefile, so they run with ``-f mk/handoff_sdc.mk``, and ``make handoff``
  does not yet write the copies.
