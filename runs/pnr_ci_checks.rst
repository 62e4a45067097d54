Checks of the flow through placement
====================================

The flow through global placement must stop on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. We planted each fault once in a scratch copy of the
flow and its constraints and ran the stage under the place-and-route tool as the make include runs it
(no guessing, run record).

=================================================  =========================================================
planted fault                                      where the flow stops
=================================================  =========================================================
set_input_delay on a port that does not exist      floorplan, on reading the constraints (STA-0366)
reorder channel of -5 um, macros overlap           floorplan, place_macro refuses the overlap (MPL-0041)
reorder channel of -30 um, macro off the core      floorplan, place_macro refuses it (MPL-0034)
VSS connection rule matching no pin                power grid, global_connect joins no pin (ODB-9750)
the same, without the tool's no-guess mode         power grid, the flow's supply pin check
unconstrained endpoints                            chain stitching, check_setup (see below)
=================================================  =========================================================

The last row is not planted: the current constraints leave five endpoints unconstrained, and the flow
stops on them after saving the stitched layout::

    Warning: There are 5 unconstrained endpoints.
      tx_fclk0
      tx_fclk1
      tx_fclk2
      tx_fclk3
      u_regs.u_req_sync.sync_meta$_DFF_P_/D

The forwarded clock ports carry a generated clock and no output constraint, and the register request
input is bounded by set_max_delay alone, which check_setup does not count. The sign-off command's own
constrained check passes on the same layout, so the two differ here. Until the constraints give these
ends a constraint, `make pnr-place` fails by design. The results above and in the other records come from
running the stitching and detailed placement stages by hand past that stop.

The floorplan check (`scripts/check_floorplan.py`) fails on a copy of the placed DEF with one reorder
macro turned to N, and on a copy of the settings with a starting utilization of 0.60. The reserved track
check fails on the five bad layouts in tests/cases and passes on the clean one. `make pnr-check-cases`
runs all of these.

`signoff run --early` on the placed DEF took 10 minutes. Lock and placement pass. The sdc item fails on
port entries that the sign-off configuration does not yet give (drivers, loads and the scan ports); that
is outside the layout.
