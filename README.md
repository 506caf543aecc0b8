# dsc: bindless descriptor cache

`dsc` is the descriptor cache of one shader-engine front end: four lookup ports, four banks of 128 sets of two
ways (32 KB of 256-bit descriptors), a 16-entry miss buffer on a credit link to the L2 hub, a generation table and
an epoch tracker that decide which heap generations are still readable, and an AHB-Lite register slave on its own
clock. It is one flat block in ASAP7 with 12 SRAM macros, closed at 870 MHz and taken to 900 MHz by a timing ECO on
the routed database. A 1 GHz speed bin is met on another copy of that database by timing ECO rounds and a logic ECO
from an RTL patch. A derivative, `dsc_3x2`, lays the same frozen RTL out again for a slot of about 3:2 with a pool of
756 spare cells in its base layers, and is closed at 900 MHz without ECO. Its first metal-only revision,
`dsc_3x2_metal_eco`, adds an `idle` status bit through 50 of those spares on a copy of the routed base, changing
M1 to M6 and V1 to V5 only. A second derivative, `dsc_w256`, holds each bank's data in one 256x256 SRAM (eight
macros in all), drops into the released block's outline with every pin where R15 has it, and is closed at 900 MHz
without timing ECO; its `ID` reads 0x0D5C0200. Since release 1.7 its layout W7 fences each hub interface's registers
at their pins and is repaired after routing towards R15's port arcs, which 393 of its 1,648 ports still miss by more
than 20 ps. Their pictures and pins are in the integration notes.

![Routed 900 MHz layout (ECO run E1 on layout R15)](doc/dsc_layout.png)

The SRAMs stand in one row on the north edge, banks 0 to 3 from west to east, with each bank's tag SRAM and logic
in the channel between its two data SRAMs. The south strip holds the ports, the crossbar and the miss and fill logic
under the hub's pins. The picture is the routed 900 MHz database without its upper routing layers (M4 to M7), made
by `make doc-picture`.

## Status

Release run S18 (`make signoff` in a fresh clone of commit 3d00fb3, whose scripts are those of c405073, with an
empty build folder) rebuilt all six databases and ran every check on them in 156 minutes (9,331 s); make exited with
status 2, because the 256-bit derivative's arc table fails, as it must while 393 of its ports miss R15's arcs (run
record S18). Every other check passed and every failing twin failed. R15, the 1 GHz bin's rounds, the 3:2 derivative
and its metal revision kept their checksums, and the 256-bit derivative's new layout W7 gave the same DEF and netlist
as in S17.

- The **870 MHz database** (layout R15, RTL and layout scripts of commit 4678177) is **signed off**:
  `SIGNOFF PASS dsc` with 28 checks passed, and every own check passed (S18; also in S8 to S16).
