# dsc: bindless descriptor cache

`dsc` is the descriptor cache of one shader-engine front end: four lookup ports, four banks of 128 sets of two
ways (32 KB of 256-bit descriptors), a 16-entry miss buffer on a credit link to the L2 hub, a generation table and
an epoch tracker that decide which heap generations are still readable, and an AHB-Lite register slave on its own
clock. It is one flat block in ASAP7 with 12 SRAM macros, closed at 870 MHz and then to be taken to 900 MHz by
timing ECO on the routed database.

![Placement of layout R7](doc/dsc_layout.png)

The SRAMs stand in one row on the north edge, banks 0 to 3 from west to east, with each bank's logic in the channel
between its two data SRAMs. The south strip holds the ports, the crossbar and the miss and fill logic under the hub's
pins. The picture is the placement of layout R7 (32 regions) on the trial outline, before the clock tree.

## Status

The design is **not signed off**. The RTL, the protocol models and the testbench are complete, and the flow takes
the block through clock tree, routing and GDS to the hand-off views on the trial outline (289.98 by 144.72 um).
The second whole sign-off run (S2) passed 27 checks, among them timing in both modes at SS, TT and FF, DRC, LVS,
the netlist simulations, power, coverage and mutants, and failed only the static IR drop, which stands in
`signoff/pending` (3.38% on VDD and 4.03% on VSS against 3%). The outline from 52% utilization is not frozen yet,
so RTL freeze is not declared, and the 900 MHz ECO has not started. The figures below come from the commits and
runs named in each row. Runs are recorded in [runs/runs.rst](runs/runs.rst), and the sign-off figures of S2 in
[runs/signoff.csv](runs/signoff.csv).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookup rate, four ports in four banks | at least 3,960 per 1,000 cycles | 4,000 | bench `test=workload`, commit c15e57b |
| Hit latency without bank conflicts | at most 7 cycles | 6 | bench `test=workload`, commit c15e57b |
| Lookup rate over the whole workload, with fills and heap writes | recorded, no limit | 1,230 | bench `test=workload`, commit c15e57b |
| Setup at 870 MHz (1.1494 ns), SS, OCV, extracted | WNS at least 0 | +53.1 ps | sign-off run S2 on layout R7 |
| Hold at SS, TT and FF, both modes | WNS at least 0 | +4.5 ps (FF) | sign-off run S2 on layout R7 |
| Setup at 900 MHz (1.1111 ns), SS | WNS at least 0 after the ECO | +30.2 ps (the flow's extracted timing, not sign-off) | layout R7 |
| Clock skew at the registers | within the sign-off limits | 39 ps, latency 297 ps | sign-off run S2 |
| DRC, LVS, routing | no error beyond a stock block's | 0 router violations, DRC and LVS pass | sign-off run S2 |
| Placed cells | about 48,000 | 51,706 routed (44,048 placed before the clock tree and hold repair) | run R7 and run P4a |
| SLVT share | at most 35% of cells | 6.7% placed | run P4a, commit 0c3d7af |
| Utilization | 52%, fixing the outline | 49.0% on the trial outline | sign-off run S2 |
| Static IR drop per rail | at most 3% | **3.38% VDD, 4.03% VSS: open** | sign-off run S2 |
| Power in the workload at TT | recorded | 96.9 mW, 86.1 mW of it in the SRAMs | sign-off run S2 |
| Mutants | at least 85% and 70% caught | 28 of 30 and 19 of 20 | sign-off run S2 |
| Coverage | 90% of lines and branches | 100% of both, one exclusion | sign-off run S2 |

Open items, with their cause:

- Static IR drop misses 3% at the tag SRAMs by the north edge, where no VSS bump lies within 45 um (run S2, R8's
  case). The mesh over the macro band and the feed come next, with the outline.
- Hold at FF is thin (+4.5 ps) and costs about 6,000 hold buffers, which take the routed design 3,700 cells over
  the planned 48,000.
- A refused lookup can be passed by younger lookups of its own port whose replays are in flight, so the per-lookup
  bound of review case S3 rests on the bench (1,068 cycles over twelve seeds), not on a proof.
- The outline is still the trial one. The outline for 52% utilization, and with it RTL freeze, comes next.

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
