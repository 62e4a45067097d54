First routed layout
===================

Global routing of the placed design converged with six gcell edges over the adjusted capacity, all with
free tracks, and repair on global routes kept setup at +10.6 ps. Detailed routing then stopped before its
first pass::

    [ERROR DRT-0073] No access point for u_downlink.u_reorder.g_macro\[0\].u_sram.u_macro/rd_out[0]
    (fakeram7_2048x39). 712 pins have none (... addr_in[0] FS: 4, addr_in[0] S: 4, ...)

All 712 are pins of the flipped reorder macros. Their M4 pins lie on the 48 nm track grid only in the
macro's own orientation. Turned by R180 or MX, a pin at y in the LEF lands at the macro origin plus
166.600 - y, which is 16 nm off the tracks when the origin is on the core edge (2.160 um). Raising the
flipped macros by 32 nm puts every pin on a track. The router's off-track option did not help.

With the pins on tracks, three markers were left, each an M4 spacing fault between two macros that stand
back to back 28 nm apart (for example x 62.828 to 62.856 um, between g_macro[1] and g_macro[2]). A gap
of 0.5 um between the pairs cleared them.

Both changes belong in the floorplan. For these runs they were made in a copy of the floorplan script
outside the repository, and the stages after placement ran on that floorplan.

Sign-off timing on that first layout passed setup and the clock checks and failed on two items:

- hold at FF, 0.48 ps short, from u_downlink.u_reorder.req_wd[49] to g_macro[1] wd_in[10]. The flow now
  keeps 20 ps of extra hold uncertainty at the SRAM clock pins in every repair after the tree, and the
  ECO stage clears what detailed routing leaves.
- port_buffers: scan_out[1], [2], [5], [7] and [8] were driven straight by the last flop of their chain,
  because the chains were stitched after the ports were buffered. The tree stage now puts a buffer on any
  output port that no buffer drives.

======================================  ==========  ==========  ==========
figure                                  route-01    route-02    route-03
======================================  ==========  ==========  ==========
netlist                                 EPC 4       EPC 4       EPC 2
setup slack, sign-off (ps)              +11.6       +7.8        +11.1
hold slack, sign-off (ps)               -0.5        +1.5        +3.6
router markers after detailed route     0           0           0
cells without fill and taps             81,506      81,460      82,124
hold buffers added after placement      2,567       3,356       4,001
======================================  ==========  ==========  ==========

Route-03 is the layout in build/route, with one ECO round after detailed routing. Its global route left
24 gcell edges over the adjusted capacity, all with free tracks, and detailed routing ended with no
marker. Sign-off passed slack and electrical on it. Placement, grid, macros, power (80.8 mW) and IR drop
(1.07%) passed on an earlier build of the same inputs, whose stage figures were the same.

The reserved M7 tracks stayed empty on the routed layout (scripts/check_reserved_tracks.py, 1,463 of
4,388 tracks). The sign-off routing check passed on route-03 (6 of 6 items, 598,970 um of signal wire)
when run alone. An earlier try was killed for lack of memory while three sign-off runs shared the
machine. The GDS from flow/def_to_gds.py passed sign-off drc (169 of 841 windows, 80,298 markers in
the 16 rules that stock blocks also break, which are not judged) and lvs (metal and vias traced to the cell
pins, the SRAMs as black boxes). The equivalence check of the routed netlist has not been run.