- The **900 MHz database** (the ECO's copy of R15, run E1) is **not signed off**: `SIGNOFF OPEN dsc_eco900` with 28
  checks passed and one open item, the command's frozen check. No ECO round needed a change, because R15 already
  meets 1.1111 ns. Our touched-cell check stands in for the command's frozen check, which stops when the ECO database
  equals its start (tried again in S14, S16, S17 and S18), and every own check passed.
- The **1 GHz database** (run E5: E3's five sizing rounds, the logic ECO of an RTL patch of the epoch counters' next
  state, four sizing rounds of E4 and round 11; 1,612 cells touched) is **signed off**: `SIGNOFF PASS dsc_eco1000`
  with 29 checks passed, setup +7.8 ps at SS, and every own check passed, the proofs of the patch and of every round
  included.
- The **3:2 derivative** (`dsc_3x2`, trial F9: the same RTL on 245.160 by 162.000 um with 63 clusters of 12 spare
  cells, closed at 1111.1 ps without ECO) is **signed off**: `SIGNOFF PASS dsc_3x2` with 28 checks passed, and every
  own check passed. It supersedes release 1.4's layout of the derivative (trial F6).
- The **256-bit derivative** (`dsc_w256`, layout W7: the patched RTL with one `fakeram7_256x256` a bank, on R15's
  die with R15's pins, one 30.19 um channel a bank, 71 spare clusters, each hub interface's registers fenced at its
  pins, closed at 1111.1 ps, with a port-arc ECO after routing) is **signed off**: `SIGNOFF PASS dsc_w256` with 28
  checks passed in S17 and S18, and every own check of release 1.6 passed, the pin comparison with R15's final DEF
  included. Its **port arcs are not held to R15's**: the arc table finds 679 arcs of 393 ports more than 20 ps worse
  than R15's (W6: 3,450 of 1,212), so a hub closed against R15 must time those ports again with W7's models
  (integration notes). W7 supersedes W6 (release 1.6); both read `ID` 0x0D5C0200.
- The **metal-only revision** (`dsc_3x2_metal_eco`, run E6: `ID` 0x0D5C0101 and the new `STATUS[2]` `idle`, made
  through 50 spares on a copy of the base, with no cell moved, resized or added) is **signed off**:
  `SIGNOFF PASS dsc_3x2_metal_eco` with 29 checks passed, its frozen check included (base layers, pins, outline,
  clock tree and V6 to M9 unchanged), the final netlist proved equal to the patched RTL, and every own check passed.

RTL freeze holds the RTL of commit 36d7050. It changed once after the freeze, for review case S3; the 1 GHz bin and
the metal revision carry their RTL changes as patches in `eco/`. The outline is frozen at 282.852 by 140.400 um (39,712
um2), which 52% utilization gave from the trial layout's routed area; the derivation is in the specification
(Floorplan). Runs are recorded in [runs/runs.rst](runs/runs.rst), and the sign-off figures in
[runs/signoff.csv](runs/signoff.csv). All figures below are from S18 (the same as S14 for the five released databases,
and as S17 for W7) unless named otherwise.

| Target | Limit | 870 MHz (R15) | 900 MHz (E1) | 1 GHz (E5) | 3:2 derivative (F9) | Metal revision (E6) | 256-bit derivative (W7) |
|---|---|---|---|---|---|---|---|
| Lookup rate, four ports in four banks | at least 3,960 per 1,000 cycles | 4,000 | 4,000 | 4,000 | 4,000 | 4,000 | 4,000 |
| Hit latency without bank conflicts | at most 7 cycles | 6 | 6 | 6 | 6 | 6 | 6 |
| Lookup rate over the whole workload | recorded, no limit | 1,205 | 1,205 | 1,205 | 1,205 | 1,205 | 1,205 |
| core_clk period | per level | 1.1494 ns | 1.1111 ns | 1.0 ns | 1.1111 ns | 1.1111 ns | 1.1111 ns |
| Setup, SS / TT / FF, OCV, extracted | WNS at least 0 | +43.7 / +174.0 / +239.3 ps | +27.5 / +157.9 / +223.2 ps | +7.8 / +130.3 / +190.3 ps | +53.0 / +167.6 / +227.4 ps | +40.7 / +168.6 / +228.3 ps | +36.7 / +159.7 / +222.2 ps |
| Hold, SS / TT / FF, both modes | WNS at least 0 | +27.8 / +18.1 / +10.2 ps | +27.8 / +18.1 / +10.2 ps | +27.7 / +18.1 / +10.2 ps | +21.9 / +13.4 / +4.5 ps | +22.2 / +14.5 / +5.4 ps | +34.7 / +20.2 / +12.4 ps |
| core_clk skew over registers and SRAMs, SS (our flat timing) | at most 40 ps | 24.4 ps | 24.4 ps | 24.4 ps | 22.6 ps | 22.6 ps | 30.8 ps |
| Insertion delay at SS, core_clk / fab_clk (our flat timing) | at most 350 ps | 269.2 / 275.8 ps | 269.2 / 275.8 ps | 269.3 / 275.6 ps | 280.0 / 302.0 ps | 280.0 / 302.0 ps | 267.5 / 275.3 ps |
| DRC, LVS, routing | no error beyond a stock block's | pass | pass | pass | pass | pass | pass |
| Cells | about 48,000 | 48,691 routed (38,153 synthesized) | 48,691, 0 touched | 48,860 (38,302 synthesized) | 48,730 routed, 756 of them spares (38,167 synthesized) | 48,730, 50 spares in use (37,992 synthesized from the patched RTL) | 54,960 routed, 852 of them spares (38,099 synthesized from the patched RTL) |
| ECO instances touched | at most 4% (1,947) | | 0 | 1,612 | no ECO | 0 moved, resized, added or removed; 200 nets changed | no timing ECO; the port-arc ECO step added 3,514 cells |
| SLVT share (our check) | at most 35% of cells | 9.6% | 9.6% | 10.1% | 10.9% | 10.9% | 9.8% |
| Utilization (our check) | 52% +- 2, fixing the outline | 50.9% | 50.9% | 51.0% | 50.9% with the pool, 50.7% without | 52.4%, 52.2% (core from the DEF's rows) | 51.8% with the pool, 51.5% without |
| Die area and aspect of the derivative | 39,700 to 39,725 um2, 1.45 to 1.55 | | | | 39,715.9 um2, 1.513 | the same | 282.852 by 140.4 um (width 282.85 to 282.86 um, height 140.39 to 140.41 um), 39,712.4 um2 |
| Static IR drop, VDD / VSS | at most 3% | 1.38% / 1.96% | 1.40% / 1.99% | 1.48% / 2.09% | 1.88% / 1.82% | 1.88% / 1.82% | 1.24% / 1.89% |
| Power in the workload at TT, of it SRAMs | recorded (estimate) | 96.8 / 86.1 mW | 98.1 / 87.1 mW | 102.6 / 90.4 mW | 98.0 / 87.1 mW | 98.0 / 87.1 mW | 88.1 / 76.5 mW |
| Mutants caught, all / control | at least 26 of 30 and 14 of 20 | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 (patched RTL) | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 (patched RTL) | 29 of 30 / 19 of 20 (patched RTL) |
| Line and branch coverage | at least 90% | 100% / 100% | the same RTL | 100% / 100% (patched RTL) | 100% / 100% | 100% / 100% (patched RTL) | 100% / 100% (patched RTL) |
| Masks changed against the base | metal and via layers only | | | | | M1 to M6, V1 to V5 (V6 to M9 kept) | |
| Port arcs against R15's, SS and FF, model and flat | none more than 20 ps worse (256-bit derivative) | | | | | | 393 of 1,648 ports miss (679 arcs, worst 67.6 ps); W6: 1,212 |

Open items, with their cause:

- The 256-bit derivative's arc table fails: 679 arcs of 393 ports are more than 20 ps worse than R15's, so
  `make signoff` exits non-zero. 58 lookup and 32 fill inputs need their data up to 57.9 ps earlier at SS (the data
  reaches two registers behind different clock gates, with the hold cells ahead of the fork); 133 return outputs
  leave up to 67.6 ps later than R15's latest and 148 up to 28.3 ps earlier than its earliest (padding that opens
  rise and fall wider than R15's window); a few miss, register-bus, notice and scan ports by the same causes. For
  `scan_out[6]` no clean layout can pass, since R15's SS model reads its own flat clock to output 83 ps early. The hub
  must time those ports with W7's models; the full list is the table's output (run record A1 to A12, integration
  notes).
- CI takes 30 to 39 minutes (1,818 s and 2,328 s in clean clones of commits aa59be4 and 7f709bc with an empty HOME),
  over its aim of 20: the turn lane runs the probe and its twin on three RTL copies one after another at two jobs, and
  runs alone for its last 21 to 29 minutes. Splitting it into three lanes, or giving it the cores that the other
  lanes free, would change the Makefile after release run S18, so it waits for the next release run.
- The port-arc ECO added 3,514 cells of padding (HB1xp67 and buffers), so W7 has 54,960 cells against W6's 51,032,
  at 51.8% utilization.
- In release run S17 the 2:1 block's routing check ended for want of memory (the kernel killed one router process
  while five sign-off runs and the derivative's layout ran side by side), so `dsc` read `SIGNOFF FAIL` there on a
  check that did not run. Commit c405073 starts the 256-bit derivative's lane once the 2:1 block is routed, and S18
  passed `dsc` on the same database; but S18 still used up to 46.4 GB of the machine's 47 GB while four sign-off
  runs ran side by side, so `make signoff` has under 1 GB of margin and must run alone. S18 took 156 minutes against
  S17's 75, mostly in the sign-off runs; why was not looked into.

- The derivative's base (F9) reads the same `ID` as release 1.4's layout of it (F6), which F9 supersedes, so software
  can't tell the two apart; only the metal revision reads a new `ID` (0x0D5C0101). Likewise the 256-bit derivative's
  layout W7 reads 0x0D5C0200 as W6 of release 1.6 did, which it supersedes.
- The three 2:1 databases (870 MHz, 900 MHz, 1 GHz) carry no spare cells, so any functional change to them needs all
  layers.
- The metal revision touches M6 on three old nets, whose base wiring reached M6: the router routes a net with wire
  above the stage's top layer anew. So the masks to make again are M1 to M6 and V1 to V5, not M1 to M5 (run E6).
- The revision's setup at SS is +23.5 ps in our flat timing against the base's +47.0 ps (+40.7 against +53.0 ps by the
  sign-off command): the source registers that the new logic reads gained load. The clock to output of
  `ret0_valid` in the slow model rose from 390.6 ps (rise, base) to 479.7 ps (fall), since its register feeds `idle`.
  Both are met; the chip must re-time with the revision's own models.
- The base's hold at FF is +4.5 ps by the sign-off command (+5.1 ps in flat timing), the least of the five databases.
  The pool pushed port 1's skid registers about 23 um up from their pins; the worst end is `lkp1_req[13]` into
  `g_port[1].u_port.head_req[13]` (trials F8, F9, S14).
- The pool has 63 clusters of 12 cells (756) where the plan estimated about 55 and 650, because the 20 um reach is
  held per zone of rows.
- The derivative's global route leaves no gcell edge over the adjusted capacity on its first route, but 5 after the
  step's repair (F6 left 4 and 3), all one track over with free tracks; the hub edge routes clean.
- `idle` has no drain-time bound in the testbench beyond the interface page's, and windows in which either value is
  allowed accept either (verification page). The turn-bound probe runs in CI on the frozen RTL and both patched
  copies, but not on netlists.
- The 1 GHz database meets 1000 ps with little to spare: +7.8 ps at SS by the sign-off command and +5.2 ps in our
  flat timing. The register stage behind `ntc_done` stays the named next step should the bin need more.
- Setup of R15 is lower than on layout R11 at every corner (+43.7 against +58.1 ps at SS), which misses the target
  that the tree built from its sinks should keep R11's setup. It stands in `signoff/pending`.
- Surviving mutants 26 and 99 change no output by our reasoning (verification page), but the equivalence check gave
  no verdict on either within about 45 minutes. Both stand in `signoff/pending`; the patched RTL of the revision keeps
  the same two survivors.
- The sign-off command's frozen check stops when the 900 MHz ECO database equals its start, which it does because no
  ECO round needed a change (tried again in S10 to S18 with version 1.6d). It stands in `signoff/pending` with a
  'tool:' reason, and our own touched-cell check stands in for it.
- The turn bound of review case S3 is proved in the pipeline model for two ports; the block's four ports rest on the
  same argument, the testbench's checks and the turn probe.
- The three 2:1 databases keep the hold cells that global route added to them (1,256 on R15), since their scripts
  are frozen (diagnosis H1).
- The SRAM timing and power views are typical only, so SRAM paths, power and IR drop are estimates.

## Databases

The 870 MHz database is layout R15, built by make from the RTL and layout scripts of commit 4678177, which stay as
they are from then on. Three builds from clean at eight threads gave the same final netlist and DEF (run record S8).
The 900 MHz database is the ECO's copy of it after its rounds (`make eco`, run E1), which needed no change. The 1 GHz
database is another copy after the 1 GHz bin's eleven rounds (`make eco ECO_BIN=1000`): five that resized 296 cells
(run E3, the same DEF in S10 to S12, sha256 40c73c96...), a logic ECO that copies the next state of the patched
`dsc_epoch` into the database (596 cells added, 568 removed), four sizing rounds (run E4, the same DEF in S11 and
S12, sha256 f4ff19c9...), and round 11, which gives the port buffers of `ntc_done_draw[1]` and `ntc_done_valid` the
SLVT `BUFx2` in place (run E5). The patch lives in `eco/dsc_epoch.patch`; `rtl/` stays as locked, and make applies the patch to
a copy in the bin's build folder with a design file of its own, from which the bin's sign-off configuration reads
the RTL and its synthesized netlist. The RTL
changed once after RTL freeze, for review case S3 (commit 36d7050): the reservation of a freed miss buffer entry now
serves only the holder port's oldest refused lookup.

The 3:2 derivative's database is built by make from the same RTL and its own layout scripts in `flow/dsc_3x2`
(`make gds LEVEL=dsc_3x2`), at 1111.1 ps and without ECO. Its layout is trial F9, with the spare pool of
`flow/lib/spares.tcl`; S14 rebuilt the trial's final DEF (sha256 aacdd843...). Its sign-off configuration is
`signoff/dsc_3x2.toml` with the locked `signoff/dsc_3x2.limits.toml`, and its bench and workload run at 1111.1 ps
from a design file that make writes (`make design-file LEVEL=dsc_3x2`). The metal revision is a copy of that final
database changed by `make metal-eco` (run E6, DEF 6023e996... in S14). Its RTL and testbench are the patched copy
that `make metal-patch` writes to `build/dsc_3x2_metal_eco/source` from `eco/dsc_3x2_metal_eco.patch`, and its
configuration `signoff/dsc_3x2_metal_eco.toml` freezes the base's layers, pins, outline, clock tree and V6 to M9.

The 256-bit derivative's database is built by make from the patched copy that `make w256-patch` writes to
`build/dsc_w256/source` from `variants/dsc_w256.patch`, and its own layout scripts in `flow/dsc_w256`
(`make gds LEVEL=dsc_w256`), at 1111.1 ps and without ECO. Its layout is trial W6 (run record W1 to W6), with the
spare pool of `flow/lib/spares.tcl`, each bank's output register fenced along its data SRAM's read pins, and every
pin taken from R15's DEF (`flow/dsc_w256/r15_pins.tsv`, `make r15-pins`). Its configuration is
`signoff/dsc_w256.toml` with the locked `signoff/dsc_w256.limits.toml`.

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
| `make test` | What CI runs, in seven lanes side by side at thread counts pinned from `nproc`: lock, design, bench, mutants and coverage through the sign-off command, the router-command and SLVT checks' failing twins and the 1 GHz bin's RTL patch proof with its twin; the metal revision's patched bench, patch proof with its twin and early check; the 256-bit derivative's patched bench and its patch proof with its twin; and for the 2:1 block, the 3:2 derivative and the 256-bit derivative the flow to global placement with the floorplan check, equivalence of the placed netlist, their failing twins and the early check, with the four-state reset and scan shift checks and their twins on the 2:1 block and the 256-bit derivative; and the turn probe with its twin on the frozen RTL and both patched copies (1,818 s and 2,328 s in clean clones of commits aa59be4 and 7f709bc with an empty HOME on this session's machine, the turn lane last by 21 and 29 minutes; 890 s on commit dd52eaa on an earlier machine) |
| `make signoff` | All six databases from the checkout in four lanes: the 870 MHz layout to GDS, its hand-off views, our own checks with their failing twins, its sign-off run and the 900 MHz bin; the 1 GHz bin; the 3:2 derivative with its metal revision (`make derivative-signoff`); the 256-bit derivative (`make w256-signoff`, started once the 870 MHz layout is routed; the run needs the machine's 47 GB to itself, 156 minutes in S18); then the 256-bit derivative's pins and port arcs against R15's with their twins (`make pin-check`, `test-pin-check`, `arc-table`, `test-arc-table`, each with `LEVEL=dsc_w256`) |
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
| `make turn-probe` | Every bench run of the level's design file with the turn probe inside the RTL, three to six minutes at four jobs; `make test-turn-probe` must fail; `make turn-probes` runs both on the frozen RTL and on both patched copies (CI) |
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
| `make pin-check LEVEL=dsc_w256` | Every pin of its final DEF against R15's (`PIN_REFERENCE`, R15's final DEF by default); `make test-pin-check` must fail on a moved pin |
| `make arc-table LEVEL=dsc_w256` | Every port's setup, hold and earliest and latest clock to output, SS and FF, model and flat timing, against R15's (`build/dsc`); fails on an arc more than 20 ps worse; `make test-arc-table` must fail on R15 with one arc 25 ps worse and pass R15 against itself |
| `make w256-arc-sdc LEVEL=dsc_w256`, `make arc-estimate`, `make arc-eco` | The port-arc targets from R15's views (generated `constraints/dsc_w256_arcs_*.sdc`); port paths that miss them on estimated wires; the port-arc ECO step between route and finish |
| `make w256-picture`, `make r15-pins` | The 256-bit derivative's picture in the integration notes; its pin table from R15's final DEF |
