set rtl $::env(HANDSHAKE_RTL)
set cells $::env(HANDSHAKE_CELLS)
set depth $::env(HANDSHAKE_DEPTH)
set here [file dirname [info script]]

# READ
yosys read_slang $rtl/fhp_sync2.sv $rtl/fhp_reset_sync.sv $rtl/fhp_cdc_link.sv $rtl/fhp_clock_gate.sv \
    $rtl/fhp_cdc_fifo.sv $cells/ICGx1_ASAP7_75t_R.sv $here/fhp_handshake_pair.sv --top fhp_handshake_pair \
    -G DEPTH=$depth
yosys hierarchy -top fhp_handshake_pair
yosys proc
yosys flatten
yosys chformal -remove

# KEEP EVERY REGISTER
# Flops stay plain and unmerged, so that each RTL register bit is one state bit of the model.
yosys setattr -set keep 1 {t:$dff} {t:$adff}
yosys setattr -set keep 1 w:u_fifo.wr_clear w:u_fifo.rd_clear w:u_fifo.wr_push w:u_fifo.rd_pop
yosys opt_clean
yosys memory
yosys opt -nodffe -nosdff

# GATES
yosys techmap
yosys opt -nodffe -nosdff -fast
yosys abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX
yosys opt_clean
yosys stat
yosys write_json $::env(HANDSHAKE_NETLIST)
