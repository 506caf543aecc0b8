# dsc: bindless descriptor cache

`dsc` is the descriptor cache of one shader-engine front end: four lookup ports, four banks of 128 sets of two
ways (32 KB of 256-bit descriptors), a 16-entry miss buffer on a credit link to the L2 hub, a generation table and
an epoch tracker that decide which heap generations are still readable, and an AHB-Lite register slave on its own
clock. It is one flat block in ASAP7 with 12 SRAM macros, closed at 870 MHz and then to be taken to 900 MHz by
timing ECO on the routed database.

![Placed layout, run P3](doc/dsc_layout.png)

The SRAMs stand in one row on the north edge, banks 0 to 3 from west to east, with each bank's logic in the channel
between its two data SRAMs. The south strip holds the ports, the crossbar and the miss and fill logic under the hub's
pins. The picture is the placement of run P3 on the trial outline.

## Status

The design is **not signed off**. The RTL, the protocol models and the testbench are complete, and the flow reaches
global placement with setup repair on the designed floorplan. The clock tree, routing, GDS and the first whole
sign-off run are in progress, and the 900 MHz ECO has not started. The figures below come from the commits and runs
named in each row. Runs are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookup rate, four ports in four banks | at least 3,960 per 1,000 cycles | 4,000 | bench `test=workload`, commit 50a899f |
| Hit latency without bank conflicts | at most 7 cycles | 6 | bench `test=workload`, commit 50a899f |
| Lookup rate over the whole workload, with fills and heap writes | recorded, no limit | 1,205 | bench `test=workload`, commit 50a899f |
| Setup at 870 MHz (1.1494 ns), SS, OCV | WNS at least 0 | +16.3 ps placed, ideal clocks | run P3, commit 0c3d7af |
| Setup at 900 MHz (1.1111 ns), SS, OCV | WNS at least 0 after the ECO | -14.8 ps placed, ideal clocks | run P3, commit 0c3d7af |
| Hold at SS and FF | WNS at least 0 | not yet timed with a clock tree | |
| Placed cells | about 48,000 | 48,619 with taps, 44,048 without, at 32 regions | run P4a, commit 0c3d7af |
| SLVT share | at most 35% of cells | 6.7% placed | run P4a, commit 0c3d7af |
| Utilization | 52%, fixing the outline | 47.2% on the trial outline at 32 regions | run P4a, commit 0c3d7af |
| Static IR drop per rail | at most 3% | not yet run | |
| DRC, LVS, antennas | no error beyond a stock block's | not yet run | |

Everything the sign-off command judges is open until its first whole run. The hit latency and both lookup rates
are the only figures that a sign-off run (`--only bench`) has already measured.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the project's SRAM models in `rtl/models/` |
| `tb/` | Self-checking testbench, its reference model, and the four-state reset check |
| `model/` | Murphi models of the protocol (`make model`, outside CI) |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Floorplan, pin, power grid, placement and scan scripts, and the floorplan check |
| `signoff/` | Sign-off configuration with the locked limits, and the bump feed points |
| `doc/` | Specification, interface, integration notes, protocol models, design review |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything that names the team's tools; see [tools/README.rst](tools/README.rst) |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block off.
Synthesis, layout, simulation and equivalence use the tools listed with their versions in
[tools/README.rst](tools/README.rst), together with OpenROAD, Verilator, KLayout and ImageMagick. The protocol
models need rumur from Debian.

## Commands

| Command | What it does |
|---|---|
| `make test` | What CI runs: lock, design, bench and mutants through the sign-off command, the four-state reset check and its failing twin, synthesis to global placement with its checks, equivalence of the placed netlist, and the early sign-off check |
| `make model` | Both protocol models, about five minutes; `make model-faults` shows each fault caught |
| `make place-reports` | The flow to global placement, with timing at both periods, congestion and a picture |
| `make signoff` | The whole sign-off run on the routed layout |
