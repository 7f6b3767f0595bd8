# Hand-off views

Generated files: `make views` writes them into `build/views` from the routed database with
`flow/views.tcl`, and `make views-commit` copies these into this folder. The sign-off check
`rebuilt` compares each of them with the one just built (Liberty figures within 1%).

| file | content |
|---|---|
| `wadmal_acq.lef` | abstract: outline, pins on M4 to M7, M9 supply straps, obstructions |
| `wadmal_acq_SS.lib`, `_TT.lib`, `_FF.lib` | timing models, each from a session that loads its corner alone |
| `wadmal_acq_func.sdc` | functional constraints with the scan ports' budgets |
| `wadmal_acq_shift.sdc` | scan shift constraints |

The final netlist (`wadmal_acq.v`, about 12 MB) and the parasitics (`wadmal_acq_*.spef`,
about 170 MB each) are built by `make views` and are not committed.
