# Hand-off views

Generated files, do not edit. `make views` (flow/views.mk) writes them from a finished layout:
the LEF abstract by flow/views.tcl, the Liberty of each corner by flow/timing_model.tcl in a
session with that corner alone. `make views-install` copies them here.

| Folder | Source |
|---|---|
| base/ | clean `make signoff` of commit 7df51d5; its read-back check ended VIEWS PASS, and the clean run of commit 1b350f0 rebuilt them equal |
| revb/ | clean `make signoff-revb` of commit 376bc1a from the base of commit 1b350f0; its read-back check ended VIEWS PASS |

Sign-off's rebuilt check compares these files with the ones that `make signoff` and
`make signoff-revb` build again ([[rebuilt]] in signoff/erodium_bin.toml and
signoff/erodium_bin_revb.toml). The GDS, netlist, SPEF, SDC and clock table are built
by `make views` but not committed.
