# dsc: bindless descriptor cache

`dsc` is the descriptor cache of one shader-engine front end: four lookup ports, four banks of 128 sets of two
ways (32 KB of 256-bit descriptors), a 16-entry miss buffer on a credit link to the L2 hub, a generation table and
an epoch tracker that decide which heap generations are still readable, and an AHB-Lite register slave on its own
clock. It is one flat block in ASAP7 with 12 SRAM macros, closed at 870 MHz and taken to 900 MHz by a timing ECO on
the routed database. A 1 GHz speed bin takes another copy of that database through timing ECO rounds and a logic
ECO from an RTL patch, and is signed off at 1000 ps (run E10). A derivative,
`dsc_3x2`, lays the same RTL out again for a slot of about 3:2 with a pool of 756 spare cells in its base layers, and is closed at 900 MHz without ECO. Its first metal-only revision,
`dsc_3x2_metal_eco`, adds an `idle` status bit through 92 of those spares on a copy of the routed base, changing
M1 to M6 and V1 to V5 only. A second derivative, `dsc_w256`, holds each bank's data in one 256x256 SRAM (eight
macros in all), drops into the released block's outline with every pin where the 2:1 block has it, and is closed at
900 MHz without timing ECO; its `ID` reads 0x0D5C0200. Its layout fences each hub interface's registers at their pins
and is repaired after routing towards the 2:1 block's port arcs, which 214 of its 1,648 ports still miss by more
than 20 ps (layout W10). Their pictures and pins are in the integration notes.

![Routed 900 MHz layout (ECO run E7 on layout R16)](doc/dsc_layout.png)

The SRAMs stand in one row on the north edge, banks 0 to 3 from west to east, with each bank's tag SRAM and logic
in the channel between its two data SRAMs. The south strip holds the ports, the crossbar and the miss and fill logic
under the hub's pins. The picture is the routed 900 MHz database without its upper routing layers (M4 to M7), made
by `make doc-picture`.

## Status

All six databases carry the RTL of commit fefa517 (release 1.8). After release 1.9 the 1 GHz bin's rounds were
fitted to R16 (commits 5b7008d and 2aae93c, run E10) and the 256-bit derivative's port-arc targets and ECO were
reworked (commit 373e88c, layout W10). Both ran, with R16 and the 900 MHz bin, in a fresh clone with an empty build
folder, lane by lane (`make gds handoff`, `make eco-signoff ECO_BIN=1000` and `ECO_BIN=900`, `make w256-signoff`
with the pin check, the arc table and their twins), not as one `make signoff`. R16 and E7 came out byte for
byte as in S21, E10 and W10 were signed off, and only the arc table failed. F10 and E9, whose scripts did not change,
keep S21's databases and verdicts. Figures of R16, E7, F10 and E9 are from S21, of E10 and W10 from those lanes (run
records E10 and A16). The lock check reads not applicable in a clone outside the workspace and was not run again in
the workspace for these lanes.

- The **870 MHz database** (layout R16: the mended RTL with the layout scripts of R15, but for the port buffer step,
  commit 32fc191) is **signed off**: `SIGNOFF PASS dsc` with 27 checks passed (the lock check not applicable in the
  clone, and passed in the workspace), repeated alone on S21's build, and every own check passed (S19 to S21).
