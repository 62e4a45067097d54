Power grid density
==================

The grid runs from M1 and M2 rails through M5 and M6 straps and a macro grid to M8 and M9 straps, with
the supply pins on M9. M7 straps must stay off the reserved tracks, so each M7 pair is of minimum width
(32 nm) on the two free tracks between reserved ones. pdngen drops straps that come within the wide-wire
spacing of a routing obstruction, so the reserved tracks are blocked after the grid is built.

We estimated the static drop on the placed design with analyze_power_grid, fed on the M9 straps, at the
slow corner (0.63 V) with an input activity of 0.1 and the SRAM power from their Liberty (74 mW in all).
The first grid missed 3% on VSS. The worst nodes were the supply pins of the frame buffer macros and
the rows beside them::

    u_ul_framebuf.g_arbiter\[1\].u_sram.u_macro  VSS  M1  256.976  259.584  0.019844

Halving the M6 and M7 strap pitches brought both rails well under the limit.

=================  ================  ================
strap pitch (um)   M6 8.64, M7 5.76  M6 4.32, M7 2.88
=================  ================  ================
VDD worst drop     2.92%             1.72%
VSS worst drop     3.15%             1.60%
=================  ================  ================

These are estimates. The SRAM views are abstract, the activity is uniform, and sign-off computes its own
drop at the typical corner with the workload's activity and 3 mW per 2048x39 and 1.5 mW per 256x64
macro. pdngen still warns (PDN-0110) where an M6 strap only grazes the end of a macro grid's M5 strap at
the row top, on 37 slivers of 40 nm; no via is needed there.
