# dsc: bindless descriptor cache

`dsc` is the descriptor cache of one shader-engine front end: four lookup ports, four banks of 128 sets of two
ways (32 KB of 256-bit descriptors), a 16-entry miss buffer on a credit link to the L2 hub, a generation table and
an epoch tracker that decide which heap generations are still readable, and an AHB-Lite register slave on its own
clock. It is one flat block in ASAP7 with 12 SRAM macros, closed at 870 MHz and then to be taken to 900 MHz by
timing ECO on the routed database.

![Placement of layout R11](doc/dsc_layout.png)

The SRAMs stand in one row on the north edge, banks 0 to 3 from west to east, with each bank's logic in the channel
between its two data SRAMs. The south strip holds the ports, the crossbar and the miss and fill logic under the hub's
pins. The picture is the placement of layout R11 on the frozen outline, before the clock tree.

## Status

The design is **not signed off**. RTL freeze is declared: the RTL is that of commit c15e57b, unchanged since, and
after the freeze an RTL change needs a reason from a report, a review or a failing test. The outline is frozen at
282.852 by 140.400 um (39,712 um2; core 281.772 by 139.860 um), which 52% utilization gives from the routed area of
the trial layout. The derivation is in the specification (Floorplan).

`make signoff` has run whole from a clean checkout. Its last run, S5 on layout R11 (commit db4e8cf, layout scripts
of 0c681cd), ended the sign-off command in `SIGNOFF PASS` with 27 checks passed: timing in both modes at SS, TT and
FF, IR drop, DRC, LVS, the netlist simulations, coverage and mutants among them. Our own flat timing check failed on
core_clk skew (45.9 ps against the 40 ps budget), which stands in `signoff/pending` after three attempts, so the
block is not signed off. Every other own check passed. The 900 MHz ECO has not started, though R11 already meets
1.1111 ns in flat timing. Runs are recorded in [runs/runs.rst](runs/runs.rst), and the figures of S5 in
[runs/signoff.csv](runs/signoff.csv).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookup rate, four ports in four banks | at least 3,960 per 1,000 cycles | 4,000 | bench `test=workload`, sign-off run S5 |
| Hit latency without bank conflicts | at most 7 cycles | 6 | bench `test=workload`, sign-off run S5 |
| Lookup rate over the whole workload, with fills and heap writes | recorded, no limit | 1,230 | bench `test=workload`, sign-off run S5 |
| Setup at 870 MHz (1.1494 ns), SS, OCV, extracted | WNS at least 0 | +58.1 ps | sign-off run S5, layout R11 |
| Hold at SS, TT and FF, both modes | WNS at least 0 | +8.4 ps (FF) | sign-off run S5, layout R11 |
| Setup at 900 MHz (1.1111 ns), SS | WNS at least 0 after the ECO | +38.2 ps (flat timing, not sign-off) | layout R11 |
| Clock skew over registers and SRAMs, SS | at most 40 ps | **45.9 ps: open** | flat timing, S5, layout R11 |
| Clock insertion delay, SS | at most 350 ps | 287.1 ps (core_clk), 278.3 ps (fab_clk) | flat timing, S5, layout R11 |
| DRC, LVS, routing | no error beyond a stock block's | 0 router violations, DRC and LVS pass | sign-off run S5 |
| Placed cells | about 48,000 | 48,244 placed with taps (43,793 without); 53,543 routed | layout R11 |
| SLVT share | at most 35% of cells | 9.5% routed | layout R11 (`make slvt-check`) |
| Utilization | 52%, fixing the outline | 52.0% | sign-off run S5 |
| Static IR drop per rail | at most 3% | 1.38% VDD, 1.96% VSS | sign-off run S5 |
| Power in the workload at TT | recorded | 96.9 mW, 86.1 mW of it in the SRAMs | sign-off run S5 |
| Mutants | at least 85% and 70% caught | 28 of 30 and 19 of 20 | sign-off run S5 |
| Coverage | 90% of lines and branches | 100% of both, one exclusion | sign-off run S5, and CI |

Open items, with their cause:

- core_clk skew over registers and SRAM clock pins is 45.9 ps at SS against the 40 ps that the budgets allow. The
  registers spread over 39.5 ps and the SRAM clocks arrive up to 6.3 ps after the latest register (R11). Timing still
  passes at every corner.
- Hold buffers take the routed design to 53,543 cells, about 5,500 over the planned 48,000 (hold at FF +8.4 ps).
- A refused lookup can be passed by younger lookups of its own port whose replays are in flight, so the per-lookup
  bound of review case S3 rests on the bench (1,068 cycles over twelve seeds), not on a proof.
- Three mutants survive that the bench judges unobservable at the ports (listed in the sign-off report).
- The equivalence check takes X in the reference as don't-care, because removing the scan outputs leaves a constant
  X there.
- The SRAM timing and power views are typical only, so their paths and the IR figures are estimates.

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
| `tests/cases/` | Bad inputs that our own checks must fail on |
| `tools/` | Everything that names the team's tools; see [tools/README.rst](tools/README.rst) |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block off.
Synthesis, layout, simulation and equivalence use the tools listed with their versions in
[tools/README.rst](tools/README.rst), together with OpenROAD, Verilator, KLayout and ImageMagick. The protocol
models need rumur from Debian.

## Commands

| Command | What it does |
|---|---|
| `make test` | What CI runs: lock, design, bench, mutants and coverage through the sign-off command, the SLVT check's failing twin, the four-state reset check and its failing twin, synthesis to global placement with its checks, equivalence of the placed netlist, the early sign-off check, and the scan shift check and its failing twin |
| `make model` | Both protocol models, about five minutes; `make model-faults` shows each fault caught |
| `make place-reports` | The flow to global placement, with timing at both periods, congestion and a picture |
| `make signoff` | From the checkout to GDS and the hand-off views, our own checks on the final layout with their failing twins, and the whole sign-off run, about an hour with six cores |
| `make outline` | The outline that 52% utilization gives from a routed layout (`OUTLINE_ODB`) |
| `make power-sources` | The IR check's bump feed points for `signoff/dsc_power.toml`, from the floorplan |