- The **900 MHz database** (the ECO's copy of R16, run E7) is **not signed off**: `SIGNOFF OPEN dsc_eco900` with 27
  checks passed and one open item, the command's frozen check (S21, tried again with version 1.6d). No ECO round
  needed a change, because R16 already meets 1.1111 ns (+30.0 ps at SS in the round's timing). Our touched-cell check
  stands in for the command's frozen check, which stops when the ECO database equals its start, and every own check
  passed.
- The **1 GHz database** (run E10: the eleven rounds on R16, with the ECO plan taking the database's begin load and
  tapping the core reset, and the rounds timing the functional mode with `scan_en` held low as sign-off does; 1,256
  cells touched) is **signed off**: `SIGNOFF PASS dsc_eco1000` with 28 checks passed, its frozen check included,
  setup at SS +4.3 ps (our flat timing +2.7 ps), every round's netlist proved equal to its RTL, and every own check
  passed. The margin is thin (open items).
- The **3:2 derivative** (`dsc_3x2`, layout F10: the mended RTL with F9's scripts on 245.160 by 162.000 um, 63
  clusters of 12 spare cells, closed at 1111.1 ps without ECO) is **signed off**: `SIGNOFF PASS dsc_3x2` with 27
  checks passed (S21), and every own check passed.
- The **256-bit derivative** (`dsc_w256`, layout W10: W9's scripts with balanced port-arc targets and a port-arc ECO
  that trims hold padding ahead of forks and pads outputs finely, from the same routed database as W9) is **signed
  off**: `SIGNOFF PASS dsc_w256` with 27 checks passed, the pin check passed (1,652 of 1,652 pins) and its twin
  failed, and every own check passed. Its **port arcs are not held to the 2:1 block's**: the arc table finds 443 arcs
  of 214 ports more than 20 ps worse than R16's, worst 54.3 ps (W9: 1,048 arcs of 509 ports, worst 102.5 ps, counted
  the same way; S21's record gave 507), so a hub must time the derivative with W10's models (open items).
- The **metal-only revision** (`dsc_3x2_metal_eco`, run E9: `ID` 0x0D5C0101 and the new `STATUS[2]` `idle`, made
  through 92 spares of F10, 44 of them as taps, with no cell moved, resized or added) is **signed off**:
  `SIGNOFF PASS dsc_3x2_metal_eco` with 28 checks passed (S21), its frozen check included (base layers, pins,
  outline, clock tree and V6 to M9 unchanged), the final netlist proved equal to the patched RTL, the patch proof
  passed and its twin failed at the changed bit, and every own check passed.

RTL freeze holds the RTL of commit 36d7050. It changed after the freeze for review case S3, and in release 1.8 for
the bridge and credit faults (commits 2cfe4bd and fefa517); the 1 GHz bin, the metal revision and the 256-bit
derivative carry their RTL changes as patches in `eco/` and `variants/`. The outline is frozen at 282.852 by 140.400 um (39,712
um2), which 52% utilization gave from the trial layout's routed area; the derivation is in the specification
(Floorplan). Runs are recorded in [runs/runs.rst](runs/runs.rst), and the sign-off figures in
[runs/signoff.csv](runs/signoff.csv). Figures of R16, E7, F10 and E9 below are from S21 (the same as in S19 and S20, on the same
databases), and those of E10 and W10 from their lanes on commits 2aae93c and 373e88c, unless named otherwise.

| Target | Limit | 870 MHz (R16) | 900 MHz (E7) | 1 GHz (E10) | 3:2 derivative (F10) | Metal revision (E9) | 256-bit derivative (W10) |
|---|---|---|---|---|---|---|---|
| Lookup rate, four ports in four banks | at least 3,960 per 1,000 cycles | 4,000 | 4,000 | 4,000 | 4,000 | 4,000 | 4,000 |
| Hit latency without bank conflicts | at most 7 cycles | 6 | 6 | 6 | 6 | 6 | 6 |
| Lookup rate over the whole workload | recorded, no limit | 1,205 | 1,205 | 1,205 | 1,205 | 1,205 | 1,205 |
| core_clk period | per level | 1.1494 ns | 1.1111 ns | 1.0 ns | 1.1111 ns | 1.1111 ns | 1.1111 ns |
| Setup, SS / TT / FF, OCV, extracted | WNS at least 0 | +47.8 / +174.9 / +241.5 ps | +31.6 / +158.7 / +225.4 ps | +4.3 / +126.0 / +184.0 ps | +54.5 / +175.2 / +236.9 ps | +54.1 / +175.1 / +236.1 ps | +33.7 / +167.0 / +229.9 ps |
| Hold, SS / TT / FF, both modes | WNS at least 0 | +24.2 / +17.8 / +9.7 ps | +24.2 / +17.8 / +9.7 ps | +24.2 / +17.8 / +9.5 ps | +25.4 / +14.9 / +7.9 ps | +25.2 / +15.0 / +7.3 ps | +9.2 / +7.7 / +5.1 ps |
| core_clk skew over registers and SRAMs, SS (our flat timing) | at most 40 ps | 23.5 ps | 23.5 ps | 23.2 ps | 18.1 ps | 18.1 ps | 20.6 ps |
| Insertion delay at SS, core_clk / fab_clk (our flat timing) | at most 350 ps | 297.6 / 314.1 ps | 297.6 / 314.1 ps | 297.7 / 314.1 ps | 288.3 / 304.7 ps | 288.3 / 304.7 ps | 261.1 / 271.6 ps |
| DRC, LVS, routing | no error beyond a stock block's | pass | pass | pass | pass | pass | pass |
| Cells | about 48,000 | 49,260 routed (38,001 synthesized) | 49,260, 0 touched | 49,454 (38,111 synthesized) | 48,741 routed, 756 of them spares (38,451 synthesized) | 48,741, 92 spares in use (38,163 synthesized from the patched RTL) | 55,944 routed, 852 of them spares (38,162 synthesized from the patched RTL) |
| ECO instances touched | at most 4% (1,970) | | 0 | 1,256 | no ECO | 0 moved, resized, added or removed; 239 nets changed | no timing ECO; the port-arc ECO step took the routed 51,437 cells to 55,944 |
| SLVT share (our check) | at most 35% of cells | 14.0% | 14.0% | 14.0% | 11.0% | 11.0% | 8.9% |
| Utilization (our check) | 52% +- 2, fixing the outline | 51.2% | 51.2% | 51.2% | 51.0% with the pool, 50.8% without | 52.5%, 52.3% (core from the DEF's rows) | 52.0% with the pool, 51.7% without |
| Die area and aspect of the derivative | 39,700 to 39,725 um2, 1.45 to 1.55 | | | | 39,715.9 um2, 1.513 | the same | 282.852 by 140.4 um (width 282.85 to 282.86 um, height 140.39 to 140.41 um), 39,712.4 um2 |
| Static IR drop, VDD / VSS | at most 3% | 1.39% / 1.97% | 1.41% / 2.00% | 1.49% / 2.10% | 1.88% / 1.82% | 1.88% / 1.82% | 1.24% / 1.89% |
| Power in the workload at TT, of it SRAMs | recorded (estimate) | 96.9 / 86.1 mW | 98.2 / 87.0 mW | 102.7 / 90.3 mW | 98.0 / 87.0 mW | 98.1 / 87.0 mW | 88.2 / 76.5 mW |
| Mutants caught, all / control | at least 26 of 30 and 14 of 20 | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 (patched RTL) | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 (patched RTL) | 29 of 30 / 19 of 20 (patched RTL) |
| Line and branch coverage | at least 90% | 100% / 100% | the same RTL | 100% / 100% (patched RTL) | 100% / 100% | 100% / 100% (patched RTL) | 100% / 100% (patched RTL) |
| Masks changed against the base | metal and via layers only | | | | | M1 to M6, V1 to V5 (V6 to M9 kept) | |
| Port arcs against the 2:1 block's, SS and FF, model and flat | none more than 20 ps worse (256-bit derivative) | | | | | | 214 of 1,648 ports miss (443 arcs, worst 54.3 ps) against R16; W9: 509 |

Open items, with their cause:

- The 1 GHz bin meets 1000 ps by a thin margin: +2.6 ps in the rounds' timing, +2.7 ps in our flat timing and +4.3 ps
  by the sign-off command, all at `u_gen_table.cmd_full_q`, a generation-table path from the notice pins whose cells
  are all SLVT. The rounds aim at 5 ps and do not reach it, and rounds 8 and 9 lost 2.6 ps after routing against the
  resizer's own estimate (run record E10).
- The equivalence check in replace mode did not show a difference that needs a register access through the
  AHB-Lite slave after the bridge was mended: the metal revision's patch-proof twin got no verdict that way in S20
  and in CI, even with the reset named and the AHB select held low in it, and a swapped gate on `ahb_hresp` got none
  in S20, while one on `ret1_tag[0]` is found. The metal proof now compares the netlists of the frozen and the
  patched RTL with registers paired by name (commit 23d7beb), and its twin fails at `u_regs.rdata_q[1]` (run record
  S21). The proofs of layout netlists keep replace mode, since synthesis and the router may merge, copy or move
  registers, so a fault that only a register access from reset shows may end there as no verdict (exit 2), which
  fails those proofs but does not name the fault.
- The 256-bit derivative's arc table fails on 443 arcs of 214 ports against R16, worst 54.3 ps (`ret1_data[130]`
  latest clock to output, SS model; run record A16). On 89 of those ports R16's own SS model and flat timing differ
  by more than 20 ps, so no clock to output fits both, and the targets now share the miss between the latest and the
  earliest. The notice and scan inputs miss on setup because W10's `core_clk` reaches its registers about 37 ps
  sooner than R16's, which the functional budgets do not see and no change here addresses. The reset inputs miss by
  36.1 and 46.3 ps in the SS model and get no target. A hub must time the derivative with W10's own models.
- `make signoff` can exceed the machine's 47 GB: in S20 the kernel ended the 256-bit derivative's sign-off run, and
  in S21, at four sign-off jobs a run in place of six, one router process of the 2:1 block's routing check (run
  records S20 and S21). Each was repeated alone on the same build. S19 peaked at 46.6 GB, and S17 lost a router
  process the same way. The lanes' sign-off runs overlap, and nothing bounds how many run at once.
- Every database reads the same `ID` as the layout it supersedes (R16 as R15, F10 as F9 and F6, E9 as E6, W10 as W9, W8,
  W7 and W6), so software can't tell whether the bridge and credit mends of release 1.8 are in, or which layout of a
  derivative it talks to.
- SLVT cells are 14.0% of R16 against 9.6% of R15, well under the 35% cap; the cause was not looked into.
- The tests of release 1.8 leave three points open (verification page): a write answered ERROR that lands at the
  first core edge after a core reset can't be seen at the pins in a counter, a count one low between the load of
  `miss_valid` and the request leaving shows in `STATUS` only if a read falls in that cycle, and the extra credit
  pulse is placed by a measured lead from lookup to request.
- CI (`.ci/run`, which runs `make test`) passed in clean clones of commits 144ce7d, 1255840, a1f8966 and 3bebb87
  with an empty HOME in 718 s, 695 s, 629 s and 568 s, all nine lanes, the metal lane's patch proof and twin included. It checks no layout beyond global
  placement.
- The port-arc ECO takes W10 from 51,437 routed cells to 55,944 with its padding, at 52.0% utilization
  (W8: 3,180 and 54,875).
- The three 2:1 databases (870 MHz, 900 MHz, 1 GHz) carry no spare cells, so any functional change to them needs all
  layers.
- The metal revision touches M6 on old nets whose base wiring reached M6: the router routes a net with wire above
  the stage's top layer anew. So the masks to make again are M1 to M6 and V1 to V5, not M1 to M5 (runs E6 and E9).
- The metal revision uses 92 spares, 44 of them as taps, against E6's 50 on F9, and its hold at FF is +7.3 ps by the
  sign-off command. W10's hold is the least of the six databases (+7.7 ps at TT, +5.1 ps at FF by the sign-off command). Its hold repair keeps 15 ps before routing, but after detailed routing the flow's timing reads 3.3 ps in
  shift mode at FF already, before the port-arc ECO; the cause was not looked into. The chip must re-time both with
  their own models.
- The pool has 63 clusters of 12 cells (756) where the plan estimated about 55 and 650, because the 20 um reach is
  held per zone of rows.
- The derivative's global route leaves a few gcell edges one track over the adjusted capacity after the step's
  repair (F6 and F9 left 3 to 5 edges, with free tracks); the hub edge routes clean. F10 was not counted again.
- `idle` has no drain-time bound in the testbench beyond the interface page's, and windows in which either value is
  allowed accept either (verification page). The turn-bound probe runs in CI on the frozen RTL and both patched
  copies, but not on netlists.
- Setup of R16 is lower than on layout R11 at every corner (+47.8 against +58.1 ps at SS), which misses the target
  that the tree built from its sinks should keep R11's setup. It stands in `signoff/pending`.
- Surviving mutants 26 and 99 change no output by our reasoning (verification page), but the equivalence check gave
  no verdict on either within about 45 minutes. Both stand in `signoff/pending`; the patched copies keep the same
  two survivors.
- The sign-off command's frozen check stops when the 900 MHz ECO database equals its start, which it does because no
  ECO round needed a change (tried again in S10 to S20 with version 1.6d). It stands in `signoff/pending` with a
  'tool:' reason, and our own touched-cell check stands in for it.
- The turn bound of review case S3 is proved in the pipeline model for two ports; the block's four ports rest on the
  same argument, the testbench's checks and the turn probe.
- The three 2:1 databases keep the hold cells that global route added to them, since their scripts are R15's
  (diagnosis H1).
- The SRAM timing and power views are typical only, so SRAM paths, power and IR drop are estimates.

## Databases

The 870 MHz database is layout R16, built by make from the RTL of commit fefa517 and the layout scripts of R15
(commit 4678177) with one change, the port buffer step of commit 32fc191, which keeps the net of every input that
placement buffered. S19 and S20 gave the same final netlist and DEF (sha256 0afc06a5... and c6f69be7...). The 900 MHz
database is the ECO's copy of it after its rounds (`make eco`, run E7), which needed no change, so its DEF is R16's.
The 1 GHz database is another copy after the 1 GHz bin's eleven rounds (`make eco ECO_BIN=1000`, run E10, DEF
65c18605...): five sizing rounds, a logic ECO that copies the next state of the patched `dsc_epoch` into the database
(585 cells copied with one port tap and two net taps, 504 removed), four sizing rounds and round 11, which gives the
notice port buffers on failing paths the SLVT cell of their size. E8 (DEF dee16a57...), the same rounds before they
were fitted to R16, is superseded and rebuilds at commit cc740b2. The patch lives in `eco/dsc_epoch.patch`; `rtl/`
holds the released RTL, and make applies the patch to a copy in the bin's build folder with a design file of its own, from which the bin's sign-off
configuration reads the RTL and its synthesized netlist. The RTL changed after RTL freeze for review case S3 (commit
36d7050) and for the bridge and credit faults of release 1.8 (commits 2cfe4bd and fefa517).

