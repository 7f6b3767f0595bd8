# Hand-off views

Generated files: `make views` writes every view into `build/views` from the routed database
with `flow/views.tcl`, and `make views-commit` copies the abstract, the timing models and the
SDCs into this folder. The sign-off check `rebuilt` compares each of them with the one just
built (Liberty figures within 1%), and `make check-views` reads them as the chip's top level
will. doc/integration.rst says how to use them.

| file | content |
|---|---|
| `wadmal_acq.lef` | abstract: outline, pins on M4 (west) and M5 (north, south), M9 supply straps, obstructions |
| `wadmal_acq_SS.lib`, `_TT.lib`, `_FF.lib` | timing models, each from a session that loads its corner alone |
| `wadmal_acq_func.sdc` | functional constraints with the scan ports' budgets, plain SDC written by the timer |
| `wadmal_acq_shift.sdc` | scan shift constraints, plain SDC written by the timer |

The layout (`wadmal_acq.gds`), the final netlist (`wadmal_acq.v`, about 12 MB) and the
parasitics (`wadmal_acq_*.spef`, about 170 MB each) are built by `make views` into the same
folder and are not committed.
