# PLACE AND ROUTE
# Every layout stage runs in laypnr with --no-guess and a run record, so that a constraint that matches
# nothing, a setting that is dropped or defaulted, or a failed end check stops the flow.
PNR ?= laypnr
PNR_THREADS ?= 8

# Messages that --no-guess lets pass, each a deliberate part of the constraints:
#   STA-9737, STA-9740  multicycle 0 and -1 on the transmit pins, which compare with the same forwarded clock edge
#   STA-3438            the transmit pin window, written with -min above -max
#   STA-9764            check_setup's list of unconstrained endpoints, which the scan stitch stage sorts itself
#                       and fails on any endpoint that is neither a forwarded clock port nor bounded by a path
PNR_ALLOW ?= STA-9737,STA-9740,STA-3438,STA-9764

PNR_STAGE = $(PNR) -threads $(PNR_THREADS) --no-guess --allow $(PNR_ALLOW) \
    --run-record $(PNR_DIR)/$*.record.json -exit

# Settings of the router's timer that the hand-off timing sessions read, so that they time as sign-off does.
PNR_TIMER_SETTINGS := $(CURDIR)/tools/timer.tcl

# Hooks name the end checks of each stage for the run record.
export POST_PDN_TCL := $(CURDIR)/tools/hooks/pdn_checks.tcl
export POST_GLOBAL_PLACE_TCL := $(CURDIR)/tools/hooks/place_checks.tcl
export POST_SCAN_STITCH_TCL := $(CURDIR)/tools/hooks/scan_stitch_checks.tcl
export POST_DETAIL_PLACE_TCL := $(CURDIR)/tools/hooks/detail_place_checks.tcl
PNR_HOOK_FILES := $(wildcard tools/hooks/*.tcl)

# The metal-only change of release 1.3 holds its nets to their layers with the router's own command.
export ECO_ROUTE_HOOK := $(CURDIR)/tools/eco_route_layers.tcl