The 3:2 derivative's database is built by make from the same RTL and its own layout scripts in `flow/dsc_3x2`
(`make gds LEVEL=dsc_3x2`), at 1111.1 ps and without ECO. Its layout is F10, F9's scripts on the mended RTL, with the
spare pool of `flow/lib/spares.tcl` (DEF bfbd5268... in S19 and S20). Its sign-off configuration is
`signoff/dsc_3x2.toml` with the locked `signoff/dsc_3x2.limits.toml`, and its bench and workload run at 1111.1 ps
from a design file that make writes (`make design-file LEVEL=dsc_3x2`). The metal revision is a copy of that final
database changed by `make metal-eco` (run E9, DEF f6e85e54... in S20). Its RTL and testbench are the patched copy
that `make metal-patch` writes to `build/dsc_3x2_metal_eco/source` from `eco/dsc_3x2_metal_eco.patch`, and its
configuration `signoff/dsc_3x2_metal_eco.toml` freezes the base's layers, pins, outline, clock tree and V6 to M9.

The 256-bit derivative's database is built by make from the patched copy that `make w256-patch` writes to
`build/dsc_w256/source` from `variants/dsc_w256.patch`, and its own layout scripts in `flow/dsc_w256`
(`make gds LEVEL=dsc_w256`), at 1111.1 ps and without timing ECO. Its layout is W10 (DEF 2b83dd48..., commit
373e88c), which changes W9's port-arc targets and ECO step only; W9 is W7's scripts on the mended RTL
with R16's `fab_clk` scan chain (`SCAN_FAB_CHAIN = 4`) and the mended leaf order (DEF 29d58891..., netlist
18ed3b9f... on commit 144ce7d, the same as trial A15), with the spare pool, port bands, kept x4 output drivers and
the port-arc ECO step. Every pin is taken from R15's DEF (`flow/dsc_w256/r15_pins.tsv`, `make r15-pins`), which R16
keeps pin for pin, and its port-arc targets are generated from R16's views (`constraints/dsc_w256_arcs_*.sdc`, `make
w256-arc-sdc`), so the arc table compares it with R16. Its configuration is `signoff/dsc_w256.toml` with the locked
`signoff/dsc_w256.limits.toml`.

No ECO script or patch fell out of use with the new databases: E10 runs E8's eleven fixes in the same order, with the
plan and the rounds' timing changed in place, and W10 runs W9's port-arc ECO step, changed in place. E8 and W9 rebuild
at commit cc740b2.

## Release 1.9

Release 1.9 is commit 901b8d8. Its RTL, patches, layout scripts and sign-off configurations are those of commit
144ce7d. Release run S21 built all six databases from commit 5a2d868 in a fresh clone with an empty build folder in
96 minutes and ran every check; make exited with status 2. The 2:1 block's sign-off run, whose routing check lost a
process to the kernel, was repeated alone on S21's build, and the 256-bit derivative's lane ran again on commit
144ce7d on S21's build, after the leaf order was mended for the crossing check it had failed (run record S21). R16,
E7, E8, F10 and E9 kept their checksums (c6f69be7..., bfbd5268..., f6e85e54..., dee16a57...). Release 1.9 is signed
off for the 870 MHz database, the 3:2 derivative and its metal revision, and the 256-bit derivative W9 (whose arc
table still fails), but not for the 900 MHz bin (its 'tool:' row) or the 1 GHz bin. What changed since release 1.8:

- The metal revision's patch proof synthesizes the frozen and the patched RTL alike and compares the two netlists
  register by register (commit 23d7beb). Its twin, the patch with `ID` bit 1 set as well, now fails at
  `u_regs.rdata_q[1]`, where the replace-mode proof against the word-level reference had no verdict in S20 and CI.
- The 256-bit derivative is laid out again as W9: its port-arc targets are generated from R16's views (commit
  a1d788e; the arc table's reference is named R16), the `fab_clk` flops head chain 4 as on R16 (`SCAN_FAB_CHAIN`,
  commit 5a2d868), and the leaf order ends no part before a lockup latch on a synchronizer's first flop (commits
  98252a4 and 144ce7d). The arc table fails on 507 ports against S20's 1,116 (trials A13 to A15).
- The commits after release 1.8's that its section lists: the swapped-gate twin's inverter and the metal plan's
  taps in one step, which S21 ran.
- Documents: the specification's scan rules and the derivative's reference, the integration notes' arc table for
  W9, and the verification page's patch proof.

After the release commit, commit a1f8966 makes the metal revision's register-by-register proof an option of the
mutant proof (`MUTANT_GOLDEN=netlist` with `MUTANT_MODE=strict`) in place of its own copy of those steps; the patch
is proved equal and the twin differs at `u_regs.rdata_q[1]`, as before, and CI passed in a clean clone of it with an
empty HOME in 629 s (the 1 GHz and 256-bit proofs, which keep the word-level reference, with their verdicts as
before).

## Release 1.8

Release 1.8 is commit 3b4fa52. Its RTL, patches, layout scripts and sign-off configurations are those of commit
b6d1e1e, from which release run S20 built all six databases in a fresh clone with an empty build folder, in
78 minutes, and ran every check; make exited with status 2, because the 1 GHz bin misses setup, the 256-bit
derivative's arc table fails and its sign-off run ran out of memory (repeated alone on the same build). Every
database is a new layout or a new ECO run, since the RTL changed in all of them. Release 1.8 is therefore signed off
for the 870 MHz database, the 3:2 derivative, its metal revision and the 256-bit derivative, but not for the 900 MHz
bin (its 'tool:' row) or the 1 GHz bin. What changed since release 1.7:

- RTL (commits 2cfe4bd and fefa517), the same in all six databases:
  - The AHB-Lite slave drives `hreadyout` high while it is in reset, and answers a transfer addressed at the first
    or second `fab_clk` edge after `fab_rst_n` rises with ERROR, so it no longer answers OKAY for a transfer that
    it did not make, whatever drives `hready`. Its state is encoded so that `hreadyout` is a register's true value.
  - The credit link's count, which decides drops and which `STATUS[12:8]` shows, takes a request at the edge where
    it leaves on `miss_valid`. A credit pulse one edge before a request leaves at full count is dropped and counted,
    and at most 16 requests are outstanding.
  - The core half of the register bridge ignores a `br_req` that is still high when the core reset ends until it
    has fallen, so a write answered ERROR around a core reset of the minimum width is not made after it.
- Testbench: `fab_reset_window`, `credit_extra` and `core_reset_min` run behind `fab_reset`, `directed_a` and
  `core_reset` (the sign-off command allows twelve runs), a shared-bus option drives `hready` from a default slave,
  and the AHB-Lite master checks the new reset rule. Each new test fails on the RTL of release 1.7 (verification
  page). The metal revision's patch carries the same testbench.
- Layout: an input that placement already buffered keeps its net (`flow/lib/port_buffers.tcl`), since setup repair
  had hung logic on the pin's side of such a buffer and the sign-off command's port-buffer check failed.
- Metal revision: the plan taps long gate outputs as well as far registers, and a tap may be a free AND2 or OR2 with
  both inputs on one net, at a reach of 45 um (run record E9).
- Documents: the interface's reset window, credit count, register access codes and nine more statements at the pins,
  the specification's reasons, the integration notes' reset section and the constraints' reset comment.
- CI runs the turn probe in three lanes, one for each RTL copy (commit 75ea846).

After the release commit, the equivalence check's swapped-gate twin takes an inverter on an output where no AND2
drives one, and looks the port up as a fixed string (commits 30dde67 and 9b9dc23; the 2:1 block's twin passes on
S20's placed netlist), and the metal revision's plan takes both kinds of tap in one step (commit 9aa6817; on S20's
inputs the plan and the spare list are S20's byte for byte). The release run was not repeated on these commits.

## Release 1.7

Release 1.7 is commit db821b3. Its RTL, patches, layout scripts and sign-off configurations are
those of commit c405073; release run S18 built all six databases from commit 3d00fb3 (c405073 and documents) in a
fresh clone with an empty build folder in 156 minutes and ran every check; make exited with status 2, because the
256-bit derivative's arc table fails, and on nothing else.
Every released database kept its checksum: R15 (118cb25d..., 93e68017...), E3, E4 and E5 (40c73c96...,
f4ff19c9..., cdb4e4a3...), F9 (aacdd843...) and E6 (6023e996...). What changed since release 1.6:

- Arc table (`make arc-table LEVEL=dsc_w256`, run record A1 to A12): flat timing of every signal port of R15 and of
  the derivative at SS and FF (`flow/lib/port_arcs.tcl`) beside both SS and FF models (`flow/lib/arc_table.py`); it
  fails on an arc more than 20 ps worse, on a port that one side lacks, on arcs of another clock and on an arc it
  can't read. Its twin compares R15 with a copy of its SS model whose `ret0_valid` leaves 25 ps later, and fails on
  that arc alone. On W6 it failed on 3,450 arcs of 1,212 ports.
- Layout W7 of `dsc_w256` supersedes W6 and reads the same `ID`: the registers of the return, lookup skid, miss and
  fill interfaces stand in fences at their pins, and the notice registers with the epoch counters in one below the
  notice pins (`flow/dsc_w256/port_bands.tcl`; the floorplan check holds them there, and its twin fails on a band
  moved off its pins); no late notice clocks; every output pin driven by a kept x4 cell; hold padding with
  HB1xp67 alone; targets from R15's arcs (`make w256-arc-sdc`, generated `constraints/dsc_w256_arcs_*.sdc`) met by a
  port-arc ECO step on the routed database (`flow/lib/step_arc_eco.tcl`). W7 is signed off and passes every own
  check; its arc table still fails on 679 arcs of 393 ports (open items).
- The turn probe of review case S3 runs with its twin on the frozen RTL and both patched copies in CI's seventh lane
  (`make turn-probes`).
- `make signoff` runs the pin check, the arc table and their twins after both layouts stand, each on its own, and
  starts the 256-bit derivative's lane once the 2:1 block is routed.
- The integration notes set the derivative's arc table beside R15's by interface and list what the hub must time
  again; the specification states the port-arc limit and how W7 meets it.

## Release 1.6

Release 1.6 is commit 4cb3743. Its RTL, patches, layout scripts and sign-off
configurations are those of commit 56e1d47, from which release run S16 built all six databases in a fresh clone
of 705f834 (documents only besides) with an empty build folder, in 78 minutes, and ran every check; make exited with
status 0. R15's final netlist and DEF kept their checksums (118cb25d..., 93e68017...), the 1 GHz bin's rounds gave
E3's, E4's and E5's DEFs (40c73c96..., f4ff19c9..., cdb4e4a3...), the 3:2 derivative's DEF was F9's (aacdd843...)
and its revision's E6's (6023e996...). What changed since release 1.5:

- The derivative `dsc_w256` (run records W1 to W6, S15, S16): the patch `variants/dsc_w256.patch` makes
  `dsc_sram_data` a 256-bit wrapper of one `fakeram7_256x256` with our own model of it, `dsc_bank` instantiates it
  once, and `ID` reads 0x0D5C0200; the bench runs in full on the copy with only its expected `ID` changed. The patch
  proof shows the patched RTL equal to the frozen RTL outside the data array and `ID`, with each bank's data array
  cut at one 256-bit black box on both sides, and its twin fails on two swapped fill data bits.
- Its layout keeps R15's die and every pin (a table from R15's DEF, compared with R15's final DEF by `make
  pin-check` with a twin that moves a pin), gives each bank a 30.19 um channel in R15's bank span (chosen at global
  route over two shared channels), fences each bank's output register along its data SRAM's read pins and carries
  the 3:2 derivative's spare pool (71 clusters). The floorplan check holds each SRAM at its arrangement's place.
- The spare script moved to `flow/lib/spares.tcl` with its history and is an input of every level's place step; it
  lays the grid again when a moved cluster leaves a row site beyond the reach (review N3).
- The reset check, the scan check and the turn probe take their files from the level's design file and the SRAM
  models of its sign-off configuration, so the 256-bit derivative, the metal revision and the 1 GHz bin simulate
  their own RTL and netlists (review N2).
- The specification has a section on the derivative, the interface page every level's `ID`, the integration notes
  the derivative as a drop-in with its port arcs beside R15's, and the design review the findings N1 to N4.
- CI runs in six lanes at thread counts pinned from `nproc` (325 s in a clean clone of daf3165 with an empty HOME,
  against 1,218 s), with the derivative's patched bench, patch proof and twin and its flow to global placement with checks.
  `make signoff` runs four lanes and took 78 minutes against S14's 123.

After the release commit, the layout scripts that `dsc_w256` had copied from the 2:1 block are shared instead: the
2:1 block's bank row moved to `flow/dsc/bank_row.tcl`, its grid takes the SRAM masters from the design, and the
derivative's floorplan, grid and congestion report source the 2:1 block's. The spare settings stand once in
`flow/lib/spares.mk`, and one script writes the patched copies' design files (`flow/lib/copy_design.py`). Rebuilt
from S16's netlists, the floorplan DEFs of `dsc` and `dsc_w256` are byte for byte S16's (c6252085...,
6eb985a8...), every level's exported settings and both copies' design files are unchanged, both patch proofs and
their twins give the same verdicts, and CI passed in 339 s on commit e457e3b. The release run was not repeated on
these commits within release 1.6; release runs S17 and S18 of release 1.7 ran on scripts that hold them, and every
released database but W6, which W7 supersedes, kept its checksum.

## Release 1.5

Release 1.5 is commit e63c136. Its RTL, patches, layout scripts and sign-off configurations are those of
commit 2e64ebe, from which release run S14 built all five databases in a fresh clone with an empty build folder, in
123 minutes, and ran every check; make exited with status 0. R15's final netlist and DEF had the checksums of S8 to
S13 (118cb25d..., 93e68017...), the 1 GHz bin's rounds gave E3's DEF (40c73c96...), E4's (f4ff19c9...) and E5's
(cdb4e4a3...), the derivative's DEF was trial F9's (aacdd843...) and the metal revision's 6023e996.... What changed
since release 1.4:

- The derivative's base has a spare pool (run record F8, trials F8 and F9): 63 clusters of one inverter, buffer,
  NAND2, NOR2, AND2, OR2, AOI22, OAI22, XOR2, NOR4, NAND4 and a tie cell each, on a grid of about 20 um, placed by
  the spare script (now `flow/lib/spares.tcl`) from a query of the rows and fixed before global placement. The floorplan check knows the
  pool, and its twin moves a spare into the rows kept out under the hub's pins.
- The first metal-only revision `dsc_3x2_metal_eco` (run record E6): the patch `eco/dsc_3x2_metal_eco.patch` sets
  `ID` to 0x0D5C0101 and adds `STATUS[2]` `idle`, with its testbench and reference model. `make metal-eco` maps the
  patched cone onto the pool's types, binds each gate to the nearest free spare, rewires by query and routes only the
  200 changed nets; `make metal-eco-checks` checks the layers, wiring and timing, proves the netlist, and runs our
  checks with their twins. The patch proof shows that the patched RTL differs from the frozen RTL only in the next
  state of `u_regs.rdata_q[0]` and `[2]`, and its twin fails on a patch that changes a third bit.
- The specification has a section on the metal-only revision, the interface page both revisions' `ID` and the
  `idle` definition with its stop order, the integration notes a section on spare cells and metal-only revisions,
  and the design review the table of findings M1 to M5.
- CI also runs the patched bench's short runs, the patch proof and its twin, the revision's early sign-off check,
  and the derivative's flow to global placement with the pool and its checks.

After the release commit, the revision's picture recipe takes its folder from the make variable of the revision's
build and notes why the three mark colours must be looked at again when the drawing changes; drawn again on S14's
build, it gave the committed picture pixel for pixel.

## Release 1.4

Release 1.4 is commit fdd0742. Its RTL, layout scripts and sign-off configurations are those of commit 9539db5,
from which release run S13 built all four databases in a fresh clone with an empty build folder, in 114
minutes, and ran every check; make exited with status 0. R15's final netlist and DEF had the checksums of S8 to
S12 (118cb25d..., 93e68017...), the 1 GHz bin's rounds gave E3's DEF (40c73c96...), E4's (f4ff19c9...) and E5's
(cdb4e4a3...), and the derivative's DEF was trial F6's (257e3767...). What changed since release 1.3:

- The 3:2 derivative `dsc_3x2` (run records F1 to F7, H1 and S13): the same frozen RTL on 245.160 by 162.000 um,
  long edge toward the hub, closed at 1111.1 ps from its first layout without ECO and signed off. The tag SRAMs stand
  on the north edge over data SRAM B with the data SRAMs under them, each port's return registers stand in a fence
  over its own return pins, the rows within 4.32 um of the hub edge stay empty, the SRAMs' clock feeds hang on tree
  buffers within 40 um of their pins, and the registers behind the notice pins are clocked no earlier than the
  registers' mean arrival. Its plan is a section of the specification, reviewed once more (V1 to V4, W1 to W15 in
  the design review); its pins, clocks, port arcs, IR drop and power are in the integration notes.
- The layout steps moved to `flow/lib` and take each level's own files from `flow/LEVEL`; make builds the level named
  by `LEVEL` (`dsc` by default) into `build/LEVEL`. The rebuild gave the checksums above unchanged.
- Hold repair at global route can be kept to the ends under the margin (`GRT_HOLD_MISSED_ONLY`, set for the
  derivative only), after diagnosis H1 found that the repair padded ends that already met it; `make hold-diagnosis`
  repeats the diagnosis on any level's tree database.
- The floorplan check knows the derivative's tag row and kept-out rows, and its test also lowers a tag SRAM; CI runs
  the derivative's flow to global placement with its checks and the early sign-off check.

After the release commit, refactors with the same outputs (commits 0a22b45 to 3e8cab8): both levels run one clock
step, `flow/lib/cts.tcl`, whose SRAM feed radius and trim of the registers behind the notice pins are the
derivative's settings (`CLOCK_SRAM_RADIUS`, `CLOCK_LATE_PORTS`) in place of a second copy of the script; both
congestion reports share `flow/lib/congestion.tcl`; the derivative's pin file takes `dsc`'s plan; and the hold
diagnosis runs the global route step itself with its commands wrapped. Rebuilt in fresh build folders, R15's
netlist and DEF kept their checksums, the derivative's DEF stayed 257e3767..., both placement congestion reports
and the diagnosis's four reports on F6's tree came out the same line for line.

## Release 1.3

Release 1.3 is commit 2e208ec. Its RTL, layout scripts and sign-off configurations are those of commit 30cff00,
from which release run S12 built all three databases in a fresh clone with an empty build folder, in 114 minutes,
and ran every check; make exited with status 0. R15's final netlist and DEF had the checksums of S8 to S11
(118cb25d..., 93e68017...), the 1 GHz bin's rounds gave E3's DEF (40c73c96...) and E4's (f4ff19c9...) on the way,
and round 11 the DEF of run E5 (cdb4e4a3...). The 870 MHz and 1 GHz databases are signed off; the 900 MHz database
is not, for the reason under Status. What changed since release 1.2:

- The 1 GHz bin's round 11 (`flow/eco/fix_notice_port.tcl`, run E5): the port buffers of `ntc_done_draw[1]` and
  `ntc_done_valid`, which carried the failing paths, take the SLVT `BUFx2` in place; setup at SS went from -1.8 to
  +7.8 ps by the sign-off command, and the pending row of that miss is gone. The second RTL patch that was held in
  reserve was not needed and not built.
- The router's own commands and options (`extract_parasitics -for_timing`, `clock_tree_synthesis -max_skew`,
  `set_opt_config -keep_logic` and `-area_per_period`, `set_effort`, `repair_timing -hold_missed_only`, and three
  `repair_timing` options that stood in a list) moved from `flow/` into procedures in `tools/`, with a check in
  `make test` that `flow/` and `constraints/` call only OpenROAD's commands and options, and its failing twin. The
  rebuild gave the checksums above unchanged.
- `make notice-pin-caps` gives the notice pins' input capacitance in the hand-off models; the integration notes give
  it with the notice pins' setup arcs, the rounds and the 1 GHz database's port timing, clocks, IR drop and power.

After 30cff00 only documents, `runs/signoff.csv` (S12's) and CI's package list (`tcl`) changed, and after the
release commit two refactors with the same outputs (commit 1387b19): round 11's fix finds each notice port buffer
as the first cell after its pin with one search for failing ends (run again from round 10: the same swaps, log
lines and DEF, cdb4e4a3...), and `make notice-pin-caps` reads each pin's own Liberty group with the arcs script's
group reader (the same table on S12's build).

## Release 1.2

Release 1.2 is commit bb9887b. Its RTL, layout scripts and sign-off configurations are those of commit 7049d1c, from
which release run S11 built all three databases in a fresh clone with an empty build folder, in 117 minutes,
and ran every check; after S11 only documents, the reason text of the 1 GHz bin's pending row and the names of
the patch proof's two make targets (now `eco-patch-proof` and `test-eco-patch-proof`) changed. R15's final netlist and DEF had the checksums of S8 to S10 (118cb25d..., 93e68017...), E3's
rounds gave the DEF of S10 (40c73c96...) and rounds 6 to 10 that of run E4 (f4ff19c9...). The 870 MHz database is
signed off; the 900 MHz and 1 GHz databases are not, for the reasons under Status. The 1 GHz database's hand-off
views come from `make eco-handoff ECO_BIN=1000`, and `make eco-handoff-arcs ECO_BIN=1000` sets the slow model's port
arcs beside flat timing (integration notes). `make signoff` exits with status 2 (the target's own status 1), because our flat timing of the 1 GHz
database fails, as listed. After bb9887b, the patch's synthesis and proof call the flow's own synthesis step and
mutant proof in place of copies of their recipes (same netlist as S11's, same verdicts; this also ends a make
warning that S11's log shows inside the 1 GHz bin's make calls), and the ECO plan reads port declarations with one
parser (the same plan as S11's, byte for byte).

## Release 1.1

Release 1.1 is commit ed6a463. Its RTL, layout scripts and sign-off configurations are those of commit d74d0b8,
from which release run S10 built all three databases in a fresh clone with an empty build folder, in 131 minutes,
and ran every check. R15's final netlist and DEF had the checksums of S8 and S9 (118cb25d..., 93e68017...), and the
1 GHz database that of run E3 (40c73c96...). After S10 only documents changed, and the make recipes of flat timing
and of the ECO diagnosis now call their six sessions from one macro: re-run on S10's build, flat timing of R15
passed with the same figures and the diagnosis at 1000 ps wrote the same report. The 870 MHz database is signed off;
the 900 MHz and 1 GHz databases are not, for the reasons under Status. The 1 GHz database's hand-off views come
from `make eco-handoff ECO_BIN=1000`.

## Release 1.0

Release 1.0 is commit 240b296. Its RTL, layout scripts and sign-off configurations are those of commit 29fe688,
from which release run S9 built both databases and ran every check. Two of our own checks were simplified after
S9 without changing what they hold: the floorplan check follows scan chains through any one-input, one-output cell
in place of a list of cell names, and the ECO's equivalence check is the flow's own target given the ECO netlist.
Both were run again on S9's databases and passed (floorplan check on R15, equivalence of the ECO netlist), and a
netlist with one gate swapped still fails the equivalence check. Later commits add only documents. The 870 MHz
database is signed off, and the 900 MHz database is not, for the reason under Status. Hand-off views of either
database come from `make handoff` and `make eco-handoff` (below); they are generated and not committed.

## Layout of the repository

| Folder | Contents |
|---|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the project's SRAM models in `rtl/models/` |
| `tb/` | Self-checking testbench, its reference model, the turn probe, the four-state reset check and the scan check |
| `model/` | Murphi models of the protocol (`make model`, outside CI) |
| `constraints/` | SDC of the functional and shift modes, and the 256-bit derivative's port-arc targets (generated) |
| `flow/` | Each level's floorplan, pin, power grid, placement and clock tree scripts (`flow/dsc`, `flow/dsc_3x2`, `flow/dsc_w256`), the shared steps, scan, spare pool, pin and hand-off scripts (`flow/lib`), the ECO round with its diagnosis and fixes, the metal revision's stage (`flow/metal_eco`), and the floorplan check |
| `signoff/` | Sign-off configurations of the six databases and the files they share, the locked limits, the ECO bins' limits, the bump feed points and the pending list |
| `doc/` | Specification, interface, integration notes, protocol models, design review, verification |
| `runs/` | Table of runs and a record of each run that decided something |
| `eco/` | RTL patches of the 1 GHz bin and of the metal revision, and the revision's cone with its map and constraints |
| `variants/` | The RTL and test patch of the 256-bit derivative |
| `tests/` | Bad inputs that our own checks must fail on, and the surviving mutants as patches |
| `tools/` | Everything that names the team's tools; see [tools/README.rst](tools/README.rst) |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs the block off.
Synthesis, layout, simulation and equivalence use the tools listed with their versions in
[tools/README.rst](tools/README.rst), together with OpenROAD, Verilator, KLayout and ImageMagick. The protocol
models need rumur from Debian.

## Commands

| Command | What it does |
|---|---|---|
| `make test` | What CI runs, in nine lanes side by side at thread counts pinned from `nproc`: lock, design, bench, mutants and coverage through the sign-off command, the router-command and SLVT checks' failing twins and the 1 GHz bin's RTL patch proof with its twin; the metal revision's patched bench, patch proof with its twin and early check; the 256-bit derivative's patched bench and its patch proof with its twin; and for the 2:1 block, the 3:2 derivative and the 256-bit derivative the flow to global placement with the floorplan check, equivalence of the placed netlist, their failing twins and the early check, with the four-state reset and scan shift checks and their twins on the 2:1 block and the 256-bit derivative; and the turn probe with its twin on the frozen RTL and on each patched copy, a lane each (1,818 s and 2,328 s with one turn lane in clean clones of commits aa59be4 and 7f709bc; not timed since the turn lane was split) |
| `make signoff` | All six databases from the checkout in four lanes: the 870 MHz layout to GDS, its hand-off views, our own checks with their failing twins, its sign-off run and the 900 MHz bin; the 1 GHz bin; the 3:2 derivative with its metal revision (`make derivative-signoff`); the 256-bit derivative (`make w256-signoff`, started once the 870 MHz layout is routed; the run needs the machine's 47 GB to itself and ran out of it in S20, 78 minutes in S20); then the 256-bit derivative's pins and port arcs against the 2:1 block's with their twins (`make pin-check`, `test-pin-check`, `arc-table`, `test-arc-table`, each with `LEVEL=dsc_w256`) |
| `make ... LEVEL=dsc_3x2` | Any flow target for the 3:2 derivative, from `flow/dsc_3x2` into `build/dsc_3x2`, for example `make handoff LEVEL=dsc_3x2` or `make flat-timing LEVEL=dsc_3x2` |
| `make hold-diagnosis` | The global route step again on a tree database, with each hold end's change from the tree step and the hold cells of each repair by end class (run record H1) |
| `make handoff` | Hand-off views of the 870 MHz database in `build/dsc/handoff`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, a SPEF for each corner, and the SDC of each mode |
| `make eco-handoff` | The same views of the 900 MHz database in `build/dsc_eco900/handoff`, timed at 1111.1 ps; with `ECO_BIN=1000`, of the 1 GHz database in `build/dsc_eco1000/handoff` at 1000 ps |
| `make handoff-arcs`, `make eco-handoff-arcs` | A few port arcs of the slow timing model against flat timing of the same netlist and SPEF (others with `HANDOFF_ARCS`) |
| `make notice-pin-caps` | Input capacitance of the retire notice pins in the 870 MHz and 1 GHz hand-off models, at each corner |
| `make eco`, `make eco ECO_BIN=1000` | The ECO rounds of the 900 MHz (or 1 GHz) bin on a copy of the final database, each with its list of touched cells |
| `make eco-patch-proof ECO_BIN=1000` | The patched `dsc_epoch` proved equal to the frozen one; `make test-eco-patch-proof ECO_BIN=1000` must find the inverted select |
| `make eco-cause ECO_BIN=1000` | The three worst paths from the retire notice into the epoch counters on the bin's hand-off views |
| `make eco-diagnose ECO_BIN=1000` | The frozen database timed at the bin's period at every corner and mode, its failing ends in classes, and the hold that each delay cell on their paths serves |
| `make turn-probe` | Every bench run of the level's design file with the turn probe inside the RTL, three to six minutes at four jobs; `make test-turn-probe` must fail; `make turn-probes` runs both on the frozen RTL and on both patched copies one after the other (CI gives each copy a lane) |
| `make model` | Both protocol models, about ten minutes; `make model-faults` shows each fault caught |
| `make place-reports` | The flow to global placement, with timing at both periods, congestion and a picture |
| `make outline` | The outline that 52% utilization gives from a routed layout (`OUTLINE_ODB`) |
| `make power-sources` | The IR check's bump feed points for `signoff/dsc_power.toml`, from the floorplan |
| `make doc-picture` | The picture above, from the 900 MHz database |
| `make metal-patch`, `make metal-patch-proof` | The patched copy of RTL and testbench for the metal revision; the proof that it differs from the frozen RTL only in `u_regs.rdata_q[0]` and `[2]` (`make test-metal-patch-proof` must fail) |
| `make metal-eco` | The metal revision on a copy of the derivative's final database: cone synthesis onto the pool's types, spare binding, rewiring and routing of the changed nets (run record E6) |
| `make metal-eco-checks`, `make metal-eco-handoff` | Our checks of the revision with their twins; its hand-off views in `build/dsc_3x2_metal_eco/handoff` |
| `make metal-eco-signoff`, `make derivative-signoff` | The revision's checks, proofs and sign-off run; the base's and the revision's lanes together |
| `make derivative-picture`, `make metal-eco-picture` | The pictures of the derivative and of the revision in the integration notes |
| `make w256-patch`, `make w256-patch-proof` | The patched copy of RTL and testbench for the 256-bit derivative; the proof that it equals the frozen RTL outside the data array and `ID` (`make test-w256-patch-proof` must fail) |
| `make ... LEVEL=dsc_w256` | Any flow target for the 256-bit derivative, from `flow/dsc_w256` into `build/dsc_w256`; `make w256-signoff` runs its layout, checks, sign-off run and patch proof |
| `make pin-check LEVEL=dsc_w256` | Every pin of its final DEF against the 2:1 block's (`PIN_REFERENCE`, the final DEF in `build/dsc` by default, R16 since release 1.8); `make test-pin-check` must fail on a moved pin |
| `make arc-table LEVEL=dsc_w256` | Every port's setup, hold and earliest and latest clock to output, SS and FF, model and flat timing, against the 2:1 block's (`build/dsc`, R16); fails on an arc more than 20 ps worse; `make test-arc-table` must fail on the 2:1 block with one arc 25 ps worse and pass it against itself |
| `make w256-arc-sdc LEVEL=dsc_w256`, `make arc-estimate`, `make arc-eco` | The port-arc targets from the 2:1 block's views, committed from R15's (generated `constraints/dsc_w256_arcs_*.sdc`); port paths that miss them on estimated wires; the port-arc ECO step between route and finish |
| `make w256-picture`, `make r15-pins` | The 256-bit derivative's picture in the integration notes; its pin table from R15's final DEF |
