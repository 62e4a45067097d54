# SPARE GATES
# Each gate drives the net named first from a spare cell, with its inputs listed by pin. Nets named eco_* are
# new; the others are nets of release 1.2. Their roles in the parser:
#   _035216_           DL_ENABLE
#   _017520_, net6950  beat_valid inverted (its flop's QN), and the core reset rst_n
#   _053019_ to _053023_  next state of seq_seen[0] to [3] as release 1.2 computes it (_053023_ inverted)
#   _017538_ to _017541_  seq_seen[0] to [3] inverted (the flops' QN)
set eco_gates {
    eco_dl_enable_n  spare_g11_inv1  {A _035216_}
    eco_seen_d0_n    spare_g11_nand2 {A _053019_ B _035216_}
    eco_seen_d0      spare_g11_inv0  {A eco_seen_d0_n}
    eco_seen_q1      spare_g8_inv1   {A _053021_}
    eco_seen_d1      spare_g35_nor2  {A eco_seen_q1 B eco_dl_enable_n}
    eco_seen_q2      spare_g8_inv0   {A _053022_}
    eco_seen_d2      spare_g8_nor2   {A eco_seen_q2 B eco_dl_enable_n}
    eco_seen_d3      spare_g11_nor2  {A _053023_ B eco_dl_enable_n}
    eco_seen_low     spare_g8_nand2  {A _017538_ B _017539_}
    eco_seen_high    spare_g35_nand2 {A _017540_ B _017541_}
    eco_seen_none    spare_g22_nor2  {A eco_seen_low B eco_seen_high}
    eco_forget       spare_g23_nor2  {A eco_seen_none B _035216_}
    eco_forget_n     spare_g23_inv0  {A eco_forget}
    eco_enable_beat  spare_g23_nand2 {A _017520_ B eco_forget_n}
    eco_old_enable   spare_g22_nand2 {A _017520_ B net6950}
}

# MOVED PINS
# Pins of release 1.2 cells that leave their net for another. The clock gate's OR of beat_valid and reset
# takes beat_valid or forget, and the three other readers of that OR move to a copy of the old enable, so
# the OR's output net keeps its wiring to the clock gate.
set eco_moves {
    {u_downlink.u_parser.seq_seen\[0\]$_DFFE_PP_} D eco_seen_d0
    {u_downlink.u_parser.seq_seen\[1\]$_DFFE_PP_} D eco_seen_d1
    {u_downlink.u_parser.seq_seen\[2\]$_DFFE_PP_} D eco_seen_d2
    {u_downlink.u_parser.seq_seen\[3\]$_DFFE_PP_} D eco_seen_d3
    _054293_ B eco_enable_beat
    _087355_ A eco_old_enable
    _087358_ A3 eco_old_enable
    _087360_ A3 eco_old_enable
}
