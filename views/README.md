# Hand-off views

Generated files, do not edit. `make views` (flow/views.mk) writes them from a finished layout:
the LEF abstract by flow/views.tcl, the Liberty of each corner by flow/timing_model.tcl in a
session with that corner alone, and the hand-off SDC of each mode and corner by
flow/handoff_sdc.tcl, also in a session with that corner alone. `make views-install` copies
them here.

| Folder | Source |
|---|---|
| base/ | clean `make signoff` of commit 5e16209, the first release build of release 1.1, with spare cells (runs/release-1.1-build.rst); its release run passed `rebuilt` 10 of 10 |
| revb/ | release 1.0: LEF from the clean `make signoff-revb` of commit 376bc1a, unchanged since; Liberty from `make signoff-revb` built from the base of the clean run of commit 1712385. No hand-off SDC yet: the Rev B build of release 1.1 failed sign-off before its views were written |

Sign-off's rebuilt check compares these files with the ones that `make signoff` and
`make signoff-revb` build again ([[rebuilt]] in signoff/erodium_bin.toml and
signoff/erodium_bin_revb.toml). Each hand-off SDC serves its own corner only, and must be read
with the netlist of the same build (doc/integration.rst, section 8.4). The GDS, netlist, SPEF
and clock table are built by `make views` but not committed.
