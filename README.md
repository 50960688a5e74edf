# csa: coherent-link speed adapter

`csa` is one port of an emulation system's host-link interface chip. It
terminates a symmetric coherence link of 256-byte flits on its west edge and
feeds the emulator transport on its east edge, behind which a device model runs
far slower than the link. A snoop filter of 256 sets of four ways tracks the
lines that the model caches, answers host snoops that miss it or hit a clean
line, and forwards the rest. The block is one flat level on ASAP7 at 1.0 GHz,
with eight `fakeregfile_128x64` line-buffer macros and two `fakeram_256x64`
snoop-filter macros, closed in functional, scan shift and at-speed capture
modes.

![placed layout](doc/layout.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
filter rules, resets, registers) and [doc/plan.rst](doc/plan.rst) (units,
protocol decisions, clocking, floorplan and budgets). The review of the plan
and its tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. This is the trial netlist: the RTL, the
testbench, the protocol models, the constraints and the flow through placement
and a trial clock tree. Routing, GDS and the full sign-off have not been run.

## Targets and measured results

RESULTS_TABLE

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
sign-off: only its `SIGNOFF PASS` counts. It also uses OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Debian's `rumur` for the protocol
models, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, used in
place.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI check (also `.ci/run`): lock, design, bench and mutants by `signoff`, the clock-controller and register simulations, the four-state reset check, the flow through placement, `signoff --early` on the placed database and the floorplan check |
| `make model` | the Murphi models of the messages and of the filter pipeline (outside CI, about 9 minutes) |
| `make synth floorplan pdn place cts_trial` | the flow's stages, one database each in `build/flow/` |

`build/` holds every generated file and is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the two macros, and the Murphi models |
| `model/` | the reference model used by the testbench's scoreboard |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | one SDC per mode |
| `flow/` | the flow's Tcl library and make rules |
| `scripts/` | own checks: controller, register, four-state and scan simulations, floorplan and clock reports |
| `tests/cases/` | test inputs of the own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and the records of runs that decided something |
| `doc/` | the specification, the plan and the review table |
