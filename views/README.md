# Hand-off views

Generated files, do not edit. `make views` (flow/views.mk) writes them from a finished layout:
the LEF abstract by flow/views.tcl, the Liberty of each corner by flow/timing_model.tcl in a
session with that corner alone, and the hand-off SDC of each mode and corner by
flow/handoff_sdc.tcl, also in a session with that corner alone. `make views-install` copies
them here.

| Folder | Source |
|---|---|
| base/ | the steps of `make signoff` in the layout build of commit a26b530, a fresh clone with an empty build folder, with spare cells (runs/rtl_faults.rst) |
| revb/ | the steps of `make signoff-revb` in the same layout build, from that base, with the route_fix stage and spare cells (runs/rtl_faults.rst) |

Sign-off's rebuilt check compares these files with the ones that `make signoff` and
`make signoff-revb` build again ([[rebuilt]] in signoff/erodium_bin.toml and
signoff/erodium_bin_revb.toml). Each hand-off SDC serves its own corner only, and must be read
with the netlist of the same build (doc/integration.rst, section 8.4). The GDS, netlist, SPEF
and clock table are built by `make views` but not committed.
