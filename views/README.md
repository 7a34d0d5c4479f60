# Hand-off views

Generated files, do not edit. `make views` (flow/views.mk) writes them from a finished layout:
the LEF abstract by flow/views.tcl, the Liberty of each corner by flow/timing_model.tcl in a
session with that corner alone. `make views-install` copies them here.

| Folder | Source |
|---|---|
| base/ | LEF: clean `make signoff` of commit 7df51d5, unchanged since. Liberty: clean `make signoff` of commit 1712385, whose flow is the one of the present commit; its read-back check ended VIEWS PASS, and a sign-off run on that build with these files passed `rebuilt` 4 of 4 |
| revb/ | LEF: clean `make signoff-revb` of commit 376bc1a, unchanged since. Liberty: `make signoff-revb` built from the base of the clean run of commit 1712385; its read-back check ended VIEWS PASS, and the release run on that build passed `rebuilt` 4 of 4 |

Sign-off's rebuilt check compares these files with the ones that `make signoff` and
`make signoff-revb` build again ([[rebuilt]] in signoff/erodium_bin.toml and
signoff/erodium_bin_revb.toml). The GDS, netlist, SPEF, clock table and the hand-off SDC of
each mode and corner (flow/handoff_sdc.tcl) are built by `make views` but not committed.
