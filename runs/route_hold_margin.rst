Hold margin for flat timing
===========================

Sign-off run signoff-01 left +2.4 ps of hold. The chip times this block flat, where hold inside a block
reads a few picoseconds worse than alone, so we repaired hold to leave at least +5 ps in both modes at
every corner, with setup kept positive.

We sorted every hold endpoint of the sign-off timing tables into classes with ``scripts/hold_classes.py``
and took the worst of each class per mode and corner. The "before" column is a ``--only slack`` run on
the layout of commit 1b55663 (the signoff-01 flow with the fixed outline, identical setup and hold figures
to signoff-01), and the "after" column is the recorded whole run signoff-02 on the layout of commit
f80082c. Three classes were short, each for its own reason:

- **Scan input ports** (2.7 ps at FF, ``scan_in[15]`` to the first flop of its chain). The scan ports get a
  minimum input delay of 0 against the mean clock arrival. The repairs before routing worked on
  estimated wires, and the layout's own report put the design's worst hold at +9.6 ps after global
  route and +3.0 ps on the extracted wires, on this path.
- **SRAM inputs** (4.9 ps at FF, reorder write data). The placement and global-route repairs put 20 ps
  of extra hold uncertainty on the SRAM clock pins, and the margin still did not survive to the
  extracted layout. We did not trace where it went; the round below repairs on the extracted wires.
- **Receive lane stages in shift mode** (2.4 ps at TT, ``rx_d3[0]`` to its capture flop). In shift the
  tester may move ``rx_d`` right at the clock edge, a check that the functional constraints never make
  (there the data holds 260 ps past each edge), so no repair had seen it.

The fix for all three is a hold round on the extracted wires of the routed layout (``flow/eco.tcl``,
now a stage of ``make route``): hold is repaired to 10 ps over the functional constraints, and then
again with the shift constraints read over them. The transmit pin nets are kept out of the second pass,
because their lanes are matched by construction. The same round repairs slew and capacitance with the
scan enable and test mode ports free, after sign-off found a setup-repair inverter on the scan enable
tree 5 ps over the 320 ps slew limit at SS in a trial layout. The layout's own report after the round:
setup +11.0 ps, hold +12.1 ps under both constraint sets.

Worst hold slack by class, mode and corner (ps), from ``python3 scripts/hold_classes.py
before=FOLDER after=FOLDER`` on the two runs' timing tables. The script fails when a class of the last run
is under 5 ps, as it does on the "before" run alone::

    =========================  =====  ======  ===========  ===============
    Class                      Mode   Corner  before (ps)  after (ps)     
    =========================  =====  ======  ===========  ===============
    SRAM inputs                func   SS      84.7         98.9           
    SRAM inputs                func   TT      37.0         46.8           
    SRAM inputs                func   FF      4.9          11.3           
    SRAM inputs                shift  SS      84.7         98.9           
    SRAM inputs                shift  TT      37.0         46.8           
    SRAM inputs                shift  FF      4.9          11.3           
    scan input ports           func   SS      19.6         37.1           
    scan input ports           func   TT      10.1         24.5           
    scan input ports           func   FF      2.7          17.7           
    scan input ports           shift  SS      19.6         37.1           
    scan input ports           shift  TT      10.1         24.5           
    scan input ports           shift  FF      2.7          17.7           
    scan shift                 func   SS      27.3         32.0           
    scan shift                 func   TT      17.1         20.5           
    scan shift                 func   FF      9.0          11.8           
    scan shift                 shift  SS      27.3         32.0           
    scan shift                 shift  TT      17.1         20.5           
    scan shift                 shift  FF      9.0          11.8           
    lane stages                func   SS      64.7         65.3           
    lane stages                func   TT      73.4         73.9           
    lane stages                func   FF      77.3         77.8           
    lane stages                shift  SS      6.6          37.0           
    lane stages                shift  TT      2.4          20.3           
    lane stages                shift  FF      3.2          14.2           
    MAC and symbol-time ports  func   SS      48.9         58.6           
    MAC and symbol-time ports  func   TT      24.5         34.7           
    MAC and symbol-time ports  func   FF      8.6          19.2           
    MAC and symbol-time ports  shift  SS      48.9         58.6           
    MAC and symbol-time ports  shift  TT      24.5         34.7           
    MAC and symbol-time ports  shift  FF      8.6          19.2           
    register to register       func   SS      46.2         53.6           
    register to register       func   TT      23.7         34.2           
    register to register       func   FF      12.8         20.2           
    register to register       shift  SS      46.2         53.6           
    register to register       shift  TT      23.7         34.2           
    register to register       shift  FF      12.8         20.2           
    =========================  =====  ======  ===========  ===============
    
Worst path of each class in signoff-02::

    SRAM inputs: 11.3 ps, func FF, u_downlink.u_reorder.req_wd[5]$_DFFE_PP_/QN to u_downlink.u_reorder.g_macro[0].u_sram.u_macro/wd_in[5]
    scan input ports: 17.7 ps, func FF, scan_in[11] to u_tx_lane2.u_out.rise_q[4]$_DFF_P_/SI
    scan shift: 11.8 ps, func FF, u_downlink.u_reorder.word[2]$_DFFE_PP_/QN to u_downlink.u_parser.queue_mem[3][60]$_DFFE_PP_/SI
    lane stages: 14.2 ps, shift FF, rx_d2[0] to u_rx_lane2.capture_rise[0]$_DFF_P_/D
    MAC and symbol-time ports: 19.2 ps, func FF, dl_axis_tkeep[1] to u_downlink.u_parser.beat_keep[1]$_DFFE_PP_/D
    register to register: 20.2 ps, func FF, u_rx_reset_sync2.sync_meta$_DFF_PN0_/QN to u_rx_reset_sync2.sync_q$_DFF_PN0_/D

The worst hold of the block is now +11.3 ps, at an SRAM write-data input at FF in both modes, and every
class keeps at least that. Setup stays positive: +11.2 ps at SS on the transmit pin window (``tx_d2[0]``
against ``tx_fclk2``) and +63.0 ps on the worst core register path. On this layout the round added 852 hold
buffers and resized 114 cells under the functional constraints, then 106 buffers and 48 resized cells
under the shift constraints, and repaired one net's slew (``build/route/eco.log`` of ``make route``).

Not checked here: the flat timing of the chip itself, which the 5 ps margin stands in for.
